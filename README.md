# Lucanid-TME tag-matching slice

`tme` is one of the four identical MPI tag-matching slices of an HPC NIC. It matches network message headers against
the host's posted receives per communicator, in a relaxed engine (hashed bins, overtaking allowed) and a strict engine
(ordered lists with ANY_SOURCE and ANY_TAG), returns matches to receive DMA and sends everything else to firmware. It
is hardened flat in ASAP7 with 17 SRAM macros, for core_clk at 1.30 ns and, by a scripted timing ECO, 1.25 ns. The
six-way derivative `tme_w6` holds six ways per bin in 21 macros, with the same ports, clocks and port budgets.

![Routed layout](doc/layout.png)

The routed base of run release-1.4c (the same layout as release-1.4d's), drawn by `make picture` (`scripts/layout_picture.py`)
without the signal wires. The way RAMs stand in four columns above and below the spine of logic, the strict pool in the
west zone and the FIFO RAMs in the north-west corner, under the M8 (blue) and M9 (red) supply mesh every 21.6 um.

## Targets and results

**All four databases of the final RTL are signed off** by run release-1.4d (release 1.4, commit 7c1b52a): `make
signoff` and `make signoff_w6` side by side in a fresh clone of 7c1b52a with an empty build folder, unchanged during
the run but for `runs/signoff.csv`, which `--record` writes. Both ended with "every part passed" (flow, both
sign-offs with SIGNOFF PASS, the own checks and the raise checks with the scan shift of each raised database) and
built the hand-off, in 3 hours 56 minutes and 4 hours 53 minutes. The top read of the views passed for all four
databases in the same build folder.

The table gives all four databases of run release-1.4d (commit 7c1b52a, `runs/release-1.4d.rst`, figures also in
`runs/signoff.csv`). The last column names the runs that made the figures. Slack is the worst of the func and shift modes, with 5% OCV and a core_clk uncertainty of
39 ps for setup and 8 ps for hold.

| | target | tme | tme_raise | tme_w6 | tme_w6_raise | first made by |
|---|---|---|---|---|---|---|
| core_clk period | 1.30 ns, raised to 1.25 ns | 1.30 ns | 1.25 ns | 1.30 ns | 1.25 ns | release-1.4d |
| sign-off | SIGNOFF PASS | PASS, 27 checks | PASS, 28 checks | PASS, 27 checks | PASS, 28 checks | release-1.4d |
| setup slack at SS, TT, FF | at least 0 | +26.3, +185.3, +252.2 ps | +25.2, +162.9, +230.4 ps | +9.1, +200.0, +270.0 ps | +21.3, +177.0, +247.2 ps | release-1.4d |
| hold slack at SS, TT, FF | at least 0 | +15.9, +11.5, +6.6 ps | +15.6, +11.5, +6.6 ps | +9.7, +9.5, +7.8 ps | +9.7, +9.5, +7.8 ps | release-1.4d |
| die area | goal 63,500 um2 (four ways), 76,800 um2 (six ways) | 63,422 um2 | 63,422 um2 | 76,716 um2 | 76,716 um2 | release-1.4d |
| core, aspect, utilization | about 1.5:1 at 48% | 301.54 x 203.04 um, 1.485:1, 47.6% | the same as `tme` | 333.936 x 222.48 um, 1.501:1, 47.7% | the same as `tme_w6` | release-1.4d (sign-off's utilization) |
| SRAM macros | 15 to 21 | 17 | 17 | 21 | 21 | plan |
| cells, synthesized and placed (sign-off's count) | ceiling 100,000 (four ways), 114,000 (six ways) | 87,151, 90,336 | 87,151, 90,337 | 92,033, 95,744 | 92,033, 95,745 | release-1.4d |
| ECO instances touched | resize, swap, buffer, at most 3% moved, no flop added |  | 7 resized, 1 added, none moved |  | 25 resized (22 in threshold only), 1 added, none moved | release-1.4d |
| SLVT share | at most 32% | 0.57% | 0.58% | 0.62% | 0.64% | release-1.4d |
| idle power ratio | at most 15% | 4.74% | 4.69% (at 1.25 ns) | 4.50% | 4.46% (at 1.25 ns) | release-1.4d |
| power on the workload at TT | reported | 119.9 mW | 122.4 mW | 146.0 mW | 148.9 mW | release-1.4d |
| static IR drop | 3% per rail | 2.23% (15.6 mV) | 2.31% (16.2 mV) | 2.09% (14.6 mV) | 2.17% (15.2 mV) | release-1.4d |
| clock skew, insertion delay at SS | sign-off clocks check | 69.3 ps, 347 ps | 69.3 ps, 347 ps | 79.5 ps, 335 ps | 79.6 ps, 335 ps | release-1.4d |
| routing and DRC markers | none beyond a stock block's | 0, 0 | 0, 0 | 0, 0 | 0, 0 | release-1.4d |
| relaxed ops per 1000 cycles, latency, strict walk | at least 500, at most 7 cycles, at most 2 cycles per entry | 500, 6, 2 | 500, 6, 2 | 500, 6, 2 | 500, 6, 2 | release-1.4d |
| coverage of lines, branches | 90% | 98.8%, 98.1% | 98.8%, 98.1% | 98.8%, 98.1% | 98.8%, 98.1% | release-1.4d |
| mutants caught, control | 85% of 30, 70% of 20 | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | release-1.4d |
| top read of the views | TOP READ PASS, at most 5 ps optimistic | PASS | PASS | PASS | PASS | release-1.4d |

## Closed and open

Closed: the specification, plan and review, the RTL with the mode-switch repair, the flush confirmation and the flush
round, with its reference model and testbench, the proofs, the constraints of both modes, the flow to GDS with 16
stitched scan chains, and all four databases of the final RTL (`tme`, `tme_raise`, `tme_w6`, `tme_w6_raise`),
signed off by `make signoff` and `make signoff_w6` with every part passed (run release-1.4d at 7c1b52a, release 1.4).
Both targets depend on the flow's status, so they build the hand-off, and their raise checks include the scan shift
simulation of the raised database.

Open:
- The flush round test runs in `make check` and `make check_w6` through `tb/run_bench.sh` (about 5 minutes) but is
  not one of the twelve runs of the sign-off's bench, which must stay short because the sign-off repeats them on
  netlists and mutants. The sign-off's coverage and mutant figures therefore leave it out, and count mutant 1 of the
  derivative's draw (bit 0 of the last flushed slot inverted in the round's comparison) as a survivor, which that
  test catches (run rotation-2).
- A fence (the configuration write that confirms a drain) that firmware sends after a core reset, for a drain from
  before it, reaches the slot when it is off and enables it in the fence's mode. The interface (section Draining and
  flushes) tells firmware to drop such fences; no bench run provokes the case (run confirm-1).
- The flow's ECO stage and each raise round route every signal net again when the incremental route stops on a pin
  without an access point (8f74fc0, cc7f79b). The ECO stage's fallback ran on the base of run release-1.4 and left no
  marker. A raise round's fallback has not yet run on a full database.
- Functional ECO 1 (arrival counter in record 6, spare cells) and release 2.0. The ECO was made on the release 1.3
  databases and not signed off (run eco1-stage); its scripts in `eco/eco1` name cells of those netlists, so they are
  outside the build and CI and run at commit 818858f. It has not been made on the databases of release 1.4.
- Three mutants of the base's draw survive (27 of 30 caught in release-1.4d, the same as at 9528791 in run switch-1),
  and two of the derivative's (28 of 30: mutant 1 of the flush round, above, and mutant 7, which holds scan_active
  at 1 and so keeps a clock gate open; no proof of it has run). Of the base's three, two change only clock
  gating (a clock gate held open by test_mode, and a pending write-back left out of the strict engine's busy term),
  and a trace comparison of all twelve runs showed no port difference; no proof of it has run. The third keeps the
  posted-receive FIFO's read-side clock on, which lets the first host word after an idle time leave one core cycle
  earlier, a latency that the interface does not bound.
- The release run takes 4 hours 53 minutes (`make signoff_w6` beside `make signoff`, run release-1.4d; 4 hours 43
  minutes in release-1.3). The five memory slots keep rounds apart, but the own checks, Liberty steps and a
  sign-off's routing subprocesses take no slot, so memory reached 46.7 GB of 47 GB with 11.3 GB in swap for about an
  hour in release-1.3. Give the machine at least 20 GB of swap.
- Round 1 of the raise is equivalent and frozen but misses 1.25 ns by 4.5 ps when signed off alone (run
  signoff-round1), so only round 2 is handed off. Its "0 wires removed" is explained in `runs/raise.rst`.
- On `tme_w6` the sign-off still counts mutant 95, which is proved harmless (run walker-proof-1), and the bench's check
  at the reset synchronizer wrappers cannot count for mutants, because the sign-off simulates them on a flat netlist.
- The SRAM timing and power rest on typical-only models with a 10% derate and are estimates.
- The views do not model the shift mode, carry no power data, and have one clock-to-output arc per output (its
  slowest path). The top read is 5 to 17.3 ps pessimistic on some rows, from the guard band's single figure per
  interface, the driver of a port with a large pin capacitance and the clock-to-output tables at 5 fF (run top-read-2).
- CI's own run of 9964492 took 25 minutes 35 s, so the aim of 20 minutes is not shown for every CI run.

## Tools

The project needs the `signoff` command (its verdict SIGNOFF PASS is the only sign-off), Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, SymbiYosys with yosys-abc and Yices, KLayout with its Python module, the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and rumur for the protocol models.

## Build and sign-off

| command | what it does |
|---|---|
| `make -j 2 check check_w6` | the test command, which `.ci/run` calls |
| `make check`, `make check_w6` | lock, design, bench, coverage and mutants by `signoff`, the RTL own checks, the flow through placement with its checks, and `signoff --early` on the placed database |
| `make`, `make gds views` | the flow in `build/tme` through placement, then to GDS, LEF, netlist, SDC and the Liberty views per corner, written by `write_timing_model` into `views_nominal/` and rewritten by the liberty step (about 9 to 15 minutes a corner) |
| `make raise raise_views`, `make signoff_raise` | ECO rounds 1 and 2 on the base's final database and the views of round 2 in `build/tme/raise/round2`, then its sign-off alone |
| `make handoff`, `make handoff_w6` | every hand-off view, listed with sizes and SHA-256 digests in `build/handoff/manifest.txt` and `build/tme_w6/handoff/manifest.txt` |
| `make signoff` | everything for `tme` and `tme_raise` from a clean checkout, the hand-off, both sign-offs and the own checks (about 3.4 to 4.2 hours in release 1.3) |
| `make raise_w6 raise_views_w6`, `make signoff_raise_w6` | the derivative's ECO round on its final database and the round's views in `build/tme_w6/raise/round1`, then its sign-off and own checks alone |
| `make signoff_w6` | the same as `make signoff` for `tme_w6` and `tme_w6_raise`, with `signoff/tme_w6.toml`, `signoff/tme_w6_raise.toml`, `own_checks_w6` and `raise_checks_w6` (every target ending in `_w6` runs `flow/w6/tme_w6.mk`) |
| `make own_checks`, `raise_checks`, `gating`, `proof`, `walker_proof_w6`, `rotation`, `rotation_w6`, `idle_power DB=...`, `check_supply` | the own checks, or one of them (the proofs take about 2 and 6 minutes), and every `-bad` target in `scripts/checks.mk` and `scripts/checks_w6.mk` shows a check failing on a bad input |
| `make -f scripts/checks.mk top_read VIEWS=... TOP=... PERIOD=... DATABASE=...` | the top-level read of a database's views, which fails on more than 5 ps of optimism (about 4 minutes) |
| `make model` | the Murphi models, outside CI (about 5 minutes) |
| `make CORE_PERIOD_PS=1250 BUILD_DIR=build/p1250 place` | the same flow at 1.25 ns, which is a new database and not the raise |

`make signoff` and `make signoff_w6` can run side by side in one build folder: memory slots (`scripts/memory_slots.py`)
keep each raise round beside at most one sign-off, and at most two sign-offs together, on a machine of
47 GB. Together they took 4 hours 43 minutes and up to 11.3 GB of swap (run release-1.3). `build/` holds every result (make it a link to a cache folder to keep
them between checkouts), and a stage reruns only when the content of its inputs changes.

The RTL is in `rtl/`, the testbench in `tb/`, the reference, Murphi and SRAM models in `model/` and `macros/`, the SDC
per mode in `constraints/`, the stage scripts in `flow/` and `eco/`, and the own checks in `scripts/` and `tests/`.
Integration of the tag-matching slice (`doc/integration.rst`) tells you how to place the slice and use its views.
Implementation plan of the tag-matching slice (`doc/plan.rst`) gives the floorplan and clocking, Interface of the
tag-matching slice (`doc/interface.rst`) the ports and registers, Design review of the tag-matching slice
(`doc/design_review.rst`) the review table, and Releases of the tag-matching slice (`doc/releases.rst`) the history of
each release.

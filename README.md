# Lucanid-TME tag-matching slice

`tme` is one of the four identical MPI tag-matching slices of an HPC NIC. It matches network message headers against
the host's posted receives per communicator, in a relaxed engine (hashed bins, overtaking allowed) and a strict engine
(ordered lists with ANY_SOURCE and ANY_TAG), returns matches to receive DMA and sends everything else to firmware. It
is hardened flat in ASAP7 with 17 SRAM macros, for core_clk at 1.30 ns and, by a scripted timing ECO, 1.25 ns. The
six-way derivative `tme_w6` holds six ways per bin in 21 macros, with the same ports, clocks and port budgets.
Functional ECO 1 (`tme_eco1`, `tme_raise_eco1`), for release 2.0, puts the arrival counter into record 6 on the routed
databases of `tme` and `tme_raise` and adds spare-cell groups; it is not signed off yet.

![Routed layout](doc/layout.png)

The routed base of run release-1 (the same DEF as signoff-7), drawn by `make picture` (`scripts/layout_picture.py`)
without the signal wires. The way RAMs stand in four columns above and below the spine of logic, the strict pool in the
west zone and the FIFO RAMs in the north-west corner, under the M8 (blue) and M9 (red) supply mesh every 21.6 um.

## Targets and results

The base, its clock raise, the derivative and the derivative's clock raise are **signed off** in release 1.3 (commit
a34c766). Every figure of the table was made again by run release-1.3 from a fresh clone of that commit with an empty
build folder (`runs/release-1.3.rst`), and equals the figure of the run named in the last column, which first made it
(`runs/README.rst`). The two ECO columns come from run eco1-stage (try 9, commit 1b7a890), which is not signed off. Slack is the worst of the func and shift modes, with 5% OCV and a core_clk uncertainty of 39 ps
for setup and 8 ps for hold.

| | target | tme | tme_raise | tme_w6 | tme_w6_raise | tme_eco1 | tme_raise_eco1 | first made by |
|---|---|---|---|---|---|---|---|---|
| core_clk period | 1.30 ns, raised to 1.25 ns | 1.30 ns | 1.25 ns | 1.30 ns | 1.25 ns | 1.30 ns | 1.25 ns | release-1.3, eco1-stage |
| sign-off | SIGNOFF PASS | PASS, 29 checks | PASS, 30 checks | PASS, 29 checks | PASS, 30 checks | open | open | release-1.3, eco1-stage |
| setup slack at SS, TT, FF | at least 0 | +30.5, +198.2, +256.2 ps | +29.4, +175.0, +234.0 ps | +13.1, +150.5, +222.7 ps | +25.3, +159.9, +218.6 ps | +35.9 ps at SS before sign-off | +23.0 ps at SS before sign-off | release-1.1, raise-w6-1, eco1-stage |
| hold slack at SS, TT, FF | at least 0 | +7.3, +11.4, +6.9 ps | +7.3, +11.4, +6.9 ps | +9.7, +7.5, +4.5 ps | +9.6, +7.5, +7.9 ps | +6.4 ps before sign-off | +5.0 ps before sign-off | release-1.1, raise-w6-1, eco1-stage |
| die area | goal 63,500 um2 (four ways), 76,800 um2 (six ways) | 63,422 um2 | 63,422 um2 | 76,716 um2 | 76,716 um2 | open | open | release-1.1, raise-w6-1 |
| core, aspect, utilization | about 1.5:1 at 48% | 301.54 x 203.04 um, 1.485:1, 47.2% | the same as `tme` | 333.936 x 222.48 um, 1.501:1, 47.3% | the same as `tme_w6` | open | open | signoff-7, signoff-w6-1 |
| SRAM macros | 15 to 21 | 17 | 17 | 21 | 21 | 17 | 17 | plan |
| cells, synthesized and placed (sign-off's count) | ceiling 100,000 (four ways), 114,000 (six ways) | 84,970, 88,541 | 84,970, 88,542 | 89,905, 93,968 | 89,905, 93,972 | open | open | signoff-7, raise-2, signoff-w6-1, raise-w6-1 |
| ECO instances touched | resize, swap, buffer, at most 3% moved, no flop added | | 21 resized, 1 buffer added, none moved | | 42 resized (37 in threshold only), 4 added, 1 moved | 6 added, none removed, resized or moved | 6 added, none removed, resized or moved | raise-2, raise-w6-1, eco1-stage |
| spare cells | about 1% of the cells, every register within about 25 um of a group | | | | | 70 groups, 980 cells (1.09%), 20.9 um | 70 groups, 980 cells, 20.9 um | eco1-stage |
| SLVT share | at most 32% | 0.59% | 0.61% | 0.55% | 0.59% | open | open | release-1.2, raise-w6-1 |
| idle power ratio | at most 15% | 4.85% | 4.81% (at 1.25 ns) | 4.62% | 4.58% (at 1.25 ns) | open | open | release-1.2, raise-w6-1 |
| power on the workload at TT | reported | 119.5 mW | 122.0 mW | 145.2 mW | 148.1 mW | open | open | release-1.1, raise-w6-1 |
| static IR drop | 3% per rail | 2.05% (14.4 mV) | 2.08% (14.6 mV) | 2.80% (19.6 mV) | 2.91% (20.4 mV) | open | open | signoff-7, signoff-w6-1, raise-w6-1 |
| clock skew, insertion delay at SS | sign-off clocks check | 62.3 ps, 335 ps | 62.3 ps, 335 ps | 50.8 ps, 338 ps | 50.8 ps, 338 ps | open | open | signoff-7, signoff-w6-1, raise-w6-1 |
| routing and DRC markers | none beyond a stock block's | 0, 0 | 0, 0 | 0, 0 | 0, 0 | open | open | signoff-7, signoff-w6-1, raise-w6-1 |
| relaxed ops per 1000 cycles, latency, strict walk | at least 500, at most 7 cycles, at most 2 cycles per entry | 500.0, 6, 2.00 | 500.0, 6, 2.00 | 500, 6, 2 | 500, 6, 2 | open | open | signoff-7, bench-w6-1, bench-w6-2, raise-w6-1 |
| coverage of lines, branches | 90% | 98.8%, 98.1% | 98.8%, 98.1% | 98.76%, 98.06% | 98.8%, 98.1% | open | open | signoff-7, signoff-w6-1, raise-w6-1 |
| mutants caught, control | 85% of 30, 70% of 20 | 26 of 30, 20 of 20 | 26 of 30, 20 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | open | open | release-1.1, raise-w6-1 |
| top read of the views | TOP READ PASS, at most 5 ps optimistic | PASS | PASS | PASS | PASS | open | open | release-1.3 |

The three databases of release 1.2 are unchanged in release 1.3: all 33 of their views equal release 1.2's
(`scripts/compare_views.sh`). The derivative's raise is one ECO round (`eco/w6_raise_round1.tcl`) on its final
database, in `build/tme_w6/raise/round1`, under the limits `signoff/tme_w6_raise.limits.toml`.

## Closed and open

Closed: the specification, plan, review and protocol models, the RTL (frozen at 9b80a46) with its reference model and
testbench, the constraints of both modes, the flow to GDS with 16 stitched scan chains, the hand-off views (Liberty with
supplies and on-chip variation, one session a corner), the top read of every database's views, and the sign-off of
`tme`, `tme_raise`, `tme_w6` and `tme_w6_raise` from one clean clone (release 1.3). For functional ECO 1: the
interface revision, the RTL and test patches (the patched testbench fails on the frozen RTL at the new field alone, run
eco1-bench-0, and passes with coverage and mutants on the patched RTL), the register difference (32 registers, run
eco1-diff), the negative equivalence (run eco1-neg), the gate edits (proved equivalent before routing), the spare
groups with their check, and both ECO configurations. CI took 12 minutes 36 s as the only
job on the machine (run ci-time-6, at e2568ce), within its aim of 20 minutes. The open list `tb/pending` is empty.

Open:
- Functional ECO 1 and release 2.0. Both ECO databases route with no marker, with every signal net routed again,
  and pass the sign-off's equivalence, frozen, structure and placement checks (run eco1-stage, try 9 at 1b7a890),
  but their full sign-offs with `--record`, own checks, views and top read have not run, so neither is signed off. The schedule of the release run with the ECO is projected (about 5 hours 50 minutes side by side) but
  not measured. A mutant draw with another seed (`--seed 2`) caught the one mutant in the new logic and left five
  survivors in release 1.3 logic, within the bars.
- The release run takes 4 hours 43 minutes (run release-1.3). The five memory slots keep rounds apart, but the own
  checks, Liberty steps and a sign-off's routing subprocesses take no slot, so memory reached 46.7 GB of 47 GB with
  11.3 GB in swap for about an hour. Give the machine at least 20 GB of swap.
- The static drop of `tme_w6_raise` (2.91%) leaves 0.09 points of the 3% limit, and that of `tme_w6` 0.2 points.
- Round 1 of the raise is equivalent and frozen but misses 1.25 ns by 4.5 ps when signed off alone (run
  signoff-round1), so only round 2 is handed off. Its "0 wires removed" is explained in `runs/raise.rst`.
- Four mutants of the released slice's draw survive, all in clock gating. The gating check catches three (run
  gating-1) and the fourth is proved redundant in functional mode (run proof-1), but the sign-off counts it. Verdicts
  depend on the machine's load through the time limit of the sign-off's proofs, and the bars passed every time.
- On `tme_w6` the sign-off still counts mutant 95, which is proved harmless (run walker-proof-1), and the bench's check
  at the reset synchronizer wrappers cannot count for mutants, because the sign-off simulates them on a flat netlist.
- `tme_w6` has +4.5 ps of hold at FF and +13.1 ps of setup at SS with no ECO round after the flow's own stage.
- The SRAM timing and power rest on typical-only models with a 10% derate and are estimates.
- The views do not model the shift mode, carry no power data, and have one clock-to-output arc per output (its
  slowest path). The top read is 5 to 17.3 ps pessimistic on some rows, from the guard band's single figure per
  interface, the driver of a port with a large pin capacitance and the clock-to-output tables at 5 fF (run top-read-2).
- CI's own run of 9964492 took 25 minutes 35 s, so the aim of 20 minutes is not shown for every CI run. With the
  ECO steps, CI passed in 20 minutes 49 s beside two routing runs (run ci-time-7), and its time as the only job is not
  measured yet.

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
| `make signoff` | everything for `tme` and `tme_raise` from a clean checkout, both sign-offs and the own checks (about 3.4 to 4.2 hours), then both ECO databases with their sign-offs and checks (open) |
| `make eco1_src eco1_synth`, `make tme_eco1`, `make tme_raise_eco1`, `make tme_eco1_checks`, `make eco1_diff` | the patched copy and its netlist, the ECO stage on each database, its own checks, and the register difference |
| `make raise_w6 raise_views_w6`, `make signoff_raise_w6` | the derivative's ECO round on its final database and the round's views in `build/tme_w6/raise/round1`, then its sign-off and own checks alone |
| `make signoff_w6` | the same as `make signoff` for `tme_w6` and `tme_w6_raise`, with `signoff/tme_w6.toml`, `signoff/tme_w6_raise.toml`, `own_checks_w6` and `raise_checks_w6` (every target ending in `_w6` runs `flow/w6/tme_w6.mk`) |
| `make own_checks`, `raise_checks`, `gating`, `proof`, `walker_proof_w6`, `idle_power DB=...`, `check_supply` | the own checks, or one of them (the proofs take about 2 and 6 minutes), and every `-bad` target in `scripts/checks.mk` and `scripts/checks_w6.mk` shows a check failing on a bad input |
| `make -f scripts/checks.mk top_read VIEWS=... TOP=... PERIOD=... DATABASE=...` | the top-level read of a database's views, which fails on more than 5 ps of optimism (about 4 minutes) |
| `make model` | the Murphi models, outside CI (about 5 minutes) |
| `make CORE_PERIOD_PS=1250 BUILD_DIR=build/p1250 place` | the same flow at 1.25 ns, which is a new database and not the raise |

`make signoff` and `make signoff_w6` can run side by side in one build folder: memory slots (`scripts/memory_slots.py`)
keep each raise round and ECO stage beside at most one sign-off, and at most two sign-offs together, on a machine of
47 GB. Together they took 4 hours 43 minutes and up to 11.3 GB of swap (run release-1.3). `build/` holds every result (make it a link to a cache folder to keep
them between checkouts), and a stage reruns only when the content of its inputs changes.

The RTL is in `rtl/`, the testbench in `tb/`, the reference, Murphi and SRAM models in `model/` and `macros/`, the SDC
per mode in `constraints/`, the stage scripts in `flow/` and `eco/`, and the own checks in `scripts/` and `tests/`.
Integration of the tag-matching slice (`doc/integration.rst`) tells you how to place the slice and use its views.
Implementation plan of the tag-matching slice (`doc/plan.rst`) gives the floorplan and clocking, Interface of the
tag-matching slice (`doc/interface.rst`) the ports and registers, Design review of the tag-matching slice
(`doc/design_review.rst`) the review table, and Releases of the tag-matching slice (`doc/releases.rst`) the history of
each release.

# Lucanid-TME tag-matching slice

`tme` is one of the four identical MPI tag-matching slices of an HPC NIC. It matches network message headers against
the host's posted receives per communicator, in a relaxed engine (hashed bins, overtaking allowed) and a strict engine
(ordered lists with ANY_SOURCE and ANY_TAG), returns matches to receive DMA and sends everything else to firmware. It
is hardened flat in ASAP7 with 17 SRAM macros, for core_clk at 1.30 ns and, by a scripted timing ECO, 1.25 ns.

![Routed layout](doc/layout.png)

The picture is the routed final database of the base, as built by signoff-7 and release-1 (equal DEF files), drawn by
`make picture` (`scripts/layout_picture.py`) with the signal wires left out: way RAMs in four columns above and below
the spine of logic that runs east to west through the middle, the strict pool's RAMs stacked in the west zone, the
FIFO RAMs in the north-west corner, the cell rows in grey between them, and the M8 (blue) and M9 (red) supply mesh
every 21.6 um.

The base is **signed off at 1.30 ns** and the clock raise to 1.25 ns is **signed off at 1.25 ns**. One `make
signoff` in a clean clone of the release commit 9481639 (run release-1, 4.2 hours) rebuilt the base from the RTL,
ran the two ECO rounds of the raise on its final database (runs raise-1 and raise-2 describe them), wrote every
hand-off view of both databases, and ended with SIGNOFF PASS from `signoff run signoff/tme.toml` (29 checks) and from
`signoff run signoff/tme_raise.toml` (30 checks), each in both modes (func and shift) at the slow, typical and fast
corners, and with every own check passing, the write-back proof among them. The raise keeps the base's layout except
for 21 resized cells and 1 added buffer. The RTL is frozen as of commit 9b80a46. Release 1.1 (commit c17efba, run
release-1.1) rebuilt both databases again from a clean clone beside the six-way derivative `tme_w6`, which also signs
off at 1.30 ns, and its figures and views equal release 1.0's. Release 1.2 (commit d0aa357, run release-1.2) changes
only the Liberty views of the three databases, which now declare their supplies and carry the sign-off's on-chip
variation, and signed off every level again.

## Release 1.0

Release 1.0 is commit 9481639, signed off by run release-1 (`runs/release-1.rst`). It holds two routed databases of
the slice with the same outline, pins and clock tree: the base at core_clk 1.30 ns for the 400 Gb/s part
(`build/tme`) and the clock raise at 1.25 ns for the 800 Gb/s part (`build/tme/raise/round2`). `make handoff` builds
their views (GDS, DEF, LEF, Liberty at SS, TT and FF, netlist, SDC and SPEF) and lists them with sizes and digests;
`doc/integration.rst` is the guide for placing the slice. In release-1 every DEF, netlist, LEF, Liberty view and SDC
equalled the working build's byte for byte, and the GDS files did with their time stamps cleared.

Closed in release 1.0: every locked limit and goal in both sign-offs, the die-area goal among them; the own checks
(four-state reset, clock gating, write-back proof, scan shift, SLVT share, idle power ratio, clock report). Open: round 1 of the raise fails setup by 4.5 ps when signed off alone (run signoff-round1) and is
completed by round 2, which is the round that is handed off; four mutants of the sign-off's draw survive, of which
three are caught by the own gating check and one is proved harmless; the SRAM timing and power rest on typical-only
models with a 10% derate and are estimates; no view has been read by a top-level run yet; CI took 20 and 25 minutes
in the last two runs, against an aim of 20. The commits after 9481639
add records, documents and a GDS digest script, and change nothing that release-1 depends on.

## Release 1.1

Release 1.1 is commit c17efba, signed off by run release-1.1 (`runs/release-1.1.rst`). One fresh clone of
c17efba with an empty build folder ran `make signoff` and `make signoff_w6` side by side, unchanged during the run,
and both ended with every part passed after 3 hours 56 minutes and 3 hours 46 minutes, with a largest process of 22.7
GB (the derivative's ECO stage). `signoff run` gave SIGNOFF PASS for `tme` (29 checks), `tme_raise` (30 checks) and
`tme_w6` (29 checks, the die-area goal of at most 76,800 um2 among them at 76,716 um2), and every own check of the
three databases passed. The released slice's 20 hand-off views equal release 1.0's: DEF, netlists, LEF, Liberty and
SDC by digest, SPEF by digest once release 1.0's date line is put back (`scripts/spef_date_match.py`), and GDS by
`scripts/gds_digest.py` (cleared digests 69d86ca2... for the base and fa83b13e... for the raise). The derivative's
views equal those of run signoff-w6-1 in the same way.

Release 1.1 adds to release 1.0 the six-way derivative `tme_w6` at core_clk 1.30 ns for the 400 Gb/s part, with its
views (`make handoff_w6`) and its section in `doc/integration.rst`; the top-level read of the views of all three
databases (`make top_read`, run top-read-1); and better tests: the bench's checks of the reset release at the
synchronizer wrappers and at the ports (the latter catches mutant 23, run bench-w6-3), the walker firmware proof that
shows mutant 95 harmless (run walker-proof-1), and CI with the derivative's coverage and mutants, within 20 minutes
as the only job on this machine (runs ci-time-1 to ci-time-4). The base and the raise are unchanged from release 1.0.

Closed at release 1.1: every locked limit and goal of the three sign-offs and every own check, in one run. Open for
the released slice: the items listed under Closed and open below. Open for the derivative: the items listed in its
own section. Open for all three: the Liberty views have supply pins as signal inputs and arcs at nominal delay (run
top-read-1), the SRAM timing and power are estimates, and CI's own run of 9964492 took 25 minutes 35 s against the
aim of 20. Run release-1.1 had a 40 GB swap file, into which 9.4 GB of idle sign-off processes went at its peak
(see Use).

## Release 1.2

Release 1.2 is commit d0aa357, signed off by run release-1.2 (`runs/release-1.2.rst`). It changes only the Liberty
views of the base, the raise and `tme_w6`. One fresh clone of d0aa357 with an empty build folder ran `make signoff`
and `make signoff_w6` side by side, unchanged during the run, and both ended with every part passed after 3 hours 24
minutes and 3 hours 18 minutes. `signoff run` gave SIGNOFF PASS for `tme` (29 checks), `tme_raise` (30) and `tme_w6`
(29, the die-area goal among them at 76,716 um2), with the figures of release 1.1, and every own check passed. Memory
in use peaked at 44.7 GB with at most 2.3 GB in swap, and the largest process was the derivative's ECO stage at 22.4
GB. Every view other than Liberty equals release 1.1's: DEF, netlists, LEF and SDC byte for byte, SPEF but for the
date line, and GDS by `scripts/gds_digest.py`.

The liberty step (`flow/liberty_views.tcl`, `scripts/liberty_views.py`, from 664b23c) runs after
`write_timing_model` and rewrites each corner's view: VDD and VSS become `pg_pin` groups with a `voltage_map`, every
signal pin names them, the setup and hold constraints carry the sign-off's 5% on-chip variation and the SRAMs' 10%
with a guard band per interface, the reset ports get the bound that the block signs off, and the view's comment gives
the arrivals of the register that the port budgets count from. Clock-to-output arcs stay nominal for the top's own
derate. `doc/plan.rst` (Hand-off views) describes the step and `doc/integration.rst` how a top uses the views. The
new Liberty views' digests are listed in the run record (base slow view `8f4d8026...`).

The top read of the clone's builds passed on all three databases: every view passes the supply check and a clean
read in OpenSTA and Yosys, and no interface is more than 5 ps more optimistic at the top than in the block (at most
4.2 ps, hdr hold at SS on `tme_w6`), with at most 17.3 ps of pessimism, whose causes run top-read-2 names and sizes.
Release 1.1's views fail the same read on their supplies and on hdr and exc input setup. Release 1.2 closes the two
limits of the Liberty views that run top-read-1 found, and keeps the Release 1.0 and 1.1 databases as they were.

## Six-way derivative tme_w6

`tme_w6` is the same slice with six ways per bin (WAYS = 6): 21 macros, twelve of them way RAMs, in a core of
333.936 x 222.48 um (plan, section Six-way derivative). It wraps `tme` with the same ports, clocks, modes and port
budgets (`rtl/tme_w6.sv`, `design_w6.json`, `signoff/tme_w6.toml` with the locked `signoff/tme_w6.limits.toml`), and
builds in `build/tme_w6` by `flow/w6/tme_w6.mk`: its own floorplan of three columns a side, with each middle column
back to back with the inner one and sharing the outer column's channel, its own floorplan check, a placement gate and
the released slice's other stages. The RTL is the released RTL with WAYS = 6; the per-way compare that the plan held in
reserve was not needed.

![Routed layout of tme_w6](doc/layout_w6.png)

The picture is the routed final database of run signoff-w6-1 (flow at 9e7c3f8), drawn by `scripts/layout_picture.py` (`make
picture_w6`) as for the released slice: the six way columns in pairs, the outer columns standing apart across their
shared channels, the 40 um spine between the inner columns, the strict pool, links and table in the west zone, and the
M8 and M9 mesh.

The derivative is **signed off at 1.30 ns**, in release 1.1 (run release-1.1 at c17efba: SIGNOFF PASS, 29 checks with
the die-area goal, every own check passed, views equal to signoff-w6-1's). Run signoff-w6-1 (`runs/signoff-w6-1.rst`) is its first full pass: one
`make signoff_w6` in a fresh clone of 9e7c3f8, moved to 37d2fac before its sign-off part, in 4 hours 9 minutes with a
largest process of 22.6 GB. It built the routed database, the GDS and every hand-off view
(`build/tme_w6/handoff/manifest.txt`), and every own check passed. `signoff run signoff/tme_w6.toml` passed 28 checks
in both modes at the slow, typical and fast corners and failed only `record`, because `runs/signoff.csv` had no row
for a configuration never recorded. Run signoff-w6-2 signed off the same databases again with `--record`, which wrote
that row, and ended with SIGNOFF PASS (28 checks) and the same figures. `signoff/pending` is empty.

| target | limit | measured | source |
|---|---|---|---|
| cells | ceiling 114,000 (locked); about 92,500 planned | 89,926 synthesized; 93,968 standard cells on the final database | plan, First synthesis; run signoff-w6-1 |
| placement gate | placed setup slack at SS at least 0 ps at 1.30 ns, with scan, gates, OCV and uncertainty | +3.4 ps (an input path from exc_ready); decide +148.8 ps | run place-w6-1 |
| global route | no overflow before detailed routing | 0 on every layer, at placement and in the routing stage; at most 277 M6 wires across a way RAM against 924 usable tracks | runs place-w6-1, signoff-w6-1 |
| relaxed throughput, latency, strict walk | at least 500 per 1000 cycles, at most 7 cycles, at most 2 cycles per entry | 500, 6, 2 | runs bench-w6-1, bench-w6-2, signoff-w6-1 |
| coverage | 90% of lines and branches | 98.76%, 98.06% | runs bench-w6-2, signoff-w6-1 |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 at 55ae634 and in release-1.1, where the bench catches 23; survivors 6 and 17 fail the clock gating check, and 95 is proved harmless in functional mode | runs bench-w6-3, walker-proof-1, release-1.1 |
| core_clk setup | 1.30 ns, no negative slack | met: +13.1 ps at SS, +150.5 ps at TT, +222.7 ps at FF, both modes | run signoff-w6-1 |
| core_clk hold | no negative slack | met: +9.7 ps at SS, +7.5 ps at TT, +4.5 ps at FF, both modes | run signoff-w6-1 |
| static IR drop | 3% per rail | 2.80% (19.6 mV), on the lock's SRAM power estimates | run signoff-w6-1 |
| power on the workload | reported | 145.2 mW at TT at 1.30 ns (SRAM estimate 115.6 mW, clock 11.1, leakage 2.8) | run signoff-w6-1 |
| idle power ratio | at most 15% | 4.62% | run signoff-w6-1 (own checks) |
| SLVT share | at most 32% | 0.55% | run signoff-w6-1 (own checks) |
| routing, DRC, LVS, clocks | sign-off checks | passed; 0 router markers, 0 judged DRC markers; skew 50.8 ps, latency 338 ps at SS | run signoff-w6-1 |
| die area | at most 76,800 um2 (locked goal, the outline of run signoff-w6-1) | 338.256 x 226.8 um, 76,716 um2; core 333.936 x 222.48 um (1.501:1), 47.3% utilization; goal passed | runs signoff-w6-1, release-1.1 (goals check) |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL on `record` alone in signoff-w6-1 (no row yet); SIGNOFF PASS, 28 checks, in signoff-w6-2, which recorded the row; SIGNOFF PASS, 29 checks with the die-area goal, from a clean clone in release-1.1 | runs signoff-w6-1, signoff-w6-2, release-1.1 |

Closed for the derivative: the bench at six ways, the lock copy with the die-area goal, first synthesis, floorplan
with its check, the placement gate with its bad-input test, the flow to GDS and the hand-off views from a clean
checkout (run signoff-w6-1), the sign-off (run signoff-w6-2), the integration notes (`doc/integration.rst`, section
Six-way derivative), the proof that mutant 95 changes nothing in functional mode (`make walker_proof_w6`, run
walker-proof-1, one of the derivative's own checks from 8103e60 on) and mutant 23, which the bench catches from
55ae634 on, because hdr_ready must rise exactly 261 core_clk edges after a functional core reset (run bench-w6-3). CI runs its lock, design, bench, coverage and
mutants and its flow through placement with the placement gate beside the released slice's checks.

Closed too: the die-area goal, which the sign-off of release-1.1 passed, and the rebuild of the whole derivative from
a clean clone with views that repeat signoff-w6-1's (run release-1.1).

Open for the derivative: the bench's
check at the reset synchronizer wrappers (an extra bench in `signoff/tme_w6.toml`, `make -f scripts/checks.mk
reset_sync-bad`) cannot count for mutants, because the sign-off simulates mutants on a flattened netlist; the
sign-off still counts 95 as a survivor; the SRAM timing and power are estimates as in the released slice; hold is +4.5 ps at
FF, and setup +13.1 ps at SS, with no ECO round after the flow's own stage; the IR drop of 2.80% leaves 0.2 points.
Closed for the derivative in release 1.2: the supply pins and on-chip variation of its Liberty views, which run
top-read-1 found (run release-1.2, TOP READ PASS). The derivative's figures come from runs at 9e7c3f8 (flow) and
37d2fac (bench, sign-off, own checks), and runs release-1.1 at c17efba and release-1.2 at d0aa357 gave the same
figures from clean clones. The released
slice was rebuilt from a fresh clone of 812b90e, the last commit that changes a file its build reads, and all 20
hand-off views of the base and the raise equal release 1.0's: DEF, netlists, LEF, Liberty and SDC byte for byte, SPEF
apart from the date line and GDS by `scripts/gds_digest.py` (run rebuild-w6).

## Targets and results

Figures name the run that made them. Runs are described in `runs/`.

| target | limit | measured | source |
|---|---|---|---|
| core_clk, base, setup | 1.30 ns, no negative slack | met: +30.5 ps at SS, +198.2 ps at TT, +256.2 ps at FF, both modes | runs signoff-7, release-1 |
| core_clk, base, hold | no negative slack | met: +7.3 ps at SS, +11.4 ps at TT, +6.9 ps at FF, both modes | runs signoff-7, release-1 |
| core_clk, after ECO, setup | 1.25 ns, no negative slack | met: +29.4 ps at SS, +175.0 ps at TT, +234.0 ps at FF, both modes | runs signoff-7, release-1 |
| core_clk, after ECO, hold | no negative slack | met: +7.3 ps at SS, +11.4 ps at TT, +6.9 ps at FF, both modes | runs signoff-7, release-1 |
| ECO rounds | each round proved equivalent and signed off at 1.25 ns, with resize, swap and buffer only, at most 3% moved, no flop added | round 1: equivalent, frozen, 17 resized, none added or moved, setup -4.5 ps at SS, so SIGNOFF FAIL (slack, record); round 2 on round 1: 21 resized and 1 buffer added against the base, none moved, no register added, SIGNOFF PASS | runs raise-1, raise-2, signoff-round1, release-1 |
| RTL freeze rule | placed slack at least -62 ps at 1.25 ns | +1.0 ps with scan, ideal clocks | run place-5 |
| relaxed throughput | at least 500 ops per 1000 cycles | 500.0 | runs signoff-7, release-1, bench run workload |
| relaxed latency | at most 7 cycles | 6 | runs signoff-7, release-1, bench run latency |
| strict walk | at most 2 cycles per entry | 2.00 | runs signoff-7, release-1, bench run strict |
| routing | no marker | passed (0 markers) | runs signoff-7, release-1 |
| DRC | no class beyond a stock block's | passed, 0 judged markers (131 of 651 windows) | runs signoff-7, release-1 |
| static IR drop | 3% per rail | 2.05% (14.4 mV) on the base, 2.08% (14.6 mV) after the ECO | runs signoff-7, release-1 |
| slew, port buffers | Liberty's 320 ps; a buffer at every port | passed | runs signoff-7, release-1 |
| power on the workload | reported | 119.5 mW at TT at 1.30 ns (SRAM estimate 91.0 mW, clock 10.9, leakage 2.3); 122.0 mW at 1.25 ns after the ECO | runs signoff-7, release-1 |
| idle power ratio | at most 15% | 4.85% on the base at 1.30 ns, 4.81% after the ECO at 1.25 ns | `make signoff`, runs signoff-7, release-1 |
| SLVT share | at most 32% (base about 24%) | 0.59% on the base, 0.61% after the ECO | `make signoff`, runs signoff-7, release-1 |
| die area | at most 63,500 um2 (locked goal, the outline fixed at RTL freeze) | 63,422 um2 (305.86 x 207.36 um) on both databases; goal passed | run release-1 (goals check of both sign-offs); before it, `signoff run --only bench,placement,goals` on the base and `--only bench,placement,slack,goals` on the raise at 9481639 on the build of signoff-7 |
| aspect and utilization | 1.5:1 at 48% (cells, taps and macros over the core, plan, Core size) | core 301.54 x 203.04 um, 1.485:1; 46.1% placed (floorplan check), 47.2% on the final databases | runs signoff-7, release-1 (check_floorplan on the placed database, sign-off's placement check on the final ones) |
| clock tree | sign-off clocks check | passed; 62.3 ps skew, 335 ps latency at SS | runs signoff-7, release-1 |
| cells | about 50,000 in the requirements (an estimate); planned size about 85,600 at WAYS = 4 after the first synthesis (plan, First synthesis: 85,556 cells, 82,104 at WAYS = 3); ceiling 100,000 (locked) | 84,970 synthesized, 88,541 placed | runs signoff-7, release-1 |
| coverage | 90% of lines and branches | 98.8% of lines, 98.1% of branches | runs signoff-7, release-1 |
| mutants | 85% of 30, and 70% of 20 in control | 26 of 30 in both sign-offs, 20 of 20 (27 of 30 in the CI run at 91f6d1c, which caught mutant 10); the own clock gating check catches 3 of the 4 survivors, and the fourth is proved to change nothing in functional mode | runs signoff-7, release-1, gating-1, proof-1 |
| clock gating | plan, section Clock gating and idle power: every gate closed in idle, every gate open under test_mode | passed: no gate pulsed in 2,013 idle cycles, none missed a cycle in 3,156 with test_mode held | run gating-1 |
| strict gate write-back term | a pending write-back never alone holds the strict gate open | proved by abc pdr on the RTL in functional mode (41 s in proof-1), and again inside release-1 | runs proof-1, release-1 |

## Closed and open

This section covers the released slice. The six-way derivative's closed and open items are in its own section
above.

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the review table (`doc/design_review.rst`), the
protocol models (`make model`), the full RTL with WAYS = 4 and all 17 macros, the reference model and the
self-checking testbench with its figures, mutants, the func and shift constraints, synthesis, floorplan, power grid,
scan insertion with 16 stitched chains and buffered scan ports, placement, the clock tree, routing, the ECO stage on
extracted wires, the finish stage, GDS and the views (LEF, Liberty per corner, netlist, SPEF, SDC), and the sign-off
of the base. RTL freeze is declared at 9b80a46. `signoff/pending` is empty.

Closed too: the clock raise to 1.25 ns. Two ECO rounds (`eco/raise_round1.tcl`, `eco/raise_round2.tcl`) on the final
database of the base take setup from -14.3 ps to +29.4 ps at 1.25 ns by threshold swaps, upsizing and one buffer, and
the raise signs off with the same locked limits, the SLVT share at 0.61% and the idle power ratio at 4.81% measured at
1.25 ns. Both routed databases have GDS and hand-off views (`make handoff`). The whole of it, base and raise,
sign-offs, views and own checks, rebuilt from a clean checkout in one `make signoff` three times: signoff-6 at
e4addb2, signoff-7 at 26c181f, and release-1 at 9481639, the first with the write-back proof and the die-area goal
inside, in 4 hours 11 minutes (15,085 s) with a largest process of 21.4 GB. Release-1.1 at c17efba made it a fourth
time, beside the derivative, in 3 hours 56 minutes, with the same figures and views.

CI (`.ci/run`) runs the test command `make -j 2 check check_w6`: the released slice's checks below and, beside them,
the six-way derivative's lock, design, bench, coverage and mutants and its flow through placement with the floorplan
check, its bad-input test, the early sign-off, the supply check and the placement gate with its bad-input test (18
steps). As the only job on the machine, from a fresh clone with HOME set to an empty folder, it took 20 minutes 43 s
at f2d6bd6 (run ci-time-1), 16 minutes 16 s at 3d5df5a (run ci-time-3) and 14 minutes 54 s at e61dd4e (run
ci-time-4), within its aim of 20 minutes. CI's own run of 9964492, with the same steps, reported 25 minutes 35 s on a
machine and load not seen here, so the aim is met here but not shown for every CI run. The supply
checks, one to two minutes a net on this grid, now run once on the placed database beside the early sign-off
instead of in turn in the power grid and placement stages, and the reset, gating and proof checks run beside the
bench (`runs/ci-time.rst`). One run was timed at each commit. CI leaves to `make signoff_w6` only what needs the
routed database.

Open: round 1 of the raise, signed off on its own (`make signoff_raise_round1`, run signoff-round1), is equivalent
and frozen but misses 1.25 ns by 4.5 ps, so it is a failed round that round 2 completes; only round 2 is handed off.
The rounds' log line "0 wires removed" is explained (`runs/raise.rst`): repair_timing itself removes the wires of the
nets that it changes, 41 nets in round 1 against the 37 that the script counts as changed, so the script's own
removal finds none; the router routes every net left without wires, and the sign-off passed routing and lvs.

Closed in release 1.2: the two limits of the Liberty views that run top-read-1 found (VDD and VSS as signal inputs,
and checks at nominal delay), on all three databases. The top read of release-1.2 passes with the views' supplies,
a clean read in OpenSTA and Yosys, and port timing no more than 5 ps more optimistic than the block. Open about the
views: they do not model the shift mode, carry no power data, and have one clock-to-output arc per output, that of
its slowest path. The top read is 5 to 17.3 ps pessimistic on some rows, from the guard band's single figure per
interface, the driver of a port with a large pin capacitance and the clock-to-output tables at 5 fF (run
top-read-2).

The four surviving mutants of the sign-off's draw change only clock gating, which no port shows. The own clock gating
check (`make gating`) catches three of them applied as patches (run gating-1). The fourth, the strict gate's
write-back term, can be caught by no test, because `make proof` shows that the term is redundant in functional mode
(run proof-1, and inside release-1). The sign-off still counts it as a survivor. Some of the sign-off's mutant
verdicts depend on the load of the machine, because its proofs have a time limit: mutant 10 was set aside in one of
signoff-6's two runs of the same draw, a survivor in the other and in signoff-7 and release-1, and caught in the CI
run at 91f6d1c; control mutant 98, proved equivalent in signoff-5 and signoff-6, stayed a survivor in the CI run at
26c181f, which ran beside other jobs (19 of 20 in control, still above the bar). The bars passed every time.

## Tools

The project needs the `signoff` command (its verdict SIGNOFF PASS is the only sign-off), Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, SymbiYosys with yosys-abc and Yices, KLayout with its Python module, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and rumur for the protocol models.

## Use

| command | what it does |
|---|---|
| `make -j 2 check check_w6` | the test command, which `.ci/run` calls: both rows below side by side |
| `make check` | lock, design, bench, coverage and mutants by `signoff`, the four-state reset check, the clock gating check and the write-back proof beside the flow through placement, the floorplan check and its bad-input test, the scan shift check, and `signoff --early` on the placed database |
| `make` | synthesis, floorplan, power grid and placement in `build/tme`, then the floorplan check |
| `make gds views` | the clock tree, routing, the ECO stage, the finish stage, the GDS, the LEF, netlist and SDC views, and the Liberty views at the slow, typical and fast corners, each written by `write_timing_model` into `views_nominal/` and rewritten by the liberty step (about 9 to 15 minutes a corner) |
| `make handoff` | every hand-off view of both databases (GDS, DEF, LEF, Liberty per corner, netlist, SDC, SPEF), listed with sizes and SHA-256 digests in `build/handoff/manifest.txt`; `doc/integration.rst` describes them |
| `make signoff` | everything above and the clock raise, then `signoff run` on `signoff/tme.toml` and `signoff/tme_raise.toml`, the own checks and the raise checks; from the base's final database on, the base's sign-off and own checks run beside the raise, its sign-off and its checks (4.2 hours from a clean checkout in run release-1: flow 2.0, then the base's sign-off of one hour beside the raise's ECO rounds of 1.2 hours, then the raise's sign-off of 1.0 hours) |
| `make raise` | the clock raise to 1.25 ns: ECO rounds 1 and 2 on the final database of the base, and the GDS of round 2 in `build/tme/raise/round2` |
| `make raise_views` | the Liberty views per corner, LEF, netlist and SDC of the raised database in `build/tme/raise/round2/views` |
| `make signoff_raise_round1` | `signoff run signoff/tme_raise.toml -D round=raise` on round 1's database alone, which fails setup (run signoff-round1) |
| `make picture` | `doc/layout.png` from the routed base |
| `make signoff_raise` | `make raise`, then `signoff run signoff/tme_raise.toml`, which times both modes at 1.25 ns and compares the layout with the base |
| `make raise_checks` | the SLVT share and the idle power ratio of the database after the clock raise |
| `make own_checks` | the own checks: four-state reset, clock gating, the write-back proof, and on the final database scan shift, SLVT share, idle power ratio, clock report |
| `make gating` | the clock gating check on the RTL and testbench; `make -f scripts/checks.mk gating-bad` shows it failing on three bad gates, and `gating-probe` applies the surviving mutant that it does not catch |
| `make proof` | the proof that the strict gate's write-back term never alone holds the gate open (about 2 minutes); `make -f scripts/checks.mk proof-bad` shows it failing on an issue stage that never picks a write-back |
| `make idle_power DB=...` | the idle power ratio of a database |
| `make model` | the Murphi models (outside CI, about 5 minutes) |
| `make -f scripts/checks.mk top_read VIEWS=... TOP=... PERIOD=... DATABASE=...` | the top-level read of a database's views: pins and supplies of the LEF, Liberty views and netlist, a clean read of each Liberty view in OpenSTA and Yosys, the slice placed in ASAP7 rows, and port timing through each corner's Liberty view against the block, which fails on more than 5 ps of optimism (about 4 minutes); `top_read-bad` shows the pin check failing on a renamed and a missing pin |
| `make -f scripts/checks.mk top_read-bad-nominal OLD_VIEWS=... VIEWS=... TOP=... PERIOD=... DATABASE=...` | shows the top read failing on views without supplies and derates (release 1.1's) by the supply check and the hdr and exc input setup rows; `top_read-bad-supply`, `liberty_read-bad` and `liberty_views-bad` show the supply check, the clean read and the liberty step's own check failing on bad views |
| `make -f scripts/checks.mk output_startpoints VIEWS=... TOP=... DATABASE=...` | looks for timing paths from an SRAM to an output at SS, which the nominal clock-to-output arcs would carry without the SRAM derate; `output_startpoints-bad` shows it failing with the scan flops in place of the SRAMs |
| `python3 scripts/spef_date_match.py SPEF SHA256 DAY FIRST LAST` | compares a SPEF file with an older build's digest by putting back each date line of that day between the two times (HH:MM); used for the views of release-1.1 |
| `make -f scripts/checks.mk reset_sync-bad` | shows the bench's reset synchronizer check failing on a bypassed core and host synchronizer at both way counts (about 8 minutes) |
| `make check_supply` | the supply check of VDD and VSS on the placed database, each net in a session of its own, as CI runs it |
| `make check_w6` | the six-way derivative's lock, design and bench by `signoff`, its flow through placement in `build/tme_w6`, the floorplan check and its bad-input test, `signoff --early`, and the placement gate with its bad-input test |
| `make signoff_w6` | the derivative's flow to GDS and hand-off views with the placement gate, then `signoff run signoff/tme_w6.toml` beside its own checks (`own_checks_w6`, which include the walker firmware proof from 8103e60 on) |
| `make walker_proof_w6` | the proof that mutant 95 changes nothing in functional mode, at six and four ways (about 6 minutes); `make -f scripts/checks_w6.mk walker_proof_w6-bad` shows it failing on a bad input |
| `make bench_w6`, `place_w6`, `gds_w6`, `views_w6`, `handoff_w6`, `own_checks_w6` | single steps of the derivative; every target ending in `_w6` runs `flow/w6/tme_w6.mk` |
| `make column_demand_w6`, `congestion_w6` | the M6 demand over each way column, from the columns alone and from the placed nets, and the M6 map of a global route of the placed derivative (`doc/congestion_w6.png`) |
| `make CORE_PERIOD_PS=1250 BUILD_DIR=build/p1250 place` | the same flow at 1.25 ns |

Side by side, `make signoff` and `make signoff_w6` took 3.9 hours from a clean clone in run release-1.1, with
both routes and later both ECO stages overlapping. Memory in use then reached the machine's 47 GB, and 9.4 GB of idle
sign-off processes went to a 40 GB swap file. On a machine without swap, run them one after the other.

`build/` holds every result. Make it a link to a cache folder if you keep results between checkouts. A stage reruns
only when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, with wrappers for SRAMs, clock gates and synchronizers |
| `macros/` | behavioural models of the four SRAM macros and of the clock-gate cell, for simulation |
| `model/` | transaction-level reference model and the Murphi protocol models |
| `tb/` | the self-checking testbench |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | one Yosys or OpenROAD script per stage |
| `eco/` | the rounds of the clock raise to 1.25 ns, each an OpenROAD script on the routed database before it |
| `scripts/`, `tests/` | own checks and their bad inputs |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `runs/` | table and records of the runs |
| `doc/` | specification, plan and review |

The figures above come from the runs named in the tables, made with the commits named there. The released slice's
figures come from release-1 at 9481639 and equal those of signoff-7 (26c181f) and of release-1.1 (c17efba); gating-1 ran at 4af7bfb, proof-1 at
d4046d3, signoff-round1 and the die-area runs at 9481639. The derivative's come from signoff-w6-1 (flow at 9e7c3f8,
sign-off and own checks at 37d2fac), signoff-w6-2, bench-w6-3 (55ae634) and walker-proof-1 (8103e60), and equal those
of release-1.1 (c17efba). CI's times
come from ci-time-1 to ci-time-4 (f2d6bd6, aa0e2d8, 3d5df5a, e61dd4e) and the top-level read from top-read-1 (scripts of
18c6f7d on the builds of release-1 and signoff-w6-1). Since 9481639 no RTL file, stage script, constraint or setting
of the released slice's build had changed up to c17efba (release 1.1). The commits since add the derivative, the bench's checks of the reset
release, the supply checks that CI runs on the placed design (`flow/ci/`, used only by `make check`), own checks,
documents and records, and 664b23c adds the liberty step after the views sessions, which changes only the Liberty
views. Run top-read-2 ran the scripts of 664b23c on the databases of release-1.1, and release-1.2 (d0aa357) made every
figure of the three databases again; the figures above equal its own.

Releases of the tag-matching slice
==================================

A release of the slice is one commit of this repository. A fresh clone of it with an empty build folder rebuilds
every database from the RTL, writes its GDS and hand-off views, and signs each database off with SIGNOFF PASS and
every own check passing, in one run during which nothing in the clone is changed. A release keeps the databases of
the releases before it unless its section says otherwise. The run records in ``runs/`` hold the tool lines behind
every figure given here.

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 64

   * - release
     - commit
     - run
     - databases
   * - 1.0
     - 9481639
     - release-1
     - ``tme`` at core_clk 1.30 ns (400 Gb/s part) and its clock raise ``tme_raise`` at 1.25 ns (800 Gb/s part)
   * - 1.1
     - c17efba
     - release-1.1
     - release 1.0 unchanged, and the six-way derivative ``tme_w6`` at 1.30 ns (400 Gb/s part)
   * - 1.2
     - d0aa357
     - release-1.2
     - the same three databases, with Liberty views that declare their supplies and carry on-chip variation
   * - 1.3
     - a34c766
     - release-1.3
     - release 1.2 unchanged, and the six-way derivative's clock raise ``tme_w6_raise`` at 1.25 ns (800 Gb/s part)
   * - 1.4
     - 7c1b52a
     - release-1.4d
     - the same four databases, laid out again on the RTL with the mode-switch repair, the flush confirmation and the
       flush round

Release 1.0
-----------

Release 1.0 is commit 9481639, signed off by run release-1 (``runs/release-1.rst``). It holds two routed databases
of the slice with the same outline, pins and clock tree: the base at core_clk 1.30 ns (``build/tme``) and the clock
raise at 1.25 ns (``build/tme/raise/round2``). ``make handoff`` builds their views (GDS, DEF, LEF, Liberty at SS, TT
and FF, netlist, SDC and SPEF) and lists them with sizes and digests. In release-1 every DEF, netlist, LEF, Liberty
view and SDC equalled the working build's byte for byte, and the GDS files did once their time stamps were cleared.
The RTL is frozen as of commit 9b80a46.

One ``make signoff`` in a clean clone rebuilt the base from the RTL, ran the two ECO rounds of the raise on its final
database, wrote every hand-off view of both databases, and ended with SIGNOFF PASS from ``signoff run
signoff/tme.toml`` (29 checks) and from ``signoff run signoff/tme_raise.toml`` (30 checks). Each sign-off covers
both modes (func and shift) at the slow, typical and fast corners. Every own check passed, the write-back proof among
them. The run took 4.2 hours (4 hours 11 minutes, 15,085 s) with a largest process of 21.4 GB. The flow took 2.0
hours, the base's sign-off of one hour ran beside the raise's ECO rounds of 1.2 hours, and the raise's sign-off took
1.0 hours.

The same build, sign-offs, views and own checks had been made from a clean checkout twice before, by signoff-6 at
e4addb2 and signoff-7 at 26c181f. Release-1 was the first with the write-back proof and the die-area goal inside.
Before it, the die-area goal was judged by ``signoff run --only bench,placement,goals`` on the base and ``--only
bench,placement,slack,goals`` on the raise at 9481639, on the build of signoff-7. Run gating-1 ran at 4af7bfb, proof-1
at d4046d3, and signoff-round1 and the die-area runs at 9481639. The commits after 9481639 add records, documents and
a GDS digest script, and change nothing that release-1 depends on.

The raise is two ECO rounds (``eco/raise_round1.tcl``, ``eco/raise_round2.tcl``) on the final database of the base.
They take setup at 1.25 ns from -14.3 ps to +29.4 ps by threshold swaps, upsizing and one buffer (runs raise-1 and
raise-2), and the layout of the base is kept except for 21 resized cells and 1 added buffer. Round 1 is equivalent
and frozen, resizes 17 cells and adds or moves none, but has a setup slack of -4.5 ps at SS. Signed off alone (``make
signoff_raise_round1``, which runs ``signoff run signoff/tme_raise.toml -D round=raise``), it gives SIGNOFF FAIL on
slack and record (run signoff-round1). Round 2 on round 1 gives SIGNOFF PASS with 21 cells resized and 1 buffer added
against the base, none moved and no register added. Only round 2 is handed off.

Both rounds log "0 wires removed" (``runs/raise.rst``). The reason is that repair_timing itself removes the wires of
the nets that it changes, 41 nets in round 1 against the 37 that the script counts as changed, so the script's own
removal finds none. The router routes every net left without wires, and the sign-off passed routing and lvs.

.. list-table:: Further checks closed in release 1.0
   :header-rows: 1
   :widths: 22 34 30 14

   * - check
     - limit
     - result
     - run
   * - RTL freeze rule
     - placed slack at least -62 ps at 1.25 ns
     - +1.0 ps with scan, ideal clocks
     - place-5
   * - slew, port buffers
     - Liberty's 320 ps, and a buffer at every port
     - passed
     - signoff-7, release-1
   * - DRC
     - no class beyond a stock block's
     - 0 judged markers (131 of 651 windows)
     - signoff-7, release-1
   * - power on the workload
     - reported
     - 119.5 mW at TT at 1.30 ns (SRAM estimate 91.0 mW, clock 10.9, leakage 2.3), 122.0 mW at 1.25 ns after the ECO
     - signoff-7, release-1
   * - die and aspect
     - 1.5:1 at 48% (cells, taps and macros over the core, plan, Core size)
     - die 305.86 x 207.36 um, 46.1% placed (floorplan check), 47.2% on the final databases (sign-off's placement
       check)
     - signoff-7, release-1
   * - cells
     - about 50,000 in the requirements (an estimate), about 85,600 planned at WAYS = 4 (plan, First synthesis:
       85,556 cells, 82,104 at WAYS = 3)
     - 84,970 synthesized, 88,541 placed
     - signoff-7, release-1
   * - clock gating
     - every gate closed in idle, every gate open under test_mode (plan, Clock gating and idle power)
     - no gate pulsed in 2,013 idle cycles, none missed a cycle in 3,156 with test_mode held
     - gating-1
   * - strict gate write-back term
     - a pending write-back never alone holds the strict gate open
     - proved by abc pdr on the RTL in functional mode (41 s), and again inside release-1
     - proof-1, release-1

Four mutants of the sign-off's draw survive (26 of 30, and 20 of 20 in control). They change only clock gating, which no
port shows. The own clock gating check (``make gating``) catches three of them applied as patches (run gating-1). ``make
-f scripts/checks.mk gating-bad`` shows that check failing on three bad gates, and ``gating-probe`` applies the
surviving mutant that it does not catch. The fourth, the strict gate's write-back term, can be caught by no test,
because ``make proof`` shows that the term is redundant in functional mode (run proof-1, and inside release-1).
``proof-bad`` shows the proof failing on an issue stage that never picks a write-back. Some mutant verdicts depend on
the load of the machine, because the sign-off's proofs have a time limit. Mutant 10 was set aside in one of signoff-6's
two runs of the same draw, was a survivor in the other and in signoff-7 and release-1, and was caught in the CI run at
91f6d1c (27 of 30). Control mutant 98, proved equivalent in signoff-5 and signoff-6, stayed a survivor in the CI run at
26c181f, which ran beside other jobs (19 of 20 in control, still above the bar). The bars passed every time.

Closed in release 1.0 were every locked limit and goal of both sign-offs, the die-area goal among them, and the own
checks (four-state reset, clock gating, write-back proof, scan shift, SLVT share, idle power ratio, clock report).
Open at release 1.0 were the failed round 1 of the raise, the four surviving mutants, the SRAM timing and power that
rest on typical-only models with a 10% derate, the views that no top-level run had read yet, and CI, which took 20
and 25 minutes in the last two runs against an aim of 20.

Release 1.1
-----------

Release 1.1 is commit c17efba, signed off by run release-1.1 (``runs/release-1.1.rst``). One fresh clone of c17efba
with an empty build folder ran ``make signoff`` and ``make signoff_w6`` side by side, and both ended with every part
passed after 3 hours 56 minutes and 3 hours 46 minutes (3.9 hours in all). ``signoff run`` gave SIGNOFF PASS for
``tme`` (29 checks), ``tme_raise`` (30 checks) and ``tme_w6`` (29 checks, with the die-area goal of at most 76,800 um2
at 76,716 um2), and every own check of the three databases passed. The largest process was the derivative's ECO stage
at 22.7 GB. With both routes and later both ECO stages overlapping, memory in use reached the machine's 47 GB, and 9.4
GB of idle sign-off processes went to a 40 GB swap file.

The released slice's 20 hand-off views equal release 1.0's. DEF, netlists, LEF, Liberty and SDC match by digest, the
SPEF files by digest once release 1.0's date line is put back, and the GDS files by ``scripts/gds_digest.py`` (cleared
digests 69d86ca2... for the base and fa83b13e... for the raise). ``python3 scripts/spef_date_match.py SPEF SHA256 DAY
FIRST LAST`` makes the SPEF comparison by putting back each date line of that day between the two times (HH:MM). The
derivative's views equal those of run signoff-w6-1 in the same way.

Release 1.1 adds to release 1.0 the six-way derivative (below) with its views (``make handoff_w6``) and its section in
Integration of the tag-matching slice, and the top-level read of the views of all three databases (``make top_read``,
run top-read-1, with the scripts of 18c6f7d on the builds of release-1 and signoff-w6-1). It also adds tests. The bench
checks the reset release at the synchronizer wrappers and at the ports, and the port check catches mutant 23 from
55ae634 on (run bench-w6-3). ``make -f scripts/checks.mk reset_sync-bad`` shows the wrapper check failing on a bypassed
core and host synchronizer at both way counts (about 8 minutes). The walker firmware proof (run walker-proof-1, at
8103e60) shows mutant 95 harmless. CI runs the derivative's coverage and mutants as well. Since 9481639 no RTL file,
stage script, constraint or setting of the released slice's build changed up to c17efba. The commits add the derivative,
the bench's checks of the reset release, the supply checks that CI runs on the placed design (``flow/ci/``, used only by
``make check``), own checks, documents and records. The released slice was also rebuilt from a fresh clone of 812b90e,
the last commit that changes a file its build reads, and all 20 hand-off views equalled release 1.0's (run rebuild-w6).

CI (``.ci/run``) runs ``make -j 2 check check_w6``, the released slice's checks with the derivative's lock, design,
bench, coverage and mutants beside them, and the derivative's flow through placement with the floorplan check, its
bad-input test, the early sign-off, the supply check and the placement gate with its bad-input test (18 steps). As
the only job on the machine, from a fresh clone with HOME set to an empty folder, it took 20 minutes 43 s at f2d6bd6
(run ci-time-1), 16 minutes 16 s at 3d5df5a (run ci-time-3) and 14 minutes 54 s at e61dd4e (run ci-time-4). Run
ci-time-2 ran at aa0e2d8. One run was timed at each commit. The supply checks, one to two minutes a net on this grid,
run once on the placed database beside the early sign-off instead of in turn in the power grid and placement stages,
and the reset, gating and proof checks run beside the bench (``runs/ci-time.rst``). CI's own run of 9964492, with the
same steps, reported 25 minutes 35 s on a machine and load not seen here.

Open at release 1.1 were the Liberty views, with supply pins as signal inputs and arcs at nominal delay (run
top-read-1), the SRAM estimates, and CI's own run of 9964492.

Six-way derivative
^^^^^^^^^^^^^^^^^^

``tme_w6`` is the slice with six ways per bin (WAYS = 6), which holds 21 macros, twelve of them way RAMs, in a core
of 333.936 x 222.48 um (plan, section Six-way derivative). It wraps ``tme`` with the same ports, clocks, modes and
port budgets (``rtl/tme_w6.sv``, ``design_w6.json``, ``signoff/tme_w6.toml`` with the locked
``signoff/tme_w6.limits.toml``), and builds in ``build/tme_w6`` by ``flow/w6/tme_w6.mk``. Its floorplan has three
way columns a side, each middle column back to back with the inner one and sharing the outer column's channel. It has
its own floorplan check and a placement gate, and the released slice's other stages. The RTL is the released RTL
with WAYS = 6, and the per-way compare that the plan held in reserve was not needed.

.. figure:: layout_w6.png
   :alt: Routed layout of tme_w6

   Routed final database of run signoff-w6-1 (flow at 9e7c3f8), drawn by ``make picture_w6``. The six way columns
   stand in pairs, the outer columns apart across their shared channels, with the 40 um spine between the inner
   columns, the strict pool, links and table in the west zone, and the M8 and M9 mesh.

Run signoff-w6-1 (``runs/signoff-w6-1.rst``) is the derivative's first full pass, one ``make signoff_w6`` in a fresh
clone of 9e7c3f8, moved to 37d2fac before its sign-off part. It took 4 hours 9 minutes with a largest process of 22.6
GB, built the routed database, the GDS and every hand-off view (``build/tme_w6/handoff/manifest.txt``), and every own
check passed. ``signoff run signoff/tme_w6.toml`` passed 28 checks and failed only ``record``, because
``runs/signoff.csv`` had no row for a configuration never recorded. Run signoff-w6-2 signed off the same databases
again with ``--record``, which wrote that row, and ended with SIGNOFF PASS (28 checks) and the same figures.
Release-1.1 then passed the die-area goal and rebuilt the whole derivative from a clean clone with views that repeat
signoff-w6-1's.

.. list-table:: Further figures of the derivative's first pass
   :header-rows: 1
   :widths: 22 34 30 14

   * - check
     - limit
     - result
     - run
   * - cells
     - ceiling 114,000 (locked), about 92,500 planned (plan, First synthesis)
     - 89,926 synthesized, 93,968 standard cells on the final database
     - signoff-w6-1
   * - placement gate
     - placed setup slack at SS at least 0 ps at 1.30 ns, with scan, gates, OCV and uncertainty
     - +3.4 ps (an input path from exc_ready), decide path +148.8 ps
     - place-w6-1
   * - global route
     - no overflow before detailed routing
     - 0 on every layer, at placement and in the routing stage, at most 277 M6 wires across a way RAM against 924
       usable tracks (``make column_demand_w6``, and ``make congestion_w6`` for the map in ``doc/congestion_w6.png``)
     - place-w6-1, signoff-w6-1
   * - power on the workload
     - reported
     - 145.2 mW at TT at 1.30 ns (SRAM estimate 115.6 mW, clock 11.1, leakage 2.8)
     - signoff-w6-1
   * - die
     - at most 76,800 um2 (locked goal, the outline of run signoff-w6-1)
     - 338.256 x 226.8 um, 76,716 um2, core 1.501:1 at 47.3% utilization
     - signoff-w6-1, release-1.1
   * - mutants
     - 85% of 30, 70% of 20 in control
     - 28 of 30 and 19 of 20 at 55ae634 and in release-1.1, where the bench catches 23. Survivors 6 and 17 fail the
       clock gating check, and 95 is proved harmless in functional mode.
     - bench-w6-3, walker-proof-1, release-1.1

Closed for the derivative in release 1.1 were the bench at six ways, the lock copy with the die-area goal, first
synthesis, the floorplan with its check, the placement gate with its bad-input test, the flow to GDS and the hand-off
views from a clean checkout (run signoff-w6-1), the sign-off (run signoff-w6-2), and the integration notes (Integration
of the tag-matching slice, section Six-way derivative). Mutant 95 is proved to change nothing in functional mode (``make
walker_proof_w6``, run walker-proof-1, one of the derivative's own checks from 8103e60 on), and ``make -f
scripts/checks_w6.mk walker_proof_w6-bad`` shows the proof failing on a bad input. Mutant 23 is caught by the bench from
55ae634 on, because hdr_ready must rise exactly 261 core_clk edges after a functional core reset (run bench-w6-3).

Release 1.2
-----------

Release 1.2 is commit d0aa357, signed off by run release-1.2 (``runs/release-1.2.rst``). It changes only the Liberty
views of the base, the raise and ``tme_w6``, and keeps the databases of releases 1.0 and 1.1 as they were. One fresh
clone of d0aa357 with an empty build folder ran ``make signoff`` and ``make signoff_w6`` side by side, and both ended
with every part passed after 3 hours 24 minutes and 3 hours 18 minutes. ``signoff run`` gave SIGNOFF PASS for ``tme``
(29 checks), ``tme_raise`` (30) and ``tme_w6`` (29, the die-area goal among them at 76,716 um2), with the figures of
release 1.1, and every own check passed. Memory in use peaked at 44.7 GB with at most 2.3 GB in swap, and the largest
process was the derivative's ECO stage at 22.4 GB. Every view other than Liberty equals release 1.1's: DEF, netlists,
LEF and SDC byte for byte, SPEF but for the date line, and GDS by ``scripts/gds_digest.py``.

The liberty step (``flow/liberty_views.tcl``, ``scripts/liberty_views.py``, from 664b23c) runs after
``write_timing_model`` and rewrites each corner's view. VDD and VSS become ``pg_pin`` groups with a ``voltage_map``,
and every signal pin names them. The setup and hold constraints carry the sign-off's 5% on-chip variation and the
SRAMs' 10%, with a guard band per interface. The reset ports get the bound that the block signs off, and the view's
comment gives the arrivals of the register that the port budgets count from. Clock-to-output arcs stay nominal for
the top's own derate. Implementation plan of the tag-matching slice (section Hand-off views) describes the step, and
Integration of the tag-matching slice how a top uses the views. The new views' digests are listed in the run record
(base slow view ``8f4d8026...``).

Run top-read-2 ran the scripts of 664b23c on the databases of release 1.1. The top read of release-1.2's own builds
passed on all three databases. Every view passes the supply check and a clean read in OpenSTA and Yosys, and no
interface is more than 5 ps more optimistic at the top than in the block (at most 4.2 ps, hdr hold at SS on ``tme_w6``),
with at most 17.3 ps of pessimism, whose causes run top-read-2 names and sizes. Release 1.1's views fail the same read
on their supplies and on hdr and exc input setup, which ``make -f scripts/checks.mk top_read-bad-nominal`` shows.
``top_read-bad-supply``, ``liberty_read-bad`` and ``liberty_views-bad`` show the supply check, the clean read and the
liberty step's own check failing on bad views, and ``top_read-bad`` the pin check failing on a renamed and a missing
pin. ``make -f scripts/checks.mk output_startpoints`` finds no timing path from an SRAM to an output at SS, which the
nominal clock-to-output arcs would carry without the SRAM derate. ``output_startpoints-bad`` shows it failing with the
scan flops in place of the SRAMs.

Release 1.2 closes the two limits of the Liberty views that run top-read-1 found, VDD and VSS as signal inputs and
checks at nominal delay, on all three databases.

Release 1.3
-----------

Release 1.3 is commit a34c766, signed off by run release-1.3 (``runs/release-1.3.rst``). It adds the six-way
derivative raised to core_clk 1.25 ns (``tme_w6_raise``, 800 Gb/s part) and keeps the three databases of release 1.2
as they were. One fresh clone of a34c766 with an empty build folder ran ``make signoff`` and ``make signoff_w6`` side
by side under the five memory slots, and both ended with every part passed after 3 hours 39 minutes and 4 hours 43
minutes. ``signoff run`` gave SIGNOFF PASS for ``tme`` (29 checks), ``tme_raise`` (30), ``tme_w6`` (29) and
``tme_w6_raise`` (30, equivalence and the frozen check among them), and every own check passed. Every view of the
base, the raise and ``tme_w6`` equals release 1.2's (``scripts/compare_views.sh``: 33 views, DEF, netlists, LEF,
Liberty and SDC byte for byte, SPEF but for the date line, GDS by ``scripts/gds_digest.py``), and the top read passed
on all four databases. Memory in use peaked at 46.7 GB with 11.3 GB in swap, and the largest process was the
derivative's ECO stage at 22.2 GB.

.. list-table:: The raised derivative in release 1.3
   :header-rows: 1
   :widths: 40 60

   * - item
     - release 1.3
   * - limits and configuration
     - ``signoff/tme_w6_raise.limits.toml`` (the derivative's limits with core_clk at 1.25 ns) and
       ``signoff/tme_w6_raise.toml`` with ``[frozen]`` against ``build/tme_w6/final.odb``
   * - ECO
     - one round (``eco/w6_raise_round1.tcl``): 5 resized, 37 swapped in threshold, 4 added, 1 moved, no register
       added, clock nets unchanged (run raise-w6-1; rebuilt equal in release-1.3)
   * - setup and hold slack
     - +25.3 ps at SS, +7.5 ps at TT
   * - power, static drop, idle ratio, SLVT share
     - 148.1 mW at TT at 1.25 ns, 2.91% (20.4 mV), 4.58%, 0.59%
   * - views
     - DEF, LEF, netlist, SDC, SPEF, GDS (digest f6eb73fb...) and Liberty at SS, TT and FF through the liberty step at
       1,250 ps; TOP READ PASS (exc input +24.5 ps at the top, +25.9 ps in the block)

After a34c766, e2568ce changes only ``.ci/run``, whose lock step for the raise failed in a checkout without an
installed lock (run ci-time-6); no file that the release run reads changed.

Release 1.3 closes the clock raise of the six-way derivative. It measured the five memory slots for the first time,
and leaves open that stages without a slot take the machine into swap for about an hour (section Clock raise of the
derivative in Implementation plan of the tag-matching slice).

Release 1.4
-----------

Release 1.4 is commit 7c1b52a, signed off by run release-1.4d (``runs/release-1.4d.rst``). Its RTL carries three
changes of function. A communicator that leaves relaxed mode comes back to hardware when its flush ends, in the mode
that it switched to, under steady traffic too. A drain after a full bin or pool is flushed only once a configuration
write of the slot confirms it. Flush control takes the next confirmed slot after the one that it flushed last, so a
confirmed slot waits for at most one flush of each other slot. Interface of the tag-matching slice (sections
Configuration and Draining and flushes) gives the rules. ``make signoff`` depends on the flow's status again, so it
builds the hand-off, and the raise checks run the scan shift simulation of each raised database.

All four databases were laid out again by the flow from the RTL, not by functional ECO, with the frozen outlines of
release 1.3. Their pins are those of release 1.3, except that the derivative's hdr_valid and hdr_ready stand in the
middle of its header pin row (1fe5c2e, run w6-pins-1). One fresh clone of 7c1b52a with an empty build folder ran
``make signoff`` and ``make signoff_w6`` side by side. Both ended with "every part passed" and SIGNOFF PASS for
``tme``, ``tme_raise``, ``tme_w6`` and ``tme_w6_raise``, and the top read passed on all four databases. Run release-1.4d
gives their figures.

Three runs before it failed or were stopped: release-1.4 (ed2509d) on the base's clock slew and die-area goal and on
the derivative's header port paths, release-1.4b (5eb53a2) on one hold miss of 5.8 ps at the fast corner, and
release-1.4c (70f2a45), which signed off ``tme`` and ``tme_raise`` only. The records of those runs give the causes.

After 7c1b52a, the commit with run rotation-2 changes the flush round test in ``tb/tme_tb.sv``, which is not one of
the sign-off bench's runs; the sign-off was not run again on it. Functional ECO 1 is not part of release 1.4.

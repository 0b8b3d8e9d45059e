release-1.4: make signoff and make signoff_w6 on the repaired RTL
================================================================

At 15:37 on 29 December ``make signoff SIGNOFF_ARGS=--record`` and, 2 s later, ``make signoff_w6
SIGNOFF_ARGS=--record`` started in a fresh clone of ed2509d, with ``build`` a link to an empty cache folder, 24 GB of
swap and each command under ``/usr/bin/time -v``. The RTL carries the mode-switch repair, the flush confirmation
(merge 5359862) and the flush round of ed2509d, which takes the next confirmed slot after the last flushed one. The
clone is not changed while the run goes on. Later commits of the repository touch only documents, run records and the
testbench, which the layout does not read.

Before the layout, the bench at ed2509d passed the tests switch, modes, full, strict, random (seed 1) and workload on
the four-way slice (``tb/run_bench.sh``, build 117 s, runs of 0 to 20 s).

Both slices were routed with no marker: the base in 2,538 s, the derivative in 4,468 s. The base's ECO stage met the
pin without an access point again in its incremental route and ran the fallback of ``eco/run_round.sh`` on a full
database for the first time::

   [ERROR DRT-1231] Pin u_context.salts\[30\]\[6\]$_DFFE_PP_/SE does not have access point
   run_round: the incremental route of flow/eco.tcl stopped; running the ECO again with every signal net routed
   route_changed: every signal net routed again: 90532 wires removed, the clock nets' wires kept
   route_changed: no marker left

The stage took 2,718 s in all. The derivative's ECO stage routed its changed nets incrementally with no marker in
1,568 s.

Sign-off of tme
---------------

``signoff run signoff/tme.toml`` failed two checks and passed every other::

   FAIL  clocks       14 of 16 items passed, 2250 s
           fail slew/func/TT: 60.021 ps (at most 60), match_out_active$_DFF_P_/CLK; 1 of 14806 pins over
           fail slew/shift/TT: 60.021 ps (at most 60), match_out_active$_DFF_P_/CLK; 1 of 14806 pins over
   goals: die_area_um2 fail, 64139 (at most 63500)

.. list-table::
   :header-rows: 1

   * - figure
     - ``tme`` of ed2509d
   * - setup slack at SS, TT, FF (func)
     - +22.6, +174.2, +236.9 ps
   * - hold slack at SS, TT, FF
     - +13.0, +11.3, +7.2 ps
   * - die area, core
     - 64,139 um2, 304.992 x 203.04 um
   * - cells synthesized, cell area
     - 87,643, 12,920 um2
   * - power on the workload at TT
     - 120.0 mW
   * - static IR drop
     - 2.05% (14.4 mV)
   * - mutants
     - 26 of 30 (survivors 11, 16, 19 and 30), control 20 of 20

match_out_active sat at the end of a long stub of its leaf net ``clknet_leaf_22_core_clk_regs``, with 60.02 ps at the
typical corner and 67.6 ps at the slow one, while the other four registers of that leaf saw 28 ps at the typical
corner. The die had grown because
the floorplan derived the core from the synthesized area: 303.696 um for the RTL of c9f7f30 with the flush
confirmation alone (synthesis in a scratch folder), and 304.992 um with the flush round of ed2509d, which cost about
3,000 cells. Survivor 30 is a constant bit of the round's comparison ``4'(g) > slot[3:0]`` inverted, which reorders
the round within a group without breaking its bound, so neither the sign-off's bench nor the bound check of the
rotation test sees it.

The derivative
--------------

The derivative's estimate after the global-route repair was -23.2 ps, and its ECO stage ended at -16.0 ps on its own
estimate. A timing run on its final database with the extracted parasitics (SS, func) gave -32.4 ps and -1,316 ps of
TNS over 137 endpoints, every one of them reached from the hdr_valid port: 70 in the header skid buffer's tail
register, 61 in its head register and 6 in the issue stage (match_free, strict_free, issue_op). The worst path runs
from hdr_valid through the issue choice and the skid buffer's load enable, 20 cells and 650 ps after the port budget's
520 ps, into u_slice.u_issue.match_free[1]. The command of ``make signoff_w6`` was stopped before its sign-off and raise
round ran, to give their memory and time to the base, so no sign-off figure of the derivative exists from this run.

Two trials on a copy of the derivative's ECO database, timed on its final parasitics and not routed, did not close
it. A delay buffer (BUFx2) ahead of each of the 19 leaf buffers that clock the failing registers moved the worst
setup slack from -33.4 to -27.4 ps with one buffer and -11.7 ps with two, with the new worst paths in issue_op, which
the same registers launch into, and hold at -18.0 ps. ``repair_timing -setup`` with pin swaps allowed, on the final
parasitics, crashed in the global router's dirty-net update (``SwapPinsMove``, signal 11). The derivative's header
port paths stay open.

The placement shows where the time goes. ``flow/floorplan.tcl`` and ``flow/w6/floorplan.tcl`` place hdr_valid and
hdr_ready first in the header row, at y 4.7 and 5.9 um of the west edge, while hdr_data runs up to y 152.1 um and the
header skid buffer's registers sit at y 87 to 122 um (mean 102 um) and the issue registers east and north of them. The
hdr_valid net therefore crosses about 100 um before its first gate, and its input buffer stands 64 um from the pin.
The base has the same order (hdr_valid at y 4.7 um, hdr_data up to 132.7 um) on a lower die and met setup. Placing
hdr_valid and hdr_ready in the middle of the header row, beside the skid buffer, is the change to try first. It moves
two pins of the interface and needs a new layout of both slices.

What followed
-------------

Commit 7f77a87 makes the ECO stage buffer each register clock pin with more than 50 ps of slew at the slow corner, and
the base was started again from its ECO stage at 18:26. On the die area, commit 5eb53a2 cuts the flush round to about a
tenth of its cells and fixes both core outlines at their frozen sizes, so the base run was stopped and laid out again
from a fresh clone as run release-1.4b.

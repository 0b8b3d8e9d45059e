signoff-w6-1: first full pass of the six-way derivative
=======================================================

``make signoff_w6`` ran once in a fresh clone of 9e7c3f8 with an empty build folder, at 15:52. It built ``tme_w6``
from the RTL through synthesis, floorplan, power grid, placement with scan, the placement gate, the clock tree,
routing, the ECO stage on extracted wires, the finish stage, the GDS and the hand-off views, then ran ``signoff run
signoff/tme_w6.toml`` beside the derivative's own checks. While the flow ran (during routing, then during the ECO
stage), the clone was moved forward to 6feac0e and then 37d2fac, so that the sign-off and own-check parts used the own
checks of ``scripts/checks_w6.mk`` and the bench of run bench-w6-2. Those commits change no file that a flow stage
reads: ``git diff --stat 9e7c3f8 37d2fac`` lists only the derivative's congestion script and make target, the check
scripts, the bench, test cases and documents.

Verdict
-------

The sign-off ended with every judged check passing except ``record``::

   PASS  slack        42 of 42 items passed, 4315 s
   PASS  corners      11 of 11 items passed, 4315 s
   PASS  routing      5 of 5 items passed, 5059 s
   PASS  clocks       16 of 16 items passed, 5674 s
   PASS  goals        3 of 3 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for tme_w6: run once with --record, and commit it
   SIGNOFF FAIL tme_w6 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff_w6: flow: exit status 0
   signoff_w6: signoff: exit status 1
   signoff_w6: own_checks: exit status 0

The 28 passed checks are lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions and goals. ``record`` compares a run's main figures with the project's
``runs/signoff.csv``, which held rows for ``tme`` and ``tme_raise`` only, so a first run of a new configuration cannot
pass it. The derivative's row was made by a run with ``--record``, which signed off (run signoff-w6-2).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (sign-off's report)
     - func
     - shift
   * - setup slack at SS, TT, FF
     - +13.1, +150.5, +222.7 ps
     - +4,023.7, +4,202.7, +4,276.0 ps
   * - hold slack at SS, TT, FF
     - +9.7, +7.5, +4.5 ps
     - +9.7, +7.5, +4.5 ps

Other figures of the sign-off: static IR drop 2.80% (19.6 mV, limit 3%) on the SRAM power estimates of the lock;
power on the workload 145.2 mW at TT (SRAM estimate 115.6 mW, clock 11.1 mW, leakage 2.8 mW); clock skew 50.8 ps and
latency 338 ps at SS; clock slew 44.6 ps; die 338.256 x 226.8 um, 76,716 um2, at 47.3% utilization; 93,968 placed
standard cells and 89,905 synthesized by the sign-off's own count; 0 router and 0 judged DRC violations (64,272
markers in rules that stock blocks break too, on 157 of 782 windows); coverage 98.76% of lines and 98.06% of
branches; mutants 27 of 30 and 19 of 20. The timing of paths through the SRAMs rests on their typical-only views and is
an estimate.

Flow
----

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - stage
     - time
     - largest process
     - setup and hold at its end
   * - synthesis
     - 271 s
     - 0.4 GB
     - 89,926 cells
   * - floorplan, power grid
     - 34 s, 239 s
     - 2.1 GB
     -
   * - placement with scan, 16 chains
     - 819 s
     - 3.4 GB
     - +3.39 ps, ideal clocks (run place-w6-1)
   * - clock tree
     - 622 s
     - 2.2 GB
     - -3.63 ps, +7.06 ps
   * - global and detailed route
     - 4,635 s
     - 20.2 GB
     - +0.73 ps, +7.90 ps at global route; no overflow; 0 violations after 7 iterations
   * - extraction and ECO stage
     - 101 s, 1,416 s
     - 22.6 GB
     - +13.03 ps, -9.07 ps on extracted wires before, +13.03 ps, +8.01 ps after
   * - finish, GDS, three Liberty views
     - 804 s, 36 s, 352 s
     - 5.9 GB
     - +12.75 ps, +4.48 ps on the final extraction

Global route in the routing stage ended with no overflow on any layer (M6 at 14.18% of its resource), so the gate
before detailed routing held. The hand-off manifest (``build/tme_w6/handoff/manifest.txt``) lists the GDS, DEF, LEF,
Liberty at slow, typical and fast, netlist, SDC and both SPEF files.

Own checks
----------

``own_checks_w6`` ran every check and all passed:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - four-state reset
     - XCHECK PASS; hdr_ready rose 261 core cycles after each core reset, 12 match results and 486 exception records
   * - clock gating
     - GATING PASS
   * - write-back proof at WAYS = 6
     - PROOF PASS
   * - scan shift
     - SCAN SHIFT PASS on all 16 chains of the final database
   * - SLVT share
     - 0.55% (517 of 93,968 standard cells), limit 32%
   * - idle power ratio
     - 4.62%, limit 15%
   * - clock report
     - the seven unit gates and a gated clock pin on each of the 21 SRAMs found; skew over all core_clk registers
       55.8 ps at SS (mean insertion 364.7 ps) and 52.5 ps at FF (225.6 ps)

Time
----

``/usr/bin/time`` gave 4:08:31 of wall-clock time for ``make signoff_w6`` and a largest process of 22.6 GB (the ECO
stage). The flow took 2 hours 33 minutes to the hand-off manifest, and the sign-off 1 hour 35 minutes beside the own
checks (the idle power check took about 45 minutes of them). The machine was shared with run rebuild-w6, whose routing
was held while this run routed, and with the CI run at 37d2fac during the ECO stage.

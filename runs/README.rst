Runs of the tme flow
====================

Every run that decided something is listed here, failed ones too. Slack is at the slow corner (SS, 5% OCV, 39 ps
setup uncertainty), with ideal clocks in the placement runs and with the built tree and extracted parasitics in the
route runs. Area is the standard-cell and macro area that the
placer reports, with its utilization of the core. Hold, overflow and DRC appear once a run reaches the clock tree,
global route and detailed route.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - period
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - place-1
     - 3f2e595 (RTL before the output registers)
     - 1.30 ns
     - placement, no scan
     - -21.5 ps
     - -300 ps
     - not run
     - not run
     - not run
     - 44.5%
   * - place-2
     - c1a089a
     - 1.25 ns
     - placement, no scan
     - -51.5 ps
     - -64.3 ns
     - not run
     - not run
     - not run
     - 27,354 um2, 45%
   * - place-3
     - 7f61174
     - 1.25 ns
     - placement, no scan
     - +17.4 ps
     - 0
     - not run
     - not run
     - not run
     - 27,176 um2, 44%
   * - place-4
     - 92d416f
     - 1.30 ns
     - placement with scan chains
     - +7.5 ps
     - 0
     - not run
     - not run
     - not run
     - 28,285 um2, 46%
   * - place-5
     - 92d416f
     - 1.25 ns
     - placement with scan chains
     - +1.0 ps
     - 0
     - not run
     - not run
     - not run
     - 28,292 um2, 46%
   * - route-1
     - 032016d, flow of 975bbf7
     - 1.30 ns
     - detailed route and finish, not signed off
     - -18.3 ps
     - -169 ps
     - -4.7 ps
     - 0
     - 4
     - 28,902 um2, 47%
   * - route-2
     - 032016d, flow of ba0563f
     - 1.30 ns
     - detailed route, ECO stage and finish
     - +43.6 ps (before the ECO stage)
     - 0
     - -2.7 ps before the ECO stage, +8.1 ps after it (own estimate)
     - 0
     - 0
     - 28,883 um2, 47%
   * - route-3
     - 032016d, flow of 4d54e31, finish of e84d6b7
     - 1.30 ns
     - detailed route, ECO stage, finish, GDS and views
     - +19.5 ps (before the ECO stage), +35.7 ps after finish
     - 0
     - -11.9 ps before the ECO stage, +6.9 ps after finish
     - 0
     - 0
     - 28,886 um2, 47%
   * - route-3, ECO again
     - 032016d, flow of ec01b66
     - 1.30 ns
     - ECO stage, finish, GDS and views on the routed database of route-3
     - +31.2 ps after finish
     - 0
     - -22.0 ps before the ECO stage, +6.9 ps after finish
     - 0
     - 0
     - 28,888 um2, 47%
   * - raise-1
     - ca0cfc5, on the base of route-3 and ec01b66
     - 1.25 ns
     - ECO round 1, routed and extracted
     - -4.5 ps (base at 1.25 ns: -14.3 ps)
     - -42 ps
     - +6.9 ps
     - 0
     - 0
     - 28,888 um2, 47%
   * - raise-2
     - dfce732, on raise-1
     - 1.25 ns
     - ECO round 2, routed, extracted and GDS
     - +29.4 ps
     - 0
     - +6.9 ps
     - 0
     - 0
     - 28,888 um2, 47%
   * - place-w6-1
     - 9e7c3f8, six-way derivative tme_w6
     - 1.30 ns
     - placement with scan, global route trial
     - +3.4 ps
     - 0
     - not run
     - 0
     - not run
     - 34,500 um2, 46%
   * - signoff-w6-1
     - 9e7c3f8 (flow), 37d2fac (sign-off), tme_w6
     - 1.30 ns
     - routed, extracted, GDS and views; SIGNOFF FAIL on record alone
     - +13.1 ps
     - 0
     - +4.5 ps
     - 0
     - 0
     - 34,876 um2, 47.3%
   * - signoff-w6-2
     - 37d2fac, on the databases of signoff-w6-1
     - 1.30 ns
     - sign-off again with --record; SIGNOFF PASS
     - +13.1 ps
     - 0
     - +4.5 ps
     - 0
     - 0
     - 34,876 um2, 47.3%
   * - release-1.1, base
     - c17efba, clean clone
     - 1.30 ns
     - routed, extracted, GDS and views; SIGNOFF PASS, views equal release 1.0's
     - +30.5 ps
     - 0
     - +6.9 ps
     - 0
     - 0
     - 28,888 um2, 47%
   * - release-1.1, raise
     - c17efba, clean clone
     - 1.25 ns
     - ECO rounds 1 and 2, GDS and views; SIGNOFF PASS, views equal release 1.0's
     - +29.4 ps
     - 0
     - +6.9 ps
     - 0
     - 0
     - 28,888 um2, 47%
   * - release-1.1, tme_w6
     - c17efba, clean clone
     - 1.30 ns
     - routed, extracted, GDS and views; SIGNOFF PASS with the die-area goal, views equal signoff-w6-1's
     - +13.1 ps
     - 0
     - +4.5 ps
     - 0
     - 0
     - 34,876 um2, 47.3%
   * - release-1.2, base
     - d0aa357, clean clone
     - 1.30 ns
     - routed, extracted, GDS and views; SIGNOFF PASS, Liberty views derated, other views equal release 1.1's
     - +30.5 ps
     - 0
     - +6.9 ps
     - 0
     - 0
     - 28,888 um2, 47%
   * - release-1.2, raise
     - d0aa357, clean clone
     - 1.25 ns
     - ECO rounds 1 and 2, GDS and views; SIGNOFF PASS, Liberty views derated, other views equal release 1.1's
     - +29.4 ps
     - 0
     - +6.9 ps
     - 0
     - 0
     - 28,888 um2, 47%
   * - release-1.2, tme_w6
     - d0aa357, clean clone
     - 1.30 ns
     - routed, extracted, GDS and views; SIGNOFF PASS with the die-area goal, Liberty views derated, other views equal
       release 1.1's
     - +13.1 ps
     - 0
     - +4.5 ps
     - 0
     - 0
     - 34,876 um2, 47.3%
   * - raise-w6-0
     - d37e277, on release-1.2's tme_w6
     - 1.25 ns
     - the routed derivative timed at the raised period, no change
     - -9.8 ps
     - -74.7 ps
     - +4.5 ps
     - 0
     - 0
     - 34,876 um2, 47.3%
   * - raise-w6-1
     - 34abb1e, on raise-w6-0
     - 1.25 ns
     - ECO round 1, routed, extracted, GDS and views; SIGNOFF PASS (29 checks, recorded), TOP READ PASS
     - +25.3 ps
     - 0
     - +7.5 ps
     - 0
     - 0
     - 34,877 um2, 47.3%
   * - schedule-1
     - 2f00a89, clean clone on release-1.2's final databases
     - 1.30 and 1.25 ns
     - rounds, views and all four sign-offs of the release run's second half; SIGNOFF PASS at every level, 46.8 GB
       peak with three sign-offs together
     - +25.3 ps (tme_w6_raise)
     - 0
     - +7.5 ps
     - 0
     - 0
     - 34,877 um2, 47.3%
   * - release-1.3, base and raise
     - a34c766, clean clone
     - 1.30 and 1.25 ns
     - routed, extracted, ECO rounds 1 and 2, GDS and views; SIGNOFF PASS for both, every view equal release 1.2's,
       TOP READ PASS
     - +30.5 ps, +29.4 ps
     - 0
     - +6.9 ps
     - 0
     - 0
     - 28,888 um2, 47%
   * - release-1.3, tme_w6
     - a34c766, clean clone
     - 1.30 ns
     - routed, extracted, GDS and views; SIGNOFF PASS with the die-area goal, every view equal release 1.2's, TOP READ
       PASS
     - +13.1 ps
     - 0
     - +4.5 ps
     - 0
     - 0
     - 34,876 um2, 47.3%
   * - release-1.3, tme_w6_raise
     - a34c766, clean clone
     - 1.25 ns
     - ECO round 1, GDS and views, all equal raise-w6-1's; SIGNOFF PASS (30 checks), TOP READ PASS; 4 h 43 min, 46.7
       GB peak with 11.3 GB in swap
     - +25.3 ps
     - 0
     - +7.5 ps
     - 0
     - 0
     - 34,877 um2, 47.3%
   * - eco1-bench-0
     - 9098dbd with the test patch of 74759e7
     - 1.30 ns
     - RTL simulation of the patched testbench on the frozen RTL: all 12 runs fail at record 6 bits 119:104 alone
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - eco1-diff
     - 78306e5 with the script of 9098dbd
     - 1.30 ns
     - synthesized netlists, release against patched: exactly 32 registers differ
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - eco1-neg
     - 78306e5
     - 1.30 ns
     - sign-off equivalence of release 1.3's base against the patched netlist: fails at the 32 registers, as it must
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - eco1-stage, try 7 on the base
     - ce7efa7
     - 1.30 ns
     - gate edits, 980 spare cells, incremental route twice, extracted; not signed off
     - +28.3 ps
     - 0
     - +5.0 ps
     - no congestion report written
     - 539 markers
     - 29,022 um2, 47%
   * - eco1-stage, try 9, tme_eco1 and tme_raise_eco1
     - 1b7a890
     - 1.30 and 1.25 ns
     - gate edits, spares, every signal net routed again, extracted, GDS; equiv, frozen, structure and placement
       passed; full sign-off not run
     - +35.9 ps, +23.0 ps
     - 0
     - +6.4 ps, +5.0 ps
     - no congestion report written
     - 0
     - 29,022 um2, 47%
   * - eco1-stage, try 8 on the base
     - the logic of 65414f5
     - 1.30 ns
     - gate edits, 980 spare cells, every signal net routed again, extracted; sign-off stopped in its netlist read
     - +35.9 ps
     - 0
     - +6.4 ps
     - no congestion report written
     - 0
     - 29,022 um2, 47%
   * - switch-1
     - ffea2b8
     - 1.30 ns
     - RTL simulation: the mode-switch test fails on the release 1.3 RTL and passes on the repair; bench, coverage
       and mutants pass on both slices
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run

   * - repair-checks-1
     - ab12c10
     - 1.30 ns
     - proofs at four and six ways pass on the repair; the message model finds an order fault of the repair after a
       full pool, and passes only with a flush confirmation that the RTL lacks
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run

   * - confirm-1
     - 72f2a4f
     - 1.30 ns
     - RTL simulation: the bench with fences passes on both slices and fails on the RTL without the confirmation
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - merge-checks-1
     - 5359862 to 8f74fc0
     - 1.30 ns
     - proofs at four and six ways and CI pass on the merged flush confirmation
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - repair-1, ``tme`` and ``tme_raise``
     - RTL of ab12c10, in the working tree
     - 1.30 and 1.25 ns
     - make signoff: every part passed, both signed off; RTL without the flush confirmation
     - +23.8 ps, +37.5 ps
     - 0
     - +8.0 ps, +8.0 ps
     - not read
     - 0
     - 12,557 um2 of cells
   * - repair-1, ``tme_w6``
     - RTL of ab12c10, in the working tree
     - 1.30 ns
     - signed off; the raise's round 1 stopped on DRT-1231 in its incremental route, so make signoff_w6 failed
     - +0.8 ps
     - 0
     - +5.0 ps
     - not read
     - 0
     - 13,168 um2 of cells
   * - repair-2
     - RTL of 5359862; clone of 8f74fc0, advanced to cc7f79b at the ECO stage
     - 1.30 ns
     - route of both slices with 0 markers; the base's ECO stage stopped on DRT-1231, resumed at cc7f79b, and both
       commands were ended in their ECO stages by the machine's stop
     - +35.2 ps, -9.8 ps (estimated after the global-route repair)
     - 0, -16.0 ps
     - +4.5 ps, +7.0 ps
     - not read
     - 0
     - not read
   * - rotation-1
     - ed2509d, c9f7f30
     - 1.30 ns, 1.25 ns
     - RTL simulation: the flush round test passes at three, four and six ways and fails on the lowest-first pick
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - release-1.4
     - ed2509d
     - 1.30 ns
     - sign-off of tme: FAIL on clock slew (60.02 ps at TT) and die area (64,139 um2); tme_w6 stopped before sign-off
     - +22.6 ps (tme); -32.4 ps (tme_w6, own timing run)
     - 0 (tme); -1.32 ns (tme_w6)
     - +7.2 ps (tme)
     - 0
     - 0
     - 64,139 um2 die (tme)
   * - release-1.4b
     - 5eb53a2
     - 1.30 ns, raised to 1.25 ns
     - sign-off of tme: FAIL on one hold miss at FF (-5.8 ps), every other check passed; tme_raise: SIGNOFF PASS
     - +29.2 ps
     - 0
     - -5.8 ps
     - 0
     - 0
     - 63,422 um2 die
   * - release-1.4c
     - 70f2a45 (RTL of 5eb53a2)
     - 1.30 ns, raised to 1.25 ns
     - make signoff: every part passed, SIGNOFF PASS for tme and tme_raise
     - +26.3 ps, +25.2 ps
     - 0
     - +6.6 ps
     - 0
     - 0
     - 63,422 um2 die
   * - w6-pins-1
     - be43bc2, then 1fe5c2e
     - 1.30 ns
     - tme_w6 through global route, old header pin order against hdr_valid in the middle of the row
     - +5.57 ps against +25.24 ps (estimated after the global-route repair)
     - not read
     - not read
     - not read
     - not read
     - fixed outline
   * - release-1.4d
     - 7c1b52a (RTL of 5eb53a2)
     - 1.30 ns, raised to 1.25 ns
     - make signoff and make signoff_w6: every part passed, SIGNOFF PASS for tme, tme_raise, tme_w6 and tme_w6_raise
     - +26.3, +25.2, +9.1, +21.3 ps
     - 0
     - +6.6, +6.6, +7.8, +7.8 ps
     - 0
     - 0
     - 63,422 um2 and 76,716 um2 die
   * - rotation-2
     - c50ddb1 (test bench), RTL of 5eb53a2
     - 1.30 ns
     - RTL simulation: the flush round test with the check of each flush against the round passes at four and six
       ways, and fails on mutant 1 of the derivative's draw and on the lowest-first pick
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run

The records below give the cause and the fix of each run that changed the design.

.. toctree::

   place-1
   place-2
   place-4
   route-1
   signoff-1
   route-2
   signoff-2
   route-3
   signoff-3
   signoff-4
   signoff-5
   raise
   signoff-raise-1
   signoff-6
   gating-1
   proof-1
   signoff-7
   paths-1
   signoff-round1
   release-1
   bench-w6-1
   bench-w6-2
   place-w6-1
   signoff-w6-1
   signoff-w6-2
   rebuild-w6
   ci-time
   top-read-1
   top-read-2
   walker-proof-1
   bench-w6-3
   release-1.1
   release-1.2
   raise-w6-0
   raise-w6-1
   schedule-1
   release-1.3
   eco1-bench-0
   eco1-diff
   eco1-neg
   eco1-stage
   switch-1
   repair-checks-1
   confirm-1
   repair-1
   merge-checks-1
   repair-2
   rotation-1
   release-1.4
   release-1.4b
   release-1.4c
   w6-pins-1
   release-1.4d
   rotation-2

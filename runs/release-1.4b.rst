release-1.4b: make signoff on the repaired RTL with the cheaper flush round
===========================================================================

At 18:34 on 29 December ``make signoff SIGNOFF_ARGS=--record`` started in a fresh clone of 5eb53a2, with ``build`` a
link to an empty cache folder, 24 GB of swap and the command under ``/usr/bin/time -v``. The RTL carries the
mode-switch repair, the flush confirmation and the cheaper flush round of 5eb53a2. The floorplan keeps the frozen core
of 301.536 x 203.04 um, and the ECO stage buffers long register clock stubs (7f77a87). ``make signoff_w6`` was not
started, because the derivative's header port paths are open (run release-1.4) and its run would not end within the
time left.

Before the layout the bench at 5eb53a2 passed rotation (seeds 1 and 2, 113 and 176 s), switch, modes, full, strict,
random (seeds 1 and 2) and the other tests of the sign-off's list on the four-way slice (``tb/run_bench.sh``).

The base was routed with no marker, and its ECO stage routed its changed nets incrementally, with no marker, in 984
s. The ECO stage buffered one clock pin::

   eco: buffered clock pin match_out_active$_DFF_P_/CLK, slew 73.4 ps at the slow corner

Sign-off of tme
---------------

::

   FAIL  slack        40 of 42 items passed, 1402 s
           fail hold/func/FF: -0.005843 ns (at least 0), u_relaxed.unexp_capture[27]$_DFFE_PP_/QN to match_out_active$_DFF_P_/SI; 1 of 31165 endpoints miss, by 0.005843 ns in all
           fail hold/shift/FF: -0.005843 ns (at least 0), u_relaxed.unexp_capture[27]$_DFFE_PP_/QN to match_out_active$_DFF_P_/SI; 1 of 31165 endpoints miss, by 0.005843 ns in all
   SIGNOFF FAIL tme (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other check passed, the clocks check and the die area goal among them:

.. list-table::
   :header-rows: 1

   * - figure
     - ``tme`` of 5eb53a2
     - ``tme`` of ed2509d (run release-1.4)
   * - setup slack at SS, TT, FF (func)
     - +29.2, +180.8, +248.8 ps
     - +22.6, +174.2, +236.9 ps
   * - hold slack at SS, TT, FF
     - +19.3, +11.7, -5.8 ps
     - +13.0, +11.3, +7.2 ps
   * - worst register clock slew at TT
     - 36.5 ps
     - 60.02 ps
   * - die area
     - 63,422 um2
     - 64,139 um2
   * - cells synthesized, placed, cell area
     - 87,151, 90,338, 12,846 um2
     - 87,643, 91,105, 12,920 um2
   * - power on the workload at TT
     - 119.9 mW
     - 120.0 mW
   * - static IR drop
     - 2.22% (15.6 mV)
     - 2.05% (14.4 mV)
   * - clock skew, insertion delay at SS
     - 68.4 ps, 348 ps
     - 65.9 ps, 326 ps
   * - coverage of lines, branches
     - 98.8%, 98.1%
     - not read
   * - mutants
     - 27 of 30 (survivors 11, 16 and 19), control 20 of 20
     - 26 of 30, control 20 of 20

The hold miss is the cost of the clock stub buffer. The ECO stage inserted it on parasitics read from the routed
wires, where its new clock net has none and the old stub no longer ends at a pin, so the stage timed the register's
clock too early and its hold repair left the scan input short. Commit 4acebb2 moves the buffer into the route stage,
before the detailed route, so that the extraction and the ECO stage's hold repair see it. That change has not yet run
through a layout.

Sign-off of tme_raise and the parts of make signoff
---------------------------------------------------

The raise's two rounds on the base's final database resized 2 cells and added 2 in round 1 and resized 2 in round 2,
moved none and removed no wire. Round 1's hold repair ran on the base's extracted wires and cleared the miss above::

   SIGNOFF PASS tme_raise: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   signoff: flow: exit status 0
   signoff: signoff_tme: exit status 1
   signoff: own_checks: exit status 0
   signoff: raise_checks: exit status 0
   signoff: signoff_tme_raise: exit status 0
   signoff: FAILED: signoff_tme

``make signoff`` took 3 hours 19 minutes 40 s, with a peak of 22.9 GB in one process.

.. list-table::
   :header-rows: 1

   * - figure
     - ``tme_raise`` (round 2, 1.25 ns)
   * - setup slack at SS, TT, FF (func)
     - +28.0, +158.2, +226.3 ps
   * - hold slack at SS, TT, FF
     - +19.3, +11.7, +5.5 ps
   * - frozen logic and ports
     - 0 changes, 0 changes
   * - placed cells, cell area
     - 90,340, 12,846 um2
   * - power on the workload at TT
     - 122.4 mW
   * - static IR drop
     - 2.31% (16.2 mV)
   * - worst register clock slew at TT
     - 36.5 ps
   * - mutants
     - 27 of 30, control 20 of 20

The own checks of the base passed: xcheck, gating, the proof, the scan shift through all 16 chains (975 flops in
chain 0, 974 in chains 1 to 14 and 157 in the host chain), SLVT 0.57%, idle power 4.74% and the clock report. The
raise checks passed: the scan shift through all 16 chains of round 2, SLVT 0.58% and idle power 4.70% at 1.25 ns.
Since ``make signoff`` failed, the hand-off of this run is not a release.

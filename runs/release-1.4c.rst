release-1.4c: make signoff passes every part on the final RTL
=============================================================

At 21:04 on 29 December ``make signoff SIGNOFF_ARGS=--record`` started in a fresh clone of 70f2a45, with ``build`` a
link to an empty cache folder and the command under ``/usr/bin/time -v``. Nothing in the clone changed during the
run. The RTL is that of 5eb53a2 (the mode-switch repair, the flush confirmation and the flush round), and the flow
carries 4acebb2, which buffers long register clock stubs in the route stage. ``make signoff_w6`` was not run.

The route stage buffered one clock pin before the detailed route, which left no marker::

   route: buffered clock pin match_out_active$_DFF_P_/CLK, slew 69.8 ps at the slow corner

The ECO stage routed its changed nets incrementally with no marker in 986 s. The raise's round 1 added 1 cell and
resized 1, and round 2 resized 6, with none moved. ``make signoff`` ended after 3 hours 18 minutes 39 s::

   SIGNOFF PASS tme: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tme_raise: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   signoff: flow: exit status 0
   signoff: signoff_tme: exit status 0
   signoff: own_checks: exit status 0
   signoff: raise_checks: exit status 0
   signoff: signoff_tme_raise: exit status 0
   signoff: every part passed

The lock check reads "there is no ../shared/lock, so nothing was compared", because the clone has no lock beside it.

.. list-table::
   :header-rows: 1

   * - figure
     - ``tme`` (1.30 ns)
     - ``tme_raise`` (round 2, 1.25 ns)
   * - setup slack at SS, TT, FF (func)
     - +26.3, +185.3, +252.2 ps
     - +25.2, +162.9, +230.4 ps
   * - hold slack at SS, TT, FF
     - +15.9, +11.5, +6.6 ps
     - +15.6, +11.5, +6.6 ps
   * - die area, core
     - 63,422 um2, 301.536 x 203.04 um
     - the same
   * - cells synthesized, placed, cell area
     - 87,151, 90,336, 12,845 um2
     - 87,151, 90,337, 12,845 um2
   * - power on the workload at TT
     - 119.9 mW
     - 122.4 mW
   * - static IR drop
     - 2.23% (15.6 mV)
     - 2.31% (16.2 mV)
   * - clock skew, insertion delay at SS, worst register clock slew at TT
     - 69.3 ps, 347 ps, 35.9 ps
     - the same
   * - coverage of lines, branches
     - 98.8%, 98.1%
     - 98.8%, 98.1%
   * - mutants
     - 27 of 30 (survivors 11, 16 and 19), control 20 of 20
     - the same
   * - own checks
     - xcheck, gating, proof, scan shift (16 chains), SLVT 0.57%, idle power 4.74%, clock report
     - scan shift (16 chains), SLVT 0.58%, idle power 4.69% at 1.25 ns

The figures were written to ``runs/signoff.csv`` by ``--record`` and that file is committed with this record.

After the run, in the same clone and build folder, the top-level read of the views passed for both databases::

   make -f scripts/checks.mk top_read VIEWS=build/tme/views TOP=tme PERIOD=1300 DATABASE=build/tme
   TOP READ PASS: tme from build/tme/views
   make -f scripts/checks.mk top_read VIEWS=build/tme/raise/round2/views TOP=tme PERIOD=1250 DATABASE=build/tme/raise/round2
   TOP READ PASS: tme from build/tme/raise/round2/views

release-1.1: make signoff and make signoff_w6 from one fresh clone of aa0e2d8
=============================================================================

Release 1.1 is to be commit aa0e2d8. At 23:08 one fresh clone of it, with ``build`` a link to an empty cache folder,
started ``make signoff`` (the base and the clock raise) and ``make signoff_w6`` (the six-way derivative) side by side,
each under ``/usr/bin/time -v``. Nothing in the clone changed during the run. A watcher held each memory-heavy
OpenROAD stage by SIGSTOP while another ran (routing, extraction, the ECO stage and the raise's two rounds), because
each takes 20 to 23 GB of the machine's 47 GB. Its process pattern did not match the OpenROAD binary at first, so the
two routes ran side by side for about five minutes at about 3 GB each, until the derivative's route was held by hand
at 00:03 and the watcher was restarted with the right pattern. The whole run was also held from 23:10 to 23:27 while
CI was timed alone (run ci-time-3). The stage times below include both holds.

The heavy stages therefore ran one after another: the base's route (00:00 to 01:17), extraction and ECO stage (to
01:42), the derivative's route (to 03:07), extraction and ECO stage (to 03:36), then the raise's round 1 (to 04:27)
and round 2. The base's sign-off and own checks, and later the derivative's, ran beside them. The session that ran it
ended before the run did, so the run is not complete. The base signed off and its views equal release 1.0's, the raise
finished its two rounds and views (also equal to release 1.0's) and was in its sign-off, and the derivative was in its
sign-off. Release 1.1 is therefore not made, and release 1.0 stays the release.

Verdicts
--------

The base (``signoff run signoff/tme.toml``, without --record, so that ``record`` compares with
``runs/signoff.csv``)::

   PASS  routing      5 of 5 items passed, 4349 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS tme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its 29 checks are those of release-1, and every figure that ``record`` compares is within its tolerance of release-1's.
Setup slack is +30.5 ps and hold slack +7.3 ps at SS in functional mode, as in release-1. The
mutant draw gave 26 of 30 with survivors 10, 11, 16 and 19, and 20 of 20, as in release-1.

The base's own checks::

   XCHECK PASS
   GATING PASS
   PROOF PASS
   SCAN SHIFT PASS
   PASS slvt: share 0.59% is within the limit of 32.00%
   IDLE POWER PASS: ratio 4.85% is within 15.00%
   own_checks: all passed

The derivative (``signoff run signoff/tme_w6.toml``) had passed these checks when the session ended, and was still
running the timing, routing and clock checks::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 83 s
   PASS  design       14 of 14 items passed, 87 s
   PASS  structure    7 of 7 items passed, 102 s
   PASS  placement    4 of 4 items passed, 333 s
   PASS  equiv        6 of 6 items passed, 447 s
   PASS  bench        16 of 16 items passed, 526 s
   PASS  coverage     3 of 3 items passed, 604 s
   PASS  crossings    10 of 10 items passed, 909 s
   PASS  lvs          7 of 7 items passed, 987 s
   PASS  grid         7 of 7 items passed, 1384 s
   PASS  gatesim      24 of 24 items passed, 1650 s
   PASS  rtl          6 of 6 items passed, 2267 s
   PASS  mutants      2 of 2 items passed, 2837 s
   PASS  drc          3 of 3 items passed, 3275 s
   PASS  power        4 of 4 items passed, 5018 s

The mutant draw gave 27 of 30 with survivors 6, 17 and 23, and 19 of 20 with survivor 95, as in run ci-time-3, because
aa0e2d8 holds the wrapper check of the reset synchronizers but not the port check of bench-w6-3. Its own checks passed
the four-state reset, clock gating, write-back proof, scan shift and SLVT checks, and the idle power check failed on a
time-out (see Not checked).

The raise had no verdict when the session ended. Round 1 ran from 03:36 to 04:27 and round 2 from 04:27 to about
05:13. The raise's GDS and views followed, ``make handoff`` wrote the manifest of both databases at 05:20, and
``signoff run signoff/tme_raise.toml`` with the raise's own checks was running.

Hand-off views
--------------

The base's ten views were compared with the manifest of release-1 (``build/handoff/manifest.txt`` of that run), and
the derivative's ten with the manifest of signoff-w6-1:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - views
     - result
   * - base: DEF, netlist, LEF, Liberty at SS, TT and FF, SDC
     - equal to release 1.0's byte for byte
   * - base: SPEF at both corners
     - equal except for the ``*DATE`` line
   * - base: GDS
     - equal with the time stamps cleared (``scripts/gds_digest.py``: 19,828,058 records and digest
       69d86ca22d85467265bf11409fba468abe8e62b05c99533fef515942caab2f84 for both)
   * - tme_w6: DEF, netlist, LEF, Liberty at SS, TT and FF, SDC
     - equal to signoff-w6-1's byte for byte
   * - tme_w6: SPEF at both corners
     - equal except for the ``*DATE`` line
   * - tme_w6: GDS
     - equal with the time stamps cleared (f2eb4034739c6c2867fcf708d7edd39d81102c07616ae1d09814cc44c308d79a,
       22,105,744 records)

So the derivative's routed views repeat from a clean checkout, and the figures of signoff-w6-1 and top-read-1 hold for
the release's views. The raise's ten views compare with release 1.0's manifest in the same way: DEF, netlist, LEF,
Liberty and SDC byte for byte, SPEF apart from the date line, and the GDS with its time stamps cleared (19,828,278
records and digest fa83b13ed829d8a4264954b0e208df9996c581ea4680ec762c5babcee003a9aa for both). All 20 views of the
released slice therefore equal release 1.0's.

Time
----

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - stage (wall clock, holds included)
     - base
     - tme_w6
     - largest process
   * - synthesis (held 17 minutes for CI)
     - 1,181 s
     - 1,188 s
     - 0.4 GB
   * - power grid, placement
     - 175 s, 717 s
     - 202 s, 775 s
     - 3.4 GB
   * - clock tree
     - 569 s
     - 701 s
     - 2.2 GB
   * - route (the derivative's held 99 minutes)
     - 5,036 s
     - 11,407 s
     - 21.0 GB, 20.5 GB
   * - extraction, ECO stage
     - 131 s, 1,394 s
     - 107 s, 1,643 s
     - 21.8 GB, 23.0 GB
   * - finish, GDS, three Liberty views
     - 883 s, 40 s, about 140 s each
     - 1,327 s, 55 s, about 190 s each
     - 5.9 GB
   * - raise round 1 (held 99 minutes)
     - 8,973 s
     -
     - 21.8 GB

The most memory in use at once was 41.3 GB of 47 GB, at 04:16, with round 1 of the raise, the derivative's sign-off
and own checks running.

Not checked
-----------

The run did not end within the session, so it made no release: the raise and the derivative have no verdict. The
derivative's idle power check failed with ``IDLE POWER FAIL: Verilator timed out after 3600 s``: its Verilator build
ran beside both sign-offs and the raise's round 2 and did not finish within the check's limit, where it had passed in
signoff-w6-1 at 4.62%. It stands as a failed own check of this run. The heavy stages of the three databases ran in
series from 00:00 to about 05:15, where release-1 (the base and the raise alone) took 4.2 hours in all, and the raise's
rounds waited 99 minutes for the derivative's route and ECO stage. To finish release 1.1, the build folder can be
carried on from a clone of aa0e2d8, in which each stage reruns only when its inputs change, with ``make
signoff_raise``, ``make raise_checks``, ``make part_signoff_w6`` and ``make own_checks_w6`` on an otherwise idle
machine, or the whole run can be repeated.

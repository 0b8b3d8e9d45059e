release-1.1: make signoff and make signoff_w6 from one fresh clone of c17efba
=============================================================================

Release 1.1 is commit c17efba. At 06:12 on 27 December one fresh clone of it, with ``build`` a link to an empty cache
folder, started ``make signoff`` (the base and the clock raise) and ``make signoff_w6`` (the six-way derivative) side
by side, each under ``/usr/bin/time -v``. Nothing in the clone changed during the run, and no stage was started,
stopped or repeated by hand. Both ended with every part passed::

   signoff: flow: exit status 0
   signoff: signoff_tme: exit status 0
   signoff: own_checks: exit status 0
   signoff: raise_checks: exit status 0
   signoff: signoff_tme_raise: exit status 0
   signoff: every part passed

   signoff_w6: flow: exit status 0
   signoff_w6: signoff: exit status 0
   signoff_w6: own_checks: exit status 0
   signoff_w6: every part passed

``make signoff`` took 3:56:11 and ``make signoff_w6`` 3:46:15 of wall-clock time, so the whole run ended at 10:08,
against more than six and a half hours for the first attempt (below), which never finished. c17efba is aa0e2d8 with
the later records, the bench's port check of the reset release (bench-w6-3), the walker firmware proof
(walker-proof-1), the top-level read (top-read-1), CI's RTL checks at -j 4 (ci-time-3) and a build time-out of the
idle power check raised from 3600 s to 7200 s, because the first attempt's derivative build ran past 3600 s under load.
None of these changes a file that the flow of either database reads.

Sign-off
--------

None of the three runs had --record, so each ``record`` check compared the figures with ``runs/signoff.csv``::

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS tme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  frozen       5 of 5 items passed, 540 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS tme_raise: 30 passed; not applicable: antenna, rebuilt, levels, faults

   PASS  lock         2 of 2 items passed, 0 s
   PASS  routing      5 of 5 items passed, 5880 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS tme_w6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The derivative's goals check passed the die area as ``76716 (at most 76800)``, the first sign-off to judge the locked
outline goal, and its bench goals as ``500 (at least 500)``, ``2 (at most 2)`` and ``6 (at most 7)``. Every figure
equals the earlier runs' (release-1 for the base and the raise, signoff-w6-1 for the derivative):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure (func mode)
     - tme, 1.30 ns
     - tme_raise, 1.25 ns
     - tme_w6, 1.30 ns
   * - setup slack at SS, TT, FF
     - +30.5, +198.2, +256.2 ps
     - +29.4, +175.0, +234.0 ps
     - +13.1, +150.5, +222.7 ps
   * - hold slack at SS, TT, FF
     - +7.3, +11.4, +6.9 ps
     - +7.3, +11.4, +6.9 ps
     - +9.7, +7.5, +4.5 ps
   * - power on the workload at TT
     - 119.5 mW
     - 122.0 mW
     - 145.2 mW
   * - static IR drop
     - 2.05%
     - 2.08%
     - 2.80%
   * - die area
     - 63,422 um2
     - 63,422 um2
     - 76,716 um2
   * - mutants, control mutants
     - 26 of 30, 20 of 20
     - 26 of 30, 20 of 20
     - 28 of 30, 19 of 20

The base and the raise counted survivors 10, 11, 16 and 19, as in release-1. The derivative counted survivors 6 and 17
(the clock gating check's) and 95 (control), and caught 23 by the port check of bench-w6-3, as its draw at 55ae634
did. The sign-off still counts 95 as a survivor, and the walker firmware proof among the own checks shows it harmless in
functional mode.

Own checks
----------

Of the base, then of the raise::

   XCHECK PASS
   GATING PASS
   PROOF PASS
   SCAN SHIFT PASS
   PASS slvt: share 0.59% is within the limit of 32.00%
   IDLE POWER PASS: ratio 4.85% is within 15.00%
   clock_report: done in 137.80 s, 3168996 kB peak
   own_checks: all passed

   PASS slvt: share 0.61% is within the limit of 32.00%
   IDLE POWER PASS: ratio 4.81% is within 15.00%
   raise_checks: all passed

Of the derivative::

   XCHECK PASS
   GATING PASS
   PROOF PASS
   walker_proof_w6: PASS
   SCAN SHIFT PASS
   PASS slvt: share 0.55% is within the limit of 32.00%
   IDLE POWER PASS: ratio 4.62% is within 15.00%
   clock_report_w6: passed
   own_checks_w6: all passed

The Verilator builds of the idle power check took 2,354 s and 2,395 s for the base and the raise, and 3,448 s for the
derivative, all under the load of the run. The derivative's build would have passed the old limit of 3,600 s by 152 s.

Hand-off views
--------------

The manifests of this run (``build/handoff/manifest.txt`` and ``build/tme_w6/handoff/manifest.txt``) were compared
with release 1.0's manifest, as listed in run release-1, and with signoff-w6-1's, as listed in ``doc/integration.rst``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - views
     - result
   * - base and raise: DEF, netlist, LEF, Liberty at SS, TT and FF, SDC (14 files)
     - equal to release 1.0's digests
   * - base and raise: SPEF at both corners (4 files)
     - equal to release 1.0's digests with release 1.0's ``*DATE`` lines put back (09:40:23 and 09:40:34 for the base,
       10:53:27 and 10:53:38 for the raise, on 26 December)
   * - base and raise: GDS (2 files)
     - equal with the time stamps cleared (``scripts/gds_digest.py``): base 19,828,058 records, digest
       69d86ca22d85467265bf11409fba468abe8e62b05c99533fef515942caab2f84; raise 19,828,278 records, digest
       fa83b13ed829d8a4264954b0e208df9996c581ea4680ec762c5babcee003a9aa, the cleared digests of release 1.0's files
       as computed in the first attempt
   * - tme_w6: DEF, netlist, LEF, Liberty at SS, TT and FF, SDC
     - equal to signoff-w6-1's digests
   * - tme_w6: SPEF at both corners
     - equal to signoff-w6-1's digests with its ``*DATE`` lines put back (18:18:12 and 18:18:24 on 26 December)
   * - tme_w6: GDS
     - equal with the time stamps cleared: 22,105,744 records, digest
       f2eb4034739c6c2867fcf708d7edd39d81102c07616ae1d09814cc44c308d79a, as in the first attempt

No copy of the older SPEF files was left, only their digests. ``scripts/spef_date_match.py`` replaces the ``*DATE``
line of a new file with each second of a window and hashes the result, and it found a line that gives each older
digest exactly. The window came from the older run's commits (26 December, 07:44 to 12:00 for release-1). On a bad
input, the base's slow SPEF against the raise's digest, it ended with ``SPEF MISMATCH`` and exit status 1. So all 20
views of the released slice equal release 1.0's, and the derivative's routed views repeat those of signoff-w6-1.

Time and memory
---------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - stage (wall clock)
     - base
     - tme_w6
     - largest process
   * - synthesis, floorplan, power grid
     - 183 s, 25 s, 148 s
     - 200 s, 23 s, 181 s
     - 2.1 GB
   * - placement, clock tree
     - 608 s, 400 s
     - 651 s, 466 s
     - 3.4 GB
   * - route (side by side)
     - 3,447 s
     - 3,818 s
     - 20.6 GB, 20.4 GB
   * - extraction, ECO stage
     - 67 s, 1,103 s
     - 78 s, 1,216 s
     - 21.2 GB, 22.7 GB
   * - finish, GDS, three Liberty views
     - 601 s, 25 s, 94 to 96 s each
     - 731 s, 34 s, 124 to 131 s each
     - 5.9 GB
   * - raise round 1, round 2, views
     - 2,093 s, 2,099 s, 105 to 125 s each
     -
     - 21.4 GB, 21.3 GB
   * - sign-off (wall clock)
     - 56 minutes (raise: 54)
     - 98 minutes
     - 15.5 GB (a sign-off's own process, part of it in swap)

The two routes ran side by side from 06:35 to 07:41 at about 19 GB each, the two ECO stages overlapped from 07:43 to
07:52, and round 1 of the raise began at 08:02, as the derivative's ECO stage ended. A watcher was set to hold the younger of two
memory-heavy flow stages by SIGSTOP when less than 2.5 GB was available; it never acted. The machine had a 40 GB swap
file for this run, which the earlier runs lacked. Memory in use peaked at 47.0 GB of 47 GB around 08:54, with round 2
of the raise (20.0 GB), both sign-offs, the derivative's idle power build and the base's routing check running, and the
kernel moved up to 9.4 GB of idle sign-off processes to swap. No process was killed, and every check ended within its
time limit.

First attempt at aa0e2d8
------------------------

The first attempt, from a fresh clone of aa0e2d8 on 26 and 27 December, held each memory-heavy stage while another
ran, so the three databases' routes, ECO stages and raise rounds ran in series from 00:00 to about 05:15 (its
watcher's pattern missed the OpenROAD binary at first, so the two routes ran side by side for about five minutes). The
base signed off (SIGNOFF PASS, 29 checks) with all own checks, the derivative's sign-off had passed 16 checks, and the
raise had finished its rounds and views, when the session ended and stopped the run. The derivative's idle power check
failed there with ``IDLE POWER FAIL: Verilator timed out after 3600 s``. Its views of all three databases equalled the
same manifests as this run's.

Not checked
-----------

The views of this run were not read by a top-level run again; run top-read-1 read the same views (equal digests) and
its findings hold. No GDS of slices placed side by side was checked for DRC. The SRAM timing and power rest on
typical-only models with a 10% derate and are estimates.

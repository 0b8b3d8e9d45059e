ci-time-1 to ci-time-4: CI within 20 minutes
=============================================

CI runs ``make -j 2 check check_w6`` (``.ci/run``) for both slices. Each slice has an RTL branch (lock, design,
bench, coverage and mutants by ``signoff``, and for the released slice the four-state reset, clock gating and
write-back proof checks) and a flow branch (synthesis, floorplan, power grid, placement, then the checks of the
placed design side by side). The aim is 20 minutes. CI at 37d2fac had taken 23 minutes 13 s beside other runs.

Each run below started from a fresh clone with an empty build folder and an empty HOME, timed by ``/usr/bin/time``,
with no flow, sign-off or other CI run on the machine. Small single-threaded jobs (bench builds of 2 minutes, a
SymbiYosys proof, OpenSTA reads) ran beside ci-time-1 and ci-time-2, and one bench build beside ci-time-3. During
ci-time-3 the processes of run release-1.1 were held by SIGSTOP, so it ran alone.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - step (tme, tme_w6)
     - ci-time-1, f2d6bd6
     - ci-time-2, aa0e2d8
     - ci-time-3, 3d5df5a
     - ci-time-4, e61dd4e
   * - synthesis
     - 186, 205 s
     - 185, 203 s
     - 208, 220 s
     - 177, 193 s
   * - power grid
     - 154, 190 s
     - 13, 14 s
     - 15, 15 s
     - 13, 14 s
   * - placement
     - 604, 660 s
     - 498, 514 s
     - 499, 540 s
     - 449, 499 s
   * - supply check of the placed design, VDD and VSS side by side
     - in the stages
     - 79, 88 s
     - 77, 93 s
     - 73, 76 s
   * - early sign-off
     - 157, 149 s
     - 158, 149 s
     - 158, 155 s
     - 151, 149 s
   * - bench, coverage and mutants (tme_w6: lock, design and bench only in ci-time-1)
     - 575, 121 s
     - 605, 798 s
     - 635, 810 s
     - 639, 822 s
   * - whole run
     - 20:43.71 (1,244 s)
     - 21:21.30 (1,281 s)
     - **16:16.08 (976 s)**
     - **14:54.35 (894 s)**

Cause
-----

In ci-time-1 both branches ended within a minute of each other. The flow branch of tme_w6 took 1,236 s, of which
``check_power_grid`` took about 280 s: the power grid and placement stages each check VDD and then VSS, and one
check of this grid takes 53 to 90 s on one thread whatever the thread count (measured on the power grid database of
ci-time-1: 53.3 and 90.1 s at 4 threads, 55.8 and 84.8 s at 8). The RTL branch of tme ran its checks one after the
other: mutants ended at 575 s, and the four-state reset, clock gating and proof checks took about 660 s more.

Fixes
-----

ci-time-2 (commit 1ae5282): under ``make check``, the power grid and placement stages run with their supply checks
deferred (``flow/ci/defer_supply_check.tcl``), and ``check_supply`` checks both nets once on the placed database,
each in a session of its own, beside the early sign-off. The derivative's CI gained coverage and mutants, which the
requirements ask of CI for every level. The flow branch fell to about 907 s, but the extra mutant runs loaded the
machine, and the RTL branch of tme, still in sequence, became the longest at 1,281 s. So ci-time-2 missed the aim.

ci-time-3 (commit 3d5df5a): the four-state reset, clock gating and proof checks run beside the bench instead of
after it (``check_rtl`` at -j 4). Every branch then ends within about 16 minutes.

ci-time-4 (commit e61dd4e, the release 1.1 content with its records): timed again after run release-1.1 had ended,
with no other job on the machine (load average at most 12.7), from a fresh clone with an empty build folder and HOME.
The steps that CI runs are those of 3d5df5a plus the bench's port check of the reset release (55ae634). It took 14
minutes 54 s, the package step of ``.ci/run`` included, and the placements ran about 50 s faster than in ci-time-3.
Its draws gave 26 of 30 and 20 of 20 for tme (survivors 10, 11, 16 and 19) and 28 of 30 and 19 of 20 for tme_w6
(survivors 6, 17 and 95), as in bench-w6-3. CI's own run of 9964492, whose steps are the same, reported 25 minutes
35 s. Its machine, load and step times were not seen here, so the cause of that difference is not known.

Both fixes keep every check that CI had. ``check_power_grid`` only reports, so the placed database should not depend
on where it runs, but the placed databases of CI and of a full build were not compared byte for byte. ``make``
outside CI keeps the checks in the stages, and its stage inputs record which way a stage ran. The placement gate of
tme_w6 stays in CI.

Verdicts
--------

All three runs ended ``ci: ... passed, 0 failed`` (16 steps in ci-time-1, 18 with the two supply checks after). The
mutant draws of ci-time-3 gave 26 of 30 and 20 of 20 for tme, with survivors 10, 11, 16 and 19 as in release-1,
and 27 of 30 and 19 of 20 for tme_w6, with survivors 6, 17, 23 and 95 as in bench-w6-2.

Not checked
-----------

Only one run was made at each commit, so the spread of CI's time on an idle machine is not known. ci-time-3 was
3 minutes 44 s within the aim and ci-time-4 5 minutes 6 s. The one CI run seen elsewhere, at 9964492, took 25 minutes
35 s, which is over the aim.

ci-time-5
---------

At 00ed95e, which adds the raise configuration's lock check to CI, ``.ci/run`` ran in a fresh clone with an empty HOME
as the only job on the machine and ended ``ci: 19 passed, 0 failed`` after 672 s (11 minutes 12 s). The new step,
``signoff run signoff/tme_w6_raise.toml --only lock``, passed its 3 lock items in under a second.


ci-time-6
---------

At a4c3b15, ``.ci/run`` ran in a fresh clone under ``/tmp``, a folder without an installed lock, with an empty HOME
and no other job on the machine. Every test step passed, but the raise configuration's lock step failed after 13
minutes 10 s, because with no lock to compare its only check did not apply and the sign-off fails a run that judges
nothing. The lock line was N/A (no installed lock, so nothing was compared), and the verdict::

   SIGNOFF FAIL tme_w6_raise (not signed off): 0 passed, and a run that judges nothing fails; not applicable: lock; ...

From e2568ce the step runs ``--only lock,design``: where a lock is installed it compares the lock (3 items) and the
derivative's RTL design check (14 items), and where none is, the design check alone, in 8 to 44 s. At e2568ce, in a
fresh clone under ``/tmp`` with an empty HOME as the only job, ``.ci/run`` ended ``ci: 19 passed, 0 failed`` after
12 minutes 36 s, within the aim of 20 minutes. The lock was not compared in that run, since none is installed there.

ci-time-7
---------

At 4ef93a7, which adds the functional ECO's steps (``make eco1_src``, the patched bench through
``signoff run signoff/tme_eco1.toml --only lock,design,bench`` and ``signoff/tme_raise_eco1.toml --only lock,design``),
``.ci/run`` ran in a fresh clone under ``/var/cache`` with an empty HOME and ended ``ci: 22 passed, 0 failed`` after
1,249 s (20 minutes 49 s). It was not the only job: one or two ECO routing runs of 6 threads and about 21 GB each ran
beside it, and memory reached 45 of 47 GB, so the time is no figure of the aim. The ECO steps alone took 2 minutes
in a clean clone before (design 6 s, bench 87 s). No lock is installed there, so the lock lines were N/A. The time as
the only job is still to be measured.

schedule-1: the release run's second half with the raise of the derivative
==========================================================================

The release run starts ``make signoff`` and ``make signoff_w6`` side by side in one build folder. Its first half, from
the RTL to the two final databases, is unchanged by the raise of the derivative and took 1 hour 42 minutes to the
base's final database and 1 hour 55 minutes to the derivative's in run release-1.2, with a memory peak of 40.5 GB in
that part. This run measured the second half, where the rounds, the views and the five sign-offs meet. A fresh clone
of 2f00a89 got a build folder holding release-1.2's ``tme`` and ``tme_w6`` through their final databases (databases
linked, logs copied), with every view, round and sign-off result removed. ``make signoff`` started at 18:37:46 and
``make signoff_w6`` 13 minutes later, the lag between the two final databases in release-1.2. The memory watcher of
release-1.2 logged every minute and held nothing. At 2f00a89 a raise round takes two of three memory slots and a
sign-off one.

The build folder also lacked the base's and the derivative's LEF and netlist views, which the finish stage writes
and which were removed with the other views by mistake. ``make handoff`` failed on them at 19:31 (``handoff: FAIL base
view build/tme/views/tme.lef is missing or empty``), so ``make signoff`` ended with the flow part failed and the raise's
sign-off not run. The four files were copied from release-1.2 at 19:44, before the derivative needed them, and
``make part_signoff_tme_raise`` ran the rest at 19:47, 16 minutes later than the flow would have started it. The
comparison below shows that the copies equal release-1.2's.

.. list-table::
   :header-rows: 1

   * - stage
     - slots
     - waited
     - ran
     - time
   * - released raise, round 1
     - 2
     - 0 s
     - 18:37:50 to 18:57:20
     - 1,170 s, 21.4 GB
   * - base sign-off
     - 1
     - 0 s
     - 18:44:28 to 19:12:41
     - 1,693 s
   * - released raise, round 2
     - 2
     - 0 s
     - 18:57:21 to 19:15:05
     - 1,064 s, 21.2 GB
   * - derivative's sign-off
     - 1
     - 800 s
     - 19:12:55 to 20:13:25
     - 3,630 s
   * - derivative's raise, round 1
     - 2
     - 1,460 s
     - 19:15:16 to 19:38:32
     - 1,396 s, 21.2 GB
   * - raised derivative's sign-off
     - 1
     - 0 s
     - 19:39:44 to 20:44:41
     - 3,897 s
   * - released raise's sign-off (started by hand)
     - 1
     - 0 s
     - 19:47:16 to 20:24:08
     - 2,212 s

``make signoff_w6`` ended at 20:44:40 after 6,834 s with every part passed, and ``raise_checks_w6`` passed at 20:36
(idle ratio, SLVT share, scan shift, clock report, clock slew and the top read at 1,250 ps). Every sign-off passed::

   SIGNOFF PASS tme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tme_raise: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS tme_w6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tme_w6_raise: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff_w6: every part passed

``make handoff_w6`` listed the 20 views of both derivative databases, and the raised LEF has the derivative's digest
(daa6ad43...), as the frozen outline and pins require. ``tme_w6_raise`` now passes ``record`` against the row that run
raise-w6-1 wrote, with the same figures (setup +25.3 ps,
hold +7.5 ps, 148.11 mW). The derivative's round, built by ``make`` here, gave a DEF, a netlist and six views equal
byte for byte to those of run raise-w6-1. ``scripts/compare_views.sh`` of 398d26f, run on this build against
release-1.2's, passed on all 33 views of the three released databases::

   SAME base views/tme_slow.lib
   SAME raise final.gds without time stamps (fa83b13ed829d8a4264954b0e208df9996c581ea4680ec762c5babcee003a9aa)
   SAME w6 views/tme_w6_fast.lib
   COMPARE VIEWS PASS: 33 views equal

Of these, the Liberty and SDC views of the base and the derivative and every view of the released raise were built
again in this run. The base's and the derivative's DEF, netlists, SPEF and GDS were release-1.2's own files, and their
LEF and netlist views the copies named above, so this run compared those with themselves.

Memory and schedule
-------------------

The rule of the slots held: no round ran beside another round or beside two sign-offs. Memory reached 45.2 GB at
19:23, with the derivative's round, its sign-off and the released raise's three Liberty steps, and the watcher's own
peak was 46.8 GB. From 19:47 to 20:13 three sign-offs ran together, each of up to 15 GB, and swap rose to 15.3 GB at
20:12. The largest processes were the rounds (21.2 to 21.4 GB) and the sign-offs' main processes (up to 14.9 GB, the
released raise's at 20:01).

Three sign-offs together are therefore too many for 47 GB. From f5f1a8b there are five slots: a round and the flow's
ECO stage take three, a sign-off two. A round then runs beside at most one sign-off, and at most two sign-offs run
together. With the stage times measured here, the second half then ends at about 21:03, with the released raise's
sign-off starting after the derivative's round and the raised derivative's sign-off after the derivative's, and the
whole release run takes about 4 hours 15 minutes, the 1 hour 42 minutes of the first half included. The ECO stages of
the two flows no longer overlap, which delays the derivative's final database by up to 7 minutes. Those weights have
not run a release run yet; the next release run measures them.

release-1.3: make signoff and make signoff_w6 from one fresh clone of a34c766
=============================================================================

Release 1.3 is commit a34c766. It differs from release 1.2 (d0aa357) by the clock raise of the six-way derivative
(``tme_w6_raise``: its limits, configuration, ECO round, views, own checks and make targets), by the memory slots that
order the two branches, by the view comparison ``scripts/compare_views.sh``, by the clock slew check that also judges
every clock-tree pin against its Liberty limit, and by records and documents. At 21:13:49 on 27 December one fresh
clone of it, with ``build`` a link to an empty cache folder, started ``make signoff`` (the base and the clock raise)
and, 2 s later, ``make signoff_w6`` (the derivative and its clock raise), each under ``/usr/bin/time -v``. Nothing in
the clone changed during the run, and no stage was started, stopped or repeated by hand. Both ended with every part
passed::

   signoff: flow: exit status 0
   signoff: signoff_tme: exit status 0
   signoff: own_checks: exit status 0
   signoff: raise_checks: exit status 0
   signoff: signoff_tme_raise: exit status 0
   signoff: every part passed

   signoff_w6: flow: exit status 0
   signoff_w6: signoff: exit status 0
   signoff_w6: own_checks: exit status 0
   signoff_w6: raise: exit status 0
   signoff_w6: signoff_raise: exit status 0
   signoff_w6: raise_checks: exit status 0
   signoff_w6: every part passed

``make signoff`` took 3:38:51 and ``make signoff_w6`` 4:43:08 of wall-clock time, so the run ended at 01:56:59 on 28 December,
4 hours 43 minutes after its start. The top read of the three released databases ran on the clone's builds once their own
parts had ended (01:07 to 01:15, while the raised derivative's sign-off ran), and the view comparison from 01:15 to
01:17.

Sign-off
--------

::

   SIGNOFF PASS tme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tme_raise: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS tme_w6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tme_w6_raise: 30 passed; not applicable: antenna, rebuilt, levels, faults

The raised derivative's sign-off (``signoff run signoff/tme_w6_raise.toml -D round=raise/round1``, 8 jobs)::

   PASS  equiv        6 of 6 items passed, 227 s
   PASS  frozen       5 of 5 items passed, 406 s
   PASS  slack        42 of 42 items passed, 2248 s
   PASS  ir           2 of 2 items passed, 3969 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s

Every figure in each database's ``report.json`` (109 to 114) equals schedule-1's but the RTL simulation's run time
(2.5 to 3.2 s, against 1.8 s). The figures of ``tme``, ``tme_raise`` and ``tme_w6`` are those of release-1.2: setup slack at SS of +30.5 ps on the base, +29.4 ps on the raise and +13.1 ps on tme_w6, hold
slack +6.9, +6.9 and +4.5 ps, power on the workload 119.5, 122.0 and 145.2 mW, static drop 2.05%, 2.08% and 2.80%,
mutants 90.0%, 90.0% and 93.3% with 100%, 100% and 95% of the control mutants, and the derivative's die area of
76,716 um2 within its goal of 76,800 um2. The raised derivative gives the figures of run raise-w6-1 and passes ``record`` against the row that raise-w6-1 wrote: setup slack +25.3 ps at SS, +159.9 at TT and
+218.6 at FF, hold slack +7.5 ps (TT; +9.6 at SS, +7.9 at FF), 148.1 mW, a static drop of 2.91% (20.4 mV), mutants
93.3% and control mutants 95%, with equivalence to the synthesized netlist proved and the frozen check passed (logic, ports,
pins, outline, clock tree).

Every own check passed. The idle power ratio is 4.85% on the base, 4.81% on the raise, 4.62% on tme_w6 and 4.58% on
tme_w6_raise, and the SLVT share 0.59%, 0.61%, 0.55% and 0.59%. On the raised derivative, ``raise_checks_w6`` ran the
scan shift simulation through all 16 chains (``SCAN SHIFT PASS``), the clock report, and the clock slew at every
clock-tree pin in both modes at SS and FF::

   CLOCK SLEW PASS: func slow, 15033 register clock pins within 60 ps, worst 55.4 ps at u_slice.match_out_active$_DFF_P_/CLK, 18554 clock tree pins within their Liberty limits
   CLOCK SLEW PASS: func fast, 15033 register clock pins within 60 ps, worst 39.8 ps at u_slice.match_out_active$_DFF_P_/CLK, 18554 clock tree pins within their Liberty limits
   raise_checks_w6: all passed

The raised derivative
---------------------

``make signoff_w6`` built the derivative's round (``eco/w6_raise_round1.tcl``) on the derivative's final database of
this run. Its DEF, netlist, both SPEF files but the date line, ``touched.txt`` and the six views (LEF, netlist, SDC,
three Liberty) equal byte for byte those of run raise-w6-1, and its GDS has the digest of raise-w6-1's
(``scripts/gds_digest.py``: f6eb73fb...). The round ran on 6 threads for 2,260 s beside other stages, against 1,222 s
alone in raise-w6-1, and gave the same result, so the pinned thread count holds it exact under load. It touched
the instances that raise-w6-1 lists: 5 resized, 37 swapped in threshold, 4 added, 1 moved, no register added and the
998 clock nets unchanged. ``make handoff_w6`` listed the 20 views of both derivative databases. The raised Liberty
views:

.. list-table:: Liberty views of the raised derivative, from ``build/tme_w6/handoff/manifest.txt``
   :header-rows: 1
   :widths: 44 12 44

   * - file
     - bytes
     - SHA-256
   * - ``build/tme_w6/raise/round1/views/tme_w6_slow.lib``
     - 441,662
     - ``0aa0a3d1da65aeef88ff08a909d92cf90ea69b042081a423e282fb3c86b41d7e``
   * - ``build/tme_w6/raise/round1/views/tme_w6_typ.lib``
     - 441,441
     - ``4764d551b22651cac119aa1a37454e4ddb663a1d6b203540f8dcee363de199c4``
   * - ``build/tme_w6/raise/round1/views/tme_w6_fast.lib``
     - 441,127
     - ``5235f53a760ab7facfac4527424ee8df9b6b6377a2ff77cf16f1a8a1658f15d1``

Released databases unchanged
----------------------------

``scripts/compare_views.sh`` compared every view of the base, the raise and tme_w6 of this build with release-1.2's
build (DEF, final netlist, LEF, netlist view, SDC and the three Liberty views byte for byte, both SPEF files but the
``*DATE`` line, the GDS by ``scripts/gds_digest.py``). All were built again from the RTL in this run::

   compare_views: build against release-1.2's build, databases: base raise w6
   SAME raise final.gds without time stamps (fa83b13ed829d8a4264954b0e208df9996c581ea4680ec762c5babcee003a9aa)
   SAME w6 views/tme_w6_fast.lib
   COMPARE VIEWS PASS: 33 views equal

Each database's liberty step passed its own check in all twelve sessions (``PASS nominal margins: 1026 view
constraints equal to 0.01 ps``).

Each Liberty view is written in an OpenROAD session of its own corner, and the SDC is read without
``set_driving_cell``: with several corners loaded, the fast view would take the slow corner's clock-to-output and
hide hold misses at the next level up. The views of this run show each corner's own delays: the base's first output
arc has a clock-to-output of 606.6 ps in the slow view, 458.3 ps in the typical and 376.6 ps in the fast one (read
from release 1.2's views, which equal these), and the top read found the latest core_clk insertion at 418.0, 330.8
and 282.0 ps in the slow, typical and fast views of the base.

Top read
--------

The top read of each database ran on this run's builds, the raised derivative's inside ``raise_checks_w6`` and the
other three by hand, each about 3 minutes::

   make -f scripts/checks.mk top_read VIEWS=build/tme/views TOP=tme PERIOD=1300 DATABASE=build/tme
   make -f scripts/checks.mk top_read VIEWS=build/tme/raise/round2/views TOP=tme PERIOD=1250 DATABASE=build/tme/raise/round2
   TOP_READ_LIMITS=signoff/tme_w6.limits.toml make -f scripts/checks.mk top_read VIEWS=build/tme_w6/views TOP=tme_w6 PERIOD=1300 DATABASE=build/tme_w6

All four ended with TOP READ PASS, every supply, clean-read, pin, placement and SDC line passing, and no interface more
than 5 ps more optimistic at the top than in the block at any corner::

   TOP READ PASS: tme from build/tme/views
   TOP READ PASS: tme from build/tme/raise/round2/views
   TOP READ PASS: tme_w6 from build/tme_w6/views
   TOP READ PASS: tme_w6 from build/tme_w6/raise/round1/views

On the raised derivative the exc input row reads +24.5 ps at the top against +25.9 ps in the block at SS, as in run
raise-w6-1. The pessimistic rows (5 to 25 ps) are those that run top-read-2 takes apart.

Time and memory
---------------

The memory slots (``scripts/memory_slots.py``, five slots: a round or the flow's ECO stage three, a sign-off two) set
this order. Waits are those before a stage got its slots, and times are its run once it had them:

.. list-table::
   :header-rows: 1

   * - stage
     - slots
     - waited
     - ran
     - time, largest process
   * - base, ECO stage
     - 3
     - 0 s
     - 22:14:12 to 22:25:29
     - 677 s, 21.3 GB
   * - tme_w6, ECO stage
     - 3
     - 380 s
     - 22:25:43 to 22:40:05
     - 862 s, 22.2 GB
   * - base sign-off
     - 2
     - 0 s
     - 22:40:02 to 23:21:01
     - 2,459 s, 13.7 GB
   * - released raise, round 1
     - 3
     - 500 s
     - 22:40:16 to 23:07:52
     - 1,656 s, 21.5 GB
   * - released raise, round 2
     - 3
     - 0 s
     - 23:07:53 to 23:29:53
     - 1,320 s, 21.2 GB
   * - tme_w6 sign-off
     - 2
     - 1,140 s
     - 23:21:13 to 00:44:17
     - 4,984 s, 11.1 GB
   * - derivative's raise, round 1
     - 3
     - 2,360 s
     - 23:29:56 to 00:07:36
     - 2,260 s, 20.6 GB
   * - released raise's sign-off
     - 2
     - 840 s
     - 00:07:46 to 00:52:21
     - 2,675 s, 15.2 GB
   * - raised derivative's sign-off
     - 2
     - 2,080 s
     - 00:44:22 to 01:56:39
     - 4,337 s, 7.5 GB (main process)

The first half ran faster than in release-1.2: the base's final database was ready at 22:25:29 (1 hour 12 minutes,
against 1 hour 42 minutes) and the derivative's at 22:40:05 (1 hour 26 minutes, against 1 hour 55), mostly from
routing (2,676 and 2,906 s, against 3,289 and 3,615 s). Other stage times: synthesis 111 and 113 s, placement 398 and
413 s, clock tree 305 and 352 s, finish 369 and 599 s, the views sessions 64 to 145 s each, the liberty steps 434 to
672 s each.

The rule of the slots held: no round ran beside another round or beside two sign-offs, and no three sign-offs ran
together. Memory still reached its limit, because stages without a slot come on top and a sign-off's own processes
outgrow its two slots. The watcher's memory sample (once a minute) peaked at 46.7 GB in use at 23:40:43, with 11.3 GB
in swap, while the derivative's round (19.3 GB), the derivative's sign-off (its main process 7.9 GB and a routing
tile of 8.7 GB), two Verilator builds of the idle power check (3.5 GB each), the released raise's three Liberty steps
(2.6 GB each) and two power reports ran. An earlier peak of 46.0 GB at 22:58 (0.9 GB in swap) came from the
released round 1 (19.4 GB), the base's sign-off (13.6 GB) and the derivative's three Liberty steps. Swap stayed at
7 to 10 GB until about 00:40 and then fell. The watcher held nothing, since no two heavy flow stages ran together,
and no process was killed. The machine kept its 40 GB swap file. The largest process was the derivative's ECO stage
at 22.2 GB.

The wait for slots and the time in swap made the second half slower than schedule-1 foresaw: the last sign-off
started at 00:44 and ended at 01:56:39, so the run took 4 hours 43 minutes, against the 4 hours 15 minutes projected. It ended
inside the six-hour window.

Not checked
-----------

No GDS of slices placed side by side was checked for DRC, and the top read used one slice without a clock tree or
neighbours. The views do not model the shift mode and carry no power data. The SRAM timing and power rest on
typical-only models with a 10% derate and are estimates. The memory slots do not count the own checks, the views and
Liberty steps, or a sign-off's largest subprocesses, so a release run on 47 GB goes into swap for about an hour.

release-1.2: make signoff and make signoff_w6 from one fresh clone of d0aa357
=============================================================================

Release 1.2 is commit d0aa357. It differs from release 1.1 (c17efba) by the liberty step, which rewrites the Liberty
views after ``write_timing_model`` (664b23c), by the top read that judges them, and by records and documents. At
12:35 on 27 December one fresh clone of it, with ``build`` a link to an empty cache folder, started ``make signoff``
(the base and the clock raise) and ``make signoff_w6`` (the six-way derivative) side by side, each under
``/usr/bin/time -v``, as run release-1.1 did. Nothing in the clone changed during the run, and no stage was started,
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

``make signoff`` took 3:24:23 and ``make signoff_w6`` 3:18:12 of wall-clock time, so the run ended at 16:00. The top
read of the three databases then ran on the clone's builds, from 16:10.

Sign-off
--------

::

   PASS  slack        42 of 42 items passed, 1577 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS tme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tme_raise: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS tme_w6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal those of release-1.1: setup slack at SS of +30.5 ps on the base, +29.4 ps on the raise and
+13.1 ps on tme_w6, hold slack +6.9, +6.9 and +4.5 ps, and the derivative's die area of 76,716 um2 within its goal of
76,800 um2. Every own check passed. The idle power ratio is 4.85% on the base, 4.81% on the raise and 4.62% on
tme_w6, whose Verilator build took 2,119 s, and the SLVT share 0.59%, 0.61% and 0.55%.

Views
-----

The liberty step's own check passed in all nine sessions (``PASS nominal margins: 1026 view constraints equal to
0.01 ps``). The nine Liberty views equal byte for byte those of run top-read-2, which read the same views on release
1.1's databases. Every other view equals release 1.1's, compared file by file with the build of release-1.1:

* DEF, final netlist, LEF, netlist view and SDC view of the base, the raise and tme_w6 by ``cmp``,
* both SPEF files of each database once the ``*DATE`` line is left out of both,
* each GDS by ``scripts/gds_digest.py``: 69d86ca2... for the base, fa83b13e... for the raise and f2eb4034... for
  tme_w6, the digests of release-1.1.

``make handoff`` and ``make handoff_w6`` listed 20 and 10 views. The Liberty views of release 1.2:

.. list-table:: Liberty views of release 1.2, from ``build/handoff/manifest.txt`` and ``build/tme_w6/handoff/manifest.txt``
   :header-rows: 1
   :widths: 40 12 48

   * - file
     - bytes
     - SHA-256
   * - ``build/tme/views/tme_slow.lib``
     - 441,715
     - ``8f4d802683c5e983a56188097abe4d46fd1cad34d9bf21d47e04235b354e2c4c``
   * - ``build/tme/views/tme_typ.lib``
     - 441,261
     - ``31e4654fb89217a1f601e586b7b29200c7fcbe9e1531a5a26f1fe0aa112a27ad``
   * - ``build/tme/views/tme_fast.lib``
     - 441,048
     - ``57307a64d9c55ac481054a56a5789a54d8562e4729e086fb4f3ba4ea04c43680``
   * - ``build/tme/raise/round2/views/tme_slow.lib``
     - 441,721
     - ``85ecb563562e051c0353d26da5cdb1edeccd630c463a3bc6ceefe3bb3f88ad9d``
   * - ``build/tme/raise/round2/views/tme_typ.lib``
     - 441,270
     - ``6572322c718cf713f1bd6524e4a6941b3970bd50e15c1902d3077178f6bf0858``
   * - ``build/tme/raise/round2/views/tme_fast.lib``
     - 441,055
     - ``af7ee449e819bfb6632604c41aa794ca47960fa21762bd80c97ce67d19413e85``
   * - ``build/tme_w6/views/tme_w6_slow.lib``
     - 441,656
     - ``56668d6a2362a35b970c9dc9b504c2d3290b7e8abc1929f7b4effb20005ee8ee``
   * - ``build/tme_w6/views/tme_w6_typ.lib``
     - 441,437
     - ``371784d7a5bfb619ca2d593ed1161adc87ba1997bc800e9634223bc181e06542``
   * - ``build/tme_w6/views/tme_w6_fast.lib``
     - 441,120
     - ``68b7dce9a7e18605113c3bd2189edd62e770f1cb3cac1ecd3c06142dafa46a8b``

Top read
--------

After both branches had ended, the clone ran the top read of each database on its own builds, three side by side,
each about 2 minutes::

  TOP_READ_DIR=... bash scripts/top_read.sh build/tme/views tme 1300 build/tme
  TOP_READ_DIR=... bash scripts/top_read.sh build/tme/raise/round2/views tme 1250 build/tme/raise/round2
  TOP_READ_DIR=... TOP_READ_LIMITS=signoff/tme_w6.limits.toml bash scripts/top_read.sh build/tme_w6/views tme_w6 1300 build/tme_w6

All three ended with TOP READ PASS, every supply, clean-read, pin, placement and SDC line passing, no interface more
than 5 ps more optimistic at the top than in the block at any corner, and no row open. The comparison tables equal
those of run top-read-2 row for row, and that record takes the pessimistic rows apart. From the base::

  PASS top against block SS: no interface more than 5 ps optimistic
  NOTE top against block SS: 5 to 25 ps pessimistic on hdr/setup match/setup exc/setup reset/setup
  TOP READ PASS: tme from build/tme/views

The bad inputs ran on the same builds. ``top_read-bad-nominal``, with release 1.1's views of each database and the
reference arrivals of release 1.2's, failed the supply check and the hdr and exc input setup rows on all three
databases, and ``top_read-bad-supply``, ``liberty_read-bad``, ``liberty_views-bad`` and ``output_startpoints`` (no
SRAM reaches an output) passed on the base::

  TOP READ FAIL: tme from /var/cache/tme-rel11/tme/views, 2 groups of checks failed
  top_read-bad-nominal: passed, the supply check and the hdr and exc input setup rows failed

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
     - 175 s, 22 s, 135 s
     - 189 s, 23 s, 160 s
     - 2.1 GB
   * - placement, clock tree
     - 546 s, 387 s
     - 582 s, 450 s
     - 3.4 GB
   * - route (side by side)
     - 3,289 s
     - 3,615 s
     - 20.7 GB, 20.7 GB
   * - extraction, ECO stage
     - 59 s, 947 s
     - 72 s, 1,115 s
     - 21.5 GB, 22.4 GB
   * - finish, GDS, three views sessions
     - 568 s, 27 s, 89 to 97 s each
     - 668 s, 28 s, 108 to 116 s each
     - 5.9 GB
   * - three liberty steps (side by side)
     - 510 to 523 s each
     - 440 to 623 s each
     - 2.7 GB, 3.1 GB
   * - raise round 1, round 2, views sessions, liberty steps
     - 1,744 s, 1,455 s, 67 to 80 s each, 350 to 436 s each
     -
     - 21.5 GB, 21.6 GB

The liberty steps added about 9 minutes to each database's path to its sign-off and to the raise's, and ran beside
round 1 of the raise and the derivative's ECO stage. The same watcher as in release-1.1 held nothing, because memory
available never fell below 2.5 GB with two heavy flow stages running. The machine kept its 40 GB swap file. Memory in
use peaked at 44.7 GB of 47 GB at 14:39, with round 1 of the raise (19.8 GB), the base's sign-off (13.5 GB), its
timing sessions and the derivative's liberty steps running, and at most 2.3 GB went to swap. No process was killed.
The largest process was the derivative's ECO stage at 22.4 GB.

Not checked
-----------

No GDS of slices placed side by side was checked for DRC, and the top read used one slice without a clock tree or
neighbours. The views do not model the shift mode and carry no power data. The SRAM timing and power rest on
typical-only models with a 10% derate and are estimates.

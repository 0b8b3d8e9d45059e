release-1: release 1.0, one make signoff from a clean clone of 9481639
======================================================================

Release 1.0 is commit 9481639. ``make signoff`` ran once in a fresh clone of it, with ``build`` a link to an empty
cache folder. 9481639 holds the locked outline goal (die area at most 63,500 um2), the typical Liberty views, ``make
handoff`` and round 1's own sign-off target. It is the first whole run with the write-back proof in the own checks and
the die-area goal in both sign-offs. The run shared the machine with the sign-off of round 1 (run signoff-round1)
during synthesis and placement, and with a CI run during detailed routing. It ended::

   signoff: flow: exit status 0
   signoff: signoff_tme: exit status 0
   signoff: own_checks: exit status 0
   signoff: raise_checks: exit status 0
   signoff: signoff_tme_raise: exit status 0
   signoff: every part passed

``/usr/bin/time`` gave 4:11:25 (15,085 s) of wall-clock time and a largest process of 21.4 GB (ECO round 1 of the
raise).

Sign-off
--------

Neither run had --record, so the record check compared the figures with ``runs/signoff.csv``::

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS tme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  frozen       5 of 5 items passed, 475 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS tme_raise: 30 passed; not applicable: antenna, rebuilt, levels, faults

The goals check of each run passed the die area (``63422 (at most 63500)``) and the bench goals, and the raise's
passed the period (``1.25 (at most 1.25)``). Every figure of both reports equals signoff-7's except the RTL
simulation time (4.0 s against 3.8 s on the base). So setup is +30.5 ps at SS at 1.30 ns and +29.4 ps at 1.25 ns,
hold +6.9 ps, power 119.5 mW and 122.0 mW on the workload, static drop 2.05% and 2.08%, clock skew 62.3 ps, and the
die 305.856 x 207.36 um at 47.2% utilization.

Both sign-offs judged the mutant draw as signoff-7 did: 26 of 30 caught, with survivors 10, 11, 16 and 19, and 20
of 20 in control. The CI run that shared the machine (91f6d1c, same draw) caught mutant 10 and counted 27 of 30.
Its verdict depends on the time limit of the sign-off's proofs, so on the load of the machine.

Own checks
----------

Of the base::

   XCHECK PASS
   GATING PASS
   PROOF PASS
   SCAN SHIFT PASS
   PASS slvt: share 0.59% is within the limit of 32.00%
   IDLE POWER PASS: ratio 4.85% is within 15.00%
   own_checks: all passed

Of the raise::

   PASS slvt: share 0.61% is within the limit of 32.00%
   IDLE POWER PASS: ratio 4.81% is within 15.00%
   raise_checks: all passed

The clock report of the base's final database equals signoff-7's line for line (337.0 to 407.2 ps of insertion
delay at SS over the 14,364 registers of core_clk).

Time
----

.. list-table::
   :header-rows: 1

   * - part
     - time
     - largest process
   * - synthesis, floorplan, power grid, placement, floorplan check
     - 19 minutes
     - 3.1 GB
   * - clock tree
     - 8 minutes
     - 2.1 GB
   * - global and detailed route
     - 61 minutes
     - 20.7 GB
   * - extraction and ECO stage
     - 20 minutes
     - 21.2 GB
   * - finish, GDS and the three Liberty views
     - 14 minutes
     - 5.4 GB
   * - base's sign-off, then its own checks
     - 54 minutes, then 62 (45 of them in the idle power check, beside the raise's sign-off)
     - not measured apart
   * - raise rounds 1 and 2 beside the base's sign-off, then GDS and views
     - 38 and 34 minutes, then 3
     - 21.4 GB
   * - raise's sign-off beside its own checks (44 minutes)
     - 57 minutes
     - not measured apart

Hand-off views
--------------

``make handoff`` wrote ``build/handoff/manifest.txt``::

   base     186855904  3a2202ce5331d1ada8fff25902b72005c8def0b6f5b173dd96b16f6db410a229  build/tme/final.gds
   base     182715741  6732b22c19106842fa941d0b2d3c6ab5f385855f38fb67051d15bbdfd4cb20e4  build/tme/final.def
   base         84437  e0754143ffee329f7b1952f85eb380cf349d221274e22694b618c09d7e117f5c  build/tme/views/tme.lef
   base        407571  e21c7d166fd9c9d86866224636a72b8bd08c4ab615b8ff24a38f33f49ef0484e  build/tme/views/tme_slow.lib
   base        407074  1e1ed4d95a778043233556114c9b47f59baed723da6a9131def09e60dbf183c9  build/tme/views/tme_typ.lib
   base        406783  0ba6d3456f78365fc5dd3bf8492e47c43523863207be05a59665822488cd9974  build/tme/views/tme_fast.lib
   base      10969972  3b9df0ac630bf12435220dc6bfc5b1373ada27e71b16092951d15d47737fb473  build/tme/views/tme.v
   base        197869  658f210ab3fa18e5da26770e1c8c72d74b80829009a053d153be987fd5020f76  build/tme/views/tme.sdc
   base     184112382  d1cce42a9ad04797e949ec71916291f9f371c3df6fff7d7d989d6608705939b9  build/tme/final_slow.spef
   base     184112382  a68d6b65c02d8b116df60ae834ac37e8f8cb260028bb203d30a796346d8e26ee  build/tme/final_fast.spef
   raise    186860272  fb597e94863e6930b7852592899d29b4759b6a4d24c5955645a822d3972fde6a  build/tme/raise/round2/final.gds
   raise    182711973  70a1604183abd45684b109d131b14d26f8c07b1b060d9d5575b755d7b94fcad0  build/tme/raise/round2/final.def
   raise        84437  e0754143ffee329f7b1952f85eb380cf349d221274e22694b618c09d7e117f5c  build/tme/raise/round2/views/tme.lef
   raise       407580  daacb13323b80199ee95a6183b1a10f984adff9791aa21a4373cd54d3705eebd  build/tme/raise/round2/views/tme_slow.lib
   raise       407081  c47fb8bbf8bfb10a98230b6aaf31a3b0a7446773c650a81e323a5bff4590bf64  build/tme/raise/round2/views/tme_typ.lib
   raise       406789  868bbe6fa30ef3176b40f76098681eba5a2bba26329ef5b10775e9bef0cd79cc  build/tme/raise/round2/views/tme_fast.lib
   raise     10970067  66268e620632c0513c6a24999f255ae032db97bc83ba81cf36efda6340a8481b  build/tme/raise/round2/views/tme.v
   raise       194749  1f9a1df4ca96adc37395562177f6ea4e8c7e47a981eaaa692d23d53a4d6629a8  build/tme/raise/round2/views/tme.sdc
   raise    184110122  dc6c13f3d28bb3188d9698dc2b9d43d3944afcd2d29c008a7db1d82b3123a7c2  build/tme/raise/round2/final_slow.spef
   raise    184110122  d144730078fb3c1ed5a30a04c97466a776f456839d388bb79bc956de301fa26e  build/tme/raise/round2/final_fast.spef

Each file was compared with the working build, whose databases come from the same flow and whose typical views and
SDC views were written with the scripts of 9481639. The two databases share one LEF, as the frozen outline and pins
require.

.. list-table::
   :header-rows: 1

   * - files
     - compared with the working build
   * - DEF (base, round 1, round 2), netlists, LEF, Liberty at SS, TT and FF, SDC
     - equal byte for byte
   * - SPEF, both corners of both databases
     - equal except the ``*DATE`` line, which is why their digests differ
   * - GDS of the base and of round 2
     - equal with the time stamps of the library and structure records cleared (``scripts/gds_digest.py``:
       19,828,058 and 19,828,278 records), so only their digests in the manifest differ between builds

Not checked here
----------------

No view was read by a tool of the next level up: the LEF and Liberty views were not loaded into a top-level floorplan
or timing run, and the GDS of slices placed side by side was not checked for DRC. The scan shift simulation and the
clock report ran on the base only.

top-read-2: derated Liberty views read by a top-level run
=========================================================

Run top-read-1 showed that the Liberty views of ``write_timing_model`` declare VDD and VSS as signal inputs and time
their checks at nominal delay, so that the slice's inputs looked up to 75 ps better at a top than in its sign-off.
Commit 664b23c adds the liberty step (``flow/liberty_views.tcl`` and ``scripts/liberty_views.py``), which rewrites
each Liberty view after the views session, and changes the top read to the procedure of Integration of the
tag-matching slice. Run top-read-2 ran both on the three databases of release-1.1 (``/var/cache/tme-rel11``): the
base at core_clk 1.30 ns, the raise at 1.25 ns and tme_w6 at 1.30 ns. It is a run ahead of the release, on release
1.1's layouts, and not the release's own top read.

Commands
--------

Each corner of each database ran the liberty step in an OpenROAD session of its own, nine side by side on 4 threads
each, as ``make views`` runs it::

  env VIEW_CORNER=slow LIBERTY_DATABASE=$R/tme LIBERTY_PERIOD_PS=1300 LIBERTY_SDC=$R/tme/views/tme.sdc \
    LIBERTY_FIGURES=.../tme_slow.figures openroad -no_init -exit flow/liberty_views.tcl
  python3 scripts/liberty_views.py $R/tme/views/tme_slow.lib .../tme_slow.figures .../views/tme_slow.lib \
    --summary .../tme_slow.summary
  TOP_READ_DIR=... bash scripts/top_read.sh .../base/views tme 1300 $R/tme
  TOP_READ_DIR=... bash scripts/top_read.sh .../raise/views tme 1250 $R/tme/raise/round2
  TOP_READ_DIR=... TOP_READ_LIMITS=signoff/tme_w6.limits.toml bash scripts/top_read.sh .../w6/views tme_w6 1300 $R/tme_w6

where ``$R/tme/views/tme_slow.lib`` is release 1.1's view, which ``write_timing_model`` wrote. The views folders
hold release 1.1's LEF, netlist and SDC beside the new Liberty views. A liberty session took 862 to 914 s with nine
side by side, and 544 s with four, in 2.7 GB (3.1 GB for tme_w6). A top read took about 4 minutes.

The liberty step
----------------

Every view passed the step's own check, which holds the nominal margins to the constraints that
``write_timing_model`` wrote::

  PASS nominal margins: 1026 view constraints equal to 0.01 ps
  liberty_views: 1028 constraints derated, 2 added
  liberty_views: VDD and VSS are power and ground pins at 0.63 V, 532 pin and bus groups name them

The two added constraints are the fall constraints of core_rst_n and host_rst_n. The SRAM derate combines with the
global one as the step reports on one read arc, which is 1.1000 times its nominal delay and not 1.155 times::

  sram_arc u_context.u_table.g_256x64.u_macro/rd_out[63] late 239.80 nominal 218.00 ratio 1.1000

The derate alone moves the worst header constraint, hdr_data[107] falling at SS on the base, from 326.46 ps to
369.50 ps, which is the 43.0 ps that run top-read-1 found by hand. The reference registers and their arrivals from
the slice's clock pin, and the guard bands, are those of the summaries. The raise has the guard bands of the base.

.. list-table:: Reference arrivals from the slice's clock pin, early and late (ps)
   :header-rows: 1

   * - database
     - core_clk SS
     - core_clk TT
     - core_clk FF
     - host_clk SS
     - host_clk TT
     - host_clk FF
   * - base
     - 283.2, 329.9
     - 217.3, 252.1
     - 181.7, 210.0
     - 61.1, 76.1
     - 47.4, 57.9
     - 40.1, 48.3
   * - raise
     - 282.3, 330.8
     - 215.9, 251.9
     - 180.5, 209.2
     - 61.1, 76.1
     - 47.4, 57.9
     - 40.1, 48.3
   * - tme_w6
     - 299.5, 350.9
     - 231.8, 270.0
     - 195.7, 226.9
     - 67.4, 84.2
     - 53.3, 65.6
     - 46.3, 56.2

With the sign-off's drivers in place the same registers arrive at 310.1 and 360.1 ps on core_clk at SS on the base,
the figures that run top-read-1 took from the sign-off. The difference is the clock port's driver.

.. list-table:: Guard bands, setup and hold, SS, TT and FF (ps)
   :header-rows: 1

   * - interface
     - base and raise, setup
     - base and raise, hold
     - tme_w6, setup
     - tme_w6, hold
   * - hdr
     - 13.9, 8.0, 4.4
     - 0.3, 0.8, 0.6
     - 12.9, 7.2, 4.1
     - 0.9, 0.9, 0.7
   * - post
     - 13.6, 7.5, 4.7
     - 0.0, 0.0, 0.3
     - 15.9, 8.5, 5.1
     - 0.0, 0.0, 0.2
   * - match
     - 10.7, 5.4, 3.0
     - 0.0, 0.0, 0.1
     - 14.8, 8.0, 4.5
     - 0.0, 0.0, 0.0
   * - exc
     - 8.6, 4.7, 2.9
     - 0.0, 0.6, 0.5
     - 13.0, 7.1, 4.2
     - 0.0, 0.0, 0.0
   * - scan
     - 10.9, 6.6, 4.1
     - 0.0, 0.0, 0.0
     - 12.7, 7.4, 4.5
     - 0.0, 0.0, 0.0
   * - reset
     - 10.0, 5.0, 3.1
     - none
     - 8.5, 4.7, 3.0
     - none

Rebuild of the views through make
---------------------------------

``make views raise_views`` and ``make -f flow/w6/tme_w6.mk views`` then ran at 664b23c on copies of the three
databases of release-1.1, with ``-o`` on each final database so that no earlier stage could run again. Each
database's three views sessions of ``write_timing_model`` and its three liberty steps ran, and the nine Liberty views
equal byte for byte those above. The SDC views of all three databases and the LEF and netlist views that the
sessions write (all three for the raise, which writes them in its slow session) equal release 1.1's byte for byte,
so the liberty step changes nothing that the views session writes. A liberty step took 477 to 687 s in this run, in
2.7 to 3.1 GB. At 664b23c make deleted the ``write_timing_model`` views of the typical and fast corners as
intermediate files after the run; d0aa357 keeps them.

Supplies and clean read
-----------------------

All nine views pass the supply check and are read by OpenSTA and by Yosys ``read_liberty -lib`` without an error or
a warning. From the base's ``top_read.sh``::

  PASS liberty slow supply VSS: pg_pin of type primary_ground on voltage VSS of 0.0 V, nominal 0.63 V, LEF USE GROUND
  PASS liberty slow supply VDD: pg_pin of type primary_power on voltage VDD of 0.63 V, nominal 0.63 V, LEF USE POWER
  PASS liberty slow supply related pins: 532 signal pins and buses name related_power_pin VDD and related_ground_pin VSS
  PASS liberty read tme_slow sta: cell count 1, no warning
  PASS liberty read tme_slow yosys: cell count 1, no warning
  (the same lines for typ and fast)

The pins, the placement in ASAP7 rows and the SDC view give the lines of run top-read-1.

Port timing
-----------

The top reads the slice's Liberty view of one corner, applies the SDC view's global derates (0.95 early and 1.05
late) to the view's nominal clock-to-output arcs, drives every data input with BUFx4_ASAP7_75t_R and leaves the
clock ports undriven. Each port delay of the SDC view loses its ``-reference_pin`` and is shifted by the reference
arrival of its clock: the late arrival is added to maximum input delays and taken from maximum output delays, and the
early arrival likewise for minimum delays. The block side is that of top-read-1. The comparison fails when the top is
more than 5 ps more optimistic than the block, lists rows 5 to 25 ps more pessimistic, and lists more than 25 ps of
pessimism as open.

.. rubric:: Base, core_clk 1.30 ns (database of release-1.1)

=========  ======  ======  ===========  ===========  ===========
interface  corner  check   top (ps)     block (ps)   top - block
=========  ======  ======  ===========  ===========  ===========
hdr        SS      setup   26.2         31.4         -5.2       
hdr        SS      hold    45.2         46.8         -1.6       
post       SS      setup   478.7        483.1        -4.4       
post       SS      hold    31.9         33.6         -1.7       
match      SS      setup   99.8         106.8        -7.0       
match      SS      hold    49.0         49.1         -0.1       
exc        SS      setup   66.0         72.4         -6.4       
exc        SS      hold    54.8         52.2         +2.6       
scan       SS      setup   322.2        324.4        -2.2       
scan       SS      hold    8.0          8.2          -0.2       
reset      SS      setup   1140.0       1157.3       -17.3      
hdr        TT      setup   213.7        216.4        -2.7       
hdr        TT      hold    21.4         23.0         -1.6       
post       TT      setup   583.6        585.7        -2.1       
post       TT      hold    16.9         18.6         -1.7       
match      TT      setup   233.6        237.5        -3.9       
match      TT      hold    38.2         36.4         +1.8       
exc        TT      setup   192.2        196.1        -3.9       
exc        TT      hold    41.8         39.2         +2.6       
scan       TT      setup   389.4        390.7        -1.3       
scan       TT      hold    13.4         13.7         -0.3       
reset      TT      setup   1175.4       1187.6       -12.2      
hdr        FF      setup   304.8        307.4        -2.6       
hdr        FF      hold    9.0          10.4         -1.4       
post       FF      setup   642.3        643.5        -1.2       
post       FF      hold    6.0          7.5          -1.5       
match      FF      setup   298.8        302.1        -3.3       
match      FF      hold    26.4         24.5         +1.9       
exc        FF      setup   250.0        253.4        -3.4       
exc        FF      hold    34.0         31.7         +2.3       
scan       FF      setup   422.3        423.3        -1.0       
scan       FF      hold    10.6         11.4         -0.8       
reset      FF      setup   1195.3       1205.1       -9.8       
=========  ======  ======  ===========  ===========  ===========

.. rubric:: Raise, core_clk 1.25 ns (database of release-1.1)

=========  ======  ======  ===========  ===========  ===========
interface  corner  check   top (ps)     block (ps)   top - block
=========  ======  ======  ===========  ===========  ===========
hdr        SS      setup   37.0         42.7         -5.7       
hdr        SS      hold    39.9         40.3         -0.4       
post       SS      setup   478.7        483.1        -4.4       
post       SS      hold    31.9         33.6         -1.7       
match      SS      setup   75.7         82.8         -7.1       
match      SS      hold    48.1         48.2         -0.1       
exc        SS      setup   42.6         48.9         -6.3       
exc        SS      hold    53.9         51.3         +2.6       
scan       SS      setup   296.3        298.5        -2.2       
scan       SS      hold    7.1          7.3          -0.2       
reset      SS      setup   1090.0       1107.3       -17.3      
hdr        TT      setup   210.3        218.3        -8.0       
hdr        TT      hold    18.5         19.5         -1.0       
post       TT      setup   583.6        585.7        -2.1       
post       TT      hold    16.9         18.6         -1.7       
match      TT      setup   208.8        212.7        -3.9       
match      TT      hold    36.8         35.1         +1.7       
exc        TT      setup   169.9        173.8        -3.9       
exc        TT      hold    40.4         37.8         +2.6       
scan       TT      setup   364.1        365.5        -1.4       
scan       TT      hold    12.0         12.3         -0.3       
reset      TT      setup   1125.4       1137.6       -12.2      
hdr        FF      setup   285.2        290.3        -5.1       
hdr        FF      hold    7.8          9.2          -1.4       
post       FF      setup   642.3        643.5        -1.2       
post       FF      hold    6.0          7.5          -1.5       
match      FF      setup   274.6        277.8        -3.2       
match      FF      hold    25.2         23.3         +1.9       
exc        FF      setup   228.3        231.7        -3.4       
exc        FF      hold    32.8         30.5         +2.3       
scan       FF      setup   396.5        397.5        -1.0       
scan       FF      hold    9.4          10.2         -0.8       
reset      FF      setup   1145.3       1155.1       -9.8       
=========  ======  ======  ===========  ===========  ===========

.. rubric:: tme_w6, core_clk 1.30 ns (database of release-1.1)

=========  ======  ======  ===========  ===========  ===========
interface  corner  check   top (ps)     block (ps)   top - block
=========  ======  ======  ===========  ===========  ===========
hdr        SS      setup   59.4         64.7         -5.3       
hdr        SS      hold    83.9         79.7         +4.2       
post       SS      setup   391.4        399.6        -8.2       
post       SS      hold    32.3         33.1         -0.8       
match      SS      setup   98.6         99.0         -0.4       
match      SS      hold    38.7         45.1         -6.4       
exc        SS      setup   11.8         13.1         -1.3       
exc        SS      hold    45.2         50.9         -5.7       
scan       SS      setup   337.7        348.5        -10.8      
scan       SS      hold    9.0          10.3         -1.3       
reset      SS      setup   1204.6       1206.1       -1.5       
hdr        TT      setup   230.3        238.9        -8.6       
hdr        TT      hold    45.8         47.5         -1.7       
post       TT      setup   531.9        535.8        -3.9       
post       TT      hold    17.4         18.6         -1.2       
match      TT      setup   222.1        222.8        -0.7       
match      TT      hold    36.6         40.0         -3.4       
exc        TT      setup   144.9        145.7        -0.8       
exc        TT      hold    30.3         33.1         -2.8       
scan       TT      setup   418.1        419.5        -1.4       
scan       TT      hold    16.1         17.4         -1.3       
reset      TT      setup   1230.0       1230.0       +0.0       
hdr        FF      setup   303.6        309.5        -5.9       
hdr        FF      hold    22.1         22.2         -0.1       
post       FF      setup   599.4        601.6        -2.2       
post       FF      hold    6.9          8.0          -1.1       
match      FF      setup   279.4        280.6        -1.2       
match      FF      hold    33.9         30.5         +3.4       
exc        FF      setup   214.2        215.2        -1.0       
exc        FF      hold    20.1         21.2         -1.1       
scan       FF      setup   453.7        454.7        -1.0       
scan       FF      hold    16.8         18.0         -1.2       
reset      FF      setup   1242.7       1242.8       -0.1       
=========  ======  ======  ===========  ===========  ===========

The verdict lines of the base::

  PASS top slack SS: no negative slack
  PASS top against block SS: no interface more than 5 ps optimistic
  NOTE top against block SS: 5 to 25 ps pessimistic on hdr/setup match/setup exc/setup reset/setup
  PASS top against block TT: no interface more than 5 ps optimistic
  NOTE top against block TT: 5 to 25 ps pessimistic on reset/setup
  PASS top against block FF: no interface more than 5 ps optimistic
  NOTE top against block FF: 5 to 25 ps pessimistic on reset/setup
  TOP READ PASS: tme from /var/cache/tme-dev/proto/base/views

The raise and tme_w6 end with TOP READ PASS too. The most optimistic row of the three databases is hdr hold at SS on
tme_w6, +4.2 ps, and no row is more than 17.3 ps pessimistic, so no row is open.

Pessimistic rows
----------------

Each row more than 5 ps pessimistic was taken apart on the pin of its worst path. For an input, the surplus is the
interface's guard band less that pin's own amount, from the summary of the liberty step, and the rest is what the
guard band does not explain.

.. list-table:: Rows more than 5 ps pessimistic (ps)
   :header-rows: 1

   * - database, corner, row
     - top - block
     - worst pin
     - band surplus
     - rest, and its cause
   * - base and raise, SS, hdr setup
     - -5.2, -5.7
     - hdr_data[107], hdr_data[106]
     - 5.2 (band 13.9, pin 8.7)
     - 0.0, 0.5
   * - raise, TT and FF, hdr setup
     - -8.0, -5.1
     - hdr_valid
     - 3.5, 1.7
     - 4.5, 3.4, the port driver (below)
   * - tme_w6, SS, TT and FF, hdr setup
     - -5.3, -8.6, -5.9
     - hdr_data[105], hdr_valid
     - 5.2, 3.7, 1.9
     - 0.1, 4.9, 4.0, the port driver
   * - tme_w6, SS, post setup
     - -8.2
     - post_valid
     - 8.2 (band 15.9, pin 7.7)
     - 0.0
   * - base and raise, SS, exc setup
     - -6.4, -6.3
     - exc_ready
     - 0.1
     - 6.3, 6.2, the port driver
   * - tme_w6, SS, match hold and exc hold
     - -6.4, -5.7
     - match_ready, exc_ready
     - 7.5, 6.1 (band 0, pins -7.5 and -6.1)
     - -1.1, -0.4
   * - base, raise, SS, TT, FF, reset setup
     - -17.3, -12.2, -9.8
     - core_rst_n
     - 0.1, 0.0, 0.2
     - 17.2, 12.2, 9.6, the port driver
   * - base and raise, SS, match setup
     - -7.0, -7.1
     - match_valid (output)
     - none
     - the clock-to-output table at 5 fF
   * - tme_w6, SS, scan setup
     - -10.8
     - scan_out[8] (output)
     - none
     - the clock-to-output table at 5 fF, not taken apart

The guard band is one figure for every pin of an interface, so a pin whose own driver effect is smaller than the
interface's largest is pessimistic by the difference. On the hold rows of tme_w6 the pin's own amount is negative:
the driver's slew slows the data more than the clock, the band stays at 0 and the view is pessimistic by that
amount. The port driver is the remainder on inputs with a large pin capacitance: at the top, BUFx4_ASAP7_75t_R drives
the view's pin capacitance as one lumped load (29.0 fF on core_rst_n, 13.9 fF on exc_ready, in the slow view of the
base), while in the block it drives the routed port net, whose resistance shields part of that load. The output rows
come from the view's clock-to-output table. For match_valid at SS on the base, run top-read-1 found the view's arc
at 5 fF 6.6 ps longer than the block's nominal path, which the top's late derate makes 7.0 ps.

Bad inputs
----------

``make -f scripts/checks.mk top_read-bad-nominal`` times release 1.1's views of each database with the reference
arrivals of the new views of the same database and requires the supply check and the hdr and exc input setup rows
at SS to fail by name. It passed on all three. On the base the old views are 51.8 ps optimistic on hdr setup, 34.3 ps
on exc setup and 185.0 ps on the reset at SS::

  FAIL liberty slow supply VDD: a signal pin of direction input and no pg_pin, LEF USE POWER
  FAIL top against block SS: more than 5 ps optimistic on hdr/setup hdr/hold post/setup match/hold exc/setup exc/hold scan/hold reset/setup
  TOP READ FAIL: tme from /var/cache/tme-rel11/tme/views, 2 groups of checks failed
  top_read-bad-nominal: passed, the supply check and the hdr and exc input setup rows failed

``top_read-bad-supply`` edits copies of the base's new views (all supply groups put back to signal pins, the pg_pin
groups removed, VDD mapped to 0.70 V at SS, and the related power pin removed from hdr_data[5]) and requires the
supply check to fail on each by name. ``liberty_read-bad`` requires each tool of the clean read to fail on a view
with an undefined bus type, an arc from an undefined pin and a pin without direction. ``liberty_views-bad`` moves one
constraint of a nominal view by 1 ps and requires the liberty step to refuse it. All passed::

  FAIL liberty slow supply VSS: absent, LEF USE GROUND
  FAIL liberty slow supply VDD: pg_pin of type primary_power on voltage VDD of 0.70 V against 0.63 V, nominal 0.63 V, LEF USE POWER
  FAIL liberty slow supply related pins: 532 signal pins and buses, 1 without related_power_pin VDD: hdr_data[5]
  FAIL nominal margins: 1026 view constraints, 1 differ: hdr_data[107] setup rise: view 294.52075, timed 293.52077

What was not checked
--------------------

This run is on release 1.1's databases and not on a release build. The DEF, SPEF and GDS were not read by the top,
and neither was a mirrored slice or the shift mode. The views carry no power data. ``make -f scripts/checks.mk
output_startpoints`` found no path from an SRAM to an output on the base, the raise and tme_w6, at SS only (17, 17
and 21 SRAMs, 0 paths), and ``output_startpoints-bad`` shows it failing with the scan flops in place of the SRAMs. The output rows were taken apart only on match_valid, and the
port driver's share only as the remainder. The reset rows compare the top's bound with the block's, which ends at the
reset bypass gate (``_085143_/A`` on the base), and the remainder there was not taken apart further.

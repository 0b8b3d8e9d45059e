top-read-1: the hand-off views read by a top-level run
======================================================

The slice comes to chip integration as views: LEF, Liberty at SS, TT and FF, netlist, SDC, DEF, SPEF and GDS. Run
top-read-1 is the first run that reads them from a top. It covers the three databases that are handed off: the base at
core_clk 1.30 ns and the clock raise at 1.25 ns from the build of release-1, and the six-way derivative tme_w6 at 1.30
ns from the build of signoff-w6-1. The top places one instance of the slice (``u_slice``) and wires every top port
straight to the slice pin of the same name.

The scripts are those of commit 18c6f7d. ``scripts/top_read.sh`` runs three sessions one after the other, each
single-threaded:

#. ``openroad scripts/top_read.tcl`` compares the LEF pins, the Liberty pins of each corner and the netlist's module
   ports bit by bit, with buses expanded, and checks the supply pins against the LEF. It then makes a top floorplan
   in the ASAP7 rows with the platform's tracks, places the slice unrotated (R0) at the first origin on the site grid
   that puts every signal pin on a track of its layer and the slice's rows in step with the top's, inserts the
   platform's taps with the rows under the slice cut, and runs ``check_placement``.
#. The SDC view is held to the period and to the port shares of the locked limits.
#. ``sta scripts/top_read_timing.tcl`` times the ports at SS, TT and FF, each corner in a session of its own, once at
   the top on the Liberty view of that corner alone and once on the block from its final netlist, SPEF and SDC view.
   The interfaces are the port groups hdr, post, match, exc, scan (scan_in and scan_out) and reset (core_rst_n and
   host_rst_n). scan_en and test_mode are held at 0 by case analysis and have no path.

Commands
--------

The runs used the release and derivative builds directly::

  bash scripts/top_read.sh /var/cache/tme-release-1/tme/views tme 1300 \
    /var/cache/tme-release-1/tme /var/cache/tme-release-1/signoff/tme/report.json
  TOP_READ_DIR=build/checks/top_read/tme_raise bash scripts/top_read.sh \
    /var/cache/tme-release-1/tme/raise/round2/views tme 1250 \
    /var/cache/tme-release-1/tme/raise/round2 /var/cache/tme-release-1/signoff/tme_raise/report.json
  bash scripts/top_read.sh /var/cache/tme-w6-clean/tme_w6/views tme_w6 1300 \
    /var/cache/tme-w6-clean/tme_w6 /var/cache/tme-w6-clean/signoff/tme_w6/report.json
  make -f scripts/checks.mk top_read-bad VIEWS=/var/cache/tme-release-1/tme/views DATABASE=/var/cache/tme-release-1/tme

``make -f scripts/checks.mk top_read VIEWS=... TOP=... PERIOD=... DATABASE=... REPORT=...`` runs the same script.
The views of tme_w6 lie in ``tme_w6/views`` of its build, as its ``handoff/manifest.txt`` lists them. Each database
took about 3.5 minutes, of which the block sessions took about one minute per corner.

How the top is timed
--------------------

At the top the slice is a cell of its Liberty view, and the top reads the SDC view on its own ports, which carry the
slice's names. The commands that name cells inside the slice are left out, the SRAM derates among them, and
``-reference_pin`` is dropped. The global derates (0.95 early, 1.05 late) stay and scale the view's delay arcs, as a
top-level run with on-chip variation would. The clocks are propagated, and each clock gets a source latency of minus
the slice's mean register arrival at that corner, taken from the figures ``clock_arrival_*_func_*_ns`` of the
database's sign-off report (335.1, 248.7 and 203.2 ps on core_clk of the base). This places the slice's registers on
the neighbours' clock edge, as Integration of the tag-matching slice, section Clocks, asks. The port delays are given
with ``-source_latency_included``, so they count from the neighbours' edge. Input drivers are BUFx4_ASAP7_75t_R on
every input, clocks included, and the outputs carry 5 fF, as in the sign-off.

The block side reads the platform's cell libraries and the four SRAM libraries of the corner as ``flow/setup.tcl``
does, the netlist view, ``final_slow.spef`` or ``final_fast.spef`` (TT reads the slow file, as the views do), the SDC
view and the sign-off's drivers. Its worst figures agree with the sign-off's reports to within 1 ps: hdr setup at SS
on the base is 31.4 ps here and 30.5 ps in release-1, scan hold 8.2 ps against 7.3 ps, and exc setup at SS on
tme_w6 13.1 ps in both (signoff-w6-1). The 0.9 ps on the base was not investigated.

Pins, supplies and placement
----------------------------

The three databases give the same lines except for their sizes. The base's, from ``pins.log``::

  PASS netlist ports: 526 bits
  PASS liberty slow pins: 526 bits
  FAIL liberty slow supply VSS: a signal pin of direction input and no pg_pin, LEF USE GROUND
  FAIL liberty slow supply VDD: a signal pin of direction input and no pg_pin, LEF USE POWER
  (the same four lines for typ and fast)
  PASS liberty corners: nominal 0.63, 0.70, 0.77 V, latest core_clk insertion 417.96866, 330.79810, 281.99927 ps
  at slow, typ, fast
  PASS lef supplies: VSS and VDD are GROUND and POWER, direction inout, no netlist port
  PASS site multiple: 305.856 um is 5664.0 sites, 207.36 um is 768.0 rows
  PASS site grid: origin at site 200, row 40
  PASS pin tracks: 526 pin shapes, 0 off their tracks
  PASS row rails: the slice's first row (FS) meets a top row of orientation MX
  PASS rows cut: 1632 rows after tapcell, 0 under the slice
  PASS check_placement: passed with the slice and 3706 taps and endcaps
  PASS sdc period: core_clk 1300.0 ps, host_clk 1666.0 ps, expected core_clk 1300
  PASS sdc budgets: 522 maximum port delays, 0 off their share

The raise gives ``sdc period: core_clk 1250.0 ps`` and the same pins. tme_w6 is 338.256 x 226.8 um, which is 6264
sites by 840 rows, with 4028 taps and endcaps in its top. In all three the 526 signal bits agree by name and
direction between the LEF, the three Liberty views and the netlist, and the slice at site 200, row 40 of the top
(12.96 um, 12.96 um) puts every M4 and M5 pin on a track. The site is 54 nm and the M4 and M5 tracks 48 nm, so only
every eighth site column serves for the pins, and the die margin of 2.16 um is a whole number of row heights and of
M4 tracks.

The supply check fails in all nine Liberty views. The LEF has VDD (USE POWER) and VSS (USE GROUND), both INOUT on M9,
and the netlist has no supply port. Each Liberty view instead declares ``pin("VDD")`` and ``pin("VSS")`` with
``direction : input`` and ``capacitance : 0.0000``, and has no ``pg_pin`` and no ``voltage_map``. A tool that reads
the view therefore sees two signal inputs that the top netlist leaves open, and no supply. OpenSTA times the top
without complaint, because the two pins have no arcs. ``write_timing_model`` writes the supplies of the block this
way. The flow was not changed.

Port timing
-----------

No interface has negative slack at the top at any corner of the three databases, but the top and the block differ
by more than 5 ps on almost every interface, so check 3 fails. The block figures are the sign-off's.

.. rubric:: Base, core_clk 1.30 ns (build of release-1)

=========  ======  ======  ===========  ===========  ===========
interface  corner  check   top (ps)     block (ps)   top - block
=========  ======  ======  ===========  ===========  ===========
hdr        SS      setup   106.7        31.4         +75.3
hdr        SS      hold    85.0         46.8         +38.2
hdr        TT      setup   275.9        216.4        +59.5
hdr        TT      hold    48.0         23.0         +25.0
hdr        FF      setup   355.5        307.4        +48.1
hdr        FF      hold    29.3         10.4         +18.9
post       SS      setup   511.4        483.1        +28.3
post       SS      hold    51.8         33.6         +18.2
post       TT      setup   606.6        585.7        +20.9
post       TT      hold    29.9         18.6         +11.3
post       FF      setup   660.2        643.5        +16.7
post       FF      hold    15.9         7.5          +8.4
match      SS      setup   73.3         106.8        -33.5
match      SS      hold    89.5         49.1         +40.4
match      TT      setup   212.1        237.5        -25.4
match      TT      hold    65.1         36.4         +28.7
match      FF      setup   291.5        302.1        -10.6
match      FF      hold    46.9         24.5         +22.4
exc        SS      setup   130.2        72.4         +57.8
exc        SS      hold    94.3         52.2         +42.1
exc        TT      setup   242.4        196.1        +46.3
exc        TT      hold    68.3         39.2         +29.1
exc        FF      setup   292.4        253.4        +39.0
exc        FF      hold    48.9         31.7         +17.2
scan       SS      setup   301.7        324.4        -22.7
scan       SS      hold    47.2         8.2          +39.0
scan       TT      setup   365.8        390.7        -24.9
scan       TT      hold    39.3         13.7         +25.6
scan       FF      setup   401.4        423.3        -21.9
scan       FF      hold    32.0         11.4         +20.6
reset      SS      setup   1342.3       1157.3       +185.0
reset      SS      hold    none         none         no path
reset      TT      setup   1334.0       1187.6       +146.4
reset      TT      hold    none         none         no path
reset      FF      setup   1328.8       1205.1       +123.7
reset      FF      hold    none         none         no path
=========  ======  ======  ===========  ===========  ===========

.. rubric:: Raise, core_clk 1.25 ns (build of release-1)

=========  ======  ======  ===========  ===========  ===========
interface  corner  check   top (ps)     block (ps)   top - block
=========  ======  ======  ===========  ===========  ===========
hdr        SS      setup   117.0        42.7         +74.3
hdr        SS      hold    80.4         40.3         +40.1
hdr        TT      setup   270.3        218.3        +52.0
hdr        TT      hold    46.4         19.5         +26.9
hdr        FF      setup   334.6        290.3        +44.3
hdr        FF      hold    29.3         9.2          +20.1
post       SS      setup   511.4        483.1        +28.3
post       SS      hold    51.8         33.6         +18.2
post       TT      setup   606.6        585.7        +20.9
post       TT      hold    29.9         18.6         +11.3
post       FF      setup   660.2        643.5        +16.7
post       FF      hold    15.9         7.5          +8.4
match      SS      setup   48.3         82.8         -34.5
match      SS      hold    89.5         48.2         +41.3
match      TT      setup   187.1        212.7        -25.6
match      TT      hold    65.1         35.1         +30.0
match      FF      setup   266.5        277.8        -11.3
match      FF      hold    46.9         23.3         +23.6
exc        SS      setup   107.7        48.9         +58.8
exc        SS      hold    94.3         51.3         +43.0
exc        TT      setup   219.9        173.8        +46.1
exc        TT      hold    68.3         37.8         +30.5
exc        FF      setup   269.9        231.7        +38.2
exc        FF      hold    48.9         30.5         +18.4
scan       SS      setup   276.7        298.5        -21.8
scan       SS      hold    47.2         7.3          +39.9
scan       TT      setup   340.8        365.5        -24.7
scan       TT      hold    39.3         12.3         +27.0
scan       FF      setup   376.4        397.5        -21.1
scan       FF      hold    32.0         10.2         +21.8
reset      SS      setup   1292.3       1107.3       +185.0
reset      SS      hold    none         none         no path
reset      TT      setup   1284.0       1137.6       +146.4
reset      TT      hold    none         none         no path
reset      FF      setup   1278.8       1155.1       +123.7
reset      FF      hold    none         none         no path
=========  ======  ======  ===========  ===========  ===========

.. rubric:: tme_w6, core_clk 1.30 ns (build of signoff-w6-1)

=========  ======  ======  ===========  ===========  ===========
interface  corner  check   top (ps)     block (ps)   top - block
=========  ======  ======  ===========  ===========  ===========
hdr        SS      setup   136.8        64.7         +72.1
hdr        SS      hold    137.3        79.7         +57.6
hdr        TT      setup   289.5        238.9        +50.6
hdr        TT      hold    83.4         47.5         +35.9
hdr        FF      setup   355.9        309.5        +46.4
hdr        FF      hold    48.8         22.2         +26.6
post       SS      setup   432.9        399.6        +33.3
post       SS      hold    52.2         33.1         +19.1
post       TT      setup   560.7        535.8        +24.9
post       TT      hold    30.3         18.6         +11.7
post       FF      setup   621.9        601.6        +20.3
post       FF      hold    16.4         8.0          +8.4
match      SS      setup   168.9        99.0         +69.9
match      SS      hold    88.2         45.1         +43.1
match      TT      setup   276.1        222.8        +53.3
match      TT      hold    55.0         40.0         +15.0
match      FF      setup   326.4        280.6        +45.8
match      FF      hold    34.2         30.5         +3.7
exc        SS      setup   81.2         13.1         +68.1
exc        SS      hold    96.0         50.9         +45.1
exc        TT      setup   198.6        145.7        +52.9
exc        TT      hold    63.9         33.1         +30.8
exc        FF      setup   260.8        215.2        +45.6
exc        FF      hold    43.4         21.2         +22.2
scan       SS      setup   315.7        348.5        -32.8
scan       SS      hold    60.6         10.3         +50.3
scan       TT      setup   397.4        419.5        -22.1
scan       TT      hold    50.9         17.4         +33.5
scan       FF      setup   432.5        454.7        -22.2
scan       FF      hold    40.2         18.0         +22.2
reset      SS      setup   1334.6       1206.1       +128.5
reset      SS      hold    none         none         no path
reset      TT      setup   1326.9       1230.0       +96.9
reset      TT      hold    none         none         no path
reset      FF      setup   1322.2       1242.8       +79.4
reset      FF      hold    none         none         no path
=========  ======  ======  ===========  ===========  ===========

The verdict lines of the base, from ``top_read.sh``::

  PASS top slack SS: no negative slack
  FAIL top against block SS: more than 5 ps apart on hdr/setup hdr/hold post/setup post/hold match/setup
  match/hold exc/setup exc/hold scan/setup scan/hold reset/setup
  (the same two lines for TT and FF)
  TOP READ FAIL: tme from /var/cache/tme-release-1/tme/views, 2 groups of checks failed

The raise and tme_w6 end with the same verdict, for the same two groups: the supply pins and the comparison with
the block.

Bad input
---------

``make -f scripts/checks.mk top_read-bad`` copies the views to ``build/checks/top_read_bad/views`` with
``tests/cases/top_read_bad_view.sh``, which renames hdr_valid to hdr_vld and removes scan_en in the slow Liberty view,
and requires the pin check to fail on both::

  top_read_bad_view: renaming hdr_valid to hdr_vld and removing scan_en in build/checks/top_read_bad/views/tme_slow.lib
  FAIL liberty slow pins: 525 bits, missing: hdr_valid, scan_en, not in the LEF: hdr_vld
  top_read-bad: passed, the pin check named the renamed and the removed pin

Why the top and the block differ
--------------------------------

Three causes account for the differences. They were taken apart exactly on the base at SS, on the worst header
path (hdr_data[107] to ``issue_op[86]``, setup), on the header hold path (hdr_data[97]) and on match_valid (setup),
and the other interfaces follow the same pattern without having been taken apart.

*The Liberty views are written at nominal delay.* The block was timed once more under the conditions of the view's
session (no port drivers, ideal input transitions). With the derates set to 1.0 the block's path gives exactly the
view's constraints: for hdr_data[107] falling, data 578.92 ps plus setup 29.51 ps minus the capture clock 281.97 ps
is 326.46 ps, and the view holds 326.46 ps; for hdr_data[97] falling the hold constraint is 211.59 ps in both. With
the sign-off's derates (0.95 early, 1.05 late) the same setup constraint is 607.86 + 29.51 - 267.87 = 369.50 ps, so
the view is 43.0 ps optimistic on this path. The derates are in the SDC that the view's session reads, but
``write_timing_model`` does not apply them. The top keeps the global derates of the SDC view, which scale the view's
clock-to-output arcs, but the setup and hold constraints of a Liberty view are not scaled by them, and the SRAM's
10% derate is lost with the commands that name cells inside the slice. This makes the input setup and hold of every
interface optimistic at the top, by about 5% of the internal data path plus clock insertion, and it is the largest
part of the hdr and exc setup differences (+75.3 and +57.8 ps at SS on the base, +72.1 and +68.1 ps on tme_w6). It
is a property of the views, not of the layout. The fast views do carry fast delays (the corner check passes, and the
FF differences follow the same pattern as SS and TT at a smaller scale), so the trap of a view written with several
corners loaded does not apply.

*The block counts the budgets from a reference register, the top from the mean.* The SDC view gives each port delay
with ``-reference_pin`` on one register clock pin near the mean. The block takes that pin's late arrival for setup
and its early arrival for hold, 360.09 and 310.14 ps on core_clk at SS on the base, while the top places the
registers at the mean of 335.12 ps, as the integration guide asks. The block is therefore 25.0 ps tighter than the
top on input setup and on input hold, and 25.0 ps looser on output setup. On host_clk, whose tree is short, the
spread is a few picoseconds.

*The clock port driver.* The sign-off's BUFx4_ASAP7_75t_R on core_clk drives the port's wire and the first buffer of
the tree, 37.6 ps early and 42.8 ps late at SS, and the mean arrival includes it. At the top the same cell drives the
view's lumped pin capacitance of 16.4 fF in 30.2 ps (31.7 ps with the late derate), so the slice's registers sit 7 to
13 ps before the neighbours' edge.

On the base at SS these add up as follows, with the remainder left as boundary conditions: the sign-off's drivers
at the ports, whose input slew the view's scalar constraint tables do not see, and the clock driver stage, which the
block counts with the port's wire and the top with the view's lumped pin capacitance.

.. list-table:: Differences taken apart, base at SS (ps)
   :header-rows: 1
   :widths: 28 12 14 14 16 16

   * - path
     - top - block
     - nominal view
     - reference register
     - view's table
     - boundary (remainder)
   * - hdr_data[107], setup
     - +75.3
     - +43.0
     - +25.0
     - 0
     - +7.3
   * - match_valid, setup
     - -33.5
     - 0, scaled at the top
     - -25.0
     - -7.0
     - -1.5
   * - hdr_data[97], hold
     - +38.2
     - +13.2 with the boundary
     - +25.0
     - 0
     - in the nominal view

On match_valid the view's clock-to-output arc (801.04 ps at 5 fF) is 6.6 ps longer than the block's nominal path
from the pin (794.40 ps), which lies within the table's interpolation between 2.88 and 5.76 fF, and the top's late
derate makes it 7.0 ps. The top scales the whole arc, clock insertion included, by 1.05, while the block's capture
comes from the reference register's late arrival, so the top is 10.6 to 34.5 ps pessimistic on the output setup rows
(match on the base and the raise, scan in all three). On the hold of hdr_data[97] the view's constraint equals the
block's nominal value. The share of the missing derates and of the boundary in the remaining 13.2 ps was not
separated.

The reset rows compare different checks. In the view, core_rst_n and host_rst_n have a setup constraint that
``write_timing_model`` made from ``set_max_delay -ignore_clock_latency``. The top applies the same maximum delay from
the port to that constraint, while the block ends the bound at the reset synchronizers' recovery check or at a
gate input (``_085143_/A`` on the base). Their differences of 80 to 185 ps were not taken apart.

What this means for integration
-------------------------------

The views are correct in pins, directions, widths, the outline, the pin tracks and the corner of each delay, and
they need no change to be placed in ASAP7 rows. Two points must be known to a top-level run that uses them:

* The supply pins are signal inputs in the Liberty views. Leave them unconnected in the netlist, or remove them
  from the views, and take the supply from the LEF.
* The Liberty views carry no on-chip variation, and Integration of the tag-matching slice does not say so. Timed
  with them, the slice's input setup and hold look up to 75 ps better than its sign-off (hdr setup at SS on the
  base), and output setup up to 35 ps worse. No interface is negative in either, and the sign-off remains the
  figure for the slice's ports.

What was not checked
--------------------

The GDS and the SPEF were not read by the top, and the DEF only for its first row. The power grid of the top was not
built, so the connection to the slice's M9 stripes was not checked, and neither were routing access to the pins, the
LEF obstructions, antenna data or a mirrored slice. The shift mode was not timed. The top has no clock tree, so the
slice's clock pins are modelled by a source latency of minus the mean arrival. The differences were taken apart only
on the three paths named above, on the base at SS, and the reset rows not at all. The bad-input test covers the
slow view only.

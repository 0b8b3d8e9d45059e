Integration of the tag-matching slice
=====================================

The NIC carries four identical ``tme`` slices. Each one is a flat ASAP7 block with 17 SRAM macros, and it comes as
two routed databases that share the outline, the pins, the macros and the clock tree structure. The base closes
core_clk at 1.30 ns and serves the 400 Gb/s part. The clock raise is a timing ECO on the routed base that closes
core_clk at 1.25 ns and serves the 800 Gb/s part. In release 1.4 (run release-1.4d, commit 7c1b52a) both databases
give SIGNOFF PASS, the raise differs from the base by 7 resized cells and 1 added buffer, and the manifests of their
views are in the run's record. Figures below that name runs before release 1.4 were measured on the earlier RTL's
layouts.

Each measured figure below names the run that made it. Run release-1 is ``make signoff`` from a clean clone of
the release commit 9481639, and its figures equal those of the earlier clean run signoff-7. What the ports do is
specified in Interface of the tag-matching slice, and the floorplan and clocking are derived in Implementation plan
of the tag-matching slice.

Databases and views
-------------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 14 26 30

   * - database
     - core_clk
     - part
     - folder
     - sign-off configuration
   * - base
     - 1.30 ns (769 MHz)
     - 400 Gb/s
     - ``build/tme``
     - ``signoff/tme.toml``
   * - raise
     - 1.25 ns (800 MHz)
     - 800 Gb/s
     - ``build/tme/raise/round2``
     - ``signoff/tme_raise.toml``

host_clk is 1.666 ns (600 MHz) in both. ``build/tme/raise`` itself holds round 1 of the ECO, which is an
intermediate database, so take no view from it. Each database folder holds the same set of views.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - view
     - file in the database folder
     - how it is written
   * - layout
     - ``final.gds``
     - streamed by KLayout from ``final.def`` with the platform's layer map and the standard-cell layouts
   * - placed and routed design
     - ``final.def``
     - finish stage (base) or ECO round 2 (raise), before extraction
   * - abstract
     - ``views/tme.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
   * - timing models
     - ``views/tme_slow.lib``, ``views/tme_typ.lib``, ``views/tme_fast.lib``
     - ``write_timing_model``, each corner in a separate OpenROAD session, then the liberty step, which derates the
       checks, adds guard bands and declares the supplies
   * - netlist
     - ``views/tme.v``
     - ``write_verilog`` without fillers, taps and other cells that have no Liberty view
   * - parasitics
     - ``final_slow.spef``, ``final_fast.spef``
     - ``extract_parasitics`` with the platform's rules
   * - constraints
     - ``views/tme.sdc``
     - ``write_sdc`` in the slow view's session, after ``constraints/tme_func.sdc`` is read without port drivers

The LEF files of the two databases were equal byte for byte in release-1, as the frozen outline and pins require.
The netlist instantiates the SRAMs by their platform names (fakeram_256x128, fakeram_256x64, fakeram7_256x32 and
fakeregfile_128x64). The kit has abstracts of these macros and no layout, so their cells in the GDS are empty. The
behavioural models that the project simulates them with are in ``macros/``.

The session that writes a Liberty view loads only its corner, because with several corners loaded the fast view
takes the slow clock-to-output and would hide hold at your level. It reads ``constraints/tme_func.sdc`` with
``set_driving_cell`` disabled and then sets the source latency of both clocks to 0. The arcs therefore start at the
slice's clock pins and carry no port driver, and you apply the drivers of your level. scan_en and test_mode are held
at 0 by case analysis, so the views model the functional mode only and these two pins have no arcs. The corners are
those of the kit's cell libraries: SS at 0.63 V and 100 C, TT at 0.70 V and 25 C, FF at 0.77 V and 0 C. The kit has
one set of extraction rules, so the two SPEF files are equal except for their ``*DATE`` line, and the typical view
reads the slow corner's file. Use the LEF's SIZE for the outline, because the area attribute of the Liberty views
counts only cells and macros.

The liberty step (``flow/liberty_views.tcl`` and ``scripts/liberty_views.py``) then rewrites each Liberty view,
because ``write_timing_model`` sets the derates aside and declares the supplies as signal pins. The step leaves every
other view as the session wrote it. Implementation plan of the tag-matching slice, section Hand-off views, describes
how it measures. What the views hold:

* VDD and VSS are ``pg_pin`` groups, primary_power and primary_ground, with a ``voltage_map`` at the corner's
  voltage, and every signal pin and bus names them as its related power and ground pins. They agree with the LEF,
  where VDD is USE POWER and VSS is USE GROUND.
* The setup and hold constraints carry the sign-off's on-chip variation: 5% on cells and wires, and 10% on the SRAM
  cells in place of the 5%. Setup counts late data against an early capture clock, and hold early data against a
  late capture clock. Each interface's constraints also carry a guard band for the input slew and the clock port
  driver, which a scalar check cannot see (section Port budgets).
* The clock-to-output arcs and the clock tree path arcs are at nominal delay. Your level scales them with its own
  on-chip variation (section Port budgets).
* core_rst_n and host_rst_n each have a setup constraint, rise and fall, of data delay plus check without clock
  latency, which is how the block's bound of one core period is timed (section Resets).
* The library's ``comment`` gives the reference register's early and late arrival from the slice's clock pin for
  both clocks, and the guard bands, in ps.

The views model the functional mode only. scan_en and test_mode are held at 0, so they have no arcs and the shift
mode is not modelled. The views carry no power data, their checks do not depend on the input slew, and each output
has one clock-to-output arc, that of its slowest path.

Run top-read-2 read views written this way for the three databases of release 1.1 from a top that places one
slice (``make -f scripts/checks.mk top_read``). All nine views pass the supply check and are read by OpenSTA and
Yosys without an error or a warning. Timed with the procedure of section Port budgets, no interface of any
database and corner is more than 4.2 ps more optimistic at the top than in the block, and none is more than 17.3 ps
more pessimistic (run top-read-2 takes the pessimistic rows apart). Release 1.1's views, which ``write_timing_model``
wrote without the liberty step, fail the supply check, and they are up to 51.8 ps optimistic on hdr setup (run
top-read-1 describes them).

``views/tme.sdc`` refers its port delays to a register clock pin inside the slice (``-reference_pin``), so it is
only meaningful on the slice's netlist and SPEF. Both databases write it in the session of the slow Liberty view, so
it has a source latency of 0 and no port drivers, like the views. To constrain the slice at your level, start from
the sources, ``constraints/tme_func.sdc`` and ``constraints/tme_shift.sdc``, which are what the sign-off reads.

``make handoff`` builds all views of both databases and writes ``build/handoff/manifest.txt``, one line for each
view with its database, its size in bytes, its SHA-256 digest and its path (``scripts/handoff_manifest.sh``). The
target fails when a view is missing or empty. The digests of the GDS files change with each build, because GDS
records carry the time of writing, and the SPEF files differ in their date line. DEF, netlists, LEF, Liberty and SDC
are repeatable. In release-1 every DEF, netlist, LEF, Liberty view and SDC rebuilt from a clean checkout equalled
the working build's byte for byte, the SPEF files did except for their date line, and the GDS files did with their
time stamps cleared (``scripts/gds_digest.py``). The manifest of release-1 is quoted in its run record. Release
1.1 (run release-1.1) rebuilt both databases from a clean clone of c17efba, and all 20 views equal that manifest:
DEF, netlists, LEF, Liberty and SDC by digest, SPEF by digest with release-1's date lines put back
(``scripts/spef_date_match.py``), and GDS with its time stamps cleared. The views of release 1.0 and release 1.1 are
therefore the same, and their Liberty views are those of ``write_timing_model`` alone. Release 1.2 (run
release-1.2, commit d0aa357) rebuilt all three databases from a clean clone with the liberty step. Its Liberty views
are the ones described above, and every other view equals release 1.1's: DEF, netlists, LEF and SDC byte for byte,
SPEF but for the date line, and GDS with its time stamps cleared. Its top read passed on all three databases with the
figures of run top-read-2. The digests of its Liberty views are in its run record.

Outline and pins
----------------

The die is 305.856 x 207.36 um and the core 301.536 x 203.04 um, with a margin of 2.16 um on each side (release-1).
The LEF origin is the lower left corner of the die. The edges below hold for the slice placed without rotation (R0).
A mirrored slice swaps the west and east links.

.. list-table:: Signal pins, positions from the LEF of release-1
   :header-rows: 1
   :widths: 12 40 7 7 22 12

   * - edge
     - pins, in order of increasing coordinate
     - count
     - layer
     - span along the edge
     - pitch
   * - west
     - hdr_valid, hdr_ready, hdr_data[0] to hdr_data[127]
     - 130
     - M4
     - y 4.668 to 132.684 um
     - about 0.99 um
   * - north, west half
     - host_clk, host_rst_n, post_valid, post_ready, post_data[0] to post_data[127]
     - 132
     - M5
     - x 5.148 to 150.396 um
     - about 1.08 um
   * - north, east half
     - exc_valid, exc_ready, exc_data[0] to exc_data[127]
     - 130
     - M5
     - x 155.484 to 295.164 um
     - about 1.08 um
   * - east
     - match_valid, match_ready, match_data[0] to match_data[95]
     - 98
     - M4
     - y 13.116 to 194.268 um
     - about 1.87 um
   * - south
     - scan_en, test_mode, scan_in[0] to scan_in[15], core_clk, core_rst_n, scan_out[0] to scan_out[15]
     - 36
     - M5
     - x 131.820 to 248.508 um
     - 2 to 3.5 um

Each pin is a 24 nm shape that reaches 48 nm into the die from its edge, centred on a track of the 48 nm M4 or M5
grid. core_clk (x 189.276 um) and core_rst_n (x 191.244 um) sit below the spine, where the clock root is. host_clk
(x 5.148 um) sits at the north-west corner over the FIFO write side. The LEF marks all signal pins USE SIGNAL, the
clocks included, and the Liberty views mark core_clk and host_clk as clocks. hdr_data[127:108] are not read and
match_data[95:82] are always 0 (Interface of the tag-matching slice, sections Header word and Match result). The
slice has no feedthrough, so nets between the slices must run around its outline.

Clocks
------

.. list-table:: Clocks, with the mean arrival at the registers from run release-1
   :header-rows: 1
   :widths: 12 16 10 16 23 23

   * - clock
     - functional period
     - shift period
     - functional uncertainty, setup and hold
     - mean arrival SS, TT, FF, base
     - mean arrival SS, TT, FF, raise
   * - core_clk
     - 1.30 ns, or 1.25 ns after the raise
     - 10 ns
     - 39 ps, 8 ps
     - 335.1, 248.7, 203.2 ps
     - 335.1, 248.7, 203.2 ps
   * - host_clk
     - 1.666 ns
     - 10 ns
     - 50 ps, 8 ps
     - 88.1, 64.3, 52.1 ps
     - 88.1, 64.3, 52.1 ps

The mean arrivals are the figures clock_arrival_core_clk_func_SS_ns and the like in the sign-off's report of each
database, equal in both modes. Each is the mean over the registers of a clock of the midpoint between the early and
the late arrival, measured from the clock pin. The spread at the slow corner comes from the clock tree report of
release-1 on the base's final database. That report gives the latest rising arrival with the 5% late derate applied,
so its values lie above the means.

.. list-table:: Insertion delay at SS from the clock tree report of release-1, base
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - sinks
     - count
     - earliest
     - mean
     - latest
   * - core_clk, all registers
     - 14,364
     - 337.0 ps
     - 360.5 ps
     - 407.2 ps
   * - core_clk, ungated registers
     - 488
     - 337.0 ps
     - 351.3 ps
     - 371.0 ps
   * - host_clk, all registers
     - 169
     - 93.5 ps
     - 97.2 ps
     - 101.8 ps

The SRAM clock pins arrive up to 103 ps after the mean of their unit's registers, at most 469.1 ps at SS (clock tree
report of release-1). At SS all registers at the ports lie within 39.4 ps of the mean arrival on core_clk and within
3.9 ps on host_clk (release-1), against the sign-off's bars of 65 ps at 1.30 ns, 62.5 ps at 1.25 ns and 83.3 ps on
host_clk.

The port budgets count from one register at each clock, the one that ``at_mean_arrival`` picks nearest the mean
(section Port budgets), with its late arrival for maximum delays and its early arrival for minimum delays. Its
arrivals from the slice's clock pin, with no driver on the clock port, are below. Each Liberty view's comment gives
the same figures for its corner.

.. list-table:: Reference registers' early and late arrival from the clock pin (run top-read-2)
   :header-rows: 1
   :widths: 14 20 22 22 22

   * - clock
     - database
     - SS
     - TT
     - FF
   * - core_clk
     - base
     - 283.2, 329.9 ps
     - 217.3, 252.1 ps
     - 181.7, 210.0 ps
   * - core_clk
     - raise
     - 282.3, 330.8 ps
     - 215.9, 251.9 ps
     - 180.5, 209.2 ps
   * - host_clk
     - base and raise
     - 61.1, 76.1 ps
     - 47.4, 57.9 ps
     - 40.1, 48.3 ps

The registers are ``u_match_out.entries[7][31]$_DFFE_PP_/CLK`` on core_clk and
``u_post_fifo.u_ram_high.write_address[4]$_SDFF_PP0_/CLK`` on host_clk, as the SDC view names them. With the
sign-off's BUFx4_ASAP7_75t_R on the clock port, the core_clk register arrives at 310.1 and 360.1 ps at SS on the
base. The guard bands hold that driver.

To balance a slice in your tree, treat its clock pins as sinks with these mean arrivals as their insertion delay.
The clock must then reach core_clk of the slice 335 ps before it reaches the neighbours' registers at SS, 249 ps at
TT and 203 ps at FF, and host_clk 88 ps, 64 ps and 52 ps before. The delay scales with the corner by about 1.65
between SS and FF, so balance it with cells that scale alike, or count the difference as skew. The Liberty views
carry the same tree as min_clock_tree_path and max_clock_tree_path arcs on the clock pins (277.9 to 418.0 ps rising
on core_clk at SS in the base's view of release-1), which a tree builder that reads them can use.

Port budgets
------------

Each port delay is a share of its link's period, the same for inputs and outputs and for the ready of a link,
because each link runs to one neighbour. The share is what belongs outside the slice. An input may arrive that long
after the clock edge, and an output leaves the neighbour that long before the next edge. The constraints measure
both from the mean clock arrival at the slice's registers. ``constraints/tme_func.sdc`` sources the sign-off's
``sdc.tcl`` and passes the result of ``at_mean_arrival`` for the link's clock to each delay. Once the tree is built,
that call returns the clock with ``-reference_pin`` and the clock pin of the register nearest the mean at all
corners, so the budget starts at the mean arrival. Before the tree it returns the ideal clock. Minimum delays are 0
on all ports, so hold is checked with no delay outside the slice.

.. list-table:: Port budgets of the functional mode, from ``constraints/tme_func.sdc``
   :header-rows: 1
   :widths: 42 12 16 15 15

   * - ports
     - clock
     - share of the period
     - at 1.30 ns
     - at 1.25 ns
   * - hdr_valid, hdr_data in, hdr_ready out
     - core_clk
     - 40%
     - 520 ps
     - 500 ps
   * - post_valid, post_data in, post_ready out
     - host_clk
     - 45%
     - 749.7 ps
     - 749.7 ps
   * - match_valid, match_data out, match_ready in
     - core_clk
     - 50%
     - 650 ps
     - 625 ps
   * - exc_valid, exc_data out, exc_ready in
     - core_clk
     - 55%
     - 715 ps
     - 687.5 ps
   * - scan_en, test_mode, scan_in[14:0] in, scan_out[14:0] out
     - core_clk
     - 50%
     - 650 ps
     - 625 ps
   * - scan_in[15] in, scan_out[15] out
     - host_clk
     - 50%
     - 833 ps
     - 833 ps

To time the slice's ports through its Liberty views, place the neighbours' clock edge at the reference register:
add the register's late arrival to every maximum input delay and take it from every maximum output delay, and do the
same with its early arrival for the minimum delays, all measured from the slice's clock pin (section Clocks). Apply
your on-chip variation of 0.95 early and 1.05 late to the slice's cell delay, as to any other cell, and no check
derate to the slice, because its setup and hold constraints carry their derates already. Drive the data inputs as
your level does. ``scripts/top_read_timing.tcl`` follows this procedure, with BUFx4_ASAP7_75t_R on every data input
and no driver on the clock ports.

Each interface's setup and hold constraints carry one guard band, the largest amount by which the sign-off's port
drivers make a pin's margin worse than the ideal ports of the view's session. It covers the input slew that a scalar
check does not see and the clock port's driver. The bands of the base and the raise are equal.

.. list-table:: Guard bands in the Liberty views, setup and hold at SS, TT and FF (run top-read-2)
   :header-rows: 1
   :widths: 16 42 42

   * - interface
     - setup
     - hold
   * - hdr
     - 13.9, 8.0, 4.4 ps
     - 0.3, 0.8, 0.6 ps
   * - post
     - 13.6, 7.5, 4.7 ps
     - 0.0, 0.0, 0.3 ps
   * - match
     - 10.7, 5.4, 3.0 ps
     - 0.0, 0.0, 0.1 ps
   * - exc
     - 8.6, 4.7, 2.9 ps
     - 0.0, 0.6, 0.5 ps
   * - scan
     - 10.9, 6.6, 4.1 ps
     - 0.0, 0.0, 0.0 ps
   * - reset
     - 10.0, 5.0, 3.1 ps
     - none

Timed this way, each interface's worst slack through the views was at most 4.2 ps more optimistic than the block's
and at most 17.3 ps more pessimistic (run top-read-2). The pessimism comes from the guard band, which is one figure
for all pins of an interface, from the driver of a port with a large pin capacitance, which sees that capacitance as
one load at your level, and from the clock-to-output tables at 5 fF.

In the shift mode each port gets 50% of the 10 ns period (5,000 ps) on the clock of its link or chain. Input drivers
are BUFx4_ASAP7_75t_R and output loads 5 fF in both modes, and each port has a buffer inside the slice. The reset
ports reach only the reset synchronizers in the functional mode. They are bounded by ``set_max_delay
-ignore_clock_latency`` of one core period (one shift period in the shift mode), and their hold check is dropped,
because assertion is asynchronous and release is retimed.

Resets
------

core_rst_n and host_rst_n are active low. Each one asserts at once and is released through a two-flop synchronizer
in its domain, which test_mode bypasses. The two resets need no order. Either can be asserted or released alone or
with the other, from any state, power-up included.

A reset must be held low for at least 16 cycles of core_clk and 16 cycles of host_clk, whichever is longer, with
both clocks running. At the functional clocks that is 16 host periods, 26.7 ns. In the shift mode it is 160 ns. Both
clocks must run because each reset empties the posted-receive FIFO through a clear handshake that crosses between
the clocks (Implementation plan of the tag-matching slice, section Minimum length). The testbench applies the resets
at this length (16 host periods plus 0.1 ns), alone and together, from a random point in the clock periods. No
shorter reset is tested.

.. list-table:: Effect of each reset at the ports (Interface of the tag-matching slice, section Resets)
   :header-rows: 1
   :widths: 18 82

   * - reset
     - what you see
   * - core_rst_n alone
     - All core state is lost, queued records included, and the arrival counter restarts at 0. The FIFO is emptied,
       so host words not yet taken are lost. match_valid and exc_valid are 0 from the assertion until the first new
       result. hdr_ready is 0 from the assertion until the tables are cleared, at most 300 core cycles after the
       release. post_ready falls within 4 host_clk edges of the assertion and stays 0 until both sides of the FIFO
       are out of reset, at most 20 host cycles after the release.
   * - host_rst_n alone
     - The FIFO is emptied. A word that the slice takes from it within 1 host cycle and 4 core cycles of the
       assertion is still processed, and the other words are lost. Core state and the other links carry on.
       post_ready is 0 from the assertion until at most 20 host cycles after the release.
   * - both
     - as core_rst_n alone

No port accepts a word while the logic behind it is in reset. The first word offered in the first cycle in which
ready is 1 again is taken. The SRAMs keep their contents through a reset, and the initialization sweep after a core
reset clears the communicator table and the way RAMs before hdr_ready rises.

In the Liberty views each reset port has a setup constraint on its own clock, rise and fall, of the data delay plus
the check to the furthest endpoint of the bound, without clock latency. Keep the bound of ``constraints/tme_func.sdc``
at your level (``set_max_delay -ignore_clock_latency`` of one core period from the reset ports), and it ends at that
constraint as it ends inside the block. At SS on the base the constraint is 96.5 ps rising and 100.7 ps falling on
core_rst_n before its guard band of 10.0 ps (run top-read-2).

Scan
----

The slice has full scan with 16 chains, shifted from scan_in[n] to scan_out[n] on the rising edge of the chain's
clock. All flops are scan flops except the 19 first stages of the clock-crossing synchronizers and the 4
asynchronous flops of the reset synchronizers. The chains are stitched by location after global placement. Chain
numbers run from west to east in the order of the scan pins, and each chain starts and ends at the south edge. No
chain crosses a clock, so none has a lockup latch.

.. list-table:: Chains of run release-1.4b (``build/tme/scan_chains.txt``)
   :header-rows: 1
   :widths: 30 30 40

   * - chains
     - clock
     - flops in each
   * - 0
     - core_clk
     - 975
   * - 1 to 14
     - core_clk
     - 974
   * - 15
     - host_clk
     - 157

The raise has the chains of the base, since its frozen logic showed 0 changes in release-1. In the shift mode
scan_en and test_mode are 1 and both clocks run at 10 ns (100 MHz), with 300 ps of setup uncertainty and 8 ps of
hold. The longest chain then shifts in 975 cycles, 9.75 us. test_mode opens all clock gates and bypasses the reset
synchronizers, so each reset port acts directly on its domain. Hold both resets high while you shift. The testbench
changes test_mode only while both resets are asserted. In the functional mode scan_en and test_mode must be 0 and
static. ``make signoff`` runs the scan shift simulation through all 16 chains of the base's final database and of the
raise's round 2 database. The sign-off timed the shift mode at SS, TT and FF, with a worst setup slack of
3.99 ns at SS and a worst hold slack of 6.9 ps at FF (release-1, base). The Liberty views do not model the shift
mode, so time it at your level from the netlist and SPEF with ``constraints/tme_shift.sdc``.

Power
-----

The supplies are VDD and VSS, at 0.7 V nominal. Their pins are the top straps of the slice's mesh on M9, 14 for each
net, 1.6 um wide and vertical from y 2.151 to 205.209 um. The pairs repeat every 21.6 um, and each VSS strap lies
0.4 um west of its VDD strap. The first pair is at x 5.36 (VSS) and 7.36 um (VDD), and the last at x 286.16 and
288.16 um (LEF of release-1, left edges). Connect all straps of both nets.

.. list-table:: Supply mesh, from ``flow/pdn.tcl``
   :header-rows: 1
   :widths: 20 40 20 20

   * - layer
     - use
     - width
     - pitch
   * - M1, M2
     - followpins on the cell rows
     - 0.018 um
     - 0.54 um
   * - M5
     - straps over the rows, and over each macro from its M4 supply pins
     - 0.12 um
     - 10.8 um, 2.16 um over macros
   * - M6
     - straps
     - 0.288 um
     - 10.8 um
   * - M7
     - straps
     - 0.544 um
     - 10.8 um
   * - M8
     - mesh
     - 1.6 um
     - 21.6 um
   * - M9
     - mesh and supply pins
     - 1.6 um
     - 21.6 um

The static drop is analysed with ideal supplies on the 14 M9 pin shapes of each net, at the power of the workload at
TT. The specification's limit is 3% on each rail, 21 mV at 0.7 V, and the drops of the levels of a hierarchy add.
What the slice uses leaves the rest for your grid between the supply and the slice's M9 straps.

.. list-table:: Static drop from run release-1
   :header-rows: 1
   :widths: 14 22 22 21 21

   * - rail
     - slice, base
     - slice, raise
     - left for the top, base
     - left for the top, raise
   * - VDD
     - 2.05% (14.4 mV)
     - 2.08% (14.6 mV)
     - 0.95% (6.6 mV)
     - 0.92% (6.4 mV)
   * - VSS
     - 1.94% (13.6 mV)
     - 1.97% (13.8 mV)
     - 1.06% (7.4 mV)
     - 1.03% (7.2 mV)

The worst point of both rails lies at the FIFO register file u_post_fifo.u_ram_low.u_macro in the north-west corner,
near (10.66, 154.94) um (release-1). The drop and the power rest on the SRAM figures below, so they are estimates.

.. list-table:: Power on the workload at TT, run release-1
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - base at 1.30 ns
     - raise at 1.25 ns
   * - total
     - 119.5 mW
     - 122.0 mW
   * - 17 SRAM macros (estimate)
     - 91.0 mW
     - 92.4 mW
   * - clock network
     - 10.9 mW
     - 11.3 mW
   * - leakage
     - 2.3 mW
     - 2.3 mW
   * - supply current, total power over 0.7 V
     - 171 mA
     - 174 mA
   * - standard-cell idle power over that under the workload
     - 4.85%
     - 4.81%

The SRAM power is the power that the macros' typical-only Liberty models give on the workload, plus the
specification's estimates at 800 MHz added to each instance (4.0 mW for a 256x128, 2.5 mW for a 256x64, 1.5 mW for a
256x32 and 2.0 mW for a 128x64, 51.5 mW for the 17). The estimates stand in ``signoff/tme.limits.toml`` as
``power.macro_mw``. The activity comes from a simulation without cell delays, so glitch power is left out. The idle
ratio is the figure that the NIC's budget for compute phases limits to 15%. It was 1.428 mW idle against 29.418 mW
under the workload on the base and 1.471 mW against 30.580 mW on the raise (release-1).

Routing over and around the slice
---------------------------------

The slice routes signals on M2 to M7 and clocks on M4 to M7 (``flow/route.tcl``). M1 carries only pins and rails,
and M8 and M9 carry only the supply mesh. The sign-off found no net above M7 in either database (release-1).

.. list-table:: Signal wire length by layer, run release-1
   :header-rows: 1
   :widths: 20 40 40

   * - layer
     - base
     - raise
   * - M1
     - 0
     - 0
   * - M2
     - 168,277 um
     - 168,291 um
   * - M3
     - 297,555 um
     - 297,557 um
   * - M4
     - 147,722 um
     - 147,709 um
   * - M5
     - 67,057 um
     - 67,055 um
   * - M6
     - 100,089 um
     - 100,089 um
   * - M7
     - 1,952 um
     - 1,952 um
   * - M8, M9
     - 0
     - 0
   * - all
     - 782,652 um
     - 782,653 um

The abstract obstructs M1 to M9 over the whole outline, so your router sees no free track over the slice, and you
must route no signal and no supply across it. You may reach the M9 straps from the layer above M9 (Pad) through V9,
which the abstract leaves free. Connect signal pins from outside the outline on their layer. Place no cell inside
the outline.

What the timing and power views rest on
---------------------------------------

The kit's SRAM macros have typical-only Liberty models, and the flow reads the same model at SS, TT and FF. Both
constraint files therefore derate the four macro cells by 10% (``set_timing_derate -cell_delay -early 0.90 -late
1.10``), in ``constraints/tme_func.sdc`` and ``constraints/tme_shift.sdc`` and not in the sign-off settings. The
sign-off requires a derate of at least 10% on a cell that has only a typical view. ``write_timing_model`` does not
apply it (run top-read-1), so the liberty step does: the setup and hold constraints carry the macros' 10%. No output
of the slice is reached from a macro, so the nominal clock-to-output arcs hold none of their delay (checked on the
three databases at SS, run top-read-2). The written SDC carries the derate. Any arc of the Liberty views and any slack that runs
through a RAM is an estimate, and so are the SRAM power, the total power, the idle ratio and the static drop. The
sign-off marks these figures as estimates in its notes (release-1). The two SPEF corners share one set of extraction
rules, so the wire capacitance was 129.0 pF at SS, TT and FF alike (release-1), and the corners differ in their
cells only. The SRAM cells in the GDS are empty, so DRC and LVS judged everything but the macros' insides.

Open items
----------

* Round 1 of the raise, signed off alone (run signoff-round1), is equivalent and frozen but misses 1.25 ns by
  4.5 ps. Round 2 completes it. Use only the round 2 database, which ``make raise`` builds.
* Four of the 30 mutants of the sign-off's draw survived in release-1. They change only clock gating, which no port
  shows. The own clock gating check catches three of them, and the write-back proof, which ran inside release-1,
  shows that the fourth changes nothing in the functional mode.
* Each SRAM figure is an estimate until the macros have Liberty views for all corners and measured power data.
* No DRC or LVS of slices placed side by side and no top-level analysis of the static drop has been run. The
  top-level timing of run top-read-2 used one slice, no clock tree and no neighbours.
* Functional ECO 1 is not part of this release (section Functional ECO 1).
* The Liberty views of release 1.0 and 1.1 are at nominal delay and declare the supplies as signal pins. Take the
  views of release 1.2, which the liberty step corrected.

Rebuilding the views
--------------------

The views are built from a checkout with Yosys (with read_slang), OpenROAD and KLayout with its Python module
installed, and ``FLOW_HOME`` pointing to OpenROAD-flow-scripts with its ASAP7 platform. ``make signoff`` also needs
the ``signoff`` command and the simulators. ``build/`` holds all results, and a stage reruns only when the content
of its inputs changes.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - command
     - builds
   * - ``make gds views``
     - the base from the RTL through the finish stage, its GDS, DEF, netlist, SPEF, LEF, SDC and the three Liberty
       views in ``build/tme``, with the views of ``write_timing_model`` and the liberty step's figures in
       ``build/tme/views_nominal``
   * - ``make raise``
     - the two ECO rounds on the base's final database, and the GDS, DEF, netlist and SPEF of round 2 in
       ``build/tme/raise/round2``
   * - ``make raise_views``
     - the LEF, netlist, SDC and three Liberty views of the raise in ``build/tme/raise/round2/views``
   * - ``make handoff``
     - all of the above and ``build/handoff/manifest.txt``
   * - ``make signoff``
     - all of the above, both sign-offs and the project's own checks (4.2 hours in release-1)

Do not build the 800 Gb/s views with ``CORE_PERIOD_PS=1250``. That runs the whole flow again at 1.25 ns and gives a
different database from the frozen base. The raise is the ECO on the base, and ``make raise raise_views`` builds it.

Functional ECO 1
----------------

Functional ECO 1 is to give firmware the arrival counter in record 6 (Interface of the tag-matching slice, section
Sequence numbers, revision 2) and to add spare cells, for release 2.0. It was made on the release 1.3 databases at
commit 818858f (runs eco1-bench-0, eco1-diff, eco1-neg and eco1-stage) and not signed off. Its scripts in
``eco/eco1`` name cells of the release 1.3 netlists, so they stay in the tree outside the build and CI, and run at
that commit. The ECO will be made again on the databases that carry the mode-switch repair. No part of this release
carries the counter, and bits 119:104 of record 6 are 0.

Six-way derivative
------------------

``tme_w6`` is the slice with six ways per bin instead of four, so that fewer bins overflow to firmware. It serves the
400 Gb/s part at core_clk 1.30 ns. It holds 21 SRAM macros, twelve of them way RAMs, in a larger outline. Its top
(``rtl/tme_w6.sv``) wraps the released RTL with WAYS = 6 as instance ``u_slice`` and has the same ports, clocks, modes
and port budgets. It is signed off at core_clk 1.30 ns and, after a clock raise by timing ECO (``tme_w6_raise``,
section Clock raise of the derivative below), at 1.25 ns, both in release 1.3 (run release-1.3) and again on the
repaired RTL in release 1.4 (run release-1.4d, setup slack +9.1 ps at 1.30 ns and +21.3 ps at 1.25 ns). Its floorplan and sizes are derived in Implementation plan of the tag-matching slice,
section Six-way derivative.

Each figure in this section names its run. Run signoff-w6-1 is ``make signoff_w6`` in a fresh clone with an empty
build folder. Its flow ran at commit 9e7c3f8, and its sign-off and own checks at 37d2fac, which changes no file that a
flow stage reads. That sign-off passed 28 checks and failed only ``record``, because the project's table of runs had
no row for the derivative yet. Run signoff-w6-2 repeated the sign-off on the same databases with ``--record`` and gave
SIGNOFF PASS with 28 checks and the same figures. Where a part below says that the derivative is the same, the text
for the released slice above applies to it unchanged.

Database and views
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 22 24 40

   * - database
     - core_clk
     - folder
     - sign-off configuration
   * - tme_w6
     - 1.30 ns (769 MHz)
     - ``build/tme_w6``
     - ``signoff/tme_w6.toml``, limits in ``signoff/tme_w6.limits.toml``

host_clk is 1.666 ns (600 MHz). The folder holds the views of the released slice under the derivative's name
(``views/tme_w6.lef``, ``views/tme_w6_slow.lib``, ``views/tme_w6_typ.lib``, ``views/tme_w6_fast.lib``,
``views/tme_w6.v`` and ``views/tme_w6.sdc``, beside ``final.gds``, ``final.def``, ``final_slow.spef`` and
``final_fast.spef``). The same scripts write them in the same way, so the notes above on corners, source latency,
port drivers, case analysis and the empty SRAM cells hold for them too. The netlist is flat with the single module
``tme_w6``, and every instance name in the netlist, the SPEF and the written SDC begins with ``u_slice.``. The written
SDC refers the core_clk budgets to ``u_slice.u_context.salts[185][5]$_DFFE_PP_/CLK`` and the host_clk budgets to
``u_slice.u_post_fifo.u_ram_low.write_data[41]$_DFFE_PP_/CLK``. As for the released slice, constrain the derivative at
your level from ``constraints/tme_func.sdc`` and ``constraints/tme_shift.sdc``, which its sign-off reads too.

.. list-table:: Hand-off views of run signoff-w6-1, from ``build/tme_w6/handoff/manifest.txt``
   :header-rows: 1
   :widths: 34 14 52

   * - file in ``build/tme_w6``
     - bytes
     - SHA-256
   * - ``final.gds``
     - 210,152,034
     - ``9693c6e42268c817c59e2f193c111d5d3244f0d018245d9d24a38eecc3d9e6be``
   * - ``final.def``
     - 207,582,264
     - ``4f66880019d89ad38caf2788c50408adb82ef9471f3a72be600fb793c16306c5``
   * - ``views/tme_w6.lef``
     - 84,393
     - ``daa6ad43b9f9e10173cd917e99537894727c63088b7d220f0ed874401150053c``
   * - ``views/tme_w6_slow.lib``
     - 407,608
     - ``225d63e06ca905a76660bd755fa20f668a0ba702dcfe1948c370d434976a901f``
   * - ``views/tme_w6_typ.lib``
     - 407,119
     - ``969920f3336c05bac706f4db1c42fcbfe3aeade20560c6fb1292faa74699a607``
   * - ``views/tme_w6_fast.lib``
     - 406,857
     - ``ce090fc03a668c3b11c2f0e6475b0cf6235679d9bac483780b636e7e51ffe325``
   * - ``views/tme_w6.v``
     - 12,052,485
     - ``60d9f810ad1c14e47d70b484b3c07232aa9ada3b87e7200559814ae53a8e968e``
   * - ``views/tme_w6.sdc``
     - 203,132
     - ``f700712663a2ac5ed3e9aceef53a8e31feda259e77446275302e49ce60175c02``
   * - ``final_slow.spef``
     - 203,050,405
     - ``143f42534b4b13f2c088347b81e691ea159dfdf28c993f46106e333a0020a41d``
   * - ``final_fast.spef``
     - 203,050,405
     - ``8c81f1d303fafac9157d30baf198d3be9f015db906f438566f09dbe1e1e2074b``

The two SPEF files of signoff-w6-1 differ only in their ``*DATE`` line, and the GDS digest changes with each build,
as for the released slice. Run release-1.1 rebuilt the derivative from a clean clone of c17efba for release 1.1.
Its DEF, netlist, LEF, Liberty views and SDC equal the digests above, its SPEF files do once the date lines of
signoff-w6-1 are put back, and its GDS equals signoff-w6-1's with the time stamps cleared. These are the derivative's
views of release 1.1. The liberty step rewrites the derivative's three Liberty views as it does the released
slice's. In release 1.2 (run release-1.2) they are the derivative's only views that differ from those above.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 338.256 x 226.8 um (76,716 um2) and the core 333.936 x 222.48 um, with the margin of 2.16 um on each side
that the released slice has (signoff-w6-1). The die is 32.4 um wider and 19.44 um taller than the released one. The
LEF origin and the effect of mirroring are the same.

The derivative has the released slice's 526 signal pins on the same edges, in the same order along each edge, on the
same layers and with the same 24 nm by 48 nm shapes. Only their coordinates differ, because the edges are longer.
The header, match, host and posted-receive groups start within 0.1 um of their released positions and spread over
longer spans at a wider pitch. The exception group starts 16.2 um further east and the south group 11.3 um further
east, which keeps core_clk below the spine. The positions below were read from the LEF of signoff-w6-1, and its DEF
gives the same layer and position for every pin.

.. list-table:: Signal pins of tme_w6, positions from the LEF of signoff-w6-1, against the LEF of release-1
   :header-rows: 1
   :widths: 14 22 7 7 20 10 20

   * - edge
     - pins, in the order of the released table
     - count
     - layer
     - span along the edge, tme_w6
     - pitch, tme_w6
     - span, tme
   * - west
     - hdr_data[0] to hdr_data[63], hdr_valid, hdr_ready, hdr_data[64] to hdr_data[127] (``tme``: hdr_valid,
       hdr_ready, hdr_data)
     - 130
     - M4
     - y 4.716 to 152.076 um
     - about 1.14 um
     - y 4.668 to 132.684 um
   * - north, west half
     - host_clk, host_rst_n, post_valid, post_ready, post_data
     - 132
     - M5
     - x 5.148 to 166.524 um
     - about 1.23 um
     - x 5.148 to 150.396 um
   * - north, east half
     - exc_valid, exc_ready, exc_data
     - 130
     - M5
     - x 171.708 to 327.516 um
     - about 1.21 um
     - x 155.484 to 295.164 um
   * - east
     - match_valid, match_ready, match_data
     - 98
     - M4
     - y 13.212 to 213.612 um
     - about 2.07 um
     - y 13.116 to 194.268 um
   * - south
     - scan_en, test_mode, scan_in, core_clk, core_rst_n, scan_out
     - 36
     - M5
     - x 143.148 to 259.884 um
     - 2 to 3.5 um
     - x 131.820 to 248.508 um

core_clk (x 200.604 um) and core_rst_n (x 202.620 um) sit below the middle of the 40 um spine, which runs from x
181.636 to 221.616 um between the inner way columns in the DEF of signoff-w6-1. host_clk (x 5.148 um) and host_rst_n
(x 7.164 um) keep their released positions at the north-west corner over the FIFO write side. The use of the pins,
the unread header bits, the constant match bits and the lack of a feedthrough are the same as in the released slice.

Macros
~~~~~~

The netlist instantiates the same four platform macros as the released slice, 21 in all with 21,629 um2 of area
(signoff-w6-1). The kit has no layout for them, so their cells in the GDS are empty here too.

.. list-table:: Macros of tme_w6, lower left corners in the DEF of signoff-w6-1 (instances under ``u_slice.``)
   :header-rows: 1
   :widths: 34 20 7 9 20 10

   * - instances
     - platform macro
     - count
     - x
     - y
     - orientation
   * - ``u_post_fifo.u_ram_low``, ``u_ram_high``
     - fakeregfile_128x64
     - 2
     - 6.480 um
     - 157.440, 191.040 um
     - MY
   * - ``u_strict.g_bank[0]`` and ``[1]``, ``u_payload_high``, ``u_payload_low``
     - fakeram_256x64
     - 4
     - 49.356 um
     - 2.160, 45.216, 88.320, 131.424 um
     - MY
   * - ``u_strict.g_bank[0]`` and ``[1]``, ``u_link``
     - fakeram7_256x32
     - 2
     - 86.076 um
     - 2.160, 45.216 um
     - R0
   * - ``u_context.u_table``
     - fakeram_256x64
     - 1
     - 86.076 um
     - 182.640 um
     - R0
   * - ``u_relaxed.g_way[0]`` and ``[1]``, ``u_post`` (outer column)
     - fakeram_256x128
     - 2
     - 107.136 um
     - 2.160, 140.640 um
     - MY
   * - ``u_relaxed.g_way[2]`` and ``[3]``, ``u_post`` (middle column)
     - fakeram_256x128
     - 2
     - 143.856 um
     - 2.160, 140.640 um
     - R0
   * - ``u_relaxed.g_way[4]`` and ``[5]``, ``u_post`` (inner column)
     - fakeram_256x128
     - 2
     - 164.916 um
     - 2.160, 140.640 um
     - MY
   * - ``u_relaxed.g_way[4]`` and ``[5]``, ``u_unexp`` (inner column)
     - fakeram_256x128
     - 2
     - 221.616 um
     - 2.160, 140.640 um
     - R0
   * - ``u_relaxed.g_way[2]`` and ``[3]``, ``u_unexp`` (middle column)
     - fakeram_256x128
     - 2
     - 242.676 um
     - 2.160, 140.640 um
     - MY
   * - ``u_relaxed.g_way[0]`` and ``[1]``, ``u_unexp`` (outer column)
     - fakeram_256x128
     - 2
     - 279.396 um
     - 2.160, 140.640 um
     - R0

The even ways stand on the south core edge and the odd ways on the north one. Against the released slice, the strict
pool, link and table RAMs stand 9.72 um further west, and the FIFO register files, the table and the north row of
way RAMs move up by 19.44 um with the north edge. The west-zone macros keep their released orientations. Ways 0 and 1
keep the outer columns, ways 2 and 3 move to the new middle columns and turn their pins toward the outer ones, and
ways 4 and 5 take the inner columns beside the spine.

Clocks
~~~~~~

.. list-table:: Clocks of tme_w6, with the mean arrival at the registers from run signoff-w6-1
   :header-rows: 1
   :widths: 12 14 10 16 24 24

   * - clock
     - functional period
     - shift period
     - functional uncertainty, setup and hold
     - mean arrival SS, TT, FF, tme_w6
     - mean arrival SS, TT, FF, tme base (release-1)
   * - core_clk
     - 1.30 ns
     - 10 ns
     - 39 ps, 8 ps
     - 338.4, 255.4, 210.3 ps
     - 335.1, 248.7, 203.2 ps
   * - host_clk
     - 1.666 ns
     - 10 ns
     - 50 ps, 8 ps
     - 94.0, 69.7, 57.7 ps
     - 88.1, 64.3, 52.1 ps

The mean arrivals are the sign-off's figures ``clock_arrival_core_clk_func_SS_ns`` and the like, defined as for the
released slice and equal in both modes. The clock tree report of signoff-w6-1 (``make clock_report_w6``, one of the
own checks, on ``build/tme_w6/final.odb``) gives the spread at SS and FF. Like the released report, it gives the
latest rising arrival with the late derate applied, so its means lie above the sign-off's. It has no typical corner,
so no spread at TT has been measured for the derivative.

.. list-table:: Insertion delay from the clock tree report of signoff-w6-1
   :header-rows: 1
   :widths: 34 12 27 27

   * - sinks
     - count
     - earliest, mean, latest at SS
     - earliest, mean, latest at FF
   * - core_clk, all registers
     - 14,864
     - 341.1, 364.7, 397.0 ps
     - 204.8, 225.6, 257.3 ps
   * - core_clk, ungated registers
     - 488
     - 341.1, 365.8, 380.5 ps
     - 220.0, 245.6, 257.3 ps
   * - host_clk, all registers
     - 169
     - 94.3, 103.8, 111.0 ps
     - 53.0, 63.0, 70.2 ps

The SRAM clock pins arrive up to 117.0 ps after the mean of their unit's registers at SS and up to 103.6 ps at FF,
at most 497.0 ps at SS and 335.4 ps at FF, all at ``u_relaxed.g_way[1].u_unexp`` (clock tree report of signoff-w6-1).
The registers at the ports lie within 23.2 ps of the mean arrival on core_clk (992 registers) and within 7.8 ps on
host_clk (133 registers) at SS, and within 28.8 ps and 8.4 ps at FF (signoff-w6-1). The sign-off's bars are 65 ps on
core_clk and 83.3 ps on host_clk.

To balance the derivative in your tree, treat its clock pins as sinks with its own mean arrivals. The clock must reach
core_clk of the derivative 338 ps before it reaches the neighbours' registers at SS, 255 ps at TT and 210 ps at FF,
and host_clk 94 ps, 70 ps and 58 ps before. That is 3 to 7 ps more on core_clk and about 6 ps more on host_clk than
for a released slice, so a tree balanced for ``tme`` slices is off by that much at a ``tme_w6``. The delay scales by
about 1.61 between SS and FF. The Liberty views carry min_clock_tree_path and max_clock_tree_path arcs of 295.1 to
459.6 ps rising on core_clk at SS (slow view of signoff-w6-1).

The port budgets of the derivative count from ``u_slice.u_context.salts[185][5]$_DFFE_PP_/CLK`` on core_clk and
``u_slice.u_post_fifo.u_ram_low.write_data[41]$_DFFE_PP_/CLK`` on host_clk. Time its ports through the views as for
the released slice, with these arrivals and guard bands.

.. list-table:: Reference registers of tme_w6, early and late arrival from the clock pin (run top-read-2)
   :header-rows: 1
   :widths: 16 28 28 28

   * - clock
     - SS
     - TT
     - FF
   * - core_clk
     - 299.5, 350.9 ps
     - 231.8, 270.0 ps
     - 195.7, 226.9 ps
   * - host_clk
     - 67.4, 84.2 ps
     - 53.3, 65.6 ps
     - 46.3, 56.2 ps

.. list-table:: Guard bands in the Liberty views of tme_w6, setup and hold at SS, TT and FF (run top-read-2)
   :header-rows: 1
   :widths: 16 42 42

   * - interface
     - setup
     - hold
   * - hdr
     - 12.9, 7.2, 4.1 ps
     - 0.9, 0.9, 0.7 ps
   * - post
     - 15.9, 8.5, 5.1 ps
     - 0.0, 0.0, 0.2 ps
   * - match
     - 14.8, 8.0, 4.5 ps
     - 0.0, 0.0, 0.0 ps
   * - exc
     - 13.0, 7.1, 4.2 ps
     - 0.0, 0.0, 0.0 ps
   * - scan
     - 12.7, 7.4, 4.5 ps
     - 0.0, 0.0, 0.0 ps
   * - reset
     - 8.5, 4.7, 3.0 ps
     - none

Timed this way, the derivative's interfaces were at most 4.2 ps more optimistic at the top than in the block (hdr
hold at SS) and at most 10.8 ps more pessimistic (scan setup at SS), in run top-read-2.

Port budgets
~~~~~~~~~~~~

The derivative reads the released constraint files, and its limits give every link the released share, so its port
budgets are those of the released base at 1.30 ns. The written SDC of signoff-w6-1 carries these maximum delays, and a
minimum delay of 0, on every port.

.. list-table:: Port budgets of tme_w6 in the functional mode, from the written SDC of signoff-w6-1
   :header-rows: 1
   :widths: 46 14 20 20

   * - ports
     - clock
     - share of the period
     - at 1.30 ns
   * - hdr_valid, hdr_data in, hdr_ready out
     - core_clk
     - 40%
     - 520 ps
   * - post_valid, post_data in, post_ready out
     - host_clk
     - 45%
     - 749.7 ps
   * - match_valid, match_data out, match_ready in
     - core_clk
     - 50%
     - 650 ps
   * - exc_valid, exc_data out, exc_ready in
     - core_clk
     - 55%
     - 715 ps
   * - scan_en, test_mode, scan_in[14:0] in, scan_out[14:0] out
     - core_clk
     - 50%
     - 650 ps
   * - scan_in[15] in, scan_out[15] out
     - host_clk
     - 50%
     - 833 ps

The shift mode, the input drivers and output loads, the port buffers and the reset ports are the same as in the
released slice. The budgets start at the mean clock arrival, so they start at the derivative's later arrivals in the
table above.

Resets
~~~~~~

The resets are the same as in the released slice: the same ports and synchronizers, the same minimum length of 16
cycles of each clock with both clocks running, and the same effect at the ports. In the four-state reset check of
signoff-w6-1, hdr_ready rose 261 core cycles after each core reset ended, the same count as in release-1 and within
the 300 cycles that the interface allows. The testbench's reset run passed at six ways on the RTL and on the
synthesized and final netlists in signoff-w6-1.

Scan
~~~~

Scan is the same as in the released slice, with 16 chains that are stitched, numbered and clocked in the same way and
no lockup latch. As in the released slice, 23 flops are left out of the chains, because the sign-off counts 15,033
registers and the chains hold 15,010 (signoff-w6-1). The chains are longer than the released ones.

.. list-table:: Chains of run signoff-w6-1 (``build/tme_w6/scan_chains.txt``)
   :header-rows: 1
   :widths: 30 30 40

   * - chains
     - clock
     - flops in each
   * - 0 to 2
     - core_clk
     - 991
   * - 3 to 14
     - core_clk
     - 990
   * - 15
     - host_clk
     - 157

The longest chain shifts in 991 cycles, 9.91 us at 10 ns. The scan shift simulation through all 16 chains of the final
database passed in signoff-w6-1. The sign-off timed the shift mode at SS, TT and FF, with a worst setup slack of
4.02 ns at SS and a worst hold slack of 4.5 ps at FF (signoff-w6-1). Shift the derivative under the conditions given
for the released slice.

Power
~~~~~

The supplies and the mesh are those of the released slice, built by the same ``flow/pdn.tcl``. The wider die carries
16 M9 straps of each net instead of 14, 1.6 um wide and vertical from y 2.151 to 224.649 um. The pairs repeat every
21.6 um, and each VSS strap lies 0.4 um west of its VDD strap. The first pair is at x 5.36 (VSS) and 7.36 um (VDD),
and the last at x 329.36 and 331.36 um (LEF of signoff-w6-1, left edges). Connect all straps of both nets.

The static drop is analysed as for the released slice, with ideal supplies on the 16 M9 pin shapes of each net at the
power of the workload at TT.

.. list-table:: Static drop of tme_w6 from run signoff-w6-1
   :header-rows: 1
   :widths: 12 22 22 44

   * - rail
     - slice
     - left for the top
     - worst point
   * - VDD
     - 2.80% (19.6 mV)
     - 0.20% (1.4 mV)
     - clkload1, at (68.877, 124.47) um
   * - VSS
     - 2.23% (15.6 mV)
     - 0.77% (5.4 mV)
     - clkbuf_1_0_0_core_clk_regs, at (68.958, 124.74) um

Both worst points lie at cells of the core_clk tree in the west zone, just east of the strict pool's RAM column, and
not at the FIFO register file as in the released slice. On VDD the derivative leaves 1.4 mV of the specification's
3% for your grid, against 6.6 mV for the released base. Like the power, the drop rests on the SRAM estimates below,
so both are estimates.

.. list-table:: Power of tme_w6 on the workload at TT, run signoff-w6-1
   :header-rows: 1
   :widths: 60 40

   * - figure
     - at 1.30 ns
   * - total
     - 145.2 mW
   * - 21 SRAM macros (estimate)
     - 115.6 mW
   * - clock network
     - 11.1 mW
   * - leakage
     - 2.8 mW
   * - supply current, total power over 0.7 V
     - 207 mA
   * - standard-cell idle power over that under the workload
     - 4.62%

The SRAM power is formed as for the released slice. The specification's estimates add up to 67.5 mW for the 21
instances (twelve 256x128 at 4.0 mW, five 256x64 at 2.5 mW, two 256x32 at 1.5 mW and two 128x64 at 2.0 mW), and they
stand in ``signoff/tme_w6.limits.toml`` as ``power.macro_mw``. The idle power check of signoff-w6-1 measured
1.418 mW idle against 30.668 mW under the workload, with all seven unit gates closed in idle.

Routing over and around the slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routing layers (``flow/route.tcl``) and the abstract are the same as in the released slice. Signals run on M2 to
M7 and clocks on M4 to M7, the LEF of signoff-w6-1 obstructs M1 to M9 over the whole outline and leaves V9 free, and
the sign-off found no net above M7 (signoff-w6-1). Route around the derivative and reach its straps as for the
released slice.

.. list-table:: Signal wire length of tme_w6 by layer, run signoff-w6-1
   :header-rows: 1
   :widths: 30 70

   * - layer
     - wire length
   * - M1
     - 0
   * - M2
     - 184,944 um
   * - M3
     - 319,260 um
   * - M4
     - 200,358 um
   * - M5
     - 97,167 um
   * - M6
     - 112,000 um
   * - M7
     - 5,191 um
   * - M8, M9
     - 0
   * - all
     - 918,920 um

The timing and power views rest on the same typical-only SRAM models and the same 10% macro derate as the released
slice, so every arc and slack through a RAM is an estimate here too. The wire capacitance was 154.7 pF at SS, TT and
FF alike (signoff-w6-1). DRC ran its deck on 157 of the die's 782 windows and found 0 judged markers, and LVS found
no open or short, with the macros taken as their LEF pins (signoff-w6-1).

Clock raise of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For the 800 Gb/s part the derivative also comes at core_clk 1.25 ns, as ``tme_w6_raise``. It is one timing ECO round
(``eco/w6_raise_round1.tcl``) on the routed database of ``tme_w6``, with the RTL, netlist function, outline, pins,
macros and clock tree frozen. Its database is ``build/tme_w6/raise/round1`` and its sign-off configuration
``signoff/tme_w6_raise.toml``, with the limits in ``signoff/tme_w6_raise.limits.toml``. The round resized 42 cells
(37 of them by threshold only), added 4 buffers and moved 1 cell, so the LEF, the pins, the clock arrivals and the
tree are those of ``tme_w6`` at 1.30 ns, and everything in this section so far holds for it except the figures below
(run raise-w6-1). Run release-1.3 rebuilt the round from the RTL with every view equal to raise-w6-1's and signed it
off with the same figures.

.. list-table:: Sign-off of the raised derivative at 1.25 ns (run raise-w6-1)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - tme_w6 at 1.30 ns
     - tme_w6_raise at 1.25 ns
   * - setup slack at SS, TT, FF
     - +13.1, +150.5, +222.7 ps
     - +25.3, +159.9, +218.6 ps
   * - hold slack at SS, TT, FF
     - +9.7, +7.5, +4.5 ps
     - +9.6, +7.5, +7.9 ps
   * - power on the workload at TT
     - 145.2 mW
     - 148.1 mW
   * - static drop, VDD and VSS
     - 2.80%
     - 2.91% (20.4 mV), 2.31% (16.2 mV)
   * - idle power ratio, SLVT share
     - 4.62%, 0.55%
     - 4.58%, 0.59%

The port budgets are the shares of section Port budgets at 1.25 ns: 500 ps for the hdr link, 625 ps for the match
link and the core_clk scan ports, 687.5 ps for the exc link, and 749.7 ps and 833 ps on host_clk as before. The
reference registers, their early and late arrivals and the guard bands of the views are those of ``tme_w6`` in the
tables above, equal to 0.1 ps in the raised views. Time the raised derivative's ports as described there, with the
budgets at 1.25 ns.

``make handoff_w6`` lists the raised views beside the derivative's (``raise`` in the first column of
``build/tme_w6/handoff/manifest.txt``): ``final.gds``, ``final.def``, ``final_slow.spef`` and ``final_fast.spef`` in
``build/tme_w6/raise/round1``, and ``tme_w6.lef``, ``tme_w6_slow.lib``, ``tme_w6_typ.lib``, ``tme_w6_fast.lib``,
``tme_w6.v`` and ``tme_w6.sdc`` in its ``views`` folder. The Liberty views are written at 1,250 ps and carry the
library names ``tme_w6_raise_slow`` and the like, with the cell name ``tme_w6``. The written SDC has core_clk at
1,250 ps. Read at the top with the raised budgets, the views passed at every corner, at most 4.2 ps more optimistic
than the block (hdr hold at SS) and 10.8 ps more pessimistic (scan setup at SS). The exc input row, the one closest to
its limit, read +24.5 ps at the top and +25.9 ps in the block at SS (run raise-w6-1).

Open items of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The margins are small, and no ECO round follows the flow's own stage. Functional setup slack is +13.1 ps at SS and
  hold slack +4.5 ps at FF (signoff-w6-1).
* Three mutants of the derivative's draw survive the testbench (run bench-w6-3). The clock gating check catches
  mutants 6 and 17, and mutant 95 is proved harmless in the functional mode (run walker-proof-1). The bench now
  requires hdr_ready to rise exactly 261 core cycles after a functional core reset, which catches mutant 23.
* The derivative's lock holds a die-area goal of at most 76,800 um2. Run release-1.1 judged it passed at
  76,716 um2.
* Each SRAM figure is an estimate, and the VDD drop leaves 0.2 points of the 3% for the top.
* The 1.25 ns version of the derivative (section Clock raise of the derivative) is signed off on its own database
  (run raise-w6-1) but not yet in a release run. No DRC or LVS of slices placed side by side or top-level analysis of
  the static drop has been run with either version. Its views of release 1.1 were read by a top in run top-read-1,
  with the two limits of the Liberty views that the released slice has, and views rewritten by the liberty step
  passed the top read of run top-read-2 (section Databases and views).

Rebuilding the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative builds from the same checkout and with the same tools as the released slice. Every make target ending
in ``_w6`` runs ``flow/w6/tme_w6.mk``, which builds in ``build/tme_w6`` and leaves ``build/tme`` as it is. ``make
handoff`` and ``make signoff`` do not build the derivative.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - command
     - builds
   * - ``make gds_w6 views_w6``
     - the derivative from the RTL through the finish stage, with the placement gate after placement, and its GDS,
       DEF, netlist, SPEF, LEF, SDC and three Liberty views in ``build/tme_w6``
   * - ``make raise_w6 raise_views_w6``
     - the ECO round of the raise on ``build/tme_w6/final.odb``, with its GDS, DEF, netlist and SPEF, and its LEF,
       SDC and three Liberty views at 1,250 ps in ``build/tme_w6/raise/round1``
   * - ``make handoff_w6``
     - all of the above and ``build/tme_w6/handoff/manifest.txt``, one line for each of the twenty views with
       ``base`` or ``raise`` as its database, its size in bytes, its SHA-256 digest and its path
   * - ``make signoff_w6``
     - all of the above with the floorplan check and the column demand, then the sign-offs on
       ``signoff/tme_w6.toml`` and ``signoff/tme_w6_raise.toml`` beside the own checks of both databases
       (``own_checks_w6`` and ``raise_checks_w6``). Before the raise, the derivative alone took 4 hours 9 minutes
       with a largest process of 22.6 GB in signoff-w6-1, of which 2 hours 33 minutes to the manifest

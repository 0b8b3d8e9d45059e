place-w6-1: placement of the six-way derivative at 1.30 ns
=========================================================

The first placement of ``tme_w6`` ran twice with the same result: in the working build from the flow files of 812b90e,
and as the first stages of ``make signoff_w6`` in a fresh clone of 9e7c3f8 (run signoff-w6-1). Both gave the same
netlist and placed database byte for byte, at 4 threads. The floorplan is the one of the plan's section Six-way
derivative: 333.936 x 222.48 um core, six way columns with shared channels, 40 um spine.

Placement gate
--------------

The placed design meets the gate of at least 0 ps with scan flops, clock gates, 5% OCV and 39 ps of setup
uncertainty, with ideal clocks::

   worst slack max 3.39
   tns max 0.00
   Design area 34500 um^2 46% utilization.
   cells L   35316   36.0%
   cells R   62692   64.0%
   cells SL      0    0.0%
   place_gate: worst setup slack 3.39 ps, total negative slack 0.00 ps at the slow corner
   place_gate: passed

The floorplan check passed all 50 of its checks (utilization 46.4%, 12,871 um2 of cells and 21,629 um2 of macros,
aspect 1.501, columns at 107.14, 143.86, 164.92, 221.62, 242.68 and 279.40 um, spine 39.98 um, channels 20.00 um, gaps
4.34 um).

Worst paths
-----------

The worst core_clk endpoint is an input path, not decide. exc_ready arrives at 55% of the period by its budget and
fans out to the exception queue's write enables:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - endpoint
     - kind
     - slack
   * - exc_data[55] register, from exc_ready
     - port budget, ideal clock
     - +3.4 ps
   * - u_issue.match_free[3], from a header port
     - port budget, ideal clock
     - +8.6 ps
   * - u_hdr_in.tail_data[2], from hdr_data
     - port budget, ideal clock
     - +8.9 ps
   * - pipe_exc_data[1], from u_relaxed.op3[197]
     - register to register (decide to the exception push register)
     - +148.8 ps
   * - table_write_word[50]
     - register to register
     - +157.2 ps

The port budgets are read against the mean clock arrival once the tree is built, so these paths gain or lose the
difference between the tree's insertion delay and the budget's reference, as in the released slice. The six-way decide
path, from op3 through the 6-way priority and the 12:1 record select into the exception push register, keeps 148.8 ps
at placement. The per-way compare in the capture stage that the plan held ready was therefore not needed, and the RTL
of the derivative is that of the released slice with WAYS = 6.

M6 over the columns and congestion
----------------------------------

A global route of the placed database with the routing stage's settings (``make congestion_w6``,
``flow/w6/congestion.tcl``) ends with no overflow on any layer after one extra iteration:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - layer
     - resource
     - demand
     - usage
     - overflow
   * - M2
     - 1,465,800
     - 375,655
     - 25.63%
     - 0
   * - M3
     - 1,936,115
     - 535,480
     - 27.66%
     - 0
   * - M4
     - 1,479,629
     - 274,204
     - 18.53%
     - 0
   * - M5
     - 1,637,246
     - 157,437
     - 9.62%
     - 0
   * - M6
     - 1,332,117
     - 184,940
     - 13.88%
     - 0
   * - M7
     - 1,261,550
     - 6,538
     - 0.52%
     - 0

The global-route wires on M6 across the middle of each way RAM, against the 924 usable tracks over a RAM and the 522
nets that the column count of the plan gives for the middle and inner columns:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - column
     - posted, south and north
     - unexpected, south and north
     - column count
   * - outer
     - 44, 153
     - 19, 36
     - 0
   * - middle
     - 277, 191
     - 242, 179
     - 522
   * - inner
     - 256, 159
     - 242, 149
     - 522

No column carries more than 277 of its 924 tracks, so the channel sharing of the derivative's floorplan leaves M6 with
room. The global route carries fewer wires across the middle and inner columns than the column count assumes. Where the
placer put each capture register, and so why, was not examined.

.. image:: ../doc/congestion_w6.png

The map (``doc/congestion_w6.png``, from ``scripts/congestion_picture.py``) shows M6 use in 5.7 um tiles against
about 67 usable tracks a tile: pale below 25%, then 25 to 50%, 50 to 75% in dark blue, orange from 75%. The way RAMs
and other macros are outlined. The busiest tile, 77%, lies in the spine between the RAM rows, where decide and its
write-data registers sit. Over the columns M6 stays below 50%.

Early sign-off
--------------

``signoff run signoff/tme_w6.toml --early`` on the placed database of the clean clone::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 18 s
   PASS  exceptions   3 of 3 items passed, 184 s
   PASS  constrained  19 of 19 items passed, 184 s
   PASS  sdc          21 of 21 items passed, 185 s
   SIGNOFF PARTIAL tme_w6 (not signed off): 5 passed

The clock tree, routing and the full sign-off belong to run signoff-w6-1.

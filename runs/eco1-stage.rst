eco1-stage: the ECO stage on the routed base and the raised database
====================================================================

``eco/eco1/eco1.tcl`` makes the gate edits of ECO 1 (``eco/eco1/patch.tcl``) on the base's final database of release
1.3 (``build/tme/final.odb``, rebuilt by the frozen flow equal to release 1.3), repairs timing with every start cell
dont_touch, places the spare groups (``eco/eco1/spares.tcl``), routes the changed nets incrementally, fills, extracts
and times the result at 1.30 ns. The same script runs on the raised database at 1.25 ns. The edits
themselves were proved before routing: a database with only the six patch cells passed the sign-off's equivalence
against the patched netlist (``--only equiv``, 63 s, 6 of 6 items), on both start databases.

Every try found the same selects and made the same edits::

   eco1: issue counter select _045662_ feeds 16 sequence bits
   eco1: host pick (low when picked) _045026_
   eco1: operation select net14461 (root _057080_, 15 of bits 119:104 on net14460)
   eco1: removed 0 start cells:
   spares: 70 groups, 980 cells (1.09% of 89527 standard cells), 140 flops, in 20.0 s
   spares: worst register 20.92 um from a group (u_strict.u_queue.queue_body\[3\]\[66\]$_DFFE_PP_), limit 25.0 um
   eco1: 6 cells added (6 patch, 0 repair), 0 removed, 0 resized, 980 spare cells placed

The repair found no setup path under its margin of 10 ps and no hold path under 5 ps at FF, so it added no cell.

Tries of the stage
------------------

The stage was run on the base's final database (``make tme_eco1``, 6 threads, three memory slots) until its route
completed. Each try that stopped changed the script:

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - try
     - stopped at
     - cause and change
   * - 1
     - detailed route, second iteration: ``[ERROR DRT-1231] Pin u_strict.u_queue.queue_body\[5\]\[23\]$_DFFE_PP_/SE
       does not have access point``
     - The flop sits next to spare group ``spare_3_3``, placed abutting routed cells. The spares keep one site from
       every placed cell, the new cells are legalized with one site of padding, and the signal nets of the start
       cells within two sites of a new cell in its row lose their wires and are routed again (969 nets).
   * - 2
     - ``check_placement``: ``[WARNING DPL-0011] Padding check failed (843)``, ``DPL-0033``
     - The padding stayed set for the check, which then judged the start cells' own abutment. It is set back to 0
       before the check.
   * - 3
     - completed in 1,821 s (21.8 GB), but setup fell from +31.2 ps to +1.5 ps at ``pipe_exc_data[60]``
     - The OR2 took the operation select from its root, an OA21x2 whose output then carried 23.3 fF with 155 ps of
       slew, and every field of the record lost 30 ps. The OR2 (now OR2x4) takes the select from the first buffer net
       below the root instead, which leaves the root's load as it was.
   * - 4
     - stopped by hand after the repair, which saw +15.9 ps on the 16 bits when the OR2 took the buffer net of
       15 of the pins, one level further down
     - The first buffer net below the root is used, and the estimate showed the start's +31.2 ps again.
   * - 5
     - detailed route: DRT-1231 again at ``queue_body\[5\]\[23\]/SE``
     - ``spare_3_3_buffer`` (BUFx12f) lies in the row above that flop. The neighbours' nets are taken from the cell's
       row and the rows above and below (2,292 nets).
   * - 6
     - detailed route: ``[ERROR DRT-1231] Pin u_exc_out.entries\[16\]\[118\]$_DFFE_PP_/SI does not have access
       point``, on both databases, with no new cell within 10 um
     - The stage reads the pins that the router names from its log, removes the wires of every signal net of the
       cells within ten sites and one row of the pin's cell, and routes again, at most three times.
   * - 7
     - completed after a second route in the same session, in 4,557 s (22.0 GB), with setup +28.3 ps at
       ``pipe_exc_data[60]`` and hold +5.0 ps at ``u_match_out.entries[0][9]/SI``, but 539 markers after 64
       iterations: 157 shorts, 233 end-of-line keep-outs, 70 rechecks and others, 418 of them on M2 and 109 naming a
       spare cell
     - Routing again in the same session after DRT-1231 does not converge. The stage now routes once and stops with
       an error on any marker in its report. The database of try 7 was not signed off.

The raised database took tries 6 and 7 alongside the base, from its own start, and stopped at the same pin
(``u_exc_out.entries\[16\]\[118\]$_DFFE_PP_/SI``) in its first route both times. Its second route of try 7 was stopped
by hand once the base's had failed to converge. Its edits found the same nets as the base's (``_045662_``,
``_045026_``, ``net14461`` below ``_057080_``), and its repair added no cell.

   * - 8
     - completed in 3,559 s (20.8 GB) with 0 markers after its route, setup +35.9 ps and hold +6.4 ps: the wires of
       every signal net (88,480) were removed, the clock nets' wires and the guides kept, and all signal nets routed
       again. The sign-off of this database stopped in its netlist read: ``ERROR: Cannot add cell `\spare_0_0_tie0'
       because a signal with the same name was already created`` (rtl, structure, crossings and equiv).
     - The approach of the kit's ECO notes routes clean, so the stage takes it. Try 8 ran from a copy of the stage
       whose logic equals the committed script of 65414f5 (its comment and one message differ). The spares' tie nets
       had the names of their tie cells, and are now ``spare_<column>_<row>_low<n>``. The SPEF warnings
       ``STA-1652 ... pin spare_1_5_tie3:32 not found`` of try 3 came from the same clash.

Try 9 ran through make at commit 1b7a890 on both databases side by side (each 6 threads, about 21.7 GB), the raised
database in a memory slot folder of its own. Both routed with no marker:

.. list-table::
   :header-rows: 1

   * - database
     - time, peak
     - setup at SS, before and after
     - hold, before and after
     - cells added, removed, resized, moved
     - spares
   * - ``tme_eco1`` at 1.30 ns
     - 3,122 s, 21.7 GB
     - +31.2 ps, +35.9 ps
     - +6.9 ps, +6.4 ps
     - 6, 0, 0, 0
     - 980 (70 groups), 20.9 um
   * - ``tme_raise_eco1`` at 1.25 ns
     - 3,088 s, 21.7 GB
     - +29.4 ps, +23.0 ps
     - +6.9 ps, +5.0 ps
     - 6, 0, 0, 0
     - 980 (70 groups), 20.9 um

The base's result equals try 8's, so the stage repeats exactly at its pinned thread count. The slack is the stage's
own report on its extracted parasitics with the func SDC (hold at FF with the 8 ps uncertainty), not the sign-off's.
A partial sign-off of each (``--only lock,equiv,frozen,structure,placement``) then passed every item::

   PASS  structure    7 of 7 items passed, 44 s
   PASS  placement    4 of 4 items passed, 107 s
   PASS  equiv        6 of 6 items passed, 114 s
   PASS  frozen       6 of 6 items passed, 238 s
           note: clock_tree: frozen.except allows 140 changes
   SIGNOFF PARTIAL tme_eco1 (not signed off): 5 passed

and the same five for ``tme_raise_eco1`` (equiv 120 s, frozen 240 s). The 140 clock tree changes that the exception
allows are the spare flops. The full sign-offs, with ``--record``, the own checks, the views and the top read of both
databases were not run.

What is known and open
----------------------

Setup and hold stay within a few ps of the start once routed (try 7: +28.3 and +5.0 ps, against +31.2 and +6.9 ps),
so the edits and the spares cost little timing. What is open is a clean incremental route. Three settings of the spares
and the rerouted nets each failed in a different way: spares abutting routed cells (a pin of a neighbour without
access), one site apart with the neighbours' nets in their own row routed again (the pin of a cell in the row above),
and with the neighbours in three rows routed again (a pin at the far end of a rerouted scan net, 10 um from any new
cell). Full isolation of the spares, with no routed cell in the rows above and below, spread the groups in the
middle of the core over up to 40 by 44 um and left a register 28.5 um from its group, so it was not run.

Try 8 took the approach that the kit's ECO notes report as clean: remove the wires of every signal net and keep the
global route's guides. It routed with no marker, and its setup (+35.9 ps) came out 4.7 ps better than the start's,
because every signal net was routed again around the new cells. On the raised database the same route left +23.0 ps,
6.4 ps less than its start. Neither ECO database is fully signed off yet.

repair-1: make signoff and make signoff_w6 on the mode-switch repair without the flush confirmation
======================================================================================================

At 18:58 on 28 December ``make signoff SIGNOFF_ARGS=--record`` and ``make signoff_w6 SIGNOFF_ARGS=--record`` started
side by side in the working tree of the repository, with ``build`` a link to an empty cache folder and a 16 GB swap
file. The RTL was that of ab12c10 (Yosys writes the same netlist as for ffea2b8): the mode-switch repair without the
flush confirmation, which came later (merge 5359862). Commits that touched only documents, proofs, bad-input patches
and protocol models landed in the tree while the run went on, so this is not a release run, and its databases do not
carry the final RTL. Its figures were written to ``runs/signoff.csv`` by ``--record`` and not committed, since the
next layout records them again.

``make signoff`` ended at 01:14:42 with every part passed, which shows the repaired make flow: the flow part is
written again, the hand-off manifest was built, and the raise checks ran the scan shift of the raised database::

   signoff: flow: exit status 0
   signoff: signoff_tme: exit status 0
   signoff: own_checks: exit status 0
   signoff: raise_checks: exit status 0
   signoff: signoff_tme_raise: exit status 0
   signoff: every part passed

``make signoff_w6`` failed::

   signoff_w6: flow: exit status none
   signoff_w6: signoff: exit status 0
   signoff_w6: own_checks: exit status 0
   signoff_w6: raise: exit status none
   signoff_w6: signoff_raise: exit status none
   signoff_w6: raise_checks: exit status none
   signoff_w6: FAILED: flow raise signoff_raise raise_checks

Round 1 of the derivative's raise stopped in the detailed router's second iteration (7, then 5 markers left)::

   [ERROR DRT-1231] Pin u_slice.pipe_exc_data\[73\]$_SDFFCE_PN0P_/D does not have access point

The round had resized one cell, swapped 11 in threshold and moved one, and routed the 31 nets that it changed; the
router's pin access covered 4,530 pins. The flop is untouched, 13 um from the nearest changed cell
(``place15151``), and its D net was routed. The router ripped that net up to clear a marker and found no access
point for its pin, as ECO 1's stage did before (run eco1-stage). The flow and raise parts of ``make signoff_w6``
depend on the round, so they wrote no status. Commit 8f74fc0 runs a round again with every signal net routed when
its incremental route stops this way.

Sign-off and own checks
-----------------------

::

   SIGNOFF PASS tme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tme_raise: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tme_w6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``tme``
     - ``tme_raise`` (round 2)
     - ``tme_w6``
   * - period
     - 1.30 ns
     - 1.25 ns
     - 1.30 ns
   * - setup, hold slack (sign-off's worst)
     - +23.8 ps, +8.0 ps
     - +37.5 ps, +8.0 ps
     - +0.8 ps, +5.0 ps
   * - cells synthesized, cell area, die area
     - 84,592, 12,557 um2, 63,294 um2
     - 84,592, 12,557 um2, 63,294 um2
     - 89,402, 13,168 um2, 76,521 um2
   * - power on the workload at TT
     - 119.6 mW
     - 122.1 mW
     - 145.3 mW
   * - own checks
     - all passed: xcheck, gating, proof, scan shift (16 chains), SLVT 0.54%, idle power 4.73%, clock report
     - all passed: scan shift (16 chains), SLVT 0.64%, idle power 4.69%, clock report
     - all passed: xcheck, gating, proofs at six and four ways, scan shift, SLVT 0.57%, idle power, clock report

The flow stages of the base took 5,752 s for the route and 1,807 s for the ECO stage, and the raise's rounds 4,097 s
and 1,808 s, each including the time spent waiting for memory slots; the derivative's route took 6,423 s and its ECO
stage 2,636 s. The run took six hours for the base, longer than release 1.3's 3 hours 39 minutes, since the bench and
proof runs of the repair shared the machine with it.

The derivative's setup slack of +0.8 ps is far below release 1.3's +13.1 ps on the previous RTL; the paths were not
read, since the RTL has changed again since.

repair-checks-1: proofs and protocol models on the mode-switch repair
=====================================================================

The repair (commit ffea2b8) took the flush-done record away from the strict walker and lets the write-back that ends a
strict flush wait for two free exception places. The own checks that read the RTL were brought to it, and the protocol
models were changed to the repaired design.

Proofs
------

``tests/formal/strict_writeback_proof.sv`` named the walker's removed ``flush_done_valid`` and stopped in elaboration
(``could not resolve hierarchical path name 'flush_done_valid'``). Its lemma that a pending write-back is always picked
no longer holds, because the closing write-back of a flush may wait, so abc pdr could not close it in 21 minutes. The
lemma now reads: a pending write-back is picked, or it ends a flush while the walker holds in FLUSH_DONE, and while a
write-back is pending no other operation is picked. The walker proof's lemma that a write-back is accepted in its
second cycle takes the same exception. Each proof gained one assertion, so the scripts now count 6 and 20 proved
assertions::

   proof: prove: the six assertions hold in every reachable state
   proof: reach: a write-back waits for an issue slot in solver step 36
   PROOF PASS                                  (make proof, and make proof_w6 at six ways)
   walker proof: reach: an operation dequeued behind a write-back finishes in solver step 40
   walker_proof_w6: PASS                       (WAYS = 6 and 4)

The bad inputs of ``make proof-bad``, ``walker_proof_w6-bad`` and ``make checks-bad`` still fail for their planted
reasons, with three patches in ``tests/cases`` brought to the new lines. ``make gating-bad`` and ``gating-probe``, whose
Verilator builds take about 20 minutes on the loaded machine, were not run on the new patch context. ``make xcheck``
stopped on an enum assignment that Icarus Verilog does not accept without a cast (commit ab12c10 adds it, and Yosys
writes the same netlist byte for byte) and then passed.

Protocol models
---------------

The message model now gives the slot its next mode at the flush end, sends record 5 from the decide of the closing
write-back, and has firmware post its held receives again and match new receives against its held messages. It found
one order fault of the repair as built (planted bug 11, section Counterexample of the repair without confirmation of
the plan): with a pool of one, a receive that the host posted just before firmware saw a full-pool drain waits in the
FIFO while the short strict flush runs, decides after the switch and takes a newer header, while the older one that it
matches went to firmware. The model passes only with a rule that the RTL does not have yet: a flush starts once a
configuration write of the slot has issued since the drain began. Results with that rule (4 threads, 300 s limit):

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
   * - messages
     - 8,977,912
     - 20,979,073
     - 261 s
   * - pipeline, 1 way, slot 0 relaxed
     - 5,830,367
     - 11,518,991
     - 235 s
   * - pipeline, 1 way, slot 0 off
     - 2,075,804
     - 3,774,060
     - 45 s
   * - pipeline, 2 ways, slot 0 relaxed
     - 4,519,879
     - 9,003,131
     - 173 s
   * - pipeline, 2 ways, slot 0 off
     - 1,363,748
     - 2,462,548
     - 32 s

``run.sh --plants`` found all 11 planted bugs of the message model and all 6 of the pipeline model. The messages run
and the first pipeline run end close to the 300 s limit on a shared machine. The decode of a requested mode 3 as off is
in neither model, and the rule against relaxed mode while firmware holds a wildcard receive is not exercised.

The confirmation rule is not in the RTL, in the interface or on the bench, so the fault stays open.

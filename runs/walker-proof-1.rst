walker-proof-1: mutant 95 of the derivative's draw
==================================================

Mutant 95 of the tme_w6 draw inverts the strict walker's ``op_to_firmware`` bit on its way into its register and
toggles it in every strict cycle without a dequeue (``tests/cases/mutant_w6_95_op_to_firmware.patch``). It differs
from the design exactly in the odd strict cycles after the last dequeue. Run bench-w6-2 argued that it is equivalent
in functional mode, because the walker never finishes an operation in those cycles, but the argument was not proved.

Proof
-----

``make walker_proof_w6`` (``tests/formal/walker_firmware_proof.sby`` and ``.sv``, run by
``tests/formal/run_walker_proof.sh``, files of commit 8103e60) proves with abc pdr, on the RTL with scan_en and
test_mode at 0, that the walker never finishes an operation in an odd cycle after its dequeue. The harness keeps a
copy of the mutant's register beside the design's, so that the two differ exactly in the odd cycles, and asserts
``!finish || !odd_cycle`` at every core edge. Its environment is the write-back proof's (run proof-1): resets held
at the start and at least four edges long, the host clock free, the RAM outputs and the sweep counter left free.
Nothing is assumed about the data.

The induction needed 18 helper invariants, each proved with the main one:

* No operation in the strict queue's input register or in any of its eight places carries the firmware bit, and the
  queue's write pointer equals its read pointer plus its count. The argument of bench-w6-2 left this out. tme_relaxed
  never sets the bit on a strict operation, and if it did, the walker could go straight to its finish one cycle after
  the dequeue.
* The walker's state is a legal code and never FINISH. CHECK and WALK_READ fall on odd cycles, TAIL and WALK_NEXT on
  even ones.
* No write-back is pending during the table sweep or in TAIL, WALK_READ or WALK_NEXT. Out of reset, a write-back in
  its second cycle is always accepted, so it issues within two cycles of its post, and in CHECK a pending write-back
  was not posted at the last edge.
* Out of reset, a pending write-back or a busy walker keeps the strict clock gate open.

.. list-table::
   :header-rows: 1
   :widths: 30 10 15 45

   * - attempt
     - WAYS
     - time
     - result
   * - smtbmc z3, k-induction, depth 12
     - 4
     - 15 min
     - no result, stopped (base case at step 4, induction at step 10)
   * - abc pdr, with an extra bound on the queue count
     - 4
     - 10 min
     - the bound undecided at frame 47, stopped; every other assertion proved, and the bound was dropped
   * - abc pdr, final harness
     - 4
     - 112 s
     - ``DONE (PASS, rc=0)``, 19 assertions proved
   * - abc pdr, final harness
     - 6
     - 160 s
     - ``DONE (PASS, rc=0)``, 19 assertions proved
   * - abc bmc3 reach task, depth 80
     - 6
     - 66 s
     - an operation dequeued behind a pending write-back finishes at step 40, so the case is reachable
   * - ``make walker_proof_w6``
     - 6, then 4
     - 5 min 24 s
     - ``WALKER PROOF PASS`` at both, then ``walker_proof_w6: PASS``

``make -f scripts/checks_w6.mk walker_proof_w6-bad`` applies ``tests/cases/walker_firmware_strict_op.patch``, which
lets tme_relaxed set the firmware bit on strict operations, and passes only if the bounded task fails with a
counterexample. It did in 44 s::

   walker proof: Output 1 of miter "model/design_aiger" was asserted in frame 28. Time =    14.70 sec
   WALKER PROOF FAIL: task bmc returned FAIL
   walker_proof_w6-bad: PASS, the proof failed on the bad strict operations with a counterexample

What it shows
-------------

``op_to_firmware`` is read only through the exception reason and the terms do_firmware, do_match, do_append and
do_pool_full of ``rtl/tme_strict.sv``, and each of these includes ``finish``. Where the walker finishes, the mutant's
bit equals the design's, so the mutant's next state equals the design's in every reachable state of functional
mode. Mutant 95 is therefore equivalent in functional mode, as the write-back term of the released slice is (run
proof-1). The sign-off still counts it as a survivor.

Not checked
-----------

The step from the proved invariant to equivalence, that the bit is read only under ``finish``, was read from the RTL
and is not part of the proof. The bounded bad-input task stops at its first failure, which is the queue invariant,
so the main assertion's failure on that input was not shown on its own. Test and shift modes are not covered.
k-induction was not retried with more invariants. A miter of the design against the mutant, with
the two copies' registers paired and their RAM outputs shared, was tried afterwards to close the step read from the
RTL: abc pdr closed it in under two seconds at six ways and a bad input failed, but no reach task ended within 10
minutes, so the miter could be vacuous. It is not part of the repository. The proof joined ``own_checks_w6`` after release 1.1, so the
release's own checks did not run it.

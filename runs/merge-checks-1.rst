merge-checks-1: proofs and CI on the merged flush confirmation
===============================================================

Merge 5359862 brings the flush confirmation (run confirm-1) into the mode-switch repair. Its RTL is the RTL of every
later commit named here. On 29 December, in the repository's working tree:

.. list-table::
   :header-rows: 1

   * - step
     - commit
     - result
   * - ``make -f scripts/checks.mk xcheck``
     - 5359862
     - XCHECK PASS
   * - ``make -f scripts/checks.mk proof`` (write-back proof, four ways)
     - 81b355d
     - PROOF PASS: the six assertions hold in every reachable state; reach step 36; 2 min 49 s
   * - ``make -f flow/w6/tme_w6.mk proof_w6`` (six ways)
     - 7ad84f7
     - PROOF PASS: the six assertions hold; reach step 36; 2 min 10 s
   * - ``make -f flow/w6/tme_w6.mk walker_proof_w6`` (six, then four ways)
     - 8f74fc0
     - WALKER PROOF PASS at both: the firmware bit of mutant 95 equals the design's at every finish; reach step 40;
       8 min

``.ci/run`` then ran in a fresh clone of 8f74fc0 with an empty HOME, beside the two branches of run repair-2,
and passed in 24 min 32 s (``ci: 19 passed, 0 failed``). Its gating check built its testbench in about 23 minutes
under that load, within the 2,400 s that 81b355d allows (CI's own run of the previous commit stopped at 900 s). The
bench passed on both slices (16 of 16 items), with lines 98.8% and branches 98.1% on ``tme``. The sign-off's mutant
draw caught 27 of 30 on ``tme`` (survivors 11, 16 and 19, the post FIFO's clock gate held on, the context gate's
test enable held on, and a pending write-back left out of the strict engine's busy term) and 29 of 30 on ``tme_w6``
(survivor 7, the scan unit's gate held on), with 19 of 20 controls (survivor 95, proved harmless by the walker proof).
The lock check did not apply in the clone, which holds no lock.

The message model was not run again: it models the protocol, not the RTL, and it passed with the confirmation in run
repair-checks-1. Gate-level runs come with the sign-offs of run repair-2.

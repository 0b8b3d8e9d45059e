confirm-1: the flush confirmation on the bench
==============================================

The message model (run repair-checks-1) showed that a receive posted just before firmware sees a full-pool drain can
decide after the switch and take a newer header. Commit ab8a27a makes a drain after a full bin or pool wait for a
configuration write of its slot before its flush starts. The bench's firmware now answers every record with reason 2
by writing the slot's own mode as a fence, 0 to 200 cycles later, and the strict run holds the fences back for one
strict slot (full pool, five entries stored) and one relaxed slot (full bin): for 3,000 cycles no record 3, 4 or 5 of
either slot may arrive, reads must show the stored entries unchanged, and a receive posted right behind the header that
found the pool full, and a newer header of its key, must both come back with reason 1. The fences must then be refused
with the word unchanged, and every flush record must follow them.

At commit 72f2a4f, from a clean worktree:

.. list-table::
   :header-rows: 1

   * - level
     - steps
     - result
   * - ``tme``
     - design, bench, coverage, mutants
     - PASS; 16 of 16 bench items; lines 99.04%, branches 98.29%; mutants 27 of 30, controls 20 of 20
   * - ``tme_w6``
     - design, bench
     - PASS; 16 of 16 bench items
   * - ``tme`` bench on the RTL without the confirmation (2111041)
     - all 12 runs
     - the strict and full runs fail, each at a flush record that comes before its fence

The lock check did not apply in the worktree. No mutant of the draw touched the new confirmation logic, so the mutant
figure says nothing about it; the failing run on the RTL without it is the targeted evidence. In the random runs a
flush that starts early shows only when its record comes before the delayed fence (the three seeds sent 0, 0 and 1
fences). A fence that is already queued when a core reset comes could reach an off slot and enable it; no run
provokes that. Gate-level runs, the proofs and the protocol models were not run on this commit.

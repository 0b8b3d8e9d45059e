rotation-2: the flush round test checks each flush against the round
====================================================================

Mutant 1 of the derivative's sign-off draw in run release-1.4d inverts bit 0 of the last flushed slot in the flush
round's comparison (``rtl/tme_scan.sv``, ``member_above``). It survived the sign-off, and the flush round test of
7c1b52a passed with it too (``make -f scripts/checks.mk rotation rotation_w6`` in a worktree of 7c1b52a with the
mutant applied by hand), because that test checked only the bound of the round for slot 200.

The test now also follows every flush: when a flush starts, no slot that lies between the slot flushed last and
the new one in the round may have been confirmed (a write record of it with mode 3) more than 32 core cycles before
the flush-done record of the last flush. After slot 200's flush, the first flush of slot 20 is followed by a write of
mode 0 to slot 201, a fourth slot enabled at the start, so that slots 21 and 201 both wait when slot 20's flush ends.
The test fails if that situation did not arise, and otherwise requires slot 21's flush next. The bound check of slot
200 is unchanged and is reported first, so ``make rotation-bad`` still finds its message. Each run now simulates
about 260 us instead of 170 us.

Runs of ``make -f scripts/checks.mk`` in worktrees of 7c1b52a with the new ``tb/tme_tb.sv``:

.. list-table::
   :header-rows: 1

   * - RTL
     - target
     - result
   * - 7c1b52a
     - ``rotation`` (four ways)
     - BENCH PASS in 264 s: "3 flushes followed the round, slot 21 after slot 20 ahead of slot 201"
   * - 7c1b52a
     - ``rotation_w6`` (six ways)
     - BENCH PASS in 278 s, the same line
   * - 7c1b52a
     - ``rotation-bad`` (tests/cases/flush_lowest_first.patch)
     - "rotation-bad: passed, the test failed on the lowest-first pick" (bound message: slots 20 and 21 started 2 and 1
       flushes before slot 200's own)
   * - 7c1b52a with mutant 1
     - ``rotation``
     - BENCH FAIL in 378 s: "flush of slot 201 started after the flush of slot 20 ended at cycle 198102, but slot 21,
       which comes first in the round, was confirmed at cycle 67222"
   * - 7c1b52a with mutant 1
     - ``rotation_w6``
     - BENCH FAIL in 368 s: the same message at cycles 197092 and 67236

The test at WAYS = 3 (run rotation-1) was not run again. The sign-off was not run again on this test bench: the
flush round test is not one of the sign-off bench's twelve runs, so the sign-off's coverage and mutant figures
still leave mutant 1 counted as a survivor.

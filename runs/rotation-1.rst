rotation-1: the flush round test on the RTL before and after the flush round
=============================================================================

The test ``rotation`` (``tb/tme_tb.sv``) drains slots 20 and 21 again and again from one full bin each, with both links
saturated, and drains slot 200 once by a write of mode 0, 1,500 cycles after the first full bin. Firmware's fences
confirm every drain after a full bin 0 to 200 cycles later. Between slot 200's record 7 and its record 5 the test
allows the flush in progress at the write and at most one flush start of each other slot, and it fails when slot
200's record 5 has not come within 260,000 cycles. It then reads slot 200 as off and counts its three records 4. The
bins are 0 and 1, which a flush scans first, so every flush of slots 20 and 21 shows its start within a few hundred
cycles.

The test ran with ``tb/run_bench.sh`` (Verilator at -O0, builds of 108 to 125 s) on the RTL of ed2509d and on that of
c9f7f30, which takes the lowest confirmed slot. Three ways were built from a copy of ``design.json`` with the bench
defines ``TME_TB_DUT=tme#(.WAYS(3))`` and ``TME_TB_WAYS=3``, which is not in the repository.

.. list-table::
   :header-rows: 1

   * - RTL
     - ways
     - runs (1.30 ns, 1.25 ns, seed 2 at 1.30 ns)
     - run time
   * - ed2509d
     - 4
     - pass, pass, pass
     - 134, 113, 211 s
   * - ed2509d
     - 6
     - pass, pass, pass
     - 129, 102, 111 s
   * - ed2509d
     - 3
     - pass, pass, not run
     - 113, 114 s
   * - c9f7f30
     - 4
     - fail, fail, fail
     - 222, 189, 207 s
   * - c9f7f30
     - 6
     - fail, fail, fail
     - 215, 192, 210 s
   * - c9f7f30
     - 3
     - fail, fail, not run
     - 181, 170 s

On the new RTL slot 200's record 5 came 128,000 to 129,500 cycles after its record 7, and 194,660 cycles with seed 2
at four ways, where slot 20 was in progress and slot 21 flushed once first::

   test rotation: slot 200 flushed behind the flush of slot 21 in progress and 0 and 0 of slots 20 and 21

Every run on the old RTL failed on the bound, 194,700 to 198,300 cycles after the write, for example at four ways::

   ERROR at 259166.05 ns: besides the flush of slot 21 in progress at the write of slot 200, slots 20 and 21 started 2
   and 1 flushes before its own, 196834 cycles after its write record (at most one each allowed)

The reference model checked every record of every run (65,000 to 98,000 records a run) and raised no error besides
the bound. It does not check which slot flushes next, only that one flush runs at a time. The tests full, switch,
modes, strict, workload and random (seed 1) still pass at ed2509d.

``make rotation rotation-bad`` then ran the four-way test through the new make targets: ``rotation`` passed in 120 s,
and ``rotation-bad`` failed the test on a copy of the RTL patched with ``tests/cases/flush_lowest_first.patch`` with
the error above. ``make check`` runs ``rotation`` and ``make check_w6`` runs ``rotation_w6``.

Commit 5eb53a2 then made the round cheaper with the same order. On its RTL the test passed at four ways with seeds 1
and 2 (113 and 176 s) and at six ways through ``make rotation_w6`` (145 s), and ``rotation-bad``, with the patch
regenerated against that RTL, failed the test on the lowest-first pick with the error above. Three ways and 1.25 ns
were not run again on it.

Weaknesses: seed 1 has slot 21 in progress at every width, so the longest path (20, then 21, then 200) ran only with
seed 2 at four ways. The test checks the bound, not the exact order of the round. The test is not among the twelve
runs of the sign-off's bench (``design.json``), whose runs must stay within about 40 s together and which the
sign-off repeats for gate-level simulation and mutants, so the sign-off's coverage and mutants do not include it.

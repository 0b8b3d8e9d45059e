bench-w6-1: the bench at six ways and the released bench after the change
=========================================================================

The bench takes its DUT module and WAYS from the bench defines TME_TB_DUT and TME_TB_WAYS, whose defaults are ``tme``
and 4. ``design_w6.json`` sets ``tme_w6`` and 6. Where the bench assumed four ways it now uses WAYS: the full run
fills a bin of receives to WAYS + 1 entries and a bin of headers to WAYS + 2, the mixed full bins take WAYS + 1 keys
from as many slots, the modes run fills its bin to WAYS, and the random run shares a bin among WAYS keys and draws
sources and keys by WAYS. Each draw still takes one random number, so the four-way stimulus is unchanged.

Two runs of ``signoff run ... --only lock,design,bench,coverage,mutants`` at -j 4, both with the bench of 9e7c3f8
(SHA-256 0ac43648... of ``tb/tme_tb.sv`` in both reports):

* ``signoff/tme_w6.toml`` (``make bench_w6``), in build/tme_w6/signoff_bench::

     PASS  lock         2 of 2 items passed, 0 s
     PASS  design       14 of 14 items passed, 14 s
     PASS  bench        16 of 16 items passed, 360 s
     PASS  coverage     3 of 3 items passed, 363 s
     PASS  mutants      2 of 2 items passed, 680 s
     SIGNOFF PARTIAL tme_w6 (not signed off): 5 passed

* ``signoff/tme.toml``, in build/tme/signoff_bench_w6change: lock, design (14 of 14), bench (16 of 16), coverage and
  mutants passed, SIGNOFF PARTIAL with 5 passed.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - tme_w6
     - tme after the change
     - tme in release-1
   * - relaxed operations per 1000 cycles (at least 500)
     - 500
     - 500
     - 500
   * - relaxed latency, cycles (at most 7)
     - 6
     - 6
     - 6
   * - strict walk, cycles per entry (at most 2)
     - 2
     - 2
     - 2
   * - workload window, ns
     - 3,574.3 to 24,379.5
     - 3,574.3 to 24,379.5
     - 3,574.3 to 24,379.5
   * - idle window, ns
     - 657.1 to 5,857.1
     - 657.1 to 5,857.1
     - 657.1 to 5,857.1
   * - lines and branches covered
     - 98.76%, 98.06%
     - 98.76%, 98.06%
     - 98.76%, 98.06%
   * - mutants caught, all and control
     - 27 of 30, 18 of 20
     - 26 of 30, 20 of 20
     - 26 of 30, 20 of 20
   * - RTL simulation of the twelve runs
     - 4.1 s
     - 5.2 s
     - 4.0 s

The minimum and maximum of each figure over the runs are equal in all three as well. The released bench's twelve logs
are the same as release-1's line for line, apart from the bench's file path and line in the ``$finish`` message and the
progress line of the mixed full bins, which now prints the count of slots as a number. Its four survivors are
release-1's (10, 11, 16 and 19) and no verdict differs. Only the run that caught mutant 5 changed, from ``resets`` to
``random`` with seed 3: both runs fail with that mutant on, and the sign-off records the one that it sees first, which
depends on the order in which its parallel jobs end.

The derivative's draw differs from the released one because every instance sits under ``u_slice``. Its survivors are
6 (``scan_active`` stuck at 1), 17 (the FIFO gate's enable stuck at 1), 23 (the core reset synchronizer's test_mode
stuck at 1), and in control logic 95 (``op_to_firmware`` after a dequeue inverted) and 101 (``do_firmware`` stuck at 0
in ``release_match``). Mutant 4 was proved equivalent. The bars pass. Each survivor is answered in the record that
follows this one, or listed in the README as open.

A direct Verilator build of the four-way ``tme`` with TME_TB_WAYS = 6 fails the modes, full and random runs ("record
... does not fit", "unexpected record"), so the bench notices a way count that differs from the design's.

eco1-bench-0: the patched testbench on the frozen RTL
=====================================================

Revision 2 of the interface puts the arrival counter into bits 119:104 of record 6. The test patch
(``eco/eco1/test.patch``) changes the reference model and adds the checks below, and the frozen testbench and model
stay as they are. Before any RTL change, the patched testbench and model ran on the release 1.3 RTL, to show that they
fail at the new field and nowhere else. That failure is the reason for the RTL change after freeze. The run used
``make eco1_src eco1_bench_frozen`` (``eco/eco1/bench_frozen.sh``: Verilator with the sign-off's options but -O0, the
twelve runs of ``design.json`` with ``+period_ns=1.3`` last), at commit 9098dbd with the test patch of the next
commit::

   bench_frozen: built in 112 s
   bench_frozen: test=workload: BENCH FAIL in 1 s, all 10 errors at the record 6 counter
   bench_frozen: test=full: BENCH FAIL in 16 s, all 1069 errors at the record 6 counter
   bench_frozen: test=wake: BENCH FAIL in 10 s, all 26 errors at the record 6 counter
   bench_frozen: 12 runs: 12 failed at record 6 bits 119:104 alone, 0 passed, 0 failed otherwise
   bench_frozen: every failure is at record 6 bits 119:104 alone, as expected of the frozen RTL

The first error of each run is the first read of the run, ``record 6 counter 0 of host op 1001 ..., expected 1``. Every
run reads the counter in its fences, so all twelve fail. With the unpatched testbench all twelve runs pass, and the
script fails with "not every failure is at record 6 bits 119:104 alone", which shows the script failing on a bad input.

.. list-table::
   :header-rows: 1

   * - run
     - checks added
   * - every run
     - each record 6 counter against the operations accepted before the read, modulo 2^16, exactly where the
       read issues before the next operation and within the window of headers that may race it otherwise; at each
       core reset and at the end, every read placed against the sequence numbers of records 1 to 4 and of the other
       reads
   * - modes
     - back-to-back reads, reads between headers and posted receives, reads racing both ports, reads during a drain
       after a full bin, reads across relaxed, strict and relaxed mode switches
   * - backpressure
     - reads queued while exc_ready is held low, on the host stream alone, behind matches and racing headers
   * - resets
     - a read first after both resets, after a core reset alone (counter 0), after a host reset alone (counter kept)
       and after a core reset in mid-traffic
   * - wake
     - 65,524 operations to firmware through two off slots, split over both ports, then one operation at a time
       across the wrap with two reads after each (65533, 65534, 65535, 0, 1, 2, 3)

Two existing lines changed meaning, and no check was removed. The record 6 match required bits 123:72 to be zero and
now requires 123:120 and 103:72, because the counter has its own check. A run whose only errors are at the record 6
counter now runs to its end instead of stopping 400 cycles after the first error, so that the frozen RTL shows
whether anything else fails.

On the patched RTL, the sign-off's bench, coverage and mutants of ``signoff/tme_eco1.toml`` passed: bench 16 of 16
items, lines 98.76% and branches 98.06%, mutants 27 of 30 caught (2 more proved equivalent) and 20 of 20 in control
logic. The three survivors are those of release 1.3 (``post_fifo_active`` stuck at 1, the context gate's test enable
stuck at 1, ``wb_valid`` stuck at 0 in ``u_strict.busy_next``). The draw put no mutant into the new logic, and no
other seed was tried. The exact reads at 0 and at 65533 to 65535 give every counter bit both values. Verilator time
of the twelve runs rose from 2.85 s to 4.40 s.

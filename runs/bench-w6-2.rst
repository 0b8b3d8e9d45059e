bench-w6-2: answers to the derivative's surviving mutants
========================================================

Run bench-w6-1 left five survivors in the derivative's draw. Each was written as a patch in ``tests/cases`` and run
against all twelve bench runs at WAYS = 6 and at WAYS = 4, by plusarg-switched copies of the RTL outside the
repository.

.. list-table::
   :header-rows: 1
   :widths: 8 30 42 20

   * - mutant
     - patch
     - what it changes
     - answer
   * - 6
     - ``mutant_w6_6_scan_gate_open.patch``
     - keeps the scan unit's clock gate open, which no port shows in functional mode
     - the clock gating check fails it at both way counts: "the scan gate pulsed in 2013 idle cycles"
   * - 17
     - ``mutant_w6_17_post_fifo_gate_open.patch``
     - keeps the FIFO read side's gate open, as ``gating_post_fifo_open.patch`` does
     - the clock gating check fails it at both way counts: "the post_fifo gate pulsed in 2013 idle cycles"
   * - 23
     - ``mutant_w6_23_core_reset_bypass.patch``
     - bypasses the core reset synchronizer in functional mode, so ``hdr_ready`` first rises 259 core edges after
       ``core_rst_n`` instead of 261, as it does in capture mode
     - open: the interface allows up to 300 core cycles (Interface of the tag-matching slice, Resets), so no port
       check can see it
   * - 95
     - ``mutant_w6_95_op_to_firmware.patch``
     - sets ``op_to_firmware`` in odd cycles after a dequeue, where the walker never finishes an operation, because a
       write-back always issues within two cycles and the next operation cannot finish before the third
     - open: argued equivalent in functional mode and never reached in any run; a proof of it gave no result in 40
       minutes of abc pdr, so it is not proved
   * - 101
     - ``mutant_w6_101_release_match.patch``
     - an operation drained to firmware in the strict queue keeps its match place
     - caught by the full run at both way counts after the change below

The bench drained at most two such operations between resets, and 16 places hide a loss of two. The full run now ends
with ``full_pool_rounds``: it fills the pool to 512 entries on strict slots 112 and 113, then four times sends a header
that walks about 120 entries while eight receives of a fresh strict slot queue behind the walk. The first receive takes
the freed entry, the second finds the pool full and the other six are drained in the queue. 26 operations are drained
between resets. Relaxed pairs on slots 40 to 47 must then reach at least 499.9 operations per 1000 cycles. With the
mutant they reach 133.3 and the run fails. The model predicts every word of the new traffic without change. The full
run grows from 186,265 to 191,609 core cycles, and the other eleven runs are unchanged line for line.

Two runs of ``signoff run ... --only lock,design,bench,coverage,mutants`` at -j 4 with this bench (SHA-256 52eb9acd...
of ``tb/tme_tb.sv``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - tme_w6
     - tme
     - tme in release-1
   * - relaxed operations per 1000 cycles, latency, strict cycles per entry
     - 500, 6, 2
     - 500, 6, 2
     - 500, 6, 2
   * - workload and idle windows, ns
     - 3,574.3 to 24,379.5, 657.1 to 5,857.1
     - the same
     - the same
   * - lines and branches covered
     - 98.76%, 98.06%
     - 98.76%, 98.06%
     - 98.76%, 98.06%
   * - mutants caught, all and control
     - 27 of 30, 19 of 20
     - 26 of 30, 20 of 20
     - 26 of 30, 20 of 20
   * - survivors
     - 6, 17, 23, 95
     - 10, 11, 16, 19
     - 10, 11, 16, 19
   * - RTL simulation of the twelve runs (the sign-off's figure)
     - 3.9 s
     - 5.2 s
     - 4.0 s

Both ended SIGNOFF PARTIAL with 5 passed. The released slice's figures, minimum and maximum included, equal
release-1's, and its mutant verdicts equal those of run bench-w6-1. The released draw holds no counterpart of 95 or
101, so their four-way results come from the patched copies alone.

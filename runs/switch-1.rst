switch-1: the mode-switch repair on the bench
=============================================

A communicator that left relaxed or strict mode never came back to hardware under steady traffic. The flush ended
with the slot off and its firmware flag set, every header sent to firmware set the flag again, and an enabling write
is refused while the flag is set. The repair (commit ffea2b8) keeps the requested mode in slot word bits 62:61 while
the slot drains and sets it at the flush end, and moves the strict flush-done record into the decide of the walker's
closing write-back, so that every record of the drain comes before record 5.

The new test ``switch`` follows the fault's input: both resets, slot 88 enabled relaxed with salt 4, one header every
8 core cycles for slot 88 with random source and tag, a strict write to slot 88 100 cycles later, then headers and
posted receives after record 5. Step 6 of the input (firmware's enabling sequence after record 5) is left out, because
the slot is strict again after record 5 and a write of mode 0 would drain it. The test runs inside the ``modes`` run
(``+test=modes,switch``), since the bench holds at most twelve runs. The reference model now holds the operations of
a draining slot until a record or record 5 decides them, and processes the rest in the mode after the drain.

On the release 1.3 RTL the run fails at record 7 of the strict write, which shows mode 3 and no mode after the drain::

   ERROR at 623.35 ns: record 70000000000000000d00000000001358 (type 7) does not fit; next expected is record type 3
   for slot 88 (window 1) ...

With the bench's stop after the first error lengthened (a build outside the repository), the same run shows the fault
itself, every slot-88 operation after record 5 going to firmware with reason 0::

   ERROR at 26611.65 ns: record 10000f000003fb7b906189ff2d8e5a58 of an operation of slot 88 that entered after the
   flush-done record

On the repaired RTL the test reports ``54 headers and 24 receives after the flush-done record at 1554.2 ns, 24 matched``
and passes on both slices. The sign-off's bench steps at commit ffea2b8's RTL:

.. list-table::
   :header-rows: 1

   * - level
     - steps
     - result
   * - ``tme``
     - lock, design, bench, coverage, mutants
     - PASS; 16 of 16 bench items; lines 99.03%, branches 98.27%; mutants 26 of 30, controls 20 of 20
   * - ``tme_w6``
     - lock, design, bench
     - PASS; 16 of 16 bench items
   * - ``tme`` on the release 1.3 RTL
     - lock, design, bench
     - FAIL; 10 of 16 items; the strict, full, modes and three random runs fail

The four surviving mutants are ``post_fifo_active`` stuck at 1 (``rtl/tme.sv``), test_mode stuck at 1 at a clock
gate (``rtl/tme_icg.sv``), ``wb_valid`` stuck at 0 in the strict engine's busy term (``rtl/tme_strict.sv``) and the
decide's drain kind inverted (``rtl/tme_scan.sv``). The six-way slice's bench was not run on the release 1.3 RTL, and
no gate-level run was made for this record.

Commit 9528791 adds a test for the fourth survivor: the ``modes,switch`` run drains slot 147 eight times behind the
relaxed flush of slot 146, in both engines and at starts 0 to 7 cycles apart, and the mutant then sends a flush-done
record of the wrong engine. The sign-off's mutant step then caught 27 of 30, controls 20 of 20, with bench and coverage
passed (lines 99.0%, branches 98.3%), and the six-way bench passed. Of the three survivors, the clock gate held open and
the write-back left out of the busy term gave port traces equal cycle for cycle to the unmutated design in all twelve
runs (the sign-off's own proofs ran out of time), and the FIFO clock left on moves the first host word after an idle
time one core cycle earlier, which the interface allows.

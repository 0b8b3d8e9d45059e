eco1-diff: registers that the RTL patch changes
===============================================

No tool computes a functional patch, so the gate edits of ECO 1 are written from the registers whose next state
differs between the release 1.3 netlist and the patched one. Both netlists come from ``flow/synth.tcl`` with its
settings at 1.30 ns: ``build/tme/synth.v`` from the frozen RTL and ``build/eco1/synth/synth.v`` from the RTL with
``eco/eco1/rtl.patch`` applied (``make eco1_synth``, 115 s). ``make eco1_diff`` runs ``eco/eco1/register_diff.sh``,
which cuts both netlists at their flops, clock gates and macros, matches the cut points by register name, and compares
every register input, clock gate and macro pin and output port as a function of the register outputs, macro outputs
and input ports. ABC sweeps the miter (``&fraig -x``); every point that it does not prove equal is checked alone
(``&cec -m``), and every counterexample is replayed in Yosys on both netlists before the point counts as different.
An undecided point, a point in one netlist only or a difference that is not on the expected list fails the run. The
run took 196 s on one thread with a 2.2 GB peak, at commit 78306e5 with the script of the next commit::

   register_diff: gold has 14533 registers and 24 clock gates and macros
   register_diff: gate has 14533 registers and 24 clock gates and macros
   register_diff: compare points in gold: 29074 register pins, 1886 clock gate and macro pins, 244 output ports; 16358 free inputs
   register_diff: ABC: Information about 16 sat, 31172 unsat, and 16 undecided
   register_diff: 32 outputs checked alone, 0 of them proved equal there
   REGISTER DIFF PASS: 32 differ as expected

.. list-table::
   :header-rows: 1

   * - register bits
     - release 1.3
     - patched, in the counterexample
     - what selects the new value
   * - ``issue_op[183:168]``, the sequence field of the issue register
     - 0
     - 1
     - a host word of kind 3 (configuration read) picked at issue, with the counter bit at 1
   * - ``pipe_exc_data[119:104]``, the exception push register
     - 0
     - 1
     - a valid configuration read (op3 kind 4) in the relaxed engine's stage 3, with its sequence bit at 1

Every other register, clock gate input, macro input and output port was proved equal. The 16 sequence bits of the
issue register were undecided in the first sweep and refuted alone. The counterexamples are in the run's work folder
(``cone_*.cex``).

``make eco1_diff-bad`` shows the proof failing on two bad inputs: with ``issue_op[168]`` left out of the expected list
it ends ``REGISTER DIFF FAIL: 32 differ; 1 differ unexpectedly (issue_op[168])``, and with the release netlist against
itself it ends ``REGISTER DIFF FAIL: 0 differ; 32 expected to differ are equal (...)``. A copy of the patched netlist
with one flop renamed failed with the register listed as present in one netlist only (run by hand, not in make).

Not covered: three flops without names in each netlist (copies of ``u_strict.u_queue.read_pointer[2:0]``) are paired
by their clock and D net rather than by name; ABC is the only prover for the points shown equal; the comparison is
register by register, so a re-encoded register would show as a difference rather than be hidden.

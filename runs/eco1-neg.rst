eco1-neg: release 1.3's base against the patched netlist
========================================================

The sign-off's equivalence check must see the change of the functional ECO, or a passing ECO database would prove
nothing. This run gave the check the routed base of release 1.3 (``build/tme/final.odb``, rebuilt by the frozen flow
equal to release 1.3) in place of the ECO database, against the patched netlist (``build/eco1/synth/synth.v``, the
patched RTL through ``flow/synth.tcl`` at 1.30 ns), at commit 78306e5::

   signoff run signoff/tme_eco1.toml --only equiv -D eco=build/tme --out build/signoff/eco1_neg -j 4

It failed as it must, at exactly the 32 registers that the patch changes, and nowhere else::

   FAIL  equiv        5 of 6 items passed, 97 s
           fail registers: 32 of 14537 registers' next states differ from the synthesised netlist: issue_op[168], issue_op[169], issue_op[170], issue_op[171], issue_op[172] and 27 more
   SIGNOFF FAIL tme_eco1 (not signed off): 0 passed; failed: equiv

The check's list of points not proved (``equiv/points.txt``) names the issue register's sequence field and bits 119:104
of the exception push register, 16 each:

.. list-table::
   :header-rows: 1

   * - register bits
     - field
     - points
   * - ``issue_op[183:168]``
     - sequence number of the issued operation
     - 16, ``differs registers``
   * - ``pipe_exc_data[119:104]``
     - bits 119:104 of the exception record
     - 16, ``differs registers``

Outputs, clocks, resets, macro inputs and loops passed, so the change is confined to those registers, as the
register difference of the two synthesized netlists says (run eco1-diff). The same check passed on each start
database with the six patch cells alone (run eco1-stage), and the ECO databases' own sign-offs are still open. The run
is not part of ``make signoff``.

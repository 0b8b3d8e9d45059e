bench-w6-3: mutant 23 caught at the ports
=========================================

Mutant 23 of the tme_w6 draw ties the core reset synchronizer's test_mode to 1, so core_rst_n reaches the core
directly in functional mode and hdr_ready first rises 259 core_clk edges after core_rst_n instead of 261.

First attempt: a check at the wrapper
-------------------------------------

Commit 28134f4 added a check module to the bench, bound to every ``tme_rst_sync`` instance under
``TME_TB_RESET_SYNC_CHECK``. In functional mode it requires the synchronized reset to assert with the reset input and
to release exactly two clock edges after the input rises, as Implementation plan of the tag-matching slice, section
Resets, states. The main bench may not reach inside the design, so the check runs as an extra bench of the
derivative's sign-off (``[[extra_bench]]`` in ``signoff/tme_w6.toml``, ``+test=resets``). ``make -f scripts/checks.mk
reset_sync-bad`` applies the mutant's patch and a host-side counterpart
(``tests/cases/reset_sync_host_bypass.patch``) in scratch copies and passes only if the check fails on the right
synchronizer. It did at both way counts, each case failing at 32.04 ns::

   reset_sync-bad: passed, the check failed on each bypassed synchronizer at both way counts

The sign-off's mutant check still counted 23 as a survivor in runs ci-time-2 and ci-time-3. It simulates its mutants
on a netlist that Yosys has flattened (``mutants/mutated.v`` holds the single module tme_w6), so the bound check finds
no ``tme_rst_sync`` instance and never runs. The extra bench stays, because it checks both synchronizers on the RTL,
but it cannot count for mutants.

Second attempt: the release time at the ports
---------------------------------------------

The same section of the plan states that hdr_ready rises 261 cycles after a core reset. Commit 55ae634 makes the main
bench require exactly that in functional mode: from the first core_clk edge that sees core_rst_n high, hdr_ready must
be first seen high at edge 261, with test_mode and scan_en held at 0 from the assertion on. Capture and shift mode are
not checked, since the design bypasses the synchronizer there by intent (259 edges). With ``+trace`` the bench prints
the count.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - run (``tb/run_bench.sh``, seed 1)
     - WAYS
     - result
   * - design: resets, modes, latency, wake, workload
     - 4 and 6
     - BENCH PASS; 261 edges after each of the 15 functional resets, 259 after the 5 in capture mode
   * - mutant 23, without the wrapper check: resets, modes
     - 4 and 6
     - BENCH FAIL, ``hdr_ready rose 259 core_clk edges after core_rst_n, expected 261``

Sign-off's draws
----------------

``signoff run ... --only lock,design,bench,coverage,mutants -j 4`` ran at 55ae634 for both configurations, each with
its own --out, beside the placement and routing of run release-1.1::

   tme_w6: PASS  mutants      2 of 2 items passed, 815 s
           note: survivor 6 (all): rtl/tme.sv:382: u_slice.scan_active stuck at 1
           note: survivor 17 (all): rtl/tme_icg.sv:10: u_slice.u_icg_post_fifo.enable stuck at 1 ...
           note: survivor 95 (control): rtl/tme_strict.sv:442: the value after 'if (dequeue) begin' inverted ...
   tme:    PASS  mutants      2 of 2 items passed, 798 s

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - draw
     - before (ci-time-3, 3d5df5a)
     - after (55ae634)
     - change
   * - tme_w6
     - 27 of 30, 19 of 20; survivors 6, 17, 23, 95
     - 28 of 30 (93.3%), 19 of 20; survivors 6, 17, 95
     - 23 caught by ``test=latency`` with the new message
   * - tme
     - 26 of 30, 20 of 20; survivors 10, 11, 16, 19
     - 26 of 30, 20 of 20; survivors 10, 11, 16, 19
     - none

Coverage stayed at 98.76% of lines and 98.06% of branches in both runs. Survivors 6 and 17 fail the own
clock gating check (run bench-w6-2), and 95 is proved harmless in functional mode (run walker-proof-1).

Not checked
-----------

The port check was run on five of the twelve bench runs in the table above, and on all twelve only inside the
sign-off's bench and mutant checks. Interface of the tag-matching slice, section Resets, gives only the latest time
(300 core cycles), so the exact count rests on the plan. A core_rst_n release on the same picosecond as a clock edge
could make the bench and the synchronizer disagree by one edge; the bench's resets are not placed there, and no run
showed it. Release 1.1 (aa0e2d8) holds the wrapper check but not the port check, so its sign-off counts 23 as a
survivor.

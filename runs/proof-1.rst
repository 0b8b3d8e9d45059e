proof-1: strict gate write-back term
====================================

Survivor 19 of the sign-off's mutant draw removes ``wb_valid`` from ``busy_next`` in tme_strict, the strict engine's
term of the gate enables. Neither the bench nor the clock gating check catches it (run gating-1). ``make proof`` now
shows that no test can: the term is redundant in every reachable state of functional mode.

The proof (``tests/formal/strict_writeback_proof.sby``) reads the whole RTL under a wrapper that ties test_mode low,
toggles core_clk at every solver step, leaves host_clk free and lets either reset assert at any step for at least four
edges of each clock. The RAM outputs and the sweep counter are cut points, so the model has more behaviour than the
design. It asserts at every core clock edge after power-up:

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - output
     - assertion
   * - 0
     - the strict state is a legal code
   * - 1
     - while the table sweep runs, wb_valid is low, the strict state is IDLE, the queue is empty and no entry is held
   * - 2
     - when wb_valid is high, another term of ``busy_next`` or ``pipe_active`` is high
   * - 3
     - when wb_valid is high, tme_issue picks the write-back

The first attempts did not converge. On a model that ran the 258-cycle sweep and required 16-cycle resets, abc pdr
reached frame 325 in 50 minutes without a result, a cover of a pending write-back (smtbmc) found none within 90 solver
steps because the sweep alone takes 516, and k-induction (smtbmc, depth 12) failed on a state that no reset reaches:
the sweep still running while a write-back waits in an illegal strict state (code 14). Cutting the sweep counter,
shortening the required reset to four edges (which widens the proof) and adding outputs 0 and 1 as lemmas gave a proof
in 41 seconds, and the whole check takes about two minutes (commit d4046d3)::

   proof: Proved output 3 in frame 0 (trivial).
   proof: Proved output 0 in frame 2 (converged).
   proof: Proved output 1 in frame 2 (converged).
   proof: Proved output 2 in frame 29.
   proof: prove: the four assertions hold in every reachable state
   proof: Output 0 of miter "model/design_aiger" was asserted in frame 36. Time =    52.86 sec
   proof: reach: a write-back waits for an issue slot in solver step 36
   PROOF PASS

The reach task uses the same model with one assertion, that no write-back waits while the core is out of reset and the
sweep has ended. abc bmc3 breaks it at solver step 36 (18 core cycles), so the assumptions are not contradictory and
the waiting case is open to the proof. In that trace the write-back waits at issue age 3 while ``holding``,
``relaxed_busy`` and ``context_busy`` are high.

``make -f scripts/checks.mk proof-bad`` applies ``tests/cases/proof_writeback_never_picked.patch`` (the issue stage
never picks a write-back) to a copy and runs a bounded search to 80 steps. It fails in 5.4 minutes on output 3::

   proof: Output 3 of miter "model/design_aiger" was asserted in frame 36. Time =    50.35 sec
   proof: failed assertion strict_writeback_proof._witness_.check_7968 at strict_writeback_proof.sv:139.7-139.62 step 36
   PROOF FAIL: task bmc returned FAIL
   proof-bad: passed, the proof failed on the bad issue stage with a counterexample

An earlier run of the same bad input, on the harness before output 3 was added, failed the main assertion instead:
abc bmc3 found output 2 asserted at step 46 after 21 minutes, ten steps after the first write-back, once the queue's
holding entries and the pipeline had gone quiet. That run is too slow for a routine check. Three other bad inputs were tried for a short failure of output 2: a
pipe_active without ``relaxed_busy`` or without ``context_busy`` (no failure up to step 42 within 5 minutes), and a
strict engine that sends no release pulse after an append (no failure up to step 63, because ``holding`` covers the
write-back). None was kept.

Why it holds, from reading the RTL (the proof does not rest on this): a write-back is posted together with a release,
match or exception pulse, a held pointer word or a next state, each of which is a term of ``busy_next`` in the next
cycle. It then waits only one or three cycles after an issue, when the issue register or tme_context and tme_relaxed
hold that operation, or while the core is in reset, when every gate is open.

Why the mutant is then equivalent: ``strict_busy`` (the output of ``busy_next``) has two uses in the RTL. The enable
registers of the strict, scan and output-queue gates sample it only ORed with ``pipe_active``, which output 2 makes
equal with and without the term. tme_issue reads it only in its choice of the next operation, and output 3 states that
a pending write-back wins that choice. A design without the term is therefore identical in functional mode. The shift
mode is not covered, since test_mode opens every gate there. The other three survivors (10, 11 and 16) keep a gate
open and are caught by the clock gating check, not by a proof.

The sign-off still counts survivor 19 as a survivor, because its own equivalence proof, which has a time limit of about
a minute, does not decide it. Its figure stays 26 of 30, which passes the bar of 85%.

Not run: the proof on the raised database's netlist (the raise changes no RTL) and any run with test_mode high.

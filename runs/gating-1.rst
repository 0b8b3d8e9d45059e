gating-1: clock gating check and the surviving mutants
======================================================

The sign-off's mutant draw leaves four survivors (runs signoff-4 and signoff-5, 26 of 30 caught): the exception
queue's busy term with ``pop`` inverted (survivor 10), ``post_fifo_active`` stuck at 1 (11), the context gate's test
enable stuck at 1 (16) and the strict engine's enable without its ``wb_valid`` term (19). None of them changes a port:
the first three keep a gate open, the fourth closes one earlier. The sign-off simulates the testbench on a flat netlist
whose internal nets have no names, so no testbench that it runs can watch a gated clock.

``make gating`` (``tests/gating/run_gating.sh``) builds the RTL and the testbench with Verilator under a watcher
(``tests/gating/tme_gating_top.sv``) and checks the two rules of the plan, section Clock gating and idle power: once
the ports have been quiet for 2,048 core cycles (no valid at any port, both resets released, test_mode low), no gated
clock pulses; and with test_mode held, every gated clock pulses in every cycle. It runs ``+test=idle``, which must
give at least 1,000 idle cycles, ``+test=workload``, in which every gate must pulse, and ``+test=resets``, which must
hold test_mode for at least 10 cycles. Each run must also end in BENCH PASS.

Run on the tree of the commit that adds this record (RTL unchanged since the freeze at 9b80a46)::

   gating: idle: 5138 core cycles, 2013 idle after 2048 quiet cycles, 0 with test_mode held
   gating: idle: context   406 pulses, 0 in idle cycles, 0 test_mode cycles without a pulse
   ... (the other six gates: 0 in idle cycles)
   gating: workload: 21031 core cycles; every gate pulsed, 20,076 to 20,355 times
   gating: resets: 10128 core cycles, 3156 with test_mode held; no gate missed a cycle
   GATING PASS

``make -f scripts/checks.mk gating-bad`` applies survivors 10, 11 and 16 as patches (``tests/cases/gating_*.patch``)
to a copy of the RTL, and the check fails on each for the expected reason::

   GATING FAIL: +test=idle: the exc_out gate pulsed in 2013 idle cycles, first at 3243 ns
   GATING FAIL: +test=idle: the post_fifo gate pulsed in 2013 idle cycles, first at 3236 ns
   GATING FAIL: +test=idle: the context gate pulsed in 2013 idle cycles, first at 3243 ns
   gating-bad: passed, the check failed on each bad gate for the expected reason

Survivor 19 is not caught. ``make -f scripts/checks.mk gating-probe`` applies it the same way, and the check passes
it, with every pulse count equal to the unpatched run's. A first version of the watcher also counted write-backs that
tme_issue accepted twice for one request, which is what a strict gate closing under a waiting write-back would cause;
it counted 563 accepts and no repeat in ``+test=strict`` with and without the patch, and was taken out again because
no input made it fail. Reading tme_issue (not a proof): a waiting write-back has the first pick, and the issue stage
refuses it only one or three cycles after an issue or before the sweep has ended, and in those cycles the pipeline
term of the strict gate's enable holds the gate open. The term would then be redundant, and no test at the ports or
at the gated clocks can show its loss. It stays a listed survivor.

The sign-off's mutant figure is unchanged by this check (it counts only its own benches), 26 of 30.

Later: run proof-1 proves the strict gate's write-back term redundant in functional mode, so survivor 19 changes no
gated clock and no issue decision, which is why no test catches it.

signoff-round1: round 1 of the raise signed off alone
=====================================================

The requirements (Clock raise) ask that each ECO round be proved equivalent to the frozen RTL and signed off at
1.25 ns with every other limit unchanged. Round 1 (``eco/raise_round1.tcl``, run raise-1) had only the timing of its
own script. This run gives it the raise's full sign-off on its own database::

   make signoff_raise_round1
   signoff run signoff/tme_raise.toml -D round=raise --out build/signoff/tme_raise_round1 -j 8

``-D round=raise`` points the raise's configuration at ``build/tme/raise``, which holds round 1, in place of
``build/tme/raise/round2``. Everything else, the locked limits, the 1.25 ns clock and the frozen comparison with the
base, is the configuration that signs off round 2. The run used the sign-off configuration of 9481639 on the working
build, whose round 1 database (DEF) equals that of signoff-7's clean build of 26c181f byte for byte. It took 53
minutes beside the start of the release run.

Round 1 fails, as its own script said it would. The sign-off ended::

   PASS  equiv        6 of 6 items passed, 228 s
   PASS  frozen       5 of 5 items passed, 549 s
   FAIL  slack        41 of 42 items passed, 1791 s
           fail setup/func/SS: -0.004533 ns (at least 0), u_relaxed.op3[196]$_DFFE_PP_/QN to pipe_exc_data[97]$_SDFFCE_PN0P_/D; 15 of 30670 endpoints miss, by 0.04223 ns in all
   PASS  goals        5 of 5 items passed, 0 s
   FAIL  record       21 of 22 items passed, 0 s
           fail setup_slack_ns: -0.004533, recorded as 0.029435 (within 0.025)
   SIGNOFF FAIL tme_raise (not signed off): 28 passed; failed: slack, record; not applicable: antenna, rebuilt, levels, faults

Every other check passed, the layout and electrical checks among them. The record check fails only because the
recorded setup slack is round 2's.

.. list-table::
   :header-rows: 1

   * - item
     - round 1 (this run)
     - round 2 (signoff-7)
   * - equivalence with the synthesized netlist
     - proved: 228 outputs, 14,537 register next states, 1,865 macro inputs
     - proved
   * - frozen logic, ports, pins, outline, clock tree
     - 0 changes
     - 0 changes
   * - instances touched against the base
     - 17 resized, 0 added, 0 removed, 0 moved, 37 nets rerouted
     - 21 resized, 1 added, 0 removed, 0 moved
   * - setup, func, SS
     - -4.5 ps, 15 endpoints, -42.2 ps in all
     - +29.4 ps
   * - setup, func, TT and FF
     - +175.6 ps, +233.8 ps
     - +175.0 ps, +234.0 ps
   * - hold, SS / TT / FF
     - +7.3 / +11.4 / +6.9 ps
     - +7.3 / +11.4 / +6.9 ps
   * - static drop, power at TT
     - 2.08%, 122.0 mW
     - 2.08%, 122.0 mW

The failing paths are those that run raise-1 found: the decide stage of tme_relaxed into the exception push register
(pipe_exc_data), through a BUFx5 that drives 40 loads with 143.6 ps on the extracted wires
(``timing/func/SS/setup.rpt``)::

       68   59.3172    0.0425    0.0440    0.6585 v load_slew24489/Y (BUFx16f_ASAP7_75t_R)
       29   41.9753    0.0690    0.0469    1.2982 v place14461/Y (BUFx6f_ASAP7_75t_L)
       40   33.3680    0.0755    0.1436    1.4418 v place14460/Y (BUFx5_ASAP7_75t_SL)
                       0.0235    0.0000    1.5389 v pipe_exc_data[97]$_SDFFCE_PN0P_/D (SDFHx1_ASAP7_75t_L)
                                          -0.0045   slack (VIOLATED)

Round 1 is therefore a failed round, and round 2 completes it: round 2 repairs the database of round 1, splits that
load with one buffer and resizes five cells, and signs off (signoff-raise-1, signoff-6, signoff-7). Both rounds stay
as they are, and only round 2's database is handed off. Round 1's own script read -4.53 ps after extraction, and the
sign-off reads -4.533 ps, so the round's script and the sign-off agree on this database.

raise-w6-1: clock raise of the six-way derivative, round 1
==========================================================

Round 1 (``eco/w6_raise_round1.tcl``, with the steps that every round shares in ``eco/w6_raise_open.tcl`` and
``eco/w6_raise_close.tcl``) ran on the final database of run release-1.2 (``build/tme_w6``), which run raise-w6-0
timed at -9.8 ps at 1.25 ns. It ran at commit 34abb1e on 6 threads and took 1,222 s with a peak of 21.2 GB.

The round reads the database with both corners' SPEF and the func SDC at 1250 ps, and keeps every input port's net
and first cell with ``set_dont_touch`` (262 cells), so that the repair stays behind ``hold26366`` on exc_ready and the
port's pin capacitance is unchanged. It repairs setup with a margin of 25 ps (threshold swaps, upsizing and buffering,
with gate cloning, pin swaps and buffer removal off), because the resizer's estimate ran up to 17 ps ahead of the
extracted result in the released slice's round 1, then hold with a margin of 5 ps. It legalizes the new and resized
cells around the rest, which it locks, routes the changed nets, fills, writes the database, and extracts and times
the result. Before routing it stops on an added register, on any change of the 998 clock nets (pins or driver cells),
or on more than 3% of the start's 104,211 instances moved or added. The tool's own lines::

   [INFO RSZ-0094] Found 101 endpoints with setup violations.
   [INFO RSZ-0045] Inserted 3 buffers, 1 to split loads.
   [INFO RSZ-0051] Resized 53 instances: 8 up, 0 up match, 0 down, 45 VT
   [INFO RSZ-0046] Found 1 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   w6_raise round1: 5 resized, 37 swapped in threshold, 4 added, 1 moved in the round; 5 of 104211 start instances moved or added since the start (0.00%)
   w6_raise round1: 998 clock nets unchanged, 15054 registers
   w6_raise round1: SLVT share 0.59% (558 of 93972 standard cells)
   w6_raise round1: after the round, extracted, at 1.25 ns
   worst slack max 25.5
   worst slack min 7.9
   tns max 0.0

The resizer counts 53 resizing moves where the round finds 42 cells with a new master, because it sizes some cells
more than once and the three new buffers after their insertion. The 37 swaps take RVT and LVT cells of the exc_ready
enable tree and of the ``pipe_exc_data`` paths to SLVT. The five resized cells are the placement buffers of the
enable tree (``place17175`` BUFx3 LVT to BUFx4f SLVT, ``place17158`` BUFx5 LVT to BUFx12f SLVT, and three more to
BUFx12f or BUFx3 SLVT). The added cells are two rebuffers and a split buffer on that tree and a hold buffer on the
relaxed way RAM address that started at +4.5 ps. Only ``place17158`` moved. ``build/tme_w6/raise/round1/touched.txt``
lists every instance with its cells before and after. The round found no wire on the 113 changed nets, as the
released slice's rounds did (run raise-2), because repair_timing removes the wires of the nets that it touches.

The extracted result kept the whole margin (+25.5 ps against the 25 ps asked for), so a second round was not needed.
The worst setup path now enters at exc_ready and ends at the exception queue's count register
(``u_slice.u_exc_out.count[5]``) with +25.5 ps, and the worst hold endpoint is another address pin of the same relaxed
way RAM at +7.9 ps.

Sign-off of round 1
-------------------

``signoff run signoff/tme_w6_raise.toml -D round=raise/round1 --out build/signoff/tme_w6_raise_round1 -j 8 --record``
at commit 34abb1e, with the round's GDS streamed by the command that ``make`` uses for every database, ran 2,827 s
to its last check on 8 jobs::

   PASS  equiv        6 of 6 items passed, 130 s
   PASS  frozen       5 of 5 items passed, 235 s
   PASS  slack        42 of 42 items passed, 1609 s
   PASS  ir           2 of 2 items passed, 2635 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tme_w6_raise: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Equivalence proved all 228 outputs, 15,037 register next states, their 15,033 clocks and resets and 2,421 macro inputs
equal to the synthesized netlist, with scan_en at 0. The frozen check found 0 changes of logic, ports, pins, outline and
clock tree against ``build/tme_w6/final.odb``, and counted 42 cells resized, 4 added, 1 moved, 0 removed and 89 nets
rerouted. ``record`` is not applicable in this first run, which wrote the configuration's 20 figures into
``runs/signoff.csv``. Later sign-offs of the raised derivative are compared with them.

.. list-table::
   :header-rows: 1

   * - figure
     - tme_w6 at 1.30 ns (release-1.2)
     - start at 1.25 ns (raise-w6-0)
     - round 1 at 1.25 ns (sign-off)
   * - setup slack at SS, TT, FF
     - +13.1, +150.5, +222.7 ps
     - -9.8 ps at SS (TNS -74.7 ps, 12 endpoints)
     - +25.3, +159.9, +218.6 ps
   * - hold slack at SS, TT, FF
     - +9.7, +7.5, +4.5 ps
     - +4.5 ps at FF
     - +9.6, +7.5, +7.9 ps
   * - static IR drop, VDD and VSS
     - 2.80% (19.6 mV)
     -
     - 2.91% (20.4 mV), 2.31% (16.2 mV)
   * - power on the workload at TT
     - 145.2 mW
     -
     - 148.1 mW
   * - clock skew, port skew at SS
     - 50.8 ps
     -
     - 50.8 ps, 23.2 ps
   * - SLVT share
     - 0.55%
     - 0.55%
     - 0.59%
   * - placed standard cells
     - 93,968
     - 93,968
     - 93,972

The static drop rises with the power at 1.25 ns and leaves 0.09 points of the 3% limit on VDD, at a clock load cell near
(68.9, 124.5) um.

Views and top read of round 1
-----------------------------

The round's Liberty views were written as ``make`` writes the derivative's, one corner per session on the round's
database at 1250 ps, and each was rewritten by the liberty step, whose nominal check passed on 1,026 constraints at
each corner (301 to 326 s and 3.05 GB a corner). The reference register's arrivals equal those of the derivative at
1.30 ns, since the tree is frozen: core_clk early 299.5 and late 350.9 ps at SS, 231.8 and 270.0 ps at TT, 195.7 and
226.9 ps at FF. The top read at 1,250 ps (``make -f scripts/checks.mk top_read TOP=tme_w6 PERIOD=1250`` with the
raise's limits) passed::

   SS     exc    setup        24.5       25.9       -1.4
   SS     hdr    hold         83.9       79.7       +4.2
   SS     scan   setup       312.7      323.5      -10.8
   PASS top against block SS: no interface more than 5 ps optimistic
   TOP READ PASS: tme_w6 from build/tme_w6/raise/round1/views

The exc input row, which review finding 28 named, is +24.5 ps at the top against +25.9 ps in the block. The worst
optimism is +4.2 ps (hdr hold at SS), as on the derivative at 1.30 ns, and the worst pessimism 10.8 ps (scan setup at
SS).

Own checks of round 1
---------------------

The derivative's own checks ran on the round's database at 1250 ps with ``scripts/checks_w6.mk`` (``W6_DB`` set to
the round's database, ``W6_PERIOD_PS=1250``), each passing::

   PASS slvt: share 0.59% is within the limit of 32.00%
   clock_report_w6: passed
   scan_shift: passed, 16 chains
   FIGURE idle_power_ratio_pct 4.58
   IDLE POWER PASS: ratio 4.58% is within 15.00%

The clock report gives 55.8 ps of skew over the 14,864 core_clk registers at SS and insertion delays of 341.1 to
397.0 ps, as on the derivative at 1.30 ns, since the tree is frozen. The idle ratio is 4.58% (1.4605 mW idle against
31.8818 mW under the workload, standard cells only), against 4.62% at 1.30 ns, because the workload's power rises with
the clock while the idle power barely does. The clock slew check (``make -f scripts/checks_w6.mk clock_slew_w6``, at 398d26f with the Liberty
limit judgment of the next commit) read the slew at all 18,554 clock-tree pins in func and shift at SS and FF, one
session each, and passed every time::

   CLOCK SLEW PASS: func slow, 15033 register clock pins within 60 ps, worst 55.4 ps at u_slice.match_out_active$_DFF_P_/CLK, 18554 clock tree pins within their Liberty limits
   CLOCK SLEW PASS: func fast, 15033 register clock pins within 60 ps, worst 39.8 ps at u_slice.match_out_active$_DFF_P_/CLK, 18554 clock tree pins within their Liberty limits

The register clock pins are held to the sign-off's clock slew bar of 60 ps at every corner, where the sign-off holds
them to it at the typical corner (44.6 ps there). Every other clock-tree pin is held to its Liberty slew limit. The
highest of those are the SRAM clock pins (206.2 ps at SS, ``u_relaxed.g_way[3].u_post``) and the leaf buffer inputs
(157.8 ps), both within their Liberty limits. ``make -f scripts/checks_w6.mk clock_slew_w6-bad-limit`` shows the check
failing on 51 clock-tree pins once a limit of 100 ps is set on every pin.


signoff-raise-1: sign-off of the clock raise at 1.25 ns
=======================================================

``signoff run signoff/tme_raise.toml --out build/signoff/tme_raise -j 8 --record`` judged the database of round 2
(run raise-2) at 1.25 ns, in both modes at the slow, typical and fast corners, with the locked limits of the base, a
[frozen] table against the final database of the base, and the goal period_core_clk_ns at most 1.25. It ran at
3ec7f02 (configuration) on the database that dfce732 built, took 56 minutes and wrote the tme_raise figures of
``runs/signoff.csv``::

   PASS  frozen       5 of 5 items passed, 651 s
   PASS  slack        42 of 42 items passed, 1988 s
   PASS  power        4 of 4 items passed, 1995 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS tme_raise: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

A first attempt at dfce732 was stopped after its power check failed, with every other finished check passing::

   fail period/core_clk: the workload test=workload runs core_clk at 1.3 ns, and the mode func signs it off at
   1.25 ns; pass the bench that period in power.workload

The bench takes its core period from the plusarg period_ns, so the raise configuration now names the workload
``test=workload +period_ns=1.25`` (3ec7f02).

.. list-table::
   :header-rows: 1

   * - mode and corner
     - worst setup slack
     - worst hold slack
   * - func SS
     - +29.4 ps
     - +7.3 ps
   * - func TT
     - +175.0 ps
     - +11.4 ps
   * - func FF
     - +234.0 ps
     - +6.9 ps
   * - shift SS / TT / FF
     - +4,032 / +4,208 / +4,281 ps
     - +7.3 / +11.4 / +6.9 ps

The frozen check compared the layout with the base: logic, ports, pins, outline and clock tree unchanged, with 21
cells resized, 1 added, none removed or moved, and 49 nets rerouted. Other figures: static drop 2.08% (14.6 mV), power
at TT on the workload at 1.25 ns 122.0 mW (SRAMs 92.4 mW, clock 11.3 mW, leakage 2.3 mW), 0 router and 0 judged DRC
markers (131 of 651 windows), clock latency 335 ps and skew 62.3 ps at SS, clock slew 33.4 ps, port skew 39.4 ps.

On the same database, ``make slvt`` gives 0.61% (536 of 88,542 cells) and ``make idle_power`` 4.85% (1.43 mW idle
against 29.42 mW under the workload). The idle power check times both windows with core_clk at 1.30 ns, the period
that its script fixes, so its ratio for the raise is taken at the base's clock.

The Liberty views of both corners, the LEF, the netlist and the SDC of the raised database were written afterwards by
``make raise_views`` (one session per corner, about two minutes each); this run did not judge them.

Later: from e4addb2 the idle power check takes the period as a setting, and ``make raise_checks`` measures the raised
database with core_clk at 1.25 ns in both windows: 4.81% (run signoff-6).

signoff-7: make signoff from a clean checkout, with the clock gating check
==========================================================================

``make signoff`` ran in a fresh clone of 26c181f with an empty build folder, beside two CI runs and the proof work of
run proof-1. 26c181f is the first commit whose own checks include the clock gating check. Its flow, raise scripts,
constraints and sign-off configuration equal those of e4addb2 (signoff-6). It ended::

   signoff: flow: exit status 0
   signoff: signoff_tme: exit status 0
   signoff: own_checks: exit status 0
   signoff: raise_checks: exit status 0
   signoff: signoff_tme_raise: exit status 0
   signoff: every part passed

It took 15,264 s (4.2 hours). The flow up to the base's final database took 2.0 hours (route 66 minutes at 20.9 GB,
ECO stage 19 minutes at 21.5 GB, finish 11 minutes). Then the base's sign-off (about an hour) and its own checks ran
beside the raise rounds (42 and 35 minutes, at most 21.6 GB), followed by the raise's sign-off (55 minutes) beside its
SLVT and idle power checks.

This run had no --record, so the record check compared the figures with ``runs/signoff.csv`` and passed (22 of 22
items in each sign-off), and the file is unchanged::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS tme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  frozen       5 of 5 items passed, 579 s
   PASS  slack        42 of 42 items passed, 1507 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS tme_raise: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both sign-offs judged the mutant draw alike: 26 of 30 caught with survivors 10, 11, 16 and 19, and 20 of 20 in
control. Mutant 10, set aside in signoff-6's base run, is a survivor in both runs here.

Other figures equal those of signoff-6: setup +30.5 ps at SS at 1.30 ns and +29.4 ps at 1.25 ns, hold +6.9 ps, power
119.5 mW and 122.0 mW on the workload, 84,970 synthesized and 88,541 placed cells, 61,806 timed endpoints, static drop
2.05% and 2.08% (14.4 mV and 14.6 mV), 0 router and 0 judged DRC markers, 98.8% of lines and 98.1% of branches covered,
clock skew 62.3 ps and latency 335 ps at SS, utilization 47.2%.

Own checks of the base::

   XCHECK PASS
   GATING PASS
   scan_shift: passed, 16 chains
   PASS slvt: share 0.59% is within the limit of 32.00%
   IDLE POWER PASS: ratio 4.85% is within 15.00%
   own_checks: all passed

The idle ratio is 1.428 mW idle against 29.418 mW under the workload, standard cells only, at 1.30 ns. The clock
report gives 337.0 to 371.0 ps of insertion delay at the slow corner over the 488 sinks of the ungated core_clk, and
337.0 to 407.2 ps over all 14,364 registers of core_clk. The write-back proof (run proof-1) joined ``make
own_checks`` at e4d14c7, after this run's commit, so it did not run here.

Checks of the raised database::

   PASS slvt: share 0.61% is within the limit of 32.00%
   IDLE POWER PASS: ratio 4.81% is within 15.00%
   raise_checks: all passed

The raise's idle ratio, at 1.25 ns, is 1.471 mW idle against 30.580 mW under the workload.

Repeatability: the rebuilt files equal the working build's byte for byte (the base's final DEF and netlist, the DEF of
round 1, and the DEF and netlist of round 2). The SPEF files differ only in their date line. With the time stamps of
their library and structure records cleared, the GDS files of the base and of round 2 give the same record digests as
the working build's (19,828,058 and 19,828,278 records).

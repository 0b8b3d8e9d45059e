signoff-6: make signoff from a clean checkout, base and clock raise
===================================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of e4addb2 with an empty build folder, on this machine, beside
other work: a CI run, the clock gating checks and the raise checks of the working checkout, and two probe sessions. It rebuilt the base from the RTL,
the clock raise from the base's final database, both sets of views, both sign-offs and all own checks, and ended::

   signoff: flow: exit status 0
   signoff: signoff_tme: exit status 0
   signoff: own_checks: exit status 0
   signoff: raise_checks: exit status 0
   signoff: signoff_tme_raise: exit status 0
   signoff: every part passed

It took 15,805 s (4.4 hours). The flow up to the base's final database took 2.0 hours (route 62 minutes at 20.9 GB,
ECO stage 19 minutes at 21.4 GB, finish 13 minutes). From there, as e4addb2 arranges it, the base's sign-off
(60 minutes) and then its own checks ran beside the raise rounds (37 and 38 minutes, at most 21.7 GB) and the raise's
views, followed by the raise's sign-off (55 minutes) beside its SLVT and idle power checks.

The lock check compared the locked files and passed in both sign-offs (in signoff-5's clone it had nothing to
compare). With --record the
record check writes the figures and compares none; the figures written equal those already in ``runs/signoff.csv``,
which is unchanged.

Base at 1.30 ns (``signoff run signoff/tme.toml -j 8 --record``)::

   PASS  slack        42 of 42 items passed, 2063 s
   PASS  routing      5 of 5 items passed, 3588 s
   SIGNOFF PASS tme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Raise at 1.25 ns (``signoff run signoff/tme_raise.toml -j 8 --record``)::

   PASS  frozen       5 of 5 items passed, 696 s
   PASS  slack        42 of 42 items passed, 1736 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS tme_raise: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The two sign-offs drew the same 30 mutants but judged one of them differently. In the base's run the sign-off's
analysis set survivor 10 (the exception queue's busy term) aside by its rule for power-saving and idle-pin changes, and
the mutant drawn in its place was caught: 27 of 30 (90%). In the raise's run that analysis did not finish and mutant 10
stayed a survivor: 26 of 30, as in signoff-5. The analysis has a time limit, and the two runs shared the machine with
different loads; this was not traced further. Control mutants: 20 of 20 in both.

Other figures equal those of signoff-5 and signoff-raise-1: setup +30.5 ps at SS at 1.30 ns and +29.4 ps at 1.25 ns,
hold +6.9 ps, power 119.5 mW and 122.0 mW on the workload, 84,970 synthesized cells, 61,806 timed endpoints, static
drop 2.05% and 2.08%, 0 router and 0 judged DRC markers, 98.8% of lines and 98.1% of branches covered, clock skew
62.3 ps and latency 335 ps at SS, utilization 47.2%.

Own checks of the base::

   XCHECK PASS
   scan_shift: passed, 16 chains
   PASS slvt: share 0.59% is within the limit of 32.00%
   IDLE POWER PASS: ratio 4.85% is within 15.00%
   own_checks: all passed

The idle ratio is 1.428 mW idle against 29.418 mW under the workload, standard cells only, at 1.30 ns. The clock report
gives 337.0 to 371.0 ps of insertion delay at the slow corner over the 488 sinks of the ungated core_clk, and
340.2 to 363.8 ps over the 2,576 behind the context unit's gate. At e4addb2, own_checks did not yet include the clock
gating check (run gating-1, added at 4af7bfb).

Checks of the raised database::

   PASS slvt: share 0.61% is within the limit of 32.00%
   IDLE POWER PASS: ratio 4.81% is within 15.00%
   raise_checks: all passed

The raise's idle ratio, measured with core_clk at 1.25 ns in both windows, is 1.471 mW idle against 30.580 mW under the
workload.

Repeatability: the rebuilt files equal the working build's (route-3 with the ECO of ec01b66, and the raise rounds of
dfce732) byte for byte: the base's final DEF and netlist, the DEF of round 1, and the DEF and netlist of round 2. The
SPEF files differ only in their date line. The GDS files of the base and of round 2 differ only in the time stamps of
their library and structure records: with those cleared, a record-by-record digest of each equals the working build's
(19,828,058 and 19,828,278 records).

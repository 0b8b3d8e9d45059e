raise-1 and raise-2: clock raise to 1.25 ns by timing ECO
=========================================================

The raise starts from the final database of the base (route-3 with the ECO and finish stages of ec01b66), which
signoff-4 timed at +30.5 ps at 1.30 ns. Timed at 1.25 ns with the base's own parasitics, it misses setup by 14.3 ps
(TNS -284 ps, 48 endpoints). The worst 20 endpoints are all bits of ``pipe_exc_data``, the exception data register,
reached from the relaxed engine's third stage. Hold does not depend on the period and stays at +6.9 ps.

Each round is a script of ``eco/`` on the database before it (``make raise``, 6 threads). It repairs setup with
threshold swaps, upsizing and buffering only, with gate cloning, pin swaps and buffer removal turned off, then hold;
it legalizes the new and resized cells around the rest, which it locks, routes the changed nets, fills, and extracts
and times the result with the SDC read after the SPEF. It stops with an error if a register was added or more than
3% of the instances moved.

Round 1 (``eco/raise_round1.tcl``, setup margin 10 ps) repaired to +12.3 ps on its own estimate, but the extracted
result missed by 4.5 ps::

   [INFO RSZ-0094] Found 48 endpoints with setup violations.
   [INFO RSZ-0051] Resized 18 instances: 2 up, 0 up match, 0 down, 16 VT
   raise: 98447 base instances, 0 added, 17 resized, 0 moved (0.00% moved)
   raise: after round 1
   worst slack max -4.53
   tns max -42.23

The worst path after round 1 still ran through a BUFx5 that drives 40 loads with 143.6 ps of delay on the extracted
wires. Round 2 (``eco/raise_round2.tcl``) repeated the repair on the extracted database of round 1 with a setup margin
of 25 ps. It split that load with one buffer and resized five cells::

   [INFO RSZ-0094] Found 73 endpoints with setup violations.
   [INFO RSZ-0045] Inserted 1 buffers, 1 to split loads.
   [INFO RSZ-0051] Resized 6 instances: 2 up, 0 up match, 0 down, 4 VT
   raise: 98447 instances of round 1, 1 added, 5 resized, 0 moved (0.00% moved)
   raise: after round 2
   worst slack max 29.43
   worst slack min 6.90
   tns max 0.00

.. list-table::
   :header-rows: 1

   * - database at 1.25 ns
     - setup WNS, slow corner
     - setup TNS
     - hold WNS
     - instances touched
   * - base
     - -14.3 ps
     - -284 ps
     - +6.9 ps
     - none
   * - round 1
     - -4.5 ps
     - -42 ps
     - +6.9 ps
     - 17 resized (16 threshold swaps among them), none added or moved
   * - round 2
     - +29.4 ps
     - 0
     - +6.9 ps
     - 5 resized, 1 buffer added, none moved

The rounds resized 17 and 5 cells and added one buffer. Against the base, the frozen check of signoff-raise-1 counts
21 cells resized, 1 added and none moved of 98,447 instances, so one cell was resized in both rounds. No register was
added. Round 1's database was timed by its own script and not signed off; the sign-off of the raise judged the result
of round 2. Each round's incremental
detailed route ended with 0 markers (285, 20, 0 in round 1 and 223, 8, 0 in round 2). Round 1 took 37 minutes and
round 2 40 minutes, with a peak of 21.8 GB.

Both rounds found no routed wire on the nets that they changed ("0 wires removed" in the logs), unlike the ECO stage
of the base. A probe (a copy of ``eco/raise_round1.tcl`` that counts the signal nets with wires after each step and
stops before the incremental route, run on the same base database at e4addb2 with the same 6 threads) traced it:
89,492 of 89,614 signal nets had wires after reading the database, after remove_fillers and after
``global_route -start_incremental``, and 89,451 after ``repair_timing -setup``, with no change through hold repair and
legalization. repair_timing itself removes the wires of the nets that it touches, so the script's own removal finds
none. It removed 41 nets' wires where the script counts 37 changed nets; the resizer reports 18 resized instances
where the script counts 17 cells with a new master, so one cell was probably resized and then restored (not traced
further). A second probe showed that ``swapMaster`` alone keeps a net's wire. The detailed router routes every net
left without wires, and the sign-off of the result checks the routing and the connectivity in full.

On the database of round 2, ``make slvt`` gives an SLVT share of 0.61% (536 of 88,542 cells) against 32%.

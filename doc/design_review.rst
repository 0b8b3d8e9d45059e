Design review of the tag-matching slice
=======================================

The plan of the slice was reviewed against the requirements before design work started, and reviewed again after its
first fixes. A review reports only faults that it can show with a concrete case. Each row below gives such a case, its
severity, how the design as built answers it, and the bench run, assertion or flow run that covers it. Rows 1.1 to 1.13
come from the first review and rows 2.1 to 2.6 from the second. Row 3.1 comes from the protocol models run on the design
as built, and rows 4.1 to 4.8 from a review of the changes that the design as built made to the plan. Rows 5.1 to 5.7
come from the review of the six-way derivative's plan, whose findings 14 to 20 they are, in that order. Rows 6.1 to
6.5 come from the review of the plan for derated Liberty views, whose findings 21 to 25 they are, rows 7.1
to 7.4 from the review of the plan for the clock raise of the six-way derivative, whose findings 26 to 29 they are,
and rows 8.1 to 8.4 from the review of the plan for functional ECO 1, whose findings 30 to 33 they are. Where the design answers a finding differently from the plan that was reviewed, the fix column gives the
answer as built. Sections named here are those of Implementation plan of the tag-matching slice, and bench runs are
those of its section Verification plan.

A fault is high when it loses, repeats or misorders an operation, hangs the slice or misses a locked limit. It is
medium when it costs throughput or leaves a step of the plan undefined, and low when only the text was wrong.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1.1
     - Operations could issue at any spacing of two cycles or more. With A at edge 0 and B at edge 3, B reads the way
       RAMs while A writes them, and the single-port RAM drops one access. The communicator table fails the same way.
     - high
     - Operations issue 2, 4, or 5 or more cycles apart, never 1 or 3. RAMs are read at edge 2 and written at edge 5
       of an operation, so no read meets a write (section Relaxed pipeline, Issue spacing). This replaces the phase
       bit that the plan first had.
     - ``workload``, ``random`` and ``full`` runs, with same-key pairs back to back, same-bin streams and random gaps of
       0 to 3 cycles; assertions in tme_issue on the spacing and in tme_context and tme_relaxed on every RAM access
   * - 1.2
     - Latency was counted from the issue register. A header that passes the skid buffer gave its result 7 cycles
       after the handshake, and 8 after a phase wait, against the limit of 7.
     - high
     - The issue register takes a header straight from the port when the skid buffer is empty, and there is no phase
       wait. The result is valid 6 cycles after the handshake, or 7 when the spacing rule holds issue for a cycle.
     - ``latency`` run, 48 uncontended headers in even and odd cycles, FIGURE relaxed_latency_cycles 6 (at most 7)
   * - 1.3
     - Two headers of one slot, two cycles apart, both read a relaxed count of 10 and both write 11. If the first
       found a full bin and wrote draining, the second writes relaxed back and new entries escape the flush.
     - high
     - All table writes happen at the write stage and carry the whole slot word. The capture stage keeps the one
       write in flight at a read, and decide uses it when the slot matches (section Relaxed pipeline, Communicator table
       merge).
     - ``full``, ``modes`` and ``random`` runs, with back-to-back same-slot receives, the relaxed count read back by
       configuration reads, and same-slot traffic behind a full bin
   * - 1.4
     - A strict operation appends to the UMQ and its pointers reach the table late. A later operation of the same slot,
       dispatched with the old pointers, finds the UMQ empty and is appended to the PRQ. Two operations that match are
       then kept apart. The pointer write-back also had no table edge.
     - high
     - The walker updates the pointer copies of queued operations of the slot, and its write-back issues through
       tme_issue as an operation of its own slot.
     - ``strict`` run, slots 13 and 14 interleaved with back-to-back dependent appends and matches while the walker is
       busy on slot 11
   * - 1.5
     - With both streams idle the FIFO read side is gated, and its write-pointer synchronizer and empty flag with it. A
       single posted receive is not seen, and the FIFO fills for good.
     - high
     - The write-pointer synchronizer runs on the ungated clock and drives the read side's gate enable.
     - ``wake`` run, 3,000 idle cycles, then one receive (relaxed and strict), one header and one configuration read
   * - 1.6
     - A header walks the PRQ without a match and appends to the UMQ. Rewriting the old tail's link word without a
       write mask needs that entry's sequence number, which the walker had not read.
     - medium
     - The walker reads the other list's tail link word in the idle link cycle of the first walk step, and the append's
       link writes take cycles of their own.
     - ``strict``, ``full`` and ``modes`` runs, the sequence number of every flush record checked against every arrival
       order that the port timing allows
   * - 1.7
     - With exc_ready held low the exception queue fills. A header that reserved only a result place then goes to
       firmware and has nowhere to put its record, and it is lost.
     - high
     - Each operation reserves the places that its results can need before it issues and releases the unused ones at
       decide (section Reservations).
     - ``backpressure`` run, exc_ready low for 2,500 cycles with headers and receives to off slots
   * - 1.8
     - A strict header finds the pool full and goes to firmware. A queued wildcard receive of the same slot is then
       appended and taken by a later queued header, although it belonged to the first. A second slot that drains while
       a scan runs is not flushed.
     - high
     - A drain flag for each slot in flops. Relaxed decide and strict dequeue send operations of a flagged slot to
       firmware in order, and flushes run one slot at a time (section Drain and flush).
     - ``full`` run, a full pool of 512 entries with a receive that frees one, a wildcard receive and a header queued
       behind, and slot 30 flushing while slots 24 and 27 start to drain
   * - 1.9
     - A relaxed slot holding receive R1 is switched to strict. The flush sends R1 to firmware and header M1 follows
       it there. A new wildcard receive R2 in hardware then takes a later M2 instead of M1, which firmware cannot undo.
     - high
     - Each flush ends with a flush-done record that follows every record of the drain, and the slot then takes the
       mode after the drain. Firmware posts the receives that it holds again, in sequence order, ahead of newer ones,
       and posts a newer receive only if none of its held unexpected messages matches it. A drain after a full bin or
       pool is flushed only after firmware's next configuration write of the slot, so every receive posted before
       firmware saw the drain goes to firmware first (Interface of the tag-matching slice, section Draining and
       flushes; see also 2.3).
     - ``modes`` run, every mode change with traffic in flight, the slot in its mode after the drain with its firmware
       flag set after each flush-done record, and no record of the drain after it; ``switch`` test (in the ``modes``
       run), steady headers of a relaxed slot switched to strict, whose headers and receives after record 5 are matched
       in hardware; message model (``make model``) with firmware following both rules and the flush waiting for a
       configuration write of the slot (run repair-checks-1); bench runs with a full pool and no confirming write
   * - 1.10
     - A unit whose clock gate is closed gets no edge during a synchronous reset. The FIFO read pointer, the free map
       and the output valid flags keep random values after power-up.
     - high
     - Each gate enable is ORed with the core's synchronized reset, which asserts at once, so every gated flop sees
       the edges of the reset from the first or second edge on. The minimum reset length covers that edge and the
       FIFO's clear handshake (section Resets).
     - four-state reset check in Icarus (``make xcheck``); ``resets`` run, resets at the minimum length from random
       points
   * - 1.11
     - Freezing the RTL at placed timing within 5% of 1.30 ns allows 1.365 ns, which leaves the ECO 115 ps to recover
       by sizing and threshold voltage alone. About 4,000 swapped cells cost 8 points of SLVT, and the base could
       already sit at the 32% cap.
     - high
     - The RTL is fixed until placed timing is within 5% of 1.25 ns (worst slack at least -62 ps), and the base keeps
       SLVT at or below about 24% (section Timing ECO).
     - placement at 1.25 ns before RTL freeze (``make place`` with CORE_PERIOD_PS=1250); SLVT share script
       (``make slvt``) on the base
   * - 1.12
     - A flush that takes one issue slot in two halves relaxed throughput to 250 operations per thousand cycles for at
       least 1,024 cycles.
     - medium
     - Flush operations take unclaimed issue slots, and one slot after 256 cycles without one, which keeps relaxed
       throughput above 99%.
     - ``full`` run, 1,700 pairs during a 256-bin flush at 495 operations per thousand cycles or more, with the flush
       advancing at least one bin every 256 cycles. Completion of a flush under full load (over 65,000 cycles) is not
       run.
   * - 1.13
     - The outer columns' buses were routed over the inner columns on M5 to M7, but only M6 runs horizontally there.
     - low
     - Text corrected to M6. It has about 800 usable tracks over an 84 um RAM against about 600 wires in the worst
       case (section Floorplan, M6 crossing).
     - global-route congestion map of the first placement, not yet run
   * - 2.1
     - The walker appends receive P to an empty PRQ and requests a write-back. Header H issues in the same cycle, reads
       the table before the write-back lands and reaches the queue after the queued copies were updated. Decide cannot
       merge a write-back that is behind H. H walks an empty PRQ and is stored. Had H been a second receive, it
       would overwrite the list head and lose P.
     - high
     - Eight holding entries keep each changed pointer word until 14 cycles after its latest write-back has issued, and
       an operation entering the strict queue takes the word of its slot from them. Eight are always enough, so the
       walker never waits for one (section Strict engine, Holding entries and write-backs).
     - ``strict`` run, a header and a receive of one key at both ports at offsets of 0 to 23 cycles; assertion in the
       strict queue that a holding entry is free at every pointer change
   * - 2.2
     - A strict flush of slot A emits 100 records while headers of strict slot B issue every two cycles. If the waiting
       headers keep their reservations, 32 of them hold all exception places and the flush, the walker and the
       write-backs wait on each other. If they release them at decide, nothing bounds the strict queue and it
       overflows.
     - high
     - Issue also reserves one of 8 strict-queue places. Strict operations keep their match and exception places until
       walked, issue always leaves one exception place free for the walker's flush records, and write-backs issue
       without reservations (section Reservations).
     - ``backpressure`` run, a strict flush of 100 entries with strict headers streaming, exc_ready at 30% and a
       1,500-cycle stall; assertions on the place counts in tme_issue, on overflow of the output queues and the strict
       queue, and on flush records pushed only into a free place
   * - 2.3
     - Firmware holds nothing of an off slot and writes strict mode. A header that issues while the write waits in the
       FIFO goes to firmware as off, and a later header with the same key is stored in hardware. The next receive
       matches the later header, against MPI order, although firmware followed the rule.
     - high
     - A firmware flag in the slot word (bit 60) is set by everything sent to firmware. Firmware clears it with a write
       of mode 0 and bit 18, waits for that write's record 7, then enables, and applies the rules of 1.9 to what it
       holds. An enabling write is refused while the flag is set, and bit 18 acts only in a write of mode 0 (Interface of the
       tag-matching slice, section Configuration).
     - ``modes`` and ``random`` runs, the enable sequence with a firmware-bound operation between the clear and the
       enabling write, and enabling writes with bit 18 behind a firmware-bound receive, which must be refused
   * - 2.4
     - A configuration write turns an off slot relaxed and a posted receive of the slot follows directly. The receive
       reads the slot before the write lands and goes to firmware as off. A later matching header is stored in
       hardware, where the two cannot meet.
     - high
     - Decide routes by the merged slot word, which includes the configuration write issued 2 cycles earlier. The bin
       stage takes the salt of such a write, or of the table write that lands at its edge (section Relaxed pipeline,
       Salt copy and bin).
     - ``modes`` run, a write of mode 0, a write of relaxed mode with a new salt, four receives into one bin of that
       salt directly behind, and a fifth that finds the bin full
   * - 2.5
     - The FIFO is empty with both pointers at 5 when the host reset alone clears the write pointer. Pointer and reset
       cross through separate synchronizers, the core can see pointer 0 first, and it takes a stale host word. An
       asynchronous copy of the reset would instead make the read pointer and empty flag metastable.
     - high
     - Either reset raises a clear request on the write side. The core blocks reads on its synchronized copy and
       acknowledges, and only then is the write pointer cleared, with the read-side gate held open. Each reset lasts 16
       cycles of each clock (section Posted-receive FIFO, Reset handshake).
     - ``resets`` run, host reset in mid-traffic and in each of 10 cycles after a host word is taken, with no word taken
       twice and no stale word; sign-off crossing check
   * - 2.6
     - Header H of strict slot 5 waits in the strict queue behind a long walk for slot 7 when a configuration write
       starts a drain of slot 5. The flush of slot 5 finds empty lists and ends first, and H is then stored in the lists
       of an off slot, where firmware does not learn of it.
     - high
     - The strict flush is a STRICT_FLUSH operation issued after the draining mode has been written. It enters the
       strict queue behind all older operations of the slot (section Strict engine, Flush through the queue).
     - ``modes`` run, a header of slot 43 waiting behind a 60-entry walk of slot 44 when slot 43 is turned off. A
       configuration write issues only once the strict engine is quiet, so in that run the header is walked before
       the write issues and only its outcome (record 3 before record 5) is checked. The order of a flush behind older
       operations of its slot is exercised by the full-pool drains of the ``full`` run.
   * - 3.1
     - A strict slot with empty lists is turned off. Header H of the slot issues 2 cycles before the walker's
       write-back of off mode. The walker reports flush done when issue accepts that write-back, and record 5 is stored
       2 cycles later. H has read the slot before the write-back lands, finds it draining, and its record with reason 1
       is stored after record 5. The specification had the flush-done record end the slot's drain records and did not
       allow for this one.
     - low
     - The decide of the walker's closing write-back makes record 5, so every operation that issued before it has its
       record stored ahead of record 5, and H, issued after it, decides in the mode after the drain (section Strict
       engine, Flush through the queue).
     - reference model of every bench run, which fails on a record of the drain after record 5; message model
       (``make model``)
   * - 4.1
     - A relaxed flush scans bins 10 and 11, each holding two entries of the slot, back to back, and the links then
       take every issue slot. If the result of bin 11 replaced the go-back bin set by bin 10, bin 10 would never be
       scanned again and the flush would end with an entry still stored.
     - high if built so
     - The go-back bin only moves down, so the lowest bin with entries left wins, and the flush ends only when no
       scan is outstanding (section Drain and flush).
     - message and pipeline models (go-back plant); a bench case with two entries in each of two adjacent bins is not
       in the bench yet
   * - 4.2
     - The walker changes slot A, its write-back issues, and 13 cycles later it changes A again while another
       write-back holds issue. If the holding entry expired 14 cycles after the first write-back, a header of A issued
       in between would carry the old pointer word.
     - high if built so
     - A pointer change stops the entry's timer, and only an accepted write-back of that slot restarts it (section
       Strict engine, Pointer freshness).
     - assertion in tme_strict_queue that no holding entry is freed while a write-back of its slot is pending, seen
       to fire in a copy without the rule; ``strict`` and ``random`` runs
   * - 4.3
     - An operation enters the strict queue at the same edge at which the walker changes its slot's pointers, so
       neither the holding entry nor the update of queued copies reaches it.
     - medium
     - The new word is bypassed into an operation of that slot entering at that edge. The edge is reachable when the
       walked list holds one entry and the partner issues 5 cycles after the first operation.
     - ``strict`` run, header and receive of one key at offsets of 0 to 23 cycles, which start from empty lists and may
       not reach this edge; a case with one entry in the walked list is not in the bench yet
   * - 4.4
     - A host reset alone while host words wait in the FIFO's output stages. If only a core reset emptied those
       stages, words from before the reset would be taken after it.
     - medium
     - The read side empties its output, skid and RAM stages on the clear request of either reset (section
       Posted-receive FIFO, Reset handshake).
     - ``resets`` run, host resets in mid-traffic, no stale word taken
   * - 4.5
     - ``hdr_ready`` is 1 and ``core_rst_n`` falls just before a clock edge. The registered ready let the header move
       at that edge while the logic behind the port was in reset. ``post_ready`` had the same fault.
     - medium
     - Each ready is its register masked by its domain's synchronized reset, which asserts at once.
     - four-state reset check (``make xcheck``); ``resets`` run
   * - 4.6
     - A reset asserted just before an edge can miss that edge in any flop, so ``match_valid`` and ``exc_valid`` could
       stay 1 for a cycle into the reset.
     - low
     - Both valid outputs are masked by the synchronized core reset.
     - four-state reset check (``make xcheck``)
   * - 4.7
     - The strict flush-done record could take an exception place that an operation had reserved.
     - low
     - It waits for a free unreserved place like every flush record, which an assertion in tme_strict checks.
     - assertion in tme_strict; ``backpressure`` run
   * - 4.8
     - The plan did not say which clock gate the strict queue is on.
     - low (text)
     - The queue is part of tme_strict and runs on that unit's gated clock.
     - ``strict`` and ``wake`` runs
   * - 5.1 (14)
     - The bench fixed WAYS = 4, instantiated ``tme`` and built the model with four ways. With a wrapper top it still
       tested the four-way design, and with a six-way DUT the model would predict firmware for a bin's fifth entry.
     - high
     - The bench takes the DUT module and WAYS from the bench defines TME_TB_DUT and TME_TB_WAYS, whose defaults are
       ``tme`` and 4, and ``design_w6.json`` sets ``tme_w6`` and 6. The full run fills a bin to WAYS + 1 entries, and
       the modes and random runs size their bins by WAYS.
     - ``make bench_w6``: all twelve runs at WAYS = 6 and the three bench goals; the released bench with figures equal to
       release-1's (run bench-w6-1)
   * - 5.2 (15)
     - A 333 um core could not hold the released west zone, a 220 um centre with a channel per column and the 40 um east
       zone: the west zone would be 73 um, below its 80 um floor.
     - high
     - The middle columns stand back to back with the inner ones, 4.32 um apart, and share the outer columns' channels.
       The centre is 188.96 um and the west zone 104.98 um at a core of 333.936 x 222.48 um (plan, Six-way derivative,
       Floorplan and Core size).
     - floorplan check of the derivative (``make check_floorplan_w6``, 50 checks) and its bad-input test; run place-w6-1
   * - 5.3 (16)
     - A placed-slack gate of -65 ps left no margin for the extra decide levels, with no ECO after it, and an added stage
       would break the issue spacing rule and the 7-cycle latency.
     - high
     - The gate is 0 ps at placement (``flow/w6/place_gate.sh`` in ``make signoff_w6``, which stops before the clock tree
       otherwise). No stage is added. Per-way compare in the capture stage was held ready and was not needed.
     - run place-w6-1: +3.4 ps, decide +148.8 ps; ``make test_place_gate_w6`` shows the gate failing on negative slack;
       latency 6 cycles and 500 operations per 1000 cycles at WAYS = 6 (run bench-w6-1)
   * - 5.4 (17)
     - The flow scripts hard-coded four columns, and an edit to a shared script rebuilds the released base, while its own
       checks compare it only with its own rebuild.
     - high
     - The derivative has its own floorplan, floorplan check and make file under ``flow/w6``. Synthesis, finish, the GDS
       stream and the hand-off manifest take the top from variables whose defaults are the released slice's, and
       ``make -n`` prints the same released commands as before.
     - rebuild of the released slice compared with release 1.0's manifest (run rebuild-w6)
   * - 5.5 (18)
     - Both designs signed off in one make run would take about 8.5 hours, and in parallel two routes need about 46 of
       48 GB. CI already took 20 to 25 minutes.
     - medium
     - ``make signoff_w6`` is the derivative's own run and ``make signoff`` stays the released slice's. CI runs
       ``make check_w6`` (lock, design, bench, the flow through placement, the floorplan check, the early sign-off and
       the placement gate) beside ``make check``.
     - run signoff-w6-1 with its time and largest process; CI time in the README
   * - 5.6 (19)
     - The inner RAM would carry about 540 wires of the outer and middle columns, about 865 with the full-width traffic,
       against about 800 M6 tracks.
     - medium
     - The plan counts M6 demand per column before placement (522 nets against 924 usable tracks), and global route
       with no overflow gates detailed routing.
     - run place-w6-1: no overflow, at most 277 M6 wires across a RAM, congestion map
   * - 5.7 (20)
     - The derivative's own checks left out the write-back proof.
     - low
     - The proof runs on the six-way design among the derivative's own checks.
     - ``make proof_w6`` in ``make signoff_w6`` (run signoff-w6-1)
   * - 6.1 (21)
     - ``write_timing_model`` sets the derating factors aside before it times, so a view written in a session with
       the derates set stays nominal. One view holds one clock-to-output arc per pin, and the top applies its own
       global derate to the arcs, so a derated arc would be derated twice.
     - high
     - A liberty step of the flow times every input again with the derates and writes the derated setup and hold
       constraints into the view, with a guard band per interface. Clock-to-output and clock tree arcs stay nominal,
       and the top derates the slice's cell delay by its own 5% and applies no check derate to it (Implementation
       plan of the tag-matching slice, section Hand-off views).
     - the step's nominal margins equal write_timing_model's constraints to 0.01 ps in every view; run top-read-2
   * - 6.2 (22)
     - Even with exact derates, hdr setup at SS stays 25 ps more optimistic at the top, because the sign-off counts
       the budget from the reference register's late arrival (360.1 ps) and the top from the mean (335.1 ps), and
       about 7 ps more comes from the port slew and clock driver that the view's scalar tables do not see.
     - medium
     - Each view's comment and Integration of the tag-matching slice give the reference register's early and late
       arrival from the slice's clock pin, and the top shifts its port delays by them. The port slew and the clock
       driver go into the view as guard bands, sized per interface, corner and check.
     - run top-read-2, top against block at 5 ps on every interface
   * - 6.3 (23)
     - The view's reset constraint subtracts clock latency that the block's ``-ignore_clock_latency`` bound leaves
       out, so the top's slack exceeds the bound, and a bad-input test could pass on the reset rows alone.
     - medium
     - The liberty step gives each reset port rise and fall constraints of data delay plus check, without clock
       latency, over every endpoint of the bound. The bad-input test names the hdr and exc input setup rows.
     - run top-read-2 and ``make top_read-bad-nominal``
   * - 6.4 (24)
     - The session that writes the Liberty views also writes the SDC view, and for the raise the LEF and netlist, so
       a change to it changes views that must stay equal, and can move the register that ``at_mean_arrival`` picks.
     - medium
     - The liberty step runs after that session and changes nothing that it writes. It reads the reference register
       from the SDC view.
     - views rebuilt through make on release 1.1's databases, compared byte for byte with release 1.1's (run
       top-read-2); run release-1.2
   * - 6.5 (25)
     - Release 1.1 ran the two routes and the two ECO stages side by side at 47.0 of 47 GB with 9.4 GB in swap. Its
       first attempt, which kept those stages apart, ran past 6.5 hours and never finished.
     - medium
     - Release 1.2 runs as release 1.1 did, with the memory watcher and the swap file written in its record. The
       liberty step's time and memory were measured on its own first, and the top read runs after both branches.
     - run release-1.2 record
   * - 7.1 (26)
     - In release 1.2 memory stood at 44.7 of 47 GB when the derivative's final database was ready. Its round 1 (about
       22 GB) beside the released round 1 and the base's sign-off would need about 67 GB, and in series the two
       branches take about 8 hours.
     - medium
     - Every raise round and the flow's ECO stage take three of five memory slots and every sign-off two
       (``scripts/memory_slots.py``), so that no round runs beside another round or beside two sign-offs, and at most
       two sign-offs run together, when ``make signoff`` and ``make signoff_w6`` share a build folder. The schedule's time and memory peak are written in Implementation plan of the tag-matching
       slice, section Clock raise of the derivative.
     - ``make test_memory_slots``; run schedule-1 (46.8 GB peak with three slots, which led to five); run release-1.3
       (five slots: 4 hours 43 minutes, every part passed, 46.7 GB peak with 11.3 GB in swap from stages without a slot)
   * - 7.2 (27)
     - Only the handed-off round was to be signed off, and the round checks prove no equivalence. The derivative's
       round 1 may miss, as the released round 1 did by 4.5 ps.
     - high
     - Every round is signed off at 1.25 ns on its own database, with its equivalence, frozen check and slack recorded.
       The repair margin of 25 ps covers the resizer's 17 ps of optimism. Round 1 kept +25.3 ps at sign-off and is
       the only round.
     - run raise-w6-1, sign-off of round 1
   * - 7.3 (28)
     - A round that ends at +0.5 ps in the block can fail the top read, because the exc input row is 1.3 ps more
       pessimistic at the top from the guard band and the port driver.
     - medium
     - A round keeps every input port's net and first cell, so the port's pin capacitance is unchanged, and a round is
       accepted only with TOP READ PASS on its own views at 1,250 ps.
     - run raise-w6-1, top read of round 1 (exc input +24.5 ps at the top, +25.9 ps in the block)
   * - 7.4 (29)
     - ``runs/signoff.csv`` had no row for the new configuration, so its first sign-off would fail ``record``, as the
       derivative's first pass did.
     - low
     - The first raised database to be handed off was signed off once with ``--record``, and its row was committed
       before the release run.
     - run raise-w6-1, sign-off of round 1 with ``--record``
   * - 8.1 (30)
     - The counter in bits 87:72 of record 6 would add a new select into the exception push register, which holds
       the raised database's worst group, and into the issue register behind the base's worst path. Cones copied
       from a second synthesis reach back to registers and drop the flow's and rounds' buffers, and a patch that only
       resizes its own cells repairs no hold at FF, where the base keeps +6.9 ps.
     - high
     - The counter goes to bits 119:104, where records 1, 2 and 8 take the sequence field, and the edits sit at the
       selects that exist: an OA21 on the issue register's counter select and an OR2 on the sequence bits' own copy of
       the operation select (Implementation plan of the tag-matching slice, section Functional ECO 1). Setup is then
       repaired and hold at FF with the 8 ps uncertainty, with every start cell dont_touch and locked.
     - runs eco1-diff and eco1-neg; the ECO stage's report (run eco1-stage); the sign-offs of both ECO databases, still open
   * - 8.2 (31)
     - Spare flops with tied clocks fail the frozen clock tree check, which counts an added flop, and the project's
       clock slew check, which fails a register clock pin with no rising arrival.
     - medium
     - The spares are named ``spare_*`` and listed under the [frozen] table's ``except`` with the reason. The clock
       slew check leaves out the flops of ``spare_flops.txt`` beside each ECO database and still fails on a tied flop
       that is not listed, or on a listed name that is clocked or no register.
     - sign-offs of both ECO databases (frozen); ``make -f scripts/spares.mk spares_clock_slew-bad``
   * - 8.3 (32)
     - A configuration that includes ``tme.limits.toml`` instead of the locked limits file of its own name fails the
       lock check on every run.
     - low
     - ``signoff/tme_eco1.toml`` and ``signoff/tme_raise_eco1.toml`` each include their own locked limits file and set
       no clock or goal of their own.
     - ``signoff lock``; CI's ``--only lock,design`` of both configurations
   * - 8.4 (33)
     - Two ECO stages and two sign-offs lengthen the chain of three-slot stages. Projected from release 1.3's stage
       times, the side-by-side release run ends about 5 hours 50 minutes after its start, and release 1.3 ran 28
       minutes over its projection.
     - medium
     - The negative equivalence runs once, outside ``make signoff``. The ECO stages take three slots, their sign-offs
       two, and their views, Liberty steps and idle power check one. The whole run is projected and measured before
       the release run (Implementation plan of the tag-matching slice, section Functional ECO 1), and with under 45
       minutes of margin ``make signoff_w6`` runs in a window of its own at the same commit.
     - run eco1-neg; the schedule projection; the measurement before the release, which is still open

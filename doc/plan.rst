Implementation plan of the tag-matching slice
=============================================

The slice ``tme`` is one of the four tag-matching engines of the NIC, which hashes each communicator to one of them. It
takes network headers at the west edge and posted receives and configuration words from the host at the north edge,
matches them per communicator, and sends match results east to receive DMA and exception records north to firmware.
What you can see at the ports is specified in Interface of the tag-matching slice. This plan gives the internal
organisation, the clocking and the floorplan, and derives the main sizes and margins. The slice is built flat in ASAP7
as one level, with core_clk at 1.30 ns for the base database and at 1.25 ns after the timing ECO.

A communicator uses the slot given by bits 7:0 of its context, and the mode in the slot word chooses the engine. The
relaxed engine keeps the entries of communicators without wildcards in hashed bins and completes one operation every two
cycles. The strict engine keeps ordered lists that allow ANY_SOURCE and ANY_TAG, and walks one list entry every two
cycles. Whatever neither engine can hold goes to firmware as an exception record. The faults that the reviews of this
plan and the protocol models showed, and how the design answers them, are listed in Design review of the tag-matching
slice.

Units
-----

Each unit is one module in one file. SRAMs, clock gates and synchronizers are used only through the wrappers.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - unit
     - clock
     - contents
   * - tme
     - all
     - unit instances, the seven clock gates with their enable registers, and the reset synchronizers
   * - tme_hdr_in
     - core, ungated
     - two-entry skid buffer on the header link, which passes the port straight through while it is empty
   * - tme_post_fifo
     - host, and core
     - dual-clock FIFO of 128 host words with Gray pointers and the reset handshake (section Posted-receive FIFO)
   * - tme_issue
     - core, ungated
     - issue spacing, arbitration, host word decoding, arrival counter, place counters and the issue register
   * - tme_context
     - core, gated
     - salt copy and bin stage, communicator table, table capture and merge
   * - tme_relaxed
     - core, gated
     - way RAMs of both tables, capture registers, way forwarding, compare, decide with the configuration rules and
       routing, table and way write registers
   * - tme_scan
     - core, gated
     - initialization sweep, drain flags and flush control
   * - tme_strict
     - core, gated
     - list walker, pool and link RAMs, write-back request, strict results and records
   * - tme_strict_queue
     - core, gated
     - strict queue of 8 operations with their pointer copies, and the 8 holding entries
   * - tme_strict_free
     - core, gated
     - free map of 512 entries, with the lowest free entry registered a cycle ahead
   * - tme_match_out
     - core, gated
     - match queue (16 x 96) with its output register, taking one push from the pipeline and one from the walker
   * - tme_exc_out
     - core, gated
     - exception queue (32 x 128) with its output register, taking one push from the pipeline and one from the walker
   * - tme_ram_1p, tme_ram_2p, tme_icg, tme_sync, tme_rst_sync
     - as instantiated
     - single-port RAM (256 words of 128, 64 or 32 bits), two-port register file (128 x 64), clock gate, two-flop
       synchronizer and reset synchronizer

The number of ways per bin is the parameter WAYS of tme, 4 in this build. Values from 3 to 6 are allowed. They change
the number of macros (2 x WAYS + 9, from 15 to 21) and the floorplan, but neither throughput nor latency. Section
First synthesis gives the reason for 4.

Operations and issue
--------------------

Every piece of work enters the pipeline through tme_issue as an operation. An operation carries its kind, its slot, the
entry fields (context, source, tag, handle, ANY_SOURCE, ANY_TAG), a sequence number, and fields of its kind
(configuration mode, salt and clear bit, a write-back pointer word with its three flags, or a scan bin). Headers and
posted receives are stamped at issue from one 16-bit arrival counter.

.. list-table::
   :header-rows: 1
   :widths: 18 22 40 20

   * - kind
     - source
     - work
     - places (match, exception, strict queue)
   * - HEADER
     - header, opcode 0
     - match against posted receives, or store
     - 1, 1, 1
   * - HEADER_REFUSED
     - header, other opcode
     - record 1, reason 3
     - 0, 1, 0
   * - POST
     - host word kind 1
     - match against unexpected messages, or store
     - 1, 1, 1
   * - CONFIG_WRITE
     - host word kind 2
     - slot word update, record 7
     - 0, 1, 0
   * - CONFIG_READ
     - host word kind 3
     - record 6
     - 0, 1, 0
   * - INVALID_HOST
     - other host words
     - record 8
     - 0, 1, 0
   * - WRITEBACK
     - strict walker
     - list pointers and flags of one slot
     - 0, 0, 0
   * - SCAN
     - tme_scan
     - flush of at most one entry of a slot from one bin
     - 0, 1, 0
   * - FLUSH_END
     - tme_scan
     - end of a relaxed flush, record 5
     - 0, 1, 0
   * - STRICT_FLUSH
     - tme_scan
     - start of a strict flush through the strict queue
     - 1, 1, 1

The last column gives the places that the operation reserves before it issues (section Reservations). Issue chooses in
this order: a pending write-back, then a flush operation that has waited 256 cycles, then headers and host words in
turn, then flush operations when nothing else wants to issue. An operation issues only when the spacing rule allows it
(section Relaxed pipeline, Issue spacing) and its places are free. Headers wait in the skid buffer and host words in
the FIFO. Nothing issues during the initialization sweep.

Configuration reads and writes also wait until the strict engine is idle, that is, until all 8 strict-queue places are
free and tme_strict reports no work for the next cycle. Their slot word then includes every list change of earlier
strict operations. While a configuration word waits, headers and STRICT_FLUSH are held as well, because steady strict
traffic could otherwise keep the engine busy and stall the host stream for good. Write-backs and relaxed flush
operations still issue, so the wait always ends.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 16 48

   * - clock
     - mode
     - period
     - uncertainty (setup, hold)
     - sinks
   * - core_clk
     - func
     - 1.30 ns, 1.25 ns after the ECO
     - 39 ps, 8 ps
     - all registers and RAMs except the FIFO write side, through seven gates for the gated units
   * - host_clk
     - func
     - 1.666 ns
     - 50 ps, 8 ps
     - FIFO write side, its synchronizers and the write port of both register files
   * - both
     - shift
     - 10 ns
     - 300 ps, 8 ps
     - scan chains, each on one clock

The clocks are asynchronous. They meet only in the posted-receive FIFO, at the Gray pointers, the clear request, the
acknowledge and the copy of the core reset, each through a tme_sync instance. Each crossing path into a tme_sync first
stage gets ``set_max_delay -ignore_clock_latency`` of one core period and ``set_false_path -hold``. The bound keeps the
bits of a Gray pointer within one period of each other. The reset ports reach only the reset synchronizers and get the
same treatment. Hold is checked at the slow and fast corners, setup at the slow corner with 5% OCV.

Port delays are set as a share of the link's clock period (section Pins), against the mean clock arrival at the port
registers. Drivers are BUFx4_ASAP7_75t_R and loads 5 fF on all ports.

In the functional mode ``func`` scan_en and test_mode are 0 and both clocks run at their functional periods. In the scan
shift mode ``shift`` both are 1 and both clocks run at 10 ns. test_mode opens all clock gates and bypasses the reset
synchronizers, which lets each reset port act directly.

Every flop is swapped after the floorplan for an SDFH scan flop of the same drive and threshold voltage, except the 19
first stages of tme_sync and the 4 asynchronous flops of tme_rst_sync, which stay out of the chains. The chains are
stitched by location after global placement. The 14,353 core_clk flops are cut into 15 vertical strips of balanced
count, numbered from west to east in the order of the scan pins, and each strip is threaded as a U through its west half
northwards and back south through its east half. This gives 15 chains of 956 or 957 flops on core_clk and chain 15 of
157 flops on host_clk. No chain crosses a clock, and none needs a lockup latch. The chain order is written to
``scan_chains.txt`` in the build folder.

Relaxed pipeline
----------------

The key of an operation (context, source, tag) hashes with the slot's salt to a bin. A header searches the
posted-receive table and, on a miss, is inserted into the unexpected table. A posted receive does the reverse. Each
operation reads the bin in both tables, and all 2 x WAYS way buses arrive at the decide stage at once. Edges are counted
from the issue of the operation.

.. list-table::
   :header-rows: 1
   :widths: 6 10 58 13 13

   * - edge
     - stage
     - work
     - table
     - ways
   * - 0
     - issue
     - the operation enters the issue register, which takes a header straight from the port when the skid buffer is
       empty
     -
     -
   * - 1
     - bin
     - bin = key hash xor salt registered, with the salt from the flop copy or a write ahead (below)
     -
     -
   * - 2
     - read
     - the communicator table takes the slot and the way RAMs take the bin
     - read
     - read
   * - 3
     - capture
     - table word and way data registered beside the RAMs, with the write that lands at this edge kept for merging and
       forwarding, and the slot's drain flag registered
     -
     -
   * - 4
     - decide
     - way forwarding, compare, lowest matching or lowest free way, slot-word update and routing, all registered
     -
     -
   * - 5
     - write
     - hit way invalidated or free way written, slot word, salt copy and drain flag written, result or record stored
       in its queue
     - write
     - write
   * - 6
     - output
     - the queue loads the result into its output register, and match_valid or exc_valid rises
     -
     -

Under sustained load without configuration words an operation issues every two cycles. A header that finds the pipeline
idle issues in the cycle of its handshake, and its match result is valid 6 cycles after the handshake (bench figure
relaxed_latency_cycles 6). A header that arrives while the spacing rule holds issue for one cycle waits in the skid
buffer and gives 7 cycles, the limit of the specification for a header that finds no other operation waiting. A header
that arrives while others wait issues after those whose turn comes first, 2 cycles later for each (6 for a configuration
word). The skid buffer holds two headers, so back-to-back headers give 9 cycles.

Issue spacing
~~~~~~~~~~~~~

tme_issue counts the cycles since the last issue and lets an operation issue 2, 4, or 5 or more cycles after the
previous one, never 1 or 3. Any two operations are then never exactly 3 cycles apart. Because the communicator table and
the way RAMs are read at edge 2 and written at edge 5 of an operation, no read meets a write on a single-port RAM. An
operation that reaches an idle pipeline issues at once, so there is no phase wait. The address pins of each of these
RAMs are driven by a two-input mux between the write address register and the read address register, selected by the
write enable. The mux is the only logic between these RAMs and the registers that drive them.

Salt copy and bin
~~~~~~~~~~~~~~~~~

The bin is registered one cycle after issue, before the table can be read. tme_context therefore keeps a copy of the 256
salts in flops (2,048 flops), which every table write and the initialization sweep write as well. The bin stage takes
the salt from the first of these that applies:

* the requested salt of a configuration write to the same slot that asks for relaxed mode and was issued 2 cycles
  earlier,
* the word of the table write to the same slot that lands at the bin edge,
* the copy.

The first is used even when that write will be refused. The bin is then wrong, but it is used only when decide finds the
slot relaxed, which follows only from an accepted write. Mode and route are not taken at the bin stage. Decide takes
them from the merged slot word (section Routing at decide), which includes any configuration write ahead.

Forwarding
~~~~~~~~~~

An operation reads the ways at edge 2. Only the operation issued 2 cycles earlier can still have a way write in flight,
and that write lands at edge 3, after the read. The capture stage registers, for each way RAM, whether that RAM is
written in the same bin at this edge, and whether the written entry has the operation's key. Decide then takes those
ways from the write registers instead of the RAM. Every way that the previous operation writes is forwarded, although
a normal operation or a scan operation writes at most one.

Communicator table merge
~~~~~~~~~~~~~~~~~~~~~~~~

All table writes happen at the write stage, configuration writes and write-backs included, and each writes the whole
slot word. The only table write in flight at an operation's read is that of the operation issued 2 cycles earlier, which
lands at the capture edge. tme_context keeps that written word and registers whether its slot equals the operation's
slot, and decide then uses the written word in place of the one read. Because every write carries the whole word, no
change of the relaxed count, the list pointers, the mode or the firmware flag is lost. The merged word is also the word
that a strict operation carries into the strict queue.

Routing at decide
~~~~~~~~~~~~~~~~~

Decide routes each header and posted receive by the merged slot word and the drain flag of its slot, which the capture
stage registers together with any update that lands at the capture edge. Configuration operations, refused headers and
invalid host words make their records at decide, whatever the mode, and STRICT_FLUSH always enters the strict queue.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - mode
     - drain flag
     - route
   * - off
     - any
     - firmware, reason 0
   * - draining
     - any
     - firmware, reason 1
   * - strict
     - any
     - strict queue, where the walker checks the flag again at dequeue
   * - relaxed
     - set
     - firmware, reason 1
   * - relaxed
     - clear
     - firmware with reason 3 for a wildcard receive, otherwise a match, an insert into the lowest free way, or
       firmware with reason 2 when the bin is full (the slot then drains)

Every record 1 or 2 that decide makes also sets the firmware flag in the slot word that it writes, refused headers
included.

Strict engine
-------------

Each slot has a posted-receive queue (PRQ) and an unexpected-message queue (UMQ) in arrival order. Their head, tail and
valid bits are in the slot word. Entries live in a pool of 512 entries in two banks selected by entry bit 8. A bank has
two 256x64 payload RAMs (bits 63:0 and 127:64 of the entry) and one 256x32 link RAM holding the next pointer (9 bits)
and the sequence number (16 bits). The free map is 512 flops and resets to all free, and the pool needs no clearing.

Strict queue
~~~~~~~~~~~~

Operations routed strict enter an 8-place queue at their write stage, at most one every two cycles. An entry holds the
operation, its copy of the slot's pointer word and a flush bit. The walker takes entries in order and looks up the drain
flag of the slot in the cycle after dequeue. An operation whose slot has its flag set then goes to firmware with reason
1.

Walker
~~~~~~

A header walks the PRQ of its slot and a posted receive the UMQ. An entry matches on context, and on source and tag
unless a wildcard flag of the entry or of the operation makes them ANY. The first match is unlinked, freed and
reported. Without a match, the operation is appended to the other list.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - step
     - cycles
     - RAM use
   * - walk one entry
     - 2
     - payload and link read in the first cycle, next address registered in the second
   * - read the other list's tail
     - 0, or 1
     - tail link word read in the idle link cycle of the first walk step, or in an extra cycle when the walked list is
       empty
   * - unlink
     - 1
     - predecessor's link word rewritten with the next pointer of the matched entry (none when the head matches)
   * - append
     - 1 or 2
     - new entry's payload and link, then the old tail's link word when the list was not empty

The RAMs have no write mask. The walker therefore keeps the last link words that it read, so that an unmasked rewrite
keeps the sequence number of the predecessor or of the old tail. An append takes the lowest free entry, which the free
map registers a cycle ahead. When the pool is full, the operation goes to firmware with reason 2, the slot's drain flag
is set and the write-back puts the slot into draining mode with its firmware flag set, keeping strict as the mode
after the drain.

Without stalls, the walker takes the following number of cycles from one dequeue to the next.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - operation
     - cycles
   * - match at list position k (0 is the head)
     - 2k + 5
   * - no match after L entries, other list not empty or empty
     - 2L + 4, or 2L + 3
   * - walked list empty, other list not empty or empty
     - 5, or 4
   * - to firmware (drain flag set)
     - 3
   * - flush of N entries
     - 2N + 5, when the write-back is accepted in its first cycle

Holding entries and write-backs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The walker is the only writer of list pointers. It posts a write-back when it changes a slot's pointer word (a match at
the head or tail, an append, the end of a flush) and with every firmware record that it makes, so that the slot's
firmware flag, and on a full pool the draining mode, reach the table. A match of a middle entry changes no pointer and
posts nothing. When the walker changes a slot's pointer word, it does three things in the same cycle:

* It updates the pointer copy of every queued operation of that slot.
* It writes the word into a holding entry (slot, word, timer), or updates the entry that already holds the slot.
* It loads the write-back request register, which tme_issue issues as the next operation without any reservation.

The request register holds one write-back. Requests of the same slot are merged until issue accepts them (the pointer
word is replaced and the flags are ORed), and the walker waits before a step that would post a write-back of another
slot while the register is busy.

Eight holding entries are always enough, so the walker never waits for one. Pointer changes are at least two cycles
apart, a change for another slot waits until the previous write-back has issued, and an entry frees 14 cycles after the
latest write-back of its slot issued (section Pointer freshness). An assertion checks that a free entry exists at every
change.

tme_strict reports work for the next cycle (``busy_next``) while an operation enters, the walker is busy, the queue
holds an operation, a holding entry is in use, a write-back is pending or an output pulse is due. It falls about 16
cycles after the last pointer change, because the holding timers must run out, and configuration words wait that much
longer after strict traffic.

Pointer freshness
~~~~~~~~~~~~~~~~~

An operation that enters the strict queue takes the pointer word of a holding entry of its slot when there is one. This
covers operations that read the table before the write-back landed. A write-back issued at edge w writes the table
at w + 5. An operation issued at w + 2 merges it at capture, and one issued at w + 4 or later reads it. Any operation
issued up to w, which can carry the old word, has entered the queue by w + 5.

A holding entry is freed 14 cycles after the latest write-back of its slot has issued, and never while a pointer change
of its slot waits in the request register. Every change stops the entry's timer, and only a write-back of the slot that
issue accepts starts it again. This matters when the write-back of a change is delayed, for example by the spacing rule
right after a write-back of another slot. An operation of the slot that reads the table in that gap would otherwise find
neither the new word in the table nor a holding entry. A write-back that carries only flags (a firmware record or a full
pool) can still be pending when the entry is freed. Its pointer word is then already in the table.

An operation that enters the queue at the edge at which the walker changes its slot's pointers misses both the update of
queued copies and the holding entry. The new word is therefore also given to an operation of that slot entering at that
edge, ahead of the holding lookup and the word that the operation carries. The edge is reachable when the walked list
holds one entry. A header issued at t enters the queue at t + 5, is dequeued at t + 6 and changes the pointers at
t + 10, the edge at which a receive of the slot issued at t + 5 enters. A dequeue never meets a change, because the
walker dequeues only when idle and changes pointers only as it finishes an operation.

Flush through the queue
~~~~~~~~~~~~~~~~~~~~~~~

A strict flush starts as a STRICT_FLUSH operation, which tme_scan asks for only once the draining mode of the slot is in
the table. It waits 8 cycles after it has picked the slot, and until no write-back is pending, so that the write-back of
a full pool issues ahead of it. All older operations of the slot are then ahead of it in the strict queue and leave
first, to firmware, because the drain flag is set. Later operations read draining and go to firmware at decide.

The walker walks the PRQ (records 4) and then the UMQ (records 3) in list order and frees their entries. It pushes a
flush record at most every other cycle and only when the exception queue has a free place that no operation has
reserved. It then posts a closing write-back that empties both lists and sets the firmware flag, and returns to idle
once issue has accepted it. Issue takes the closing write-back only with two free exception places and reserves one,
because its decide makes the flush-done record (record 5, engine 1). That decide also sets the mode after the drain,
clears the relaxed count and clears the drain flag. Every operation of the slot that issued before the write-back has
its record pushed ahead of record 5, and every later one decides in the new mode, so the flush-done record marks the
switch in the slot's arrival order.

Reservations
------------

No stage stalls once an operation has issued. Each operation therefore reserves, before it issues, the places that its
results can need, as given in the operations table. tme_issue keeps a count of places that are free and not reserved for
the match queue, the exception queue and the strict queue.

* An operation releases its unused places at decide. An operation that enters the strict queue keeps its match and
  exception places until the walker finishes it, and gives back its strict-queue place at dequeue. A match releases the
  exception place, an append both places, and a firmware record the match place. STRICT_FLUSH releases both at its
  dequeue, because its records use the walker's free places.
* Issue takes exception places only while at least one free place stays unreserved after it. That last place is kept
  for the walker's flush records and flush-done record, which are pushed only when a free unreserved place exists.
* A write-back reserves nothing.

The match and exception queues take one push per cycle from the pipeline and one from the walker.

These rules leave no cycle of waits. Issue waits for places and the spacing rule, and a configuration word also for the
strict engine, which empties because write-backs keep issuing. An operation in the pipeline does not wait. The walker
waits only for the write-back register, which issue serves first, and for a free exception place before a flush record,
which issue cannot take. A strict operation finishes with places that it already holds. All waits therefore end once
match_ready and exc_ready are high, and a stall at an output link only holds back new operations. The strict queue
cannot overflow, because each operation that might enter it has reserved a place.

The queue sizes follow from the number of reservations in flight. At most three operations are in the pipeline between
issue and decide, and at most 8 strict operations hold places. The 16 match places cover these 11, and issue does not
wait for a match place while match_ready is high. The 32 exception places cover a full strict queue (8), the walker's
place and three pipeline operations, with room left for records waiting at the port. Because strictness is not known at
issue, headers and posted receives wait while the strict queue is full.

Drain and flush
---------------

tme_scan keeps a drain flag and a kind (relaxed or strict) for each of the 256 slots in flops. Decide sets the flag on a
full bin and on a configuration write to a relaxed or strict slot, and the walker sets it on a full pool. Decide
clears it at the end of the flush, for a relaxed flush at FLUSH_END and for a strict flush at the closing write-back.
A second bit per slot confirms the drain. Decide sets it for every configuration write of a relaxed, strict or
draining slot, so the write that starts a drain confirms it at once, and a drain after a full bin or pool waits for
firmware's next write of the slot. Flush control picks only confirmed slots, and the unit's clock request counts only
them, so a drain that waits for firmware lets the clock stop. Flushes run one at a time.

Flush control takes the next confirmed slot after the last flushed slot, which resets to 255. Three registered steps
find it. The first registers the flag of each group of 16 slots and whether the last slot's own group holds a confirmed
slot above it. The second takes that group when it does, else the lowest flagged group above the last slot's group,
else the lowest flagged group. The third takes the lowest confirmed member of the chosen group, above the last slot's
member when the group is the last slot's own. A slot that drains again right after its flush therefore waits until
every other confirmed slot has been served once. Once a drain is confirmed, at most one flush of each other slot starts
before its own, whatever the traffic, so with both links saturated it waits for at most 255 flushes besides the one
in progress. A slot confirmed in the last two cycles before a pick is not yet seen and can be passed once in the
round, which the same bound covers.

A relaxed flush issues SCAN operations for the bins from 0 to 255. A scan operation reads the bin in both tables and
flushes at most one entry whose context bits 7:0 equal the slot, the lowest such way with the posted-receive table
first. It emits record 4 for a posted receive or record 3 for an unexpected message, and writes the slot word with the
relaxed count decreased by one and the firmware flag set. It also reports whether more entries of the slot remain in the
bin. tme_scan then goes back to the lowest bin that reported more entries, so the next bin to issue becomes the lower of
itself and the reporting bin. A later result for a higher bin does not move it up again, because that bin is issued
again as the scan moves on. A bin that holds n entries of the slot is therefore scanned n times, and bins issued after
it in the meantime are scanned again. Once the next bin has passed 255 and no scan is outstanding, a FLUSH_END operation
writes the mode after the drain, count 0 and the firmware flag, clears the drain flag and emits the flush-done record
(record 5, engine 0). Operations that
decided before the flag was set have written their ways before the first scan reads, and no stored entry escapes the
scan.

A strict flush passes through the strict queue as described in section Strict engine.

Flush operations take issue slots that no header or host word claims, and one slot after 256 cycles without one. With
both links saturated a flush operation therefore issues at least once every 256 cycles, relaxed throughput stays above
99% of the full rate, and a relaxed flush of a slot with few entries ends within about 66,000 cycles.

The slot word keeps the mode after the drain in bits 62:61 while the slot drains. A configuration write to a relaxed or
strict slot writes the requested mode there (mode 3 as off) and its salt into the salt field, which neither flush
reads. A full bin or pool writes the slot's own mode. A flush ends with the slot in that mode and its firmware flag
set, so a communicator comes back to hardware when its flush ends, under steady traffic too. What firmware then holds
of the communicator is handled by the rules in Interface of the tag-matching slice, section Draining and flushes.

Posted-receive FIFO
-------------------

tme_post_fifo holds 128 host words of 128 bits in two 128x64 register files, one for each half of a word. The write side
runs on host_clk and the read side on the gated core clock. Pointers have 8 bits (7 address bits and a wrap bit) and
cross in Gray code through tme_sync. The write-pointer synchronizer runs on the ungated core clock, and the read side's
gate enable comes from it, so a host word that arrives at an idle slice opens the gate. The read side reads ahead into a
skid register and an output register, with the register file output holding its word as a third stage, so the word
offered to tme_issue comes from flops.

The host can write one word every host cycle (600 M/s), and the slice takes at most one operation every two core cycles
from both links together (385 M/s, 400 M/s after the ECO). The FIFO absorbs host bursts and post_ready holds back the
rest. post_ready is 0 while 127 or more words are stored, because a word can also be taken in the cycle that computes
it.

Reset handshake
~~~~~~~~~~~~~~~

A reset of one side must empty the FIFO without letting the running side see a pointer that the reset moved. Both
resets therefore act through one clear handshake, whose signals cross through tme_sync and so assert and release on an
edge of the receiving clock.

* The write side raises a clear request and drops post_ready when the host reset or its copy of the core reset is
  asserted. It holds its write pointer.
* The core side sees the request, blocks reads, empties its register file output, skid and output stages, clears its
  read pointer and sets an acknowledge register. Its read-side gate is held open meanwhile.
* When the write side sees the acknowledge, it clears its write pointer. The request falls once both resets have ended
  and the acknowledge has been seen.
* The acknowledge falls when the request has gone and the synchronized write pointer is 0. post_ready rises when the
  write side has seen the acknowledge fall.

The output stages are emptied for either reset, so no word written before the reset is offered to tme_issue after it.
With a host reset alone, the request rises within 1 host period of the assertion, the core sees it within 3 core edges,
and the stages clear on the next, because the gate is already open while they hold a word. A word that tme_issue takes
within 1 host period and 4 core periods of the assertion is therefore still processed, and every later word is lost.

A core reset alone blocks reads and drops the prefetched words at once, but it keeps the read pointer until the request
arrives, because the running write side reads that pointer until its own copy of the reset arrives. Reads resume only
when both sides are out of reset and the synchronized write pointer equals the read pointer, which is then 0.

Clock gating and idle power
---------------------------

Each gated unit has one tme_icg instance at the top of the clock tree. The gates and their enable registers sit
together beside the clock root in the middle of the spine. An enable is registered one cycle ahead from occupancy, is
then ORed with the core's synchronized reset, and has test_mode on the gate's test enable. The RAMs of a gated unit run
on that unit's gated clock. tme_strict, tme_strict_queue and tme_strict_free run on the gate of tme_strict.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - gate
     - open in the next cycle when
   * - u_icg_context
     - an operation issues, one is in the issue register or in tme_context or tme_relaxed, or the sweep runs
   * - u_icg_relaxed
     - an operation is in the issue register or in tme_context or tme_relaxed, or the sweep runs
   * - u_icg_scan
     - as u_icg_relaxed, or tme_scan or tme_strict has work
   * - u_icg_strict
     - as u_icg_relaxed, or tme_strict has work
   * - u_icg_match_out
     - as u_icg_strict, or the match queue holds a word
   * - u_icg_exc_out
     - as u_icg_strict, or the exception queue holds a word
   * - u_icg_post_fifo
     - the FIFO holds a word or its read side holds one, or the reset handshake is in progress

tme_hdr_in, tme_issue, the FIFO write side, the FIFO's write-pointer and request synchronizers, the enable registers and
the reset synchronizers run on ungated clocks. The output register of each link sits in its queue, and the queue counts
as busy while it holds a word, so its gate stays open until the word has left the port. When both streams are empty,
the output queues are empty and no flush runs, only the ungated flops remain clocked, about 700 of the 14,533 flops of
the first synthesis (estimate). With the clock trunk up to the gates and the leakage of all cells added, the
standard-cell idle power is expected to stay inside the bound of 15% of full load. The idle-ratio script measures it as
the standard-cell power of the idle run over that of the workload run, both on the final netlist with extracted
parasitics.

Resets
------

core_rst_n and host_rst_n each pass through a tme_rst_sync in their domain, which asserts at once and releases on the
second edge of that domain's clock. Only these synchronizers have asynchronous flops. All other logic takes a
synchronous reset from them, because no ASAP7 scan flop has an asynchronous reset. The synchronized core reset opens
every gate. Because a synchronized reset asserts without waiting for an edge, the first edge after the assertion can be
missed by any register and by the gate latches. The registers clear on the following edges, well within the 16 cycles of
a reset. hdr_ready, post_ready, match_valid and exc_valid are therefore their registers ANDed with their domain's
synchronized reset, so no port moves a word from the assertion on. The path to these ports comes from the reset only,
never from a valid or ready input. The RAMs keep their contents through a reset. After a core reset the initialization
sweep writes all 256 addresses of the communicator table and the salt copy (zero) and of all way RAMs (invalid) before
hdr_ready rises.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - what it does inside the slice
   * - core alone
     - hdr_ready, match_valid and exc_valid fall at the assertion. Every core register with a reset clears on the first
       or second core edge, gated units included.
       The FIFO blocks reads and runs the clear handshake (section Posted-receive FIFO). After release, the sweep runs
       and hdr_ready rises 261 cycles later.
   * - host alone
     - post_ready falls at the assertion, and the FIFO empties through the clear handshake. Core state, the pipeline
       and the other links carry on. post_ready returns about 10 host cycles after the reset ends (7 host and 4 core
       edges).
   * - both
     - As the core reset, with the write side also in reset.

Minimum length
~~~~~~~~~~~~~~

A reset must last until each chain of events that it starts has reached the last register that it clears. Edges are
counted worst case from the start of the reset, with three edges for a tme_sync crossing and two for a register that
a synchronized reset sets, because the first edge after the assertion can be missed.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - host reset alone
     - core edges
     - host edges
   * - the write side raises the clear request
     -
     - 2
   * - the core sees the request
     - 3
     -
   * - the read-side gate enable register sets
     - 1
     -
   * - on the first gated edge the read pointer clears and the acknowledge sets
     - 1
     -
   * - the write side sees the acknowledge
     -
     - 3
   * - the write pointer clears
     -
     - 1
   * - total
     - 5
     - 6

For a core reset alone, the write side sees the copy of the reset within 3 host edges and raises the request on the
next. The core sees the request within 3 core edges and sets the acknowledge on the next, because the reset already
holds the gate open. The write side sees the acknowledge within 3 host edges and clears its write pointer on the next,
which is 4 core and 8 host edges in all. A reset held for 16 cycles of each clock lasts at least the longer of 16 core
and 16 host periods, and so at least 8 core periods plus 8 host periods, whatever the ratio of the clocks. That covers
both chains. At the nominal clocks the longer chain, that of the core reset, takes about 19 ns against the 26.7 ns of 16
host cycles.

Memories
--------

The platform's behavioural models of the register file and the 256x32 RAM are wrong or missing. The project therefore
has behavioural models of all four macros, with read data one clock after the address and held between reads. Their
Liberty views are typical only. Timing through them is an estimate and carries the 10% derate for instances with only a
typical view.

.. list-table::
   :header-rows: 1
   :widths: 22 22 8 16 12 20

   * - role
     - macro
     - count
     - LEF size (um)
     - power (mW)
     - unit, clock
   * - posted-receive FIFO
     - fakeregfile_128x64
     - 2
     - 8.36 x 33.6
     - 2 x 2.0
     - tme_post_fifo, host and gated core
   * - communicator table
     - fakeram_256x64
     - 1
     - 16.72 x 42
     - 2.5
     - tme_context, gated
   * - posted-receive table
     - fakeram_256x128
     - 4
     - 16.72 x 84
     - 4 x 4.0
     - tme_relaxed, gated
   * - unexpected table
     - fakeram_256x128
     - 4
     - 16.72 x 84
     - 4 x 4.0
     - tme_relaxed, gated
   * - strict pool payload
     - fakeram_256x64
     - 4
     - 16.72 x 42
     - 4 x 2.5
     - tme_strict, gated
   * - strict pool links
     - fakeram7_256x32
     - 2
     - 8.36 x 42
     - 2 x 1.5
     - tme_strict, gated
   * - total
     -
     - 17
     -
     - 51.5
     -

Powers are the estimated macro powers at 800 MHz that the IR-drop check adds to each instance. Besides the macros,
the slice keeps in flops the salt copy (256 x 8 bits), the free map (512 bits), the drain flags with their kinds
(2 x 256 bits), and the entries of the match queue (16 x 96 bits) and the exception queue (32 x 128 bits).

Floorplan
---------

Data flows from west to east, and the core is divided into three zones. The core is 301.97 x 203.04 um (section Core
size). The centre zone is set by its macros and channels, and the west zone takes up any change of the core width.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - zone
     - width
     - contents
   * - west
     - 115.09 um
     - FIFO register files in the north-west corner under the host pins, header skid buffer at the west pins below
       them, strict pool, walker channel, link RAMs and communicator table, issue and context logic
   * - centre
     - 146.88 um
     - way RAMs in four columns of two, two 20 um channels and a spine of 40 um
   * - east
     - 40 um
     - match queue at the east pins, exception queue near the north-east pins

The die is the core with a margin of 2.16 um on each side. Every macro is placed on the M4 track grid and fixed. Taps
and end caps go every 25 um, rows stop 2.16 um short of each macro, and row pieces under 10 um wide are dropped, so that
no cell is stranded between macros.

Columns and channels
~~~~~~~~~~~~~~~~~~~~

Each column of the centre zone holds two 256x128 RAMs, one flush with the south core edge and one flush with the north
edge. From west to east the columns are the outer and inner posted-receive columns, with pins facing east, and the inner
and outer unexpected columns, with pins facing west. A 20 um channel lies at the pin edge of each outer column and holds
its capture registers. The spine between the two inner columns holds forwarding, compare, decide and write-data
registers, and the clock root with the gates in its middle. The four columns, two channels and the spine take
4 x 16.72 + 2 x 20 + 40 = 146.88 um.

A RAM has all its pins on one edge. Both RAMs of a column have the same orientation, so that their pins face the
column's channel or the spine.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - RAMs
     - orientation
     - pins face
   * - posted-receive columns
     - MY
     - east
   * - unexpected columns
     - R0
     - west
   * - link RAMs and communicator table
     - R0
     - west
   * - strict pool
     - MY
     - east
   * - FIFO register files
     - MY
     - east

The two link RAMs (stacked from the south edge) and the communicator table (flush with the north edge) stand back to
back with the outer posted-receive column, 4.32 um west of it, with their pins facing west. West of them, across a
20 um channel that holds the walker, the four pool RAMs are stacked from the south edge with their pins facing east.
The two FIFO register files are stacked from the north edge, 4.32 um from the west edge. The gap between the RAM rows of
a column is 203.04 - 2 x 84 = 35.04 um. The columns and the pool stack need a core height of at least 168 um.

M6 crossing
~~~~~~~~~~~

The RAMs block M1 to M4. Over them M5 and M7 run vertically, so M6 is the only horizontal signal layer that crosses a
column. The capture registers of an outer column send 128 bits of read data to the spine, and the spine sends back 128
bits of write data, 8 address bits and two controls, which makes about 270 wires over each inner RAM at its height.
Full-width traffic also crosses the columns: operation fields from the context stage to the spine (about 250), strict
queue entries back to the west (about 175) and strict results and records to the east zone (about 225). That traffic
uses the 35 um gap between the rows first.

An 84 um RAM has about 1,310 M6 tracks at the 64 nm pitch, about 1,080 after the supply straps, and about 800 at 75%
use. If the full-width traffic split evenly over both rows instead, each inner RAM would carry about 270 + 325 = 595
wires against those 800 tracks.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 50 8 8 16

   * - edge
     - ports
     - count
     - layer
     - outside share
   * - west
     - hdr_valid, hdr_ready, hdr_data, below the FIFO corner
     - 130
     - M4
     - 40% of core_clk
   * - north, west half
     - host_clk and host_rst_n at the corner, post_valid, post_ready, post_data
     - 132
     - M5
     - 45% of host_clk
   * - north, east half
     - exc_valid, exc_ready, exc_data
     - 130
     - M5
     - 55% of core_clk
   * - east
     - match_valid, match_ready, match_data
     - 98
     - M4
     - 50% of core_clk
   * - south
     - core_clk and core_rst_n below the spine, scan_en, test_mode and scan_in west of them, scan_out east of them
     - 36
     - M5
     - 50% of the chain's clock

The share applies to inputs and outputs alike, ready included, because each link runs to one neighbour. The core clock
pin feeds the root in the middle of the spine. The host clock pin feeds a small tree over the FIFO write side in the
north-west corner. Scripts place macros and pins by query from these rules, not by instance name, and the floorplan
check holds the placed design to them.

Power grid
~~~~~~~~~~

Supplies use followpins on M1 and M2, straps on M5, M6 and M7 every 10.8 um over the rows and across the macros (M5
also every 2.16 um over each macro, where it reaches the M4 supply pins), and a mesh of 1.6 um straps on M8 and M9
every 21.6 um. The M9 straps are the block's supply pins. Signals route on M1 to M7 only. The first mesh had its M8
and M9 straps 43.2 um apart and dropped 3.66% in run signoff-1; most of the excess lay in carrying current sideways
along M7 and M8 to the nearest M9 strap, which the halved pitch cuts to about a quarter (estimate).

Back end
--------

Each stage of the back end is a script in flow/ that reads the previous stage's database and writes its own, and make
reruns a stage only when the content of its inputs changes. Repairs after the tree run at the slow and fast corners
together.

Clock tree
~~~~~~~~~~

The tree script (``flow/cts.tcl``) finds the clock root by query, halfway between the east edge of the posted-receive
way RAMs and the west edge of the unexpected way RAMs at half the core height, which is the middle of the spine. It
sizes the seven unit clock gates up to ICGx4 and stacks them 3 um west of the root, two rows (0.54 um) apart. The cell
that drives each gate's enable, with any register that feeds only that cell, is moved into the gate's row from 6 um
west of the root onwards. The gates are held in place while ``clock_tree_synthesis`` runs, so that each gate stays on
the first level of the tree and its enable path stays a few microns long. The tree uses BUFx12f_ASAP7_75t_L as root
buffer and as its only buffer, with sink clustering, no non-default rule and repair of the clock nets. Clock wires are
estimated on M5, because the platform's default clock resistance (51 ohm/um) is near that of M2. The builder treats the
gates as macros of the root tree and delays the ungated registers to the latency of the gated ones. In the sign-off
reports of signoff-7 the root tree carries five delay buffers ahead of the ungated registers' subtree and two each
ahead of the relaxed and match-output gates.

The 19 SRAM clock pins (each FIFO register file has a read and a write clock) are taken off their nets before the tree
is built. Otherwise the tree builder would put them on a macro tree of their own and clock them well ahead of the
registers. Once the tree stands, each SRAM clock pin gets a BUFx12f of its own, placed at the driver of the tree net of
its clock whose estimated arrival at the pin comes nearest the mean arrival of that clock's registers. The estimate
adds 45 ps for the buffer and the Elmore delay of the new wire on M5 to the net's arrival, and only nets whose driver
lies within 120 um of the pin are tapped (the nearest net if none does). The SDC is then read again with
``clock_tree_built`` set, so that the port budgets follow the tree, and slew, setup and hold are repaired at both
corners with a hold margin of 10 ps.

The sign-off takes each register's clock arrival as the middle of its early and late arrival, and leaves the SRAMs
out. For the base of run signoff-7 it gives the arrivals below. The raise, whose clock tree is frozen, gives the same
to 0.1 ps.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - registers
     - earliest (ps)
     - mean (ps)
     - latest (ps)
     - spread (ps)
   * - core_clk
     - SS
     - 14,364
     - 314.8
     - 335.1
     - 377.2
     - 62.3
   * - core_clk
     - TT
     - 14,364
     - 230.5
     - 248.7
     - 286.6
     - 56.0
   * - core_clk
     - FF
     - 14,364
     - 185.6
     - 203.2
     - 240.5
     - 55.0
   * - host_clk
     - SS
     - 169
     - 84.8
     - 88.1
     - 92.0
     - 7.2
   * - host_clk
     - TT
     - 169
     - 61.0
     - 64.3
     - 68.3
     - 7.2
   * - host_clk
     - FF
     - 169
     - 48.7
     - 52.1
     - 56.5
     - 7.8

The largest spread, 62.3 ps for core_clk at the slow corner, is the sign-off figure clock_skew_ns and the skew of the
timing budget. The largest clock slew at a register clock pin, at the typical corner, is 33.4 ps (clock_slew_ps),
inside the sign-off's limit of 60 ps for ASAP7. The SDC sets no clock slew limit of its own. No register on a port path
sits more than 39.4 ps from its clock's mean arrival (port_skew_ns), against the sign-off's bar of 5% of the period.

The clock report of the project's own checks (``make clock_report`` on the final database) splits core_clk by gate.
It takes the latest rising arrival at each clock pin with the 5% late derate, so its figures lie above the sign-off's.
In signoff-7 it gives these insertion delays:

.. list-table::
   :header-rows: 1

   * - clock or gate
     - registers
     - SS (ps)
     - spread at SS (ps)
     - FF (ps)
     - spread at FF (ps)
   * - core_clk, ungated
     - 488
     - 337.0 to 371.0
     - 33.9
     - 206.9 to 237.2
     - 30.3
   * - u_icg_context
     - 2,576
     - 340.2 to 363.8
     - 23.5
     - 204.3 to 222.7
     - 18.4
   * - u_icg_relaxed
     - 1,804
     - 350.8 to 380.7
     - 29.8
     - 206.3 to 228.0
     - 21.7
   * - u_icg_scan
     - 581
     - 339.8 to 362.1
     - 22.4
     - 202.5 to 221.6
     - 19.1
   * - u_icg_strict
     - 2,996
     - 352.8 to 407.2
     - 54.4
     - 208.9 to 259.0
     - 50.1
   * - u_icg_match_out
     - 1,409
     - 347.6 to 374.1
     - 26.6
     - 208.0 to 233.1
     - 25.1
   * - u_icg_exc_out
     - 4,242
     - 339.4 to 369.5
     - 30.2
     - 199.2 to 226.1
     - 26.9
   * - u_icg_post_fifo
     - 268
     - 351.3 to 359.3
     - 8.0
     - 220.1 to 228.2
     - 8.0
   * - core_clk, all registers
     - 14,364
     - 337.0 to 407.2
     - 70.2
     - 199.2 to 259.0
     - 59.8
   * - host_clk
     - 169
     - 93.5 to 101.8
     - 8.3
     - 53.1 to 61.7
     - 8.7

The strict gate, which also clocks tme_strict_queue and tme_strict_free, has the widest spread and the latest registers
of the tree. Against the mean arrival of their own gate's registers in the same report, 16 of the 17 SRAM clock pins on
core_clk arrive between 0.1 ps early and 55.0 ps late at the slow corner. The clock of u_relaxed.g_way[1].u_unexp
arrives 103.0 ps late (89.5 ps at the fast corner). Its buffer taps the best net that the tree script found within 120
um, whose estimate was already 63 ps late (432.4 ps against 369.4 ps in the log of the tree stage of signoff-7). A late
SRAM clock takes setup margin from the paths out of that RAM, which is large (section Timing budget), and hold margin
from the paths into it, which signoff-7 meets at both corners.

Routing and finish
~~~~~~~~~~~~~~~~~~

Signals route on M2 to M7 and clocks on M4 to M7, with a global-route capacity adjustment of 0.25. Slew (20 ps in
hand), setup (35 ps in hand) and hold (10 ps in hand) are repaired again on the global-route parasitics before detailed
routing, because the placement estimate misses the detours around the way RAMs. Detailed routing runs on 8 threads.

The ECO stage then reads the routed database with parasitics extracted in a session of its own, gives any scan output
that a chain's last flop drives directly a buffer of its own, repairs slew, setup and hold on those parasitics with
small margins, legalizes, clears the wires of the nets that changed and routes them again incrementally. Scan inputs
get their port buffers earlier, when the chains are stitched after global placement, since buffer_ports passes by a
port that has no load yet.

The finish stage fills the rows
with fillers of each threshold voltage, writes the final database, DEF and netlist, extracts parasitics with the
platform's rules (one set, used for both corners), and writes the abstract LEF, the netlist and the SDC. Each
corner's Liberty view is written in an OpenROAD session of its own and from the SDC without port drivers, because
with both corners loaded the fast view takes the slow clock-to-output, and a driving cell on the clock port would be
counted into every arc. The GDS is streamed from the final DEF with the platform's layer map, with cells kept as
instances. The SRAM abstracts have no layout, so their cells are empty in the GDS.

Hand-off views
~~~~~~~~~~~~~~

Each database is handed off as GDS, DEF, LEF, netlist, SPEF, an SDC view and one Liberty view for each of SS, TT and
FF. ``write_timing_model`` writes the Liberty views from the finished database, one corner per session, and the slow
session also writes the SDC view (and, for the raise, the LEF and netlist). That command sets the design's derating
factors aside before it times, and it declares the supplies as signal pins. A liberty step after the views session
therefore rewrites each Liberty view, and it changes no other view. Only the Liberty files differ from those of
release 1.1.

The step times every data input again in the conditions of the views session: no port delays, no drivers, clock
source latency 0, and each input in turn at time 0 on the default arrival clock. It does so three times, with the
sign-off's derates, at nominal delay, and with the derates and the sign-off's port drivers. A setup margin is the
late data delay less the early latency of the capture clock plus the setup time, and a hold margin is the late
capture latency less the early data delay plus the hold time, the largest over every endpoint. The nominal margins
must equal the constraints of the written view to 0.01 ps, which shows that the step measures what
``write_timing_model`` measures, and the step fails otherwise. The derates are 5% on cells and wires and 10% on the
SRAM cells. In OpenSTA a cell's own factor takes the place of the global one, so the SRAM read arc that the step
reports is 1.100 times its nominal delay and not 1.155 times (239.80 against 218.00 ps, run top-read-2).

One view is written per corner. Its setup and hold constraints carry the derates in the direction of each check and
a guard band. Its clock-to-output arcs and its clock tree path arcs stay at nominal delay, and the top scales them
with its own on-chip variation, 0.95 early and 1.05 late on the slice's cell delay, as it does for every other
cell. The top applies no check derate to the slice, so no variation is counted twice. A pair of minimum and maximum
views would carry the clock-to-output arcs exactly as well, but the top would then read two libraries per corner and
leave the slice out of its own derates. Every output of the slice starts at a flip-flop and passes no SRAM (checked
on all three databases at SS by ``scripts/output_startpoints.tcl``, run top-read-2), so the top's 5% covers the
clock-to-output arcs.

The port budgets of the sign-off count from the register that ``at_mean_arrival`` picks, with its late arrival for
maximum delays and its early arrival for minimum delays. The step measures that register's early and late arrival
from the slice's clock pin and writes them into the view's comment, and the top shifts its port delays by them.
What a scalar check cannot represent goes into the view as a guard band: the input slew of the port's driver and the
clock port's driver. For each interface, corner and check, the band is the largest amount by which a pin's margin
with the sign-off's drivers, counted from the reference register, exceeds the view's margin counted from the
published arrival with the port driver's delay added. The comment lists the bands.

The block bounds core_rst_n and host_rst_n by ``set_max_delay -ignore_clock_latency`` of one core period, while
``write_timing_model`` subtracts the clock latency from their setup constraint. The step gives each reset port rise
and fall setup constraints of data delay plus check without clock latency, the largest over every endpoint of the
bound, the reset bypass gate among them, which has no clock. The top applies the same bound from the SDC view, so it
ends at that constraint.

Each view declares VDD and VSS as ``pg_pin`` groups (primary_power and primary_ground) with a ``voltage_map`` at the
corner's voltage, and every signal pin and bus names them as related power and ground pins. The views still model
the functional mode only: scan_en and test_mode are held at 0, so these two pins have no arcs and the shift mode is
not modelled. They carry no power data, their checks see no input slew, and a clock-to-output arc is that of the
slowest path to its pin.

Sizes and margins
-----------------

First synthesis
~~~~~~~~~~~~~~~

The first synthesis of the full design, and a trial with three ways, give these figures.

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 30 26

   * - WAYS
     - cells
     - flops
     - standard-cell area, synthesis buffers aside
     - macros
   * - 4
     - 85,556
     - 14,533
     - 10,320 um2
     - 17, 16,011 um2
   * - 3
     - 82,104
     - 14,073
     -
     - 15

The cell count lies well above the estimate of about 50,000 cells that the requirements give, and below the locked
ceiling of 100,000. Three ways save only 4% of the cells, because the count is set by the exception and match queues
(about 5,600 flops with their output registers), the 256-entry salt copy (2,048 flops), the drain flags (512 flops) and
the strict engine (about 2,700 flops), not by the ways. WAYS therefore stays at 4, which keeps the 17 macros and the
floorplan of this plan.

Core size
~~~~~~~~~

The core is a rectangle of aspect 1.5:1 at 48% utilization, where utilization counts cells, taps and macros over the
core area. The macro area from the LEF sizes is

* 8 x 16.72 x 84 = 11,235.8 um2 (256x128)
* 5 x 16.72 x 42 = 3,511.2 um2 (256x64)
* 2 x 8.36 x 42 = 702.2 um2 (256x32)
* 2 x 8.36 x 33.6 = 561.8 um2 (128x64)

which is 16,011.1 um2 in all.

Synthesis gives 10,320.1 um2 of standard cells, leaving out the buffers that synthesis inserts, because placement
removes them. The core is sized for that area times a growth allowance of 1.30, which covers scan flops, taps, timing
repair, the clock tree and hold buffers:

* core area (1.30 x 10,320.1 + 16,011.1) / 0.48 = 61,306.7 um2
* height the square root of 61,306.7 / 1.5 = 202.2 um, rounded to a multiple of 2.16 um, which gives 203.04 um
* width 61,306.7 / 203.04 = 301.9 um, rounded to a multiple of 0.432 um, which gives 301.968 um

2.16 um is the common pitch of the 0.270 um rows and the 0.048 um M4 tracks, so that RAMs flush with both core edges
keep their pins on track. The core is 301.97 x 203.04 um, an aspect of 1.49:1. On the frozen netlist, with
10,283.8 um2 of standard cells, the derivation gave 61,208.4 um2 and a core of 301.536 x 203.04 um (1.485:1). With the
2.16 um ring the die is 305.856 x 207.36 um, 63,422 um2 (runs signoff-7 and release-1), which the specification's
outline goal of at most 63,500 um2 holds. That outline is now fixed in the floorplan script, because later RTL changes
grew the derived core past the goal: the flush confirmation to 303.696 um and the flush round to 304.128 um. The script
writes the synthesized area and the utilization that it implies to ``floorplan_size.txt`` in the build folder, 48.4%
after the growth allowance for the RTL of 5eb53a2 (10,499.5 um2 of standard cells). The placed design with scan
chains comes to 46% utilization (12,274 um2 of cells and 16,011 um2 of macros), which leaves 2 points for the clock
tree and hold buffers.

Timing budget
~~~~~~~~~~~~~

Each way RAM and table output is registered beside its RAM, and each RAM input comes from a register through at most one
mux. The critical path was therefore expected to run from the capture registers of an outer column across the inner
column to the decide registers in the spine. The budget below uses the RAM clock-to-output of 218 ps with the 10%
derate (240 ps), a scan flop clock-to-output of about 110 ps with 5% (115 ps), about 40 ps of setup for a scan flop at
the slow corner, and 5% OCV on the data path that is left. The setup uncertainty is the 39 ps that the constraints set
on core_clk at both periods, which is 3% of 1.30 ns and 3.1% of 1.25 ns. The skew is the spread of register clock
arrival in the built tree at the slow corner, 62.3 ps in run signoff-7 (section Clock tree), which bounds any pair of
launch and capture registers before the derate of the clock paths. The plan assumed 30 ps of skew, and the built tree
has about twice that. Figures that include a RAM rest on typical-only SRAM views and are estimates. The last row gives
the worst slack of each kind of path in signoff-7, for the base at 1.30 ns and for the raised database at 1.25 ns.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - ps
     - RAM to register, 1.30 ns
     - RAM to register, 1.25 ns
     - register to register, 1.30 ns
     - register to register, 1.25 ns
   * - period
     - 1300
     - 1250
     - 1300
     - 1250
   * - setup uncertainty
     - 39
     - 39
     - 39
     - 39
   * - skew
     - 62.3
     - 62.3
     - 62.3
     - 62.3
   * - launch
     - 240
     - 240
     - 115
     - 115
   * - setup
     - 40
     - 40
     - 40
     - 40
   * - left for wire and logic after 5% OCV
     - 875
     - 827
     - 994
     - 946
   * - worst setup slack at SS, signoff-7
     - +700.4 (estimate)
     - +650.4 (estimate)
     - +35.7
     - +29.4

In both databases the worst RAM-to-register path starts at a link RAM of the strict pool. The strict walker is the one
exception to the capture rule. It registers the next entry's address straight from the link RAM output through the bank
and request muxes, because a walk takes two cycles per entry. That path was about 444 ps in a synthesis of the unit
without wires, well inside 827 ps. A register-to-RAM path has the RAM's setup of 50 ps, or 55 ps with the derate, and
leaves about 932 ps at 1.25 ns for the address mux and the fan-out to eight RAMs. Its worst slack in signoff-7 is
+592.1 ps at 1.25 ns (estimate).

The bin path holds the 256-to-1 salt mux, the forwarding mux and the hash. The decide path was planned at about 15 gate
levels (72-bit key compare with valid, way priority, result and write-data select, with the forwarding selects
registered a cycle early) at 35 to 50 ps each at the slow corner, plus about 100 ps of buffered wire, which is about 0.6
to 0.85 ns against 946 ps (estimate).

The next table takes apart the worst setup path of each database as signoff-7 timed it at the slow corner. Launch
clocks carry the 5% late derate and capture clocks the 5% early derate.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ps
     - base at 1.30 ns, header port to issue register
     - raise at 1.25 ns, decide to exception register
   * - launch clock (for the port, at its reference register)
     - 361.0
     - 374.0
   * - input delay, or clock to output
     - 520.0
     - 88.1
   * - wire and logic
     - 614.8
     - 1040.2
   * - data arrival
     - 1495.8
     - 1502.3
   * - period
     - 1300
     - 1250
   * - capture clock
     - 294.8
     - 314.7
   * - setup uncertainty
     - -39.0
     - -39.0
   * - clock reconvergence pessimism removal
     - 0
     - +30.0
   * - library setup
     - -29.5
     - -24.0
   * - required
     - 1526.3
     - 1531.7
   * - slack
     - +30.5
     - +29.4

The raise's worst path is the decide path into the exception push register of tme_relaxed. Its wire and logic take
1,040.2 ps with the late derate, or about 991 ps without it, which is more than the 946 ps that the budget leaves. It
still meets 1.25 ns because launch and capture are both clocked through the relaxed gate, so the clocks cost it only
29.3 ps after reconvergence pessimism removal, and because its flop launches in 88.1 ps and sets up in 24.0 ps against
the 115 ps and 40 ps of the budget.

The base's worst path is a port path, which the budget does not cover. The header opcode decides whether the header may
issue, and that choice loads the issue register of tme_issue. The launch is the header's input delay of 40% of the
period, counted from the clock at a reference register near the mean arrival, and the issue register on the ungated
clock captures 66.2 ps earlier. Two hold buffers at the port take 58.0 ps of the path. Because the input delay shrinks
with the period, port paths lose less than the full 50 ps at 1.25 ns (30 ps for the headers), and in the raise the
worst header path has +42.7 ps. Run paths-1 lists the worst paths of both databases and the endpoint groups that follow
them.

Hold is checked at the slow and fast corners with the 8 ps of hold uncertainty in the constraints. The flow repairs it
with a margin of 10 ps after the tree and before detailed routing, and of 8 ps in the ECO stage. The worst hold slack
in signoff-7 is +6.9 ps in both databases, at the fast corner. It lies on a scan chain hop from the bin register of
tme_context on the context gate to the issue register on the ungated clock, which is clocked 43.5 ps later.

Long paths are fixed in the RTL until placed slow-corner timing with scan, clock gates, OCV and uncertainty has a worst
slack of at least -62 ps against 1.25 ns (5% of the period). After the freeze the ECO can only size, swap threshold
voltage and buffer. Runs of the tme flow lists the placed slack of each run.

RTL freeze
~~~~~~~~~~

The RTL is frozen as of commit 9b80a46, the last commit that changed rtl/, macros/ or design.json. That RTL met the
rule above in run place-5 (+1.0 ps at 1.25 ns with scan), and the first routed run and its full sign-off at 1.30 ns
called for no RTL change: their misses lie in the repair margins, the scan output buffers and the power grid. After
the freeze, an RTL change needs a reason from a report, a review or a failing test, and its commit gives that reason.

IR-drop budget
~~~~~~~~~~~~~~

The static drop is judged at the typical corner and must stay within 3% of 0.7 V, which is 21 mV on VDD and 21 mV on
VSS. The macro powers of section Memories add up to 8 x 4.0 + 5 x 2.5 + 2 x 1.5 + 2 x 2.0 = 51.5 mW, or 73.6 mA at 0.7
V. A 256x128 RAM draws 5.7 mA, and the eight of them in the centre zone draw 45.7 mA, 62% of the macro current.
Standard-cell power comes from the workload's power run. Until that run the grid is sized for the macro current plus an
equal allowance for the cells, about 150 mA on each rail. These figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - part of the supply path, each rail
     - share of 21 mV
   * - M8 and M9 mesh from the supply pins, vias V7 and V8
     - 4 mV
   * - M5 to M7 straps, vias V5 and V6
     - 7 mV
   * - macro supply pins and followpins on M1 and M2, vias V1 to V4
     - 7 mV
   * - margin
     - 3 mV

Timing ECO
----------

The base database signs off at 1.30 ns. The ECO moves the receive pipeline to 1.25 ns on the routed base by scripted
rounds. It is signed off by the ECO sign-off configuration, with the same locked limits, a [frozen] table and a goal of
a period of at most 1.25 ns.

The RTL, the netlist function, the outline, the pins, the macros and the clock tree structure are frozen. A round is a
script on the routed base and may do the following:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - change
     - limit
   * - resize a cell
     - same function, cells outside the clock tree
   * - swap threshold voltage
     - SLVT share at most 32% of cells
   * - insert or remove buffers
     - on data nets only
   * - move instances
     - at most 3% of the base's instances over all rounds
   * - add flops
     - none

The base keeps SLVT at or below about 24% of cells, which leaves 8 points for the ECO. Eight swaps on each of about
500 paths are about 4,000 cells, under 5 points of the 85,556 cells of the first synthesis. Each round is proved
equivalent to the frozen RTL, signed off at 1.25 ns with all other limits unchanged, and reports the instances that it
resized, swapped, added and moved.

The rounds are ``eco/raise_round1.tcl`` and ``eco/raise_round2.tcl``, and ``make raise`` runs them in order on the final
database of the base. Each round times the database at 1.25 ns on its extracted parasitics, repairs setup and then
hold with threshold swaps, upsizing and buffers (no gate cloning, pin swaps or buffer removal), locks every unchanged
cell while the changed ones are legalized, routes the changed nets, fills and extracts again. It stops if a register
was added or more than 3% of the instances moved. Round 2 repeats round 1 with a setup margin of 25 ps instead of
10 ps, because the repair's own estimate came out 17 ps better than the extracted result in round 1.
``signoff/tme_raise.toml`` signs off the result of round 2 with the locked limits, the core clock at 1.25 ns in both
modes, a [frozen] table that keeps logic, ports, pins, outline and clock tree against the base, and the goal
period_core_clk_ns at most 1.25.

Functional ECO 1
----------------

This section describes the ECO as it was made at commit 818858f on the release 1.3 databases. Its scripts name
cells of those netlists, so they are outside the build and CI, and the ECO will be made again on the databases that
carry the mode-switch repair.

Release 2.0 gives firmware the arrival counter in record 6 (Interface of the tag-matching slice, section Sequence
numbers, revision 2). Firmware that takes a communicator over orders the records that it handles by arrival, and it
needs the counter to tell which operations the slice accepted before a given point. The change is made as a late
change is made before tapeout: a functional ECO on the routed, signed-off databases ``tme`` (1.30 ns) and
``tme_raise`` (1.25 ns), so that their closure stays. The frozen RTL, testbench, model and scripts stay as they are,
and make still rebuilds the four released databases unchanged. The six-way derivative keeps revision 1 in this
release.

.. list-table::
   :header-rows: 1

   * - item
     - where
   * - RTL patch
     - ``eco/eco1/rtl.patch``: the issue stage gives a configuration read the counter in its sequence field, and the
       relaxed engine's stage 3 writes that field into bits 119:104 of record 6
   * - test patch
     - ``eco/eco1/test.patch``: the reference model and the new testbench checks
   * - patched copy and netlist
     - ``make eco1_src`` applies both patches to a copy in ``build/eco1/src`` (named by ``design_eco1.json``), and
       ``make eco1_synth`` synthesizes the patched RTL with ``flow/synth.tcl`` and its settings at 1.30 ns
   * - ECO stage
     - ``eco/eco1/eco1.tcl`` with the gate edits (``patch.tcl``) and the spare groups (``spares.tcl``), on
       ``build/tme/final.odb`` (``make tme_eco1``) and ``build/tme/raise/round2/final.odb`` (``make tme_raise_eco1``)
   * - sign-off
     - ``signoff/tme_eco1.toml`` and ``signoff/tme_raise_eco1.toml``, each including its own locked limits, with the
       patched design, the patched netlist as the synthesized netlist and a [frozen] table against its start

The counter is stamped in the issue stage, so the RTL change sits there and in the record's write, both on selects
that exist. Bits 119:104 of record 6 are chosen because records 1, 2 and 8 already take the operation's sequence
field there. A field elsewhere would add a new select into the exception push register (``pipe_exc_data``), which
holds the raised database's worst group, and into the issue register behind the base's worst path.

The difference
~~~~~~~~~~~~~~

``make eco1_diff`` proves the release 1.3 netlist against the patched one register by register (run eco1-diff).
Exactly 32 registers differ: the issue register's sequence field (``issue_op[183:168]``) and bits 119:104 of
``pipe_exc_data``. Every other register, macro input and output port is proved equal. The sign-off's own equivalence
of the release 1.3 base against the patched netlist fails at the same 32 registers (run eco1-neg), which shows that
the check sees the change.

Gate edits
~~~~~~~~~~

Gate and net names of two syntheses do not match, so the patch is written on the routed database at the selects that
the difference names. ``eco/eco1/patch.tcl`` finds each by tracing from the registers, through buffers, and stops with
an error when the structure is not the expected one.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - registers
     - select in the start database
     - edit
   * - ``issue_op[183:168]``
     - one net, low for a header or a posted receive, feeds an OR2 with the counter bit in front of each bit's
       AOI21 and OA211
     - an OA21 keeps it low also for a picked host word of kind 3: kind 3 decoded from ``host_data[127:124]`` by a
       NAND2 and an OR3, and the host pick taken from the select that loads ``issue_op[0]`` with the host kind
   * - ``pipe_exc_data[119:104]``
     - a select, shared with other fields through a tree of buffers, takes the operation's sequence bit into each
       bit's AO222
     - an OR2x4 of that select and a valid configuration read in stage 3 (``u_relaxed.valid3`` and op3's kind 4, by
       a NOR2 and an AND4) drives the 16 select pins alone

The OR2 takes the select from the first buffer net below the select's root, on the branch where 15 of the 16 pins
were. Taken from the root itself in a first try, the new load slowed every other field of ``pipe_exc_data`` and left
1.5 ps of setup once routed, against 31.2 ps before. One level down, the OR2 only replaces the loads that it takes
over, and the 16 bits skip a buffer. Six cells are added on each database and no start cell is left without loads, so
none is removed. The edits are proved by the sign-off's equivalence against the patched netlist, on each start
database with the six cells alone (run eco1-stage). The new cells are placed at the middle of the cells on their nets
and legalized with one site of padding around every locked start cell. Setup is then repaired with a margin of 10 ps
and hold at FF with the 8 ps uncertainty and a margin of 5 ps, by new buffers and the sizes of new cells only, because
every start cell is dont_touch during repair.

Spare cells
~~~~~~~~~~~

Spare groups let a later fix be made in the metal layers alone. ``eco/eco1/spares.tcl`` places 70 groups on a grid of
10 by 7 points (30.2 by 29.0 um) over the core, each in the white space nearest its point, at least one site from any
other cell. A group holds two INVx2, a NAND2x1, a NOR2x1, an AOI22x1, an OAI22x1, an XOR2x2 and a BUFx12f (regular
threshold), two flops of the registers' own master (SDFHx1, LVT) and four TIELOx1 that tie its 25 input pins, at
most eight a tie cell. The flops' D, SE, SI and CLK pins are tied low, so no spare flop is on a scan chain or the clock
tree. Outputs are open, and every spare cell and tie net is dont_touch. The 980 cells are 1.09% of the standard
cells, and every register lies within 21 um (straight line, centre to group centre) of a group. The groups are
listed by name and position in ``spares.txt`` beside each ECO database, which the hand-off lists, and shown in the
map ``doc/spares.png`` (``make spares_picture``, drawn from the placement of run eco1-stage's try 7, green squares
for the groups and circles of 25 um).

``scripts/check_spares.tcl`` (``make -f scripts/spares.mk spares_check``) checks each ECO database: the set of cells
in every group, every register within 25 um of a group, every spare input driven by a tie cell of fanout 8 or less,
no spare output with loads, the flops' pins tied and every spare cell dont_touch. It fails on a database with one
group removed and on one with a spare flop's scan enable open (``spares_check-bad``). The clock slew check leaves out
the spare flops named in ``CLOCK_SLEW_SKIP_LIST`` (``spare_flops.txt`` beside each ECO database, empty for the
released levels), and it still fails on a tied flop that is not listed (``spares_clock_slew-bad``).

Stage checks
~~~~~~~~~~~~

The stage stops with an error if a start cell moved, a register was added (spare flops aside), a clock net changed
(pins of every net of type clock or on a register clock pin) or more than 200 cells were added besides the spares.
It prints the cells added by the patch and the repair, removed and resized, the spare cells placed, the nets routed
again, the SLVT share and the worst setup and hold slack. Every signal net then loses its wires, the clock nets keep
theirs and every net keeps its guide, and the signal nets are routed again, after which the stage stops on any
marker that the router leaves. Routing only the changed nets, or those and the nets of the start cells next to new
cells, stopped in every setting on a pin without an access point (DRT-1231), beside a spare group or at the far end
of a rerouted net, and routing again in the same session left 539 markers (run eco1-stage). With every signal net
routed again, both ECO databases routed with no marker: the base's with +35.9 ps of setup against +31.2 ps at the
start, the raised database's with +23.0 ps against +29.4 ps, and both passed the sign-off's equivalence and frozen
checks (run eco1-stage, try 9). Their full sign-offs are still open.

Schedule of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` builds and signs off ``tme`` and ``tme_raise``, and ``make signoff_w6`` the derivative. Both run side
by side on one build folder and share its memory slots (section Clock raise of the derivative). Release 1.3 measured 4 hours 43 minutes
for the two together (run release-1.3).

Protocol models
---------------

MPI matching order and the read-then-write of table state in the relaxed pipeline are model-checked in Murphi. Two
models are kept in ``model/murphi``, and both follow the RTL as built. ``tme_messages.m`` checks the messages that pass
between the network, the host, the slice and firmware, with each operation of the slice taken as one atomic step.
``tme_pipeline.m`` checks the relaxed pipeline cycle by cycle against the same tables updated atomically. Taken
together, they show that the pipeline behaves like the atomic slice and that the atomic slice, with firmware, keeps MPI
order.

You run them with ``make model``, which calls ``model/murphi/run.sh``. The script translates each model with Rumur
(Debian package ``rumur``), compiles the verifier with ``gcc -O2 -mcx16``, and runs it on 4 threads with a limit of
300 s per run. It fails on an error, a timeout, a missing tool or a verifier that does not report a clean finish. The
models run outside CI. Work files go to ``build/model/murphi``.

``run.sh --plant MODEL N`` plants bug N of one model (messages 1 to 11, pipeline 1 to 6) in every run of that model,
and the runs must then fail. ``run.sh --plants`` plants each bug in turn and passes only if every one is found. Each
planted bug takes one rule of the design out again, so that each check is seen to fail on a bad design.

Message model
~~~~~~~~~~~~~

The message model holds one communicator in one slot, with the following agents and channels:

* The network sends headers on the header link. The host posts receives into the posted-receive FIFO through
  firmware, and firmware writes configuration words and receives that it posts again into the same FIFO.
* Issue takes a header or the FIFO head after reserving its output places, stamps its sequence number and decides it
  at once against the slot word (mode, next mode and firmware flag), the drain flag, the relaxed bin and the strict
  lists. A configuration word waits at the FIFO head until the strict queue is empty, the walker is idle and no
  write-back is outstanding. Headers and strict flushes wait behind it.
* A configuration write to a relaxed or strict slot drains it and keeps the requested mode as the next mode. A full
  bin or a full pool drains the slot with its own mode as the next mode.
* Strict operations wait in the strict queue with their reservations. The walker matches, appends, or sends them to
  firmware. Its write-backs (draining, firmware flag, end of flush) go to one request register, which merges requests
  until issue accepts one. An accepted write-back lands behind at most 3 operations that were already in the pipeline.
  A host word decides ahead of a write-back only if it was in the FIFO when the walker asked for that write-back. The
  write-back that ends a flush reserves an exception place, and issue takes it only while two places are free. The
  walker is free again once issue has taken it.
* The flush engine takes a draining slot only once the drain is confirmed, that is, once a configuration write of
  the slot has issued since the drain began. A write that starts the drain confirms it at once. A relaxed flush runs as
  scan operations and a flush end. A scan operation flushes one entry, posted receives first, and the scan returns to
  the bin while entries remain. A strict flush is a strict-flush operation through the strict queue, which issues once
  no write-back is outstanding, and it ends with the walker's write-back.
* The flush end and the end-of-flush write-back each decide in operation order. The slot takes its next mode, the
  next mode returns to 0, the counts and lists are empty, the firmware flag is set, the drain flag is cleared and
  record 5 is sent.
* Receive DMA takes match results, and firmware takes exception records in order.

Firmware follows these rules:

* It holds every record of the slot from the first sign of a drain until record 5, then takes them in sequence order.
  A receive that it posted again and that comes back takes its old place among firmware's receives, ahead of the
  other held records.
* It learns the next mode from the record 7 of its own configuration write, or keeps its own mode after a full bin or
  pool.
* After a record 2 with reason 2 it sends a fence, a configuration write of the slot's own mode. The slot is draining,
  so the write is refused and only confirms the drain.
* Once the slot is in a hardware mode again, it posts its held receives again, in sequence order, before any newer
  receive. It matches every new receive against the unexpected messages that it holds, oldest first, and posts the
  receive only if none matches.
* From the first sign of a drain until it has posted its held receives again, and while one of its configuration
  writes is on its way, it posts no new receive.
* It enables an off slot with a clearing write (mode 0, bit 18 set), waits for the record 7 of that write, and then
  writes the mode with bit 18 either set or clear. It may hold records of the communicator when it does so.
* It can switch an enabled slot to the other hardware mode or turn it off.

Each run starts from core reset with the communicator declared either strict, in which case firmware enables only
strict mode and the host may post ANY_SOURCE, or relaxed, in which case firmware may enable and switch to either mode
and no wildcard is posted. A message that a state does not expect is an error. Examples are a flush-done record outside
a drain, a flushed entry or a record with reason 1 outside a drain (so none can follow record 5), a record of an off
slot while firmware expects a hardware mode, a full bin or pool of a slot that firmware owns, a refused clearing write,
and a switching write that finds the slot off.

The model keeps a ghost reference matcher that takes every header and posted receive of a strict communicator at its
first sequence stamp, and a receive that firmware matches when it is posted at that moment. A receive that firmware
posts again keeps its place. The checks are:

* Ownership. Every stamped operation is in exactly one place: the relaxed bin, a strict list, the strict queue, the
  posted-receive FIFO, the exception queue, firmware's held records, firmware's own lists, or matched.
* Order and data. Every match pairs a header and a receive with compatible keys, neither matched before, and for a
  strict communicator exactly the partner of the reference matcher, whether hardware or firmware makes the match.
  Firmware never takes an operation out of arrival order outside a drain.
* No lost match. When the slice is at rest, no compatible header and receive are both left unmatched.
* Reservations. The output queues never hold more than their places, counting reservations.
* Return to hardware. After a record 5 into a hardware mode, which firmware knows from record 7 or from its own mode,
  a record with reason 0 or 1 is an error until the next drain begins. Every later operation is therefore matched or
  stored in hardware, whatever the traffic. Two covers require that a relaxed slot and a strict slot each match in
  hardware after a drain (with the firmware flag that the flush end set still set), and both are reached.
* Deadlock. A state with no enabled step is an error, and the slice can always come to rest (liveness).

Pipeline model
~~~~~~~~~~~~~~

The pipeline model has two slots, two sources, two bins and one tag, with ``bin = (slot + source + salt) mod 2`` and a
salt of one bit. Each model step is one core_clk edge, counted from the edge at which the operation enters the issue
register. The registers and RAM accesses are those of the RTL:

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - model action
   * - 0
     - issue
     - operation in the issue register
   * - 1
     - bin
     - bin registered from the key and a salt: the requested salt of a configuration write of mode 1 to the slot
       issued 2 cycles earlier, else the salt of the table write that lands at this edge, else the flop copy of the
       salts
   * - 2
     - read
     - communicator table and way RAMs read
   * - 3
     - capture
     - table word and way data registered beside the RAMs, with a flag for a table write of the same slot that lands
       at this edge (its word is kept), the forward select of a way write that lands at this edge, and the drain flag
       including the update that lands at this edge
   * - 4
     - decide
     - slot word taken from the kept write when flagged, else from the table, forwarded way taken from the write
       registers, decision registered
   * - 5
     - write
     - table, salt copy, way and drain flag writes land

An operation issues 2, 4, or 5 or more cycles after the previous one, never 1 or 3. Reads at edge 2 and writes at
edge 5 then never meet, and only the previous operation's writes can be in flight at a read.

Operations are headers and posted receives of either slot and either source, configuration writes of slot 0 (mode 0
or 1, either salt, and bit 18 only in a write of mode 0), scan operations and flush ends. A write to a relaxed slot
drains it, writes the requested salt and keeps the requested mode as the next mode. A full bin drains its slot with
relaxed as the next mode, and the flush end gives the slot its next mode, so a slot can leave a flush relaxed with a
new salt. Flush control takes any slot whose drain flag is set, at any time, and issues scans of bins 0 and 1. It
returns to a bin whose scan reported more entries of the slot and issues the flush end once every scan result is back.
Slot 1 starts relaxed. Slot 0 starts relaxed in one run, and off or off with its firmware flag set in a second run,
because the three start states together do not fit in one run.

At each decide the model checks the inputs against the atomic tables, which are updated at decide in issue order. The
checks are:

* RAM access. No RAM is read and written at one edge.
* Data. The slot word that decide uses equals the atomic slot word (mode, next mode, salt, relaxed count, firmware
  flag), and its drain flag equals the atomic flag. The way data that decide uses, the forwarded way included, equals
  the atomic bin. An operation that decide sends to the relaxed tables has the bin of its key with the atomic salt.
* Flush. A flush end finds no entry of its slot stored, and every flush can end (liveness).
* At rest, the RAMs, the salt copy and the drain flags equal the atomic tables.
* Ownership. A stored entry is in exactly one way, and each match pairs one header and one receive of one key. The
  relaxed count of a relaxed slot equals its entries, a slot has its drain flag exactly while it is draining, and its
  next mode is 0 whenever it is not draining.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - size
     - states
     - rules fired
     - time (4 threads)
   * - messages
     - 3 headers, 2 receives, 5 configuration writes, 1 way, pool of 1, FIFO 2, match queue 2, exception queue 3,
       strict queue 2, 2 write-backs
     - 8,977,912
     - 20,979,073
     - 261 s
   * - pipeline, 1 way, slot 0 relaxed
     - 3 headers or receives of any key, 2 configuration writes, 2 bins
     - 5,830,367
     - 11,518,991
     - 235 s
   * - pipeline, 1 way, slot 0 off
     - as above
     - 2,075,804
     - 3,774,060
     - 45 s
   * - pipeline, 2 ways, slot 0 relaxed
     - as above, 2 ways per bin
     - 4,519,879
     - 9,003,131
     - 173 s
   * - pipeline, 2 ways, slot 0 off
     - as above, 2 ways per bin
     - 1,363,748
     - 2,462,548
     - 32 s

The 5 configuration writes of the message model count firmware's clearing, enabling and switching writes. Fences and
a write that turns the slot off while held receives are still to be posted again are not counted. Both covers are
reached (relaxed 4,452 times, strict 12,170 times).

All five runs pass. Each planted bug is found:

.. list-table::
   :header-rows: 1

   * - model
     - planted bug
     - found as
   * - messages
     - 1: the walker sends record 5 itself when issue takes its write-back, ahead of that write-back's decide
     - record of a draining slot outside a drain
   * - messages
     - 2: the flush end leaves the slot off
     - record of an off slot after firmware enabled it
   * - messages
     - 3: the walker ignores the drain flag at dequeue
     - match breaks the arrival order
   * - messages
     - 4: firmware takes the records of a draining slot as they come
     - firmware takes an operation out of arrival order
   * - messages
     - 5: the relaxed flush does not return to a bin that still holds entries
     - flush ends with entries of its slot stored
   * - messages
     - 6: firmware posts a new receive without looking at the unexpected messages that it holds
     - no match is lost at rest (failed)
   * - messages
     - 7: firmware posts a new receive before its held receives
     - match breaks the arrival order
   * - messages
     - 8: firmware posts receives during a drain or while a configuration write is on its way
     - no match is lost at rest (failed)
   * - messages
     - 9: firmware sends no fence after a full bin or pool
     - deadlock
   * - messages
     - 10: firmware takes a receive that it posted again and that came back as a new one
     - match breaks the arrival order
   * - messages
     - 11: a flush starts without confirmation
     - match breaks the arrival order
   * - pipeline
     - 1: operations issue 1 or 3 cycles apart
     - decide sees a stale bin
   * - pipeline
     - 2: decide does not merge the table write that lands at capture
     - decide sees a stale slot word
   * - pipeline
     - 3: no forwarding of the previous way write
     - decide sees a stale bin
   * - pipeline
     - 4: the bin stage ignores the salt of a relaxed configuration write 2 cycles ahead
     - bin computed with a stale salt (slot 0 off only)
   * - pipeline
     - 5: flush control does not return to a bin that still holds entries
     - flush ends with entries of its slot stored (2 ways only)
   * - pipeline
     - 6: the bin stage ignores the table write that lands at the bin edge
     - bin computed with a stale salt (slot 0 off only)

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The message model has one slot, so the order of flushes of two slots and the strict queue shared by two slots are not
checked. With one slot the strict queue is always empty when the write-back that ends a flush waits for two free
exception places. In the RTL other slots' queued operations can hold at most 8 of the 32 places meanwhile. The strict lists belong to the walker, so list pointers never go stale, and the holding entries that keep the
pointer copies fresh are not modelled. The wait of a configuration word is modelled as an empty strict queue, an idle
walker and no outstanding write-back, without the timers of the holding entries. The request register holds one
waiting write-back and one accepted write-back that has not landed, and the walker waits for a third. A strict flush
decides only when no write-back is outstanding. The fence is a refused configuration write, and a configuration read
is not tried as one. Configuration reads, refused header opcodes, invalid host words, sequence number wrap and the
initialization sweep are left out, and so are the salt and a requested mode 3. Relaxed
ways hold one bin, so every key shares it. The walker and firmware take any time for a step, so the model also
contains orders that the RTL excludes by its timing. Only a relaxed communicator, which posts no wildcard, is switched
to relaxed mode, so the rule that a communicator whose firmware holds a wildcard receive stays out of relaxed mode is
never tested. A header issues in the step in which the network sends it, because a header waiting on the link
changes nothing.

The pipeline model has no strict mode. The strict queue, write-backs, pointer copies and the wait of configuration words
for the strict engine are therefore not checked here, and the message model covers the wait. Configuration writes
request mode 0 or 1 only, so a slot never leaves a flush strict, and the decode of a requested mode 3 is not checked.
Wildcard receives, refused headers, invalid host words, configuration reads, reset and the initialization sweep are
left out. The output queues are not modelled: an issue wait for reservations looks like an idle edge, which the model
already takes at will. Flush control may take any flagged slot at any time, which covers the RTL's round of the slots
and its settle time, but not the bound on the wait. Configuration writes go to slot 0 only.

Every run stays within 300 s, but the message run and the pipeline run at 1 way from slot 0 relaxed come close. The
message model fits only because it keeps the reference matcher for a strict communicator alone (a relaxed one is not
held to it), treats the two sources as symmetric, and issues a header in the step in which the network sends it.
Before those changes it took 23,918,651 states and 716 s. The pipeline model fits only with its start states split
over two runs and without requested modes 3. From all three start states with modes 3 it took 8,651,575 states and
387 s at 1 way. The liveness checks take more than half of the longest runs (132 s of the message run and 188 s of
the pipeline run at 1 way from slot 0 relaxed).

Decisions taken for the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The route (relaxed, strict or firmware) and the firmware reason are taken at decide from the merged word. The bin
  stage needs only the salt. It takes the requested salt of a configuration write of mode 1 two cycles ahead even if
  that write will be refused or will drain the slot. The bin is then wrong, but it is used only when decide finds the
  slot relaxed, which follows only from an accepted enabling write or a flush end, and a flush end keeps the salt that
  the table already holds. The model checks the bin wherever it is used.
* Decide replaces the table word by the write that lands at the capture edge when the slots are equal. Every write
  carries the whole word after its operation, so no field-by-field merge is needed. The spacing rule leaves no other
  write in flight.
* Decide forwards one way, because an operation writes at most one way. A scan operation flushes one entry.
* A slot has its drain flag exactly while the atomic word shows it draining. The drain-flag test of relaxed decide
  therefore never changes a route in the model.
* Bit 18 acts only in a write of mode 0, so an enabling write may carry it without effect.
* Firmware treats a record with reason 3 as an error that it returns to the application, and does not hold it, because
  a relaxed communicator has promised to post no wildcards.
* A strict communicator is checked for exact MPI order. A relaxed communicator is checked only for key equality and for
  no lost match, because overtaking is allowed there.
* A record 5 always comes after the record 7 of every configuration write that firmware sent before it, because the
  flush waits for its confirmation. Firmware would otherwise have to go on holding records past record 5 while a
  write was on its way, and the model keeps that branch only for planted bug 11.
* With the firmware rules above, four earlier planted bugs pass and were replaced: firmware that sends the enabling
  write right behind the clearing write (10,339,245 states), bit 18 clearing the flag in an enabling write (8,986,209
  states), a strict flush that starts at once instead of passing through the strict queue (8,776,841 states), and
  configuration words that do not wait for the strict engine (18,313,302 states). Firmware posts its held receives
  again and matches new receives against its messages, so an enabling write no longer has to find firmware empty. A
  drain is confirmed only by a configuration write, which waits for the strict engine, so no operation of the slot is
  queued when its strict flush starts. The rules stay in the design. The wait of configuration words also makes a
  configuration read show every earlier list change, which the model leaves out.
* A receive that firmware posts again and that fills the bin or pool once more drains the slot again. Firmware that
  has no limit on such drains might never bring the slot to rest, so firmware may turn the slot off instead, and that
  write is not counted.

Counterexample of the repair without confirmation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With a flush that starts as soon as the slot drains, as the repair first had it, the message model breaks MPI order
for a strict communicator (planted bug 11).

#. A strict slot is enabled, with a pool of one. Header H1 is stored, and header H2 (same source) finds the pool full.
   H2 goes to firmware with reason 2 and the slot drains with strict as its next mode.
#. Firmware has not taken that record yet and posts receive R (same source), which waits in the FIFO.
#. The strict flush runs at once. H1 is flushed, and the write-back that ends the flush lands, so the slot is strict
   again and record 5 is sent.
#. Header H3 (same source) arrives and is stored. R then issues and matches H3. MPI order gives H1 to R.

R was posted before firmware could know of the drain, and it decides after the flush end, so neither the slice nor
firmware can route it. A fence that firmware sends later starts another drain at best, but a match made in hardware
cannot be undone. In the RTL, R waits through a strict walk or a relaxed scan while match_ready is low, because a
posted receive needs a free match place and the walker, the scans and the end-of-flush write-back do not. The rule that
came of it is the confirmation: a flush starts only once a configuration write of the slot has issued since the drain
began. Every receive that firmware posted before it saw the drain is ahead of its fence in the FIFO, so it decides
while the slot drains and comes back with reason 1.

Counterexamples and the rules they became
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each planted bug gives one counterexample. Edges in the pipeline traces are counted from the first issue. The bench
runs named here are those of section Verification plan.

**Operations 3 cycles apart** (pipeline, bug 1). Headers H1 and H2 of slot 0 issue at edges 0 and 3. H2 reads the
communicator table at edge 5, where H1 writes it. Rule: tme_issue spaces operations by 2, 4, or 5 or more cycles.
Assertions in tme_issue, tme_context and tme_relaxed check the spacing and the RAM accesses. Bench: the workload, random
and full runs, with random gaps on both links and same-slot and same-bin streams.

**Table merge** (pipeline, bug 2). Headers H1 and H2 with one key issue at edges 0 and 2. H1 is stored and writes count
1 at edge 5, after H2 read the table at edge 4. Without the merge, H2 decides on count 0 and would write count 1 again.
Bench: back-to-back same-slot traffic in the full, modes and random runs, with the relaxed count read back by
configuration reads.

**Way forwarding** (pipeline, bug 3). The same two headers: H2 reads the bin at edge 4 and H1 writes its way at edge 5.
Without forwarding, H2 finds the way free and would store over H1. Bench: back-to-back operations of one key and one bin
in the workload, random and full runs.

**Salt of a configuration write ahead** (pipeline, bug 4). Slot 0 is off. An enabling write with salt 1 issues at edge 0
and header H at edge 2. H registers its bin at edge 3, before the write decides at edge 4, so the bin stage must take
the requested salt. Without it, H is hashed with salt 0 into the wrong bin. Bench: the modes run, in which receives
follow an enabling write with a new salt directly and fill one bin of that salt.

**Salt of the landing write** (pipeline, bug 6). The enabling write issues at edge 0 and writes the table and the salt
copy at edge 5. Header H issues at edge 4 and registers its bin at edge 5 from the old copy unless the landing write is
forwarded. Bench: the same modes sequence, whose later receives issue 4 cycles and more after the write. Bugs 4 and 6
are found only in the runs that start with slot 0 off, because a write of mode 1 to a relaxed slot now drains it, so
the bin of the header behind it is never used, and a flush end keeps the salt.

**A bin with two entries of the flushed slot** (pipeline, bug 5, 2 ways). Headers H1, H2 and H3 of slot 0 with one key
issue at edges 0, 2 and 4. H1 and H2 are stored in both ways of bin 0, and H3 finds the bin full and drains slot 0. The
scan of bin 0 flushes H1 and reports that more entries remain. If flush control moves on, the flush end issues while H2
is still stored in a slot that is now off. The message model finds the same fault (messages, bug 5). The entry left in
the bin either never meets a receive that went to firmware, or is still stored when firmware enables the slot again.
Bench: the full run fills bins of receives and of headers and drains their slots, and the reference model requires
every entry as record 3 or 4 before record 5 and a count of 0 after it.

**Drain flag at strict dequeue** (messages, bug 3). With a pool of one, the slot holds header H1, and header H2 finds
the pool full and goes to firmware with reason 2. Receive R3, header H4 and receive R5 were already in the pipeline and
enter the strict queue ahead of the draining write-back. R3 matches H1. If the walker ignores the drain flag, H4 is
appended and R5 matches H4 instead of the older H2. Bench: the full run fills the pool and queues same-slot traffic
behind the operation that finds it full, and the reference model checks the order of every match.

**Record 5 from the walker** (messages, bug 1). Firmware turns a strict slot off, and the walker asks for the
write-back that ends the flush. Header H is already in the pipeline when issue takes that write-back, so H decides
while the slot still drains. If the walker sends record 5 when issue takes the write-back, H's record with reason 1
follows record 5, and firmware, which has ended its hold, sees a draining slot outside a drain. Rule: the end-of-flush
write-back sends record 5 and clears the drain flag at its own decide, in operation order.

**Slot left off** (messages, bug 2). A relaxed slot is switched to strict. After record 5 firmware expects strict mode,
and the next header goes to firmware as a record of an off slot. Rule: the flush end gives the slot its next mode.

**Records taken during a drain** (messages, bug 4). Receive R4 is stored in a relaxed slot when firmware turns the
slot off. Header H5 finds the slot draining, and its record with reason 1 arrives before the flushed-entry record of
R4. Firmware that takes the records as they come takes an operation out of arrival order. Rule: firmware holds the
records from the first sign of a drain until record 5.

**Receive posted past firmware's messages** (messages, bug 6). Header H1 went to firmware while the slot was off.
Firmware enables relaxed mode and posts receive R with H1's key. Without a look at its own messages, R is stored in
hardware and never meets H1. Rule: firmware matches every new receive against the unexpected messages that it holds.

**New receive ahead of a held one** (messages, bug 7). Receive R1 went to firmware while the slot was off. Firmware
enables strict mode, header H2 with R1's key is stored, and firmware posts receive R3 with the same key before R1. R3
takes H2, which MPI order gives to R1. Rule: firmware posts its held receives again before any newer receive.

**Receive posted while a write is on its way** (messages, bug 8). Header H1 went to firmware while the slot was off.
Firmware sends the enabling write and, before its record 7, posts receive R with H1's key as if the slot were still
off. R decides after the enabling write and is stored in hardware, and H1 and R never meet. Rule: firmware posts no
receive while one of its configuration writes is on its way, nor from the first sign of a drain until it has posted
its held receives again.

**No fence** (messages, bug 9). A relaxed bin fills and the slot drains. Without a configuration write the flush never
starts, and the slice stops. Rule: firmware sends a fence after a record with reason 2.

**Receive posted again taken as new** (messages, bug 10). Receives R1 and R2 with one key went to firmware while the
slot was off. Firmware enables strict mode, posts R1 again and then turns the slot off. Header H3 with the same key
finds the slot draining, and R1 is flushed. If firmware takes R1 as a new receive, behind R2, H3 matches R2, but MPI
order gives H3 to R1. Rule: a receive that firmware posted again and that comes back takes its old place.

**Flush without confirmation** (messages, bug 11). See the counterexample above. Rule: a flush starts only once a
configuration write of the slot has issued since the drain began.

Verification plan
-----------------

The self-checking testbench drives the ports and compares each output word with the reference model. Each run below is
selected by ``+test=NAME``. Each figure is printed by one run only, so that the goal reads that run.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - contents
   * - workload
     - relaxed headers and posted receives on both links without gaps or back-pressure, printing FIGURE
       relaxed_ops_per_kcycle (at least 500), and the activity for power
   * - idle
     - traffic, then both streams empty with clocks running, giving the idle activity and checking that no output moves
   * - latency
     - single headers against stored receives, accepted in even and odd cycles, printing FIGURE relaxed_latency_cycles
       (the worst, at most 7)
   * - strict
     - two strict slots interleaved with wildcards and dependent matches, receives and headers queued behind a long
       walk with configuration reads right behind them, a header and a receive of one key at both ports at offsets of
       0 to 23 cycles, and flushes checking the sequence number of each flushed entry, printing FIGURE
       strict_cycles_per_entry (at most 2)
   * - full
     - full bins and a full pool with same-slot traffic queued behind, two slots draining at once, and a relaxed flush
       under full load on other slots (throughput at least 99% of full rate, flush advancing)
   * - modes
     - each mode change with traffic in flight, receives directly behind an enabling write, the firmware-flag enable
       sequence, refused enabling writes, and a strict slot turned off while its header waits behind a walk
   * - backpressure
     - long match_ready and exc_ready stalls during firmware-bound traffic, and a strict flush of one slot while headers
       of another strict slot arrive every two cycles
   * - resets
     - each reset alone and both together at the minimum length, from a random start, in mid-traffic and in each cycle
       of a FIFO transfer, with an access in the first cycle after each reset ends
   * - wake
     - a long idle period with the FIFO read side gated, then one posted receive, one header and one configuration read
   * - random
     - random gaps on both links and a random mix of operations over a few slots and bins, with configuration reads of
       the relaxed count, run with seeds 1, 2 and 3

Assertions in the RTL check the following:

* tme_issue never issues 1 or 3 cycles after the previous operation, and no place count goes above its queue size or
  below zero.
* The communicator table and the way RAMs are never read and written in one cycle, and the relaxed count never wraps.
* No output queue takes a push when it is full.
* The strict queue takes no operation when full and gives none when empty, a holding entry is free at every pointer
  change, and a slot has at most one holding entry. A pointer change that waits in the request register always has a
  holding entry of its slot, and that entry is not freed.
* The walker posts no write-back of another slot while the request register is busy, never reads and writes the pool in
  one cycle, and pushes a flush record or a flush-done record only into a free unreserved place.
* tme_scan gets no scan result without a scan operation in flight.

* The posted-receive FIFO takes no word when full and reads none when empty, and its Gray pointers move one step at
  a time.

Beside the bench, the four-state reset check in Icarus (``make xcheck``), the clock gating check (``make gating``),
the scan shift simulation through all 16 chains (``make scan_shift``), the floorplan check (``make check_floorplan``)
and the SLVT share script (``make slvt``) cover the targets that sign-off does not measure. The clock gating check runs
the bench's idle, workload and resets runs on the RTL with the seven gated clocks watched: once the ports have been
quiet for 2,048 core cycles no gated clock may pulse, and with test_mode held every one must pulse in every cycle.

The strict engine's gate enable holds a write-back term that no port or gated clock can show, because a write-back
waits only while another term keeps the gate open. A proof covers it (``make proof``, ``tests/formal``). SymbiYosys
reads the whole RTL with test_mode low, both clocks free in phase, the core clock toggling at every solver step and
either reset asserting at any time for at least four edges of each clock. The RAM outputs and the sweep counter are
left free, which only adds behaviour. Under these assumptions abc pdr proves that a pending write-back always has
another term of the strict enable or pipe_active beside it, and that tme_issue then picks no other operation. It
picks the write-back itself unless the write-back ends a strict flush and waits for two exception places, and the
walker then holds in FLUSH_DONE. Two lemmas are proved with them: the strict engine and its queue are quiet while the
table sweep runs, and its state is a legal code. A bounded search (abc bmc3) on the same model then reaches a write-back that waits for an issue slot, to show
that the assumptions leave that case open. The enable registers of the strict, scan and output-queue gates sample
strict_busy only ORed with pipe_active, and tme_issue uses it only in its choice of the next operation, which a
pending write-back always takes ahead of every other operation. A design without the write-back term therefore behaves identically in functional mode. The proof
leaves out the shift mode, in which test_mode opens every gate.

The idle power check (``make idle_power DB=...``) simulates the
netlist of a database under the workload and idle runs, reads the activity of each window into OpenSTA with the
database's parasitics, and divides the standard-cell power of the idle window by that of the workload window.

Six-way derivative
------------------

The requirements accept 3 to 6 ways per bin. The derivative ``tme_w6`` takes the top of that range: each bin holds six
posted receives and six unexpected headers, so fewer bins overflow to firmware. It is the same RTL with WAYS = 6,
wrapped in a top of its own (``rtl/tme_w6.sv``, instance ``u_slice``) with the ports, clocks, modes and port budgets of
``tme``. Its design file is ``design_w6.json``, its sign-off configuration ``signoff/tme_w6.toml``, and it builds in
``build/tme_w6`` by ``flow/w6/tme_w6.mk``, which every make target ending in ``_w6`` runs. The released slice builds
from the same checkout exactly as before. The derivative is signed off at core_clk 1.30 ns with no ECO round in its
flow, and then raised to 1.25 ns by a timing ECO as the released slice is (section Clock raise of the derivative).
Its bench, throughput and latency goals are those of the released slice.

First synthesis
~~~~~~~~~~~~~~~

The derivative is synthesized with the released slice's settings (``flow/synth.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 26 20

   * - netlist
     - cells
     - flops
     - standard-cell area, synthesis buffers aside
     - macros
   * - WAYS = 4, first synthesis
     - 85,556
     - 14,533
     - 10,320 um2
     - 17, 16,011 um2
   * - WAYS = 4, frozen netlist
     - 84,987
     - 14,533
     - 10,284 um2
     - 17, 16,011 um2
   * - WAYS = 6, first synthesis
     - 89,926
     - 15,033
     - 10,811 um2
     - 21, 21,629 um2

The plan's estimate was about 92,500 cells, from 3,452 cells per way between the first syntheses at three and four
ways. The first six-way synthesis has 89,926, which is 4,939 above the frozen four-way netlist, or about 2,470 per way.
Each way adds a 128-bit capture register per table, 250 flops in all for the two ways, and compare and priority logic.
The count stays well below the derivative's locked ceiling of 114,000 cells.

Floorplan
~~~~~~~~~

The derivative keeps the released zones, pins and orientations and adds a column of way RAMs on each side of the
spine. The released centre of four columns with a channel at each outer column would take 6 x 16.72 + 4 x 20 + 40 =
220.3 um, which leaves a west zone of 73 um at the width that the area sets, against the floor of 80 um. The middle
column therefore stands back to back with the inner column, 4.32 um apart, and turns its pins toward the outer column.
The outer and middle columns then share one 20 um channel, which holds the capture registers of both.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - zone
     - width
     - contents
   * - west
     - 104.98 um
     - FIFO register files, header skid buffer, strict pool, walker channel, link RAMs and communicator table, issue
       and context logic, as in the released slice
   * - centre
     - 188.96 um
     - way RAMs in six columns of two, two shared 20 um channels, two back-to-back gaps of 4.32 um and the 40 um spine
   * - east
     - 40 um
     - match queue and exception queue

From west to east the centre holds the outer posted-receive column (MY, pins east), a channel, the middle column (R0,
pins west), a 4.32 um gap, the inner column (MY, pins east), the spine, and the unexpected columns mirrored: inner (R0),
middle (MY) and outer (R0). Each side takes 3 x 16.72 + 20 + 4.32 = 74.48 um, and the centre 2 x 74.48 + 40 =
188.96 um. Ways 0 and 1 stand in the outer columns, 2 and 3 in the middle and 4 and 5 in the inner, one RAM of each
column flush with the south core edge and one with the north. The link RAMs, the table, the pool and the FIFO RAMs stand
as in the released slice, measured from the outer posted-receive column. Macros and pins are placed by query in
``flow/w6/floorplan.tcl``, and ``flow/w6/check_floorplan.tcl`` checks the columns, channels, gaps, spine,
orientations, pins and layers. Its bad-input test turns one posted-receive RAM and moves one header pin.

Core size
~~~~~~~~~

The macro area is

* 12 x 16.72 x 84 = 16,853.8 um2 (256x128)
* 5 x 16.72 x 42 = 3,511.2 um2 (256x64)
* 2 x 8.36 x 42 = 702.2 um2 (256x32)
* 2 x 8.36 x 33.6 = 561.8 um2 (128x64)

which is 21,629.0 um2 in all. The derivation of the released slice gives, with 10,810.5 um2 of synthesized cells:

* core area (1.30 x 10,810.5 + 21,629.0) / 0.48 = 74,338.9 um2
* height the square root of 74,338.9 / 1.5 = 222.6 um, rounded to a multiple of 2.16 um, which gives 222.48 um
* width 74,338.9 / 222.48 = 334.1 um, rounded to a multiple of 0.432 um, which gives 333.936 um

The core is 333.936 x 222.48 um (1.501:1), and the die with its 2.16 um ring 338.256 x 226.8 um, 76,716 um2. The west
zone is 333.936 - 188.96 - 40 = 104.98 um. The RAM rows leave 222.48 - 2 x 84 = 54.48 um between them. The outline
is now fixed. The first full pass kept it (run signoff-w6-1), the derivative's locked limits hold it as a goal of
at most 76,800 um2 of die area, and ``flow/w6/floorplan.tcl`` sets it rather than deriving it. With the RTL of ed2509d
(11,023 um2 of synthesized cells) the derivation would have given 336.528 um. The derivative puts hdr_valid and
hdr_ready in the middle of the header pin row (y 77.8 and 79.0 um), beside the header skid buffer, because at the
row's south end hdr_valid crossed about 100 um before its first gate and its paths into the skid buffer and the issue
stage missed setup by 32.4 ps (run release-1.4). With the pins in the middle it met setup by 9.1 ps at 1.30 ns and,
after its raise, 21.3 ps at 1.25 ns (run release-1.4d).

Routing over the columns
~~~~~~~~~~~~~~~~~~~~~~~~

The RAMs block M1 to M4, and M5 and M7 run vertically, so M6 is the only horizontal signal layer across a column. An
84 um RAM has 1,312 M6 tracks on the 64 nm pitch. The supply straps over it take 80 of them, and the flow's
global-route adjustment of 0.25 leaves 924 usable tracks. Each way RAM has 261 signal nets once the clock and tied pins
are left out.

Before placement the demand is counted from the columns alone (``make column_demand_w6``,
``flow/w6/column_demand.tcl``). A RAM's nets run level from its pin edge toward the spine, so they cross every RAM of
its row that stands between the two. The outer column's pins face the channel, so no bus crosses it. The middle and
inner columns each carry the outer and middle RAMs' buses of their row, 522 nets against 924 tracks. The full-width
traffic between the west and east zones can also pass through the 54.48 um between the rows, which has 851 M6 tracks,
about 640 usable before its supply straps.

Placement gate
~~~~~~~~~~~~~~

No ECO round follows the derivative at 1.30 ns, so placed setup slack at the slow corner, with scan flops, clock gates, 5% OCV and
the 39 ps setup uncertainty in, must be at least 0 ps at 1.30 ns before the clock tree is built
(``flow/w6/place_gate.sh``, which ``make signoff_w6`` runs after placement and which fails on
``tests/cases/place_gate_negative.log``). Global route must then show no overflow before detailed routing, which the
routing stage enforces. The placed run is recorded as run place-w6-1. Six ways add two or three gate levels to
decide, so the plan held a remedy ready: compare each way with the key in the capture stage beside its RAM and register
per-way hit, free and scan-hit bits. A pipeline stage cannot be added, because the issue spacing rule keeps reads off
writes only with the read at edge 2 and the write at edge 5, and latency would pass 7 cycles.

The first placement met the gate at +3.4 ps, on an input path from exc_ready under its 55% budget, while the decide
path into the exception push register kept +148.8 ps (run place-w6-1). The per-way compare was therefore not needed,
and the derivative's RTL is the released RTL with WAYS = 6. Its global route showed no overflow, and at most 277 M6
wires crossed a way RAM against the 924 usable tracks.

Clock raise of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 800 Gb/s part takes the derivative at core_clk 1.25 ns as well. The raise follows the requirements' Clock raise
section as the released slice's does: timing ECO rounds on the routed database of ``tme_w6``, with the RTL, netlist
function, outline, pins, macros and clock tree structure frozen. A round may resize cells, swap thresholds within
the SLVT cap, insert buffers and move at most 3% of the instances, and adds no flop. The raised database is
``build/tme_w6/raise/round1``, signed off by ``signoff/tme_w6_raise.toml`` with the derivative's limits at 1.25 ns
(39 ps setup uncertainty kept) and a goal of a period of at most 1.25 ns.

Port budgets are shares of the period, so a port path loses only the part of the 50 ps that lies inside the block:
about 30 ps for hdr inputs (60% of the period), 22.5 ps for exc inputs and 25 ps for match outputs. A path from
register to register loses the whole 50 ps, and host_clk paths lose nothing. Timed at 1.25 ns with its own parasitics
and no change, the derivative misses setup by 9.8 ps on 12 endpoints, all from exc_ready into the write enables of
the exception output register (TNS -74.7 ps). The next class, register to register into ``pipe_exc_data``, keeps
+4.8 ps. Hold does not depend on the period and stays at +4.5 ps, on a relaxed way RAM's address (run raise-w6-0).

The cause is the enable tree behind exc_ready: RVT gates and LVT placement buffers that carry the enable to 26 loads
each, with 109 ps of slew into one of them. The port's first cell is a hold buffer whose input is the port's pin
capacitance in the hand-off views, and the top reads the exc input row about 1.4 ps more pessimistically than the
block, so a round keeps every input port's net and first cell (``set_dont_touch``) and repairs behind them. A round
repairs setup first, with a margin of 25 ps because the resizer's estimate ran up to 17 ps ahead of the extracted
result in the released slice's round 1, and then hold with a margin of 5 ps, since faster cells can only shorten hold
paths. It legalizes the new and resized cells around the locked rest, routes the changed nets, extracts and times the
result. It stops on an added register, on a changed clock net (pins or driver cell of any of the 998 clock nets) or on
more than 3% of the start's instances moved or added, and lists every instance that it resized, swapped, added or
moved (``touched.txt`` in the round's folder).

Round 1 swapped 37 cells to SLVT, resized 5 buffers of the enable tree, added 3 buffers there and 1 hold buffer, and
moved 1 cell. Its extracted result kept the whole margin, so no second round followed. Each round is signed off on
its own database at 1.25 ns. Round 1's sign-off gave SIGNOFF PASS with 29 checks: equivalence and the frozen check
passed, setup +25.3 ps at SS and hold +7.5 ps at TT, the SLVT share 0.59% and the static drop 2.91% on VDD, which the
cells' power at 1.25 ns raises from 2.80% (run raise-w6-1). The top read of its views at 1,250 ps passed, with the exc
input row at +24.5 ps at the top against +25.9 ps in the block.

.. list-table::
   :header-rows: 1

   * - database
     - setup at SS
     - hold
     - instances touched
     - run
   * - ``tme_w6`` at 1.30 ns
     - +13.1 ps
     - +4.5 ps at FF
     -
     - release-1.2
   * - the same database at 1.25 ns
     - -9.8 ps
     - +4.5 ps at FF
     -
     - raise-w6-0
   * - round 1 at 1.25 ns
     - +25.3 ps
     - +7.5 ps at TT
     - 42 resized (37 in threshold only), 4 added, 1 moved
     - raise-w6-1

The release run builds both branches side by side in one build folder (``make signoff`` and ``make signoff_w6``).
Memory decides its order. A raise round or the flow's ECO stage needs about 22 GB and a sign-off up to 15 GB, on a
machine of 47 GB. Five memory slots of the build folder (``scripts/memory_slots.py``) set the order: a round or an
ECO stage takes three and a sign-off two, so a round never runs beside another round or beside two sign-offs, and at
most two sign-offs run together. Views, Liberty steps and own checks take no slot (about 3 GB each).

The schedule's second half, from the two final databases of release-1.2 to the last sign-off, was measured with three
slots (a round two, a sign-off one) in run schedule-1. It ended 2 hours 7 minutes after the base's final database,
so the whole run took about 3 hours 49 minutes, with every sign-off passed. Memory peaked at 46.8 GB, and swap rose
to 15.3 GB while three sign-offs ran together, which led to the five slots. With the stage times of schedule-1, the
five slots gave a projection of about 4 hours 15 minutes for the release run.

Run release-1.3 measured the five slots on the whole release run, from a fresh clone and an empty build folder. It
took 4 hours 43 minutes (``make signoff`` 3 hours 39 minutes, ``make signoff_w6`` 4 hours 43 minutes), inside the
six-hour window, with every part passed. The first half was 30 minutes faster than in release-1.2, but the stages
waited up to 39 minutes for slots, and the raise rounds ran 1.2 to 1.8 times as long beside the sign-offs as alone (schedule-1, raise-w6-1).
No round ran beside another round or two sign-offs, yet memory in use peaked at 46.7 GB with 11.3 GB in swap, from
the stages that take no slot (two Verilator builds of the idle power check, three Liberty steps) and a sign-off's
routing subprocess of 8.7 GB beside a round. The run stayed in swap (7 to 11 GB) for about an hour and no process was
killed. Counting those stages in the slots is left open: it would trade the swap for a longer run.


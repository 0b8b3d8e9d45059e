Interface of the tag-matching slice
===================================

The slice ``tme`` matches network message headers against posted receives of the host, per communicator, and returns
each match to receive DMA. Everything that it cannot match in hardware goes to firmware as an exception record, together
with the data that firmware needs to take over. This document gives what you can see at the ports, which is enough to
build a model or a testbench. The internal organisation is in the plan.

Ports
-----

Every link is a valid/ready link. A word moves in a cycle in which both valid and ready are 1 at the rising edge of the
link's clock. A sender must keep valid and the data steady until the word moves. The slice keeps its own valid outputs
and data steady in the same way, and never makes its valid depend combinationally on ready.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - core_clk
     - in
     - 1
     -
     - core clock, 1.30 ns (1.25 ns after the timing ECO)
   * - core_rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - host_clk
     - in
     - 1
     -
     - host clock, 600 MHz, asynchronous to core_clk
   * - host_rst_n
     - in
     - 1
     - async
     - host reset, active low
   * - hdr_valid, hdr_ready, hdr_data
     - in, out, in
     - 1, 1, 128
     - core_clk
     - network headers
   * - post_valid, post_ready, post_data
     - in, out, in
     - 1, 1, 128
     - host_clk
     - host stream: posted receives and configuration
   * - match_valid, match_ready, match_data
     - out, in, out
     - 1, 1, 96
     - core_clk
     - match results to receive DMA
   * - exc_valid, exc_ready, exc_data
     - out, in, out
     - 1, 1, 128
     - core_clk
     - exception records to firmware
   * - scan_en, test_mode
     - in
     - 1, 1
     - static
     - 0 in functional mode, 1 in scan shift
   * - scan_in, scan_out
     - in, out
     - 16, 16
     - per chain
     - scan chains (chains 0 to 14 on core_clk, 15 on host_clk); scan_out is 0 until the chains are stitched

Header word
-----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - context (communicator)
   * - 39:16
     - source rank
   * - 71:40
     - tag
   * - 103:72
     - message handle
   * - 107:104
     - opcode: 0 is a message to match; any other value is returned to firmware unmatched
   * - 127:108
     - reserved, ignored

Host word
---------

Bits 127:124 of a host word give its kind. Unused bits are ignored.

.. list-table::
   :header-rows: 1

   * - kind
     - name
     - fields
   * - 1
     - posted receive
     - context 15:0, source 39:16, tag 71:40, receive handle 103:72, ANY_SOURCE 104, ANY_TAG 105
   * - 2
     - configuration write
     - slot 7:0, mode 9:8 (0 off, 1 relaxed, 2 strict), salt 17:10, clear firmware flag 18
   * - 3
     - configuration read
     - slot 7:0
   * - other
     - invalid
     - returned as an error record

With ANY_SOURCE set, the source field of a posted receive is ignored, and with ANY_TAG the tag field.

Match result
------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - receive handle
   * - 63:32
     - message handle
   * - 79:64
     - context
   * - 80
     - engine: 0 relaxed, 1 strict
   * - 81
     - 0 when a header found a posted receive, 1 when a posted receive found an unexpected message
   * - 95:82
     - zero

Exception records
-----------------

Bits 127:124 of a record give its type.

.. list-table::
   :header-rows: 1

   * - type
     - record
     - fields
   * - 1
     - header to firmware
     - operation fields (below), reason 123:122
   * - 2
     - posted receive to firmware
     - operation fields, reason 123:122
   * - 3
     - flushed unexpected message
     - operation fields of the stored header
   * - 4
     - flushed posted receive
     - operation fields of the stored receive
   * - 5
     - flush done
     - slot 7:0, engine 8 (0 relaxed, 1 strict)
   * - 6
     - configuration read data
     - slot 7:0, slot word 71:8, arrival counter 119:104 (revision 2 only, below)
   * - 7
     - configuration write result
     - slot 7:0, slot word after the write 71:8, refused 72
   * - 8
     - invalid host word
     - bits 119:0 of the host word, its kind 123:120

Bits that a record or a match result does not use are 0. The operation fields of records 1 to 4 are context 15:0, source 39:16, tag 71:40, handle 103:72, sequence number
119:104, ANY_SOURCE 120 and ANY_TAG 121. The reason of records 1 and 2 is 0 when the slot is off, 1 when it is draining
(or the operation found its slot's drain flag set), 2 when the bin or the strict pool was full, and 3 when the operation
is refused (a header opcode other than 0, or a wildcard receive for a relaxed slot). A header whose opcode is not 0
always has reason 3, whatever its slot's mode. The fields of a record are those of the operation as it arrived, so a
wildcard receive keeps its source and tag fields.

Sequence numbers
----------------

The slice counts every header and every posted receive that it accepts in one 16-bit arrival counter, which starts at
0 after core reset and wraps. Configuration words and invalid host words take no number. Each operation keeps its number in the tables, and every
record of it carries the number.
Two numbers are compared modulo 2^16, so firmware must never let 32,768 operations of one communicator be outstanding.

Revision 2 (the databases ``tme_eco1`` and ``tme_raise_eco1`` of functional ECO 1, which are not built yet) lets firmware
read the counter. Record 6 carries it in
bits 119:104, the field that holds the sequence number in records 1 to 4. The value is the number that the next header
or posted receive accepted after the read will take, that is, the count modulo 2^16 of the headers and posted receives
accepted before the read. A configuration read takes no number, so two reads with no header or posted receive between
them return the same counter, and a read right after core reset returns 0. Because a read sees every operation that
entered before it, its slot word and its counter describe the same point in the arrival order. Every other record,
match result and port behaves as in revision 1. In revision 1 (``tme``, ``tme_raise``, ``tme_w6`` and
``tme_w6_raise``) bits 119:104 of record 6 are 0.

Communicator slots
------------------

A communicator uses the slot given by bits 7:0 of its context. Each slot has a 64-bit word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 1:0
     - mode: 0 off, 1 relaxed, 2 strict, 3 draining
   * - 9:2
     - salt
   * - 18:10, 27:19, 28
     - posted-receive list head, tail and valid (strict)
   * - 37:29, 46:38, 47
     - unexpected list head, tail and valid (strict)
   * - 59:48
     - relaxed entries held (count)
   * - 60
     - firmware flag: an operation or entry of this slot went to firmware since the flag was last cleared
   * - 62:61
     - mode after the drain, while the slot drains (0 otherwise)
   * - 63
     - zero

Which pool entry numbers the list pointers hold is free; only their valid bits, and whether head and tail are
equal, follow from the lists. Entries keep the full 16-bit context, so a slot can serve several communicators only if the host never gives it two at
once. After core reset every slot word is zero.

Normal operation
----------------

Operations enter at two ports. Headers and host words are taken in turn when both wait. Every operation sees the
effects of every operation that entered before it, except where this document says that the order is free.

Relaxed slots
~~~~~~~~~~~~~

The key of an operation is its context, source and tag. It selects one of 256 bins:

``bin = ctx[7:0] ^ ctx[15:8] ^ src[7:0] ^ src[15:8] ^ src[23:16] ^ tag[7:0] ^ tag[15:8] ^ tag[23:16] ^ tag[31:24] ^ salt``

Each bin holds WAYS entries (4 in this build) of posted receives and WAYS entries of unexpected messages. A header
looks for a stored posted receive with an equal key. If it finds one, the receive is removed and a match result is
sent. If it finds none, the header is stored as an unexpected message in a free way of its bin. A posted receive does
the same the other way round. Where several stored entries have an equal key, which of them matches is free. A stored
entry counts in the relaxed count of its slot.

A posted receive with ANY_SOURCE or ANY_TAG for a relaxed slot is refused (record 2, reason 3). An operation whose bin
has no free way goes to firmware with reason 2, and the slot starts to drain (below).

Strict slots
~~~~~~~~~~~~

A strict slot keeps a posted-receive list and an unexpected-message list in arrival order. A header takes the oldest
posted receive of its slot that has its context and whose source and tag are equal or wildcarded. A posted receive takes
the oldest unexpected message of its slot that has its context and whose source and tag equal its own, where its own
ANY_SOURCE and ANY_TAG accept any. The matched entry is removed and a match result is sent. An operation that finds no
match is appended to the other list. The slice holds 512 strict entries shared by all slots. An operation that finds
the pool full goes to firmware with reason 2, and the slot starts to drain.

Off slots
~~~~~~~~~

Every operation for an off slot goes to firmware with reason 0.

Configuration
~~~~~~~~~~~~~

A configuration read returns the slot word (record 6) as every earlier operation left it. Records 6 and 7 come in the
order of their host words.

A configuration write returns record 7 with the slot word that results:

.. list-table::
   :header-rows: 1

   * - slot mode before
     - write
     - result
   * - off
     - mode 0
     - salt written, firmware flag cleared if bit 18 is 1
   * - off
     - mode 1 or 2, firmware flag clear
     - mode and salt written, counts and lists empty
   * - off
     - mode 1 or 2, firmware flag set
     - refused, word unchanged
   * - off
     - mode 3
     - refused, word unchanged
   * - relaxed or strict
     - any
     - accepted (refused bit 0) and the slot starts to drain: mode 3, the salt written, the requested mode kept in
       bits 62:61 as the mode after the drain (mode 3 counts as 0); bit 18 is not applied
   * - draining
     - any
     - refused, word unchanged

Bit 18 acts only in a write of mode 0. An operation sent to firmware (records 1 and 2, refused ones included), a
flushed entry and a flush-done record each set the slot's firmware flag. To enable an off slot, firmware clears the
flag with a write of mode 0 and bit 18 set, waits for that write's record 7, then writes the mode. If anything went to
firmware after the clearing write, the flag is set again and the enabling write is refused, so no operation can be in
hardware while an older one of the same communicator is on its way to firmware. Once the clearing write's record 7 has
arrived, firmware holds every record of the communicator's older operations, and it treats what it holds as after a
flush (below).

Draining and flushes
~~~~~~~~~~~~~~~~~~~~

A slot drains after a full bin, a full pool or a configuration write in a hardware mode. From that point on, every
operation of the slot goes to firmware with reason 1, in order behind any older operation of the slot that is still
waiting in the slice. The slice flushes the slot once the drain is confirmed by a configuration write of the slot: the
write that starts the drain confirms it at once, and after a full bin or pool (a record 1 or 2 with reason 2) firmware
must send one, for example a write of the slot's own mode, which the draining slot refuses. A core reset ends every
drain, so firmware drops the confirming writes that it has not sent by then: one that reached the slot after the reset
would find it off and enable it. Until the confirming write, the slot's entries stay stored. Every receive that the host posted before firmware saw the drain is ahead of that write in the
FIFO, so it decides while the slot drains and comes back with reason 1. The flush sends the slot's stored entries to
firmware as records 3 and 4: a relaxed slot
by scanning all 256 bins, a strict slot by walking its posted-receive list and then its unexpected list, each in list
order. A flush-done record (5) ends it. The slot then takes the mode after the drain: the mode that the configuration
write asked for, or its own mode after a full bin or pool. Its firmware flag is set, its relaxed count is 0 and its
lists are empty.

Flushes run one slot at a time. When a flush ends, the slice takes the next confirmed slot above the one that it
flushed last, going round from slot 255 to slot 0, and after a reset it starts from slot 0. Once a drain is confirmed,
at most one flush of each other slot starts before the slot's own flush starts, so a confirmed slot waits for at most
255 flushes besides the one in progress, however often other slots drain again.

The flush-done record marks the switch in the slot's arrival order. Every record of an operation that entered before
the switch comes ahead of it, and every operation that enters after the switch is handled in the new mode. Match
results of those operations can reach receive DMA before the flush-done record reaches firmware.

Until the flush-done record of a slot arrives, firmware must hold the slot's records and order them by sequence
number. The window opens with the slot's first record that shows the drain: a record 1 or 2 with reason 1 or 2, a
flushed entry, or a record 6 or 7 with mode 3. The records of one slot can arrive out of arrival order only in that
window. Outside the window they keep arrival order, whichever engine sends them, except that a record with reason 3 can
pass records of older operations of the slot that wait for the strict walker.

After the flush-done record, firmware holds the communicator's flushed entries and the operations sent to it during
the drain, and has matched them among themselves. Each of them is older than anything that the slice holds of the
communicator. Firmware keeps MPI order and loses no match with these rules:

* It posts the receives that it holds to the slice again, in sequence order, ahead of any newer receive of the
  communicator.
* Before it posts a newer receive of the communicator, it looks for a match among the unexpected messages that it
  holds, oldest first, and posts the receive only if none matches.
* It posts no receive of the communicator while one of its configuration writes of the slot is on its way, nor from
  the first sign of a drain until it has posted its held receives again.
* A receive that it posted again and that comes back to it in a later drain keeps its old place among the receives
  that it holds.

Receives posted again this way pair with the headers that the slice has stored meanwhile exactly as they would have
paired with them in hardware, because every held receive is older than every stored header. A communicator whose
firmware holds a wildcard receive must not be switched to relaxed mode, because a relaxed slot refuses it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - header and posted receive with equal keys, in the same cycle at both ports
     - the one taken first is stored, the other matches it, so exactly one match result is sent
   * - two posted receives with equal keys, then a header (relaxed)
     - the header matches one of them; which one is free
   * - same as above (strict)
     - the header matches the older receive
   * - two operations of one bin or slot, back to back
     - the second sees the first one's effect (insert, removal, relaxed count, lists)
   * - configuration write, then traffic of that slot
     - every later operation uses the new mode and salt
   * - traffic, then a configuration write or read of that slot
     - the write or read sees the effect of every earlier operation
   * - operation of a slot whose flush is running
     - goes to firmware, reason 1; it is never stored
   * - flushes of two slots
     - one after the other: every flush record (3, 4 and 5) of the first slot comes before those of the second; the
       first is the one that the round of section Draining and flushes reaches first, and the order of the two slots'
       other records is free
   * - records of different slots
     - order free (but see flushes of two slots)
   * - match results
     - results of one engine come in the order in which their operations entered; a relaxed and a strict result can
       pass each other

Latency and throughput
----------------------

Without back-pressure, the slice takes one operation every two core cycles from the two ports together. A
configuration word issues only once every earlier header and posted receive has decided and the strict engine is idle,
so headers and configuration words waiting together issue one operation every four cycles. A strict walk reads one list
entry every two cycles. A flush takes issue slots that no header or host word claims, and at least one in every 256
cycles, so relaxed throughput stays above 99% while a flush runs.

A relaxed header that is accepted while no other operation waits to issue gives its match result at most 7 cycles
after the header is accepted. A header accepted while others wait issues after those that take their turn ahead of it
(headers and host words alternate), and each of them adds 2 cycles, or 6 for a configuration word behind relaxed
traffic. The header link holds at most two headers that have not issued, so a header waits behind at most one other
header. Back-to-back headers therefore give at most 9 cycles, 13 beside posted receives and 21 beside configuration
words.

Back-pressure on match_ready or exc_ready stops the slice from accepting new operations once its output queues cannot
take their possible results. No operation and no record is ever lost or repeated.

Resets
------

Each reset must be held low for at least 16 cycles of core_clk and 16 cycles of host_clk, whichever is longer. Both can
start in any state, including at power-up.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - core_rst_n alone
     - clears all core state: every slot word, stored entry, list, drain flag and queued record is lost, and the arrival
       counter restarts at 0. The posted-receive FIFO is emptied, so host words that had not yet been taken are lost.
       match_valid and exc_valid are 0 from the assertion of core_rst_n until the first new result. hdr_ready is 0
       from the assertion of core_rst_n until the slice has cleared its tables, 300 core cycles at most after the
       reset ends.
       post_ready falls within 4 host_clk edges of the start of the reset (a word taken in those edges is lost with
       the FIFO) and stays 0 until both sides of the FIFO are out of reset, 20 host cycles at most after the reset
       ends.
   * - host_rst_n alone
     - empties the posted-receive FIFO. A host word that the slice takes from the FIFO within 1 host_clk cycle and
       4 core_clk cycles of the start of the reset is still processed, and every other word in the FIFO is lost.
       Core state and traffic on the other links carry on. post_ready is 0 from the assertion of host_rst_n until the
       FIFO is ready again, 20 host cycles at most after the reset ends. No word is taken twice and no stale word is
       taken.
   * - both
     - as core_rst_n

No port accepts a word while the logic behind it is in reset. The first word offered in the first cycle in which ready
is 1 again is taken.

Scan
----

In scan shift mode (scan_en and test_mode at 1) the chains shift from scan_in[n] to scan_out[n] on the rising edge of
the chain's clock. test_mode also opens every clock gate and bypasses the reset synchronizers, so each reset port then
acts directly. The chains are stitched after placement; their lengths are given in the plan.

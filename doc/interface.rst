Interface
=========

gravina-pda takes the hit data of four pixel readout chips on four lanes, builds one event per trigger and sends it as one frame on a 12-bit double data rate link. This document specifies everything that can be seen at the chip's pins and in its ring registers. A testbench can be written from it alone.

Bit vectors are written most significant bit first. A word is 32 bits. Times in core cycles refer to ``core_clk`` at 135 MHz (7.407 ns), bunch cycles to ``bunch_clk`` at 40 MHz and ring cycles to ``ring_clk`` at 10 MHz.

Pins
----

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Clock
     - Function
   * - ``core_clk``
     - in
     -
     - core clock, 135 MHz
   * - ``bunch_clk``
     - in
     -
     - bunch clock, 40 MHz, asynchronous to ``core_clk``
   * - ``ring_clk``
     - in
     -
     - register ring clock, 10 MHz, asynchronous to both
   * - ``rst_n``
     - in
     - asynchronous
     - chip reset, active low
   * - ``lane0_data[3:0]`` to ``lane3_data[3:0]``
     - in
     - ``bunch_clk`` rising
     - lane symbols, one nibble per bunch cycle
   * - ``trigger``
     - in
     - ``bunch_clk`` rising
     - one trigger for each cycle in which it is high
   * - ``out_data[11:0]``
     - out
     - ``out_clk`` both edges
     - output link
   * - ``out_clk``
     - out
     -
     - forwarded bunch clock
   * - ``ring_in``, ``ring_sel``
     - in
     - ``ring_clk`` rising
     - register ring data and select
   * - ``ring_out``
     - out
     - ``ring_clk`` rising
     - register ring data towards the next chip
   * - ``status``
     - out
     - asynchronous
     - high while an unmasked error counter is non-zero
   * - ``chip_id[2:0]``
     - in
     - static
     - chip identifier, copied into every frame
   * - ``test_mode``
     - in
     - static
     - scan test mode, low in operation
   * - ``scan_en``
     - in
     - ``core_clk``
     - scan shift enable, low in operation

In test mode (``test_mode`` high) the twelve scan chains take their inputs from ``lane0_data``, ``lane1_data`` and ``lane2_data`` (chain ``4*i + j`` from ``lane<i>_data[j]``) and drive ``out_data`` (chain ``k`` on ``out_data[k]``); ``out_clk`` is then low. The chains hold 990, 945, 945, 945, 945, 945, 947, 945, 941, 1,165, 1,167 and 155 flip-flops (chains 0 to 11, run r65). Chains 0 to 8 shift on ``core_clk``, 9 and 10 on ``bunch_clk`` and 11 on ``ring_clk``.

Chains 9 and 10 begin with the output stage's falling-edge flip-flops (positions 1 to 10 and 1 to 3 in run r65), and every other flip-flop of every chain takes the rising edge. Throughout shift and capture ``test_mode`` and ``rst_n`` are held high. A capture is one rising edge of one chain clock with ``scan_en`` low and the other clocks held, with ``scan_en`` settled at least one period of that clock before and after the edge.

Flip-flop 205 of chain 10 in run r65, counted from ``lane2_data[2]`` as 1, is the observation register ``select_enable_observed`` of ``out_link``. In a capture on ``bunch_clk`` it takes the enable of the output select gate. The enable is high when a frame begins (``frame_begin``), while a frame's symbols are sent (``sending``), and while the count ``select_idle`` is below 2. That count is 0 in reset and in the cycle after one with ``frame_begin`` or ``sending`` high, then counts up to 2 and stops. The captured value leaves on ``out_data[10]`` after 962 more shift cycles. The register has no function outside test.

A capture on ``ring_clk`` that loads the ring's shift register from a read of ``CHIP_INFO`` (``read_address`` at 0, its reset value) takes ``METAL_REV`` into bits 23 to 21 of that register, which stands in chain 11.

Everything below describes operation with ``test_mode`` and ``scan_en`` low.

Lanes
-----

Symbols
~~~~~~~

Each lane carries 32-bit words, eight nibbles per word, the most significant nibble first. A nibble is sampled on every rising edge of ``bunch_clk``, so a lane carries one word every eight bunch cycles (160 Mb/s).

Between fragments the front-end sends the idle word ``0xBC5A3C0F``. No rotation of it by a whole number of nibbles equals it, so it also marks the word boundary.

Alignment
~~~~~~~~~

After reset, after a lane is enabled and after an alignment loss, the lane receiver compares the last eight nibbles with the idle word in every cycle. It locks to a word boundary at the end of the fourth idle word in a row at the same boundary. Nothing is accepted before lock.

Once locked, it looks at each word outside a fragment:

* the idle word is dropped,
* a fragment header starts a fragment,
* any other word is a symbol error. The lane's error counter (``LANE_ERRORS``) is incremented and the lane searches for alignment again.

Fragments
~~~~~~~~~

A fragment is a header word followed by its data words, sent without gaps.

.. list-table:: Fragment header
   :header-rows: 1

   * - Bits
     - Field
   * - 31:24
     - ``0xE5``
   * - 23:16
     - trigger ID
   * - 15:8
     - number of records (0 to 255)
   * - 7:0
     - number of data words that follow (0 to 255)

The data words form one bit stream, each word most significant bit first. The records follow each other in this stream without padding. The front-end sends zeros after the last record up to the end of the last data word, and the decoder ignores whatever those bits hold.

Each record describes one core region of 8 x 8 pixels:

.. list-table:: Record
   :header-rows: 1

   * - Field
     - Bits
   * - region address
     - 6
   * - tree code of the hit map
     - 2 for each tree node with hits, at least 12
   * - time over threshold (ToT)
     - 4 for each hit, in increasing pixel order

Hit maps and the tree code
~~~~~~~~~~~~~~~~~~~~~~~~~~

A pixel's index within its region is ``8*row + column``, from 0 to 63. A hit map is a 64-bit vector in which bit ``p`` is set when pixel ``p`` has a hit.

The tree code splits the 64 pixels into halves six times, on the index bits from bit 5 down to bit 0. Each node of the tree that contains at least one hit gives two bits: the first is set if the half whose index bit is 0 contains a hit, the second if the half whose index bit is 1 does. The nodes are written depth first, the node itself before its halves and the 0 half before the 1 half. A half without hits is not expanded. A single hit therefore gives 12 bits, and a full region 126.

Example: a single hit on pixel 37 (``100101``) gives ``01 10 10 01 10 01``.

A node code ``00`` cannot be produced by this rule. The decoder reads it as a node without hits below it.

Hits below the ToT threshold (``TOT_THRESHOLD``, a hit is kept if its ToT is at least the threshold) are removed from the map. A record left with no hit is dropped.

Fragment storage and truncation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each trigger's fragment is kept in a slot of 64 words per lane. A record with at most four hits left takes one word, and a denser one three. The records are stored in the order received. A record that no longer fits into the slot is dropped together with every later record of the fragment, and the fragment is marked truncated.

A fragment is also marked truncated when its data words end before its stated number of records has been read. The record that ran past the end is dropped.

Slots, trigger latency and the timeout
--------------------------------------

A trigger takes a slot when it reaches the aligner, about 150 ns after the trigger pin, and keeps it until its frame has been formed and every lane that was closed on it (see Events) has stopped writing, which it does at the close: the rest of a closed fragment is not written. The slot count ``SLOTS`` is 16.

Every trigger stays in the chip for the front-end latency (from the trigger pin to the first nibble of the fragment header on the lane), the fragment's transfer (about 1 us at full load) and the frame's forming, which waits for the merger's bank swap (up to 1 us at full load). With triggers at a steady 1 MHz a slot is free again when the trigger ``SLOTS`` places later arrives, so a trigger may stay up to ``SLOTS`` microseconds (16 us). The front-end latency that the chip tolerates without loss is therefore 14 us at 16 slots and full load. Bursts use more slots for a while, and a trigger that finds no free slot is handled as described below.

Each trigger's timeout starts when it reaches the aligner and lasts ``8 * TIMEOUT`` core cycles. The reset value of 270 gives 16.0 us, the time that the slots cover at 1 MHz.

Triggers
--------

Each bunch cycle in which ``trigger`` is sampled high gives one trigger. Triggers may come in consecutive bunch cycles.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - trigger ID
     - 8 bits, 0 for the first trigger sampled from the third rising edge of ``bunch_clk`` after ``rst_n`` rises, one more for each trigger, wrapping
   * - bunch ID
     - 12 bits, counts bunch cycles from 0 at the third rising edge of ``bunch_clk`` after ``rst_n`` rises and wraps at 4096; the trigger takes the value of the cycle in which it is sampled
   * - lane mask
     - the value of ``LANE_ENABLE`` in force in the bunch domain when the trigger is sampled

Only ``rst_n`` clears the trigger and bunch ID counters. Apart from ``rst_n`` low and the first two edges of ``bunch_clk`` after it rises (Resets), a trigger sampled while the bunch or core domain is in reset still takes an ID and is counted in ``TRIGGER_LOST``.

The aligner keeps up to ``2 * SLOTS`` (32) triggers in order, with or without a slot. A trigger that finds this order queue full takes an ID, gives no frame, is counted in ``TRIGGER_LOST`` and sets the ``trigger_lost`` flag of the next frame. So does a trigger whose ID is still held by a trigger in the order queue, which can happen only after at least 225 lost triggers while the oldest one waits. Without this rule a header could match two outstanding triggers.

A lane of a trigger's mask that is already disabled in the core domain when the trigger reaches the aligner is finished for that trigger from the start and flagged missing.

Events
------

Frames are formed strictly in trigger order, one for each trigger that entered the order queue. A frame counts as formed when the aligner has streamed its trigger's last map. The flags that report events "since the previous frame" take every event up to that moment.

A trigger is ready when every lane of its mask holds a complete fragment for it, or when its timeout has run out. The oldest trigger is streamed once it is ready. Lanes of its mask without a complete fragment are then flagged missing and counted in ``MISSING``. A lane that is still receiving the trigger's fragment at that moment is closed: the rest of that fragment is dropped, nothing of it appears in any frame, and it is counted in ``LATE``.

A fragment that is still being received when its trigger is streamed is closed, even if its last word arrives in the same cycle: it is left out of the frame, its lane is flagged missing, and it is counted in ``LATE``.

A fragment header is checked against the trigger IDs when it is parsed. Let ``N`` be the ID that the next trigger will take. The rows of the table below are tried in order and the first that matches decides, so a timed-out trigger without a slot gives ``UNSLOTTED`` and a timed-out trigger whose mask lacks the lane gives ``LATE``. A fragment abandoned by a disable counts as the lane's fragment for its trigger, so a later header from that lane for the same trigger is mismatched.

.. list-table::
   :header-rows: 1

   * - Header's trigger ID
     - Outcome
   * - any, while the lane is disabled in the core domain or when the disable reaches it during the header's lookup
     - dropped, counted in ``ABORTED``, flag ``aborted`` in the next frame
   * - an outstanding trigger with a slot, whose mask holds the lane, that has not timed out and has no fragment from this lane yet
     - accepted into the slot
   * - an outstanding trigger without a slot
     - dropped, counted in ``UNSLOTTED``
   * - an outstanding trigger that has timed out
     - dropped, counted in ``LATE``, flag ``late`` in the next frame
   * - an outstanding trigger that already has or is receiving a fragment from this lane, or whose mask lacks the lane
     - dropped, counted in ``MISMATCHED``, flag ``mismatched`` in the next frame
   * - not outstanding, and ``(N - ID) mod 256`` is 1 to 128
     - the trigger has left: dropped, counted in ``LATE``, flag ``late`` in the next frame
   * - anything else
     - dropped, counted in ``MISMATCHED``, flag ``mismatched`` in the next frame

A header and its trigger's timeout in the same core cycle are resolved in favour of the timeout, unless the lane's disable reaches the lookup, which decides first.

A trigger that finds no free slot still enters the order queue. It is ready at once, so its frame is formed as soon as it is the oldest trigger. The frame carries the ``no_slot`` flag, the ``missing`` flags of the lanes in its mask and no regions. The trigger is counted in ``NO_SLOT`` and its lanes in ``MISSING``.

A fragment is complete when its last stated data word has been received.

Within a trigger, the maps of all records of all accepted fragments are merged by region: the map of region ``(lane, address)`` is the OR of every record's map for it. The result does not depend on the order in which the records arrive.

Frames
------

Format
~~~~~~

A frame is a sequence of words:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 31:24
     - ``0xF5``
   * -
     - 23:21
     - ``chip_id``
   * -
     - 20
     - 0
   * -
     - 19:12
     - trigger ID
   * -
     - 11:0
     - bunch ID
   * - 1
     - 31:23
     - number of words in the frame, these two and the CRC word included (3 to 256)
   * -
     - 22:14
     - number of regions in the body (0 to 256)
   * -
     - 13:0
     - flags
   * - 2 to n-2
     -
     - body
   * - n-1
     - 31:16
     - 0
   * -
     - 15:0
     - CRC-16

.. list-table:: Flags
   :header-rows: 1

   * - Bits
     - Name
     - Set when
   * - 3:0
     - ``missing``
     - lane ``i`` was in the trigger's mask and gave no complete fragment before the trigger was streamed
   * - 7:4
     - ``truncated``
     - lane ``i``'s fragment was truncated
   * - 8
     - ``no_slot``
     - the trigger found no free slot
   * - 9
     - ``late``
     - a fragment was dropped as late since the previous frame was formed
   * - 10
     - ``mismatched``
     - a fragment was dropped as mismatched since the previous frame was formed
   * - 11
     - ``frame_truncated``
     - regions were left out of this frame to keep it within 256 words
   * - 12
     - ``aborted``
     - a fragment was abandoned by a lane disable or a bunch reset since the previous frame was formed
   * - 13
     - ``trigger_lost``
     - a trigger was lost since the previous frame was formed

The body is a bit stream of region entries, most significant bit first in each word, ending with zeros up to the word boundary. An entry is the 8-bit region address (lane in bits 7:6, the front-end's region address in bits 5:0) followed by the tree code of the merged map. The entries come in increasing address order. The body holds at most 253 words. A region whose entry would not fit is left out together with all later regions, the frame is flagged ``frame_truncated`` and counted in ``FRAME_TRUNCATED``.

The CRC is CRC-16 with the polynomial ``0x1021``, a start value of ``0xFFFF``, no reflection and no final inversion. It is computed over the body words in order and then over words 0 and 1, each word most significant bit first. For a frame without body it covers words 0 and 1 alone.

Output link
~~~~~~~~~~~

The link sends one 24-bit symbol per bunch cycle. Bits 23:12 are on ``out_data`` after the rising edge of ``out_clk`` and bits 11:0 after its falling edge. The receiver captures the first half on the falling edge and the second on the next rising edge.

Between frames the link sends the idle symbol ``0x3C33C3``. Its two halves are equal (``0x3C3``), so ``out_data`` holds still between frames while ``out_clk`` runs on, and the symbol phase is given by ``out_clk`` alone. A frame starts on a symbol boundary, its words follow one another without gaps, and the last symbol is filled with zeros. A frame of ``n`` words takes ``ceil(32 * n / 24)`` symbols. A symbol that starts a frame always begins with ``0xF5``; the idle symbol does not.

If the frame buffer is reset while a frame is being sent (a core soft reset), the link keeps words 0 and 1 of that frame, sends every later word that it has not yet sent, the CRC word included, as ``0xFFFFFFFF``, and then idles. The cut takes effect two to three bunch cycles after the reset is asserted. Because a valid CRC word has zeros in bits 31:16, the receiver can always tell such a frame from a good one. A frame whose first symbol has not been sent when the buffer is reset is dropped without a trace on the link and is not counted in ``OUT_ABORTED``.

Register ring
-------------

Protocol
~~~~~~~~

The chip's part of the ring is a 40-bit shift register. ``ring_in`` and ``ring_sel`` are sampled on the rising edge of ``ring_clk``. In every cycle in which ``ring_sel`` is high the register shifts by one bit towards ``ring_out``, taking ``ring_in`` into bit 0. ``ring_out`` shows bit 39 and changes after the rising edge. Several chips can be chained from ``ring_out`` to ``ring_in``.

An access is a run of cycles with ``ring_sel`` high, 40 for one chip. When ``ring_sel`` falls the chip decodes the register's content:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 39:38
     - command: ``01`` write, ``10`` read, ``00`` and ``11`` no operation
   * - 37:32
     - register address
   * - 31:0
     - data

A write loads the data into the register at the address; bits that are read only or unused are ignored. A read replaces the data field with the register's value, and the next access shifts it out, the command and address bits first. After an access ``ring_sel`` must stay low for at least 16 ring cycles, the time that a write needs to take effect in the core and bunch domains and that a read needs to capture its value. Accesses closer together give undefined read data and may take effect late. After ``rst_n`` rises, an access may begin with its first bit sampled at the third rising edge of ``ring_clk`` or later.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
   * - 0x00
     - ``CHIP_INFO``
     - read
     - 31:24 version (``0x01``), 23:21 ``METAL_REV``, 20:16 ``SLOTS``, 2:0 ``chip_id``
     - 0x0110000n for ``chip_id`` n
   * - 0x01
     - ``CONTROL``
     - read, write
     - 3:0 ``LANE_ENABLE``, 8 ``CORE_RESET``, 9 ``BUNCH_RESET``
     - 0x0000000F
   * - 0x02
     - ``TOT_THRESHOLD``
     - read, write
     - 3:0
     - 0
   * - 0x03
     - ``TIMEOUT``
     - read, write
     - 11:0, in units of 8 core cycles
     - 270
   * - 0x04
     - ``STATUS_MASK``
     - read, write
     - 13:0, bit ``i`` enables counter ``0x12 + i`` onto ``status``
     - 0x3FFF
   * - 0x05
     - ``BIST_CONTROL``
     - read, write
     - 0 ``START``
     - 0
   * - 0x06
     - ``BIST_STATUS``
     - read
     - 0 ``DONE``, 1 ``PASS``, 2 ``REFUSED``, 14:4 ``FAIL`` (one bit per memory)
     - 0
   * - 0x07
     - ``COUNTER_CLEAR``
     - write
     - bit ``i`` clears counter ``0x10 + i``; reads as 0
     -
   * - 0x10 to 0x1F
     - counters
     - read
     - 15:0, saturating at 0xFFFF
     - 0

``CHIP_INFO`` identifies the part. ``METAL_REV`` is 0 on a chip with base layers of its own, as this one, and each change made in the metal layers alone on the same base layers adds one. The version of the register map stays ``0x01`` through such changes. A master checks the version, ``SLOTS`` and ``chip_id`` and reports ``METAL_REV``. It must not compare the whole word, which would reject every metal revision (Register map, section Start-up).

.. list-table:: Counters
   :header-rows: 1

   * - Address
     - Name
     - Counts
   * - 0x10
     - ``FRAMES``
     - frames formed, including a frame that a reset of the frame buffer discards while it is written
   * - 0x11
     - ``TRIGGERS``
     - triggers that entered the order queue
   * - 0x12
     - ``NO_SLOT``
     - triggers without a slot
   * - 0x13
     - ``MISSING``
     - lanes flagged missing
   * - 0x14
     - ``LATE``
     - fragments dropped as late, closed ones included
   * - 0x15
     - ``MISMATCHED``
     - fragments dropped as mismatched
   * - 0x16
     - ``UNSLOTTED``
     - fragments of triggers without a slot
   * - 0x17
     - ``TRUNCATED``
     - truncated fragments
   * - 0x18
     - ``ABORTED``
     - fragments abandoned by a lane disable or a bunch reset
   * - 0x19
     - ``FRAME_TRUNCATED``
     - frames with regions left out
   * - 0x1A
     - ``TRIGGER_LOST``
     - triggers lost
   * - 0x1B to 0x1E
     - ``LANE_ERRORS``
     - symbol errors of lane 0 to 3
   * - 0x1F
     - ``OUT_ABORTED``
     - frames cut short on the output link. A frame cut by a bunch reset is not counted.

Reads return values captured after the end of the read access. Counters are cleared only by ``rst_n`` and ``COUNTER_CLEAR``, never by a soft reset. A counter and its clear in the same cycle give zero.

``status`` is high while any counter from ``0x12`` to ``0x1F`` whose ``STATUS_MASK`` bit is set is non-zero.

Configuration changes
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Field
     - Takes effect
   * - ``LANE_ENABLE`` bit cleared
     - at once. A fragment in reception is abandoned and counted in ``ABORTED``, and the lane's parser is reset. Every fragment is counted once: a fragment closed at streaming before the disable reached the core domain stays counted in ``LATE``, a fragment that is already being dropped counts only as dropped, and a header that arrives while the lane is disabled in the core domain counts in ``ABORTED``. The lane's complete fragments of outstanding triggers stay in their frames. For every other outstanding trigger the lane is finished and flagged missing, and a header from the lane for one of them after it is enabled again is mismatched.
   * - ``LANE_ENABLE`` bit set
     - the lane searches for alignment and accepts the next fragment header after lock. Triggers sampled after the change include the lane.
   * - ``TOT_THRESHOLD``
     - from the next fragment header parsed
   * - ``TIMEOUT``
     - at once, for every outstanding trigger
   * - ``STATUS_MASK``
     - at once

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Resets
     - Keeps
   * - ``rst_n`` low
     - 1 us (10 ring cycles), with all three clocks running
     - everything
     -
   * - ``CORE_RESET``
     - one ring access with the bit set, then one with it clear
     - the core domain's data path: decoders, fragment queues, aligner, merger, frame encoder, and both sides of the lane FIFOs, the trigger FIFO and the frame buffer
     - ring registers, counters, trigger and bunch IDs, configuration
   * - ``BUNCH_RESET``
     - as ``CORE_RESET``
     - the bunch domain's data path: lane receivers, trigger capture, output link, and both sides of the lane FIFOs, the trigger FIFO and the frame buffer
     - as ``CORE_RESET``

``rst_n`` is asserted asynchronously and released in each domain through a two-stage synchronizer. A soft reset holds its domain and both sides of every FIFO between the domains until both sides have entered reset, however short the bit was set. It ends 20 ring cycles after the fall of ``ring_sel`` at the end of the access that clears it, plus two to three cycles of the domain's own clock for its synchronizer. Triggers and lane words, which pass the bunch side of the FIFOs, are accepted from one to three bunch cycles after those 20 ring cycles after a core reset and from two to three after a bunch reset. A trigger sampled earlier takes an ID and is counted in ``TRIGGER_LOST``. After a core reset the chip loses triggers sampled up to 1.8 bunch cycles after the 20 ring cycles, longer than the two to three core cycles of the core domain's synchronizer. After any reset ends, the configuration is loaded again from the ring registers.

While a domain is in reset, its pins drop their input: lane words and triggers are not accepted, and the output link sends idle symbols. Counting the first rising edge of ``bunch_clk`` after ``rst_n`` rises as the first, the trigger and bunch ID counters start at the third edge, which has bunch ID 0. A trigger sampled at the first or second edge is ignored: it takes no ID and is not counted, so the trigger source must send none there. A trigger sampled at the third to sixth edge takes an ID and is counted in ``TRIGGER_LOST``. Triggers are accepted from the seventh edge on, and lane words from the eighth. After ``rst_n`` or a bunch reset the lanes search for alignment again. After a core reset a lane that is locked stays locked. In every case a lane then accepts the next fragment header, and the output link starts with the next complete frame.

The running domain sees the reset of the other one as follows:

* A core reset while the output link sends a frame: the frame is cut as described under Output link and counted in ``OUT_ABORTED``.
* A bunch reset while a decoder parses a fragment: the partial fragment is abandoned and counted in ``ABORTED``, its trigger stops waiting for that lane, which is flagged missing in its frame, and the next frame carries the ``aborted`` flag.
* A bunch or core reset loses the triggers that were in the trigger FIFO, which are counted in ``TRIGGER_LOST``. After a bunch reset, triggers already in the order queue keep their frames.
* A core reset discards the triggers in the order queue and the fragments in the slots. These triggers give no frame and are not counted as lost, so ``TRIGGERS`` exceeds ``FRAMES`` by their number. A fragment that a decoder is parsing is discarded with the slots and not counted in ``ABORTED``. The first trigger after the reset takes the next ID. The discarded triggers set no ``trigger_lost`` flag, but triggers lost while the domain was in reset do.

Memory self-test
----------------

The self-test covers all eleven memories. It runs March C- on each memory's write port at 135 MHz, and then checks the frame buffer's read port, which runs on ``bunch_clk``, with an address-dependent pattern and its complement.

1. Write ``CONTROL`` with ``LANE_ENABLE`` 0 and both ``CORE_RESET`` and ``BUNCH_RESET`` set.
2. Write ``BIST_CONTROL.START`` = 1.
3. Read ``BIST_STATUS`` until ``DONE`` is set.
4. ``PASS`` is set when no memory failed. ``FAIL`` bit ``i`` marks a failing memory: 0 to 7 the fragment queue banks (lane ``i/2``, bank ``i mod 2``), 8 and 9 the merger banks, 10 the frame buffer.
5. Write ``BIST_CONTROL.START`` = 0, which clears ``BIST_STATUS``, then release the resets and enable the lanes.

A test starts on the write that changes ``START`` from 0 to 1. A start while either soft reset is clear is refused: ``DONE`` and ``REFUSED`` are set and no memory is touched. Clearing ``START`` during a test stops it and clears ``BIST_STATUS``. A full test takes about 110 us from the start to ``DONE``, because the memories are tested in two groups to limit the supply current. The memories' contents are undefined afterwards, which the soft reset that follows makes harmless.

Power states
------------

With the lanes sending idle words and no triggers, the core data path's clocks are stopped and no memory is enabled. A memory is enabled only in the cycles in which it is read or written.

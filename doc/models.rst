Models
======

Two protocols of gravina-pda are model-checked with Rumur, an explicit-state checker for the Murphi language (Debian package ``rumur``). The fragment protocol covers the lane decoders, the slots and the aligner's order queue. The merge pipeline covers the merger's read-merge-write of region maps, its two banks and the swap. Both models follow the Interface document (sections Slots, trigger latency and the timeout, Triggers, Events, Configuration changes) and the Specification (section Aligner to merger).

``make model`` generates a C verifier from each model with ``rumur --threads 4``, compiles it with ``cc -O2 -mcx16`` and runs it with a limit of 300 s. It fails when rumur is not installed, when a model reports an error or an unreached cover point, and when a run does not finish in time. It then runs the failing variants, each of which must fail with its own message, so a property that stops detecting its fault also fails the target. ``make model-variants`` runs the variants alone. The sources are ``formal/fragment_protocol.m`` and ``formal/merge_pipeline.m``, the targets are in ``formal/model.mk``, and every output, including each counterexample trace, is written to ``build/model/``. A configuration or a variant is a copy of a model in ``build/model/`` with some constants changed by ``sed``.

Fragment protocol
-----------------

Model
~~~~~

The model has two lanes, two slots, an order queue of four entries (two per slot) and trigger IDs of two bits with a late window of two, which is the smallest size at which two lanes compete for two slots and an ID wraps while its trigger is still outstanding. It contains the following parts.

* Triggers reach the aligner one at a time. A trigger takes a free slot, or enters the order queue without one, or is lost when the queue is full or its ID is still outstanding. Its mask is the bunch-domain lane enable.
* Every outstanding trigger has its own timeout event, which may fire at any time. Timeouts fire in arrival order, because every trigger has the same timeout.
* Each front-end sends fragments of a header and one data word, with any trigger ID. The decoder checks a header against the aligner's tables in one step and then writes the data word into the accepted slot or skips it.
* The decoder reports a complete fragment, an abandoned fragment and a closure acknowledgement to the aligner as messages. The aligner sends a closure to the decoder as a message. Each direction holds one message per lane, and the sender waits while it is occupied.
* The oldest trigger is streamed once it is ready, which is at once for a trigger without a slot. A trigger with a slot is ready when it has timed out or when every lane of its mask has a complete fragment or is dead. Lanes with a complete fragment go into the frame, and a lane still receiving is closed. The slot stays reserved until every closed lane has acknowledged.
* A lane can be disabled in the bunch domain and in the core domain as separate events. A disable in the bunch domain during a fragment sends the abort marker, and the decoder abandons the fragment when the marker arrives. A disable in the core domain makes the decoder abandon its fragment at once, unless the fragment is already closed, and marks the lane dead for every outstanding trigger that has no fragment from it. A header that arrives while the lane is disabled in the core domain is dropped as aborted.

A message that a state does not expect is an explicit error rule, for example a data word at an idle decoder, a header inside a fragment, an abort marker outside a fragment, a completion or abort for a slot lane that is not receiving, and an acknowledgement for a lane that was not closed.

Trigger IDs are held as ages, the distance back from the ID that the next trigger will take, and every trigger sampled ages them all by one. The model then needs no ID counter. Counterexample traces print ages, and age 1 is the trigger sampled last.

The model leaves out the lane FIFO's buffering (the words reach the decoder in their order, one at a time), alignment, records and truncation, fragments longer than one data word, the trigger FIFO, soft resets, counters, and the sticky flags ``late``, ``mismatched``, ``aborted`` and ``trigger_lost``. Streaming is one step, so merger back-pressure only delays it.

Configurations
~~~~~~~~~~~~~~

Lane enables multiply the state space, because every entry of the order queue has its own mask and every slot its own lane states. The main configuration therefore keeps all lanes enabled, and two smaller configurations with one slot and an order queue of two check the lane changes.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Slots
     - Queue
     - Lane changes
   * - ``fragment_protocol``
     - 2
     - 4
     - none
   * - ``fragment_lane_disable``
     - 1
     - 2
     - either lane, one disable in each domain, no enable
   * - ``fragment_lane_reenable``
     - 1
     - 2
     - one lane, one disable and one enable in each domain

With two slots and a queue of four, even one disable of one lane exceeded 19 million states in four minutes without the liveness proof, so lane changes are not checked at that size. Neither is a second disable of a lane after it was enabled again.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - Invariants: a slot referenced by a queue entry is owned by that entry's trigger and by no other entry, an owned slot has its trigger in the queue, and a receiving decoder's slot is not free, belongs to the trigger whose header it accepted and has the lane receiving or closing. Assertions on every data word write check the same.
   * - Data
     - Every data word records its header's ID in the slot lane. An invariant keeps that equal to the slot's owner, and the stream asserts it for every lane that goes into the frame.
   * - Order
     - A ghost copy of the IDs that entered the order queue. The streamed trigger must be the oldest of them.
   * - Accounting
     - Each fragment is counted once as included, closed, dropped or abandoned. A count of a fragment already counted is an error, and a lane at rest must have none left.
   * - Deadlock
     - A liveness property, from every reachable state a state with an empty order queue and all slots free can be reached, and Rumur's check for states without a successor.

Cover points confirm that every configuration reaches each kind of dropped header (a trigger that has left, outside the late window, without a slot, timed out, a second fragment from a lane), a lost trigger with a full queue and with its ID outstanding, a trigger without a slot while a slot waits for acknowledgements, a closed fragment, a closed fragment writing before its closure arrives, a completion crossing a closure, and a slot still closing while a new trigger has the same ID. The lane configurations also reach an abort crossing a closure, a dead lane for a trigger still in the queue and, with both lanes disabled, a trigger with an empty mask.

Merge pipeline
--------------

Model
~~~~~

The model advances one core cycle per step. Each step takes the aligner's beat (none, a map or a closing beat) and the frame encoder's ready, both chosen freely, and updates every register as the RTL would at the clock edge.

* Two region addresses and 2-bit maps. The aligner sends the maps 01 and 10, so 11 arises only from a merge.
* Two banks, each word with an occupancy bit, and the fill and drain roles held in two separate registers.
* A map beat is taken only on even cycles. The occupancy bit is looked up and set when the map is taken, the address and the read are in cycle 1, the read is made only when the bit was set, the read data is registered at the end of cycle 2, the merge is in cycle 3 and the write in cycle 4. Reads therefore fall on odd cycles and writes on even ones, which the model asserts.
* The write data register stays valid for one cycle after its write. A map in its merge cycle whose address equals that register's takes the register's data in place of its read data. A word that is occupied but not yet written holds data of an earlier trigger, and merging it without the bypass is an error.
* The closing beat is taken only when the pipeline is empty, the drain bank's occupancy is clear and the drain has taken the previous trigger's HEAD information. Taking it swaps the banks and stores the trigger's tag and region count for the HEAD.
* The drain sends HEAD, then reads the lowest occupied word, clears its bit and sends the map two cycles later, and sends END after the map of its last read. The beats go to the encoder through one output register under valid and ready, and a read is issued only when that register is free.

The data check keeps a ghost copy of the OR of all maps sent for each region, per bank. Trigger tags are held relative to the trigger that the encoder expects next, and every END taken lowers them all by one.

The model leaves out a third region address (the run exceeded 13 million states in four minutes without finishing), the map 11 as an input, the trigger information other than its tag, the encoder's tree coding and its output words, back-to-back drain reads, self-test and resets.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Data
     - Each drained map equals the ghost OR for its region in its trigger. An invariant keeps every occupied word within the maps sent for it.
   * - Order
     - HEAD, maps in increasing address order, END. Each HEAD carries the tag of the trigger expected next, each map the tag of the trigger being drained, and the number of maps matches the HEAD count. A word merged with a word of another trigger is an error.
   * - Ownership
     - No write or pipeline read of the drain bank, no drain read of a word not yet written, the fill and drain banks always differ, and one output beat is never overwritten by another.
   * - Deadlock
     - A liveness property, from every reachable state a state with an empty pipeline, an idle drain and both banks clear can be reached, and Rumur's check for states without a successor.

Cover points confirm a map written without a read, the bypass, a closing beat held, a swap while the drain still ends the previous trigger, a trigger without maps and an encoder stall with a map waiting.

Results
-------

The figures are from ``make model`` on four threads of a shared machine. The times include the liveness proof, which takes most of them.

.. list-table::
   :header-rows: 1

   * - Run
     - State size
     - States
     - Rules fired
     - Time
   * - ``fragment_protocol``
     - 168 bits
     - 2,145,599
     - 17,623,761
     - 111 s
   * - ``fragment_lane_disable``
     - 109 bits
     - 895,072
     - 6,811,676
     - 23 s
   * - ``fragment_lane_reenable``
     - 109 bits
     - 797,361
     - 7,326,001
     - 23 s
   * - ``merge_pipeline``
     - 180 bits
     - 908,224
     - 10,898,688
     - 81 s

No error was found, and every cover point was reached. The whole target, with compilation and the seven variants, took 4 min 44 s.

Failing variants
----------------

Each variant removes one design choice of the models. It runs on one thread, so that the counterexample is a shortest one.

.. list-table::
   :header-rows: 1

   * - Variant
     - Change
     - Failure
     - Steps
   * - ``fragment_no_id_guard``
     - a trigger whose ID is still outstanding enters the queue
     - header matches two outstanding triggers
     - 9
   * - ``fragment_release_at_stream``
     - the slot is freed when its trigger is streamed
     - a receiving decoder holds a slot lane of the trigger it was accepted for
     - 4
   * - ``fragment_no_crossing_ack``
     - a closure outside the named fragment is an error
     - decoder receives a closure outside the fragment it names
     - 7
   * - ``merge_no_bypass``
     - no bypass
     - merge with a word that is not yet written
     - 6
   * - ``merge_swap_in_flight``
     - the swap does not wait for the pipeline
     - drain reads a word that is not yet written
     - 4
   * - ``merge_swap_occupied``
     - the swap does not wait for the drain bank
     - every occupied word holds the maps sent for it
     - 8
   * - ``merge_swap_before_head``
     - the swap does not wait for the previous HEAD
     - trigger drained out of order
     - 5

The counterexamples, with trigger IDs counted from 0 after reset and cycles from the first beat:

1. ``fragment_no_id_guard``. Triggers 0 and 1 take the two slots, triggers 2 and 3 enter without a slot and fill the queue, and trigger 4 (ID 0) is lost. Trigger 0 times out and is streamed. Trigger 5 (ID 1) takes the freed slot while trigger 1 is still outstanding, and a header with ID 1 then matches both.
2. ``fragment_release_at_stream``. Trigger 0 takes a slot and lane 0 accepts its header. The trigger times out and is streamed while lane 0 is still receiving, and its slot is freed at once. The decoder now holds a free slot, into which its next data word would be written after another trigger takes it.
3. ``fragment_no_crossing_ack``. Trigger 0 takes a slot, lane 0 accepts its header, and the trigger times out. The decoder writes the last data word and sends its completion in the same step in which the aligner, not yet having seen it, streams the trigger and closes lane 0. The aligner then receives a completion for a closed lane, and the decoder a closure for a fragment that has ended.
4. ``merge_no_bypass``. Map 01 for address 0 is taken in cycle 0 and sets the occupancy bit. A second map for the same address is taken in cycle 2, finds the bit set and reads the word in cycle 3, before the first map's write in cycle 4. In cycle 5 it would merge with data of an earlier trigger and then write over the first map.
5. ``merge_swap_in_flight``. Map 01 for address 0 is taken in cycle 0, and the closing beat swaps the banks in cycle 1. The drain sends HEAD and reads the word in cycle 3, before the map's write in cycle 4, which would then go into the drain bank.
6. ``merge_swap_occupied``. A map is taken in cycle 0 and written in cycle 4, and the closing beat swaps the banks in cycle 5. The encoder holds off the HEAD, so the drain has not read the word when the closing beat of an empty trigger arrives in cycle 7. That swap makes the still occupied bank the fill bank, and the map would merge into the trigger after next.
7. ``merge_swap_before_head``. Three triggers without maps close in cycles 0, 1 and 2 while the encoder is not ready in cycles 0 and 1. The third swap overwrites the HEAD information of the second trigger before the drain has sent it, and the encoder receives the HEAD of trigger 2 after the END of trigger 0.

Decisions for the specification
-------------------------------

The models fix the following rules. Each names the section that it belongs to. Rules 1 to 3 and the wait for the previous HEAD in rule 11 add to the documents, and the models failed without them. The others make explicit what the documents leave open.

1. Interface, Triggers. A trigger whose ID is still held by a trigger in the order queue is lost like a trigger that finds the queue full. It takes an ID, gives no frame, is counted in ``TRIGGER_LOST`` and sets ``trigger_lost`` in the next frame. Without this rule a header can match two outstanding triggers (variant 1). With 256 IDs and 32 queue entries it needs at least 225 lost triggers while the oldest one waits.
2. Interface, Slots. A trigger keeps its slot until its frame has been formed and every lane closed on it has acknowledged the closure. Until then no other trigger can take the slot (variant 2).
3. Interface, Events. A fragment that is still receiving when its trigger is streamed is closed even if its last word arrives in the same cycle. It is left out of the frame, its lane is flagged missing and it is counted in ``LATE``. The decoder acknowledges every closure, also one for a fragment that it has just finished, and the aligner ignores a completion or abort from a lane that it has closed (variant 3).
4. Interface, Events. The rows of the header table are tested in their order and the first that matches decides. A trigger without a slot that has timed out gives ``UNSLOTTED``, and a timed-out trigger whose mask lacks the lane gives ``LATE``.
5. Interface, Events. A fragment abandoned by a disable counts as the lane's fragment for its trigger, so a later header from that lane for the same trigger is mismatched.
6. Interface, Configuration changes. Every fragment is counted once. A fragment in reception when its lane is disabled in the core domain counts in ``ABORTED``. A fragment that was closed at streaming before that counts in ``LATE``, and its abort marker is not counted again. A dropped fragment that is then abandoned counts only as dropped, and a header that arrives while the lane is disabled in the core domain counts in ``ABORTED``.
7. Interface, Configuration changes. Clearing a ``LANE_ENABLE`` bit keeps the lane's complete fragments of the outstanding triggers in their frames. Every other lane of these triggers is finished and flagged missing, and a later header from the lane for one of them is mismatched.
8. Interface, Triggers. A lane of a trigger's mask that is disabled in the core domain when the trigger reaches the aligner is finished for that trigger from the start.
9. Specification, Aligner to merger. A map beat is taken only on even cycles of a fixed phase. The occupancy bit is looked up and set when the map is taken, and a clear bit skips the read.
10. Specification, Aligner to merger. The bypass compares the merging map's address with the write of the previous cycle and then merges with that write's data in place of the read data. A map that follows a map for the same address reads the word before that map's write, and without the bypass it merges data of an earlier trigger (variant 4).
11. Specification, Aligner to merger. The pipeline keeps the bank that was the fill bank when the map was taken. The swap waits for the empty pipeline and the clear drain bank as specified (variants 5 and 6), and also until the drain has sent the HEAD of the previous trigger, because the drain holds the information of one trigger only (variant 7). Waiting until the drain has issued the previous END, as the merger does, includes both drain conditions.
12. Specification, Aligner to merger. The drain marks the read that clears the last occupancy bit and sends END after its map without looking at the bank again, so a swap after the last read cannot add words to the trigger being drained. The HEAD's region count is the number of occupied words at the swap.

Bench tests
-----------

Each counterexample gives one test for the top-level testbench. Unless a test says otherwise, all lanes are enabled, lanes without fragments send idle words, and every expected frame has a valid CRC.

1. Trigger ID still outstanding. Write ``TIMEOUT`` = 4095 (285 us). Send trigger 0 and, 100 us later, 31 triggers in consecutive bunch cycles, which fill the order queue, followed by 225 more in consecutive bunch cycles (IDs 32 to 255 and 0). Between the frame of trigger 0 and the timeout of trigger 1, send one trigger, whose ID is 1, and then a fragment with ID 1 and one record on lane 0. Expected: 32 frames, IDs 0 to 31 in order. Frame 1 holds the record and has lanes 1 to 3 flagged missing. Frames 0 and 1 have ``trigger_lost`` set, ``TRIGGER_LOST`` is 226 and ``MISMATCHED`` is 0.
2. Slot reused after a closure. Write ``TIMEOUT`` = 29 (2.0 us). Send trigger A, and 0.2 us later start on lane 0 a fragment for A of 12 data words. At 1.0 us send 15 triggers in consecutive bunch cycles, which take the other slots. After the frame of A, and while lane 0 is still sending A's words, send trigger B. After A's fragment has ended, send on lane 0 B's fragment with one record for a region that A's fragment does not hold. Expected: A's frame has no regions and all lanes flagged missing, ``LATE`` is 1, and B's frame holds exactly B's record.
3. Completion at the timeout. Write ``TIMEOUT`` = 10. Send 16 triggers 5 us apart, and for each send on lane 0 a fragment of one data word. Shift the fragments so that their last words arrive in the 16 bunch cycles around the trigger's timeout, from 8 cycles before it to 7 after it. Expected: 16 frames in order. In each, lane 0 is either in the frame or flagged missing with ``LATE`` counted once, and ``MISMATCHED`` and ``ABORTED`` stay 0.
4. Same region in consecutive maps. Send a trigger with one record for region 5 on lane 0 with a hit on pixel 7. Then send a trigger with a fragment on lane 0 holding two records for region 5, the first with a hit on pixel 0 and the second with a hit on pixel 1. Repeat the second trigger with records for regions 5, 6 and 5. Expected: in the later frames region 0x05 appears once, with hits on pixels 0 and 1 and none on pixel 7.
5. Closing beat behind the last map. Send a trigger whose only fragment is one record for region 5 on lane 0, then a trigger whose only fragment is one record for region 6 on lane 0. Expected: the first frame holds region 0x05 and the second only region 0x06.
6. Swap while the drain is held. Fill the frame buffer with a run of triggers of dense regions on all four lanes, so that the frame encoder is held. Then send trigger A with one record for region 5 on lane 0, trigger B with no fragments, and trigger C with one record for region 6 on lane 0. Expected: A's frame holds region 0x05 only, B's frame has no regions and all lanes flagged missing, and C's frame holds region 0x06 only.
7. Empty triggers back to back. Hold the frame encoder as in test 6, then write ``LANE_ENABLE`` = 0 and send three triggers in consecutive bunch cycles. Expected: three frames with consecutive IDs, each without regions, and ``FRAMES`` grows by three.

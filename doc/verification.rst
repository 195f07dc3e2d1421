Verification
============

The chip is verified at its pins by one self-checking testbench, ``gravina_pda_tb``, which instantiates ``gravina_pda`` once as ``dut``. Every run drives the lanes, the trigger and the register ring from case files and compares every frame on the output link, every ring read and the ``status`` pin with results that a reference model computes from the Interface document. The testbench never looks inside the design, so the same runs serve the RTL and the gate-level netlists.

Testbench
---------

The three clocks run from the start with odd phase offsets, so that their edges never coincide. The core clock period comes from the ``+period_ns`` plusarg.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - First rising edge
   * - ``core_clk``
     - ``+period_ns`` (8.695 ns)
     - 1.3 ns
   * - ``bunch_clk``
     - 25.0 ns
     - 5.7 ns
   * - ``ring_clk``
     - 100.0 ns
     - 11.9 ns

Lane nibbles and the trigger change 6.1 ns after a rising edge of ``bunch_clk`` and are sampled at the next one. One line of the stimulus file holds the four nibbles, the trigger and four bits that mark fragment data, for one bunch cycle. After the last line every lane carries idle words at its own word phase. The lanes have different word phases in every run.

The output link is sampled a quarter of a bunch period after each edge of ``out_clk``, in the middle of each half symbol when the design has no delays. The receiver rebuilds frames from the symbols and checks their structure on its own: the ``0xF5`` mark, bit 20, ``chip_id``, the length field, the CRC word, the region entries in increasing address order, tree codes without a ``00`` node, the body's fill bits and the zero fill of the last symbol. Between frames only the idle symbol is allowed. It then compares the frame with the next expected one.

The ring master shifts each access in with the command first and reads ``ring_out`` before every shifting edge, keeping ``ring_sel`` low for the minimum of 16 ring cycles between accesses. Because the shift register keeps what a write or a no-operation shifted in, every access checks the 40 bits that the previous one left: the same bits after a write, and the register's value after a read.

A run is a list of operations that the testbench executes in order: wait for a bunch cycle, ring write, ring read with an expected range, a chained access of 80 cycles, polling of a register, an ``rst_n`` pulse with a picosecond offset, a check of ``status``, reset windows and the measurement window. A watchdog ends each run at 1.3 times its planned length. A run passes when every check passed and all mandatory frames arrived, and it then prints ``BENCH PASS``.

Expected results
----------------

The reference model reads the Interface document's rules for lane words, records, tree codes, the ToT threshold, slot storage and truncation, header checks, timeouts, merging, frame building, the body limit, CRC-16 and the output symbols. A second layer simulates the chip's protocol over time: the lane receivers nibble by nibble, the trigger and ID counters, the order queue and the slots, the decoders, streaming in trigger order, the flags of the next frame, the frame buffer, the link and the counters.

The Interface document does not give every internal latency. Each latency that can change an outcome is therefore drawn from a range, and every run is simulated 16 times: with all latencies at their minimum under each reading of the choices below, at nominal values, at their maximum, and with random draws. A frame or a flag that differs between draws depends on timing that the pins do not fix. The generator rejects such a case unless it lies in a marked reset window, where the frame becomes optional, its differing flags are not compared, and a cut frame is allowed.

.. list-table:: Latency ranges of the model
   :header-rows: 1

   * - Step
     - Range
   * - trigger pin to order queue
     - 40 to 400 ns
   * - last nibble of a lane word to the decoder
     - 40 to 600 ns
   * - last data word to a complete fragment
     - 40 to 1200 ns
   * - ring_sel fall to a new configuration or a counter capture
     - 0 to 1.8 us
   * - soft reset end after the clearing access
     - 20 ring cycles plus 2 to 3 cycles of the domain
   * - streaming of a trigger
     - 2 to 3 core cycles per map, plus 2 to 30
   * - encoding of a frame of n words
     - n + 2 to 2n + 40 core cycles, and frame buffer space
   * - complete frame to its first symbol
     - 2 to 10 bunch cycles
   * - timeout
     - 8 ``TIMEOUT`` core cycles, plus or minus 8

Where the Interface document leaves a choice, both readings are drawn, so that an expected result never depends on the choice.

.. list-table:: Readings drawn by the model
   :header-rows: 1

   * - Case
     - Readings
   * - frame of a trigger without a slot
     - streamed at once or after its timeout, with or without its lanes flagged missing (the ``missing`` bits of such frames are not compared)
   * - lanes after a core soft reset
     - keep their alignment or search for it again
   * - a fragment abandoned by a bunch reset
     - its trigger stops waiting for the lane or waits for its timeout
   * - a lane disabled while it drops a fragment
     - counted in ``ABORTED`` or not
   * - triggers in the order queue at a core soft reset
     - counted in ``TRIGGER_LOST`` or not
   * - alignment after an enable or an error
     - lock after four or after five idle words

The latency limit of the Slots section is tested with the Interface document's own budget, so its frames and counters are taken from the draws with the shortest latencies.

Bunch IDs are compared relative to the first frame after each ``rst_n``, within three cycles of the model's value, because the cycle in which the counter starts is fixed only by the reset synchronizer. The testbench also recomputes the CRC of every expected frame, which checks its own CRC function against the model's.

The model checks itself with ``python3 -m pytest model``: the tree code of pixel 37 (``01 10 10 01 10 01``), the CRC-16 check value ``0x29B1`` of ``123456789``, a node code ``00``, the body limit, slot overflow at 64 words, records past the data words, and a round trip of random frames through symbols and back. ``python3 model/gen_cases.py`` writes the case files of every run into ``tests/cases``: ``NAME.stim.hex`` (bunch cycles), ``NAME.ops.hex`` (operations) and ``NAME.frames.hex`` (expected frames), each marked as generated in its first line.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 50 22 16

   * - Run
     - Covers
     - Interface sections
     - Review cases
   * - ``workload``
     - All four lanes with fragment data in 95% of their symbol slots, 266 triggers with pseudo-random spacing of 0.5 to 1.5 us (exactly 1 MHz over the window), fragments 3 us after their triggers and queued behind earlier ones, random records of one to twenty hits with repeated regions. Every frame is checked; the run gives both figures and the full-load activity.
     - Lanes, Triggers, Events, Frames
     - R1
   * - ``idle``
     - 40 us of idle words without triggers: only idle symbols, counters at zero, ``status`` low. Then one trigger with fragments on every lane.
     - Power states, Output link
     - R7
   * - ``partial``
     - Lane 0 at the full-load occupancy (94%), lanes 1 to 3 disabled through the ring, 60 triggers at 250 kHz with fragments of 16 to 20 data words, no truncation.
     - Fragment storage and truncation, Configuration changes
     - R8
   * - ``errors``
     - Records of one region merged, also back to back, and a node code ``00``; a dense trigger followed in the next bunch cycle by an empty one; a slot filled exactly, overflow by a one-word and a three-word record, records past the data words; the ToT threshold; a missing lane and its timeout; a timeout during a fragment's reception followed by 18 triggers that reuse the slots; a late, a mismatched and a duplicated fragment; a frame over 253 body words.
     - Fragments, Fragment storage and truncation, Events, Frames
     - R2, S1
   * - ``slots``
     - A burst of 20 triggers (16 slots, then ``no_slot`` frames and unslotted fragments), a burst of 40 (order queue full, 8 triggers lost), 40 triggers at 1 MHz with 14.5 us front-end latency at full load, and 14 complete triggers held behind one that waits for its timeout, whose frames then fill the frame buffer.
     - Slots, trigger latency and the timeout, Triggers, Events
     - R1, R2, S5
   * - ``lanes``
     - Lane 2 disabled in mid-fragment under traffic and enabled again, a fragment whose trigger's mask lacks the lane; lane 1 disabled and enabled again inside one fragment; lane 3's front-end stopped in mid-fragment with its pins held, then disabled (its frame must come out within 4 us); two symbol errors and a header before the lane has locked again; idle, then traffic on every lane.
     - Alignment, Configuration changes, Events
     - R3, R7, S4
   * - ``resets``
     - A random start, then ``rst_n`` and both soft resets; ``rst_n`` in mid-traffic for 1 us with a ring access, a trigger and a header in the first cycle out of reset; ``CORE_RESET`` while a 256-word frame is on the link (the cut frame and ``OUT_ABORTED``); ``BUNCH_RESET`` while every decoder is in a fragment, with a trigger during it; both soft resets in mid-traffic. Each soft reset is followed by an access, a trigger and a header in the first cycle after it ends.
     - Resets, Output link, Triggers
     - R4, S3
   * - ``reset_sweep``
     - ``rst_n`` asserted at twelve offsets 17.3 ns apart across a lane word in flight; core and bunch soft resets at eight phases of a fragment's words. Traffic after each reset is checked exactly.
     - Resets
     - R4, S3
   * - ``ring``
     - Reset values, writes and read-back, read-only and unused bits, no-operation commands, a chained access of 80 cycles, the threshold, timeout and lane enable taking effect, counters, ``COUNTER_CLEAR`` and ``status`` under ``STATUS_MASK``.
     - Register ring
     - R9
   * - ``bist``
     - The self-test from idle and after traffic, started and polled through the ring (``PASS``, no ``FAIL`` bit, frame buffer included), starts refused with either soft reset clear during traffic, and traffic after the core soft reset that ends the test.
     - Memory self-test
     - R5, S2

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - Run
     - Meaning
   * - ``trigger_rate_khz``
     - ``workload``
     - complete frames without flags that match the model, per millisecond of the measurement window
   * - ``lane_load_pct``
     - ``workload``
     - share of lane symbol slots carrying fragment data in the window, over the four lanes
   * - ``partial_trigger_rate_khz``, ``partial_lane_load_pct``
     - ``partial``
     - the same for lane 0 of the partial load
   * - ``window_from_ns``, ``window_to_ns``
     - ``workload``, ``partial``, ``idle``
     - measurement window, for the activity of the power runs

Not covered
-----------

Test mode and scan, the timing of the double data rate output, and the stopped clocks of the power states cannot be seen by a testbench without delays. The testbench does not inject memory faults, so ``FAIL`` bits are only seen clear, and it does not stop a running self-test. Counter saturation at ``0xFFFF``, a counter and its clear in the same cycle, ring accesses closer than 16 ring cycles and ``TIMEOUT`` values of 0 and above 1000 are not run. Accesses in the first cycle after a soft reset and the frames around every reset are checked only as far as their outcome does not depend on internal timing.

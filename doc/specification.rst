Specification
=============

gravina-pda concentrates the four pixel readout chips of one tracker module onto one output link. Each readout chip sends hit records on a 4-bit lane at 160 Mb/s. The chip builds one event per trigger from the four fragments, merges the hit maps of each 8 x 8 core region and sends the event as one frame on a 12-bit double data rate output with a forwarded clock. It is a full chip in IHP SG13G2 with its own pad ring, implemented flat as one level, ``gravina_pda``. What is seen at its pins and registers is specified in the interface document (Interface).

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``lane_rx`` x4
     - bunch
     - captures the lane, finds word alignment, drops idle words, writes fragment words into the lane FIFO
   * - ``lane_fifo`` x4
     - bunch to core
     - asynchronous FIFO, 8 x 33 bits, Gray pointers
   * - ``lane_decoder`` x4
     - core
     - parses the fragment header and records, decodes the tree code one node per cycle, removes hits under the ToT threshold, writes region records into the trigger's slot
   * - ``frag_queue`` x4
     - core
     - slot storage of a lane in two 512 x 32 banks, even words in bank 0 and odd words in bank 1, with a write buffer of four words
   * - ``trigger_unit``
     - bunch to core
     - samples the trigger pin, counts trigger and bunch IDs, stamps the lane mask, and passes triggers through an asynchronous FIFO of 8 entries
   * - ``aligner``
     - core
     - order queue of ``2 * SLOTS`` triggers, slot table, header checks, timeouts, streaming of the oldest trigger's fragments to the merger
   * - ``merger``
     - core
     - read-merge-write of region maps into the fill bank, drain of the other bank in address order
   * - ``frame_encoder``
     - core
     - frame header, tree encoding, bit packing and CRC into the frame buffer
   * - ``out_buffer``
     - core write, bunch read
     - frame buffer control, Gray pointers stepped one word at a time, complete frames only
   * - ``out_link``
     - bunch
     - 32-to-24 bit gearbox, idle symbols, double data rate output stage and forwarded clock
   * - ``ring_ctrl``
     - ring, with core and bunch shadows
     - register ring, configuration, status counters
   * - ``reset_ctrl``
     - all
     - reset synchronizers, soft resets and the FIFO reset handshake
   * - ``mbist``
     - core
     - self-test sequencer; the collars sit in the memory wrappers

Rates
-----

A lane carries 4 bits per bunch cycle, one 32-bit word every eight bunch cycles, so each lane FIFO carries at most 5 M words/s into the core, one word every 27 core cycles. Idle words are dropped in the bunch domain, so no core logic toggles while the lanes idle.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - lane input
     - 4 x 160 Mb/s, 640 bits per trigger at 1 MHz
   * - output link
     - 12 lines x 80 Mb/s = 960 Mb/s, 960 bits per trigger
   * - smallest input record
     - 22 bits (6-bit address, 12-bit tree code, 4-bit ToT)
   * - the same region on the output
     - 20 bits (8-bit address, 12-bit tree code)
   * - records at full load
     - 29 M/s, against 67.5 M/s at the merger
   * - output link load, single-hit records, all lanes full
     - about 71%, frame overhead included

The decoder needs about 1.2 lane bits per core cycle and decodes one tree node per cycle. A region with at most four hits is stored in one slot word, so a 64-word slot holds at least 29 single-hit regions, which covers the 640-bit fragment of partial load (one lane at full occupancy, triggers at 250 kHz). The aligner reads both banks of a lane in one cycle (64 bits) and delivers a map every two cycles.

The merger accepts one map every two core cycles (67.5 M maps/s), because each map needs a read and a write of a single-port bank. Its read-merge-write takes at most five cycles from a map's arrival to its write: address in cycle 1, read data registered at the end of cycle 2, merge in cycle 3, write in cycle 4. Reads fall on odd cycles and writes on even ones. A map whose address matches the write still in the pipeline is merged with that write's data in the same cycle, so two maps of one region are never lost. The banks swap only when the fill bank holds a complete trigger, the pipeline is empty and the drain bank's occupancy is clear. Each trigger therefore costs the larger of its fill time and its drain time, about 80 of the 135 core cycles per trigger at full load.

Slot count
----------

A trigger holds a slot from its arrival at the aligner until its frame is formed, so the slots bound the outstanding triggers. At a steady 1 MHz, ``SLOTS`` slots cover ``SLOTS`` microseconds, of which about 2 us go to the fragment's transfer and to streaming, which leaves 14 us of front-end latency at 16 slots. The order queue holds ``2 * SLOTS`` triggers so that a burst keeps one frame per trigger while the slots are taken. ``SLOTS`` is 16, and the slot tables scale with it. A front-end latency of 16 us at full load would need 18 slots.

A trigger whose fragments are not complete when its timeout ends is streamed without them, so the reset value of ``TIMEOUT`` sets the timeout to the 16 us that the slots cover. The timeout lasts ``8 * TIMEOUT`` core cycles, 59.26 ns a unit at 7.407 ns, and the reset value of 270 gives 16.0 us. A lower value ends the timeout before the fragments of a trigger with 14 us of front-end latency are complete (230 gives 13.63 us).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Size (um)
     - Clock
     - Use
   * - ``u_queue<i>_bank<b>``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - core
     - fragment slots, eight banks
   * - ``u_merge_bank0``, ``u_merge_bank1``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - core
     - region maps
   * - ``u_out_buffer``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - write core, read bunch
     - frame buffer

The eleven macros take 0.975 mm2. At the slow corner with on-chip variation a queue bank's clock-to-output reaches 6.8 ns and the frame buffer's 7.0 ns of the 7.407 ns period, and the merge banks read in about 5.5 ns. The read data therefore goes straight into a register placed at the macro's pins, and the macro's clock leads that register's clock (Memory clock lead). The macros' inputs need about 0.9 ns of hold at the slow corner, which the flow repairs with a hold margin. Each macro's clock gate opens only for an access or for the self-test, so an idle chip has no memory enabled.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - ``core_clk``
     - pad, south
     - 7.407 ns (135 MHz)
     - decoders, queues, aligner, merger, encoder, frame buffer write, self-test
   * - ``bunch_clk``
     - pad, south
     - 25.0 ns
     - lane capture, trigger, frame buffer read, output link
   * - ``out_clk``
     - ``bunch_clk`` forwarded to the ``out_clk`` pin
     - 25.0 ns
     - receiver's clock for ``out_data``
   * - ``ring_clk``
     - pad, south
     - 100.0 ns
     - register ring

The three pad clocks are asynchronous to each other.

Clock gating
------------

Each unit has a clock gate at its root, between the clock root and its registers, and each memory wrapper has its own for the macro, for the read data register and for the self-test collar. All clock gates take ``scan_en`` on their test enable.

In the core domain these gates sit behind one more gate near the clock root, ``u_core_root_gate`` in ``pda_core``. Its output ``core_gclk`` clocks the unit gates, memory gates and collars of the domain and the core registers that can be held while the chip is idle. Its enable ``core_busy`` is the OR of the units' ``clock_request`` outputs. A unit's request is the OR of the enables of the unit's gates on ``core_gclk`` and of the conditions under which its registers on ``core_gclk`` change. A gate behind the root gate is therefore clocked in exactly the cycles of its own enable. The memory wrappers' requests include the read-pending flag and the collar's reset, and the core shadow's includes a change of ``core_running``. While the lanes send idle words and no trigger is outstanding the root gate is closed, and it is open for the whole memory self-test.

Two requests are narrowed for partial load, where one lane streams and a trigger is nearly always outstanding. A lane decoder that waits inside a fragment for the lane's next word does not request the clock, since nothing in it changes until the word arrives, the lane stops (``stop``) or the aligner closes a slot (``close_valid``), and each of these requests it again. The prescaler of the aligner's time base has its own gate on the ungated root clock, open while the aligner is busy or a trigger is outstanding, as the whole unit's was. Outstanding triggers alone then request the root gate in two cycles of the prescaler's eight: the tick of ``now`` and the timeout compare after it.

Synchronizers, FIFO pointer compares and the logic that opens the gates run on the ungated root clock, so that a unit can wake. The reset controller stays on it as well. On ``core_clk`` that leaves the registers below, 94 flip-flops in seven places, and the gate of the aligner's prescaler. The layout fences them and the prescaler's gate into one block beside the root gate (Floorplan), so that the free clock tree stays at the pad.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers on ``core_clk``
     - Flip-flops
   * - ``lane_fifo`` x4, read side
     - ``u_wr_gray_sync``
     - 4 x 8
   * - ``lane_decoder`` x4
     - ``u_fifo_reset_sync``
     - 4 x 2
   * - ``trigger_unit``
     - ``u_trigger_fifo.u_wr_gray_sync``, ``u_push_sync``
     - 18
   * - ``out_buffer``
     - ``u_read_sync``, ``space_q``, which wakes the encoder when words read by the link free space
     - 21
   * - ``reset_ctrl``
     - ``u_core_sync``, ``u_core_request_sync``, ``u_bunch_toggle_sync``, ``core_fifo_reset``, ``core_toggle``, ``core_reset``
     - 11
   * - ``ring_shadow``, core
     - ``u_update_sync``
     - 2
   * - ``status_counters``, core
     - ``u_read_sync``
     - 2

The frame buffer collar's result synchronizer is behind the root gate. It is read only in the collar's ``CHECK`` state, which the collar reaches through the march, with the root gate open.

``core_busy`` is launched by registers late in the clock tree and captured at the root gate early in it, so its path is timed with the propagated clock and has the period less that difference in insertion.

The bunch domain has no root gate. The lane receivers, the trigger unit's bunch counter and the output link run in each bunch cycle while the chip is idle, and a root gate there would stay open.

The lane and trigger FIFOs hold their write data at zero in cycles without a write, so that the entry registers' inputs do not follow the lanes' idle words or the bunch counter.

While aligned idle words arrive, a lane receiver's shift register holds the idle word and gets no clock, and each nibble is compared with the idle word's nibble of its phase. At phase 7, where the word is read, the register then holds what shifting would have given. The first other nibble, or a disable, loads the window that shifting would hold by then, and shifting resumes.

Resets and modes
----------------

``rst_n`` is asserted asynchronously and released through a reset synchronizer in each domain. The ring holds a soft reset for the core domain and one for the bunch domain. A soft reset resets every two-clock FIFO on both sides together, through a toggle handshake that holds both sides until both have entered reset, and it lasts at least 16 ring cycles after the access that clears it, which covers the handshake at the slowest clock. Trigger and bunch IDs, counters and ring registers are cleared only by ``rst_n``. In test mode every asynchronous reset comes from ``rst_n`` alone.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - periods above
   * - ``shift``
     - 1
     - 1
     - every pad clock at 50 ns (20 MHz)
   * - ``capture``
     - 1
     - 0
     - periods above
   * - ``mbist``
     - 0
     - 0
     - periods above, self-test running

Crossings
---------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Scheme
   * - bunch
     - core
     - lane words, triggers
     - Gray pointers through synchronizers, data qualified by them
   * - core
     - bunch
     - frame buffer write pointer
     - Gray pointer through a synchronizer, stepped one word per core cycle
   * - bunch
     - core
     - frame buffer read pointer
     - Gray pointer through a synchronizer, stepped one word per read
   * - core
     - bunch
     - self-test of the frame buffer's read port
     - toggles through synchronizers
   * - ring
     - core, bunch
     - configuration
     - shadow registers loaded on a synchronized update toggle
   * - core, bunch
     - ring
     - counters, status
     - captured on a synchronized request, then held
   * - pad
     - all
     - ``rst_n``
     - reset synchronizers
   * - pad
     - all
     - ``chip_id``, ``test_mode``
     - static

No scan chain ends on a synchronizer's first stage.

The frame buffer's write side shows a complete frame to the bunch side one word per core cycle, and the read side gives a word back when the link reads the next word of the frame or ends it. Outside a reset of the buffer each pointer therefore changes in one bit at a step, as a FIFO pointer does, and the constraints hold the skew between its bits to one core period, so a synchronizer never shows a value that the pointer did not hold. The link starts a frame at the first step it sees and takes the frame's length from word 1, and it reads at most one word per bunch cycle, far slower than the steps, so it never reaches a word that the bunch side has not been shown. A frame cut by a reset of the buffer gives back nothing, and the encoder's words of a frame that the reset cut are not shown. A reset sets both pointers to zero on each side as it arrives, so the bunch side can see a mixed value before its own side enters reset, which is the case for the lane and trigger FIFOs as well. The link then sends idle or the cut frame's tail, since its side enters reset within three bunch cycles.

Budgets
-------

Setup uncertainty is 3% of each period (0.223 ns on ``core_clk``, 0.75 ns on ``bunch_clk``, 3.0 ns on ``ring_clk``, 1.5 ns in ``shift``) and hold uncertainty 50 ps, with 5% on-chip variation, at the slow corner (1.08 V, 125 C) for setup and hold and at the fast corner for hold. The constraints derive the core clock, its uncertainty and the reset, strap and core crossing bounds of one core period from one core period variable.

Lanes and ``trigger`` are timed against ``bunch_clk`` with 13 ns input delay and 2 ns hold. Hold is tightest at the slow corner: with the pad and the capture register's own figures, the bunch clock may reach the lane capture registers at most about 2.2 ns after the pin, or the input path needs delay. Setup has about 11 ns to spare. The ring pins have 45 ns input and output delay against ``ring_clk`` in ``func``, ``capture`` and ``mbist``. In ``shift`` they are not used, since ``ring_out`` could not meet 45 ns in a 50 ns period. With the ring registers in the north band and ``ring_clk`` entering on the south edge, the ring inputs need about 2 ns of input delay for hold.

``out_data`` changes on both edges of ``bunch_clk`` and ``out_clk`` is the bunch clock forwarded. The receiver needs 5 ns setup and 2 ns hold at each edge of ``out_clk``. The data must therefore change at the pins between 2.05 and 6.75 ns after an ``out_clk`` edge, uncertainty included. ``out_clk`` leaves ``out_link`` from the same clock point as the data, through a flip-flop, multiplexer and pad identical to a data bit, and the data's lag behind it is one designed delay of buffers and wire on the data multiplexers' select. Delay cells and flip-flops slow down 2.15 times from fast to slow, buffers 1.89 times and wires far less, so the delay is a chain of strong buffers placed far apart. Its wires run on Metal4 and Metal5, above the cells' pin access, where the router gives them few vias: sign-off's extraction counts 20 ohm for each via, and on Metal2 and Metal3 their count changed the lag by up to 0.3 ns between layouts. The output pads' board load lies above their Liberty capacitance limit and is listed as a macro pin limit.

The lag inside the chip, from ``out_clk``'s pad input to a data pad's input, has a window of its own for each edge of ``bunch_clk``, because two pads are not symmetric. The bunch clock's input pad falls 0.86 ns later than it rises at the slow corner, and a data change that follows a falling edge is checked for setup against the next rising edge of ``out_clk``. The output pads rise 0.40 ns later than they fall at the fast corner, and a data bit that falls after a rising edge is checked for hold against the rising ``out_clk``. With 5% on-chip variation on every cell, wire and pad, and the clock path from the pad to ``out_clk``'s multiplexer (0.44 and 1.01 ns at fast, 1.07 and 1.93 ns at slow, rising and falling, layout run r14), the lag must lie in these windows:

.. list-table::
   :header-rows: 1

   * - Edge of ``bunch_clk``
     - Lag at the fast corner
     - Lag at the slow corner
     - Ratio
   * - rising
     - at least 2.80 ns
     - at most 6.38 ns
     - 2.28
   * - falling
     - at least 2.42 ns
     - at most 5.01 ns
     - 2.07

A hold bound is (1.05 (C + Q\ :sub:`clock`) + 2.05) / 0.95 - C - Q\ :sub:`fall`, and a setup bound is (6.75 + 0.95 (C' + Q'\ :sub:`clock`)) / 1.05 - C - Q\ :sub:`rise`, where C is the clock path of the edge, C' that of the next edge, and Q the output pad's delay into 10 pF for the clock's or the data's transition. One lag for both edges would have to grow less than 1.79 times (5.01 over 2.80) from fast to slow, which a buffer chain does not do with margin. The select therefore rises with the end of the chain (15 buffers) and falls with its eleventh stage, joined by one AND gate (``ddr_select_delay``). The tap changes four stages ahead of the chain's end, so a rise of the tap and a fall of the end never reach the select. The constraints declare those two paths false, and the lag window script checks the order of the two inputs at both corners before it measures each edge through its own input. The layout of run r65 gives lags of at least 3.142 ns (rising) and 2.490 ns (falling) at the fast corner, and at most 6.093 ns and 4.830 ns at the slow corner.

Between frames the select is stopped by a clock gate ahead of the chain's first stage (``u_select_gate`` in ``out_link``), because its fifteen strong buffers and the multiplexers they drive were the largest consumer of the idle chip (0.26 mW of 1.44 mW in run r31). The gate's enable is the OR of three terms: ``frame_begin``, the combinational start of a frame one cycle before its first symbol is registered, so that opening always wins over closing; ``sending``, while the frame's symbols are registered; and a count of bunch cycles (``select_idle``) that is 0 in reset and in the cycle after one with ``frame_begin`` or ``sending`` high, then counts to 2 and stops, the enable being high while it is below 2. The gate therefore stays open for the two cycles after the last cycle with ``frame_begin`` or ``sending``, and for the first two cycles after the bunch domain's reset ends. A frame that is dropped after ``frame_begin`` closes the gate two cycles later, as does an idle chip after reset, and back-to-back frames keep it open. While the gate is closed the select rests low and the pins show the falling-edge registers. When the gate closes, both data registers of every bit already hold the idle symbol's halves, which are equal, so the pins do not change when it closes or opens. A simulation assertion in ``out_link`` checks this in every cycle in which the gate is closed. Reset of the bunch domain holds the gate open. The enable reaches no register of its own, so a flip-flop (``select_enable_observed`` in ``out_link``) takes it in every bunch cycle, for the scan chains alone (Test). The gate takes the clock from the same point as ``out_clk``'s multiplexer, so its delay is part of the lag (0.11 ns at fast and 0.26 ns at slow on the falling edge in run r32), and the falling tap sits at the eleventh stage to allow for it.

Clock insertion from the pad to every register and macro clock pin is under 3.5 ns at the slow corner for ``core_clk``, ``bunch_clk`` and ``ring_clk``. Run r65 reaches 3.380 ns on ``core_clk``, 3.343 ns on ``bunch_clk`` and 2.697 ns on ``ring_clk``. ``out_clk`` is held to the lag window instead, since its output pad into 10 pF alone takes over 3.5 ns.

Clock insertion is taken on both edges of the clock, and the clock pads' outputs fall about 0.8 ns after they rise at the slow corner, so the rising edge must reach every register within about 2.7 ns. The core clock tree is balanced only up to the gates, because balancing the gated subtrees against each other put delay buffers above the gates, which run whenever the root gate is open. A gate behind a unit gate therefore takes the unit gate's output through a buffer of its own rather than from a leaf of the unit's tree, and a unit gate whose registers would still arrive late takes its clock from an earlier net of the root gate's tree.

Power
-----

Power is measured at the slow corner on the routed netlist with extracted parasitics and the activity of three testbench runs. Idle is the lanes sending idle words with no triggers: its standard-cell power must be at most 15% of full load, with no memory enabled. Partial load is lane 0 streaming at the full-load occupancy, lanes 1 to 3 disabled through the ring and triggers at 250 kHz: its core power including the memories must be at most 40% of full load. Static IR drop must be at most 2% per rail at 1.25 times the heavier of full load and memory self-test, fed from the twelve core supply pads only, which is 1.6% at the heavier workload's own power. The memory self-test is the heavier one (Power measurement), so the sign-off's drop is taken at the self-test's activity.

Floorplan
---------

The core is square. Utilization is standard-cell and macro area over the core area less the monitor keep-out. With 0.975 mm2 of macros and 0.62 to 0.72 mm2 of cells after scan, 53% gives a core of 1,750 to 1,820 um, and with 80 um between core and pads, 180 um pads and a 70 um seal ring offset, a die of 2,410 to 2,480 um. The busiest edge (west, 20 pads of 80 um) then uses 1,600 um of about 1,910 um. The outline is fixed at RTL freeze from the placed scan netlist, self-test collars and hold cells included.

The outline comes from the placed scan netlist of run r24 on the frozen RTL (commit da8970a): 1.178 mm2 of standard cells and the macros' 0.975 mm2 give a core of 2,031 um at 53%. The core is 2,056.32 um and the die 2,857.68 um square. The cells are about 1.8 times the planned count, so the core and die are larger than the figures above. In run r65 the placed cells and macros fill 52.44% of the core less the keep-out (project check), and the routed ones 52.97% of the whole core (sign-off).

The data flows west to east. Coordinates are in um from the core's south-west corner, for a 1,750 um core.

.. list-table::
   :header-rows: 1

   * - Region
     - Place
     - Contents
   * - lane streets 0 to 3
     - x 0 to 840, street ``i`` at y ``20 + 385 i``, 190 um tall
     - ``lane_rx``, ``lane_fifo``, ``lane_decoder`` and ``frag_queue`` of lane ``i``
   * - queue banks
     - directly above street ``i``, R0, pins facing down into it
     - ``u_queue<i>_bank0`` at x 0, ``u_queue<i>_bank1`` at x 420
   * - center column
     - x 840 to 960, full height
     - aligner-bound buses, clock trunks
   * - merger
     - x 960 to 1,745, y 20 to 450
     - bank 0 MX (pins up), 190 um of merger logic, bank 1 R0 (pins down)
   * - aligner, encoder, output link
     - y 460 to 800
     - aligner west, encoder east, ``out_link`` next to the east pads
   * - frame buffer
     - x 1,050 to 1,735, y 810 to 1,030, R0
     - pins facing the encoder and ``out_link``
   * - north band
     - y 1,560 to 1,750, x 0 to 1,500
     - ring, configuration, counters, self-test sequencer
   * - monitor keep-out
     - x 1,500 to 1,750, y 1,500 to 1,750
     - no cells, and no shapes on Metal1 to Metal5 or their vias
   * - free core root
     - at the south edge, centered on the ``core_clk`` pad, twice as wide as tall
     - ``u_core_root_gate``, and above it a fence holding the registers on ``core_clk`` at half density

The macros block Metal1 to Metal4 and Metal5 runs horizontally, so signals cross a macro only east to west on Metal5, and every north-south path goes round a macro through the center column or a street's end. No macro is rotated by 90 degrees. The center column carries about 265 wires through y 300 to 450, about half its tracks.

Signals route on Metal1 to Metal5. The grid is a TopMetal1 (vertical) and TopMetal2 (horizontal) mesh of 4 um stripes with a core ring joined to the twelve core supply pads. The ring's VDD and VSS lines are 10 um wide and 5 um apart, because TopMetal2 needs 5 um of space beside a line wider than 5 um over a run of more than 50 um (the kit's rule TM2.bR). Standard-cell rails reach TopMetal1 by via stacks. Each memory's Metal4 supply pins are joined by short Metal5 stripes in two bands, one at the pin edge and one over the array supply, and the rest of the macro's Metal5 stays free for signals. The die carries a seal ring and fill.

Test
----

Full scan with twelve chains, each within one clock domain (nine on ``core_clk``, two on ``bunch_clk``, one on ``ring_clk``), so no lockup latches are needed. The chains take their inputs from ``lane0_data``, ``lane1_data`` and ``lane2_data`` and drive ``out_data`` through the test multiplexers of the output stage. Clock gates take ``scan_en`` on their test enable. The chains are stitched by location, so their lengths and the order of their flip-flops are those of the layout.

The enable of the output select gate drives only that gate, so a stuck-at fault on it would change no scan flip-flop's capture. A stuck-low enable stops the select, and every frame loses its rising-edge halves. The observation register ``select_enable_observed`` in ``out_link`` therefore captures the enable on each rising edge of ``bunch_clk``, with the bunch domain's asynchronous reset to 0, and has no load but the next scan flip-flop.

.. list-table:: Scan chains of run r65
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
   * - 0
     - ``core_clk``
     - 990
   * - 1 to 5, 7
     - ``core_clk``
     - 945 each
   * - 6
     - ``core_clk``
     - 947
   * - 8
     - ``core_clk``
     - 941
   * - 9
     - ``bunch_clk``
     - 1,165
   * - 10
     - ``bunch_clk``
     - 1,167
   * - 11
     - ``ring_clk``
     - 155

The chains hold 11,035 flip-flops, and the 105 spare flip-flops stand in none. In chain 10 the observation register is flip-flop 205, counted from the scan input ``lane2_data[2]`` as 1, and after one capture cycle it holds the enable of the cycle before and reaches ``out_data[10]`` after 962 more shift cycles. Chains 9 and 10 hold the output stage's falling-edge flip-flops at their start (positions 1 to 10 of chain 9 and 1 to 3 of chain 10), so that no bit is lost in shift, and every later flip-flop takes the rising edge.

The enable after the register's branch point (the gate, its output, the select delay's buffers and the output multiplexers' select inputs) is still not observed by scan, since in test mode the pins take the chains through the test multiplexers. A stuck-at-0 fault there loses the rising-edge half of every symbol, and it is covered by the functional pattern of the production test (Integration notes, Scan). The memory self-test is started and read through the ring. It runs March C- on the write port of every memory at 135 MHz, and then checks the frame buffer's read port on ``bunch_clk`` with an address-dependent pattern and its complement.

Memory clock lead
-----------------

At the slow corner with on-chip variation a queue bank's clock-to-output reaches 6.8 ns and the frame buffer's 7.0 ns, which leaves no room in 7.407 ns less 0.223 ns of uncertainty and the read register's setup time if the memory and its read registers are clocked at the same time. The merge banks read in about 5.5 ns and need no lead, so they take the least lead asked of them. Each memory's core clock therefore leads the clock of its read registers by design, at least 0.10 ns on the queue and merge banks and 0.25 ns on the frame buffer, early against late at the slow corner with on-chip variation. The lead is made by clocking the memory earlier, not by delaying the read registers, because the read registers' clock also times the logic behind them and core insertion stays under its limit. After the clock tree is built, the memory's clock pins (``A_CLK`` and ``A_BIST_CLK``) are driven by one buffer beside the memory's clock gate in place of the gate's own subtree, and the gate then takes its clock from an earlier net of the core tree, one buffer or two inverters at a time, while the lead grows and the net stays within the fanout limit of 8. The unit gates then move up the tree for clock insertion, which can take a read gate, and with it the read registers, earlier, so a second pass after those moves takes each memory whose lead fell under its aim further up the tree in the same way. Nets that the step skips, for the fanout limit or for an inverted clock, can make it large (merge bank 1 went from 0.276 to 1.130 ns at placement in run r65). The memory's input paths (address, data, enables and the self-test collar) pay for the lead from their margin, which timing repair after the tree sees, and their hold at the memory grows by it. In run r65 the leads are 0.248 to 0.468 ns on the queue banks, 0.440 and 0.960 ns on the merge banks and 0.498 ns on the frame buffer.

Spare cells
-----------

The layout carries spare cells for metal-only changes. Groups on a staggered grid over the core (lines 205.6 um apart, points 228.5 um along them), outside the monitor keep-out, the macros' halos and the fences, with a group added wherever a row would be farther than 135 um from every group, put a group within 150 um of every standard cell. Each group holds a two-input NAND and NOR gate, two inverters, a buffer, a 2:1 multiplexer, an AND-OR-invert and an OR-AND-invert gate (the kit has no non-inverting OR-AND), a scan flip-flop and the tie cells that hold their inputs, at most eight inputs on a tie cell. Every input, the flip-flop's clock and reset included, is tied low and every output is open. The distance rule sets the count: in run r65, 105 groups of 13 cells take 1.48% of the standard-cell area and the farthest standard cell lies 133.5 um from a group, where a grid of 75 groups (1%) would by its geometry leave cells up to about 175 um from a group. The cells are fixed and kept through repair and routing, and stand in no scan chain and no clock tree. The groups, their cells and places are listed in Spare cells, and the metal-only method in Engineering changes.

Metal revision
--------------

``CHIP_INFO[23:21]`` is the read-only field ``METAL_REV`` (Register map). It is 0 on a chip with base layers of its own, as this one, and each later change made in the metal layers alone on those base layers adds one. Such a change keeps every cell with its master and place, fill included, so the masks of the base layers are reused. It is made in wiring and in the spare cells, by the method of Engineering changes (Metal-only changes). A metal revision can change what the chains capture, as a capture into the ring shift register with ``read_address`` at ``CHIP_INFO`` takes ``METAL_REV`` into bits 23 to 21, so scan patterns and their expected values are chosen by ``METAL_REV``.

Internal interfaces
-------------------

The units meet at the interfaces below. A stream is valid and ready: a beat moves in a cycle in which both are high. A pulse is high for one cycle of its clock.

Lane FIFO word
~~~~~~~~~~~~~~

33 bits. Bit 32 set marks a control word: a fragment header (bits 31:24 are ``0xE5``) or the abort marker (bits 31:0 zero), which ``lane_rx`` writes when a fragment in reception is abandoned by a disable. Data words have bit 32 clear.

Trigger record
~~~~~~~~~~~~~~

24 bits from ``trigger_unit`` to ``aligner``: lane mask in bits 23:20, bunch ID in 19:8, trigger ID in 7:0.

Aligner to merger
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``stream_valid``, ``stream_ready``
     - 1
     - handshake
   * - ``stream_end``
     - 1
     - 0: a map beat; 1: the trigger's closing beat, which carries ``stream_info``
   * - ``stream_addr``
     - 8
     - region address, lane in bits 7:6
   * - ``stream_map``
     - 64
     - hit map
   * - ``stream_info``
     - 34
     - flags in bits 33:20, bunch ID in 19:8, trigger ID in 7:0

The merger takes a map beat only on even cycles of a fixed phase, so at most one every two cycles. The occupancy bit is looked up and set when the map is taken, and a clear bit skips the read. The bypass compares the merging map's address with the write of the previous cycle and then merges with that write's data in place of the read data. Each map in the pipeline keeps the bank that was the fill bank when it was taken.

The merger takes a closing beat only once the fill bank can be swapped, and stalls the aligner until then. The swap waits for an empty pipeline, a clear drain bank and the drain's END of the previous trigger, because the drain holds the information of one trigger only. The drain marks the read that clears the last occupancy bit and sends END after its map without looking at the bank again, so a swap after the last read cannot add words to the trigger being drained. The HEAD's region count is the number of occupied words at the swap.

These rules come from the merge pipeline model (Protocol models). Without the bypass, or with a swap that does not wait for the pipeline, the drain bank or the previous HEAD, the model finds a map merged into the wrong trigger or a lost frame.

Merger to frame encoder
~~~~~~~~~~~~~~~~~~~~~~~

A stream of ``HEAD`` (``info`` and the region count), then one beat per region in address order, then ``END``.

Configuration and events
~~~~~~~~~~~~~~~~~~~~~~~~

``ring_ctrl`` drives the configuration in each domain from shadow registers, and counts the units' event pulses.

.. list-table::
   :header-rows: 1

   * - Signal
     - Domain
     - Width
   * - ``cfg_lane_enable``
     - core and bunch (separate shadows)
     - 4
   * - ``cfg_tot_threshold``
     - core
     - 4
   * - ``cfg_timeout``
     - core
     - 12
   * - ``ev_frame``, ``ev_trigger``, ``ev_no_slot``, ``ev_frame_truncated``, ``ev_trigger_lost``
     - core
     - 1
   * - ``ev_missing``, ``ev_late``, ``ev_mismatched``, ``ev_unslotted``, ``ev_truncated``, ``ev_aborted``
     - core
     - 4, one per lane
   * - ``ev_lane_error``
     - bunch
     - 4
   * - ``ev_trigger_lost_bunch``, ``ev_out_aborted``
     - bunch
     - 1

Memory wrappers
~~~~~~~~~~~~~~~

Each wrapper holds its macro, the macro's clock gate, the read data register and the self-test collar. A read or write is requested in a cycle with ``en`` high; read data is valid two cycles later, from a register placed next to the macro's pins. The clock gate opens only in cycles with ``en`` high or while ``bist_mode`` is high.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Macro
     - Functional ports
   * - ``queue_bank``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - ``en``, ``we``, ``addr[8:0]``, ``wdata[31:0]``, ``rdata[31:0]``
   * - ``merge_bank``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - ``en``, ``we``, ``addr[7:0]``, ``wdata[63:0]``, ``rdata[63:0]``
   * - ``out_buffer_ram``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - write port on ``core_clk``: ``wr_en``, ``wr_addr[8:0]``, ``wr_data[31:0]``; read port on ``bunch_clk``: ``rd_en``, ``rd_addr[8:0]``, ``rd_data[31:0]``

Every wrapper also has ``clk`` (or ``wr_clk`` and ``rd_clk``), ``rst_n`` for the collar, ``scan_en``, and the self-test ports ``bist_mode``, ``bist_start``, ``bist_done`` and ``bist_fail`` in the core domain. ``out_buffer_ram`` also takes ``rd_rst_n``, the bunch-domain reset of its read-port checker. Each wrapper requests the core root gate through ``clock_request`` (``wr_clock_request`` in ``out_buffer_ram``), which is high in cycles with ``en`` high, while the self-test owns the macro, while a read is pending and in reset.

Pads
----

The chip has 65 pads: 43 signal pads, six core VDD, six core VSS, five IOVDD and five IOVSS. Pad instances are named ``u_pad_`` followed by the port name, with the bit index appended without brackets (``u_pad_lane0_data0``, ``u_pad_out_data11``), and supply pads ``u_pad_vdd_<side><n>``, ``u_pad_vss_<side><n>``, ``u_pad_iovdd_<side><n>`` and ``u_pad_iovss_<side><n>``.

.. list-table::
   :header-rows: 1

   * - Pads
     - Cell
   * - inputs
     - sg13g2_IOPadIn
   * - ``out_data[11:0]``, ``out_clk``
     - sg13g2_IOPadOut30mA
   * - ``ring_out``, ``status``
     - sg13g2_IOPadOut4mA
   * - core supply
     - sg13g2_IOPadVdd, sg13g2_IOPadVss
   * - I/O supply
     - sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss

The pads' supply pins are joined by global connections in the layout, not in the Verilog.

.. list-table:: Pad order (west and east from south to north, south and north from west to east)
   :header-rows: 1

   * - Edge
     - Pads
   * - West (20)
     - iovss_w0, lane0_data0 to 3, vdd_w0, lane1_data0 to 3, vss_w0, lane2_data0 to 3, iovdd_w0, lane3_data0 to 3
   * - East (19)
     - iovdd_e0, vss_e0, iovss_e0, out_data0 to 5, out_clk, out_data6 to 11, iovdd_e1, vdd_e0, iovss_e1
   * - South (11)
     - vdd_s0, vss_s0, ring_clk, rst_n, iovdd_s0, core_clk, iovss_s0, bunch_clk, trigger, vdd_s1, vss_s1
   * - North (15)
     - vdd_n0, vss_n0, ring_in, ring_sel, ring_out, iovdd_n0, scan_en, test_mode, iovss_n0, chip_id0 to 2, status, vdd_n1, vss_n1

The top ``gravina_pda`` holds the pads and ``u_core`` (``pda_core``). ``pda_core`` has the chip's signal ports, with the lanes as ``lane_data[15:0]`` (lane ``i`` in bits ``4i+3:4i``). The memory wrappers are instantiated in ``pda_core`` as ``u_queue<i>_bank<b>``, ``u_merge_bank0``, ``u_merge_bank1`` and ``u_out_buffer``, each with its macro as ``u_sram``. The double data rate output cells and their test multiplexers are inside ``out_link``. The scan chain inputs are the ``lane_data[11:0]`` pad outputs themselves (chain ``4i+j`` from ``lane<i>_data[j]``), joined by the layout flow.

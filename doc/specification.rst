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
     - frame buffer control, Gray pointers, publishes complete frames only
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

The merger takes at most one map beat every two cycles. It takes a closing beat only once the fill bank can be swapped, and stalls the aligner until then.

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

Every wrapper also has ``clk`` (or ``wr_clk`` and ``rd_clk``), ``rst_n`` for the collar, ``scan_en``, and the self-test ports ``bist_mode``, ``bist_start``, ``bist_done`` and ``bist_fail`` in the core domain.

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
     - sg13g2_IOPadOut16mA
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

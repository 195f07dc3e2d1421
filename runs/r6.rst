r6: first placement and global route of the RTL
================================================

The RTL as committed in 4b1696b (SLOTS 16) was synthesized, floorplanned, placed with its twelve scan chains and routed globally. The clock tree is not built yet, so all slacks below are on ideal clocks, at the slow corner for setup and the fast one for hold, in func mode. Wires are estimated from the placement or taken from the global routes.

Floorplan
---------

The core is sized from the synthesized area as floorplan.py derives it. The scan twins add their area difference, and 15% more is taken for placement repair, tie cells, the clock tree and hold buffers. Placement itself added 8.4% to the synthesized cells with their scan twins.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (mm2)
   * - standard cells after synthesis
     - 0.917
   * - scan twins of 10,692 flip-flops
     - 0.155
   * - repair, ties, clock tree and hold (15%)
     - 0.161
   * - standard cells counted for the floorplan
     - 1.233
   * - macros
     - 0.975
   * - monitor keep-out
     - 0.0625
   * - standard cells placed
     - 1.163

The square core for 53% is 2056.4 um, and the nearest side on the 30.24 um grid of sites and rows is 2056.32 um. The die is 2857.68 um square, with the core 400.32 um from the west and south edges (80 um to the pads, rounded up to the site and row grid). The floorplan check of the project passes every rule, with 51.3% utilization at placement.

The merge banks and the output buffer keep 30 um off the east edge of the core, where the output stage sits in fences 24 um wide beside its thirteen pads. The center column is 402 um wide.

Cells
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells after synthesis
     - of them buffers
     - Flip-flops
     - Cells after placement
     - of them buffers
   * - lane_rx (mean of 4)
     - 168
     - 14
     - 50
     - 220
     - 34
   * - lane_fifo (mean of 4)
     - 1,014
     - 374
     - 296
     - 1,394
     - 490
   * - lane_decoder (mean of 4)
     - 1,895
     - 313
     - 215
     - 2,178
     - 392
   * - frag_queue (mean of 4)
     - 1,436
     - 519
     - 325
     - 1,955
     - 725
   * - trigger_unit
     - 811
     - 294
     - 250
     - 1,093
     - 384
   * - aligner
     - 13,439
     - 3,685
     - 2,262
     - 16,483
     - 4,825
   * - merger
     - 5,494
     - 1,427
     - 1,257
     - 6,714
     - 2,046
   * - frame_encoder
     - 6,436
     - 1,353
     - 761
     - 7,283
     - 1,565
   * - out_buffer (control)
     - 514
     - 96
     - 148
     - 667
     - 199
   * - out_link
     - 2,011
     - 536
     - 406
     - 2,444
     - 686
   * - ring_ctrl
     - 2,500
     - 249
     - 597
     - 2,828
     - 555
   * - mbist and reset_ctrl
     - 210
     - 31
     - 65
     - 340
     - 158
   * - memory wrappers (11)
     - 5,062
     - 1,004
     - 1,406
     - 7,119
     - 1,630
   * - total
     - 54,533
     - 13,558
     - 10,696
     - 67,963
     - 18,617

The total after placement holds 8,373 tie cells (a kit flip-flop always has a reset pin, and each one without a reset gets its own tie) and 90 clock gates. Without buffers and ties the design has 40,973 cells, after synthesis and after placement alike, against the 28,000 of the plan. The aligner alone is a quarter of them.

Synthesized at other slot counts, the core (without the pads) gives:

.. list-table::
   :header-rows: 1

   * - SLOTS
     - Cells
     - without buffers
     - Flip-flops
   * - 12
     - 51,834
     - 39,100
     - 10,180
   * - 13
     - 52,758
     - 39,722
     - 10,309
   * - 14
     - 53,202
     - 40,185
     - 10,438
   * - 15
     - 54,206
     - 40,697
     - 10,567
   * - 16
     - 54,525
     - 41,156
     - 10,696

No slot count comes near 30,000; SLOTS 12 saves 2,700 cells.

Timing
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ns)
     - Setup WNS, placement (ns)
     - TNS, placement (ns)
     - Setup WNS, global route (ns)
     - TNS, global route (ns)
   * - core_clk
     - 8.695
     - -0.052
     - -0.184
     - -0.596
     - -3.734
   * - bunch_clk
     - 25
     - -4.351
     - -8.237
     - -3.668
     - -7.164
   * - ring_clk
     - 100
     - 44.670
     - 0
     - 45.113
     - 0
   * - out_clk
     - 25
     - -4.124
     - -49.478
     - -4.125
     - -49.495

On core_clk the eight failing endpoints at global route all lie on one path, from the lane FIFO's read pointer ``g_lane[1].u_lane_fifo/rd_binary`` through the FIFO's read multiplexer into ``g_lane[1].u_lane_decoder/records_left``. It runs through seventeen gates and seven buffers, two of the gates driving about 0.15 pF of wire each, and arrives at 8.66 ns against 8.06 ns required. The path is in the RTL: the decoder decodes the header fields straight from the FIFO's read multiplexer. Registering the FIFO's read data, or the record count, would remove it.

Both failing bunch_clk endpoints are scan data inputs of the output stage's falling-edge flip-flops, which start the two bunch chains (``lane2_data[1]`` to ``u_ddr_6/fall_q``, ``lane2_data[2]`` to ``u_ddr_10/fall_q``). In func mode ``scan_en`` is held low, so these paths are false, but the constraints time them against the lanes' 13 ns input delay. The out_clk figures are the double data rate outputs, whose budget counts from the forwarded clock; the lag window below judges them.

Hold reads -0.28 ns on core_clk before the clock tree and hold repair, which are the next stage's.

Lag window
----------

The project's lag window check on this placement, with placement parasitics, gives an estimate of the lag of ``out_data`` behind ``out_clk`` at the pads' core pins:

.. list-table::
   :header-rows: 1

   * - Corner
     - Rising edge (ns)
     - Falling edge (ns)
     - Bound (ns)
     - Result
   * - fast
     - 1.72 to 1.89
     - 2.35 to 2.51
     - at least 2.76
     - fails
   * - slow
     - 4.23 to 4.56
     - 5.20 to 5.49
     - at most 5.82
     - passes

The thirteen bits agree within 0.05 ns, so the fences work. The window itself is not met. The select delay of four ``dlygate4sd3`` cells delays the falling edge about 0.65 ns (fast) and 0.95 ns (slow) more than the rising one, so the lag spans a ratio of 3.2 from the fast rising to the slow falling edge, where the bounds allow 2.11. The select delay in ``out_link`` has to be balanced between its edges before its length is set.

Congestion
----------

Global route ends with 3 gcell edges over their adjusted capacity, by one track each, all with free tracks left, and uses 13.3% of the tracks on Metal2 to Metal5 (15.1% on Metal2, 15.9% on Metal4). The tightest area is at (1253, 1570) um, at 92% of what detailed routing can fill, where the lanes' buses meet the aligner at the north end of the center column. The congestion map shows the center column, between the streets of lanes 1 and 3, as the busiest part. The lane streets, the merger and the north band stay at about half of their capacity or less, and vertical lines of blocked tracks mark the rails' via stacks under each TopMetal1 stripe.

Units
-----

The regions seed the placement and do not hold it. The lanes, the merger and the encoder stay near or partly in their regions, while the aligner, at twice its planned size, fills the free area north of the output buffer, and the ring and self-test units sit between it and the north band:

.. list-table::
   :header-rows: 1

   * - Region
     - Registers inside
   * - lane0 to lane3
     - 29%, 46%, 46%, 0%
   * - merger
     - 45%
   * - aligner
     - 8%
   * - encoder
     - 27%
   * - out_link
     - 16%
   * - north
     - 18%

Checks and run time
-------------------

The placement checks pass (no unmatched constraint, no exception lost, no unconstrained endpoint, legal placement, every supply pin on its net and both supply grids whole), the equivalence check of the placed netlist with the RTL passes (EQUIVALENT, 7 s), and the early sign-off run passes its four checks. From an empty build area, synthesis, floorplan and placement took 30 s on eight threads, the placement checks 1 s and the equivalence check 6 s.

Open
----

* The lag window fails at the fast corner (RTL, ``out_link``).
* core_clk misses by 0.596 ns at global route, past the 0.43 ns allowed, on one RTL path in ``lane_decoder``.
* The scan data paths from the lane pads into the falling-edge output flip-flops fail in func mode (constraints).
* The design has twice the planned cells, and the aligner does not fit its region.
* Clock tree, hold repair, detailed routing and the GDS are not run yet, so no DRC count is given.

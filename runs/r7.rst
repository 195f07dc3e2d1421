r7: placement density
=====================

Run r6 placed at a target density of 0.50 and missed core_clk by 0.596 ns at global route, on one path of lane 1. Its decoder and FIFO read multiplexer had been placed apart, and two gates of the path drove about 0.15 pF of wire each. Placing again at 0.45 and at 0.58, with everything else as in r6, gave core_clk 1.20 ns of slack in both, at placement and at global route. Run r7 keeps 0.58, which left the fewest overflowing edges.

.. image:: r7_place.png

.. list-table::
   :header-rows: 1

   * - Figure
     - r6 (0.50)
     - r7 (0.58)
   * - core_clk WNS, placement (ns)
     - -0.052
     - 1.201
   * - core_clk WNS, global route (ns)
     - -0.596
     - 1.202
   * - core_clk TNS, global route (ns)
     - -3.734
     - 0
   * - bunch_clk WNS, global route (ns)
     - -3.668
     - -3.772
   * - ring_clk WNS, global route (ns)
     - 45.113
     - 45.015
   * - hold WNS, core_clk, ideal clocks (ns)
     - -0.283
     - -0.285
   * - overflowing gcell edges
     - 3
     - 2
   * - tracks used, Metal2 to Metal5
     - 13.3%
     - 12.5%
   * - standard cells placed (mm2)
     - 1.163
     - 1.159
   * - utilization at placement
     - 51.3%
     - 51.2%
   * - lag, fast corner (ns)
     - 1.72 to 2.51
     - 1.78 to 2.74
   * - lag, slow corner (ns)
     - 4.23 to 5.49
     - 4.36 to 5.86

The worst core_clk paths of r7 are the output buffer's read data into ``write_read_data``, with 1.2 ns to spare. The lane path of r6 is met here, but it has little margin against a poor placement: seventeen gates and seven buffers from ``rd_binary`` through the FIFO's read multiplexer and the header decode into ``records_left``. The bunch_clk misses are the scan paths of r6, and the tightest routing area is again the north end of the center column, at 91%.

The lag estimates move with the placement of the unbuffered clock nets, by 0.37 ns at the slow corner between r6 and r7, so the slow bound is missed by 0.04 ns here and met in r6. Both runs miss the fast bound. The estimate is taken before the clock tree and will change with it.

The placement checks, the project's floorplan check and the equivalence check pass as in r6. The cells after placement are 67,754, of them 18,408 buffers and inverters.

r9: clock tree, routing and the first sign-off of the layout
============================================================

Run r9 took the placement of the RTL of 37ce303 through the clock tree, global and detailed routing, fill cells and the GDS, with the select delay made of eight sg13g2_inv_16 stages placed about 1.4 mm apart. It was the first layout judged by the sign-off timing and layout groups.

Clock tree
----------

The tree builder's default spacing of root buffers (about 150 um here) gave a deep tree, with 13 levels of buffers of fanout one or two before the unit clock gates and up to 17 after them. A spacing of 500 um and clusters of 8 sinks within 100 um brought the latest insertion under the limit. The figures below are the project's clock insertion check on the tree with placement parasitics.

.. list-table::
   :header-rows: 1

   * - Clock
     - 150 um, 60 um clusters (ns)
     - 500 um, 100 um clusters (ns)
   * - core_clk
     - 4.485
     - 3.378
   * - bunch_clk
     - 3.530
     - 3.103
   * - ring_clk
     - 3.087
     - 2.467

The select delay and out_clk's multiplexer take the clock from the pad through one buffer of their own, ahead of the tree. Tapped from two different leaves, the early and late arrivals of ten levels of the tree entered the lag, and its spread within one edge reached 1.0 ns at the fast corner.

Global route
------------

With layer adjustments of 0.5 on Metal2 and 0.3 above, 26 tracks on 24 gcell edges overflowed, most of them at the east edge of the queue banks (x 1231 to 1245 um). Adjustments of 0.35, 0.2, 0.15 and 0.15 left one edge. Repair at global route then left core_clk with 1.10 ns of setup slack and 0.10 ns of hold slack at the fast corner. Detailed routing ended with no violation in 5 s, and antenna repair added one diode.

Sign-off
--------

``signoff run --only timing,layout`` passed placement, macros, grid, antenna, power, ir, electrical, parasitics, clocks, constrained and sdc, and failed three checks::

    fail output_hold/func/fast_1p32V_m40C: -1.6999 ns (at least 0), bunch_clk to out_data[0]
    fail setup/shift/slow_1p08V_125C: -0.50231 ns (at least 0), rst_n to u_core/g_lane[1].u_lane_fifo/entries[6][23]$_DFFE_PP_/D
    fail top_layer: 43 nets above Metal5: bunch_clk on TopMetal2 at 1808.000 105.000 um, ...
    fail paths: 1 of 28 exceptions match no path in any mode: set_false_path at constraints/gravina_pda.sdc:120

The output hold miss is the lag. The sign-off extraction gives Metal2 and Metal3 about 0.84 ohm/um on these nets, against the 2.1 to 2.5 ohm/um that placement and global-route estimates take, so the eight stages gave 0.96 ns at the fast corner where 2.5 ns had been estimated. The rst_n misses are test-mode paths, where rst_n drives the resets directly and was bounded by one core period. The top-layer nets are the ports' nets between each pad and its bond pad on TopMetal2. The unmatched exception was a false path to out_clk's multiplexer inputs, which the timer takes for no endpoint.

The metal fill of the kit's filler.py without Activ left the density deck with MnFil.h misses in 10 to 14 windows of 800 um on each of Metal1 to Metal5, and AFil.g and GFil.g globally.

Fixes
-----

The select delay became sixteen sg13g2_buf_16 stages (r10), the test-mode bound of rst_n one bunch period, and the unmatched exception was removed.

Power
-----

The first power measurements were taken on two layouts of this flow, with the access energy of the memories counted at their clock edges. On the global-route database of the layout run of 06:33 UTC on 23 December 2026 (SHA-1 ``431d6061``, 72,632 instances including the pads and the clock tree), with parasitics estimated from the global route, idle took 18.9% and partial load 59.2% of full load, and the self-test was the heavier workload. On that database the analysis's own weighting of the memories' access energy by the enables' duty cycles gave 0.2 mW at full load, where the accesses counted at the clock edges take 3.5 mW.

The routed database of the layout run of 07:01 UTC (SHA-1 ``f22df3af``, 74,125 instances without fill and decoupling cells) was measured with the layout flow's own extraction at the slow corner, not yet with the sign-off command's parasitics. All four runs passed their own checks on that netlist.

.. table:: Power of the routed database of 07:01 UTC at the slow corner, mW

   ========  =====  ========  =====  =====  ======  ================
   Run       Cells  Memories   Core   Pads   Total  Memories enabled
   ========  =====  ========  =====  =====  ======  ================
   workload  19.18      3.62  22.80  55.00   77.79  11
   idle       3.77      0.02   3.79  73.00   76.79  0
   partial   12.64      1.01  13.65  68.01   81.65  5
   bist       9.67     14.99  24.67  73.01   97.68  11
   bist_1    11.41     26.57  37.98  72.99  110.97  6
   ========  =====  ========  =====  =====  ======  ================

Idle took 19.7% of the full-load standard-cell power (3.77 over 19.18 mW) and partial load 59.9% of the full-load core power (13.65 over 22.80 mW), both missed. The self-test was the heavier workload, with 24.67 mW on average, 37.98 mW in its first fifth and 30.3 mW in its third, where the second memory group runs.

.. table:: Largest parts of the power of the same database, mW

   =====================================================  ========  ====  =======  =====
   Part                                                   workload  idle  partial   bist
   =====================================================  ========  ====  =======  =====
   clock tree                                                 7.46  2.06     5.48   4.43
   ``u_aligner``                                              4.50  0.01     4.45   0.01
   ``u_lane_decoder``, four lanes                             2.08  0.03     0.58   0.02
   ``u_merger``                                               1.35  0.01     0.36   1.59
   queue banks, eight, memories included                      1.28  0.06     0.41  12.27
   merge banks and frame buffer, memories included            2.50  0.04     0.71   4.63
   cells without a unit name (logic and repair buffers)       1.34  0.26     0.42   0.89
   ``u_out_link``                                             0.63  0.58     0.60   0.53
   ``u_lane_rx``, four lanes                                  0.29  0.35     0.09   0.01
   =====================================================  ========  ====  =======  =====

The clock tree took over half of the idle standard-cell power. The aligner's clock gate was open in every cycle at full load and at partial load, because an outstanding trigger kept it open, and the aligner took 4.4 mW of the 13.6 mW of partial load. Each lane's decoder was clocked in about 90% of the cycles while its lane streamed. During the self-test the merger took 1.6 mW with the core data path in soft reset. The units' register banks then got clock gates of their own (record of runs r13 and r14, section Power).

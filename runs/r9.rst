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

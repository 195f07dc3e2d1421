r2: the select delay of the output stage
=========================================

In run r1 the lag of ``out_data`` behind ``out_clk`` at the fast corner came out at -0.16 ns, against at least 2.76 ns. The synthesized netlist held the four ``sg13g2_dlygate4sd3_1`` cells of ``u_out_link/u_select_delay``, but the placed one held none.

The flow's floorplan step removes the buffers of synthesis before repair, and a delay cell counts as a buffer there::

   [INFO RSZ-0026] Removed 4518 buffers.

keep.tcl now marks every cell that the RTL places by hand (clock gates, the output multiplexers and the delay cells) as dont-touch before that step, so that neither buffer removal nor repair changes them.

.. list-table::
   :header-rows: 1

   * - Run
     - Delay cells placed
     - Lag, fast corner (ns)
     - Lag, slow corner (ns)
   * - r1
     - 0
     - -0.16
     - not run
   * - r2
     - 4
     - 1.38 to 2.33
     - 3.37 to 5.05

Both figures are estimates at placement, with placement parasitics and ideal clocks. The fast corner still misses its bound, which run r6 reports to the RTL.

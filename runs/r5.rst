r5: crossing bounds lost at the scan swap
=========================================

The scan swap replaces each flip-flop by a new instance of its scan twin, because the twin has more pins than the flip-flop. The timer then drops every exception whose ``-from`` list named only replaced instances, and the flow writes its constraints without them::

   [WARNING STA-3294] set_max_delay -from {...} -to {clock core_clk} is dropped: instance
   u_core/u_trigger_unit/u_trigger_fifo/wr_gray[3]$_DFF_PN0_ is gone, and -from names nothing else.

Seven exceptions were lost this way, among them the bounds on the lane FIFO and trigger FIFO crossings and on the ring update toggle. The placement was timed without them, and the placement checks did not see it, because they read the project's SDC afresh.

scan_swap.tcl now reads the constraints again once the twins are in, and the placement checks compare the exceptions of the flow's constraints with those of the project's SDC read onto the placed netlist.

After the fix both 1_synth.sdc and 3_place.sdc hold 17 exceptions, as many as the project's SDC gives on the placed netlist, and the floorplan log still shows the seven warnings of the swap, which the second read repairs.

With this the four placement checks and the equivalence check passed for the first time.

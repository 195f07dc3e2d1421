Placed timing by mode
=====================

The placed database of the CI flow at commit 37f5612 was timed in each of the four modes, with placement parasitics and ideal clocks, setup at the slow corner and hold at the fast one (flow/report_timing.tcl with SIGNOFF_MODE set). Hold is before any repair.

.. list-table::
   :header-rows: 1

   * - Mode
     - core_clk setup WNS (ns)
     - bunch_clk setup WNS (ns)
     - ring_clk setup WNS (ns)
     - out_clk setup WNS (ns)
     - hold WNS (ns)
   * - func
     - 1.095
     - 8.375
     - 44.990
     - -4.136
     - -0.283
   * - shift
     - 29.835
     - 4.034
     - 31.490
     - not created
     - -0.283
   * - capture
     - 1.095
     - 8.375
     - 44.990
     - not created
     - -0.283
   * - mbist
     - 1.095
     - 8.375
     - 44.990
     - -4.136
     - -0.283

TNS is zero on every clock but out_clk (-49.607 ns over its twelve outputs). The out_clk figure is the output data timed against the forwarded clock while both clocks are still ideal: the select path of the output multiplexers then carries no tree latency and the forwarded clock none either, so it says nothing about the window. The lag window script measures that window after the clock tree. Hold is repaired after the clock tree with a margin.

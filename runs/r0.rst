r0: unit regions in the placer
==============================

Before the RTL landed, the flow was brought up on a scratch netlist of 29,117 cells with the real pads, memories and hierarchy names. The unit regions of the floorplan were first given to the placer as regions of type SUGGESTED, which DEF calls a guide.

The placer treated them as fences. A region's members stayed inside its box, and every other cell was kept out of it. Synthesis names only registers and hand-placed cells by their unit, so the gates of a unit were shut out of its own region, and the wire length rose more than sixfold.

.. list-table::
   :header-rows: 1

   * - Regions
     - HPWL (m)
     - Placed cell area reported (mm2)
   * - as placer regions
     - 13.2
     - 0.37 (the rest counted in the regions)
   * - none
     - 2.2
     - 0.69

The regions are therefore no placer regions. They seed the first global placement instead (guides.tcl): each unit's registers start at random places in its region, the other cells are put between them by wire length, and the later placements start from that result and may move any cell anywhere. Fences are kept for the output stage alone (run r6).

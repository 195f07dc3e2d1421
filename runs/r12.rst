r12: the layout handed to sign-off
==================================

Run r12 is the RTL of 37ce303 with the select delay of 3a23e5e, through the flow of 46ecf0e to a routed, filled and sealed GDS. The select delay's last stage stands beside out_clk's stage, so that both halves of the bits get the select alike, and repair keeps a 20% margin from the slew limit. The whole flow from synthesis to the merged GDS took under two minutes, and the seal ring and metal fill another six.

Layout
------

.. image:: r12_route.png

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells placed, fill excluded
     - 72,985
   * - standard cells (mm2)
     - 1.236
   * - utilization of the core, keep-out excluded
     - 52.3%
   * - global route overflow
     - 1 track on 1 gcell edge
   * - router violations after detailed routing
     - 0
   * - antenna violations, diodes added
     - 0, 3 at global route
   * - wire length (m)
     - 3.68
   * - clock buffers, hold buffers (tree, global route)
     - 751, 2,049 and 126
   * - run time, floorplan to final report (s)
     - 45

Timing
------

Sign-off's timing group, extracted parasitics, 5% derates, slack in ns. The fast corner is 1.32 V and -40 C, the slow one 1.08 V and 125 C.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - func
     - 0.057
     - 0.140
     - 2.996
     - -0.030
   * - shift
     - 2.038
     - 0.140
     - 5.988
     - 0.070
   * - capture
     - 1.103
     - 0.140
     - 5.709
     - 0.070
   * - mbist
     - 0.057
     - 0.140
     - 2.996
     - -0.030

The setup slack of 0.057 ns in func and mbist is the output budget of out_data[5]. Register to register, core_clk keeps 1.10 ns of setup at the slow corner. The hold miss is the output budget at the fast corner, on 12 of the 13 output endpoints::

    fail output_hold/func/fast_1p32V_m40C: -0.030329 ns (at least 0), bunch_clk to out_data[6]; 12 of 13 endpoints miss, by 0.3014 ns in all

The bits now lag within 0.02 ns of each other. With the lag's ratio of 1.92 between the slow and the fast corner, the output setup at the slow corner and the output hold at the fast one cannot both be met by changing the select delay's length (see r10).

Project checks
--------------

``make checks`` with sign-off's parasitics (CHECK_SIGNOFF_DIR=build/signoff/layout) passed five checks and failed one.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan
     - pass, 0 rules failed
   * - utilization
     - pass, 51.7% at placement
   * - clock insertion, slow corner
     - pass: core_clk 2.891 ns, bunch_clk 2.590 ns, ring_clk 2.530 ns at the latest
   * - lag window, fast corner
     - fail: 2.706 ns at least, against 2.76
   * - lag window, slow corner
     - pass: 5.065 ns at most, against 5.82
   * - reset
     - pass, 8 seeds
   * - scan shift, routed netlist
     - pass: 12 chains, 10,900 flip-flops

What stays unchecked
--------------------

The metal fill is the kit's filler.py without its Activ and poly step, which had not ended on this die in half an hour. The density deck run on r9's GDS failed AFil.g and GFil.g globally and MnFil.h in 10 to 14 windows on each of Metal1 to Metal5, and r12's fill is made the same way. The synthesized netlist is that of the RTL as committed in 37ce303 with the select delay of 3a23e5e. RTL changes committed after it, such as 2407631, are not in this layout.

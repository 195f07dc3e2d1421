r10 and r11: the select delay against the sign-off extraction
==============================================================

Runs r10 and r11 kept the flow of r9 and changed only the select delay. Each was routed and judged by ``signoff run --only timing,layout``, whose extraction is the reference for the lag.

Stage cells
-----------

Placement and global-route estimates take Metal2 and Metal3 at 2.1 to 2.5 ohm/um, and the kit's extraction at about 0.84 ohm/um, so every layout was measured again after routing. The router's own extraction gave 20 to 30% less delay on these wires than sign-off's, and served only to compare layouts.

A chain of 24 sg13g2_inv_16 spread its early and late lag by 0.8 ns at the slow corner, because an inverter's input capacitance spans 0.035 to 0.056 pF between early and late timing. A buffer's spans 0.017 to 0.020 pF, and sixteen sg13g2_buf_16 stages spread by 0.3 ns. The ratio of slow to fast lag was 1.90 with the buffers in r10, and 2.12 with the inverters.

The falling edge
----------------

The lag window of the project check holds the lag between equal edges of out_clk and the data. Sign-off's setup check of the output budget launches the data on the falling edge of bunch_clk and captures it on the next rising edge of out_clk, and both pass the bunch_clk pad, whose falling delay is 1.12 ns at the slow corner against 0.26 ns rising::

    12.5000   clock bunch_clk (fall edge)
     1.1183   13.6183 v u_pad_bunch_clk/p2c (sg13g2_IOPadIn)
    ...
    25.0000   clock out_clk (rise edge)
     0.2621   25.2621 ^ u_pad_bunch_clk/p2c (sg13g2_IOPadIn)
    -1.5964   slack (VIOLATED)

The output hold check at the fast corner needs a lag of at least 2.70 ns at the pads' core pins, close to the window's 2.76 ns, but the setup check at the slow corner allows at most 5.19 ns there, not 5.82. The slow to fast ratio of the lag may therefore be 1.92 at most, against the 2.11 that the window allows.

.. list-table::
   :header-rows: 1

   * - Figure
     - r10 (16 stages)
     - r11 (12 stages)
   * - lag, fast corner, sign-off extraction (ns)
     - 3.52
     - 2.71
   * - lag, slow corner, sign-off extraction (ns)
     - 6.70
     - 5.23
   * - output hold slack, fast corner (ns)
     - 0.79
     - 0.014
   * - output setup slack, slow corner (ns)
     - -1.596
     - -0.043
   * - worst hold slack, all modes (ns)
     - 0.066
     - 0.014
   * - max slew misses
     - 0
     - 2 pins, 2.593 ns against 2.507

In r11 the bits north of out_clk lagged those south of it by 0.04 ns at the fast corner and 0.08 ns at the slow one, because the last stage stood at the south end and fed the northern select buffer over 765 um of wire. The worst hold was on out_data[0] and the worst setup on out_data[11].

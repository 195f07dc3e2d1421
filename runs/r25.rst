r25 to r31: a select delay with a steady via count, and clock gates behind gates
=================================================================================

Run r24 missed three timing items by little: output hold at the fast corner (-0.0018 ns on ``out_data[5]``), the lag window at fast (2.394 ns on the falling edge against 2.42 ns) and the clock insertion of ``core_clk`` (3.791 ns against 3.5 ns).

The lag and the via count
-------------------------

The select delay's long wires had the same lengths in every run (about 1,020 um on Metal2 and 1,100 um on Metal3 each), but sign-off's extraction gave them 1,252 to 1,578 ohm in r24, where the flow's own extraction gave 962 to 1,049 ohm. Sign-off's parasitics step sets every cut of Via1 to Via4 to 20 ohm, and the router gave these wires 16 to 32 vias each, jogging round the pin access of the cells below them. Wire alone was about 935 ohm a net; the vias added 320 to 640 ohm, and their count changed from run to run. That was the spread of the lag between runs r16 to r24.

On Metal4 and Metal5, above the cells' pin access, the same wires took 8 to 18 vias each (run r25). Their resistance fell by about 2,000 ohm over the falling path, so the lag fell by 0.26 ns, and two more long stages went ahead of the falling tap (RTL commit cbedaa1: 15 buffers, tap at the twelfth; run r26). The length of the stages' east-west wires (``SELECT_DELAY_OFFSET``) then set the lag within the window. Over runs r26, r27, r29 and r30 the falling lag at fast followed 2.50 ns + 2.8 ps per um of offset beyond 1,061 um, with about 0.07 ns of scatter between runs, and 1,070 um centres it in the window of 2.42 to 2.61 ns that the chain's ratio of 1.92 leaves.

.. list-table:: select delay, least lag at fast and largest at slow on the falling edge (project script, sign-off's parasitics)
   :header-rows: 1

   * - Run
     - Layers, stages, offset
     - Fast (at least 2.42 ns)
     - Slow (at most 5.01 ns)
   * - r24
     - Metal2 and Metal3, 13, 1,095 um
     - 2.394
     - 4.516
   * - r25
     - Metal4 and Metal5, 13, 1,095 um
     - 2.126
     - 4.097
   * - r26
     - Metal4 and Metal5, 15, 1,095 um
     - 2.580
     - 4.949
   * - r27
     - Metal4 and Metal5, 15, 1,035 um
     - 2.439
     - 4.716
   * - r29
     - Metal4 and Metal5, 15, 1,065 um
     - 2.564
     - 4.944
   * - r30
     - Metal4 and Metal5, 15, 1,050 um
     - 2.411
     - 4.680
   * - r31
     - Metal4 and Metal5, 15, 1,070 um
     - 2.543
     - 4.877

The rising edge has the wider window. In r25 it was short at fast too (2.605 ns on ``out_data[5]`` against 2.80 ns); in r31 its lag is 3.003 ns at least at fast and 5.772 ns at most at slow (limit 6.38 ns).

Run r27 also broke sign-off's capacitance limit on two queue read registers (``u_queue1_bank0/rdata[27]``, 358.7 fF against 300 fF at slow), whose nets extraction read about 20% over the placement estimate. Placement repair now keeps 30% from the capacitance limit as it already did from the slew limit.

Gates behind gates
------------------

In r24 the registers behind three gates (root gate, unit gate and a gate of the unit) arrived 0.72 ns after those behind two on average (3.43 against 2.71 ns), and 3,181 of them were over 3.4 ns. A gate behind a unit gate sat at a leaf of the unit's tree, which the tree builder had balanced with the unit's own registers, and built its own subtree below: the merger's ``u_fill_gate`` was reached through six levels from ``u_clock_gate`` 45 um away.

Three attempts followed:

* Run r28: each gate behind a unit gate takes the unit gate's output through a buffer of its own beside the unit gate (21 unit gates, 95 gates, 28 buffers). ``core_clk`` read 3.503 ns at the latest (mean 3.122 ns), now at the aligner's ``u_entry_gate`` with 1,344 registers. Its first trial named the buffer and its net alike, and sign-off's parasitics check then found 28 nets without parasitics.
* Run r29 also moved each clock gate to the middle of its loads before the tree was built. The root gate's tree grew one level, and ``core_clk`` read 3.551 ns. The move was dropped.
* Run r30: a unit gate whose registers still arrive after ``INSERTION_AIM`` (2.6 ns on the rising edge at placement) takes its clock from an earlier net of the root gate's tree, one buffer or two inverters at a time, while that helps. In r31 the aligner's and the merger's unit gates moved up (2.849 to 2.488 ns and 2.642 to 2.406 ns at placement).

The insertion script counts both edges, and the clock pad's output falls about 0.8 ns after it rises at the slow corner (0.92 against 0.13 ns in r29), so every latest figure below is a falling edge, 0.7 ns after the rising one.

.. list-table:: clock insertion at slow, latest register clock pin (project script, sign-off's parasitics, limit 3.5 ns)
   :header-rows: 1

   * - Run
     - ``core_clk``
     - ``bunch_clk``
     - ``ring_clk``
   * - r24
     - 3.791 (mean 3.220)
     - 3.136
     - 2.753
   * - r28
     - 3.503 (mean 3.122)
     - 3.193
     - 2.746
   * - r29
     - 3.551 (mean 3.159)
     - 3.303
     - 2.522
   * - r30
     - 3.321 (mean 2.920)
     - 3.361
     - 2.714
   * - r31
     - 3.362 (mean 2.939)
     - 3.335
     - 3.036

Run r31
-------

Run r31 is the layout of RTL commit cbedaa1 through the flow of commit 3b87e18, from a clean build; runs r25 to r30 were trials of the same changes in scratch work trees. The whole sign-off of r31 (``--record``) ends in ``SIGNOFF OPEN`` with 28 checks passing and only routing's layer limit at the bond pads open (runs/signoff_excerpt.rst). Output hold at fast is +0.139 ns and output setup at slow +0.165 ns, register setup +1.059 ns and hold +0.079 ns. ``make checks`` on its parasitics passes all six checks: floorplan, utilization (51.9% at placement), clock insertion (``core_clk`` 3.362 ns at ``g_lane[1].u_frag_queue/buffer_end[0]``, ``bunch_clk`` 3.335 ns, ``ring_clk`` 3.036 ns), lag window, reset check and scan shift (12 chains, 11,022 flip-flops).

``make power`` on r31 gives idle 17.3% of full load (1.441 over 8.332 mW, missed) and partial load 38.7% (4.621 over 11.947 mW, met). Its full report stands in the Power document, section Figures. Against r24, idle rose by 0.058 mW. The output link took 0.030 mW more, because the two added stages of the select delay toggle at 40 MHz with the forwarded clock, and the clock trees 0.010 mW more. The rest of the idle power is as in r24 and runs in the bunch domain.

.. list-table:: idle run, mW at the slow corner (``make power``, sign-off's parasitics)
   :header-rows: 1

   * - Part
     - r24
     - r31
   * - standard cells
     - 1.383
     - 1.441
   * - clock trees
     - 0.447
     - 0.457
   * - ``u_out_link``
     - 0.297
     - 0.327
   * - cells without a unit name
     - 0.184
     - 0.196
   * - ``u_lane_rx``, four lanes
     - 0.136
     - 0.139
   * - ``u_lane_fifo``, four lanes
     - 0.093
     - 0.094
   * - idle over full-load cells
     - 16.7%
     - 17.3%

Not checked here: the rising lag at slow and fast in runs r27 to r30 (only the failing edge's figure was kept), and the kit's extra DRC rules, as in every whole run.

r15 and r16: output select with a falling-edge tap, and the core root gate
===========================================================================

Run r14 missed the output budget on both sides: setup -0.041 ns at the slow corner on ``out_data[10]`` and hold -0.013 ns at the fast corner. Reports of r14, taken by launching edge, showed where the window went:

.. list-table::
   :header-rows: 1

   * - Check, r14
     - Launched by the rising edge
     - Launched by the falling edge
   * - output setup, slow (ns)
     - 1.42
     - -0.04
   * - output hold, fast (ns)
     - -0.01
     - 0.31

The bunch clock's input pad falls 1.06 ns after the pin at the slow corner and rises after 0.27 ns, so a change that follows a falling edge has 0.86 ns less setup before the next rising ``out_clk`` edge. The output pads rise 0.40 ns later than they fall at the fast corner, so a bit that falls after a rising edge has less hold. Each edge therefore has a window of its own (specification, Budgets). The select now rises with the end of a 13-buffer chain and falls with its tenth stage through an AND gate, and the two paths that never reach the select are declared false. The lag window script checks that the tap leads the chain's end on both edges before it measures each edge.

Idle power in r14 was 39.4% of full load. The core clock tree took 1.37 mW and the lane FIFO entries 0.56 mW, whose write data followed every idle symbol. The RTL got a root gate for the core domain, write-data isolation in the FIFOs and a lane receiver that holds its shift register on idle words (review case L1).

Run r15 laid out both changes (RTL of commit 23b9581, flow of 1764a6e) and was judged by the whole sign-off with ``--record``. Its crossings failed on the lane receiver's new register, which takes a lane pin through its scan input like the shift register next to it; with the register listed, crossings pass (separate run). Clock insertion then failed: the placer had put the root gate in the middle of the die, the tree builder balanced it with the 94 flip-flops on the free root, and the gated tree's insertion stacked on the free tree's (core_clk 4.195 ns at the latest). Run r16 places the root gate at the core's edge beside the clock pad and feeds it from the pad's net after the tree is built.

.. list-table::
   :header-rows: 1

   * - Figure
     - r14
     - r15
     - r16
   * - output setup, slow (ns)
     - -0.041
     - 0.351
     - pass
   * - output hold, fast (ns)
     - -0.013
     - 0.132
     - pass
   * - register setup, slow (ns)
     - 1.09
     - 0.417
     - pass
   * - hold, fast (ns)
     - 0.051
     - 0.051
     - pass
   * - lag, fast, least (ns)
     - 2.719 (one window: 2.76)
     - 2.496 falling (2.42)
     - 2.447 falling (2.42)
   * - lag, slow, largest (ns)
     - 5.150 (one window: 5.82)
     - 4.641 falling (5.01)
     - 4.592 falling (5.01)
   * - core_clk insertion, slow (ns)
     - 3.114
     - 4.195
     - 3.305
   * - idle cells over full-load cells
     - 39.4%
     - 17.6%
     -
   * - partial core over full-load core
     - 41.9%
     - 44.3%
     -

Run r16t is the layout flow of the root-gate placement in a separate build, judged by sign-off's timing group alone (every slack item passes) and by the project's timing scripts on sign-off's parasitics. The whole sign-off of r15 passed lock, design, size, bench, coverage, mutants (27 of 30, control 17 of 20), structure, placement, equiv, rtl, gatesim, antenna, grid, parasitics, electrical, slack, corners, power, clocks, constrained, exceptions, sdc, macros, ir (0.108% on VDD at the self-test) and LVS (594,557 instances, 73,312 nets, 47 ports). DRC kept the eight fill density rules of r14, as r15 still had the kit's metal fill alone.

Run r16 is the layout of commit 45f5cd9 (root gate beside the pad) with the own fill of the next commit, judged by the whole sign-off with ``--record``. Every check passes but two: routing's ``top_layer`` (the 43 pad-to-bond-pad nets on TopMetal2, open) and drc, whose only failing item is the pending row of the eight density rules, which now pass and whose row goes. LVS passes, IR drop is 0.108% on VDD. ``make checks`` on r16 with sign-off's parasitics: floorplan, utilization (51.7% at placement), clock insertion (core_clk 3.305 ns, bunch_clk 2.848 ns, ring_clk 2.196 ns), lag window (2.447 ns at fast, 4.592 ns at slow, both on the falling edge), reset check and scan shift (12 chains, 11,022 flip-flops) pass.

Power
-----

The root gate, the FIFOs' write-data isolation and the quieter lane receiver are the first attempt at the idle target. ``make power`` on r15's routed database with sign-off's extracted parasitics at the slow corner gave the figures below, and all runs passed their own checks.

.. table:: Power of r15 at the slow corner, mW

   ========  =====  ========  ======  ================
   Run       Cells  Memories    Core  Memories enabled
   ========  =====  ========  ======  ================
   workload  9.730     3.615  13.345  11
   idle      1.709     0.015   1.723  0
   partial   4.908     1.008   5.916  5
   bist      7.486    14.994  22.480  11
   bist_1    9.377    26.569  35.946  6
   ========  =====  ========  ======  ================

.. list-table::
   :header-rows: 1

   * - Target
     - r15
     - r16
   * - idle cells at most 15% of full-load cells
     - 17.6% (1.709 over 9.730 mW): missed
     - 18.0% (1.679 over 9.322 mW): missed
   * - partial-load core at most 40% of full-load core
     - 44.3% (5.916 over 13.345 mW): missed
     - 42.6% (5.505 over 12.937 mW): missed
   * - heavier workload for the IR drop
     - the self-test (22.5 mW, 35.9 mW in its first fifth, against 13.3 mW)
     - not recorded

At idle the root gate stays closed. In r15 the clock trees take 0.813 mW, the output link 0.293 mW (the select chain's 13 strong buffers toggle at 40 MHz while idle symbols are sent), the lane receivers 0.137 mW and the lane FIFOs' synchronizers 0.091 mW. The 94 flip-flops on the free core root are spread over the die, so the free tree still reaches every street.

At partial load the root gate is open in 88% of the core cycles, because an outstanding trigger keeps the aligner requesting the clock. Partial load therefore gained nothing from the gate and paid for it and for the request logic, with 44.3% against 41.9% in r14. Run r16, the same RTL with the root gate beside the core clock pad, gave 9.322 mW of cells and 12.937 mW of core at full load, 1.679 mW at idle and 5.505 mW of core at partial load. Reaching both targets needs the aligner to stop requesting the clock while it only waits for a fragment, and fewer flip-flops on the free core root (record of runs r17 to r24).

r13 and r14: the layout of the current RTL
==========================================

The RTL changed while r12 was judged: the units gained their own clock gates in twelve commits up to 2407631, and the bench was brought up to date with them. The full sign-off of r12 therefore failed gatesim and rtl on its older netlist (for example ``4307 of 10817 registers' next states differ from the RTL``). Runs r13 and r14 take the RTL as committed at e6b3132 through the same flow.

With the new clock gates the select delay's lag at the fast corner fell, and r13 (1050 um) missed output hold by 0.102 ns with 0.159 ns of output setup to spare. Run r14 moves the northern stages to 1095 um. The two slacks then add up to -0.054 ns, so no offset meets both.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - func
     - -0.041
     - 0.142
     - 2.960
     - -0.013
   * - shift
     - 1.219
     - 0.142
     - 6.205
     - 0.051
   * - capture
     - 1.092
     - 0.142
     - 5.681
     - 0.051
   * - mbist
     - -0.041
     - 0.142
     - 2.960
     - -0.013

Slacks in ns from sign-off's timing group. The two misses in func and mbist are the output budget: setup on out_data[10] alone, and hold on ten bits. Register to register, core_clk keeps 1.09 ns of setup at the slow corner, and hold is met by 0.051 ns at least.

.. list-table::
   :header-rows: 1

   * - Figure
     - r12
     - r14
   * - cells placed, fill excluded
     - 72,985
     - 72,932
   * - standard cells (mm2)
     - 1.236
     - 1.251
   * - mean clock arrival, core_clk, slow corner (ns)
     - 1.82
     - 2.06
   * - power of the workload (mW)
     - 75.9
     - 63.4
   * - router violations
     - 0
     - 0
   * - output setup, slow corner (ns)
     - 0.057
     - -0.041
   * - output hold, fast corner (ns)
     - -0.030
     - -0.013

Routing, antenna, grid, macros, placement, power, ir, electrical, clocks, constrained, exceptions and sdc pass in r14 as in r12. The decks were run on r12's GDS only, whose fill and flow r14 shares.

Project checks
--------------

``make checks`` on r14 with sign-off's parasitics (CHECK_SIGNOFF_DIR=build/signoff/head), the placement DEF written again after the first attempt found none:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan
     - pass, 0 rules failed
   * - utilization
     - pass, 51.7% at placement
   * - clock insertion, slow corner
     - pass: core_clk 3.114 ns (at u_queue0_bank0's A_CLK), bunch_clk 2.935 ns, ring_clk 2.293 ns at the latest
   * - lag window, fast corner
     - fail: 2.719 ns at least, against 2.76
   * - lag window, slow corner
     - pass: 5.150 ns at most, against 5.82
   * - reset
     - pass, 8 seeds
   * - scan shift, routed netlist
     - pass: 12 chains, 11,018 flip-flops

Power
-----

``make power`` on r14's routed database with sign-off's extracted parasitics at the slow corner. This is the first layout of the units' own clock gates (commits a236e98 to 2407631). All runs passed their own checks.

.. table:: Power of r14 at the slow corner, mW

   ========  =====  ========  ======  ================
   Run       Cells  Memories    Core  Memories enabled
   ========  =====  ========  ======  ================
   workload  9.565     3.614  13.179  11
   idle      3.767     0.015   3.782  0
   partial   4.515     1.008   5.523  5
   bist      6.777    14.994  21.771  11
   bist_1    8.576    26.569  35.145  6
   ========  =====  ========  ======  ================

.. list-table::
   :header-rows: 1

   * - Target
     - Result on r14
   * - idle cells at most 15% of full-load cells
     - 39.4% (3.767 over 9.565 mW): missed
   * - partial-load core at most 40% of full-load core
     - 41.9% (5.523 over 13.179 mW): missed
   * - heavier workload for the IR drop
     - the self-test (21.8 mW, 35.1 mW in its first fifth, against 13.2 mW)

The finer gating cut full load to half and partial load to 40% of their figures on the first routed layout (record of run r9, section Power), but left idle where it was, so the idle ratio doubled. At idle the clock tree takes 1.89 mW, the lane FIFOs 0.69 mW, the lane receivers 0.34 mW and the output link 0.28 mW. The idle target therefore needs gating near the clock roots, so that the trunks to the units' gates stop, and less activity in the lane FIFOs' synchronizers and the lane receivers while the lanes send idle words. Runs r15 and r16 make that first attempt (record of runs r15 and r16, section Power).

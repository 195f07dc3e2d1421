r32 to r34: the output select stopped between frames
======================================================

Run r31 passed every timing item but missed the idle power target: 17.3% of full load (1.441 over 8.332 mW of standard cells) against 15%. Three attempts had worked on the core clock's root. ``make power-branches`` split the idle power of r31 by clock branch and unit, and the largest single part was in the bunch domain: the output select delay, with its fifteen strong buffers and the long Metal4 and Metal5 wires that set the lag, took 0.259 mW (0.080 mW in the cells, 0.179 mW in the wires and pins they drive), and the output registers and multiplexers another 0.069 mW. The select toggled at 40 MHz at idle because the idle symbol ``0x3C3C3C`` had unequal halves, so the pins changed at every half symbol; the twelve output pads drew 66 mW at idle against 50 mW at full load for the same reason.

Fix
---

RTL commit 129ff81 gives the idle symbol equal halves (``0x3C33C3``), so the pins hold still between frames, and puts a clock gate ahead of the select delay's first stage. The gate opens with ``frame_begin``, stays open while symbols are sent, and closes three bunch cycles after the last one or after the end of the bunch domain's reset. The layout flow takes the gate's clock from the pad beside ``out_clk``'s multiplexer and places it beside the chain's first stage (commit 90d00a7). The change of interface and clock structure was reviewed again (Design review, cases G1 to G5).

Run r32 laid it out. The gate's own delay entered the falling lag, 0.114 ns at fast and 0.261 ns at slow, and sign-off failed output setup at slow:

::

   FAIL  slack        76 of 78 items passed, 250 s
           fail output_setup/func/slow_1p08V_125C: -0.10046 ns (at least 0), bunch_clk to out_data[6]; 12 of 14 endpoints miss, by 1.037 ns in all
   FAIL out_data[6]: ^ 5.935 to 6.116 ns, v 5.011 to 5.138 ns
   FAIL lag window: largest lag 5.138 ns on the falling edge, at most 5.01 ns at the slow corner, 12 bits outside

RTL commit f88ec90 moves the falling tap from the twelfth stage to the eleventh, about 0.15 ns at fast and 0.30 ns at slow, and adds the assertion that both halves of every bit hold the idle symbol while the gate is closed. Run r33 passed every timing item of sign-off, and ``make power`` on its parasitics met both power targets. Run r34 is the same design with one flow change (commit 5e47dee): the 28 gate clock buffers that the clock tree step creates with odb got no supply connections in the database, which a check of the hand-off netlist with supplies found, and ``global_connect`` now runs at the end of that step.

Figures
-------

.. list-table:: r31 against r32 and r33 (sign-off timing and project scripts on sign-off's parasitics)
   :header-rows: 1

   * - Figure
     - r31
     - r32
     - r33
   * - output setup at slow, ns
     - +0.165
     - -0.100
     - +0.162
   * - output hold at fast, ns
     - +0.139
     - +0.248
     - +0.106
   * - register setup at slow, ns
     - +1.059
     - +1.042
     - +1.194
   * - register hold at fast, ns
     - +0.079
     - +0.050
     - +0.063
   * - falling lag at fast (at least 2.42 ns)
     - 2.543
     - 2.657
     - 2.509
   * - falling lag at slow (at most 5.01 ns)
     - 4.877
     - 5.138
     - 4.877
   * - rising lag at fast and slow (2.80 to 6.38 ns)
     - 3.003 and 5.772
     - 3.162 and 6.116
     - 3.138 and 6.046
   * - core_clk insertion at slow, ns
     - 3.362
     - 3.402
     - 3.274
   * - idle standard cells, mW
     - 1.441
     - not run
     - 1.136
   * - idle over full load (at most 15%)
     - 17.3%
     - not run
     - 14.0%
   * - partial core over full load core (at most 40%)
     - 38.7%
     - not run
     - 36.6%
   * - output pads at idle and full load, mW
     - 66.2 and 49.9
     - not run
     - 5.1 and 19.2

.. list-table:: idle standard-cell power by part, mW (make power-branches)
   :header-rows: 1

   * - Part
     - r31
     - r33
   * - select delay (cells and wire)
     - 0.259
     - 0.006
   * - output registers and multiplexers
     - 0.069
     - 0.023
   * - bunch tree
     - 0.353
     - 0.345
   * - core tree up to the gates and the free root
     - 0.147
     - 0.142
   * - everything else
     - 0.612
     - 0.620
   * - standard cells
     - 1.440
     - 1.136

The idle power now has 0.11 mW of margin to its target at r33's full load (1.220 mW allowed). Partial load gained 0.3 mW, because the link is idle most of the time at 250 kHz. Full load fell by 0.2 mW, since the select also stops between frames at full load.

Not run on r32 and r33: the design, bench, drc, lvs, equivalence and mutant checks of the sign-off command (r34's whole sign-off runs them).

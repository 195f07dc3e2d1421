Sign-off of the routed layouts
==============================

The whole sign-off ran once, on r12, in 33 minutes. The timing and layout groups ran again on r14, the layout of the current RTL, in 11 minutes. Both runs end in ``SIGNOFF FAIL``.

Whole run on r12
----------------

::

    PASS  lock, design, size, bench, coverage, structure, equiv, antenna, placement, grid,
          macros, power, electrical, parasitics, corners, ir, exceptions, clocks,
          constrained, sdc, mutants, lvs (27 of 27 items), goals
    FAIL  gatesim      18 of 22 items passed
            fail final/test=slots: BENCH FAIL: 3 errors, after: ERROR 723299000 ns: frame of trigger 119: flags 0x000f, 0x200e expected
            fail final/test=resets: BENCH FAIL: 2 errors, after: ERROR 305942000 ns: register 0x10 reads 0x00000024, 0x00000027 to 0x00000028 expected
    FAIL  rtl          5 of 6 items passed
            fail registers: 4307 of 10817 registers' next states differ from the RTL
    FAIL  crossings    15 of 18 items passed
            fail unlisted/func: 12 crossings with no [[crossing]] entry: lane0_data[3] (asynchronous) to u_core.g_lane[0].u_lane_rx.shift[3] (bunch_clk), ...
    FAIL  routing      5 of 6 items passed
            fail top_layer: 43 nets above Metal5: bunch_clk on TopMetal2 at 1808.000 105.000 um, ...
    FAIL  drc          3 of 10 items passed
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
            fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.'
            fail rule/M1Fil.h to rule/M5Fil.h: 1, 12, 11, 11 and 9 windows of 800 um under 25%
    FAIL  slack        76 of 78 items passed
            fail output_hold/func/fast_1p32V_m40C: -0.030329 ns (at least 0), bunch_clk to out_data[6]
    ERROR record       runs/signoff.csv has no row for gravina_pda: run once with --record, and commit it

Timing and layout on r14
------------------------

::

    FAIL  slack        76 of 78 items passed
            fail output_setup/func/slow_1p08V_125C: -0.04087 ns (at least 0), bunch_clk to out_data[10]; 1 of 14 endpoints miss
            fail output_hold/func/fast_1p32V_m40C: -0.013477 ns (at least 0), bunch_clk to out_data[6]; 10 of 13 endpoints miss
    FAIL  routing      5 of 6 items passed
            fail top_layer: 43 nets above Metal5
    figures: cell_area_um2=1.2506e+06 wire_length_um=3.7642e+06 power_mw=63.402 period_ns=8.695
             setup_slack_ns=-0.04087 hold_slack_ns=-0.013477

The same two slack items fail in mbist. Every other check of the two groups passes.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Key
     - Figure
     - Cause
   * - gravina_pda:slack:output_hold/func/fast_1p32V_m40C and mbist
     - -0.013 ns (r14)
     - The output setup at the slow corner takes the bunch_clk pad's fall (1.12 ns against 0.26 ns rising), so the lag may grow at most 1.92 times from the fast to the slow corner, and the select delay's lag grows 1.92 to 1.93 times.
   * - gravina_pda:slack:output_setup/func/slow_1p08V_125C and mbist
     - -0.041 ns (r14)
     - As above, on out_data[10].
   * - gravina_pda:routing:top_layer
     - 43 nets
     - Port nets between each signal pad and its bond pad on TopMetal2, as the kit's pad ring joins them. No core net runs above Metal5.
   * - gravina_pda:drc:rule/*Fil*
     - 7 density rules
     - The kit's filler.py without its Activ and poly step, which had not ended in half an hour on this die, leaves Activ and GatPoly under their global minimum and the metals under 25% in some 800 um windows over the core.
   * - gravina_pda:gatesim and gravina_pda:rtl
     - 2 tests, 4,307 registers
     - r12's netlist predates twelve RTL commits; r14 is built from the current RTL and has not had the whole run.
   * - gravina_pda:crossings:unlisted
     - 12 crossings
     - The lane pins that start the scan chains reach their own registers' scan inputs. The configuration now lists them (other, func, capture and mbist), not yet run.
   * - gravina_pda:record
     - no row
     - No run with ``--record`` has been made.

Sign-off of the routed layout
=============================

The whole sign-off ran on r24 (RTL da8970a, flow 8228274) with ``--record`` in 43 minutes, and ended in ``SIGNOFF FAIL``. Earlier whole runs (r12, r15, r16) are recorded in runs/r9.rst to runs/r15.rst.

Whole run on r24
----------------

::

    PASS  lock, design, size, bench (16 of 16), coverage, structure, placement, antenna, grid,
          equiv, crossings (20 of 20), parasitics, electrical (37 of 37), corners, gatesim (22 of 22),
          macros, exceptions, mutants, clocks (35 of 35), constrained, sdc, power, ir, rtl,
          drc (3 of 3), lvs (27 of 27), goals
    FAIL  slack        76 of 78 items passed
            fail output_hold/func/fast_1p32V_m40C: -0.001776 ns (at least 0), bunch_clk to out_data[5]; 2 of 13 endpoints miss
            fail output_hold/mbist/fast_1p32V_m40C: -0.001776 ns (at least 0), bunch_clk to out_data[5]; 2 of 13 endpoints miss
    OPEN  routing      5 of 6 items passed
            fail top_layer: 43 nets above Metal5: bunch_clk on TopMetal2 at 1808.000 105.000 um, ...
    mutants  all: 90 % (at least 85), 27 of 30 caught (4 others proved equivalent, 1 set aside)
             control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)
    ir       drop/VDD: 0.092222 % (at most 1.6), 0.996 mV
             drop/VSS: 0.075926 % (at most 1.6), 0.82 mV
    lvs      top/gravina_pda: compared 592479 instances, 74177 nets and 47 ports
    drc      deck: ran 591 KLayout rules, density; 0 violations
    figures: synth_cells=54079 cell_area_um2=1.2588e+06 wire_length_um=4.2978e+06 power_mw=74.179
             period_ns=8.695 setup_slack_ns=0.52186 hold_slack_ns=-0.001776
    SIGNOFF FAIL gravina_pda (not signed off): 27 passed; failed: slack; open: routing

The two output hold rows were added to signoff/pending after the run began, so the run counts slack as failed; they are open items of their own (below).

Open items
----------

.. list-table::
   :header-rows: 1

   * - Key
     - Figure
     - Cause
   * - gravina_pda:slack:output_hold/func/fast_1p32V_m40C and mbist
     - -0.0018 ns (r24)
     - The select's falling lag at fast is 2.394 ns against 2.42 ns. The chain's wire resistance changes with the router's via count from run to run.
   * - gravina_pda:routing:top_layer
     - 43 nets
     - Port nets between each signal pad and its bond pad on TopMetal2, as the kit's pad ring joins them. No core net runs above Metal5.
   * - clock_insertion, lag_window, power_idle
     - 3.791 ns, 2.394 ns, 16.7%
     - Project checks (``make checks``, ``make power``); see signoff/pending and runs/r17.rst.

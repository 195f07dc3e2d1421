Sign-off of the routed layout
=============================

The whole sign-off ran on r31 (RTL cbedaa1, flow 3b87e18) with ``--record`` in 38 minutes, and ended in ``SIGNOFF OPEN``: every check passes but routing's layer limit, which stands open in signoff/pending. The earlier whole runs (r12, r15, r16, r24) are recorded in runs/r9.rst to runs/r17.rst.

Whole run on r31
----------------

::

    PASS  lock, design, size, bench (16 of 16), coverage, structure, antenna, placement, equiv, grid,
          crossings (20 of 20), parasitics, electrical (37 of 37), slack (78 of 78), corners, gatesim (22 of 22),
          macros, power, mutants, exceptions, clocks (35 of 35), constrained, sdc, ir, rtl,
          drc (3 of 3), lvs (27 of 27), goals
    OPEN  routing      5 of 6 items passed
            fail top_layer: 43 nets above Metal5: bunch_clk on TopMetal2 at 1808.000 105.000 um, ...
    N/A   rebuilt, frozen, levels, faults, record
    coverage lines: 98.998 % (at least 90), 1779 of 1797 covered
             branches: 95.404 % (at least 90), 851 of 892 covered
    mutants  all: 90 % (at least 85), 27 of 30 caught (4 others proved equivalent, 1 set aside)
             control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)
    slack    setup/func/slow_1p08V_125C 1.0591 ns, queue bank read data
             output_setup/func/slow_1p08V_125C 0.16534 ns, bunch_clk to out_data[7]
             hold/func/fast_1p32V_m40C 0.079262 ns
             output_hold/func/fast_1p32V_m40C 0.13942 ns, bunch_clk to out_data[4]
    ir       drop/VDD: 0.10676 % (at most 1.6), 1.15 mV
             drop/VSS: 0.085741 % (at most 1.6), 0.926 mV
    lvs      top/gravina_pda: compared 594250 instances, 73855 nets and 47 ports
    drc      deck: ran 591 KLayout rules, density; 0 violations
    figures: synth_cells=54136 cell_area_um2=1.2516e+06 wire_length_um=4.2529e+06
    SIGNOFF OPEN gravina_pda (not signed off): 28 passed; open: routing

The slack figures are the same in every mode that times the path (func, capture and mbist for registers, func and mbist for the output budget). The kit's extra DRC rules were not run (``[decks] extra_rules = false``), and the 873 markers where a bond pad meets its I/O cell are inside the pad cells' black boxes and not counted.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Key
     - Figure
     - Cause
   * - gravina_pda:routing:top_layer
     - 43 nets
     - Port nets between each signal pad and its bond pad on TopMetal2, as the kit's pad ring joins them. No core net runs above Metal5.
   * - power_idle
     - 17.3%
     - Project check (``make power``); see signoff/pending and doc/power.rst.

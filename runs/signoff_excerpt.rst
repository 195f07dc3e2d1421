Sign-off of the routed layout
=============================

The whole sign-off ran on r36, the release rebuild of commit 7193a38 from a fresh clone (``make signoff SIGNOFF_ARGS=--record``), in 35 minutes, and ended in ``SIGNOFF PASS``. The earlier whole runs (r12, r15, r16, r24, r31, r34) are recorded in runs/r9.rst to runs/r32.rst, and the release run in runs/release.rst.

Whole run on r36
----------------

::

    PASS  design, size, bench (16 of 16), coverage, structure, antenna, placement, equiv, grid,
          crossings (20 of 20), parasitics, electrical (37 of 37), slack (78 of 78), corners, gatesim (22 of 22),
          macros, constrained, exceptions, clocks (35 of 35), sdc, power, routing (5 of 5), mutants, ir, rtl,
          drc (3 of 3), lvs (27 of 27), goals (6 of 6)
    N/A   lock (no locked limits beside a fresh clone), frozen, rebuilt, levels, faults, record (written, not compared)
    coverage lines: 99.004 % (at least 90), 1789 of 1807 covered
             branches: 95.434 % (at least 90), 857 of 898 covered
    mutants  all: 90 % (at least 85), 27 of 30 caught (4 others proved equivalent, 1 set aside)
             control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)
    slack    setup/func/slow_1p08V_125C 1.18 ns, queue bank read data
             output_setup/func/slow_1p08V_125C 0.18288 ns, bunch_clk to out_data[8]
             hold/func/fast_1p32V_m40C 0.059417 ns
             output_hold/func/fast_1p32V_m40C 0.095625 ns, bunch_clk to out_data[4]
    ir       drop/VDD: 0.29648 % (at most 1.6), 3.2 mV, activity from 915261 to 940541 ns of the self-test run
             drop/VSS: 0.2438 % (at most 1.6), 2.63 mV
    lvs      top/gravina_pda: compared 594953 instances, 73450 nets and 47 ports
    drc      deck: ran 591 KLayout rules, density; 0 violations
    figures: synth_cells=54191 cell_area_um2=1.2478e+06 wire_length_um=4.1763e+06 utilisation_pct=52.56
    SIGNOFF PASS gravina_pda: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The slack figures are the same in every mode that times the path (func, capture and mbist for registers, func and mbist for the output budget). The 873 markers where a bond pad meets its I/O cell are inside the pad cells' black boxes and not counted. The kit's extra DRC rules are left out of this run (``[decks] extra_rules = false``) and ran alone on the same GDS (runs/release.rst, The extra DRC rules).

Open items
----------

signoff/pending is empty.

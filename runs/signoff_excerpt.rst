Sign-off of the routed layout
=============================

Release 2.2 is signed off by ``signoff run signoff/gravina_pda_135.toml`` on r65, the rebuild of commit 2c6d3cd from a fresh clone (``make signoff SIGNOFF_ARGS=--record``), which ended in ``SIGNOFF PASS`` after 36 minutes (2,156 s). It replaces r57, the rebuild of commit 6550683, whose core ring breaks TM2.bR. The sign-off runs of releases 1.0 to 2.1 (r36, r39, r45, r49) follow below; their configurations run at commit a34c587. The earlier whole runs (r12, r15, r16, r24, r31, r34, r43, r52, r58) are recorded in runs/r9.rst to runs/r58.rst and the release runs in runs/release.rst.

Whole run on r65 (release 2.2)
------------------------------

::

    PASS  design, size, bench (17 of 17), coverage, structure, placement (3 of 3), antenna, equiv (6 of 6), grid (11 of 11),
          crossings (20 of 20), parasitics, electrical (37 of 37), slack (78 of 78), corners (18 of 18), gatesim (24 of 24),
          macros (15 of 15), clocks (35 of 35), exceptions, constrained (33 of 33), sdc (40 of 40), power, mutants,
          routing, ir, rtl, drc (3 of 3), lvs (27 of 27), goals (6 of 6)
    N/A   lock (no locked limits beside a fresh clone), frozen, rebuilt, levels, faults, record (written, not compared)
    slack    setup/func/slow_1p08V_125C 0.25193 ns, u_core/u_merger/flight_valid[2]$_DFF_PN0_/Q to u_core/u_merger/next_bits[1]$_DFFE_PN0P_/D
             output_setup/func/slow_1p08V_125C 0.20375 ns, bunch_clk to out_data[10]
             setup/shift/slow_1p08V_125C 0.64882 ns, u_core/u_ring_ctrl/u_core_counters/read_value[1]$_DFF_PN0_/Q to u_core/u_ring_ctrl/shift[0]$_DFF_PN0_/D
             hold/func/fast_1p32V_m40C 0.064404 ns, u_core/u_queue0_bank1/u_collar/macro_din[7]$_DFFE_PN0P_/Q to u_core/u_queue0_bank1/u_sram/A_BIST_DIN[7]
             output_hold/func/fast_1p32V_m40C 0.089999 ns, bunch_clk to out_data[4]
    ir       drop/VDD 0.33898 % (at most 1.6), 3.66 mV; drop/VSS 0.25926 % (at most 1.6), 2.8 mV
    power    total 40.55 mW on the run test=bist_135, mode func, corner slow_1p08V_125C
    mutants  all 90 % (at least 85), 27 of 30 caught; control 90 % (at least 70), 18 of 20 caught
    drc      deck ran 591 KLayout rules, density; 0 violations
    lvs      compared 591457 instances, 74953 nets and 47 ports
    figures: synth_cells=54239 placed_cells=74341 utilisation_pct=52.97 wire_length_um=4.2757e+06 power_mw=40.55

Whole run on r49 (release 2.1)
------------------------------

::

    PASS  design, size, bench (17 of 17), coverage, structure, placement (3 of 3), antenna, grid (11 of 11), parasitics,
          equiv (6 of 6), electrical (37 of 37), slack (78 of 78), crossings (20 of 20), corners (18 of 18),
          gatesim (24 of 24), clocks (35 of 35), exceptions, constrained (33 of 33), sdc (40 of 40), macros (15 of 15),
          frozen (21 of 21), mutants, power, routing, ir, rtl, drc (3 of 3), lvs (27 of 27), goals (11 of 11)
    N/A   lock (no locked limits beside a fresh clone), rebuilt, levels, faults, record (written, not compared)
    frozen   ports, pins, pin_order, outline, base_layers, placement, clock_tree and every layer from Metal1 to TopMetal2:
             0 changes beyond frozen.except; listed: 0 frozen.except names that match no change
    goals    cells_added 0 (at most 0), cells_removed 0 (at most 0), cells_moved 0 (at most 0), cells_resized 0 (at most 0),
             nets_rerouted 6 (at most 12)
    bench    clock/core_clk: period_ns is 7.407; the runs applied 7.407 ns
    slack    setup/func/slow_1p08V_125C 0.28536 ns, u_core/g_lane[2].u_lane_decoder/state[3]$_DFFE_PN0P_/Q to u_core/u_core_root_gate/u_icg/GATE
             setup/shift/slow_1p08V_125C 0.80609 ns, u_core/u_ring_ctrl/u_core_counters/read_value[1]$_DFF_PN0_/Q to u_core/u_ring_ctrl/shift[0]$_DFF_PN0_/D
             hold/func/fast_1p32V_m40C 0.067228 ns, u_core/u_trigger_unit/trigger_id[5]$_DFFE_PN0P_/Q to u_core/u_trigger_unit/u_trigger_fifo/g_entry[0].word[5]$_DFF_P_/D
             output_hold/func/fast_1p32V_m40C 0.047628 ns, bunch_clk to out_data[5]
    ir       drop/VDD 0.3275 % (at most 1.6), 3.54 mV; drop/VSS 0.2475 % (at most 1.6), 2.67 mV
    power    total 40.78 mW on the run test=bist_rev1, mode func, corner slow_1p08V_125C
    mutants  all 90 % (at least 85), 27 of 30 caught; control 90 % (at least 70), 18 of 20 caught
    drc      deck ran 591 KLayout rules, density; 0 violations
    lvs      top/gravina_pda compared 590344 instances, 76063 nets and 47 ports
    figures: synth_cells=54099 placed_cells=75453 utilisation_pct=53.17 wire_length_um=4.2158e+06 power_mw=40.783
    SIGNOFF PASS gravina_pda_135_rev1: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The kit's extra DRC rules are left out of this run (``[decks] extra_rules = false``) and ran on release 2.1's GDS alone (``make LAYOUT=rev1 rev1-drc-extra``, 4 hours 42 minutes, every part with 0 markers; runs/release.rst).

Whole run on r45 (release 2.0)
------------------------------

::

    PASS  design, size, bench (16 of 16), coverage, structure, placement (3 of 3), equiv (6 of 6), antenna, crossings (20 of 20),
          grid (11 of 11), parasitics, electrical (37 of 37), slack (78 of 78), corners (18 of 18), gatesim (22 of 22),
          macros (15 of 15), exceptions, power, constrained (33 of 33), clocks (35 of 35), sdc (40 of 40), routing, mutants,
          ir, rtl, drc (3 of 3), lvs (27 of 27), goals (6 of 6)
    N/A   lock (no locked limits beside a fresh clone), frozen, rebuilt, levels, faults, record (19 figures written)
    bench    clock/core_clk: period_ns is 7.407; the runs applied 7.407 ns
    slack    setup/func/slow_1p08V_125C 0.28536 ns, u_core/g_lane[2].u_lane_decoder/state[3]$_DFFE_PN0P_/Q to u_core/u_core_root_gate/u_icg/GATE
             output_setup/func/slow_1p08V_125C 0.3047 ns, bunch_clk to out_data[4]
             setup/shift/slow_1p08V_125C 0.8087 ns, u_core/u_ring_ctrl/u_core_counters/read_value[1]$_DFF_PN0_/Q to u_core/u_ring_ctrl/shift[0]$_DFF_PN0_/D
             hold/func/fast_1p32V_m40C 0.067228 ns, u_core/u_trigger_unit/trigger_id[5]$_DFFE_PN0P_/Q to u_core/u_trigger_unit/u_trigger_fifo/g_entry[0].word[5]$_DFF_P_/D
             output_hold/func/fast_1p32V_m40C 0.047628 ns, bunch_clk to out_data[5]
    clocks   slew 61.959 ps (at most 150); port_skew/func/slow_1p08V_125C/bunch_clk 0.41728 ns (at most 0.75)
    ir       drop/VDD 0.3275 % (at most 1.6), 3.54 mV; drop/VSS 0.2475 % (at most 1.6), 2.67 mV
    power    total 40.78 mW on the run test=bist_135, mode func, corner slow_1p08V_125C
    equiv    11039 of 11039 registers' next states proved equal to the synthesised netlist
    rtl      11084 of 11094 registers' next states proved equal to the RTL; 0 differences from the RTL in 64 random runs of 20000 cycles
    mutants  all 90 % (at least 85), 27 of 30 caught; control 90 % (at least 70), 18 of 20 caught
    drc      deck ran 591 KLayout rules, density; 0 violations
    lvs      top/gravina_pda compared 590344 instances, 76063 nets and 47 ports
    figures: synth_cells=54187 placed_cells=75453 cell_area_um2=1.2735e+06 utilisation_pct=53.17 wire_length_um=4.2154e+06 power_mw=40.783
    SIGNOFF PASS gravina_pda_135: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The kit's extra DRC rules are left out of this run (``[decks] extra_rules = false``). They ran alone on release 2.0's GDS in the next session (Release rebuilds, release 2.0's extra rules).

Whole run on r39 (release 1.1)
------------------------------

::

    PASS  design, size, bench (16 of 16), coverage, structure, placement, antenna, equiv, grid, parasitics,
          electrical (37 of 37), crossings (20 of 20), slack (78 of 78), corners, gatesim (22 of 22), clocks (35 of 35),
          exceptions, constrained, sdc, frozen (20 of 20), mutants, macros, power, routing (5 of 5), ir, rtl,
          drc (3 of 3), lvs (27 of 27), goals (9 of 9)
    N/A   lock (no locked limits beside a fresh clone), rebuilt, levels, faults, record (written, not compared)
    frozen   ports, pins, pin_order, outline, placement, clock_tree and every layer from Metal1 to TopMetal2: 0 changes
             beyond frozen.except; listed: 0 frozen.except names that match no change
    goals    cells_added 1 (at most 4), cells_moved 0 (at most 0), nets_rerouted 7 (at most 8)
    coverage lines: 99.007 % (at least 90), 1794 of 1812 covered
             branches: 95.444 % (at least 90), 859 of 900 covered
    mutants  all: 90 % (at least 85), 27 of 30 caught (4 others proved equivalent, 1 set aside)
             control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)
    equiv    registers: 11039 of 11039 registers' next states proved equal to the synthesised netlist
    rtl      registers: 11084 of 11094 registers' next states proved equal to the RTL
             not a full proof: 10 of 35353 compare points rest on 20000 random cycles
    slack    setup/func/slow_1p08V_125C 1.18 ns, queue bank read data
             output_setup/func/slow_1p08V_125C 0.1844 ns, bunch_clk to out_data[8]
             hold/func/fast_1p32V_m40C 0.059417 ns
             output_hold/func/fast_1p32V_m40C 0.093937 ns, bunch_clk to out_data[4]
    ir       drop/VDD: 0.29648 % (at most 1.6), 3.2 mV, activity from 915261 to 940541 ns of the self-test run
             drop/VSS: 0.2438 % (at most 1.6), 2.63 mV
    lvs      top/gravina_pda: compared 594937 instances, 73451 nets and 47 ports
    drc      deck: ran 591 KLayout rules, density; 0 violations
    figures: synth_cells=54288 cell_area_um2=1.2479e+06 wire_length_um=4.1765e+06 power_mw=36.241
    SIGNOFF PASS gravina_pda_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The synthesis of the changed sources has 97 cells more than release 1.0's, because synthesis is not incremental. The layout takes only the new register from it. The kit's extra DRC rules are left out of this run as well and run alone (runs/release.rst, The extra DRC rules).

Whole run on r36 (release 1.0)
------------------------------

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

Release rebuilds
================

A release is rebuilt once from a fresh clone with an empty build folder (``build`` a link to an empty cache folder) by ``make signoff SIGNOFF_ARGS=--record``, and ``signoff run`` with ``--release`` then runs on that build. Each run below is on 8 threads (``FLOW_THREADS=8``).

Release 2.2: run r65 (commit 2c6d3cd)
-------------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 2c6d3cd with an empty build folder, from 13:31 to 14:22 UTC on 2026-12-26 (51 minutes): synthesis of rtl/ at 7.407 ns, the layout to the sealed and filled GDS and the views (224 s), the sign-off command with ``signoff/gravina_pda_135.toml`` (2,156 s) and every project script on the layout. The layout differs from run r57's by the core ring's 5 um space, the memory leads' second pass and the routed repair's settings (runs/r58.rst). The working copy's layout of run r64 had the same final DEF (sha256 664fbe06fa9c).

::

    SIGNOFF PASS gravina_pda_135: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    PASS core_clk: 8559 clock pins, mean 3.002 ns, latest 3.380 ns at u_core/g_lane[0].u_frag_queue/buffer_word[2][0]$_DFFE_PP_/CLK
    PASS lag window: least lag 2.490 ns on the falling edge, at least 2.42 ns at the fast corner
    PASS macro lead: 11 memories at or over their aims
    PASS topmetal2 space: no space under 5.0 um over more than 50.0 um beside 188 TopMetal2 lines wider than 5.0 um
    PASS power_idle: idle cells / full load cells: 14.1% (at most 15%), 0 memories enabled, 1.193 over 8.435 mW
    PASS power_partial: partial core / full load core: 37.0% (at most 40%), 4.462 over 12.050 mW
    PASS scan capture: the ring chain took CHIP_INFO[24:21] 1000, METAL_REV 0
    FAIL trigger latency: 16 us of front-end latency at 1 MHz and full load with 16 slots: NO_SLOT 4 of 40 triggers,
         MISSING 16 of 160 lane fragments, LATE 8, 34 of 40 frames without flags, bench FAIL
    VERDICT OPEN: every failure is pending (trigger_latency), 16 of 17 results pass

runs/signoff.csv was committed from this run (f58671f). The record check is not applicable in a recording run. ``signoff run signoff/gravina_pda_135.toml --release --out build/signoff/release_135`` then ran on the same build, from 14:22 to 15:02 UTC: ``SIGNOFF PASS gravina_pda_135: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults``, its record check ``21 of 21 items passed``. The kit's extra DRC rules were not run on this GDS.

.. list-table:: Run r57 against run r65 (release 2.2)
   :header-rows: 1

   * - Figure
     - r57
     - r65
   * - core ring, TM2.bR
     - lines 4 um apart, 2 markers (project check on the same ring)
     - lines 5 um apart, clean
   * - cells after synthesis, placed and routed
     - 54,239, 74,962
     - 54,239, 74,341
   * - register setup at slow, hold at fast
     - +0.263 ns, +0.069 ns
     - +0.252 ns, +0.064 ns
   * - output setup at slow, hold at fast
     - +0.309 ns, +0.033 ns
     - +0.204 ns, +0.090 ns
   * - core_clk insertion
     - 3.475 ns
     - 3.380 ns
   * - falling lag at fast
     - 2.430 ns
     - 2.490 ns
   * - least memory clock lead
     - 0.191 ns (queue 0 bank 0)
     - 0.248 ns (queue 0 bank 0)
   * - idle, partial-load power against full load
     - 13.7%, 37.3%
     - 14.1%, 37.0%
   * - IR drop on VDD, VSS
     - 0.326%, 0.243%
     - 0.339%, 0.259%
   * - LVS
     - 590,303 instances, 75,574 nets
     - 591,457 instances, 74,953 nets

Release 2.2, first rebuild: run r57 (commit 6550683)
---------------------------------------------------

Run r65 replaces this rebuild, whose core ring breaks TM2.bR.


``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 6550683 with an empty build folder, from 21:09 to 21:54 UTC on 2026-12-25 (44 minutes): synthesis of rtl/ at 7.407 ns, the layout to the sealed and filled GDS and the views (216 s), the sign-off command with ``signoff/gravina_pda_135.toml`` (1,897 s) and every project script on the layout.

::

    SIGNOFF PASS gravina_pda_135: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    PASS clock insertion: every clock under 3.5 ns
    PASS core_clk: 8559 clock pins, mean 2.953 ns, latest 3.475 ns at u_core/u_mbist/bist_start[4]$_DFF_PN0_/CLK
    PASS macro lead: 11 memories at or over their aims
    PASS lag window: least lag 2.430 ns on the falling edge, at least 2.42 ns at the fast corner
    PASS power_idle: idle cells / full load cells: 13.7% (at most 15%), 0 memories enabled, 1.171 over 8.534 mW
    PASS power_partial: partial core / full load core: 37.3% (at most 40%), 4.532 over 12.148 mW
    PASS scan capture: the ring chain took CHIP_INFO[24:21] 1000, METAL_REV 0
    FAIL trigger latency: 16 us of front-end latency at 1 MHz and full load with 16 slots: NO_SLOT 4 of 40 triggers,
         MISSING 16 of 160 lane fragments, LATE 8, 34 of 40 frames without flags, bench FAIL
    VERDICT OPEN: every failure is pending (trigger_latency), 15 of 16 results pass

runs/signoff.csv was committed from this run (3389db0). The record check is not applicable in a recording run. ``signoff run signoff/gravina_pda_135.toml --release`` then ran on the same build: ``SIGNOFF PASS gravina_pda_135: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults``, its record check ``21 of 21 items passed``. The kit's extra DRC rules were not run on this GDS.

.. list-table:: Release 2.1 (run r49) against release 2.2 (run r57)
   :header-rows: 1

   * - Figure
     - r49
     - r57
   * - cells after synthesis, placed and routed
     - 54,099, 75,453
     - 54,239, 74,962
   * - register setup at slow, hold at fast
     - +0.285 ns, +0.067 ns
     - +0.263 ns, +0.069 ns
   * - output setup at slow, hold at fast
     - +0.305 ns, +0.048 ns
     - +0.309 ns, +0.033 ns
   * - core_clk insertion
     - 3.288 ns
     - 3.475 ns
   * - least memory clock lead
     - 0.156 ns (merge bank 0)
     - 0.191 ns (queue 0 bank 0)
   * - idle, partial-load power against full load
     - 14.4%, 36.8%
     - 13.7%, 37.3%
   * - IR drop on VDD, VSS
     - 0.328%, 0.248%
     - 0.326%, 0.243%
   * - LVS
     - 590,344 instances, 76,063 nets
     - 590,303 instances, 75,574 nets

Release 2.1: run r49 (commit a34c587)
-------------------------------------

``make signoff`` of release 2.1 builds release 2.0's layout (``LAYOUT=rev1`` takes the grade's flow settings), compares its final DEF, GDS, database and constraints with the hashes of run r45, makes the metal-only change on that database, writes 2.1's GDS and views, runs the sign-off command with ``signoff/gravina_pda_135_rev1.toml`` and every project script on 2.1's layout.

Three earlier starts in a fresh clone are recorded as run r48. Two failed on inputs that the working copy had from earlier steps:

- At f0a2389 the layout target wrote no sources of 2.1. The build passed, and the sign-off's design check and every check that reads 2.1's design description failed (``FAIL release 2.1 inputs: no .../gravina_pda_135_rev1/sources/design.json``, VERDICT FAIL with 10 of 18 results failing). The start hash check passed on the clone's own rebuild of release 2.0. Commit 22635e5 made the layout target write the sources.
- At 22635e5 the start was stopped by hand during its sign-off, to take in the hashes of release 2.0's database and constraints (review case N4, 8d9577a).
- At 3821ebe the layout target did not synthesize 2.1's sources, and the sign-off ended in ``SIGNOFF FAIL gravina_pda_135_rev1 (not signed off): 26 passed; failed: gatesim, size, equiv`` (``files.synth: there is no file build/gravina_pda_135_rev1/synth/gravina_pda.v``), with DRC and LVS passing. Commit a34c587 made the layout target synthesize them.

Run r49 ran from 05:29 to 06:40 UTC on 2026-12-25: 395 s for release 2.0's layout, the change, its GDS and views, 2,697 s for the sign-off command, and the rest for the project scripts. Its final DEF and GDS are identical to those of run r47 in the working copy (the same DEF bytes, the same GDS without its dates).

::

    signoff_all: build: exit status 0 after 395 s
    SIGNOFF PASS gravina_pda_135_rev1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    PASS build
    PASS signoff
    PASS floorplan
    PASS utilization
    PASS clock_insertion
    PASS lag_window
    PASS reset_x
    PASS scan_shift
    PASS root_gate
    PASS power_idle
    PASS power_partial
    PASS scan_capture
    PASS equivalence
    PASS spares
    PASS macro_lead
    PASS edit_timing
    PASS gds_layers
    PASS startup
    VERDICT PASS: all 18 results pass; build, sign-off command and project checks

runs/signoff.csv was committed from this run (a270767), and ``signoff run signoff/gravina_pda_135_rev1.toml --release`` ran on the same build, pulled to that commit, from 06:35 to 07:16 UTC (41 minutes): ``SIGNOFF PASS gravina_pda_135_rev1: 30 passed; not applicable: lock, rebuilt, levels, faults``, its record check ``21 of 21 items passed``. CI ran beside it, so its coverage check took 426 s against 27 s in the recording run.

Lines of the project scripts:

::

    PASS layout hashes: 4 of 4 match rev1/start_hashes.txt
    PASS compare_gds: 58 layers compared, 12 differ, none outside Metal1 8, Via1 19, Metal2 10, Via2 29, Metal3 30, Via3 49, Metal4 50, Via4 66, Metal5 67 (20.4 s)
    PASS taken pins: 4 pins of 1 spare in rev1/spares_taken.txt (3 inputs, 1 output), each on its listed net, the inputs driven and the outputs driving exactly their listed loads
    PASS scan capture: the ring chain took CHIP_INFO[24:21] 1001, METAL_REV 1
    PASS startup_135: BENCH PASS with METAL_REV 0
    PASS startup_rev1: BENCH PASS with METAL_REV 1
    PASS power_idle: idle cells / full load cells: 14.4% (at most 15%), 0 memories enabled, 1.206 over 8.388 mW
    PASS power_partial: partial core / full load core: 36.8% (at most 40%), 4.413 over 12.002 mW

The extra DRC rules on release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make LAYOUT=rev1 rev1-drc-extra`` was started at 07:35 UTC on 2026-12-25 in the working copy, right after ``make LAYOUT=rev1 rev1`` had rebuilt 2.1's GDS at 48e1cc5 (90 s). That GDS and its final DEF have the hashes without dates of run r49's (``PASS layout hashes: 2 of 2``). The sign-off command began the deck's parts at 07:41:48, each on one core, and ran the main rules and density beside them. Run r50 ran on 8 threads beside it until 08:32.

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - extra1
     - ended at 07:57, after 959 s, 0 markers
   * - extra2
     - ended at 07:58, after 1,026 s, 0 markers
   * - extra5
     - ended at 08:08, after 573 s, 0 markers
   * - extra3
     - ended at 08:12, after 877 s, 0 markers
   * - extra4 (LU.c, LU.c1)
     - ended at 10:37, after 10,514 s, 0 markers
   * - extra0 (NW.a onwards)
     - ended at 12:17, after 16,527 s, 0 markers

The main rules, density among them, ended with no marker but the 873 where a bond pad meets its I/O cell, as in every sign-off run. The run ended at 12:17 UTC, after 4 hours 42 minutes:

::

    PASS  drc          3 of 3 items passed, 16913 s
            note: not counted: 873 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    SIGNOFF PARTIAL gravina_pda_135_rev1 (not signed off): 1 passed; not run: lock, design, bench, ...

Every extra rule of the kit ran on release 2.1's GDS and found no marker, the window of the new wiring and fill included (design review, case N3).


Release 2.0 kept: run r50
~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-2.0`` at the release commit a34c587, in a fresh clone with an empty build folder and without ``--record``, ran from 07:37 to 08:32 UTC on 2026-12-25 (run r50, 55 minutes: 221 s for release 2.0's layout, GDS and views, 2,472 s for the sign-off command, 390 s for the power runs). The kit's extra DRC rules on release 2.1's GDS ran beside it in the working copy, on one core. Its final DEF, GDS, database and constraints have the hashes of run r45 (``PASS layout hashes: 4 of 4 match rev1/start_hashes.txt``), and its record check compares release 2.0's figures with runs/signoff.csv:

::

    signoff_all: build: exit status 0 after 221 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... synth_cells=54187 ... cell_area_um2=1.2735e+06 wire_length_um=4.2154e+06 power_mw=40.783 period_ns=7.407 setup_slack_ns=0.28536 hold_slack_ns=0.047628
    SIGNOFF PASS gravina_pda_135: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS scan capture: the ring chain took CHIP_INFO[24:21] 1000, METAL_REV 0
    PASS power_idle: idle cells / full load cells: 14.4% (at most 15%), 0 memories enabled, 1.206 over 8.388 mW
    PASS power_partial: partial core / full load core: 36.8% (at most 40%), 4.413 over 12.002 mW
    VERDICT PASS: all 15 results pass; build, sign-off command and project checks

Release 2.0 still signs off at release 2.1's commit, with its record, and its figures equal those of run r45.

Release 2.0: run r45 (commit faa1132)
-------------------------------------

``make signoff`` of release 2.0 builds the speed grade alone (``LAYOUT=135``): synthesis of its sources, its layout from the base part's floorplan to the sealed and filled GDS, its hand-off views, the sign-off command with ``signoff/gravina_pda_135.toml`` and every project script on its layout.

Run r45 ran from 22:32 to 23:33 UTC on 2026-12-24 (3,612 s): 327 s for synthesis, layout, GDS and views, 2,591 s for the sign-off command and the rest for the project scripts, of which ``make power`` took 455 s and the equivalence step 13 s. The bench logs of the sign-off command read ``core_clk 7.407 ns``, and its bench check ``period_ns is 7.407; the runs applied 7.407 ns``.

::

    signoff_all: build: exit status 0 after 327 s
    SIGNOFF PASS gravina_pda_135: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    PASS build
    PASS signoff
    PASS floorplan
    PASS utilization
    PASS clock_insertion
    PASS lag_window
    PASS reset_x
    PASS scan_shift
    PASS root_gate
    PASS power_idle
    PASS power_partial
    PASS scan_capture
    PASS equivalence
    PASS spares
    PASS macro_lead
    VERDICT PASS: all 15 results pass; build, sign-off command and project checks

runs/signoff.csv was committed from this run (798c708), and ``signoff run signoff/gravina_pda_135.toml --release`` ran on the same build from 00:12 to 00:56 UTC on 2026-12-25 (44 minutes): ``SIGNOFF PASS gravina_pda_135: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults``, its record check ``21 of 21 items passed``. A first start of it, before the clone held that commit, was stopped after a minute. Lock is not applicable in a fresh clone, which has no locked limits beside it.

Lines of the project scripts:

::

    PASS scan chains: 12 of 12 chains from lane0_data to lane2_data, 11025 of 11130 scan registers
    utilization 52.38%: standard cells 1.2072 mm2, macros 0.9748 mm2, core 2056.32 x 2056.32 um less the 250 x 250 um keep-out
    PASS core_clk: 8549 clock pins, mean 2.995 ns, latest 3.288 ns
    PASS bunch_clk: 2333 clock pins, mean 2.947 ns, latest 3.266 ns
    PASS ring_clk: 155 clock pins, mean 2.462 ns, latest 2.667 ns
    PASS lag window: least lag 2.447 ns on the falling edge, at least 2.42 ns at the fast corner
    PASS lag window: largest lag 4.750 ns on the falling edge, at most 5.01 ns at the slow corner
    PASS data before select: least margin 1.931 ns (out_data[6], falling edge) at the fast corner, 3.358 ns at the slow corner
    PASS root gate check: the root gate is closed in all 5400 core cycles of the idle window
    PASS power_idle: idle cells / full load cells: 14.4% (at most 15%), 0 memories enabled, 1.206 over 8.388 mW
    PASS power_partial: partial core / full load core: 36.8% (at most 40%), 4.413 over 12.002 mW
    PASS scan capture: u_core/u_out_link/select_enable_observed took the enable in 2 states
    Verdict: EQUIVALENT (exit 0) (grade synthesis against its RTL), Verdict: EQUIVALENT (exit 0) (routed netlist against that synthesis)
    PASS distance: 74088 standard cells, the farthest 134.5 um from a group's outline; limit 150 um
    PASS spares: 0 rules failed, 105 groups
    PASS u_core/u_merge_bank0/u_sram: lead 0.156 ns, aim 0.10 ns (least of the merge banks)
    PASS u_core/u_out_buffer/u_sram: lead 0.362 ns, aim 0.25 ns
    PASS u_core/u_queue1_bank0/u_sram: lead 0.182 ns, aim 0.10 ns (least of the queue banks)
    PASS macro lead: 11 memories at or over their aims

The scan chains hold 11,025 of the layout's 11,130 scan flip-flops, and the other 105 are the spare groups' flip-flops, which stand in no chain. The hand-off views were built from the grade's final database and each read back (``views: 14 passed, 0 failed``).

Release 1.1 kept: run r46
~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-1.1`` at the release commit faa1132, in a fresh clone with an empty build folder, ran from 00:53 to 01:53 UTC on 2026-12-25 (run r46), without ``--record``, so that its record check compares release 1.1's figures with runs/signoff.csv. A first start at 00:25 was stopped after ten minutes, because the two sign-off commands side by side left 5 GB of the machine's 47 GB free. It rebuilt release 1.0's layout with the constraints' core period variable, made release 1.1's change on it and signed it off:

::

    signoff_all: build: exit status 0 after 374 s
    PASS  frozen       20 of 20 items passed
    PASS  record       21 of 21 items passed
    figures: ... synth_cells=54288 ... cell_area_um2=1.2479e+06 wire_length_um=4.1765e+06 power_mw=36.241 period_ns=8.695 setup_slack_ns=0.1844 hold_slack_ns=0.059391
    SIGNOFF PASS gravina_pda_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    VERDICT PASS: all 13 results pass; build, sign-off command and project checks

Release 1.0's layout rebuilt at the release commit still matches release 1.1's frozen table, and release 1.1's figures equal its record of run r39.

The extra DRC rules on release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make LAYOUT=135 grade-drc-extra`` was started at 02:42 UTC on 2026-12-25 in the working copy, on the GDS of release 2.0 rebuilt at 155e009, whose hash without dates equals that of run r45 (rev1/start_hashes.txt). The sign-off command began the deck's parts at 02:50:44, each on one core, and ran the main rules and density beside them.

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - extra1
     - ended at 03:07, after 1,012 s, 0 markers
   * - extra2
     - ended at 03:08, after 1,064 s, 0 markers
   * - extra5
     - ended at 03:19, after 644 s, 0 markers
   * - extra3
     - ended at 03:24, after 997 s, 0 markers
   * - extra4 (LU.c, LU.c1)
     - ended at 05:42, after 10,312 s, 0 markers
   * - extra0 (NW.a onwards)
     - ended at 07:09, after 15,547 s, 0 markers

The main rules, density among them, ended in the same run with no marker but the 873 where a bond pad meets its I/O cell, as in every sign-off run. The run ended at 07:09 UTC, after 4 hours 27 minutes:

::

    PASS  drc          3 of 3 items passed, 16020 s
            note: not counted: 873 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    SIGNOFF PARTIAL gravina_pda_135 (not signed off): 1 passed; not run: lock, design, bench, ...

Every extra rule of the kit ran on release 2.0's GDS and found no marker.


Release 1.1: run r39 (commit f9ab86a)
-------------------------------------

``make signoff`` of release 1.1 builds release 1.0's database, makes the change on it (``make eco``), writes the change's GDS and hand-off views, runs the sign-off command with the change's configuration and every project script on the change's layout (``LAYOUT=eco``), the scan capture check and the change's equivalence step included.

A first rebuild, of commit e79cc65, was started at 14:27 UTC and stopped at 15:04 during its sign-off command, because the change's equivalence step had just been made two proofs (run r38) and that rebuild would have ended with the step open. Its build had reached the change's layout, whose report was equal to the line to that of the working copy.

Run r39 ran from 15:15 to 16:14 UTC on 2026-12-24 (3,532 s): 342 s for synthesis, both layouts, GDS and views, 2,540 s for the sign-off command, and the rest for the project scripts, of which ``make power`` took 425 s and the equivalence step 17 s.

::

    signoff_all: build: exit status 0 after 342 s
    SIGNOFF PASS gravina_pda_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    PASS build
    PASS signoff
    PASS floorplan
    PASS utilization
    PASS clock_insertion
    PASS lag_window
    PASS reset_x
    PASS scan_shift
    PASS root_gate
    PASS power_idle
    PASS power_partial
    PASS scan_capture
    PASS equivalence
    VERDICT PASS: all 13 results pass; build, sign-off command and project checks

Lines of the sign-off command's report (runs/signoff_excerpt.rst has more):

::

    PASS  frozen       20 of 20 items passed
    PASS  goals        cells_added 1 (at most 4), cells_moved 0 (at most 0), nets_rerouted 7 (at most 8)
    PASS  slack        setup/func/slow_1p08V_125C 1.18 ns; output_setup/func/slow_1p08V_125C 0.1844 ns, bunch_clk to out_data[8]
                       hold/func/fast_1p32V_m40C 0.059417 ns; output_hold/func/fast_1p32V_m40C 0.093937 ns, bunch_clk to out_data[4]
    PASS  equiv        11039 of 11039 registers' next states proved equal to the synthesised netlist
    PASS  drc          deck ran 591 KLayout rules, density; 0 violations (873 bond pad markers inside black boxes not counted)
    PASS  lvs          compared 594937 instances, 73451 nets and 47 ports

Lines of the project scripts:

::

    PASS floorplan: 0 rules failed, .../gravina_pda/eco/flow/results/eco_place.def
    PASS signal wiring: 73404 signal and clock nets, 589450 wires and 529321 vias of the routed DEF; left out: 43 pad-to-bond-pad nets; none above Metal5
    PASS scan chains: 12 of 12 chains from lane0_data to lane2_data, 11025 of 11025 scan registers
    utilization 53.35%: standard cells 1.2479 mm2, macros 0.9748 mm2, core 2056.32 x 2056.32 um less the 250 x 250 um keep-out
    PASS clock insertion: core_clk latest 3.263 ns, bunch_clk 3.331 ns, ring_clk 2.741 ns
    PASS lag window: least lag 2.496 ns on the falling edge, at least 2.42 ns at the fast corner
    PASS lag window: largest lag 4.856 ns on the falling edge, at most 5.01 ns at the slow corner
    PASS data before select: least margin 2.005 ns (out_data[10], falling edge) at the fast corner, 3.509 ns at the slow corner
    PASS reset check: out_clk, out_data, ring_out and status known and out_data idle, late in reset and for 10000 ns after it, with 8 seeds
    PASS scan shift: 12 chains, 11025 flip-flops, each shows the pattern after its length
    PASS root gate check: the root gate is closed in all 4600 core cycles, the select gate open in 0 of 1600 bunch cycles
    PASS power_idle: idle cells / full load cells: 14.0% (at most 15%), 0 memories enabled, 1.138 over 8.135 mW
    PASS power_partial: partial core / full load core: 36.6% (at most 40%), 4.298 over 11.749 mW
    PASS scan capture: u_core/u_out_link/select_enable_observed took the enable in 2 states
    Verdict: EQUIVALENT (exit 0): ... mode replace ... scan_en=0 (changed RTL's synthesis against the changed RTL)
    Verdict: EQUIVALENT (exit 0): ... mode replace ... scan_en=0 (routed netlist against that synthesis)

The floorplan check's ``keep-out blockages`` rule reads the export of the change's database (``eco_place.def``), which keeps the routing blockages that the final DEF leaves out. The hand-off views were built from the change's final database and each read back (``views: 14 passed, 0 failed``).

Before and after
~~~~~~~~~~~~~~~~

.. list-table:: release 1.0 (r36) against release 1.1 (r39), both from a fresh clone
   :header-rows: 1

   * - Figure
     - r36
     - r39
   * - register setup at slow, hold at fast
     - +1.180, +0.059 ns
     - +1.180, +0.059 ns
   * - output setup at slow, hold at fast
     - +0.183, +0.096 ns
     - +0.184, +0.094 ns
   * - falling lag, least at fast and largest at slow
     - 2.498, 4.858 ns
     - 2.496, 4.856 ns
   * - rising lag, least at fast and largest at slow
     - 3.122, 6.077 ns
     - 3.119, 6.073 ns
   * - data before select, least at fast and at slow
     - 2.006, 3.511 ns
     - 2.005, 3.509 ns
   * - clock insertion, core, bunch, ring
     - 3.263, 3.332, 2.741 ns
     - 3.263, 3.331, 2.741 ns
   * - idle, partial load
     - 14.0%, 36.6%
     - 14.0% (1.138 over 8.135 mW), 36.6% (4.298 over 11.749 mW)
   * - IR drop, VDD and VSS
     - 0.296%, 0.244%
     - 0.296%, 0.244%
   * - cells added, moved, removed; nets rerouted
     -
     - 1, 0, 0 (18 fill cells replaced by the register and one fill cell); 7
   * - scan flip-flops, chain 10
     - 11,024; 1,167
     - 11,025; 1,168
   * - LVS instances, nets
     - 594,953; 73,450
     - 594,937; 73,451

The lags are those of the lag window check's lines for each ``out_data`` bit. The window asks for at least 2.80 ns at the fast corner and at most 6.38 ns at the slow corner on the rising edge, and 2.42 and 5.01 ns on the falling edge.

The release bars of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/gravina_pda_eco.toml --release --out build/signoff/release11`` on the build of r39 ran from 16:14 to 16:54 UTC (40 minutes) and passed every bar, the frozen check and the record's comparison with runs/signoff.csv included:

::

    PASS  frozen       20 of 20 items passed, 447 s
    PASS  drc          3 of 3 items passed, 1998 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  lvs          27 of 27 items passed, 2358 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS gravina_pda_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock check is not applicable in a fresh clone (release 1.0's section below), and the rebuilt, levels and faults checks have nothing to judge in this configuration.

The extra DRC rules on release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-drc-extra`` runs the kit's extra rules alone on release 1.1's GDS, as ``make drc-extra`` does on release 1.0's. It was started at 14:27 UTC on 2026-12-24 on the GDS of commit e79cc65 in the working copy, which ``strmcmp`` finds equal to r39's (its final DEF is equal to the byte). The sign-off command began the deck's parts at 14:37:45, each on one core, and ran the main rules and density beside them.

.. list-table::
   :header-rows: 1

   * - Part
     - Rules
     - Result
   * - extra1
     - with extra2, extra3 and extra5, 91
     - ended at 14:55, after 1,041 s, 0 markers
   * - extra2
     -
     - ended at 14:57, after 1,140 s, 0 markers
   * - extra5
     -
     - ended at 15:08, after 649 s, 0 markers
   * - extra3
     -
     - ended at 15:12, after 1,006 s, 0 markers
   * - extra4
     - 2 (LU.c, LU.c1)
     - ended at 18:03, after 12,299 s, 0 markers
   * - extra0
     - 179 (NW.a onwards)
     - ended at 19:28, after 17,439 s, 0 markers

The main rules, density among them, ended in the same run with no marker but the 873 where a bond pad meets its I/O cell, as in every sign-off run. The run ended at 19:28 UTC:

::

    PASS  drc          3 of 3 items passed, 17904 s
            note: not counted: 873 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    SIGNOFF PARTIAL gravina_pda_eco (not signed off): 1 passed; not run: lock, design, bench, ...

``SIGNOFF PARTIAL`` is the verdict of an ``--only`` run. Every extra rule of the kit ran on release 1.1's GDS and found no marker. On release 1.0's GDS the n-well part never ended (below), so the extra rules stay open for release 1.0.

Release 1.0: runs r35 and r36
-----------------------------

Release 1.0 is rebuilt once from a fresh clone with an empty build folder (``build`` a link to an empty cache folder) by ``make signoff SIGNOFF_ARGS=--record``: synthesis, the layout to the sealed and filled GDS, the hand-off views, the whole sign-off command and every project script on the sign-off's parasitics.

Run r35 (commit e3e5934)
~~~~~~~~~~~~~~~~~~~~~~~~

The first clean rebuild took 49 minutes (2,951 s). The sign-off command passed, but the project's verdict failed on two checks, because ``make gds`` never writes the placed DEF (``3_place.def``), which the floorplan and utilization checks read, and the working copies that these checks had run on still held one from an earlier ``make place``:

::

    FAIL floorplan: exit status 2, FAIL input: .../build/gravina_pda/flow/results/3_place.def: cannot read (No such file or directory)
    FAIL utilization: exit status 2, FAIL utilization: .../build/gravina_pda/flow/results/3_place.def: cannot read (No such file or directory)
    VERDICT FAIL: 2 of 11 results fail and are not pending (floorplan, utilization); build, sign-off command and project checks

Commit 7193a38 adds ``place`` to the targets that ``make signoff`` builds. The layout of r35 is the same as that of run r34 in every figure that the sign-off command reports.

Run r36 (commit 7193a38): release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second clean rebuild took 51 minutes (3,076 s, from 02:49 to 03:40 UTC): 210 s for synthesis, layout, GDS and views, 2,116 s for the sign-off command and the rest for the project scripts, of which ``make power`` took 599 s. Its layout, timing and power equal those of r35 to the last digit reported.

::

    signoff_all: build: exit status 0 after 210 s
    SIGNOFF PASS gravina_pda: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    PASS build
    PASS signoff
    PASS floorplan
    PASS utilization
    PASS clock_insertion
    PASS lag_window
    PASS reset_x
    PASS scan_shift
    PASS root_gate
    PASS power_idle
    PASS power_partial
    VERDICT PASS: all 11 results pass; build, sign-off command and project checks

Lines of the sign-off command's report:

::

    PASS  slack        78 of 78 items passed
            setup/func/slow_1p08V_125C 1.18 ns, queue bank read data
            output_setup/func/slow_1p08V_125C 0.18288 ns, bunch_clk to out_data[8]
            hold/func/fast_1p32V_m40C 0.059417 ns
            output_hold/func/fast_1p32V_m40C 0.095625 ns, bunch_clk to out_data[4]
    PASS  ir           drop/VDD 0.29648 % (at most 1.6), 3.2 mV; drop/VSS 0.2438 %, 2.63 mV
            note: activity is counted from 915261 to 940541 ns of the run's 1.53584e+06
    PASS  drc          deck ran 591 KLayout rules, density; 0 violations
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: not counted: 873 markers inside black boxes, where a bond pad meets its I/O cell
    PASS  lvs          compared 594953 instances, 73450 nets and 47 ports
    PASS  routing      0 violations, 0 opens, 0 shorts
    PASS  mutants      all 90 % (27 of 30 caught), control 90 % (18 of 20 caught)
    PASS  coverage     lines 99.004 % (1789 of 1807), branches 95.434 % (857 of 898)
    PASS  rtl          not a full proof: 10 of 35353 compare points rest on 20000 random cycles

Lines of the project scripts:

::

    PASS utilization: 51.922% (standard cells 1.1883 mm2, macros 0.9748 mm2, core less the keep-out 4.1660 mm2)
    PASS signal wiring: 73403 signal and clock nets, 589437 wires and 529310 vias of the routed DEF; left out: 43 pad-to-bond-pad nets; none above Metal5
    PASS clock insertion: core_clk latest 3.263 ns, bunch_clk 3.332 ns, ring_clk 2.741 ns
    PASS lag window: least lag 2.498 ns on the falling edge at the fast corner, largest 4.858 ns at the slow corner
    PASS data before select: least margin 2.006 ns at the fast corner, 3.511 ns at the slow corner
    PASS scan shift: 12 chains, 11024 flip-flops, each shows the pattern after its length
    PASS root gate check: root gate closed in 4600 of 4600 core cycles, select gate open in 0 of 1600 bunch cycles
    idle cells / full load cells: 14.0% (at most 15%), 0 memories enabled: met
    partial core / full load core: 36.6% (at most 40%): met

The hand-off views of r36 were built and each read back (14 checks pass, Hand-off views).

The release bars of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/gravina_pda.toml --release --out build/signoff/release`` on the build of r36 ran from 03:32 to 04:16 UTC (44 minutes) and passed every bar, the record's comparison with runs/signoff.csv included:

::

    PASS  record       21 of 21 items passed, 0 s
    PASS  drc          3 of 3 items passed, 2145 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS gravina_pda: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The extra DRC rules on release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command leaves the kit's extra rules out of this die and of a release. ``make drc-extra`` runs them alone, from a copy of the configuration with ``extra_rules = true``, with ``--only drc`` and its own output folder. It was started at 02:22 UTC on the GDS of run r35, which ``strmcmp`` finds equal to r36's. The deck is split into six parts, each on one core:

.. list-table::
   :header-rows: 1

   * - Part
     - Rules
     - Result
   * - extra1, extra2, extra3, extra5
     - 91
     - ended, 0 markers
   * - extra4
     - 2 (LU.c, LU.c1)
     - ended at 05:35 UTC, 0 markers
   * - extra0
     - 179 (NW.a onwards)
     - not ended at 05:55 UTC, after 3 hours 33 minutes

A second run of ``make drc-extra`` on release 1.0's GDS, rebuilt by ``make`` in a fresh clone, started at 07:03 UTC on 2026-12-24, and its parts at about 07:08. extra1 ended at 07:27, extra2 at 07:29, extra5 at 07:39 and extra3 at 07:45, each with 0 markers. extra4 and extra0 had not ended at 09:20 UTC, and the run was lost unfinished when the machine that ran it was stopped later that day, with its logs. These times were read from the run while it went on.

An unfinished check is not a pass: the extra rules are open for release 1.0. The main rules and the density rules, which every sign-off run checks, pass with no marker.

Not run or not applicable
~~~~~~~~~~~~~~~~~~~~~~~~~

The lock check is not applicable in a fresh clone, because the locked limits are compared from beside the working copy; in the working copy ``signoff lock`` gives ``LOCK PASS`` on the same commit. The frozen, rebuilt, levels and faults checks have nothing to judge in this configuration, and the record check writes the figures to runs/signoff.csv on a ``--record`` run instead of comparing them.

Power
=====

The chip's power is measured at the slow corner (1.08 V, 125 C) on the layout's netlist, with the activity of four runs of the chip testbench and the parasitics of the layout. The standard cells, the eleven memories and the pads are reported apart, because the targets of the Specification (Power) are stated on the standard cells alone for idle and on the core, cells and memories together, for partial load. The pads are supplied from the I/O rails and are reported for completeness only.

Workloads
---------

.. list-table::
   :header-rows: 1
   :widths: 12 44 22 22

   * - Run
     - Activity in the window
     - Window
     - Target
   * - ``workload``
     - full load: all four lanes with fragment data in 95% of their symbol slots, triggers at 1 MHz
     - the run's measurement window, 250 us
     - reference for both ratios
   * - ``idle``
     - idle words on every lane, no trigger, all clocks running
     - the run's measurement window, 40 us
     - standard-cell power at most 15% of full load, no memory enabled
   * - ``partial``
     - lane 0 at the full-load occupancy, lanes 1 to 3 disabled through the ring, triggers at 250 kHz
     - the run's measurement window, 240 us
     - core power at most 40% of full load
   * - ``bist``
     - the memory self-test from idle, both memory groups
     - from the ring write that starts the test to the first read of ``BIST_STATUS`` that shows ``DONE``, 126.4 us, and each fifth of it
     - the heavier of this and full load sets the static IR-drop workload

The first three windows are the ones that the runs print as ``FIGURE window_from_ns`` and ``FIGURE window_to_ns``. They start after reset and after the ring setup of the run. The ``bist`` run prints no window, so a monitor of the ring pins finds it. The run starts a test that it stops after 20 us, then a full test from idle, which is the one measured, then refused starts and a second full test after traffic. The status is polled every 4 us, so the window can hold up to 4 us after the test has ended. Because the memories are tested in two groups, the self-test is also measured in five equal slices (``bist_1`` to ``bist_5``, 25.3 us each), and the heaviest slice is compared with full load as well.

Activity
--------

The netlist is written from the layout database that is measured, so that the simulated netlist and the analysed one are the same. It is simulated in four states with the kit's cell models written from the slow Liberty (without delays), the clock gate model of the harness folder and the memories' functional models. The testbench is used as it is. Two harness modules are added as further top levels: ``power_ring`` decodes the ring accesses at the pins and prints them, and ``power_window`` dumps every net and cell pin below ``gravina_pda_tb.dut`` from ``+power_from_ns`` to ``+power_to_ns``. Each run is simulated once to find its window and once more for each dump. Every dumping run must show the same window as the first one, and its dump must start and end on the requested times.

Two steps prepare a dump for the power analysis. Stopping a dump writes every signal as unknown, so the file is cut there and ends on the window's last time step. The flat netlist's instance names contain the hierarchy divider (``u_core/u_aligner/...``), which the dump reader splits on unless it is escaped, so the divider is escaped in the dump's scope names. Every pin of a cell with a Liberty view must then take its activity from the dump, or from a clock that the dump also shows, or the analysis fails. The bond pads alone have no Liberty view.

Analysis
--------

The layout database is read with the slow Liberty of the cells, pads and memories, the constraints that the layout flow wrote with the database (the clocks are propagated through the built tree, and ``out_data`` and ``out_clk`` carry a 10 pF board load) and the parasitics of its stage.

.. list-table::
   :header-rows: 1

   * - Stage of the database
     - Parasitics
   * - placement, clock tree
     - estimated from the placement, with the platform's resistance and capacitance per layer
   * - global route
     - estimated from the global route
   * - detailed route
     - extracted from the routed database with the platform's extraction rules
   * - final
     - the slow-corner SPEF that the sign-off command writes, if it is newer than the database, otherwise extracted

The script takes the latest stage whose database is newer than those of every earlier stage, so that a database left from a previous layout run is not used, and it fails while a layout run is in progress.

Standard-cell power is the sum of the sequential, combinational and clock groups of the power report. The memories need a step of their own. Their Liberty gives the energy of an access (29 to 58 pJ) on the clock pin under a condition on the enables (``A_MEN & A_WEN``, for example). The power analysis weighs that energy with the probability of the condition, which it takes from the enables' duty cycles as if they were independent of the clock. A memory's clock is gated, so it runs in exactly the cycles in which the memory is enabled, and the analysis gave 0.2 mW at full load where the accesses take 3.5 mW. The access energy is therefore counted from the dump: at each edge of a memory clock pin, the condition of each of the pin's Liberty entries is evaluated on the values that the memory's pins held before the edge, and the matching energy is added. The analysis itself keeps the memories' leakage and the energy of their other pins, with their clock pins set quiet. Core power is the standard cells plus the memories. A memory counts as enabled when any of its pins whose name ends in ``MEN`` (the enables of both ports and of the self-test) is high at any time in the window.

Results
-------

The figures below come from the routed database of the layout run of 07:01 UTC on 23 December 2026 (SHA-1 ``f22df3af``, 74,125 instances without fill and decoupling cells), with parasitics extracted from it at the slow corner. All four runs passed their own checks on this netlist (``BENCH PASS``).

.. list-table:: Power at the slow corner, mW
   :header-rows: 1

   * - Run
     - Standard cells
     - Memories
     - Core
     - Pads
     - Total
     - Memories enabled
   * - ``workload``
     - 19.18
     - 3.62
     - 22.80
     - 55.00
     - 77.79
     - 11
   * - ``idle``
     - 3.77
     - 0.02
     - 3.79
     - 73.00
     - 76.79
     - 0
   * - ``partial``
     - 12.64
     - 1.01
     - 13.65
     - 68.01
     - 81.65
     - 5
   * - ``bist``
     - 9.67
     - 14.99
     - 24.67
     - 73.01
     - 97.68
     - 11
   * - ``bist_1`` (first fifth)
     - 11.41
     - 26.57
     - 37.98
     - 72.99
     - 110.97
     - 6

.. list-table:: Targets
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Result
   * - idle standard cells over full-load standard cells
     - 15%
     - 19.7% (3.77 over 19.18 mW), no memory enabled
     - missed
   * - partial-load core over full-load core
     - 40%
     - 59.9% (13.65 over 22.80 mW)
     - missed
   * - IR-drop workload
     - the heavier of full load and self-test
     - self-test 24.67 mW on average and 37.98 mW in its first fifth, full load 22.80 mW
     - self-test

The self-test is the heavier workload. Its first fifth runs the four bank-0 queue memories and both merger memories in every core cycle. The second group (the bank-1 queue memories and the frame buffer) runs in the third fifth, which takes 30.3 mW.

The clock tree takes 7.5 mW at full load and 2.1 mW at idle, which is over half of the idle standard-cell power. The aligner's clock gate is open in every cycle at full load and at partial load, because an outstanding trigger keeps it open, and the aligner takes 4.4 mW of the 13.6 mW of partial load. Each lane's decoder is clocked in about 90% of the cycles while its lane streams. During the self-test the merger takes 1.6 mW with the core data path in soft reset.

.. list-table:: Largest parts of the power, mW
   :header-rows: 1

   * - Part
     - ``workload``
     - ``idle``
     - ``partial``
     - ``bist``
   * - clock tree
     - 7.46
     - 2.06
     - 5.48
     - 4.43
   * - ``u_aligner``
     - 4.50
     - 0.01
     - 4.45
     - 0.01
   * - ``u_lane_decoder``, four lanes
     - 2.08
     - 0.03
     - 0.58
     - 0.02
   * - ``u_merger``
     - 1.35
     - 0.01
     - 0.36
     - 1.59
   * - queue banks, eight, memories included
     - 1.28
     - 0.06
     - 0.41
     - 12.27
   * - merger banks and frame buffer, memories included
     - 2.50
     - 0.04
     - 0.71
     - 4.63
   * - cells without a unit name (logic and repair buffers)
     - 1.34
     - 0.26
     - 0.42
     - 0.89
   * - ``u_out_link``
     - 0.63
     - 0.58
     - 0.60
     - 0.53
   * - ``u_lane_rx``, four lanes
     - 0.29
     - 0.35
     - 0.09
     - 0.01

The global-route database of the layout run of 06:33 UTC, with parasitics estimated from the global route, gave 18.9% and 59.2% and the self-test as the heavier workload as well.

Results on run r14
------------------

The units' register banks then got their own clock gates (commits a236e98 to 2407631), and run r14 laid out that RTL. ``make power`` on r14's routed database, with the sign-off command's extracted parasitics at the slow corner, gave the figures below. All runs passed their own checks.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells (mW)
     - Memories (mW)
     - Core (mW)
     - Memories enabled
   * - workload
     - 9.565
     - 3.614
     - 13.179
     - 11
   * - idle
     - 3.767
     - 0.015
     - 3.782
     - 0
   * - partial
     - 4.515
     - 1.008
     - 5.523
     - 5
   * - bist
     - 6.777
     - 14.994
     - 21.771
     - 11
   * - bist, first fifth
     - 8.576
     - 26.569
     - 35.145
     - 6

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

The finer gating cut full load to half and partial load to 40% of their earlier figures, but left idle where it was, so the idle ratio doubled. At idle the clock tree takes 1.89 mW, the lane FIFOs 0.69 mW, the lane receivers 0.34 mW and the output link 0.28 mW. The idle target therefore needs gating near the clock roots, so that the trunks to the units' gates stop, and less activity in the lane FIFOs' synchronizers and the lane receivers while the lanes send idle words.

Results on run r15
------------------

Run r15 laid out the RTL with the core root gate, the FIFOs' write-data isolation and the quieter lane receiver (commit 23b9581, review case L1). ``make power`` on its routed database, with the sign-off command's extracted parasitics at the slow corner, gave the figures below. All runs passed their own checks.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells (mW)
     - Memories (mW)
     - Core (mW)
     - Memories enabled
   * - workload
     - 9.730
     - 3.615
     - 13.345
     - 11
   * - idle
     - 1.709
     - 0.015
     - 1.723
     - 0
   * - partial
     - 4.908
     - 1.008
     - 5.916
     - 5
   * - bist
     - 7.486
     - 14.994
     - 22.480
     - 11
   * - bist, first fifth
     - 9.377
     - 26.569
     - 35.946
     - 6

.. list-table::
   :header-rows: 1

   * - Target
     - Result on r15
   * - idle cells at most 15% of full-load cells
     - 17.6% (1.709 over 9.730 mW): missed
   * - partial-load core at most 40% of full-load core
     - 44.3% (5.916 over 13.345 mW): missed
   * - heavier workload for the IR drop
     - the self-test (22.5 mW, 35.9 mW in its first fifth, against 13.3 mW)

At idle the root gate stays closed, and the clock trees take 0.813 mW, the output link 0.293 mW (the select chain's 13 strong buffers toggle at 40 MHz while idle symbols are sent), the lane receivers 0.137 mW and the lane FIFOs' synchronizers 0.091 mW. The 94 flip-flops on the free core root are spread over the die, so the free tree still reaches every street. At partial load the root gate is open in 88% of the core cycles, because an outstanding trigger keeps the aligner requesting the clock, so partial load gained nothing from it and paid for the gate and the request logic: 44.3% against 41.9% in r14. Run r16, the same RTL with the root gate placed beside the core clock pad, gave 9.322 mW of cells and 12.937 mW of core at full load, 1.679 mW at idle (18.0%) and 5.505 mW of core at partial load (42.6%), both still missed. Reaching both targets needs the aligner to stop requesting the clock while it only waits for a fragment, and fewer flip-flops on the free core root.

Results on run r24
------------------

Runs r17 to r24 (runs/r17.rst) narrowed the clock requests of a waiting decoder and aligner, fenced the free core root's registers beside the root gate, and balanced the clock tree only up to the gates. Run r24 is the RTL of commit da8970a through the flow of commit 8228274. ``make power`` on its routed database, with the sign-off command's extracted parasitics at the slow corner, gave the figures below. All runs passed their own checks.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells (mW)
     - Memories (mW)
     - Core (mW)
     - Memories enabled
   * - workload
     - 8.292
     - 3.614
     - 11.906
     - 11
   * - idle
     - 1.383
     - 0.015
     - 1.398
     - 0
   * - partial
     - 3.556
     - 1.008
     - 4.564
     - 5
   * - bist
     - 6.533
     - 14.994
     - 21.527
     - 11
   * - bist, first fifth
     - 8.491
     - 26.569
     - 35.060
     - 6

.. list-table::
   :header-rows: 1

   * - Target
     - Result on r24
   * - idle cells at most 15% of full-load cells
     - 16.7% (1.383 over 8.292 mW): missed
   * - partial-load core at most 40% of full-load core
     - 38.3% (4.564 over 11.906 mW): met
   * - heavier workload for the IR drop
     - the self-test (21.5 mW, 35.1 mW in its first fifth, against 11.9 mW)

The clock trees fell from 3.90 to 2.93 mW at full load and from 0.78 to 0.45 mW at idle (r16 to r24). In the partial-load run the root gate is open in 72.6% of the core cycles, against 88% before. The idle budget is 1.244 mW and 0.14 mW is still over it. Of the 1.383 mW, the clock trees take 0.447 mW (the bunch tree most of it, which must reach the lane receivers on the west edge, the output link on the east edge and the trigger input on the south edge), the output link 0.297 mW (the select chain's 13 strong buffers toggle at 40 MHz with the forwarded clock), cells without a unit name 0.184 mW, the lane receivers 0.136 mW and the lane FIFOs' write sides 0.093 mW. These run in the bunch domain, which has no root gate, because the lanes, the bunch counter and the link run in every bunch cycle at idle.

Results on run r31
------------------

Run r31 (runs/r25.rst) is the RTL of commit cbedaa1 through the flow of commit 3b87e18: the select delay has two more strong buffers, its wires run on Metal4 and Metal5, and gates behind unit gates take their clock through buffers of their own. ``make power`` on its routed database, with the sign-off command's extracted parasitics at the slow corner, gave the figures below. All runs passed their own checks.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells (mW)
     - Memories (mW)
     - Core (mW)
     - Memories enabled
   * - workload
     - 8.332
     - 3.614
     - 11.947
     - 11
   * - idle
     - 1.441
     - 0.015
     - 1.456
     - 0
   * - partial
     - 3.613
     - 1.008
     - 4.621
     - 5
   * - bist
     - 6.376
     - 14.994
     - 21.370
     - 11
   * - bist, first fifth
     - 8.356
     - 26.569
     - 34.925
     - 6

.. list-table::
   :header-rows: 1

   * - Target
     - Result on r31
   * - idle cells at most 15% of full-load cells
     - 17.3% (1.441 over 8.332 mW): missed
   * - partial-load core at most 40% of full-load core
     - 38.7% (4.621 over 11.947 mW): met
   * - heavier workload for the IR drop
     - the self-test (21.4 mW, 34.9 mW in its first fifth, against 11.9 mW)

Idle rose from 1.383 to 1.441 mW against r24. The output link took 0.327 mW (0.297 in r24), because the two added stages of the select delay toggle at 40 MHz with the forwarded clock, and the clock trees 0.457 mW (0.447). The rest of the idle power is as in r24: cells without a unit name 0.196 mW, the lane receivers 0.139 mW and the lane FIFOs' write sides 0.094 mW, all in the bunch domain.

Estimates and limits
--------------------

Before the detailed route the parasitics are an estimate. The extraction above is the layout flow's own, with the platform's rules, and not yet the sign-off command's. The simulation has no delays, so glitches are not counted. A database from the placement stage has no clock tree yet, so its clock power is too low. The memories' pins other than the clocks keep the analysis's independent weighting, which is small beside the access energy. The pads' power depends on the board load in the constraints, and it is higher at idle than at full load because the idle symbol toggles every output at each half symbol.

Running
-------

``make power`` measures the four runs on the latest stage and writes ``power.rpt`` and ``power.json`` in ``build/power``, with each run's logs, dumps and power reports in a folder named after the stage. It fails if an input is missing, a run ends before its window closes, the self-test does not finish, a pin is left without activity, or a target is missed. ``make test-power`` reads the idle dump at the testbench's scope, one level above the design, where no pin of the design is found, and passes only if the measurement fails for that reason.

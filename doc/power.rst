Power
=====

The core of gravina-pda, its standard cells and its eleven memories, is supplied from the twelve core supply pads. The pads themselves are supplied from the I/O rails. Power is measured on the routed netlist at the slow corner (1.08 V, 125 C) with the activity of four runs of the chip testbench, and the standard cells, the memories and the pads are reported apart.

Targets
-------

The targets are those of the Specification, section Power.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Target
     - Limit
     - Measured on
   * - idle power
     - standard-cell power at most 15% of the full-load standard-cell power, with no memory enabled
     - ``idle`` against ``workload``
   * - partial-load power
     - core power, memories included, at most 40% of the full-load core power
     - ``partial`` against ``workload``
   * - static IR drop
     - at most 2% per rail at 1.25 times the power of the heavier of full load and memory self-test, fed from the twelve core supply pads only, which is 1.6% at the workload's own power
     - the heaviest fifth of ``bist``

Workloads
---------

Each workload is one run of the chip testbench (``+test=<run>``), used as it is, and is measured over a window of that run.

.. list-table::
   :header-rows: 1
   :widths: 14 46 20 20

   * - Run
     - Activity in the window
     - Window (ns)
     - Length
   * - ``workload``
     - full load: all four lanes with fragment data in 95% of their symbol slots, triggers at 1 MHz
     - 20,630 to 270,630
     - 250 us
   * - ``idle``
     - idle words on every lane, no trigger, all clocks running
     - 5,205 to 45,205
     - 40 us
   * - ``partial``
     - lane 0 at the full-load occupancy, lanes 1 to 3 disabled through the ring, triggers at 250 kHz
     - 9,305 to 249,305
     - 240 us
   * - ``bist``
     - the memory self-test of both memory groups, started from idle
     - 915,261 to 1,025,461
     - 110.2 us
   * - ``bist_1`` to ``bist_5``
     - the five equal parts of the ``bist`` window, in order
     - from 915,261 in steps of 22,040
     - 22.04 us each

The testbench marks the first three windows itself (``FIGURE window_from_ns`` and ``FIGURE window_to_ns``), after reset and the ring setup of the run. The ``bist`` run has no mark, so its window is found from the ring accesses at the pins. It runs from the write to ``BIST_CONTROL`` that starts a test to the first read of ``BIST_STATUS`` that shows ``DONE``. The run starts a test that it stops after 20 us, then a full test from idle, then starts that are refused and a second full test after traffic. The window is that of the first full test, and the stopped and refused tests are passed over. The status is polled every 4 us, so the window can hold up to 4 us after the test has ended.

The memories are tested in two groups, so the self-test is measured in fifths as well. The first fifth runs the four bank-0 queue memories and both merge bank memories in every core cycle, and the second group (the bank-1 queue memories and the frame buffer) mostly in the third and fourth.

Measurement
-----------

``make power`` measures the layout database of the latest stage of the layout flow. The figures in this document are taken on the final database, with the slow-corner parasitics that the sign-off command extracts from it.

Activity
~~~~~~~~

The netlist is written from the measured database, without the cells that are only drawn (bond pads, corners, pad fillers, fill and decoupling cells), so that the simulated netlist and the analysed one are the same. It is simulated with cell models written from the slow Liberty without delays, the clock gate model of the harness folder (``scripts/harness``) and the memories' functional models. Two harness modules are added as further top levels. ``power_ring`` decodes the ring accesses at the pins and prints them, and ``power_window`` dumps every net and cell pin below ``gravina_pda_tb.dut`` from ``+power_from_ns`` to ``+power_to_ns``.

Each run is simulated once to find its window and once more for each dump. Every dumping run must show the same window as the first one, and its dump must start and end on the requested times. Stopping a dump writes every signal as unknown, so the file is cut there. The flat netlist's instance names contain the hierarchy divider (``u_core/u_aligner/...``), which the dump reader splits on unless it is escaped, so the divider is escaped in the dump's scope names.

Analysis
~~~~~~~~

The database is read with the slow Liberty of the cells, pads and memories and with the constraints that the layout flow wrote with it. The clocks are propagated through the built tree, and ``out_data`` and ``out_clk`` carry their 10 pF board load. Every pin of a cell with a Liberty view must take its activity from the dump, or from a clock that the dump also shows, or the measurement fails.

.. list-table:: Parasitics by stage of the database
   :header-rows: 1

   * - Stage
     - Parasitics
   * - placement, clock tree
     - estimated from the placement, with the platform's resistance and capacitance per layer
   * - global route
     - estimated from the global route
   * - detailed route
     - extracted from the routed database with the platform's extraction rules
   * - final
     - the sign-off command's slow-corner SPEF if it is newer than the database, otherwise extracted as for the detailed route

The latest stage is the one whose database is newer than those of every earlier stage, so that a database left from an earlier layout run is never used. The measurement fails while a layout run is in progress.

What is counted
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Figure
     - Contents
   * - standard cells
     - the sequential, combinational and clock groups of the power report, which together hold every standard cell, the clock gates and clock tree buffers included
   * - memories
     - the macro group of the power report (leakage and the pins other than the clocks), plus the access energy counted from the dump
   * - core
     - standard cells and memories
   * - pads
     - the pad group, supplied from the I/O rails and reported for completeness only
   * - total
     - core and pads

The memories' Liberty gives the energy of an access (29 to 58 pJ) on the clock pin under a condition on the enables (``A_MEN & A_WEN``, for example). The power analysis would weigh that energy with the probability of the condition, taken from the enables' duty cycles as if they were independent of the clock. A memory's clock is gated and runs in exactly the cycles in which the memory is enabled, so that weighting counts only a small part of the accesses (0.2 mW against 3.5 mW at full load in the first measurement, record of run r9, section Power). The access energy is therefore counted from the dump instead. At each edge of a memory's clock pin, the condition of each of the pin's Liberty entries is evaluated on the values that the memory's pins held before the edge, and the matching energy is added. In the analysis the memories' clock pins are set quiet.

A memory counts as enabled when any of its pins whose name ends in ``MEN`` (the enables of both ports and of the self-test) is high at any time in the window.

The report also splits the power by unit. A unit is an instance below ``u_core``, and its row includes the memories of that unit. The lanes' units and the eight queue banks are each summed into one row. ``clock_tree`` is the clock tree buffers of all three clocks, ``pads`` the pad cells, and ``unnamed`` the cells outside the units, such as top-level logic and repair buffers. The rows other than ``pads`` add up to the core power.

Clock gating and power structure
--------------------------------

The figures rest on the clock gating of the Specification, section Clock gating, and on the clock tree and floorplan built for it.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Part
     - Function
   * - unit gates
     - Each unit has one clock gate at its root, and each memory wrapper one for its macro, one for its read data register and one for its self-test collar. A memory's gate opens only for an access or for the self-test, so no memory is enabled at idle.
   * - core root gate
     - ``u_core_root_gate`` in ``pda_core`` clocks every unit gate, memory gate and collar of the core domain. Its enable ``core_busy`` is the OR of the units' ``clock_request`` outputs. It is closed at idle and open for the whole self-test.
   * - narrowed requests
     - A lane decoder that waits inside a fragment for the lane's next word does not request the clock. The aligner's prescaler has its own gate on the ungated root, so outstanding triggers alone request the root gate in two cycles of eight.
   * - free core root
     - The 94 flip-flops that stay on ``core_clk`` (synchronizers, the reset controller and the frame buffer's space flag) and the prescaler's gate are fenced into one block beside the root gate at the core clock pad, which keeps the ungated tree short.
   * - core clock tree
     - The tree is balanced only up to the gates, so no delay buffer sits above a gate. A gate behind a unit gate takes the unit gate's output through a buffer of its own.
   * - bunch domain
     - There is no root gate, because the lane receivers, the trigger unit's bunch counter and the output link's registers run in every bunch cycle at idle. The output select delay has a gate of its own that stops it between frames, and the idle symbol's halves are equal, so the output pins hold still. The lane and trigger FIFOs hold their write data at zero between writes.

Figures
-------

The figures below are those of run r65 at 7.407 ns, with the sign-off command's extracted parasitics at the slow corner. Every run passed its own checks on the netlist (``BENCH PASS``).

.. table:: Power of run r65 at the slow corner, mW

   ========  =====  ========  ======  ======  =======  ================
   Run       Cells  Memories    Core    Pads    Total  Memories enabled
   ========  =====  ========  ======  ======  =======  ================
   workload  8.435     3.614  12.050  19.228   31.278  11
   idle      1.193     0.015   1.208   5.147    6.355  0
   partial   3.453     1.009   4.462   8.947   13.409  5
   bist      7.189    17.196  24.385   5.154   29.539  11
   bist_1    9.078    30.875  39.952   5.147   45.099  6
   bist_2    7.220    19.193  26.413   5.147   31.559  9
   bist_3    8.318    23.038  31.356   5.158   36.514  5
   bist_4    6.170    11.207  17.376   5.159   22.535  5
   bist_5    5.139     1.775   6.914   5.160   12.074  1
   ========  =====  ========  ======  ======  =======  ================

.. list-table:: Targets on run r65
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Result
   * - idle cells over full-load cells
     - 15%, no memory enabled
     - 14.1% (1.193 over 8.435 mW), no memory enabled
     - met
   * - partial-load core over full-load core
     - 40%
     - 37.0% (4.462 over 12.050 mW)
     - met
   * - heavier workload for the IR drop
     - the heavier of full load and self-test
     - self-test, 24.385 mW on average and 39.952 mW in its first fifth, against 12.050 mW at full load
     - self-test
   * - static IR drop at the heaviest fifth
     - 1.6% per rail
     - see IR drop
     - see IR drop

Idle power by unit and clock branch
-----------------------------------

``make power-branches`` splits one run's standard-cell power (idle by default) on make power's snapshot and parasitics. A clock tree cell counts toward the unit whose registers and gates it alone drives, or toward the trunk when it drives several units. The select delay (its gate, its fifteen buffers, the join gate and the two select drivers, with the wire they drive) and the output stage's registers and multiplexers are counted apart. The select delay is stopped between frames by its own gate, and the idle symbol has equal halves (Specification, Budgets). The split below is that of run r36, whose core clock ran at 8.695 ns, so the core tree's share is somewhat higher at 7.407 ns.

.. list-table:: Idle standard-cell power by part at the slow corner, mW
   :header-rows: 1

   * - Part
     - r36
   * - select delay (cells and wire)
     - 0.006
   * - output registers and multiplexers
     - 0.023
   * - bunch tree, trunk shared by several units
     - 0.150
   * - bunch tree, lane receivers (west)
     - 0.058
   * - bunch tree, trigger and bunch counter (south)
     - 0.014
   * - bunch tree, output link (east)
     - 0.091
   * - bunch tree, FIFO write sides
     - 0.010
   * - bunch tree, frame buffer read side
     - 0.012
   * - bunch tree, ring shadow, counters and resets
     - 0.010
   * - core tree up to the gates, free root
     - 0.141
   * - ring tree
     - 0.037
   * - lane receivers
     - 0.124
   * - lane FIFOs (write sides and pointer synchronizers)
     - 0.089
   * - trigger unit
     - 0.061
   * - frame buffer pointers and synchronizers
     - 0.061
   * - output link logic
     - 0.018
   * - reset controller and ring
     - 0.052
   * - cells without a unit name
     - 0.134
   * - other units (core side, leakage)
     - 0.043
   * - standard cells
     - 1.136

What remains at idle runs in every cycle by design: the bunch tree to the lane receivers, the trigger unit and the output link's registers, the lane receivers' capture and idle compare, the FIFO pointers' synchronizers in both domains, the core tree up to the closed root gate and the free core root, and the leakage of every cell (about 0.09 mW in run r36). The per-unit table of ``make power`` for run r65:

.. table:: Power by unit on run r65 at the slow corner, mW

   =====================  ========  ========  ========  ========  ========  ========  ========  ========  ========
   Unit                   workload      idle   partial      bist    bist_1    bist_2    bist_3    bist_4    bist_5
   =====================  ========  ========  ========  ========  ========  ========  ========  ========  ========
   pads                     19.228     5.147     8.947     5.154     5.147     5.147     5.158     5.159     5.160
   clock_tree                2.863     0.462     1.467     2.914     3.110     2.983     2.865     2.837     2.773
   unnamed                   1.693     0.195     0.565     1.064     1.559     1.006     1.637     0.736     0.352
   u_queue_bank x8           1.299     0.015     0.405    14.113    20.279    19.749    20.659     9.201     0.745
   u_out_buffer              0.982     0.007     0.283     2.460     0.023     1.347     5.197     3.642     2.100
   u_lane_decoder x4         0.900     0.024     0.290     0.023     0.032     0.028     0.019     0.018     0.017
   u_merge_bank0             0.770     0.002     0.214     1.429     6.955     0.184     0.009     0.009     0.009
   u_merge_bank1             0.758     0.002     0.211     1.436     6.991     0.184     0.009     0.009     0.009
   u_aligner                 0.566     0.009     0.173     0.190     0.190     0.190     0.192     0.190     0.188
   u_merger                  0.486     0.004     0.120     0.104     0.157     0.091     0.091     0.091     0.091
   u_frame_encoder           0.414     0.002     0.109     0.005     0.004     0.004     0.009     0.005     0.004
   u_out_link                0.295     0.044     0.112     0.283     0.281     0.281     0.282     0.284     0.287
   u_lane_rx x4              0.289     0.141     0.077     0.011     0.011     0.011     0.011     0.011     0.011
   u_lane_fifo x4            0.256     0.101     0.147     0.047     0.045     0.046     0.050     0.047     0.045
   u_out_buffer_ctrl         0.168     0.064     0.093     0.027     0.023     0.025     0.035     0.028     0.024
   u_frag_queue x4           0.131     0.004     0.036     0.032     0.049     0.040     0.041     0.020     0.010
   u_trigger_unit            0.081     0.068     0.075     0.055     0.055     0.055     0.055     0.055     0.055
   u_ring_ctrl               0.056     0.028     0.047     0.054     0.051     0.051     0.053     0.056     0.057
   u_reset_ctrl              0.034     0.034     0.034     0.034     0.034     0.034     0.034     0.034     0.034
   u_core_root_gate          0.005     0.001     0.004     0.005     0.005     0.005     0.005     0.005     0.005
   u_mbist                   0.003     0.000     0.001     0.100     0.097     0.098     0.105     0.100     0.097
   =====================  ========  ========  ========  ========  ========  ========  ========  ========  ========

IR drop
-------

The sign-off command's ir check takes the static drop on VDD and VSS with the core fed from the twelve core supply pads. Its limit of 1.6% at the workload's own power is the Specification's 2% at 1.25 times that power. The self-test is the heavier workload, and its heaviest fifth (``bist_1``, 39.952 mW of core on run r65) draws 3.3 times full load and 1.6 times the self-test's average. The check is therefore run over that fifth, 915,261 to 937,301 ns of the self-test run, which ``power.from_ns`` and ``power.to_ns`` set in the sign-off configuration.

.. list-table:: Static IR drop of run r65, limit 1.6% per rail
   :header-rows: 1

   * - Activity
     - VDD
     - VSS
   * - heaviest fifth of the self-test, 915,261 to 937,301 ns (40.5 mW at slow with the pads in the sign-off's own power figure, 40.0 mW of core in ``make power``)
     - 0.339% (3.66 mV)
     - 0.259% (2.80 mV)

Limits of the method
--------------------

The simulation has no delays, so glitches are not counted. The memories' pins other than the clocks keep the analysis's independent weighting, which is small beside the access energy. Before the detailed route the parasitics are an estimate, and a database from the placement stage has no clock tree yet, so its clock power is too low. The pads' power depends on the board load in the constraints. Between frames the pins hold still, so the pads draw far less at idle (5.147 mW in run r65) than at full load (19.228 mW).

Running
-------

``make power`` measures the four runs on the latest stage and writes ``power.rpt`` and ``power.json`` in ``build/135/power``, with each run's logs, dumps and power reports in a folder named after the stage. It fails if an input is missing, a run ends before its window closes, the self-test does not finish, a pin is left without activity, or a target is missed. ``make test-power`` reads the idle dump at the testbench's scope, one level above the design, where no pin of the design is found, and passes only if the measurement fails for that reason.

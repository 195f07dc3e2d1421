Verification
============

The chip is verified at its pins by one self-checking testbench, ``gravina_pda_tb``, which instantiates ``gravina_pda`` once as ``dut``. Every run drives the lanes, the trigger and the register ring from case files and compares every frame on the output link, every ring read and the ``status`` pin with results that a reference model computes from the Interface document. The testbench never looks inside the design, so the same runs serve the RTL and the gate-level netlists.

Testbench
---------

The three clocks run from the start with odd phase offsets, so that their edges never coincide. The core clock period comes from the ``+period_ns`` plusarg.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - First rising edge
   * - ``core_clk``
     - ``+period_ns`` (7.407 ns)
     - 1.3 ns
   * - ``bunch_clk``
     - 25.0 ns
     - 5.7 ns
   * - ``ring_clk``
     - 100.0 ns
     - 11.9 ns

Lane nibbles and the trigger change 6.1 ns after a rising edge of ``bunch_clk`` and are sampled at the next one. One line of the stimulus file holds the four nibbles, the trigger and four bits that mark fragment data, for one bunch cycle. After the last line every lane carries idle words at its own word phase. The lanes have different word phases in every run.

The output link is sampled a quarter of a bunch period after each edge of ``out_clk``, in the middle of each half symbol when the design has no delays. The receiver rebuilds frames from the symbols and checks their structure on its own: the ``0xF5`` mark, bit 20, ``chip_id``, the length field of 3 to 256 words, the CRC word, the region entries in increasing address order, tree codes without a ``00`` node, the body's fill bits and the zero fill of the last symbol. Between frames only the idle symbol is allowed. It then compares the frame with the next expected one. A frame whose last word is ``0xFFFFFFFF`` was cut on the link, and only the words before the first cut word are compared. With ``+verbose`` the testbench prints every frame that it receives and the value of every register read.

Between the sample points the pin hold check of the testbench follows every change of ``out_data``. Each bit may change at most once in a half symbol, and only where the samples before and after it differ. Between frames the pins must not change at all, because both halves of the idle symbol are equal. The half symbol after a frame's last symbol and the first half of a frame are excepted from that rule, and inside the reset windows of a run only the first rule applies. Changes within one simulation time step count as one, because a simulation without delays can pass through other values within it. The testbench also fails when ``out_clk`` has no edge for a whole bunch period. ``make test-bench-pins`` runs the ``idle`` run on a copy of the RTL whose idle symbol has unequal halves (``0x3C3C3C``) and expects the testbench to fail with ``out_data changed between frames``.

The ring master shifts each access in with the command first and reads ``ring_out`` before every shifting edge, keeping ``ring_sel`` low for the minimum of 16 ring cycles between accesses. Because the shift register keeps what a write or a no-operation shifted in, every access checks the 40 bits that the previous one left: the same bits after a write, and the register's value after a read.

A run is a list of operations that the testbench executes in order: wait for a bunch cycle, ring write, ring read with an expected range, a chained access of 80 cycles, polling of a register, an ``rst_n`` pulse with a picosecond offset, a check of ``status``, a check of the sum of counter reads, reset windows and the measurement window. Where the Interface document leaves open which of two counters takes an event, as for a trigger at the start of a soft reset (``TRIGGERS`` or ``TRIGGER_LOST``), each read is compared with the model's range and their sum with the exact value. The sum check ends with a no-operation access, which returns the last read. A watchdog ends each run at 1.3 times its planned length. A run passes when every check passed and all mandatory frames arrived, and it then prints ``BENCH PASS``. The design's assertions are off during the random start of the ``resets`` run, before its first ``rst_n``, because the design's state is unknown until then.

The sign-off command builds and runs the testbench in Verilator. The make targets ``bench-cases``, ``bench-simulator`` and ``bench-verilator`` regenerate the case files and run the testbench outside it, in the simulator and in Verilator (see the tools folder). These targets fail a run whose log does not end with ``BENCH PASS``, whose simulator exits with an error or in which an assertion of the design failed, and they fail when any run fails. Verilator stops at the first failed assertion, while the simulator reports every one and runs on to the end.

Expected results
----------------

The reference model reads the Interface document's rules for lane words, records, tree codes, the ToT threshold, slot storage and truncation, header checks, timeouts, merging, frame building, the body limit, CRC-16 and the output symbols. A second layer simulates the chip's protocol over time: the lane receivers nibble by nibble, the trigger and ID counters, the order queue and the slots, the decoders, streaming in trigger order, the flags of the next frame, the frame buffer, the link and the counters.

The Interface document does not give every internal latency. Each latency that can change an outcome is therefore drawn from a range, and every run is simulated 16 times: with all latencies at their minimum under both readings below, at nominal values, at their maximum, and with random draws. A frame or a flag that differs between draws depends on timing that the pins do not fix. The generator rejects such a case unless it lies in a marked window, where the frame becomes optional, its differing flags and regions are not compared, and a cut frame is allowed.

.. list-table:: Latency ranges of the model
   :header-rows: 1

   * - Step
     - Range
   * - trigger pin to order queue
     - 40 to 400 ns
   * - last nibble of a lane word to the decoder
     - 40 to 600 ns
   * - last stated data word at the decoder to a complete fragment
     - 0 to 200 ns
   * - ``ring_sel`` fall to a new configuration or a counter capture
     - 0 to 1.8 us
   * - soft reset end after the clearing access
     - 20 ring cycles plus 2 to 3 cycles of the domain
   * - streaming of a trigger
     - 2 to 3 core cycles per map, plus 2 to 30
   * - stream start to the free slot of a trigger with a closed lane
     - 2 to 20 core cycles, and no earlier than the frame is formed
   * - encoding of a frame of n words
     - n + 2 to 2n + 40 core cycles, and frame buffer space
   * - complete frame to its first symbol
     - 2 to 10 bunch cycles
   * - core reset to the cut on the output link
     - 2 to 3 bunch cycles
   * - timeout
     - 8 ``TIMEOUT`` core cycles, plus or minus 8

Bunch ID 0 is placed on the third rising edge of ``bunch_clk`` after ``rst_n`` rises, the release of its two-stage synchronizer. Where the Interface document leaves a choice, both readings are drawn, so that an expected result never depends on the choice.

.. list-table:: Readings drawn by the model
   :header-rows: 1

   * - Case
     - Readings
   * - alignment after an enable or an error
     - lock after four or after five idle words
   * - the first rising edge of ``bunch_clk`` after ``rst_n`` rises at which triggers and lane words are accepted (Interface, Resets: the seventh for triggers, the eighth for lane words)
     - the seventh or the eighth edge for both, so that no stimulus falls on the boundary

The latency limit of the Slots section is tested with the Interface document's own budget, so its frames and counters are taken from the draws with the shortest latencies.

Bunch IDs are compared relative to the first frame after each ``rst_n``, within three cycles of the model's value, because the cycle in which the counter starts is fixed only by the reset synchronizer. The testbench also recomputes the CRC of every expected frame, which checks its own CRC function against the model's.

The model checks itself with ``python3 -m pytest model``: the tree code of pixel 37 (``01 10 10 01 10 01``), the CRC-16 check value ``0x29B1`` of ``123456789``, a node code ``00``, the body limit, slot overflow at 64 words, records past the data words, and a round trip of random frames through symbols and back. ``make grade-cases`` writes the case files of every run into ``tests/cases`` at the chip's core period and ``TIMEOUT`` reset (``gen_cases.py --core-period 7.407 --timeout-reset 270 --suffix _135``): ``NAME_135.stim.hex`` (bunch cycles), ``NAME_135.ops.hex`` (operations) and ``NAME_135.frames.hex`` (expected frames), each marked as generated in its first line. The design description that the build writes from ``design.json`` sets the core period to 7.407 ns and names these cases. The model's tests run 20 triggers at 1 MHz with 14 us of front-end latency at 7.407 ns, where no lane is missing with the reset value 270 and every lane is with 230. In ``resets_135`` the draws cut the frames before and after that of trigger 59 but never that one, and the design cut it, so the generator allows a cut on every optional frame between the first and the last frame that a draw cuts in a marked window. ``make grade-slots-base-reset`` runs ``slots_135`` in the simulator on a copy of the sources whose ``TIMEOUT`` resets to 230, and passes only when the testbench fails with the four lanes of a 14 us trigger missing.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 50 22 16

   * - Run
     - Covers
     - Interface sections
     - Review cases
   * - ``workload``
     - All four lanes with fragment data in 95% of their symbol slots, 266 triggers with pseudo-random spacing of 0.5 to 1.5 us (exactly 1 MHz over the window), fragments 3 us after their triggers and queued behind earlier ones, random records of one to twenty hits with repeated regions. Every frame is checked, and the run gives both figures and the full-load activity.
     - Lanes, Triggers, Events, Frames
     - R1
   * - ``idle``
     - 40 us of idle words without triggers: only idle symbols, counters at zero, ``status`` low. Then one trigger with fragments on every lane.
     - Power states, Output link
     - R7
   * - ``partial``
     - Lane 0 at the full-load occupancy (94%), lanes 1 to 3 disabled through the ring, 60 triggers at 250 kHz with fragments of 16 to 20 data words, no truncation.
     - Fragment storage and truncation, Configuration changes
     - R8
   * - ``errors``
     - Records of one region merged, also back to back, node codes ``00`` at the root, inside the tree and at a leaf; a dense trigger followed in the next bunch cycle by an empty one; a slot filled exactly, overflow by a one-word and a three-word record, records past the data words; the ToT threshold; a missing lane and its timeout; a timeout during a fragment's reception followed by 18 triggers that reuse the slots; fragments on two lanes whose records end before their last stated data word, closed by the timeout in between; a late, a mismatched and a duplicated fragment; a frame over 253 body words, with dense records stored while it is streamed; a header for a trigger streamed after its timeout; a slot taken while a closed fragment's last words still arrive; 16 fragments whose last words arrive from 8 bunch cycles before to 7 after their trigger's timeout.
     - Fragments, Fragment storage and truncation, Events, Frames
     - R2, S1
   * - ``slots``
     - A burst of 20 triggers (16 slots, then ``no_slot`` frames with their lanes missing, and unslotted fragments), a burst of 40 (order queue full, 8 triggers lost), 40 triggers at 1 MHz with 14 us front-end latency at full load and no loss, two one-region triggers in consecutive bunch cycles, and nine complete triggers held behind one that waits, whose frames then fill the frame buffer, followed by one-region triggers, a trigger with empty fragments and three triggers without lanes; with the longest timeout, a full order queue, 225 lost triggers that wrap the IDs and a trigger whose ID is still held in the queue, which is lost too, while the header with that ID goes to the waiting trigger.
     - Slots, trigger latency and the timeout, Triggers, Events
     - R1, R2, S5
   * - ``lanes``
     - Lane 2 disabled in mid-fragment under traffic and enabled again, a fragment whose trigger's mask lacks the lane; lane 1 disabled and enabled again inside one fragment; lane 3's front-end stopped in mid-fragment with its pins held, then disabled (its frame must come out within 4 us); two symbol errors and a header before the lane has locked again; disables of a lane that drops a mismatched fragment and of one that drops the rest of a closed fragment, counted nowhere, where a header that reaches the decoder after the disable has reached the core domain counts in ``ABORTED``; idle, then traffic on every lane. Then 14 disables of a lane whose trigger's own header (in a fragment of 10 data words) ends from 2 bunch cycles before to 4 after the first bunch edge after the disabling access, with the trigger 130 bunch cycles earlier and ``TIMEOUT`` at 800: each lane is taken where its word phase puts the header. The header counts in ``ABORTED`` or, if the lane receiver dropped it, nowhere, and never in ``MISMATCHED``, and no frame carries the ``mismatched`` flag.
     - Alignment, Configuration changes, Events
     - R3, R7, S4
   * - ``resets``
     - A random start, then ``rst_n`` and both soft resets; ``rst_n`` in mid-traffic for 1 us with a ring access, a trigger and a header in the first cycle that accepts input, and a trigger two cycles earlier that is lost; a core reset with three triggers in the order queue; ``CORE_RESET`` while a 256-word frame is on the link (the cut frame and ``OUT_ABORTED``); ``BUNCH_RESET`` while every decoder is in a fragment, with a trigger during it; both soft resets in mid-traffic; a core reset inside long fragments, after which the lanes must accept headers that follow the last data words without an idle word; a core reset while frames of three words follow each other on the link. Each soft reset is followed by an access, a trigger and a header in the first cycle after it ends.
     - Resets, Output link, Triggers
     - R4, S3
   * - ``reset_sweep``
     - ``rst_n`` asserted at twelve offsets 17.3 ns apart across a lane word in flight; core and bunch soft resets at eight phases of a fragment's words. Traffic after each reset is checked exactly. With no lane enabled, one trigger at each of 49 positions from 8 bunch cycles before to 40 after the ring edge that ends a ``CORE_RESET`` access, and with every lane enabled, the longest timeout and the order queue full, a trigger in every bunch cycle across two core and two bunch resets. ``TRIGGERS`` and ``TRIGGER_LOST`` must add up to the number of triggers.
     - Resets
     - R4, S3
   * - ``ring``
     - Reset values, writes and read-back of both bit patterns in every writable register, read-only and unused bits, writes to unused addresses, no-operation commands, a chained access of 80 cycles, the threshold, timeout and lane enable taking effect, counters, ``COUNTER_CLEAR`` and ``status`` under ``STATUS_MASK``.
     - Register ring
     - R9
   * - ``bist``
     - The self-test stopped at ten times over a full test, from idle and after traffic, started and polled through the ring (not done after 60 us, then ``PASS``, no ``FAIL`` bit, frame buffer included), a write of ``START`` that is already set, starts refused with either soft reset clear during traffic, and traffic after the core soft reset that ends the test. ``rst_n`` asserted 5, 20, 60 and 100 us after a start, in both groups of memories and in the frame buffer's read check, each time followed by the reset values of ``CONTROL``, ``BIST_CONTROL``, ``BIST_STATUS``, ``TIMEOUT`` and ``FRAMES`` and by traffic, then a full self-test. No assertion of the memory wrappers may fail.
     - Memory self-test
     - R5, S2
   * - ``counters``
     - A symbol error on every lane, then events for every counter, each counter cleared by its own ``COUNTER_CLEAR`` bit in two patterns, and ``TRIGGER_LOST`` saturating at ``0xFFFF`` with the trigger held high for 65,600 bunch cycles during a bunch reset.
     - Register ring, Triggers
     - R9, S5
   * - ``startup``
     - The start-up sequence of the Register map: ``CHIP_INFO`` compared under the mask ``0xFF1F0007``, with the testbench's report of version, ``SLOTS``, ``chip_id`` and ``METAL_REV`` (``CHIP_INFO: version 0x01, SLOTS 16, chip_id 5, METAL_REV 0``), then one trigger with fragments on every lane and the ``FRAMES`` and ``TRIGGERS`` counters.
     - Register ring, Triggers
     - M5, P11

A run that fails on the design stays in the list. The testbench's pending list gives, for each one, the figures of the miss and the Interface section that it breaks.

``make check-trigger-latency`` runs the requirement's case of 16 us of front-end latency, with 40 triggers at 1 MHz, every lane at full load and the longest ``TIMEOUT`` (``latency_16us_135``), outside the bench runs, and the chip misses it with 4 triggers in ``NO_SLOT`` and 16 lanes in ``MISSING``, while the same case at 14 us (``latency_14us_135``) passes.

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - Run
     - Meaning
   * - ``trigger_rate_khz``
     - ``workload``
     - complete frames without flags that match the model, per millisecond of the measurement window
   * - ``lane_load_pct``
     - ``workload``
     - share of lane symbol slots carrying fragment data in the window, over the four lanes
   * - ``partial_trigger_rate_khz``, ``partial_lane_load_pct``
     - ``partial``
     - the same for lane 0 of the partial load
   * - ``window_from_ns``, ``window_to_ns``
     - ``workload``, ``partial``, ``idle``
     - measurement window, for the activity of the power runs

The twelve runs take about 16 s together in Verilator on one core.

Mutants and coverage
--------------------

Mutant and coverage figures are those of the whole sign-off of run r65, with every run passing. CI runs both checks at every landing.

.. list-table::
   :header-rows: 1

   * - Measure
     - Result
     - Bar
   * - mutants over all modules
     - 27 of 30 caught (90%), 4 others proved equivalent, 1 set aside
     - 85%
   * - mutants in control logic
     - 18 of 20 caught (90%), 2 others proved equivalent
     - 70%
   * - lines
     - 1831 of 1848 (99.1%)
     - 90%
   * - branches
     - 893 of 933 (95.7%)
     - 90%

.. list-table:: Surviving mutants of run r65
   :header-rows: 1

   * - Mutant
     - Reason no run catches it
   * - ``ring_shadow``, ``was_running`` stuck at 1 in the bunch shadow's reload
     - The bunch shadow is reset by ``rst_n`` alone, keeps its value through a soft reset and takes every ring write through its update toggle, also during a reset. The reload at the end of a bunch reset loads the value that it already holds, so no pin sequence tells the mutant apart.
   * - ``reset_ctrl``, ``bunch_running`` stuck at 1
     - The signal drives only the same reload.
   * - ``frame_tree``, ``advance`` stuck at 1
     - The region tree's registers are clocked through a gate that ``advance`` itself opens, so holding the enable at 1 only clocks them in cycles in which their data do not change. No pin shows it.
   * - ``out_buffer_ram``, the write side's clock request inverted
     - The request only opens the core root gate. Every gate behind the root gate is still clocked by its own enable, so the mutant only keeps the root gate open in more cycles, which changes the idle power and no pin. The sign-off command's mutant check still counts it as a survivor, because its testbench may not look inside the design. The root gate check below catches it, with the gate open in every core cycle of the idle window.
   * - ``pda_core``, the lane decoders' clock requests stuck at 1 in ``core_busy``
     - The same. The root gate stays open and no pin tells it apart, so the sign-off command's mutant check still counts it. The root gate check catches it too, with the gate open in every core cycle.

.. list-table:: Branches that no run reaches
   :header-rows: 1

   * - Place
     - Reason
   * - ``aligner``, ``dense_broken`` in the row parser (two branches)
     - A three-word record cut at the end of a lane's stored words. The decoder stores whole records only, so the pins cannot produce one.
   * - ``bist_collar`` and ``bist_read_check``, a read mismatch
     - Needs a faulty memory.
   * - ``bist_read_check``, idle without a request, and ``mbist``, idle with ``START`` already seen
     - The unit's clock gate is closed in exactly that state, so the branch never gets a clock edge.
   * - ``out_link``, a length field below 3
     - Every frame has at least three words.
   * - ``bist_collar``, stop in the guard cycles before the march
     - A window of three core cycles, which the ring cannot hit on purpose.
   * - ``lane_decoder``, fragment queue write buffer full (three branches), and a disable in the finishing cycle
     - The buffer fills only when the aligner reads the lane's bank for more cycles than it holds while the decoder stores, which no run produces.
   * - ``lane_rx``, lane FIFO full inside a fragment
     - The decoder reads faster than a lane delivers.

Project checks
--------------

Requirements that the sign-off command does not judge are checked by the project's own scripts. ``make checks`` runs them all on the latest layout, the timing checks with sign-off's parasitics once the layout is routed, and ``make power`` measures the power targets. ``make check-tests`` shows every check failing on a bad input from ``tests/cases``.

.. list-table::
   :header-rows: 1

   * - Target
     - Key
     - Checks
   * - ``check-floorplan``
     - ``floorplan``
     - core, utilization, keep-out, pad order, memory placement, routing layers, signal wiring and scan chains against the Specification document
   * - ``check-utilization``
     - ``utilization``
     - standard-cell and macro area over the core less the keep-out
   * - ``check-clock-insertion``
     - ``clock_insertion``
     - clock insertion from each clock pad at the slow corner
   * - ``check-lag-window``
     - ``lag_window``
     - lag of ``out_data`` behind ``out_clk`` and data before select, at both corners
   * - ``check-reset-x``
     - ``reset_x``
     - known outputs, and the idle symbol on ``out_data``, late in reset and after it, on the RTL from random start states
   * - ``check-scan-shift``
     - ``scan_shift``
     - shift through the twelve scan chains of the latest netlist
   * - ``check-root-gate``
     - ``root_gate``
     - core root gate closed in the idle window (below)
   * - ``check-topmetal2-space``
     - ``topmetal2_space``
     - the kit's rule TM2.bR on the sealed and filled GDS: 5 um of TopMetal2 space beside a line wider than 5 um over a run of more than 50 um (below)
   * - ``power``
     - ``power_idle``, ``power_partial``
     - idle standard-cell power at most 15% of full load with no memory enabled, partial-load core power at most 40% of full load, at the slow corner (Specification document, section Power)
   * - ``check-scan-capture``
     - ``scan_capture``
     - one capture cycle puts the select gate's enable into ``select_enable_observed``, and its chain brings it out; a second pattern captures ``CHIP_INFO`` into the ring shift register, and chain 11 brings out bits 24 to 21 with ``METAL_REV`` (Scan capture check, below)
   * - ``grade-equivalence``
     - ``equivalence``
     - the synthesis against the RTL, and the routed netlist, clock tree and spare cells included, against that synthesis
   * - ``check-spares``
     - ``spares``
     - every spare group whole, placed, its inputs on its tie cells and its outputs open except the pins that the layout lists as taken (none), off the scan chains and clock trees, and every standard cell within 150 um of a group
   * - ``check-macro-lead``
     - ``macro_lead``
     - each memory's clock leads its read registers at the slow corner with on-chip variation, early against late, by 0.10 ns on the queue and merge banks and 0.25 ns on the frame buffer (Specification document, section Memory clock lead)
   * - ``check-trigger-latency``
     - ``trigger_latency``
     - 40 triggers at 1 MHz with every lane at full load at 16 us and at 14 us of front-end latency, no ``no_slot`` frame and no missing lane at 16 us (listed in ``signoff/pending``)

``make signoff`` is the whole sign-off. It builds the layout from synthesis to GDS and the hand-off views, runs the sign-off command (``signoff run`` with ``SIGNOFF_ARGS``, which a release sets to ``--record``), and then every check of the table on the final layout with the sign-off command's parasitics. ``SIGNOFF_CLEAN=1`` empties the build folder first. A failed build stops the run, while any other failure lets the remaining checks run. The verdict prints one line for each key, as ``PASS``, ``FAIL`` with the check's last result, or ``FAIL (pending: reason)`` where ``signoff/pending`` lists the key, and ends in one line. It is ``VERDICT PASS`` when every key passes, ``VERDICT OPEN`` when every failure is pending, and ``VERDICT FAIL`` otherwise, the only one with a non-zero exit status. The project's rows in ``signoff/pending`` name their sign-off configuration and a key above (``gravina_pda_135.power_partial``), carry no colon, and are read only by that configuration's verdict, so that a row of another configuration neither fails nor hides an item. The sign-off command's own rows carry colons and are left to its own verdict, so ``SIGNOFF OPEN`` makes the key ``signoff`` pending. A key that passes while a row still lists it fails, so that the row is removed. ``make signoff-checks`` runs the checks part alone, on the layout and parasitics at hand, and ``make test-signoff-verdict`` tests the verdict with stand-ins for the checks. The logs are kept in ``build/verdict_135``. The trigger latency check is listed in ``signoff/pending`` (Integration notes, section Limits and open items), so a whole sign-off in which every other key passes ends in ``VERDICT OPEN``.

The Specification document, section Floorplan, routes signals on Metal1 to Metal5, while the chip's ports are its bond pads on TopMetal2. The floorplan check's ``signal wiring`` rule therefore reads every wire, patch and via of every signal and clock net in the routed DEF (``6_final.def``), the regular nets and the special ones, and the placed DEF before routing. It prints which DEF it read and how many nets, wires and vias. Only the nets between a pad cell's ``pad`` pin and its bond pad are left out, found by their connections and not by their layer, and their number is printed as well. Any wire or via of another signal or clock net above Metal5 fails the rule, and so does a wiring statement that the reader does not understand. ``make test-check-signal-wiring`` moves one core wire of a copy of the routed DEF to TopMetal1 and expects the rule to fail. On run r65 the rule reads 73,751 nets with 583,760 wires and 526,866 vias, and leaves out the 43 pad nets, which carry no wiring of their own in the DEF.

The constraints take the hold of the output stage's data registers against ``out_clk`` as false (``set_false_path -hold`` through the data inputs of the ``u_ddr_*/u_mux`` multiplexers), because a register's new value reaches its multiplexer input while that input is deselected. A false path inside one clock needs a proof, and the lag window check gives it at the slow and fast corners. For every ``out_data`` bit it finds the multiplexer by the constraints' own pattern, the data registers as the startpoints of its ``A1`` and ``A0`` inputs, and the select's join gate as the one cell ahead of ``S`` that ``bunch_clk`` reaches as a clock on two inputs. More delay stages or a clock gate ahead of the chain therefore need no change to the check. The margin of ``rise_q`` is the earliest rise of the select at ``S`` after the rising edge of ``bunch_clk``, taken through the end of the delay chain, less the latest arrival at ``A1`` of the data that ``rise_q`` launches on the same edge through its own clock leaf. The margin of ``fall_q`` is the earliest fall of the select after the falling edge, taken through the tap, less the latest arrival of its data at ``A0``. A negative margin fails the check (``FAIL data before select``). ``make test-check-lag-window`` includes a case whose select delay of one buffer is shorter than the registers' clock-to-output, which keeps the lag window at the slow corner and fails the proof.

.. list-table:: Least margins of data before select on run r65
   :header-rows: 1

   * - Corner
     - ``rise_q`` before the select rises
     - ``fall_q`` before the select falls
   * - fast
     - 2.586 ns (``out_data[2]``)
     - 1.911 ns (``out_data[8]``)
   * - slow
     - 4.479 ns (``out_data[2]``)
     - 3.211 ns (``out_data[8]``)

The kit's DRC deck, which the sign-off command runs, checks TM2.bR as a separation of TopMetal2 from its own part wider than 5 um, with shielding. With the installed KLayout (0.30), a line of the second layer whose copy stands in the first layer is taken as shielded, so the deck never reports the space between two wide lines. Run alone on the test case of ``make test-check-topmetal2-space``, the deck's TopMetal2 table reports the 10 um line 4.5 um from a 4 um line and misses the two 10 um lines 4 um apart. ``check-topmetal2-space`` therefore runs the same separation without shielding, on TopMetal2 drawing less the inductor layer, and prints each marker's place. On the layout of commit 8dee641, whose core ring had its lines 4 um apart as in run r57, it finds two markers, at (1428.48, 382.68) and (1428.48, 2475.00), the gaps of the ring's south and north sides. The test case holds five line pairs and the check must report exactly the two that break the rule.

The checks run on the layout of the build folder (``build/gravina_pda_135``) with its core period, which the power, root gate and bench rules take from its design description.

Root gate check
---------------

The Specification document, section Clock gating, requires the core root gate (``u_core_root_gate`` in ``pda_core``) to be closed while the lanes send idle words and no trigger is outstanding. In its section Budgets the output select delay is stopped between frames by the select gate (``u_select_gate`` in ``out_link``), which opens in the cycle before a frame's first symbol and closes three cycles after its last. The sign-off command's design check rejects a testbench that reaches inside the design, so both rules are checked outside it by ``make check-root-gate``, one of the project's checks that ``make checks`` runs.

The check runs the ``idle`` run on the RTL in the simulator twice. The first run gives the measurement window from the testbench's ``window_from_ns`` and ``window_to_ns`` figures. In the second, the harness ``root_gate_window`` is placed beside ``gravina_pda_tb`` as a second top and counts, inside that window, the rising edges of ``core_clk`` and ``core_gclk`` and those of ``bunch_clk`` and the select gate's output ``select_clk``. The check fails if ``core_gclk`` rises in any core cycle of the window, or if ``select_clk`` rises in more than four bunch cycles of it. The window holds no frame and no reset, so the select gate may only be open in the three cycles that close a frame just before the window and in the one that opens a frame just after it. The check also fails if the run does not pass, if no window is printed, or if the number of ``core_clk`` or ``bunch_clk`` edges differs from the window's length in periods by more than two. ``make test-check-root-gate`` applies the ``core_busy`` mutant below and a select gate whose enable is held high to copies of the RTL and expects the check to fail on each.

.. list-table:: Root gate and select gate in the idle window of 5205 to 45205 ns
   :header-rows: 1

   * - RTL
     - Rising edges of ``core_gclk``
     - Rising edges of ``select_clk``
     - Result
   * - as committed (run r65)
     - 0 of 5400 (0%)
     - 0 of 1600 (0%)
     - pass
   * - ``out_buffer_ram``, the write side's clock request inverted
     - every core cycle
     - not counted
     - fail
   * - ``pda_core``, the lane decoders' clock requests stuck at 1 in ``core_busy``
     - every core cycle
     - none
     - fail
   * - ``out_link``, the select gate's enable held high
     - none
     - every bunch cycle
     - fail

Scan capture check
------------------

The enable of the output select gate is captured by the observation register ``select_enable_observed`` in ``out_link``, which sits on chain 10 (Specification document, section Test). ``make check-scan-capture`` shows in the simulator that one capture cycle puts the enable into that register and that the chain brings it to ``out_data[10]``. It reads the routed netlist, the scan chain report and the design description of the build folder, and ``SCAN_CAPTURE_NETLIST``, ``SCAN_CAPTURE_REPORT`` and ``SCAN_CAPTURE_DESIGN`` can name others.

The register, the select gate and the enable net on the gate's ``GATE`` pin are found in the netlist by their names and connections. The enable's fan-in must reach exactly the ten flip-flops of its terms, or the check fails before it simulates. These are ``sending``, ``select_idle``, ``pending_valid``, ``flush_pending`` and ``queue_count`` of ``out_link`` and the output buffer's synchronized reset ``link_flush`` (``u_flush_sync/q``). The enable is 1 when ``sending`` is high, when ``select_idle`` is not 2, or when ``frame_begin`` is high, which needs ``pending_valid`` high, ``sending``, ``link_flush`` and ``flush_pending`` low and ``queue_count`` of at least 3.

With ``test_mode`` and ``rst_n`` high, all twelve chains are loaded on the three clocks together, with seeded random bits in every flip-flop but the enable's registers, which hold one of the states below. One capture cycle follows with ``scan_en`` low and a single pulse of ``bunch_clk``, while ``core_clk`` and ``ring_clk`` stay low. The next load shifts the chains out. The expected bit is computed from the loaded register values by the enable's definition. A state fails if the register's bit is unknown or differs, or if a flip-flop of the core or ring chains does not come back as it was loaded.

Registers that reset to 1 are built from scan cells that only clear, so they store the complement of their value. ``link_flush`` is one of them. The check takes each register's polarity from the reset value in its netlist name and the reset of its cell in the Liberty file.

.. list-table:: Loaded states
   :header-rows: 1

   * - State
     - ``sending``
     - ``select_idle``
     - ``pending_valid``
     - ``link_flush``
     - ``flush_pending``
     - ``queue_count``
     - Enable
   * - open
     - 0
     - 2
     - 1
     - 0
     - 0
     - 3
     - 1
   * - closed
     - 0
     - 2
     - 1
     - 0
     - 0
     - 2
     - 0

The two states differ in ``queue_count`` alone, so the enable changes through ``frame_begin``. ``make test-check-scan-capture`` runs the check with the enable net forced to 0 and then to 1 in the harness (``--force-enable``), the two stuck-at faults of design review case G4, and expects each to fail in the state where the enable should have the other value. It also runs the check on a small netlist without the register, which must fail.

A second case loads the ring controller's ``capture`` register with 1 and ``read_address`` with 0 (``CHIP_INFO``), pulses ``ring_clk`` once and reads bits 24 to 21 of the ring shift register from chain 11. They must be 1 and the ``METAL_REV`` that ``SCAN_CAPTURE_METAL_REV`` gives (0 by default), so 1000 on this chip. ``make test-check-scan-capture-ring`` shows the case failing when it expects the other value of bit 21, when ``read_address`` is unknown and when the ring's shift gate is held closed.

.. list-table:: Runs on the routed netlist
   :header-rows: 1

   * - Run
     - open
     - closed
     - Result
   * - as built, run r65
     - 1, expected 1
     - 0, expected 0
     - pass
   * - enable forced to 0, on the layout of run r39
     - 0, expected 1
     - 0, expected 0
     - fail
   * - enable forced to 1, on the layout of run r39
     - 1, expected 1
     - 1, expected 0
     - fail

In run r65 the 8,703 flip-flops of the core and ring chains came back as loaded in both states, and the ring case captured ``CHIP_INFO[24:21]`` as 1000, with the 10,880 flip-flops of the other chains unchanged. The two cases took 14 s. The register and the gate share the enable net, so a fault on the gate's input pin alone is still not seen by the chains.

Not covered
-----------

Test mode and scan, the timing of the double data rate output, and the stopped clocks of the power states cannot be seen by a testbench without delays. Without delays ``out_data`` changes only at the edges of ``bunch_clk``, so the pin hold check finds pins that move between frames but not the glitches of a real output stage. The testbench does not inject memory faults, so ``FAIL`` bits are only seen clear. Saturation is run for ``TRIGGER_LOST`` alone, because the other counters cannot reach ``0xFFFF`` within the time budget of the runs. A counter and its clear in the same cycle, ring accesses closer than 16 ring cycles and ``TIMEOUT`` values of 0 and above 1000 are not run. Accesses in the first cycle after a soft reset and the frames around every reset are checked only as far as their outcome does not depend on internal timing.

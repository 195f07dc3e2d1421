Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan. Each finding below was worked through with numbers, and the fix is part of the specification. A second reading of the plan gave the cases S1 to S5, and the power measurements and sign-off runs of the layout gave the cases L1 to L5. The output link's idle symbol with equal halves and the gate that stops its select delay between frames changed the interface and the clock structure after the freeze, so they were reviewed again by a reviewer who had only the requirements and the specification, which gave the cases G1 to G5. Release 1.1 adds an observation register for case G4, a change of the scan interface, and a reviewer with only the requirements and the specification gave the cases E1 to E7 on it. The speed grade of release 2.0 (core clock at 7.407 ns, Specification, Memory clock lead and Spare cells) was reviewed as a plan by two reviewers with the requirements, the plan, its limits and the implemented base part, which gave the cases F1 to F8, and as a change of the timing and of the layout by a reviewer with only the requirements, the specification and the grade's constraints and floorplan notes, which gave the cases H1 to H6. Release 2.1, a metal-only change on release 2.0 that gives ``CHIP_INFO`` a metal revision (Specification, Metal revision), was reviewed as a plan by a reviewer with the requirements, the plan and the implemented project, which gave the cases M1 to M5, and as a change of the function, the timing and the layout by a reviewer with only the requirements, the specification, the register map and the change's records, which gave the cases N1 to N6. Release 2.2, a new layout of the speed grade with mends to the counting of events at soft resets and at lane disables and with the frame buffer's pointers stepped one word at a time (Specification, Crossings), was reviewed by a reviewer with only the requirements and the specification, which gave the cases P1 to P14. The last column names the test or run that covers each case.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Triggers at 1 MHz with 16 us latency need 17 to 18 entries of a 16-entry store. A dropped trigger left its fragments in slots that were never freed, the lane stalled after 16 losses, and 256 triggers later a stale slot matched a new ID.
     - high
     - A slot is taken on arrival and held until streamed. A trigger without a free slot gets an empty frame flagged ``no_slot``. Late and mismatched fragments are dropped, counted and flagged. The timeout runs from each trigger's arrival. The tolerated latency is stated (Interface, Slots, trigger latency and the timeout).
     - fragment protocol model; bench error run (latency limit, trigger burst)
   * - R2
     - The banks swapped on a complete fill with no back-pressure. A dense trigger drains slower than the next one fills, so leftover maps were merged into a later trigger with a valid CRC.
     - high
     - The swap waits for a complete fill, an empty pipeline and a clear drain bank, and the aligner stalls until then. The drain feeds the encoder under valid and ready.
     - merge pipeline model; bench error run (dense trigger then empty trigger)
   * - R3
     - Disabling a lane at full load stopped ``lane_rx`` in mid-fragment and left 16 slots that were never freed.
     - high
     - Each trigger carries the lane mask in force when it was taken. A disable takes effect at once with an abort marker, and outstanding triggers stop waiting for the lane.
     - bench lane run
   * - R4
     - A core soft reset moved the frame buffer's write pointer under the reader, replayed lane FIFO words, kept ports accepting data for logic in reset, and cleared the trigger ID counter.
     - high
     - Two-clock FIFOs reset on both sides through a handshake. Ports drop data in reset and resume at the next header or trigger. The frame buffer publishes complete frames only. ID counters are cleared by ``rst_n`` alone. Configuration is reloaded after a reset.
     - bench reset run
   * - R5
     - BIST started on a busy chip changed ``A_BIST_EN`` next to a functional write, and on an idle chip the closed clock gates failed it. Port B had no path.
     - medium
     - BIST starts only with the data path in soft reset and is refused otherwise. Enables stay low one cycle around each BIST enable change. BIST opens every macro gate. The frame buffer's read port is checked from the bunch side.
     - bench BIST run; gate-level BIST on the final netlist
   * - R6
     - Under scan, a 1 shifting through soft-reset or synchronizer flops asserts an asynchronous reset and clears other chains.
     - medium
     - In test mode every asynchronous reset comes from ``rst_n`` alone (``reset_sync``, ``reset_ctrl``).
     - scan shift simulation of the netlist
   * - R7
     - Lane FIFO pointer synchronizers behind the unit's gate never pass the next fragment's pointer after an idle period.
     - medium
     - Synchronizers, pointer compares and gate enables run on the ungated root clock.
     - bench idle run, then traffic on every lane
   * - R8
     - Partial load with full-load fragment sizes left lane 0 idle 75% of the time; read literally, a fragment overflowed its slot.
     - medium
     - Partial load keeps the lane's full-load occupancy with triggers at 250 kHz. A region of up to four hits takes one word of the slot.
     - bench partial run without truncation
   * - R9
     - A ring root gate enabled by ``ring_sel`` removes the edge that ends the access, so updates never happen.
     - medium
     - An ungated controller samples ``ring_sel`` and issues update and capture. Only the shift register is gated.
     - bench ring run
   * - R10
     - The DDR data must lag ``out_clk`` by 2.76 ns at fast and at most 5.82 ns at slow (ratio 2.11). Delay cells (ratio 2.15) miss setup, and a clock tapped ahead of the tree cuts the allowed ratio further.
     - high
     - ``out_clk`` leaves from the same clock leaf as the data through an identical flip-flop, multiplexer and pad. The lag is one designed delay on the data multiplexers' select. The thirteen pads are contiguous.
     - lag window script at both corners; sign-off port budgets. Still open: sign-off's setup check launches on the falling bunch_clk edge, whose pad delay is 1.12 ns against 0.26 ns rising, so the slow-corner bound at the pads is about 5.19 ns and the allowed ratio 1.92, not 2.11. The buffer chain's lag grows 1.92 to 1.93 times, and the budget misses by 0.041 ns (setup) and 0.013 ns (hold) in run r14.
   * - R11
     - Lane streets of 130 um held 79% of their area before collars and hold cells, while the north band was 12% full.
     - high
     - Streets, the merger band and the north band are 190 um tall. The outline is derived with collars and hold cells included.
     - placement density map and global route
   * - R12
     - Input hold at the pins is tightest at the slow corner. Lane capture registers clocked 3.5 ns after the pin miss hold by 1.35 ns, and ring inputs by 1.46 ns.
     - medium
     - Bunch insertion at the lane registers is kept to about 2.2 ns at slow, or the input path gets delay. Ring inputs get about 2 ns of delay. Input hold is timed at both corners.
     - sign-off hold slack at both corners
   * - R13
     - The aligner-to-merger and merger-to-encoder buses had to pass an 80 um column that also carried lane 0's bus, three clock trunks and test wiring.
     - medium
     - Queue bank 1 moves to x 420 and the merger to x 960, which widens the column to 120 um. A global-route trial comes before the outline is fixed.
     - global-route congestion map at the first placement
   * - R14
     - ``out_clk`` at its port is about 5.3 ns from the pad, so an insertion limit over every clock always fails.
     - medium
     - The 3.5 ns limit applies to register and macro clock pins of ``core_clk``, ``bunch_clk`` and ``ring_clk``. ``out_clk`` is held to the lag window.
     - clock insertion script
   * - R15
     - In shift mode at 50 ns, ``ring_out`` cannot meet a 45 ns output delay.
     - low
     - None needed. The ring budgets apply in ``func``, ``capture`` and ``mbist``, and the ring pins are not used in ``shift``.
     - sign-off port budgets by mode
   * - S1
     - A trigger times out while its fragment is half received. The slot is freed and reused, and the decoder keeps writing the old fragment into the new trigger's slot.
     - high
     - At the timeout the lane is closed. The rest of the fragment is dropped and counted late, and the slot is reused only after the decoder has acknowledged the closure.
     - fragment protocol model; bench error run (timeout during reception)
   * - S2
     - March C- on port A leaves every word equal, so a stuck address or data bit of the frame buffer's read port passes BIST.
     - high
     - After the march an address-dependent pattern and its complement are written through port A and read through port B on ``bunch_clk``.
     - bench BIST run; a collar fault run in the unit bench
   * - S3
     - A reset of one domain leaves the other domain's unit in mid-packet. The output link joins two frames, or a decoder parses a header as hit data.
     - high
     - The FIFO reset also aborts the running side. The output link fills the cut frame with ``0xFFFFFFFF``, which never carries a valid CRC word, and the decoder abandons its fragment with the ``aborted`` flag.
     - bench reset run
   * - S4
     - A front-end that stops in mid-fragment can never be disabled, because the enable changes only at fragment boundaries.
     - high
     - A disable takes effect at once, with an abort marker through the lane FIFO. Enabling still waits for alignment and the next header.
     - bench lane run (dead lane, then disable)
   * - S5
     - Triggers without a slot have no ordered storage, so a burst overflows the trigger FIFO and frames are lost.
     - high
     - The aligner keeps an order queue of ``2 * SLOTS`` triggers with or without a slot. A trigger that finds it full is counted in ``TRIGGER_LOST`` and flagged in the next frame.
     - fragment protocol model; bench error run (trigger burst, order queue full)
   * - L1
     - The idle run of the layout of run r14 drew 39.4% of the full-load standard-cell power against 15%. The core clock tree took 1.37 mW of it, because the root of ``core_clk`` drove 66 unit gates and 110 ungated flip-flops in every cycle.
     - high
     - A root gate, ``u_core_root_gate``, clocks every unit gate, memory gate and collar of the core domain. Its enable ``core_busy`` is the OR of the units' ``clock_request`` outputs, each the OR of a unit's own gate enables and of the conditions under which its registers behind the root gate change, so every gate behind it is clocked exactly as before. Only the synchronizers, the reset controller and the frame buffer's space flag stay on ``core_clk`` (94 flip-flops). The lane and trigger FIFOs also hold their write data at zero between writes.
     - bench idle run and every other run; idle power by ``make power`` (14.4% of full load in runs r45 and r49)
   * - L2
     - Sign-off of layout run r14: output setup -0.041 ns at the slow corner (``out_data[10]``, data launched by the falling ``bunch_clk`` edge) and output hold -0.013 ns at the fast corner (10 bits, rising edge). The clock's input pad falls 0.86 ns later than it rises at slow and the output pads rise 0.40 ns later than they fall at fast, so the two edges have different lag windows (2.80 to 6.38 ns and 2.42 to 5.01 ns), and one lag for both has to grow less than 1.79 times from fast to slow.
     - high
     - The select rises with the end of the delay chain and falls with an earlier tap, joined by an AND gate. The lag window is checked for each edge against its own bounds, after the order of the gate's inputs.
     - sign-off port budgets on ``out_data``; lag window script at both corners
   * - L3
     - Layout runs r15 and r16 missed idle (18.0%) and partial load (42.6%). The free core tree reached 94 flip-flops in every street and balanced them with a delay chain (0.39 mW in every run), the tree behind the root gate put its balancing buffers above the unit gates (1.06 mW whenever the root gate was open), the aligner requested the clock whenever a trigger was outstanding and a decoder for the whole of a fragment, so the root gate was open in 88% of the partial-load cycles.
     - high
     - A decoder waiting for the lane's next word and an aligner waiting for fragments no longer request the clock. The free root's registers are fenced beside the root gate. The tree is balanced only up to the gates, and the early branches that this leaves get delay cells toward the mean of their port set. Setup is repaired once more on extracted parasitics after the detailed route, because the estimates before it put the deeper gated subtrees 1 ns on the safe side.
     - runs r17 to r23 (runs/r17.rst); sign-off port skew and slack; ``make power``; clock insertion script
   * - L4
     - The whole sign-off of run r24 failed output hold at fast by 2 ps, and the lag at fast moved by up to 0.3 ns between runs whose select delay had the same wire lengths. Sign-off's extraction counts 20 ohm for each via, and the router gave the delay's wires on Metal2 and Metal3 16 to 32 vias each, a different count in every run.
     - high
     - The delay's wires run on Metal4 and Metal5 (8 to 18 vias each). The chain has 15 buffers with the falling tap at the twelfth (RTL commit cbedaa1), and the east-west wire length is set from five runs to centre the falling lag in its window.
     - runs r25 to r31 (runs/r25.rst); lag window script; sign-off output hold and setup
   * - L5
     - With the tree balanced only up to the gates, registers behind a gate of a unit arrived a whole subtree after the unit's own: ``core_clk`` insertion 3.791 ns in run r24. The falling edge counts, and the clock pad's output falls 0.8 ns after it rises at slow.
     - medium
     - Gates behind a unit gate take its output through their own buffers, and unit gates whose registers are still late take an earlier net of the root gate's tree.
     - runs r28 to r31 (runs/r25.rst); clock insertion script
   * - G1
     - The select gate's own delay enters the falling lag, and a gate (a latch and an AND) slows about 2.15 times from fast to slow against the chain's 1.89, so the window shrinks to about 0.2 ns. Run r32 measured 0.11 ns more lag at fast and 0.26 ns more at slow: falling lag 5.138 ns against 5.01 ns, output setup -0.100 ns at slow.
     - medium
     - The falling tap moves from the twelfth stage to the eleventh (RTL commit f88ec90). An identical gate ahead of ``out_clk``'s multiplexer would cancel the delay instead, but it adds a cell to the forwarded clock and was not needed.
     - runs r32 and r33 (runs/r32.rst); lag window script at both corners; sign-off output setup and hold
   * - G2
     - If the gate closes only a few cycles after a frame's last symbol, it stays open at idle after reset (no frame has ended yet), after a frame dropped by a core reset once ``frame_begin`` had opened it, and after the memory self-test, and the idle chip saves nothing.
     - medium
     - The closing count runs from the last frame symbol or from the end of the bunch domain's reset, and ``frame_begin`` restarts it, so the gate closes after the two cycles that follow either (case E3).
     - select gate check on the idle run (Verification, Project checks); idle power of run r33
   * - G3
     - If closing wins over opening, or ``frame_begin`` acts a cycle late, the gate does not pulse for a frame's first symbol: the pins show the falling-edge register (``0x3C3``) where ``0xF5`` is due, the register's next change reaches the pins with no select lag, inside the receiver's hold, and the frame is lost.
     - low
     - ``frame_begin`` enters the enable combinationally, so opening always wins. A simulation assertion in ``out_link`` checks, in every cycle in which the gate is closed, that both data registers of every bit hold the idle halves; the output hold false path through the multiplexers' data inputs rests on this too.
     - the assertion in every bench run; bench frame checks and the check that the pins hold still between frames
   * - G4
     - The gate's enable drives only the gate, whose output reaches no scan register, so a stuck-at fault on it is not observable by scan: stuck low loses every frame's first halves, stuck high costs only power.
     - low
     - Release 1.1 adds the observation register ``select_enable_observed``, which captures the enable for chain 10 (Specification, Test), as a functional change on release 1.0's layout. Release 1.0 itself keeps the fault, and a functional pattern on the output link at production test covers it there (Integration notes, Scan).
     - scan capture check on release 1.1's routed netlist, passing, and failing with the enable net held at 0 and at 1 (Verification, Scan capture check)
   * - G5
     - Found during this review, older than the change: a bunch soft reset of the minimum length (about 304 bunch cycles) is shorter than the longest frame (342 symbols). A receiver that counts a cut frame's length from its word 1 consumes the start of the next frame.
     - low
     - None in the design. The module controller issues every soft reset through the ring, so the receiver drops the frame in progress and searches for the next ``0xF5`` symbol from the first idle symbol after it (Integration notes, Output link receiver).
     - bench reset run (cut frames at the pins)
   * - E1
     - The register sees the enable net, not the branch into the gate. A stuck-at-0 fault on the gate's input pin, its output, any of the select delay's fifteen buffers or the output multiplexers' select inputs still loses the rising-edge half of every symbol and passes every scan pattern, because in test mode the pins take the chains through the test multiplexers.
     - medium
     - None in the design. The specification states the path that scan does not observe, and the production test keeps the functional pattern on the output link, a short frame whose first symbol must begin with ``0xF5`` on the rising-edge half (Integration notes, Scan).
     - bench frame checks at the pins on the RTL and both netlists; not covered on silicon without the functional pattern
   * - E2
     - The scan shift simulation passes whatever the register captures, since its only load is the next flip-flop's scan input. A register whose data input is tied or inverted would pass every run.
     - medium
     - A scan capture check on the routed netlist loads all twelve chains with the enable set open and closed, pulses one ``bunch_clk`` capture and reads the register back on ``out_data[10]``. The bench cannot hold this test, because the chains exist only in the layout, and a mutant of the register in the RTL changes no output.
     - scan capture check, and its failure test with the enable held at 0 and at 1
   * - E3
     - The documents said both that the gate stays open three cycles after the last symbol and that the enable is high while ``select_idle`` is below 2. Counting from a count cleared to 0, the register captures 1 at the first and second edges and 0 at the third.
     - low
     - The specification and interface now state the count's reset value and steps, and two open cycles after the last cycle with ``frame_begin`` or ``sending`` and after the bunch reset. Case G2 read three cycles in the same way.
     - scan capture check (state closed loads ``select_idle`` at 2); select gate check on the idle run
   * - E4
     - Chains 9 and 10 hold flip-flops of both edges. A falling-edge flip-flop after a rising-edge one would take its new value in the same shift cycle, lose a stage and move the register's bit one shift earlier.
     - low
     - The falling-edge flip-flops come first (positions 1 to 5 of chain 9, 1 to 8 of chain 10), as the stitching orders them, and the interface states it.
     - scan shift check through chains 9 and 10; scan capture check (936 shifts)
   * - E5
     - The capture procedure was not stated. In a ``scan_en``-low window of 40 ns with ``bunch_clk`` at 25 ns a capture holds one or two rising edges, and from ``select_idle`` at 1 the register then takes 1 or 0.
     - low
     - The interface defines a capture as one rising edge of one chain clock, the other clocks held, ``scan_en`` settled one period before and after, and ``test_mode`` and ``rst_n`` high.
     - scan capture check (one ``bunch_clk`` pulse, the core and ring chains unloaded unchanged)
   * - E6
     - ``CHIP_INFO`` gives the same version for releases 1.0 and 1.1. Patterns for 1,168 flip-flops in chain 10, loaded into a 1.0 part with 1,167, put the bits of positions 1 to 234 one flip-flop early, and good parts fail.
     - low
     - None in the design, because the version is folded into gates and a change to it is more than the register. The interface gives both lengths of chain 10, and a chain flush tells the releases apart.
     - scan shift check on each release's netlist (1,167 and 1,168)
   * - E7
     - If the register took its clock from the gate's clock point or an output stage leaf, it would load the matched clocks of the lag window, and routing near the select delay could move the lag.
     - low
     - The change takes the clock leaf of ``symbol_low[0]``, which clocks no output stage flip-flop, and routes only the register's nets. The lag window and output budgets are measured again on the changed layout.
     - release 1.1 sign-off (output setup and hold); lag window script on release 1.1's layout
   * - F1
     - The trigger timeout lasts 8 x ``TIMEOUT`` core cycles, so the reset value of 230 gives 13.63 us at 7.407 ns. The bench's slots run (fragments 14 us after their triggers) times out every trigger with four lanes missing.
     - high
     - The grade resets ``TIMEOUT`` to 270 (16.0 us) by its own patch. The reference model and case generator take the core period and reset value, and the grade's cases are written at 7.407 ns under names ending ``_135``; the base part's cases are unchanged.
     - the grade's 11 bench runs at 7.407 ns; ``make grade-slots-base-reset`` (the slots run with 230 fails)
   * - F2
     - The queue banks' read into their read registers misses by about 0.07 ns and the frame buffer's by 0.01 to 0.06 ns at 7.407 ns with the base part's clocks, so they cannot close with ideal clocks.
     - high
     - Each memory's clock leads its read registers by design: its clock pins take one buffer in place of the gate's subtree and the gate takes an earlier net of the core tree (Specification, Memory clock lead). The input paths pay from their margin.
     - sign-off setup at slow in every mode and hold at fast; ``make check-macro-lead``; clock insertion script
   * - F3
     - A grade configuration that reuses the base design description runs the bench, gate simulation, coverage, mutants and power activity at 8.695 ns and still passes.
     - medium
     - The grade has its own design description with ``core_clk`` at 7.407 ns, which its configuration names. The power, root gate and bench rules take the period and case names from the design description.
     - bench logs with ``core_clk 7.407 ns`` in the grade's release record
   * - F4
     - Six bounds of one core period were typed as 8.695 ns, so at 7.407 ns a lane FIFO pointer could be sampled across two steps under the old bound.
     - medium
     - The constraints derive the clock, its uncertainty and every bound of one core period from one core period variable, which the grade's modes set (7.407 ns) and which is 8.695 ns by default.
     - sign-off crossings and timing on the grade's constraints
   * - F5
     - One flow configuration for both parts: a change of a shared hook for the grade would rebuild release 1.0's tree and routing, and release 1.1's frozen table and record would fail.
     - high
     - The grade has its own flow configuration, hooks and build folder (``LAYOUT=135``). Shared scripts change only behind a grade variable, and the stage stamps of releases 1.0 and 1.1 are held in the repository.
     - CI ``make check-release-stamps``; ``make signoff-1.1`` at the release commit
   * - F6
     - The verdicts read one list of open items by bare check names, so a grade row would fail release 1.1's verdict or hide one of its failures.
     - medium
     - Each project row names its configuration (``NAME.KEY``) and each verdict reads only its own.
     - ``make test-signoff-verdict`` (rows of another configuration are not read)
   * - F7
     - A grade parameter given only to synthesis gives a netlist unlike the RTL that the bench and checks read, and a grade patch in ``eco/`` would enter release 1.1's sources.
     - medium
     - The grade's changes are patches in a folder of their own, applied to a copy of release 1.1's sources that its design description names. No parameter reaches synthesis alone.
     - grade equivalence and rtl check; release stamps
   * - F8
     - Without records of the grade in the sign-off record table the release bars fail after a plain sign-off.
     - low
     - The clean-clone sign-off records, the record table is committed, and then the release bars run.
     - release 2.0 record (run r45: --record, then --release with the record check passing)
   * - H1
     - The limits declare ``out_clk`` in capture, where the constraints create no forwarded clock because the pin is held low in test mode.
     - low
     - None: the constraints are right, and sign-off's clock check passes in capture on the grade's layout.
     - sign-off clocks check, all modes
   * - H2
     - The merge banks read in about 5.5 ns at slow with on-chip variation, so a lead bought for them only takes margin from their input paths.
     - medium
     - The merge banks take the least lead that the grade asks (an aim of 0.20 ns late against late in the flow), and the specification gives their read time.
     - sign-off setup into the merge banks in func and mbist; ``make check-macro-lead``
   * - H3
     - A spare-cell grid whose rows fall inside the queue banks' halos leaves a lane street without a group, 330 um from the nearest.
     - medium
     - The spare grid is placed and checked by distance: the spare check reports the largest distance from any standard cell to a group and fails over its bound.
     - ``make check-spares`` on the final layout
   * - H4
     - The flow's lead step measures late against late and only reports a lead under its aim, while the specification states the lead early against late.
     - low
     - The step warns under its aim, and the project check measures the lead early against late on the routed layout with sign-off's extraction and fails under the specification's figure.
     - ``make check-macro-lead``
   * - H5
     - The kit has no non-inverting OR-AND gate.
     - low
     - The spare groups take the AND-OR-invert gate ``sg13g2_a21oi_1`` and the OR-AND-invert gate ``sg13g2_o21ai_1``.
     - ``make check-spares`` (every group whole)
   * - H6
     - The specification gave the memory self-test at 115 MHz only.
     - low
     - The speed grade section states that the self-test runs at 135 MHz in release 2.0.
     - the grade's bist run at 7.407 ns
   * - M1
     - Under the grade's layout name every project check, the power runs, the spare check and the layout equivalence proof read release 2.0's build, so a sign-off of 2.1 that reuses them passes on 2.0's layout with no 2.1 layout at all.
     - high
     - Release 2.1 has its own layout name (``LAYOUT=rev1``) and build folder, and every project check, power run, view and proof reads 2.1's files.
     - ``make test-layout-rev1``: with an empty 2.1 build folder every check, power and the views fail naming a 2.1 path, and the timing checks name 2.1's parasitics
   * - M2
     - The spare check fails any taken spare, and a shared list of exempt spares would pass 2.1 with the change not made or with a taken input left open.
     - high
     - Each configuration lists its taken spare pins and their nets (none for release 2.0). Every listed pin must be on its net, every other input on its group's tie net, no input open, and a taken output must drive exactly its listed loads.
     - ``make check-spares`` on both releases, and its failure tests: 2.0's layout with 2.1's list, 2.1's layout with a taken input opened
   * - M3
     - A frozen table that compares the rebuilt 2.0 layout with 2.1 in the same run would compare a drifted rebuild with itself, the GDS step fills the whole die again, and the floorplan stamp hashed the whole specification, so documenting 2.1 rebuilt every earlier layout.
     - high
     - The 2.1 build first compares the rebuilt 2.0 DEF and GDS with the hashes of release 2.0's run. A project script compares 2.1's GDS with 2.0's layer by layer and allows differences only on Metal1 to Metal5 and Via1 to Via4. The floorplan stamp hashes the pad order table alone, and the held stamps of all three releases changed once for it.
     - start hash check and its failure test; ``make LAYOUT=rev1 rev1-gds-compare`` and its failure test on a changed base-layer shape; release stamps
   * - M4
     - The ring inputs have no hold margin at the pins beyond the delay that the flow inserted. A new gate whose select is tapped before that delay fails hold at fast, and a branch already at the fanout limit of 8 fails the electrical check; a metal-only change cannot add a delay cell.
     - medium
     - The new multiplexer takes its inputs from nets that already feed the old logic of bits 21 and 24, below the fanout limit and after the last delay cell of the select's path, and drives the net that the old logic drove.
     - ``make LAYOUT=rev1 rev1-edit-timing`` (hold and setup of the edit and its nets' limits on 2.0's database before routing); sign-off slack and electrical checks of 2.1
   * - M5
     - The register map's start-up step compared ``CHIP_INFO`` whole, so a controller written to it rejects every 2.1 part, and 2.0's scan patterns expect 0 from the ring chain's bit 21, which a good 2.1 part fails.
     - medium
     - The start-up step compares the version, ``SLOTS`` and ``chip_id`` fields and reports ``METAL_REV``. The integration notes name the field, and test patterns are chosen by it.
     - ``make rev1-startup`` (the start-up sequence on 2.0's and 2.1's RTL); the ring chain capture of ``make LAYOUT=rev1 check-scan-capture`` showing bit 21
   * - N1
     - The sign-off of release 2.1 in the working copy ends in SIGNOFF FAIL on its record alone (30 checks pass), because the record table has no row of its configuration.
     - medium
     - The clean-clone release run records, the table is committed, and then the release bars run.
     - release 2.1 record (run r49: --record, then --release)
   * - N2
     - A scan capture of the ring shift register with ``read_address`` at ``CHIP_INFO`` takes bit 21 as 1 on release 2.1 and 0 on 2.0, so 2.0's scan patterns fail a good 2.1 part, and the old gate of bit 21, left open, has faults that no pattern observes.
     - medium
     - The specification's Metal revision section says that 2.0's patterns do not apply, that 2.1's are chosen by ``METAL_REV`` and generated from its routed netlist, and that the open gate needs none. No patterns exist yet (case E1).
     - scan capture check, ring case (``CHIP_INFO[24:21]`` read as 1001 on 2.1)
   * - N3
     - The kit's extra DRC rules have not judged the window of release 2.1's new wiring and fill (about 160 by 100 um beside the ring controller), where Metal5 density moved from 40.233% to 40.386%.
     - medium
     - The extra rules run on 2.1's GDS alone, one run at a time.
     - ``make LAYOUT=rev1 rev1-drc-extra``: all six parts ended with 0 markers after 4 hours 42 minutes
   * - N4
     - The start hash check covered release 2.0's DEF and GDS, while the change reads 2.0's database and constraints, so a database with one cell moved would pass it.
     - low
     - The database and constraints of release 2.0 are hashed as well (both are written without a date, byte-identical in three builds), and a copy of the database with one byte changed fails.
     - ``make LAYOUT=rev1 test-rev1-start-check``
   * - N5
     - The change's records gave three delay cells before the select's tap; the netlist has six, in two groups of three.
     - low
     - The records were corrected. The rule that the tap is never before a delay cell holds.
     - ``make LAYOUT=rev1 rev1-edit-timing`` (the tap's walk stops at a delay cell)
   * - N6
     - The specification's scan chain table gave releases 1.0 and 1.1 alone, while releases 2.0 and 2.1 have chains 9 and 10 of 1,175 and 1,157 flip-flops and the observation register at flip-flop 196 of chain 10.
     - low
     - The table and the text give the figures of releases 2.0 and 2.1.
     - scan shift check on release 2.1's routed netlist
   * - P1
     - A 256-word frame cut early by a core reset still sends its tail of about 339 symbols, beyond the shortest core reset of about 300 bunch cycles. If the end of that tail gave words back, the fresh read pointer would step to 1 while the write pointer is 0, and the link would start a frame that does not exist.
     - high
     - A frame cut by a reset of the buffer gives back nothing: the read side steps only for a frame started after the buffer left reset. The Specification, Crossings, says so.
     - bench resets and reset sweep runs (core resets in mid-frame, traffic checked exactly after each)
   * - P2
     - A bunch reset in the middle of a frame's writes leaves the encoder to write the rest of the frame from address 0 after the reset, and the write side would show a part of a frame.
     - high
     - The write side drops the frame that a reset of the buffer cut, up to the next frame's start, and shows nothing of it (``FRAMES`` counts it, Interface, counters). The Specification, Crossings, says so.
     - bench resets run
   * - P3
     - The Interface drops a frame without trace if its first symbol has not been sent when the buffer is reset, but does not say at which bunch cycle that instant lies.
     - medium
     - None in this release. The outcome depends on the reset's arrival in the bunch domain within three bunch cycles, and the testbench accepts either.
     - open
   * - P4
     - At the start of a reset the core side's write pointer jumps to zero in several bits before the bunch side enters reset, so its synchronizer can show a value the pointer never held.
     - low
     - The Specification limits the one-bit claim to operation outside a reset and states that the link's side enters reset within three bunch cycles and sends idle or the cut frame's tail. The lane and trigger FIFOs behave alike.
     - bench resets run
   * - P5
     - No bound on the skew between the bits of the stepped write pointer was stated, while it now steps every core cycle.
     - low
     - The constraints bound every crossing to one period of the faster clock, one core period here. The Specification, Crossings, says so.
     - sign-off crossings and timing checks
   * - P6
     - The new paragraph on the frame buffer's pointers sat inside the crossing table and broke it, and the clock table still said that a sent frame frees space.
     - low
     - The paragraph follows the table, and the clock table says that words read by the link free space.
     - document build
   * - P7
     - A trigger popped from the trigger FIFO at the start of a soft reset could be counted both in ``TRIGGERS`` and by the bunch side's loss count, or in neither.
     - high
     - The core side alone counts the triggers left in the FIFO at a reset, from the synchronized Gray count of pushes, and the pop's own event is kept through the reset (keep reset of the event registers).
     - bench reset sweep run: a trigger in every bunch cycle across two core and two bunch resets, ``TRIGGERS`` and ``TRIGGER_LOST`` exact and summing to 2124
   * - P8
     - A trigger sampled at the edge where a bunch reset starts, or popped in the last core cycle before a core reset, was counted nowhere.
     - medium
     - The first is counted by the trigger unit's register on the keep reset, the second by the aligner's event register, now on the keep reset.
     - bench reset sweep run, case A (49 positions around a core reset's start)
   * - P9
     - An event pulse set at the edge that starts a soft reset is cleared by that reset before its counter registers it.
     - medium
     - Every counted event's register is cleared by the keep reset alone, and the decoders take events only while the core runs.
     - bench reset sweep run; lanes run
   * - P10
     - The outcome of both soft resets in one write, or of a disable in the same write as a reset, is not stated for a frame on the link or a fragment in parsing.
     - medium
     - None in this release. The testbench accepts either outcome.
     - open
   * - P11
     - The rule that every trigger sampled with ``rst_n`` high is counted did not except the first two bunch edges after ``rst_n`` rises.
     - low
     - The Interface, Resets, states that a trigger at those edges is ignored and not counted.
     - bench startup and resets runs
   * - P12
     - After a core reset, triggers are said to be accepted from one to three bunch cycles after the 20 ring cycles, and lost up to 1.8 bunch cycles after them.
     - low
     - None: both hold, the second bounding the first for one phase of the clocks. The testbench sends no trigger in that window.
     - bench resets run
   * - P13
     - The header table had no row for a lane disabled in the core domain, so a header for a timed-out or unslotted trigger read as ``LATE`` or ``UNSLOTTED`` against the rule of a lane disable.
     - medium
     - The table's first row gives ``ABORTED`` and the ``aborted`` flag for a header while the lane is disabled or when the disable reaches its lookup, and a header is mismatched only after the lane is enabled again.
     - bench lanes run (14 disables during a lookup, nothing counted mismatched)
   * - P14
     - The abort marker that the lane receiver writes after a disable could count a fragment in ``ABORTED`` a second time.
     - medium
     - None needed: the decoder counts a fragment once, at its abandon, and a marker read while idle is dropped uncounted.
     - bench lanes run (exact ``ABORTED`` ranges)

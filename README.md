# gravina-pda

gravina-pda is the data aggregator of one pixel tracker module. It takes the hit data of four pixel readout chips on four 4-bit lanes at 160 Mb/s, builds one event per trigger from the four fragments, merges the hit maps of each 8 x 8 core region, and sends the event as one CRC-protected frame on a 12-bit double data rate link with a forwarded clock. Configuration, counters and the memory self-test are reached through a daisy-chained register ring. It is a full chip in IHP SG13G2 with 65 pads and eleven SRAM macros, with a 40 MHz bunch clock, a 10 MHz ring clock and a core clock of 115 MHz (releases 1.0 and 1.1) or 135 MHz (release 2.0, the speed grade).

![routed chip](runs/r45_route.png)

The routed chip of release 2.0 (run r45): queue banks on the west, merger banks and frame buffer on the east, the monitor keep-out at the north-east corner of the core, and 65 pads with their bond pads around it. The floorplan, pad ring and macro places are release 1.1's.

## Release 2.0

Release 2.0 is commit faa1132, the speed grade: release 1.1's function, pins, outline and floorplan with the core clock at 7.407 ns (135 MHz), laid out anew with spare cells for metal-only changes. It was rebuilt once from a fresh clone with an empty build folder by `make signoff SIGNOFF_ARGS=--record` (run r45, 22:32 to 23:33 UTC on 2026-12-24, 60 minutes): synthesis of the grade's sources, its layout to the sealed and filled GDS, its hand-off views, the whole sign-off command with signoff/gravina_pda_135.toml and every project script on the grade's layout. The sign-off command gave **SIGNOFF PASS gravina_pda_135** (28 checks pass; lock, frozen, rebuilt, levels, faults and record not applicable), and the project's verdict was **VERDICT PASS (all 15 results pass: build, sign-off command, floorplan, utilization, clock insertion, lag window, reset X check, scan shift, root gate, idle power, partial-load power, scan capture, equivalence, spares, memory lead)**. runs/signoff.csv was committed from that run (798c708), and `signoff run signoff/gravina_pda_135.toml --release` on the same build gave **SIGNOFF PASS** as well (29 checks pass, record among them; 44 minutes; the kit's extra DRC rules are left out, as for release 1.1). `make signoff-1.1` at faa1132 in a fresh clone (run r46) gave **SIGNOFF PASS gravina_pda_eco** (30 checks, frozen 20 of 20 and record 21 of 21 among them) and **VERDICT PASS (all 13 results)**, so release 1.1 still signs off with its record. runs/release.rst records the three runs, runs/signoff_excerpt.rst the sign-off's report, and runs/r43.rst how the grade was closed.

What differs from release 1.1, and why:

| Change | Reason |
|---|---|
| `core_clk` at 7.407 ns, setup uncertainty 0.223 ns, in func, capture and mbist | the speed grade's limits (signoff/gravina_pda_135.limits.toml) |
| one core period variable in the constraints, from which the clock, its uncertainty and the reset, strap and core crossing bounds follow (8.695 ns by default) | the bounds of one core period were typed as 8.695 ns (design review F4) |
| `TIMEOUT` resets to 270 (16.0 us at 7.407 ns), the grade's only RTL change (grade135/patches) | 230 gives 13.63 us at 135 MHz, and the slots run then times out every trigger (F1; `make grade-slots-base-reset` shows it failing) |
| each memory's clock on a buffer of its own beside its gate, and the gate on an earlier net of the core tree, so the memory's clock leads its read registers | the memories' reads cannot close at 7.407 ns with the base part's clocks (F2; Specification, section Speed grade) |
| 105 spare-cell groups (1,365 cells, 1.5% of the standard-cell area), every standard cell within 150 um of one | metal-only changes, which the base part cannot take (doc/spare_cells.rst, doc/eco.rst) |
| its own design description, cases (`*_135`), flow configuration (grade135/config.mk), hooks, build folder and sign-off configuration, selected by `LAYOUT=135` | releases 1.0 and 1.1 must build as before (F3, F5, F7); CI holds their stage stamps (flow/release_stamps.txt) |
| the verdict reads only its own configuration's rows of signoff/pending (`NAME.KEY`) | a grade row must neither fail nor hide an item of release 1.1 (F6) |

The change of the constraints' text changed the stage stamps of releases 1.0 and 1.1 once, and the synthesized netlists of both stay byte-identical to those of f9ab86a; CI compares the stamps with flow/release_stamps.txt from now on.

## Targets and results

Every figure below is from run r45, the rebuild of release 2.0, judged by the sign-off command and by the project's scripts on the sign-off's parasitics, beside release 1.1's (run r39).

| Target | Specification | Release 2.0 (r45) | Release 1.1 (r39) |
|---|---|---|---|
| core clock | 135 MHz (2.0) or 115 MHz (1.1) at the slow corner, 5% OCV, 3% setup uncertainty | every setup and hold item passes in all four modes at slow, typical and fast | the same at 115 MHz |
| register setup at slow, worst path and its class | at least 0 | +0.285 ns in func, capture and mbist (a lane decoder's state into the core root gate's enable), +0.809 ns in shift (ring counter read into the ring) | +1.180 ns in func, capture and mbist (a queue bank's read data) |
| memory clock lead over the read registers, early against late at slow | at least 0.10 ns (queue and merge banks), 0.25 ns (frame buffer) | queue banks 0.182 to 0.479 ns, merge banks 0.156 and 0.359 ns, frame buffer 0.362 ns | not designed (up to 0.22 ns behind in the grade's first tree) |
| register hold at fast | at least 0 | +0.067 ns | +0.059 ns |
| output budget | 5 ns setup and 2 ns hold per edge into 10 pF | setup +0.305 ns at slow, hold +0.048 ns at fast | setup +0.184 ns, hold +0.094 ns |
| DDR lag window | for each edge, 2.80 and 2.42 ns at fast to 6.38 and 5.01 ns at slow (rising, falling) | falling 2.447 ns at fast and 4.750 ns at slow, rising 3.099 and 6.017 ns; data 1.931 ns or more before the select | falling 2.496 and 4.856 ns, rising 3.119 and 6.073 ns; 2.005 ns |
| clock insertion | under 3.5 ns from the pad | core_clk 3.288 ns, bunch_clk 3.266 ns, ring_clk 2.667 ns | 3.263, 3.331 and 2.741 ns |
| size | about 30,000 cells after scan | 54,187 cells after synthesis, 75,453 standard cells placed and routed (spares, tree and repair included), 11,025 flip-flops in the chains: **off the estimate** | 54,288 after synthesis, 72,947 placed and routed |
| memories | 11 SRAMs | 11 | 11 |
| utilization | 53% of the core less the keep-out | 52.38% at placement (project check), 53.17% routed (sign-off); core 2,056.32 um, die 2,857.68 um | 53.35% routed |
| spare cells | groups within about 150 um of every cell, about 1% of the cell area | 105 groups of 13 cells, 1.5% of the cell area, farthest cell 134.5 um from a group | none |
| routing | signals on Metal1 to Metal5, no violation | 0 router violations, 0 antenna violations, none above Metal5 | the same |
| DRC and LVS | kit decks, no waiver | DRC clean (591 rules and density); the kit's extra rules not run yet; LVS passes (590,344 instances, 76,063 nets, 47 ports) | DRC clean, extra rules clean; LVS passes |
| throughput | four lanes at full rate, triggers at 1 MHz | 1000 complete frames per ms at 94% lane load | the same |
| idle power | standard cells at most 15% of full load, no memory enabled | 14.4%, 1.206 over 8.388 mW, no memory enabled | 14.0% |
| partial-load power | core at most 40% of full load | 36.8%, 4.413 over 12.002 mW | 36.6% |
| IR drop | at most 2% at 1.25 times the heavier workload, 1.6% at its own power | 0.328% on VDD and 0.248% on VSS at the self-test's heaviest fifth at 135 MHz (915,261 to 937,301 ns, 40.2 mW of core) | 0.296% and 0.244% |
| testbench | self-checking, from the specification | 11 of 11 runs at 7.407 ns pass on the RTL and on the synthesized and final netlists; 27 of 30 mutants (18 of 20 in control logic), 99.0% of lines, 95.4% of branches | the same at 8.695 ns |
| equivalence | final netlist against the RTL | two proofs pass (synthesis against RTL, routed netlist against synthesis); sign-off's equiv passes (11,039 registers), its rtl check settles 10 of 11,094 register points by random cycles | the same |
| crossings | every crossing listed and of a known scheme | 20 of 20 in all four modes | the same |
| scan | full scan, twelve chains | 12 chains, 11,025 flip-flops shift on the routed netlist; the capture test reads the select gate's enable as 1 and as 0 | the same |

## Release 1.1


Release 1.1 is commit f9ab86a. It is release 1.0's layout with one functional change, made on release 1.0's frozen database as an ECO ([doc/eco.rst](doc/eco.rst)). Design review case G4 found that the enable of the gate that stops the output select delay between frames drives only that gate. No scan pattern could observe a stuck-at fault on it, and a stuck-low enable loses the first half of every symbol of a frame on a chip that passed test. Release 1.1 adds the register `select_enable_observed` in `out_link`, which captures that enable on `bunch_clk` and sits in scan chain 10 at position 232 of now 1,168 flip-flops. rtl/ stays at release 1.0. The RTL change is the patch eco/select_observe.patch, which `make` applies to a copy, and `make eco` makes the change on release 1.0's final database: one cell added, none moved or removed, seven nets routed again and 18 fill cells replaced.

Release 1.1 was rebuilt once from a fresh clone with an empty build folder by `make signoff SIGNOFF_ARGS=--record` (run r39, 59 minutes, ending at 16:14 UTC on 2026-12-24): synthesis and layout of release 1.0, the change, its sealed and filled GDS and hand-off views, the whole sign-off command with the change's configuration (signoff/gravina_pda_eco.toml, with its frozen table) and every project script on the change's layout. The sign-off command gave **SIGNOFF PASS** (29 checks pass, frozen among them; lock, rebuilt, levels, faults and record not applicable), and the project's verdict was **VERDICT PASS (all 13 results pass: build, sign-off command, floorplan, utilization, clock insertion, lag window, reset X check, scan shift, root gate, idle power, partial-load power, scan capture, equivalence)**. `signoff run signoff/gravina_pda_eco.toml --release` on the same build gave **SIGNOFF PASS** as well (30 checks pass, frozen and record among them; 40 minutes; the kit's extra DRC rules are left out of a release of this size). runs/release.rst records the runs with their times and report lines, runs/signoff_excerpt.rst the sign-off's report, and runs/r37.rst and runs/r38.rst how the change was made and proved.

### Targets and results of release 1.1

Every figure below is from run r39, the rebuild of release 1.1, judged by the sign-off command and by the project's scripts on the sign-off's parasitics. Release 1.0's timing figures (run r36) differ from these by at most 4 ps (runs/release.rst, Before and after).

| Target | Specification | Result |
|---|---|---|
| core clock | 115 MHz at the slow corner, 5% OCV, 3% setup uncertainty | every register setup and hold item passes in all four modes at slow, typical and fast: setup +1.180 ns at slow, hold +0.059 ns at fast |
| output budget | 5 ns setup and 2 ns hold per edge into 10 pF | setup +0.184 ns at slow, hold +0.094 ns at fast |
| DDR lag window | for each edge, 2.80 and 2.42 ns at fast to 6.38 and 5.01 ns at slow (rising, falling) | falling 2.496 ns at fast and 4.856 ns at slow, rising 3.119 and 6.073 ns; every data register settles 2.005 ns or more before the select turns to it |
| clock insertion | under 3.5 ns from the pad | core_clk 3.263 ns, bunch_clk 3.331 ns, ring_clk 2.741 ns (both edges) |
| size | about 30,000 cells after scan | 54,288 cells after synthesis of release 1.1's sources (54,191 for release 1.0), 11,025 flip-flops: **off the estimate** at every `SLOTS` from 12 to 16 |
| memories | 11 SRAMs | 11 |
| utilization | 53% of the core less the keep-out | 53.35% with the routed cells (project check; release 1.0 was 51.9% at placement); core 2,056.32 um, die 2,857.68 um (the outline fixed at the freeze, held as goals) |
| routing | signals on Metal1 to Metal5, no violation | 0 router violations, 0 antenna violations, no signal or clock wire above Metal5 (73,404 nets with 589,450 wires and 529,321 vias of the routed DEF read; only the 43 pad-to-bond-pad nets are left out) |
| frozen layout | release 1.0's ports, pins, outline, placement, clock tree and wiring kept | 0 changes beyond the listed register, fill and seven nets; 1 cell added (at most 4), 0 moved, 7 nets routed again (at most 8) |
| DRC and LVS | kit decks, no waiver | DRC clean (0 markers, density included; 873 markers where a bond pad meets its I/O cell are the kit's and not counted); the kit's extra rules, run alone on release 1.1's GDS by `make eco-drc-extra`, all 272 clean after 4 hours 58 minutes (release 1.0: open, its n-well part did not end in either run); LVS passes (594,937 instances, 73,451 nets, 47 ports) |
| throughput | four lanes at full rate, triggers at 1 MHz | 1000 complete frames per ms at 94% lane load |
| idle power | standard cells at most 15% of full load, no memory enabled | 14.0%, 1.138 over 8.135 mW, no memory enabled (met) |
| partial-load power | core at most 40% of full load | 36.6%, 4.298 over 11.749 mW (met) |
| IR drop | at most 2% at 1.25 times the heavier workload, 1.6% at its own power | 0.296% on VDD and 0.244% on VSS at the memory self-test's heaviest fifth (915,261 to 940,541 ns, 36.2 mW with pads at slow), fed from the twelve core pads |
| testbench | self-checking, from the specification | 11 of 11 runs pass on the changed RTL and on the synthesized and final netlists, the self-test through the ring passing all eleven memories; 27 of 30 mutants (18 of 20 in control logic), 99.0% of lines, 95.4% of branches |
| equivalence | final netlist against the RTL | the project's step proves the changed RTL's synthesis equal to the RTL and the routed netlist equal to that synthesis; sign-off's equiv passes (11,039 registers), and its rtl check settles 10 of 35,353 compare points by random cycles, not by proof |
| crossings | every crossing listed and of a known scheme | pass in all four modes (20 of 20) |
| scan | full scan, twelve chains | 12 chains, 11,025 flip-flops, shift simulation through every chain passes on the routed netlist; the capture test reads the select gate's enable from chain 10 as 1 and as 0 |

## Release 1.0

Release 1.0 is commit 7193a38, rebuilt once from a fresh clone by `make signoff SIGNOFF_ARGS=--record` at that commit (run r36, 51 minutes): **SIGNOFF PASS** (28 checks) and **VERDICT PASS** (all 11 results), and `signoff run signoff/gravina_pda.toml --release` on the same build gave **SIGNOFF PASS** (29 checks). Its figures stay in runs/release.rst and runs/signoff_excerpt.rst, and `make signoff-1.0` still runs its sign-off.

The hand-off views are built by `make views` into build/gravina_pda/views/ for release 1.0 and by `make views LAYOUT=eco` into build/gravina_pda/eco/views/ for release 1.1 (doc/views.rst): the GDS, the abstract LEF, Liberty at the slow, typical and fast corners, each written in a session of its own, the netlist with and without supplies, SPEF of each corner and the constraints of the four modes, each read back in a tool that uses it. The deliverable documents are the pad list (doc/pads.rst), the ring register map (doc/registers.rst), the power and IR figures with their workloads (doc/power.rst) and the integration notes (doc/integration.rst).

## RTL freeze

The RTL is frozen at commit da8970a. The placed scan netlist of run r24 holds 1.178 mm2 of standard cells and the macros 0.975 mm2; 53% of that gives a core of 2,031 um. The outline stays at a core of 2,056.32 um and a die of 2,857.68 um. After the freeze an RTL change needs a reason from a report, a review or a failing test, named in its commit. Two followed. Commit cbedaa1 gives the output select delay 15 buffers with its falling tap at the twelfth, because run r24 failed output hold at the fast corner. Commits 129ff81 and f88ec90 stop the select delay between frames with a clock gate, give the idle symbol equal halves and move the falling tap to the eleventh stage, because the idle power report of run r31 put the select delay at 0.26 mW of the idle chip's 1.44 mW (records of runs r25 to r31 and r32 to r34).

## Closed and open

Closed: the specification (doc/interface.rst, doc/specification.rst), the design review table (doc/design_review.rst), both protocol models (`make model`, doc/models.rst), the RTL at full size and its freeze, the chip testbench and its reference model with mutants and coverage in CI (doc/verification.rst), constraints for the four modes, synthesis, floorplan, pad ring, power grid, scan, placement, clock tree with a core root gate, a fenced free root, gates behind unit gates on buffers of their own and a gate that stops the output select between frames, routing with setup repair on extracted parasitics and the output select delay on Metal4 and Metal5, antenna repair, seal ring, fill and GDS, output budgets, the lag window and clock insertion, the idle and partial-load power targets, the IR drop at the self-test's heaviest fifth, the hand-off views, the pad list, the register map, the integration notes, the project's checks of floorplan and signal wiring, utilization, reset state, scan chains, scan capture, the idle root and select gates, the proof of the output hold false path, release 1.1's functional change with its frozen-layout sign-off and equivalence, the kit's extra DRC rules on release 1.1's GDS, and release 2.0, the speed grade at 135 MHz, with its memory clock leads, spare cells and their check, its own sources, cases, flow configuration and sign-off configuration, and the stage stamps of releases 1.0 and 1.1 held in CI.

The test command of CI, `bash .ci/run`, passed on commit faa1132 in a fresh clone with an empty `HOME` (20 steps in 1,002 s: the speed grade's bench with coverage and mutants, its placement, placement checks, equivalence, early sign-off and floorplan check, release 1.0's and release 1.1's benches, release 1.0's placement, equivalence and early sign-off, and the stage stamps of releases 1.0 and 1.1). It stays within the 20 minutes that CI aims at.

signoff/pending is empty. Still open, outside the sign-off's bars:

- The kit's extra DRC rules on release 2.0's GDS have not been run. They take about 5 hours on one core (release 1.1's took 4 hours 58 minutes) and are started at the start of a session once the GDS exists, one run at a time (`make LAYOUT=135 grade-drc-extra`).
- Release 2.0's spare cells take 1.5% of the standard-cell area, above the planned 1%, because the distance rule of 150 um sets the count (75 groups would leave cells 175 um from a group).
- The merge banks take a memory clock lead that they do not need (they read in about 5.5 ns); the specification asks 0.10 ns of them, and their input paths pay for it (design review, case H2).

- The kit's extra DRC rules on release 1.0's GDS: the n-well group (179 rules from NW.a on) had not ended after 3 hours 33 minutes in one run, and a second run was lost unfinished (runs/release.rst). On release 1.1's GDS every extra rule ran and found no marker. The extra rules are not among the sign-off command's bars for a die of this size.
- Mutants that survive because the testbench sees only the pins (doc/verification.rst): 3 of 30 in sign-off's sample. The two that only keep the core root gate open are caught by `make check-root-gate`, outside the sign-off command.
- The cell count is about 1.8 times the planned 30,000. The aligner's order queue and slot tables take about 14,000 cells, and `SLOTS` = 12 would save only 2,700.
- The rtl equivalence check settles 10 of its 35,353 compare points by random simulation, not by proof (the frame encoder's length registers).
- No scan test patterns exist. The chains are shown to shift, and the observation register to capture. A stuck-at-0 fault on the select path after the enable net (the gate's pin and output, the select delay's buffers, the multiplexers' select inputs) is still seen only by a functional pattern on the output link (design review, case E1).
- All three releases report the same version in `CHIP_INFO`. A chain flush tells them apart: chain 10 has 1,167 flip-flops in release 1.0 and 1,168 in release 1.1, and release 2.0, stitched anew, has 1,175 in chain 9 and 1,157 in chain 10; the ring also reads back release 2.0's `TIMEOUT` reset value (270 against 230) (design review, case E6).
- The lock check reads the locked limits from beside the working copy, so it is not applicable in a fresh clone of a release; it passes in the working copy (`signoff lock`).

## Use

    make synth        # synthesis, cells per unit in build/gravina_pda/synth/units.rst
    make place        # floorplan, scan and placement
    make bench        # sign-off command: lock, design and testbench
    make model        # protocol models (needs the Debian package rumur)
    make checks       # the project's own checks (LAYOUT=eco: release 1.1's layout, LAYOUT=135: release 2.0's)
    make signoff      # release 2.0: the speed grade's layout, sign-off command, every project check, one verdict
    make signoff-1.1  # release 1.1: both base layouts, its sign-off command and checks
    make signoff-1.0  # the same for release 1.0's layout and configuration
    make LAYOUT=135 place gds views  # the speed grade's layout to GDS and its views
    make grade-cases  # the speed grade's bench cases from the reference model
    make grade-slots-base-reset  # the grade's slots run with TIMEOUT at 230, which must fail
    make check-release-stamps  # the stage stamps of releases 1.0 and 1.1 against flow/release_stamps.txt
    make eco          # release 1.1's change on release 1.0's final database, to GDS
    make eco-equivalence  # the change's routed netlist against its synthesis, and that against the changed RTL
    make power        # idle, partial and full-load power of the layout (LAYOUT=eco: release 1.1's)
    make views        # hand-off views of the final layout, each read back (LAYOUT=eco: release 1.1's)
    make views-tests  # each read-back check fails on a faulty view
    make pad-list PAD_LIST_RUN=rNN  # pad list of the final layout, checked against the specification
    make drc-extra    # the kit's extra DRC rules alone on release 1.0's GDS (hours)
    make eco-drc-extra  # the same on release 1.1's GDS (about 5 hours)
    make LAYOUT=135 route-picture  # the picture above, from release 2.0's final DEF
    make eco-route-picture  # the same for release 1.1
    bash .ci/run      # the test command of CI

The layout stages beyond placement (clock tree, routing, GDS) are targets of flow/flow.mk, and the change's stages of eco/eco.mk. The hand-off views (GDS, abstract, timing models at three corners, netlists with and without supplies, parasitics and the four modes' constraints) go to build/gravina_pda/views/, release 1.1's to build/gravina_pda/eco/views/ and release 2.0's to build/gravina_pda_135/views/. `build/` may be a link to a cache folder, and nothing under it is committed. runs/signoff.csv is written by `signoff run --record`.

## Tools

The project needs the machine's `signoff` command (its sign-off), OpenROAD-flow-scripts with the IHP SG13G2 platform, the IHP SG13G2 PDK, OpenROAD and its timer OpenSTA, Verilator, KLayout and Python 3 with pytest. Synthesis, placement and routing, simulation and the equivalence check run on the tools named in tools/README.rst, which also says which tool runs each step. The protocol models need rumur.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/, model/, tests/ | chip testbench, Python reference model, generated cases |
| formal/ | protocol models |
| constraints/ | timing constraints of the four modes |
| flow/ | floorplan, pad ring, power grid, scan, placement, routing and hand-off view scripts and settings |
| tools/ | tool-specific make includes, synthesis script, hooks and log excerpts |
| scripts/ | the project's own checks, the read-back of the hand-off views and power measurement |
| eco/ | release 1.1's RTL patch and the make rules of its change on release 1.0's layout |
| grade135/ | release 2.0's RTL patch, flow configuration, hooks (memory clock lead, spare cells) and make rules |
| signoff/ | sign-off configurations of the three releases, locked limits and open items |
| runs/ | table of runs, their records and sign-off excerpts |
| doc/ | specification, interface, design review, verification, protocol models, power, [pad list](doc/pads.rst), [register map](doc/registers.rst), [integration notes](doc/integration.rst), [hand-off views](doc/views.rst), [engineering changes](doc/eco.rst) |

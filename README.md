# gravina-pda

gravina-pda is the data aggregator of one pixel tracker module. It takes the hit data of four pixel readout chips on four 4-bit lanes at 160 Mb/s, builds one event per trigger from the four fragments, merges the hit maps of each 8 x 8 core region, and sends the event as one CRC-protected frame on a 12-bit double data rate link with a forwarded clock. Configuration, counters and the memory self-test are reached through a daisy-chained register ring. It is a full chip in IHP SG13G2 with 65 pads and eleven SRAM macros, with a 115 MHz core clock, a 40 MHz bunch clock and a 10 MHz ring clock.

![routed chip](runs/r39_route.png)

The routed chip of release 1.1 (run r39): queue banks on the west, merger banks and frame buffer on the east, the monitor keep-out at the north-east corner of the core, the free core root's block at the south edge above the core clock pad, and 65 pads with their bond pads around it. It differs from release 1.0 by one register.

## Release 1.1

Release 1.1 is commit f9ab86a. It is release 1.0's layout with one functional change, made on release 1.0's frozen database as an ECO ([doc/eco.rst](doc/eco.rst)). Design review case G4 found that the enable of the gate that stops the output select delay between frames drives only that gate. No scan pattern could observe a stuck-at fault on it, and a stuck-low enable loses the first half of every symbol of a frame on a chip that passed test. Release 1.1 adds the register `select_enable_observed` in `out_link`, which captures that enable on `bunch_clk` and sits in scan chain 10 at position 232 of now 1,168 flip-flops. rtl/ stays at release 1.0. The RTL change is the patch eco/select_observe.patch, which `make` applies to a copy, and `make eco` makes the change on release 1.0's final database: one cell added, none moved or removed, seven nets routed again and 18 fill cells replaced.

Release 1.1 was rebuilt once from a fresh clone with an empty build folder by `make signoff SIGNOFF_ARGS=--record` (run r39, 59 minutes, ending at 16:14 UTC on 2026-12-24): synthesis and layout of release 1.0, the change, its sealed and filled GDS and hand-off views, the whole sign-off command with the change's configuration (signoff/gravina_pda_eco.toml, with its frozen table) and every project script on the change's layout. The sign-off command gave **SIGNOFF PASS** (29 checks pass, frozen among them; lock, rebuilt, levels, faults and record not applicable), and the project's verdict was **VERDICT PASS (all 13 results pass: build, sign-off command, floorplan, utilization, clock insertion, lag window, reset X check, scan shift, root gate, idle power, partial-load power, scan capture, equivalence)**. `signoff run signoff/gravina_pda_eco.toml --release` on the same build gave **SIGNOFF PASS** as well (30 checks pass, frozen and record among them; 40 minutes; the kit's extra DRC rules are left out of a release of this size). runs/release.rst records the runs with their times and report lines, runs/signoff_excerpt.rst the sign-off's report, and runs/r37.rst and runs/r38.rst how the change was made and proved.

## Release 1.0

Release 1.0 is commit 7193a38, rebuilt once from a fresh clone by `make signoff SIGNOFF_ARGS=--record` at that commit (run r36, 51 minutes): **SIGNOFF PASS** (28 checks) and **VERDICT PASS** (all 11 results), and `signoff run signoff/gravina_pda.toml --release` on the same build gave **SIGNOFF PASS** (29 checks). Its figures stay in runs/release.rst and runs/signoff_excerpt.rst, and `make signoff-1.0` still runs its sign-off.

The hand-off views are built by `make views` into build/gravina_pda/views/ for release 1.0 and by `make views LAYOUT=eco` into build/gravina_pda/eco/views/ for release 1.1 (doc/views.rst): the GDS, the abstract LEF, Liberty at the slow, typical and fast corners, each written in a session of its own, the netlist with and without supplies, SPEF of each corner and the constraints of the four modes, each read back in a tool that uses it. The deliverable documents are the pad list (doc/pads.rst), the ring register map (doc/registers.rst), the power and IR figures with their workloads (doc/power.rst) and the integration notes (doc/integration.rst).

## Targets and results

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

## RTL freeze

The RTL is frozen at commit da8970a. The placed scan netlist of run r24 holds 1.178 mm2 of standard cells and the macros 0.975 mm2; 53% of that gives a core of 2,031 um. The outline stays at a core of 2,056.32 um and a die of 2,857.68 um. After the freeze an RTL change needs a reason from a report, a review or a failing test, named in its commit. Two followed. Commit cbedaa1 gives the output select delay 15 buffers with its falling tap at the twelfth, because run r24 failed output hold at the fast corner. Commits 129ff81 and f88ec90 stop the select delay between frames with a clock gate, give the idle symbol equal halves and move the falling tap to the eleventh stage, because the idle power report of run r31 put the select delay at 0.26 mW of the idle chip's 1.44 mW (records of runs r25 to r31 and r32 to r34).

## Closed and open

Closed: the specification (doc/interface.rst, doc/specification.rst), the design review table (doc/design_review.rst), both protocol models (`make model`, doc/models.rst), the RTL at full size and its freeze, the chip testbench and its reference model with mutants and coverage in CI (doc/verification.rst), constraints for the four modes, synthesis, floorplan, pad ring, power grid, scan, placement, clock tree with a core root gate, a fenced free root, gates behind unit gates on buffers of their own and a gate that stops the output select between frames, routing with setup repair on extracted parasitics and the output select delay on Metal4 and Metal5, antenna repair, seal ring, fill and GDS, output budgets, the lag window and clock insertion, the idle and partial-load power targets, the IR drop at the self-test's heaviest fifth, the hand-off views, the pad list, the register map, the integration notes, the project's checks of floorplan and signal wiring, utilization, reset state, scan chains, scan capture, the idle root and select gates, the proof of the output hold false path, release 1.1's functional change with its frozen-layout sign-off and equivalence, and the kit's extra DRC rules on release 1.1's GDS.

The test command of CI, `bash .ci/run`, passed on commit e870d66 in a fresh clone with an empty `HOME` (11 steps in 590 s, the bench, coverage and mutants of both releases' sources among them).

signoff/pending is empty. Still open, outside the sign-off's bars:

- The kit's extra DRC rules on release 1.0's GDS: the n-well group (179 rules from NW.a on) had not ended after 3 hours 33 minutes in one run, and a second run was lost unfinished (runs/release.rst). On release 1.1's GDS every extra rule ran and found no marker. The extra rules are not among the sign-off command's bars for a die of this size.
- Mutants that survive because the testbench sees only the pins (doc/verification.rst): 3 of 30 in sign-off's sample. The two that only keep the core root gate open are caught by `make check-root-gate`, outside the sign-off command.
- The cell count is about 1.8 times the planned 30,000. The aligner's order queue and slot tables take about 14,000 cells, and `SLOTS` = 12 would save only 2,700.
- The rtl equivalence check settles 10 of its 35,353 compare points by random simulation, not by proof (the frame encoder's length registers).
- No scan test patterns exist. The chains are shown to shift, and the observation register to capture. A stuck-at-0 fault on the select path after the enable net (the gate's pin and output, the select delay's buffers, the multiplexers' select inputs) is still seen only by a functional pattern on the output link (design review, case E1).
- Both releases report the same version in `CHIP_INFO`. Chain 10 has 1,167 flip-flops in release 1.0 and 1,168 in release 1.1, and a chain flush tells them apart (design review, case E6).
- The lock check reads the locked limits from beside the working copy, so it is not applicable in a fresh clone of a release; it passes in the working copy (`signoff lock`).

## Use

    make synth        # synthesis, cells per unit in build/gravina_pda/synth/units.rst
    make place        # floorplan, scan and placement
    make bench        # sign-off command: lock, design and testbench
    make model        # protocol models (needs the Debian package rumur)
    make checks       # the project's own checks (LAYOUT=eco: on release 1.1's layout)
    make signoff      # release 1.1: both layouts, sign-off command, every project check, one verdict
    make signoff-1.0  # the same for release 1.0's layout and configuration
    make eco          # release 1.1's change on release 1.0's final database, to GDS
    make eco-equivalence  # the change's routed netlist against its synthesis, and that against the changed RTL
    make power        # idle, partial and full-load power of the layout (LAYOUT=eco: release 1.1's)
    make views        # hand-off views of the final layout, each read back (LAYOUT=eco: release 1.1's)
    make views-tests  # each read-back check fails on a faulty view
    make pad-list PAD_LIST_RUN=rNN  # pad list of the final layout, checked against the specification
    make drc-extra    # the kit's extra DRC rules alone on release 1.0's GDS (hours)
    make eco-drc-extra  # the same on release 1.1's GDS (about 5 hours)
    make eco-route-picture  # the picture above, from release 1.1's final DEF
    bash .ci/run      # the test command of CI

The layout stages beyond placement (clock tree, routing, GDS) are targets of flow/flow.mk, and the change's stages of eco/eco.mk. The hand-off views (GDS, abstract, timing models at three corners, netlists with and without supplies, parasitics and the four modes' constraints) go to build/gravina_pda/views/, and release 1.1's to build/gravina_pda/eco/views/. `build/` may be a link to a cache folder, and nothing under it is committed. runs/signoff.csv is written by `signoff run --record`.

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
| signoff/ | sign-off configurations of both releases, locked limits and open items |
| runs/ | table of runs, their records and sign-off excerpts |
| doc/ | specification, interface, design review, verification, protocol models, power, [pad list](doc/pads.rst), [register map](doc/registers.rst), [integration notes](doc/integration.rst), [hand-off views](doc/views.rst), [engineering changes](doc/eco.rst) |

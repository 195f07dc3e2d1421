# gravina-pda

gravina-pda is the data aggregator of one pixel tracker module. It takes the hit data of four pixel readout chips on four 4-bit lanes at 160 Mb/s, builds one event per trigger from the four fragments, merges the hit maps of each 8 x 8 core region, and sends the event as one CRC-protected frame on a 12-bit double data rate link with a forwarded clock. Configuration, counters and the memory self-test are reached through a daisy-chained register ring. It is a full chip in IHP SG13G2 with 65 pads and eleven SRAM macros, with a core clock of 135 MHz (7.407 ns), a 40 MHz bunch clock and a 10 MHz ring clock.

![routed chip](runs/r65_route.png)

The routed chip of release 2.2 (run r65): queue banks on the west, merger banks and frame buffer on the east, the monitor keep-out at the north-east corner of the core, and 65 pads with their bond pads around it.

## Release 2.2

Release 2.2 is the chip that this repository builds: a new layout of the speed grade at 135 MHz, with the pins, outline, floorplan, pad ring, macro places and spare cells of release 2.0, from rtl/, which holds release 2.1's function. It differs from release 2.1 by these mends of the RTL and the layout:

| Change | Reason |
|---|---|
| every counted event's register is cleared by its domain's keep reset alone, and the lane decoders take events only while the core runs | an event at the edge that starts a core or bunch soft reset was cleared before its counter took it: a trigger there was counted in neither `TRIGGERS` nor `TRIGGER_LOST` (bench reset sweep run) |
| a header whose lookup meets its lane's disable is counted once, in `ABORTED`, with the `aborted` flag | it was counted in `MISMATCHED` when the disable reached the slot table during the lookup (bench lanes run) |
| the memory wrappers check the rule against accesses next to a change of the self-test enable only out of reset | `rst_n` during the self-test fired the assertion, while the logic is right (bench self-test run) |
| the frame buffer's pointers step one word at a time, so each changes in one bit at a step | a whole frame moved each Gray pointer at once, against the crossing scheme that the specification and the sign-off configuration state (Specification, Crossings) |
| a unit clock gate moves up the clock tree only onto a net under the fanout limit, and the self-test sequencer's gate aims 0.3 ns lower; the queue banks' memory clock lead aims at 0.35 ns | the new layout broke the fanout limit, the clock insertion limit and a queue bank's memory lead (runs r52 to r56, runs/r52.rst) |
| the core power ring's VDD and VSS lines stand 5 um apart, not 4 um | the ring broke the kit's TopMetal2 rule TM2.bR (5 um beside a line wider than 5 um over a run of more than 50 um) along its south and north sides, which the kit's deck as the sign-off command runs it does not report (runs/r58.rst) |
| the memory clock leads are topped up after the clock tree's unit gates move, and the repair after the detailed route goes on with the timing ends that it can reach | on the new layout that the ring gave, a moved read gate cut a queue bank's lead to -0.067 ns, and a lane decoder path missed setup by 0.132 ns (runs r58 to r64, runs/r58.rst) |

Release 2.2 has base layers of its own, so `CHIP_INFO` reads `METAL_REV` 0 (0x0110_000n), as release 2.0 does. Its scan chains are stitched anew (chain 9 holds 1,165 flip-flops, 1,175 in release 2.0), so a chain flush tells the two apart.

It was rebuilt once from a fresh clone of commit 2c6d3cd with an empty build folder by `make signoff SIGNOFF_ARGS=--record` (run r65, 13:31 to 14:22 UTC on 2026-12-26, 51 minutes): synthesis, the layout to the sealed and filled GDS, the hand-off views, the whole sign-off command with signoff/gravina_pda_135.toml and every project check on the layout. The sign-off command gave **SIGNOFF PASS gravina_pda_135** (28 checks pass; lock, frozen, rebuilt, levels, faults and record not applicable), and the project's verdict was **VERDICT OPEN**: 16 of 17 results pass (build, sign-off command, floorplan, utilization, clock insertion, lag window, reset X check, scan shift, root gate, TopMetal2 space, idle power, partial-load power, scan capture, equivalence, spares, memory lead), and the trigger latency check fails, as signoff/pending lists it. runs/signoff.csv was committed from that run (f58671f), and `signoff run signoff/gravina_pda_135.toml --release` on the same build gave **SIGNOFF PASS** as well (29 checks pass, record 21 of 21 among them; the kit's extra DRC rules are left out). runs/release.rst records the run and runs/signoff_excerpt.rst the sign-off's report. The earlier rebuild of release 2.2, run r57 at commit 6550683, had the core ring that breaks TM2.bR and is replaced by run r65.

**Release 2.2 is signed off by the sign-off command, but it misses requirement 2's trigger latency: it holds 14 us of front-end latency at 16 slots, not 16 us.**

## Targets and results

Every figure below is from run r65, judged by the sign-off command and by the project's scripts on the sign-off's parasitics.

| Target | Specification | Release 2.2 (r65) |
|---|---|---|
| core clock | 135 MHz at the slow corner, 5% OCV, 3% setup uncertainty | every setup and hold item passes in all four modes at slow, typical and fast |
| register setup at slow | at least 0 | +0.252 ns in func, capture and mbist (the merger's flight valid to next bits), +0.649 ns in shift |
| register hold at fast | at least 0 | +0.064 ns |
| output budget | 5 ns setup and 2 ns hold per edge into 10 pF | setup +0.204 ns at slow, hold +0.090 ns at fast |
| DDR lag window | falling edge 2.42 ns at fast to 5.01 ns at slow | 2.490 ns at fast, 4.830 ns at slow; data 1.911 ns or more before the select |
| memory clock lead over the read registers at slow | at least 0.10 ns (queue and merge banks), 0.25 ns (frame buffer) | queue banks 0.248 to 0.468 ns, merge banks 0.440 and 0.960 ns, frame buffer 0.498 ns |
| clock insertion | under 3.5 ns from the pad | core_clk 3.380 ns (a lane 0 queue register), bunch_clk 3.343 ns, ring_clk 2.697 ns |
| trigger latency | 16 us at 16 slots (requirement 2) | **missed**: 14 us holds; at 16 us, 4 of 40 triggers at 1 MHz and full load find no slot and 16 of 160 lane fragments are missing (`make check-trigger-latency`, pending) |
| size | about 30,000 cells after scan | 54,239 cells after synthesis, 74,341 placed and routed, 11,035 flip-flops in the chains: **off the estimate** |
| memories | 11 SRAMs | 11 |
| utilization | 53% of the core less the keep-out | 52.44% at placement (project check), 52.97% routed (sign-off); core 2,056.32 um, die 2,857.68 um |
| spare cells | groups within about 150 um of every cell, about 1% of the cell area | 105 groups, farthest cell 133.5 um from a group, 1.5% of the cell area |
| routing | signals on Metal1 to Metal5, no violation | 0 router violations, 0 antenna violations, none above Metal5 |
| DRC and LVS | kit decks, no waiver | DRC clean (591 rules and density), LVS passes; TM2.bR clean by the project's TopMetal2 space check, since the kit's deck misses it between two wide lines; the kit's extra rules have not run on this GDS |
| throughput | four lanes at full rate, triggers at 1 MHz | 1000 frames per ms at 94% lane load |
| idle power | standard cells at most 15% of full load, no memory enabled | 14.1%, 1.193 over 8.435 mW |
| partial-load power | core at most 40% of full load | 37.0%, 4.462 over 12.050 mW |
| IR drop | at most 2% at 1.25 times the heavier workload, 1.6% at its own power | 0.339% on VDD and 0.259% on VSS at the self-test's heaviest fifth (915,261 to 937,301 ns, 40.0 mW of core) |
| testbench | self-checking, from the specification | 12 of 12 runs pass on the RTL and on the synthesized and final netlists; 27 of 30 mutants (18 of 20 in control logic), 99.1% of lines, 95.7% of branches |
| equivalence | final netlist against the RTL | two proofs pass (synthesis against RTL, routed netlist against synthesis); sign-off's equiv passes (11,049 registers), its rtl check settles 10 of 35,383 compare points by random cycles |
| crossings | every crossing listed and of a known scheme | pass in all four modes |
| scan | full scan, twelve chains | 12 chains, 11,035 flip-flops shift on the routed netlist; the capture test reads the select gate's enable as 1 and as 0 and the ring chain's `CHIP_INFO[24:21]` as 1000 |

## Earlier releases

Releases 1.0 (115 MHz, commit 7193a38), 1.1 (1.0's layout with an observation register added by an engineering change, f9ab86a), 2.0 (the speed grade, faa1132) and 2.1 (2.0 changed in its metal layers alone so that `METAL_REV` reads 1, a34c587) are built and signed off at commit a34c587 by `make signoff-1.0`, `make signoff-1.1`, `make signoff-2.0` and `make signoff`, as runs r36, r39, r45, r46, r49 and r50 did (runs/release.rst). Their make rules and scripts stay in the tree outside the build and CI: eco/ (release 1.1's change), rev1/ (release 2.1's metal-only change), flow/stamps.mk and flow/release_stamps.txt (their stage stamps) and their sign-off configurations in signoff/. rtl/ now holds the functions of releases 1.1 and 2.1 directly, so none of their patches applies to it.

## RTL freeze

The RTL was frozen at commit da8970a and the outline with it: a core of 2,056.32 um and a die of 2,857.68 um. After the freeze an RTL change needs a reason from a report, a review or a failing test, named in its commit. Release 2.2's mends are commits 716f804, 246e14d and c19f215, each with the failing case that it mends, and the testbench cases of 33f1508 fail on the sources before them.

## Closed and open

Closed: the specification, the design review with the cases of release 2.2 (P1 to P14), both protocol models, the RTL and its mends, the chip testbench and its reference model with mutants and coverage in CI, constraints for the four modes, synthesis, floorplan, pad ring, power grid, scan, placement, clock tree, routing, antenna repair, seal ring, fill and GDS, output budgets, the lag window, clock insertion, the memory clock leads, spare cells, the idle and partial-load power targets, the IR drop, the hand-off views, the pad list, the register map, the integration notes and the project's checks.

The test command of CI, `bash .ci/run`, passed on commit 2c6d3cd (12 steps in 424 s) and again on commit a26681a (390 s) in a fresh clone with an empty `HOME` (the steps: the bench with coverage and mutants, the TIMEOUT reset case, placement and its checks, equivalence, early sign-off, the floorplan check, and the own tests of the pad list and TopMetal2 space checks).

signoff/pending lists one item. Still open:

- Requirement 2's trigger latency: 14 us of front-end latency holds at 16 slots, 16 us does not (see the table). A slot is held from the trigger's arrival until its frame is formed, about 2 us beyond the front-end latency, so 16 us would need 18 slots.
- The kit's extra DRC rules have not run on release 2.2's GDS (`make drc-extra`, about five hours on one core). On the GDS of releases 1.1, 2.0 and 2.1 they found no marker, and release 1.0's n-well part never ended.
- No scan test patterns exist. The chains are shown to shift, and the observation register and the ring chain's `CHIP_INFO` bits to capture (design review, case E1).
- Release 2.2 reads the same `CHIP_INFO` as release 2.0, since the field counts metal-only changes; a chain flush tells them apart.
- The outcome of both soft resets in one write for a frame on the link or a fragment in parsing, and the bunch cycle at which a buffer reset drops a frame that has not started, are not stated (design review, cases P3 and P10).
- The least margins are the output setup (0.204 ns), clock insertion (0.120 ns under its limit) and the falling lag at fast (0.070 ns over its floor).
- Mutants that survive because the testbench sees only the pins: 3 of 30, and 2 of 20 in control logic, in sign-off's samples (doc/verification.rst). The two that only keep the core root gate open, one in each sample, are caught by `make check-root-gate`.
- The cell count is about 1.8 times the planned 30,000. The aligner's order queue and slot tables take about 14,000 cells.
- Spare cells take 1.5% of the standard-cell area rather than 1%, because the distance rule of 150 um sets the count.
- The merge banks take a memory clock lead that they do not need (design review, case H2). In run r65 merge bank 1's lead is 0.960 ns, since the second lead pass moved its gate to the net behind the root gate in one step, and its input paths pay for it.
- The rtl equivalence check settles 10 of its 35,383 compare points by random simulation, not by proof (the frame encoder's length registers).
- The kit's DRC deck, as the sign-off command runs it, does not report `gravina_pda_135:drc:rule/TM2.bR` where both lines are wider than 5 um: with the installed KLayout its shielded separation check takes the second line as shielded by its own copy (Verification, Project checks). `make check-topmetal2-space` checks that rule on the GDS instead and is part of the verdict.
- Releases 1.0 to 2.1 (built at commit a34c587) and run r57 have the core ring with its lines 4 um apart, which breaks TM2.bR along the ring's south and north sides by the same flow script; their GDS was not changed. The layout of commit 8dee641, whose ring is run r57's, gave the TopMetal2 space check two markers, at (1428.48, 382.68) and (1428.48, 2475.00).
- The lock check reads the locked limits from beside the working copy, so it is not applicable in a fresh clone; it passes in the working copy (`signoff lock`).

## Use

    make synth        # synthesis, cells per unit in build/gravina_pda_135/synth/units.rst
    make place        # floorplan, scan and placement
    make gds views    # the layout to the sealed and filled GDS, and the hand-off views
    make bench        # sign-off command: lock, design and testbench
    make bench-verilator bench-simulator  # the testbench's runs outside the sign-off command
    make grade-cases  # the bench cases from the reference model
    make model        # protocol models (needs the Debian package rumur)
    make checks       # the project's own checks
    make check-trigger-latency  # the requirement's trigger latency case at 16 and 14 us
    make check-topmetal2-space  # TM2.bR on the GDS, which the kit's deck misses between two wide lines
    make grade-slots-base-reset  # the slots run with TIMEOUT at 230, which must fail
    make signoff      # the layout, sign-off command, every project check, one verdict
    make power        # idle, partial and full-load power of the layout
    make views-tests  # each read-back check fails on a faulty view
    make pad-list PAD_LIST_RUN=rNN  # pad list of the final layout, checked against the specification
    make route-picture  # the picture above, from the final DEF
    make drc-extra    # the kit's extra DRC rules alone on the GDS (about five hours)
    bash .ci/run      # the test command of CI

The layout stages are targets of flow/flow.mk with the settings of flow/config.mk and grade135/config.mk. The hand-off views (GDS, abstract, timing models at three corners, netlists with and without supplies, parasitics and the four modes' constraints) go to build/gravina_pda_135/views/. `build/` may be a link to a cache folder, and nothing under it is committed. runs/signoff.csv is written by `signoff run --record`.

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
| eco/ | release 1.1's change on release 1.0's layout, outside the build (runs at commit a34c587) |
| grade135/ | the layout's flow configuration, hooks (memory clock lead, spare cells) and make rules |
| rev1/ | release 2.1's metal-only change on release 2.0's layout, outside the build (runs at commit a34c587) |
| signoff/ | the sign-off configuration (gravina_pda_135.toml), those of earlier releases, locked limits and open items |
| runs/ | table of runs, their records and sign-off excerpts |
| doc/ | specification, interface, design review, verification, protocol models, power, [pad list](doc/pads.rst), [register map](doc/registers.rst), [integration notes](doc/integration.rst), [hand-off views](doc/views.rst), [engineering changes](doc/eco.rst) |

# gravina-pda

gravina-pda is the data aggregator of one pixel tracker module. It takes the hit data of four pixel readout chips on four 4-bit lanes at 160 Mb/s, builds one event per trigger from the four fragments, merges the hit maps of each 8 x 8 core region, and sends the event as one CRC-protected frame on a 12-bit double data rate link with a forwarded clock. Configuration, counters and the memory self-test are reached through a daisy-chained register ring. It is a full chip in IHP SG13G2 with 65 pads and eleven SRAM macros, with a 115 MHz core clock, a 40 MHz bunch clock and a 10 MHz ring clock.

![routed chip](runs/r31_route.png)

The routed chip of run r31: queue banks on the west, merger banks and frame buffer on the east, the monitor keep-out at the north-east corner of the core, the free core root's block at the south edge above the core clock pad, and 65 pads with their bond pads around it.

**The design is not signed off.** The whole sign-off of run r31 passes every check but routing's layer limit, which it leaves open for the 43 nets between the signal pads and their bond pads (`SIGNOFF OPEN`). The idle power ratio is missed (17.3% against 15%). Both stand in signoff/pending.

## Targets and results

Figures name the run that made them. Run r31 is the layout of the RTL of commit cbedaa1 (the frozen RTL with a longer output select delay) through the flow of commit 3b87e18, judged by the whole `signoff run --record` and by `make checks` and `make power` on sign-off's parasitics; runs/r25.rst records it and the trials before it, and runs/signoff_excerpt.rst the sign-off's report.

| Target | Specification | Result | Run |
|---|---|---|---|
| core clock | 115 MHz at the slow corner, 5% OCV, 3% setup uncertainty | every register setup and hold item passes in all four modes at slow, typical and fast: setup +1.059 ns, hold +0.079 ns | r31 |
| output budget | 5 ns setup and 2 ns hold per edge into 10 pF | setup +0.165 ns at slow, hold +0.139 ns at fast | r31 |
| DDR lag window | for each edge, 2.80 and 2.42 ns at fast to 6.38 and 5.01 ns at slow (rising, falling) | falling 2.543 ns at fast and 4.877 ns at slow, rising 3.003 and 5.772 ns | r31 |
| clock insertion | under 3.5 ns from the pad | core_clk 3.362 ns, bunch_clk 3.335 ns, ring_clk 3.036 ns (both edges) | r31 |
| size | about 30,000 cells after scan | 54,136 cells after synthesis: **off the estimate** at every `SLOTS` from 12 to 16 | r31 |
| memories | 11 SRAMs | 11 | |
| utilization | 53% of the core less the keep-out | 51.9% at placement, 53.4% with the routed cells; core 2,056.32 um, die 2,857.68 um | r31 |
| routing | Metal1 to Metal5, no violation | 0 router violations, 0 antenna violations; 43 pad-to-bond-pad nets on TopMetal2 (**open**) | r31 |
| DRC and LVS | kit decks, no waiver | DRC clean (0 violations, fill density included); LVS passes (594,250 instances, 73,855 nets, 47 ports) | r31 |
| throughput | four lanes at full rate, triggers at 1 MHz | 1000 complete frames per ms at 94% lane load | bench `+test=workload` |
| idle power | standard cells at most 15% of full load | 17.3%, 1.441 over 8.332 mW (**missed**) | r31, `make power` |
| partial-load power | core at most 40% of full load | 38.7%, 4.621 over 11.947 mW (met) | r31, `make power` |
| IR drop | at most 1.6% at the heavier workload | 0.107% on VDD at the memory self-test, the heavier workload | r31 |
| testbench | self-checking, from the specification | 11 of 11 runs pass on the RTL and on the synthesized and final netlists; 27 of 30 mutants (18 of 20 in control logic), 99.0% of lines, 95.4% of branches | r31 |
| equivalence | final netlist against the RTL | sign-off's equiv and rtl checks pass; the rtl check settles 13 of 35,337 compare points by 20,000 random cycles, not by proof | r31 |
| crossings | every crossing listed and of a known scheme | pass in all four modes | r31 |
| scan | full scan, twelve chains | 12 chains, 11,022 flip-flops, shift simulation passes on the routed netlist | r31 |

## RTL freeze

The RTL is frozen at commit da8970a. The placed scan netlist of run r24 holds 1.178 mm2 of standard cells and the macros 0.975 mm2; 53% of that gives a core of 2,031 um. The outline stays at a core of 2,056.32 um and a die of 2,857.68 um, where the routed cells (1.259 mm2 with the clock tree, hold and repair cells) fill 53.6%. After the freeze an RTL change needs a reason from a report, a review or a failing test, named in its commit. One followed: commit cbedaa1 gives the output select delay 15 buffers with its falling tap at the twelfth (13 and the tenth before), because run r24 failed output hold at the fast corner.

## Closed and open

Closed: the specification (doc/interface.rst, doc/specification.rst), the design review table (doc/design_review.rst), both protocol models (`make model`, doc/models.rst), the RTL at full size and its freeze, the chip testbench and its reference model with mutants and coverage in CI (doc/verification.rst), constraints for the four modes, synthesis, floorplan, pad ring, power grid, scan, placement, clock tree with a core root gate, a fenced free root and gates behind unit gates on buffers of their own, routing with setup repair on extracted parasitics and the output select delay on Metal4 and Metal5, antenna repair, seal ring, fill and GDS, output budgets, the lag window and clock insertion, the partial-load power target, and the project's checks of floorplan, utilization, reset state, scan chains and the idle root and select gates.

Open, each with its figure and cause in signoff/pending:

- Idle power, 17.3% against 15%, after three attempts that each cut it (records of runs r15 and r16 and of runs r17 to r24). The figures by unit are in doc/power.rst. What remains runs in the bunch domain in every bunch cycle, and the two select stages added for the output hold cost 0.6 points of it.
- 43 pad-to-bond-pad nets on TopMetal2 against the Metal5 routing limit. The requirement limits signal routing; the locked limit also counts the bond pads.
- Mutants that survive because the testbench sees only the pins (doc/verification.rst). The two that only keep the core root gate open are caught by `make check-root-gate`, outside the sign-off command.
- The cell count is about 1.8 times the planned 30,000. The aligner's order queue and slot tables take about 14,000 cells, and `SLOTS` = 12 would save only 2,700.

## Use

    make synth        # synthesis, cells per unit in build/gravina_pda/synth/units.rst
    make place        # floorplan, scan and placement
    make bench        # sign-off command: lock, design and testbench
    make model        # protocol models (needs the Debian package rumur)
    make checks       # the project's own checks
    make signoff      # whole sign-off: layout, sign-off command, every project check, one verdict
    make power        # idle, partial and full-load power of the layout
    make views        # hand-off views of the final layout, each read back (doc: Hand-off views)
    make views-tests  # each read-back check fails on a faulty view
    bash .ci/run      # the test command of CI

The layout stages beyond placement (clock tree, routing, GDS) are targets of flow/flow.mk. The hand-off views (GDS, abstract, timing models at three corners, netlists with and without supplies, parasitics and the four modes' constraints) go to build/gravina_pda/views/. `build/` may be a link to a cache folder, and nothing under it is committed. runs/signoff.csv is written by `signoff run --record`.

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
| signoff/ | sign-off configuration, locked limits and open items |
| runs/ | table of runs, their records and sign-off excerpts |
| doc/ | specification, interface, design review, verification, protocol models, power, [pad list](doc/pads.rst), [register map](doc/registers.rst), [integration notes](doc/integration.rst) |

# gravina-pda

gravina-pda is the data aggregator of one pixel tracker module. It takes the hit data of four pixel readout chips on four 4-bit lanes at 160 Mb/s, builds one event per trigger from the four fragments, merges the hit maps of each 8 x 8 core region, and sends the event as one CRC-protected frame on a 12-bit double data rate link with a forwarded clock. Configuration, counters and the memory self-test are reached through a daisy-chained register ring. It is a full chip in IHP SG13G2 with 65 pads and eleven SRAM macros, with a 115 MHz core clock, a 40 MHz bunch clock and a 10 MHz ring clock.

![routed chip](runs/r24_route.png)

The routed chip of run r24: queue banks on the west, merger banks and frame buffer on the east, the monitor keep-out at the north-east corner of the core, the free core root's block at the south edge above the core clock pad, and 65 pads with their bond pads around it.

**The design is not signed off.** The whole sign-off of run r24 fails output hold at the fast corner by 2 ps and leaves routing's layer limit open at the bond pads; the idle power ratio, the clock insertion of core_clk and the lag window are missed too (see below and signoff/pending).

## Targets and results

Figures name the run that made them. Run r24 is the layout of the RTL at commit da8970a (the RTL freeze) through the flow of commit 8228274, judged by the whole `signoff run --record` and by `make checks` and `make power` on sign-off's parasitics; runs/r17.rst records it and the runs before it. Run r16 (RTL 23b9581, flow 0ebd266) is the last run in which every timing item and project check passed; runs/r15.rst records it.

| Target | Specification | Result | Run |
|---|---|---|---|
| core clock | 115 MHz at the slow corner, 5% OCV, 3% setup uncertainty | every register setup and hold item passes in all four modes at slow, typical and fast: setup +0.522 ns, hold at the registers met | r24 |
| output budget | 5 ns setup and 2 ns hold per edge into 10 pF | setup met at slow; hold **-0.0018 ns** at fast on `out_data[5]` and one more bit | r24 |
| DDR lag window | for each edge, 2.80 and 2.42 ns at fast to 6.38 and 5.01 ns at slow (rising, falling) | **2.394 ns** at fast (falling, missed), 4.516 ns at slow | r24 |
| clock insertion | under 3.5 ns from the pad | core_clk **3.791 ns** (missed), bunch_clk 3.136 ns, ring_clk 2.753 ns | r24 |
| size | about 30,000 cells after scan | 54,061 cells after synthesis in r16: **off the estimate** at every `SLOTS` from 12 to 16 | r16 |
| memories | 11 SRAMs | 11 | |
| utilization | 53% of the core less the keep-out | 51.7% at placement, 53.6% with the routed cells; core 2,056.32 um, die 2,857.68 um | r24 |
| routing | Metal1 to Metal5, no violation | 0 router violations, 0 antenna violations; 43 pad-to-bond-pad nets on TopMetal2 (**open**) | r24 |
| DRC and LVS | kit decks, no waiver | DRC clean (0 violations, fill density included); LVS passes (592,479 instances, 74,177 nets, 47 ports) | r24 |
| throughput | four lanes at full rate, triggers at 1 MHz | 1000 complete frames per ms at 94% lane load | bench `+test=workload` |
| idle power | standard cells at most 15% of full load | 16.7%, 1.383 over 8.292 mW (**missed**) | r24, `make power` |
| partial-load power | core at most 40% of full load | 38.3%, 4.564 over 11.906 mW (met) | r24, `make power` |
| IR drop | at most 1.6% at the heavier workload | 0.092% on VDD at the memory self-test, the heavier workload | r24 |
| testbench | self-checking, from the specification | 11 of 11 runs pass on the RTL and on the synthesized and final netlists; 27 of 30 mutants (18 of 20 in control logic), 99.0% of lines, 95.4% of branches | r24 |
| equivalence | final netlist against the RTL | sign-off's equiv and rtl checks pass | r24 |
| crossings | every crossing listed and of a known scheme | pass in all four modes | r24 |
| scan | full scan, twelve chains | 12 chains, 11,022 flip-flops, shift simulation passes on the routed netlist | r24 |

## RTL freeze

The RTL is frozen at commit da8970a. The placed scan netlist of run r24 holds 1.178 mm2 of standard cells and the macros 0.975 mm2; 53% of that gives a core of 2,031 um. The outline stays at a core of 2,056.32 um and a die of 2,857.68 um, where the routed cells (1.259 mm2 with the clock tree, hold and repair cells) fill 53.6%. After the freeze an RTL change needs a reason from a report, a review or a failing test, named in its commit.

## Closed and open

Closed: the specification (doc/interface.rst, doc/specification.rst), the design review table (doc/design_review.rst), both protocol models (`make model`, doc/models.rst), the RTL at full size and its freeze, the chip testbench and its reference model with mutants and coverage in CI (doc/verification.rst), constraints for the four modes, synthesis, floorplan, pad ring, power grid, scan, placement, clock tree with a core root gate and a fenced free root, routing with setup repair on extracted parasitics, antenna repair, seal ring, fill and GDS, the partial-load power target, and the project's checks of floorplan, utilization, reset state and scan chains.

Open, each with its figure and cause in signoff/pending:

- Output hold at fast (2 ps) and the lag window (2.394 ns against 2.42 ns), both on the falling edge. The select chain's wires have fixed lengths, but their resistance varies by up to half between runs with the router's via count, which moves the lag by up to 0.3 ns at fast. A chain routed with a fixed via count is the fix still to come.
- Clock insertion of core_clk, 3.791 ns against 3.5 ns. The tree is balanced only up to the gates, which the power targets need, so registers behind two gates arrive up to 0.8 ns after those behind one.
- Idle power, 16.7% against 15%, after three attempts that each cut it (doc/power.rst). What remains runs in the bunch domain in every bunch cycle.
- 43 pad-to-bond-pad nets on TopMetal2 against the Metal5 routing limit. The requirement limits signal routing; the locked limit also counts the bond pads.
- Mutants that survive because the testbench sees only the pins (doc/verification.rst).
- The cell count is about 1.8 times the planned 30,000. The aligner's order queue and slot tables take about 14,000 cells, and `SLOTS` = 12 would save only 2,700.

## Use

    make synth        # synthesis, cells per unit in build/gravina_pda/synth/units.rst
    make place        # floorplan, scan and placement
    make bench        # sign-off command: lock, design and testbench
    make model        # protocol models (needs the Debian package rumur)
    make checks       # the project's own checks
    make power        # idle, partial and full-load power of the layout
    bash .ci/run      # the test command of CI

The layout stages beyond placement (clock tree, routing, GDS) are targets of flow/flow.mk. `build/` may be a link to a cache folder, and nothing under it is committed. runs/signoff.csv is written by `signoff run --record`.

## Tools

The project needs the machine's `signoff` command (its sign-off), OpenROAD-flow-scripts with the IHP SG13G2 platform, the IHP SG13G2 PDK, OpenROAD, Verilator, KLayout and Python 3 with pytest. Synthesis, placement and routing, simulation and the equivalence check run on the tools named in tools/README.rst, which also says which tool runs each step. The protocol models need rumur.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/, model/, tests/ | chip testbench, Python reference model, generated cases |
| formal/ | protocol models |
| constraints/ | timing constraints of the four modes |
| flow/ | floorplan, pad ring, power grid, scan, placement and routing scripts and settings |
| tools/ | tool-specific make includes, synthesis script, hooks and log excerpts |
| scripts/ | the project's own checks and power measurement |
| signoff/ | sign-off configuration, locked limits and open items |
| runs/ | table of runs, their records and sign-off excerpts |
| doc/ | specification, interface, design review, verification, protocol models, power |

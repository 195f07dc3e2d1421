# gravina-pda

gravina-pda is the data aggregator of one pixel tracker module. It takes the hit data of four pixel readout chips on four 4-bit lanes at 160 Mb/s, builds one event per trigger from the four fragments, merges the hit maps of each 8 x 8 core region, and sends the event as one CRC-protected frame on a 12-bit double data rate link with a forwarded clock. Configuration, counters and the memory self-test are reached through a daisy-chained register ring. It is a full chip in IHP SG13G2 with 65 pads and eleven SRAM macros, with a 115 MHz core clock, a 40 MHz bunch clock and a 10 MHz ring clock.

![routed chip](runs/r16_route.png)

The routed chip of run r16: queue banks on the west, merger banks and frame buffer on the east, the monitor keep-out at the north-east corner of the core, 65 pads with their bond pads around it.

**The design is not signed off.** The whole sign-off of run r16 passes every check but one (routing's layer limit, counted at the bond pads), and the idle and partial-load power ratios are still missed (see below and signoff/pending).

## Targets and results

Figures name the run that made them. Run r16 is the layout of the RTL at commit 23b9581 through the flow of commit 0ebd266 (root gate beside the core clock pad, own fill), judged by the whole `signoff run --record` and by `make checks` and `make power` on sign-off's parasitics; runs/r15.rst records it.

| Target | Specification | Result | Run |
|---|---|---|---|
| core clock | 115 MHz at the slow corner, 5% OCV, 3% setup uncertainty | every slack item passes in all four modes at slow, typical and fast: setup +0.420 ns, hold +0.049 ns | r16 |
| output budget | 5 ns setup and 2 ns hold per edge into 10 pF | setup +0.466 ns (slow), hold +0.049 ns (fast) | r16 |
| DDR lag window | for each edge, 2.80 and 2.42 ns at fast to 6.38 and 5.01 ns at slow (rising, falling) | 2.447 ns at fast and 4.592 ns at slow, both on the falling edge | r16 |
| clock insertion | under 3.5 ns from the pad | core_clk 3.305 ns, bunch_clk 2.848 ns, ring_clk 2.196 ns | r16 |
| size | about 30,000 cells after scan | 54,061 cells after synthesis, 72,486 placed: **off the estimate** at every `SLOTS` from 12 to 16 | r16 |
| memories | 11 SRAMs | 11 | |
| utilization | 53% of the core less the keep-out | 52.5% (sign-off's figure); core 2,056.32 um, die 2,857.68 um | r16 |
| routing | Metal1 to Metal5, no violation | 0 router violations, 0 antenna violations; 43 pad-to-bond-pad nets on TopMetal2 (**open**) | r16 |
| DRC and LVS | kit decks, no waiver | DRC clean, fill density included; LVS passes (594,557 instances, 73,312 nets, 47 ports) | r16 |
| throughput | four lanes at full rate, triggers at 1 MHz | 1000 complete frames per ms at 94% lane load | bench `+test=workload` |
| idle power | standard cells at most 15% of full load | 18.0%, 1.679 over 9.322 mW (**missed**) | r16, `make power` |
| partial-load power | core at most 40% of full load | 42.6%, 5.505 over 12.937 mW (**missed**) | r16, `make power` |
| IR drop | at most 1.6% at the heavier workload | 0.108% on VDD at the memory self-test, the heavier workload | r16 |
| testbench | self-checking, from the specification | 11 of 11 runs pass on the RTL and on the synthesized and final netlists; 27 of 30 mutants (17 of 20 in control logic), 99.0% of lines, 95.5% of branches | r16 |
| equivalence | final netlist against the RTL | sign-off's equiv and rtl checks pass | r16 |
| crossings | every crossing listed and of a known scheme | pass in all four modes | r16 |
| scan | full scan, twelve chains | 12 chains, 11,022 flip-flops, shift simulation passes on the routed netlist | r16 |

## Closed and open

Closed: the specification (doc/interface.rst, doc/specification.rst), the design review table (doc/design_review.rst), both protocol models (`make model`, doc/models.rst), the RTL at full size, the chip testbench and its reference model with mutants and coverage in CI (doc/verification.rst), constraints for the four modes, synthesis, floorplan, pad ring, power grid, scan, placement, clock tree with a core root gate, routing, antenna repair, seal ring, fill and GDS, the output budget and lag window (review case L2), and the project's checks of floorplan, utilization, clock insertion, lag window, reset state and scan chains.

Open, each with its figure and cause in signoff/pending:

- Idle and partial-load power. The core root gate and the FIFOs' write-data isolation took idle from 39.4% to 18.0% of full load. At idle the clock trees (the free core root still reaches every street), the output select chain and the lane receivers remain. At partial load an outstanding trigger keeps the aligner requesting the core clock, so the root gate is open in 88% of the cycles (doc/power.rst).
- 43 pad-to-bond-pad nets on TopMetal2 against the Metal5 routing limit. The requirement limits signal routing; the locked limit also counts the bond pads.
- RTL freeze is not declared yet, because the power targets may still call for RTL changes.
- Two mutants added by the root gate survive, since the testbench sees only the pins (doc/verification.rst).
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

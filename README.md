# gravina-pda

gravina-pda is the data aggregator of one pixel tracker module. It takes the hit data of four pixel readout chips on four 4-bit lanes at 160 Mb/s, builds one event per trigger from the four fragments, merges the hit maps of each 8 x 8 core region, and sends the event as one CRC-protected frame on a 12-bit double data rate link with a forwarded clock. Configuration, counters and the memory self-test are reached through a daisy-chained register ring. It is a full chip in IHP SG13G2 with 65 pads and eleven SRAM macros, with a 115 MHz core clock, a 40 MHz bunch clock and a 10 MHz ring clock.

![routed chip](runs/r12_route.png)

The routed chip of run r12: queue banks on the west, merger banks and frame buffer on the east, the monitor keep-out at the north-east corner of the core, 65 pads with their bond pads around it.

**The design is not signed off.** The layout is routed with no router violation and passes LVS, but two output timing budgets, the fill density, the routing layer limit at the pads and the power ratios are still open (see below and signoff/pending).

## Targets and results

Figures name the run that made them. Run r14 is the layout of the RTL at commit e6b3132 (unchanged since) through the flow of commit 3b64d41, judged by the whole `signoff run`; its crossings were judged again after their names were listed. Run r12 is the previous layout.

| Target | Specification | Result | Run |
|---|---|---|---|
| core clock | 115 MHz at the slow corner, 5% OCV, 3% setup uncertainty | register paths met with 1.09 ns to spare in every mode; hold met everywhere but the output pins | r14 |
| output budget | 5 ns setup and 2 ns hold per edge into 10 pF | setup -0.041 ns on one bit (slow), hold -0.013 ns on ten bits (fast): **missed** | r14 |
| DDR lag window | 2.76 ns at fast to 5.82 ns at slow | 2.719 ns at fast (**missed**), 5.150 ns at slow | r14 |
| clock insertion | under 3.5 ns from the pad | core_clk 3.114 ns, bunch_clk 2.935 ns, ring_clk 2.293 ns | r14 |
| size | about 30,000 cells after scan | 55,512 cells after synthesis (50,907 without buffers and ties), 72,932 placed: **off the estimate** at every `SLOTS` from 12 to 16 | r12, r14 |
| memories | 11 SRAMs | 11 | |
| utilization | 53% of the core less the keep-out | 52.6% (sign-off's figure); core 2,056.32 um, die 2,857.68 um | r14 |
| routing | Metal1 to Metal5, no violation | 0 router violations, 0 antenna violations; 43 pad-to-bond-pad nets on TopMetal2 (**open**) | r14 |
| DRC and LVS | kit decks, no waiver | DRC clean but for 8 fill density rules (**open**, r14); LVS 27 of 27 (r12; r14's LVS had not finished at this commit) | r12, r14 |
| throughput | four lanes at full rate, triggers at 1 MHz | 1000 complete frames per ms at 94% lane load | bench `+test=workload` |
| idle power | standard cells at most 15% of full load | 39.4%, 3.77 over 9.57 mW (**missed**) | r14, `make power` |
| partial-load power | core at most 40% of full load | 41.9%, 5.52 over 13.18 mW (**missed**) | r14, `make power` |
| IR drop | at most 1.6% at the heavier workload | 0.10% on VDD and 0.09% on VSS at the memory self-test, the heavier workload (0.13% at full load) | r14 |
| testbench | self-checking, from the specification | 11 of 11 runs pass on the RTL and on r14's synthesized and final netlists (gate-level, four starts each); 28 of 30 mutants (18 of 20 in control logic), 99.0% of lines, 98.1% of branches | bench, commit 2b63537; r14 |
| equivalence | final netlist against the RTL | sign-off's equiv and rtl checks pass | r14 |
| crossings | every crossing listed and of a known scheme | pass in all four modes | r14 |
| scan | full scan, twelve chains | 12 chains, 11,018 flip-flops, shift simulation passes on the routed netlist | r14 |

## Closed and open

Closed: the specification (doc/interface.rst, doc/specification.rst), the design review table (doc/design_review.rst), both protocol models (`make model`, doc/models.rst), the RTL at full size, the chip testbench and its reference model with mutants and coverage in CI (doc/verification.rst), constraints for the four modes, synthesis, floorplan, pad ring, power grid, scan, placement, clock tree, routing, antenna repair, seal ring and GDS, and the project's checks of floorplan, utilization, clock insertion, reset state and scan chains.

Open, each with its figure and cause in signoff/pending:

- The output budget and the lag window. The setup check launches on the falling edge of bunch_clk, whose pad delay is 1.12 ns against 0.26 ns rising, so the lag may grow only 1.92 times from the fast to the slow corner, and the buffer chain's lag grows 1.92 to 1.93 times. A different output stage or clock is needed (doc/design_review.rst, R10).
- Idle and partial-load power. The units' own clock gates halved full load but left idle at 3.77 mW, of which the clock tree takes 1.89 mW, so the idle ratio rose from 19.7% to 39.4%. Gating near the clock roots, and quieter lane FIFOs and receivers while the lanes send idle words, are the next steps (doc/power.rst).
- Fill density: the kit's Activ and poly fill step did not end on this die.
- 43 pad-to-bond-pad nets on TopMetal2 against the Metal5 routing limit.
- The `--record` run, which waits for a layout without open items.
- The cell count is about 1.8 times the planned 30,000. The aligner's order queue and slot tables take about 14,000 cells, and `SLOTS` = 12 would save only 2,700.

## Use

    make synth        # synthesis, cells per unit in build/gravina_pda/synth/units.rst
    make place        # floorplan, scan and placement
    make bench        # sign-off command: lock, design and testbench
    make model        # protocol models (needs the Debian package rumur)
    make checks       # the project's own checks
    make power        # idle, partial and full-load power of the layout
    bash .ci/run      # the test command of CI

The layout stages beyond placement (clock tree, routing, GDS) are targets of flow/flow.mk. `build/` may be a link to a cache folder, and nothing under it is committed.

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

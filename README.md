# gravina-pda

gravina-pda is the data aggregator of one pixel tracker module. It takes the hit data of four pixel readout chips on four 4-bit lanes at 160 Mb/s, builds one event per trigger from the four fragments, merges the hit maps of each 8 x 8 core region, and sends the event as one CRC-protected frame on a 12-bit double data rate link with a forwarded clock. Configuration, counters and the memory self-test are reached through a daisy-chained register ring. It is a full chip in IHP SG13G2 with 65 pads and eleven SRAM macros, with a 115 MHz core clock, a 40 MHz bunch clock and a 10 MHz ring clock.

![placed chip](runs/r7_place.png)

The picture shows the placed trial layout of run r7 (queue banks on the west, merger banks and frame buffer on the east, the monitor keep-out at the north-east corner).

**The design is not signed off.** It has reached placement and global route on the designed floorplan. Clock tree, routing, GDS and the sign-off run in every mode are open.

## Targets and results

| Target | Specification | Result | From |
|---|---|---|---|
| core clock | 115 MHz at the slow corner with 5% OCV and 3% setup uncertainty | setup WNS +1.198 ns on `core_clk` at global route, ideal clocks (estimate) | run r8, commit ab3ece7 |
| size | about 30,000 cells after scan | 55,873 cells after synthesis, 40,973 without buffers and ties; not met (see Open) | runs r6 and r8 |
| memories | 11 SRAMs | 11 | synthesis |
| utilization | 53% of the core less the keep-out | 53.6% by the floorplan rule, 51.2 to 51.8% measured at placement; core 2,056.32 um, die 2,857.68 um | run r8 |
| throughput | four lanes at full rate, triggers at 1 MHz | 1000 complete frames per ms at 94% lane load (RTL bench, `+test=workload`) | bench, commit of this README |
| partial load run | lane 0 at full occupancy, 250 kHz | 250 frames per ms at 93% lane load | bench |
| clock insertion | under 3.5 ns | not measured: no clock tree yet | |
| DDR lag window | 2.76 ns at fast to 5.82 ns at slow | 1.67 to 2.74 ns at fast (fails), 5.34 ns at slow, from placement wires (estimate) | run r8 |
| idle power | at most 15% of full load | not measured | |
| partial-load power | at most 40% of full load | not measured | |
| IR drop | at most 1.6% at the workload's power | not measured | |
| sign-off | SIGNOFF PASS in every mode | `--only lock,design,bench`: bench OPEN (one run of eleven listed as a miss) | `signoff run` |

## Closed and open

Closed: the specification (doc/interface.rst, doc/specification.rst), the design review table (doc/design_review.rst), both protocol models (`make model`, doc/models.rst), the full RTL at size, the chip testbench and its reference model (doc/verification.rst), constraints for the four modes, synthesis, floorplan, pad ring, power grid, scan stitching and placement, the equivalence check of the placed netlist, the early sign-off of the placed design, and the project's own checks of the floorplan, the reset state and the scan chains.

Open, with their reasons in signoff/pending and tb/pending:

- The cell count is far above the planned 30,000 at every `SLOTS` value from 12 to 16 (51,834 to 54,525 cells for the core); the aligner's order queue and slot tables alone take about 13,400 cells.
- The bench's `resets` run still fails one check (the `FRAMES` count after a core reset).
- The DDR lag window misses at the fast corner.
- Clock tree, routing, fill, seal ring, GDS, the sign-off run in every mode, power and IR drop.
- Mutants and coverage are not yet part of CI, because the bench does not yet pass in full.

## Use

    make synth        # synthesis, cells per unit in build/gravina_pda/synth/units.rst
    make place        # floorplan, scan stitching and placement
    make groute       # global route and congestion map
    make bench        # sign-off command: lock, design and testbench
    make model        # protocol models (needs the Debian package rumur)
    make checks       # the project's own checks
    bash .ci/run      # the test command of CI

`build/` may be a link to a cache folder. Nothing under it is committed.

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
| tools/ | tool-specific make include, synthesis script, hooks and log excerpts |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits and open items |
| runs/ | table of runs and their records |
| doc/ | specification, interface, design review, verification, protocol models |

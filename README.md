# gravina-pda

gravina-pda is the data aggregator of one pixel tracker module. It takes the hit data of four pixel readout chips on four 4-bit lanes at 160 Mb/s, builds one event per trigger from the four fragments, merges the hit maps of each 8 x 8 core region, and sends the event as one CRC-protected frame on a 12-bit double data rate link with a forwarded clock. Configuration, counters and the memory self-test are reached through a daisy-chained register ring. It is a full chip in IHP SG13G2 with 65 pads and eleven SRAM macros, with a 40 MHz bunch clock, a 10 MHz ring clock and a core clock of 115 MHz (releases 1.0 and 1.1) or 135 MHz (release 2.0, the speed grade, and release 2.1, its metal revision 1).

![routed chip](runs/r49_route.png)

The routed chip of release 2.1 (run r49): queue banks on the west, merger banks and frame buffer on the east, the monitor keep-out at the north-east corner of the core, and 65 pads with their bond pads around it. The floorplan, pad ring and macro places are release 1.1's, and every cell is release 2.0's.

## Release 2.1

Release 2.1 is commit a34c587, metal revision 1 of the speed grade: release 2.0 changed in its metal layers alone, so that `CHIP_INFO[23:21]` (`METAL_REV`) reads 1 and a test program or controller can tell it from release 2.0 (design review case E6). The RTL change is the patch rev1/patches/metal_rev.patch on a copy of release 2.0's sources. `make signoff` builds release 2.0's layout, checks its final DEF, GDS, database and constraints against the hashes of release 2.0's run r45 (rev1/start_hashes.txt), and makes the change on that database with rev1/metal_eco.tcl: one spare multiplexer (`spare_r8_c6_mux2`) takes over the next state of the ring shift register's bit 21 with the load term of bit 24 for capture, the old AND gate is left with its output open, and the six touched nets alone are routed again. No cell is added, removed, moved or resized, fill cells included, and the GDS differs from release 2.0's on Metal2 to Metal5, Via1 to Via4 and their fill alone, within 160 x 100 um beside the ring controller ([doc/eco.rst](doc/eco.rst), section Release 2.1).

It was rebuilt once from a fresh clone with an empty build folder by `make signoff SIGNOFF_ARGS=--record` (run r49, 05:29 to 06:34 UTC on 2026-12-25, 65 minutes): release 2.0's layout from synthesis to GDS, the start hash check, the change, 2.1's GDS and hand-off views, the whole sign-off command with signoff/gravina_pda_135_rev1.toml and every project script on 2.1's layout. The sign-off command gave **SIGNOFF PASS gravina_pda_135_rev1** (29 checks pass, frozen 21 of 21 and goals 11 of 11 among them; lock, rebuilt, levels, faults and record not applicable), and the project's verdict was **VERDICT PASS (all 18 results pass: build, sign-off command, floorplan, utilization, clock insertion, lag window, reset X check, scan shift, root gate, idle power, partial-load power, scan capture, equivalence, spares, memory lead, edit timing, GDS layers, start-up)**. runs/signoff.csv was committed from that run (a270767), and `signoff run signoff/gravina_pda_135_rev1.toml --release` on the same build gave **SIGNOFF PASS** as well (30 checks pass, record 21 of 21 among them; 41 minutes; the kit's extra DRC rules are left out, as for releases 1.1 and 2.0). `make signoff-2.0` at a34c587 in a fresh clone (run r50) gave **SIGNOFF PASS gravina_pda_135** (29 checks pass, record 21 of 21 among them) and **VERDICT PASS (all 15 results)**, with release 2.0's final DEF, GDS, database and constraints equal to those of run r45, so release 2.0 still signs off with its record. Of three earlier starts in a fresh clone (run r48), two failed on inputs that the working copy had from earlier steps, and the layout target was fixed for each; one was stopped to take in review case N4. runs/release.rst records the runs, runs/signoff_excerpt.rst the sign-off's report, runs/r47.rst the first build of the change, and doc/eco.rst the method.

What differs from release 2.0, and why:

| Change | Reason |
|---|---|
| `CHIP_INFO[23:21]` reads `METAL_REV` = 1; the register map version stays 0x01 | releases 1.0 to 2.0 all read the same `CHIP_INFO` (E6) |
| the register map's start-up step compares `CHIP_INFO` under the mask `FF_FF1F_0007` and reports `METAL_REV`; test patterns are chosen by `METAL_REV` | a whole-word compare rejects every 2.1 part, and 2.0's scan patterns expect 0 in the ring chain's bit 21 (M5; `make rev1-startup`, scan capture's ring case) |
| the spare multiplexer's select is tapped on the select's buffer below the fanout limit and after its hold delays; the edit's hold, setup and limits are read on 2.0's database before routing | the old gate's select branch is at the fanout limit of 8, and a metal-only change can add no delay cell (M4; `make LAYOUT=rev1 rev1-edit-timing`) |
| its own layout name and build folder (`LAYOUT=rev1`, build/gravina_pda_135_rev1), sign-off configuration (signoff/gravina_pda_135_rev1.toml, frozen table and goals) and cases (`*_rev1`) | every check must read 2.1's files (M1; `make test-layout-rev1`) |
| the start hash check and a layer-by-layer GDS comparison | a drifted rebuild of 2.0 must not be taken for the start, and only Metal1 to Metal5 and Via1 to Via4 may change (M3) |
| the spare check reads each release's list of taken pins (rev1/spares_taken.txt, empty for 2.0) | a taken spare must be on its nets, the rest tied (M2) |
| the floorplan stamp hashes the specification's pad order table alone, and CI holds the stage stamps of releases 1.0, 1.1 and 2.0 | documenting 2.1 changed the held stamps of every release (M3); the hash change changed them once (77c04a5) |

## Release 2.0

Release 2.0 is commit faa1132, the speed grade: release 1.1's function, pins, outline and floorplan with the core clock at 7.407 ns (135 MHz), laid out anew with spare cells for metal-only changes. It was rebuilt once from a fresh clone with an empty build folder by `make signoff SIGNOFF_ARGS=--record`, the target that is `make signoff-2.0` since release 2.1 (run r45, 22:32 to 23:33 UTC on 2026-12-24, 60 minutes): synthesis of the grade's sources, its layout to the sealed and filled GDS, its hand-off views, the whole sign-off command with signoff/gravina_pda_135.toml and every project script on the grade's layout. The sign-off command gave **SIGNOFF PASS gravina_pda_135** (28 checks pass; lock, frozen, rebuilt, levels, faults and record not applicable), and the project's verdict was **VERDICT PASS (all 15 results pass: build, sign-off command, floorplan, utilization, clock insertion, lag window, reset X check, scan shift, root gate, idle power, partial-load power, scan capture, equivalence, spares, memory lead)**. runs/signoff.csv was committed from that run (798c708), and `signoff run signoff/gravina_pda_135.toml --release` on the same build gave **SIGNOFF PASS** as well (29 checks pass, record among them; 44 minutes; the kit's extra DRC rules are left out, as for release 1.1). `make signoff-1.1` at faa1132 in a fresh clone (run r46) gave **SIGNOFF PASS gravina_pda_eco** (30 checks, frozen 20 of 20 and record 21 of 21 among them) and **VERDICT PASS (all 13 results)**, so release 1.1 still signs off with its record. runs/release.rst records the three runs, runs/signoff_excerpt.rst the sign-off's report, and runs/r43.rst how the grade was closed.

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

Every figure of release 2.1 below is from run r49, the rebuild of release 2.1, judged by the sign-off command and by the project's scripts on the sign-off's parasitics, beside release 2.0's (run r45). Release 1.1's figures are in its own section.

| Target | Specification | Release 2.1 (r49) | Release 2.0 (r45) |
|---|---|---|---|
| core clock | 135 MHz at the slow corner, 5% OCV, 3% setup uncertainty | every setup and hold item passes in all four modes at slow, typical and fast | the same |
| register setup at slow, worst path and its class | at least 0 | +0.285 ns in func, capture and mbist (a lane decoder's state into the core root gate's enable), +0.806 ns in shift (a ring path beside the new wiring) | +0.285 ns, and +0.809 ns in shift |
| the change's own paths into the ring shift register's bit 21 | hold at fast and setup at slow at least 0 | sign-off, on the final parasitics: hold +0.286 ns at fast and +0.800 ns at slow, setup +47.265 ns at slow (every mode); on 2.0's database with placement estimates before routing: hold +0.335 ns at fast, +0.894 ns at slow, setup +46.800 ns; every touched net within the library's fanout, slew and load limits | AND gate, sign-off of run r50: hold +0.220 ns at fast, +0.601 ns at slow, setup +46.946 ns |
| memory clock lead over the read registers, early against late at slow | at least 0.10 ns (queue and merge banks), 0.25 ns (frame buffer) | queue banks 0.182 to 0.479 ns, merge banks 0.156 and 0.359 ns, frame buffer 0.362 ns | the same |
| register hold at fast | at least 0 | +0.067 ns | +0.067 ns |
| output budget | 5 ns setup and 2 ns hold per edge into 10 pF | setup +0.305 ns at slow, hold +0.048 ns at fast | the same |
| DDR lag window | for each edge, 2.80 and 2.42 ns at fast to 6.38 and 5.01 ns at slow (rising, falling) | falling 2.447 ns at fast and 4.750 ns at slow, rising 3.099 and 6.017 ns; data 1.931 ns or more before the select | the same |
| clock insertion | under 3.5 ns from the pad | core_clk 3.288 ns, bunch_clk 3.266 ns, ring_clk 2.667 ns | the same |
| frozen layout | release 2.0's ports, pins, outline, base layers, placement, clock tree and wiring kept | 0 changes beyond the six listed nets; 0 cells added, removed, moved or resized (goals 0), 6 nets routed again (at most 12); GDS differs on Metal2 to Metal5 and Via1 to Via4 and their fill alone | (start) |
| size | about 30,000 cells after scan | 54,099 cells after synthesis of 2.1's sources, 75,453 standard cells placed and routed, 11,025 flip-flops in the chains: **off the estimate** | 54,187 after synthesis, 75,453 placed and routed |
| memories | 11 SRAMs | 11 | 11 |
| utilization | 53% of the core less the keep-out | 53.17% routed (sign-off; the project check reads 53.97% on the routed database's export, tree and repair cells included); core 2,056.32 um, die 2,857.68 um | 52.38% at placement, 53.17% routed |
| spare cells | groups within about 150 um of every cell, about 1% of the cell area | 105 groups, one multiplexer taken (its 4 pins on their listed nets, the other 2,202 inputs tied), farthest cell 134.5 um from a group, 1.5% of the cell area | 105 groups, none taken |
| routing | signals on Metal1 to Metal5, no violation | 0 router violations, 0 antenna violations, none above Metal5 | the same |
| DRC and LVS | kit decks, no waiver | DRC clean (591 rules and density); the kit's extra rules, run alone by `make LAYOUT=rev1 rev1-drc-extra`, all clean after 4 hours 42 minutes; LVS passes (590,344 instances, 76,063 nets, 47 ports) | DRC clean; the kit's extra rules, run alone by `make LAYOUT=135 grade-drc-extra`, all clean after 4 hours 27 minutes; LVS passes |
| throughput | four lanes at full rate, triggers at 1 MHz | 1000 complete frames per ms at 94% lane load | the same |
| idle power | standard cells at most 15% of full load, no memory enabled | 14.4%, 1.206 over 8.388 mW, no memory enabled | the same |
| partial-load power | core at most 40% of full load | 36.8%, 4.413 over 12.002 mW | the same |
| IR drop | at most 2% at 1.25 times the heavier workload, 1.6% at its own power | 0.328% on VDD and 0.248% on VSS at the self-test's heaviest fifth at 135 MHz (915,261 to 937,301 ns, 40.2 mW of core) | the same |
| testbench | self-checking, from the specification | 12 of 12 runs at 7.407 ns (the start-up run added) pass on the RTL and on the synthesized and final netlists; the start-up sequence passes on 2.0's RTL (`METAL_REV` 0) and 2.1's (1); 27 of 30 mutants (18 of 20 in control logic), 99.0% of lines, 95.4% of branches | 11 of 11 runs |
| equivalence | final netlist against the RTL | two proofs pass (synthesis against RTL, routed netlist against synthesis); sign-off's equiv passes (11,039 registers), its rtl check settles 10 of 35,353 compare points by random cycles | the same |
| crossings | every crossing listed and of a known scheme | 20 of 20 in all four modes | the same |
| scan | full scan, twelve chains | 12 chains, 11,025 flip-flops shift on the routed netlist; the capture test reads the select gate's enable as 1 and as 0, and the ring chain's `CHIP_INFO[24:21]` as 1001 (`METAL_REV` 1) | the same, ring chain 1000 |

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

Closed: the specification (doc/interface.rst, doc/specification.rst), the design review table (doc/design_review.rst), both protocol models (`make model`, doc/models.rst), the RTL at full size and its freeze, the chip testbench and its reference model with mutants and coverage in CI (doc/verification.rst), constraints for the four modes, synthesis, floorplan, pad ring, power grid, scan, placement, clock tree with a core root gate, a fenced free root, gates behind unit gates on buffers of their own and a gate that stops the output select between frames, routing with setup repair on extracted parasitics and the output select delay on Metal4 and Metal5, antenna repair, seal ring, fill and GDS, output budgets, the lag window and clock insertion, the idle and partial-load power targets, the IR drop at the self-test's heaviest fifth, the hand-off views, the pad list, the register map, the integration notes, the project's checks of floorplan and signal wiring, utilization, reset state, scan chains, scan capture, the idle root and select gates, the proof of the output hold false path, release 1.1's functional change with its frozen-layout sign-off and equivalence, the kit's extra DRC rules on the GDS of releases 1.1, 2.0 and 2.1, release 2.0, the speed grade at 135 MHz, with its memory clock leads, spare cells and their check, its own sources, cases, flow configuration and sign-off configuration, and release 2.1, its metal revision 1, with its metal-only change on release 2.0's database, start hash check, GDS layer comparison, taken-spare check, ring chain capture, start-up sequence case and frozen-layout sign-off, and the stage stamps of releases 1.0, 1.1 and 2.0 held in CI.

The test command of CI, `bash .ci/run`, passed on commit ba0ba2a in a fresh clone with an empty `HOME` (25 steps in 866 s: release 2.1's bench with coverage and mutants, its start-up case, synthesis proof and early sign-off on release 2.0's placement, the speed grade's bench, placement, placement checks, equivalence, early sign-off and floorplan check, release 1.0's and release 1.1's benches, release 1.0's placement, equivalence and early sign-off, and the stage stamps of releases 1.0, 1.1 and 2.0). It stays within the 20 minutes that CI aims at.

signoff/pending is empty. Still open, outside the sign-off's bars:

- Release 2.0's spare cells take 1.5% of the standard-cell area, above the planned 1%, because the distance rule of 150 um sets the count (75 groups would leave cells 175 um from a group).
- The merge banks take a memory clock lead that they do not need (they read in about 5.5 ns); the specification asks 0.10 ns of them, and their input paths pay for it (design review, case H2).

- The kit's extra DRC rules on release 1.0's GDS: the n-well group (179 rules from NW.a on) had not ended after 3 hours 33 minutes in one run, and a second run was lost unfinished (runs/release.rst). On the GDS of releases 1.1, 2.0 and 2.1 every extra rule ran and found no marker. The extra rules are not among the sign-off command's bars for a die of this size.
- Mutants that survive because the testbench sees only the pins (doc/verification.rst): 3 of 30 in sign-off's sample. The two that only keep the core root gate open are caught by `make check-root-gate`, outside the sign-off command.
- The cell count is about 1.8 times the planned 30,000. The aligner's order queue and slot tables take about 14,000 cells, and `SLOTS` = 12 would save only 2,700.
- The rtl equivalence check settles 10 of its 35,353 compare points by random simulation, not by proof (the frame encoder's length registers).
- No scan test patterns exist. The chains are shown to shift, and the observation register and the ring chain's `CHIP_INFO` bits to capture. A stuck-at-0 fault on the select path after the enable net (the gate's pin and output, the select delay's buffers, the multiplexers' select inputs) is still seen only by a functional pattern on the output link (design review, case E1).
- Releases 1.0, 1.1 and 2.0 report the same `CHIP_INFO`, as their silicon was specified; release 2.1 reads `METAL_REV` 1 and every later metal revision one more. Among the first three a chain flush tells them apart: chain 10 has 1,167 flip-flops in release 1.0 and 1,168 in release 1.1, and release 2.0, stitched anew, has 1,175 in chain 9 and 1,157 in chain 10; the ring also reads back release 2.0's `TIMEOUT` reset value (270 against 230) (design review, case E6).
- Release 2.1 changes the ring chain's capture of bit 21, so release 2.0's scan patterns do not apply to it, and the old gate of bit 21 left open has faults that no pattern can observe (design review, case N2); patterns are to be chosen by `METAL_REV` once they exist.
- The lock check reads the locked limits from beside the working copy, so it is not applicable in a fresh clone of a release; it passes in the working copy (`signoff lock`).

## Use

    make synth        # synthesis, cells per unit in build/gravina_pda/synth/units.rst
    make place        # floorplan, scan and placement
    make bench        # sign-off command: lock, design and testbench
    make model        # protocol models (needs the Debian package rumur)
    make checks       # the project's own checks (LAYOUT=eco: release 1.1's layout, LAYOUT=135: release 2.0's, LAYOUT=rev1: release 2.1's)
    make signoff      # release 2.1: release 2.0's layout, the metal-only change, sign-off command, every project check, one verdict
    make signoff-2.0  # release 2.0: the speed grade's layout, its sign-off command and checks
    make signoff-1.1  # release 1.1: both base layouts, its sign-off command and checks
    make signoff-1.0  # the same for release 1.0's layout and configuration
    make LAYOUT=135 place gds views  # the speed grade's layout to GDS and its views
    make grade-cases  # the speed grade's bench cases from the reference model
    make grade-slots-base-reset  # the grade's slots run with TIMEOUT at 230, which must fail
    make check-release-stamps  # the stage stamps of releases 1.0, 1.1 and 2.0 against flow/release_stamps.txt
    make LAYOUT=rev1 rev1  # release 2.1's change on release 2.0's final database, to GDS
    make LAYOUT=rev1 rev1-edit-timing  # the change's timing and limits on release 2.0's database before routing
    make LAYOUT=rev1 rev1-gds-compare  # release 2.0's hashes, then 2.1's GDS against 2.0's layer by layer
    make LAYOUT=rev1 rev1-equivalence  # 2.1's routed netlist against its synthesis, and that against its RTL
    make rev1-cases rev1-startup  # 2.1's bench cases, and the start-up sequence on the RTL of 2.0 and 2.1
    make eco          # release 1.1's change on release 1.0's final database, to GDS
    make eco-equivalence  # the change's routed netlist against its synthesis, and that against the changed RTL
    make power        # idle, partial and full-load power of the layout (LAYOUT=eco: release 1.1's)
    make views        # hand-off views of the final layout, each read back (LAYOUT=eco: release 1.1's)
    make views-tests  # each read-back check fails on a faulty view
    make pad-list PAD_LIST_RUN=rNN  # pad list of the final layout, checked against the specification
    make drc-extra    # the kit's extra DRC rules alone on release 1.0's GDS (hours)
    make eco-drc-extra  # the same on release 1.1's GDS (about 5 hours)
    make LAYOUT=rev1 rev1-route-picture  # the picture above, from release 2.1's final DEF
    make LAYOUT=135 grade-drc-extra  # the kit's extra DRC rules on release 2.0's GDS (about 5 hours)
    make eco-route-picture  # the same for release 1.1
    bash .ci/run      # the test command of CI

The layout stages beyond placement (clock tree, routing, GDS) are targets of flow/flow.mk, and the change's stages of eco/eco.mk. The hand-off views (GDS, abstract, timing models at three corners, netlists with and without supplies, parasitics and the four modes' constraints) go to build/gravina_pda/views/, release 1.1's to build/gravina_pda/eco/views/, release 2.0's to build/gravina_pda_135/views/ and release 2.1's (`make LAYOUT=rev1 views`) to build/gravina_pda_135_rev1/views/. `build/` may be a link to a cache folder, and nothing under it is committed. runs/signoff.csv is written by `signoff run --record`.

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
| rev1/ | release 2.1's RTL and testbench patches, its metal-only change script, start hashes, taken spare pins and make rules |
| signoff/ | sign-off configurations of the four releases, locked limits and open items |
| runs/ | table of runs, their records and sign-off excerpts |
| doc/ | specification, interface, design review, verification, protocol models, power, [pad list](doc/pads.rst), [register map](doc/registers.rst), [integration notes](doc/integration.rst), [hand-off views](doc/views.rst), [engineering changes](doc/eco.rst) |

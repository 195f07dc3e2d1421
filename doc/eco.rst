Engineering changes
===================

An engineering change alters a signed-off layout without laying the chip out again. This document is the method reference for the two kinds used on gravina-pda: a functional change that adds registers to a frozen database (ECO), and a change in the metal layers alone. Their make rules (``eco/``, ``rev1/``, ``flow/stamps.mk`` and the sign-off configurations ``signoff/gravina_pda.toml``, ``signoff/gravina_pda_eco.toml`` and ``signoff/gravina_pda_135_rev1.toml``) are outside the build and run at commit a34c587, whose tree still builds the layouts that the changes start from. The ECO made release 1.1 (commit f9ab86a) from the layout of release 1.0 by adding the observation register ``select_enable_observed`` of ``out_link`` (Specification, section Test), and the metal-only method made release 2.1 (commit a34c587) from the layout of release 2.0. The spare cells that a metal-only change takes into use are placed by the current layout flow.

Frozen sources
--------------

At commit a34c587, ``rtl/``, ``tb/`` and the layout scripts and settings in ``flow/`` hold release 1.0's, so that ``make`` rebuilds the final database of release 1.0 exactly and every change starts from it. A change of the RTL is written as a patch in ``eco/``, and a change of the testbench is a patch as well. The patches are applied in the order of their file names to a copy of ``rtl/`` and ``tb/`` in ``build/gravina_pda/eco/sources/``, with one path level stripped (``patch -p1``), and the copy gets its own design description that names the patched files. Release 1.1 has one patch, ``eco/select_observe.patch``.

The targets below write into ``build/gravina_pda/eco/``. They build the layout of release 1.0 first where the build folder lacks it. Each step is stamped with its inputs, so a changed patch, synthesis script, constraint, layout script or routing setting rebuilds the steps that follow it.

.. list-table::
   :header-rows: 1

   * - Target
     - Step
     - Result
   * - ``eco-sources``
     - patched copy of the RTL and testbench, with its design description
     - ``sources/design.json``
   * - ``eco-synth``
     - synthesis of the copy with the script, constraints and settings of release 1.0
     - ``synth/gravina_pda.v``
   * - ``eco-layout``
     - list of new registers from the two netlists, then the change on the final database of release 1.0
     - ``flow/results/6_1_fill.odb``, ``flow/reports/eco.rpt`` and ``flow/reports/scan_chains.rpt``
   * - ``eco-gds``, ``eco``
     - final report and DEF, merged GDS, seal ring and fill, as for release 1.0
     - ``gds/gravina_pda.gds``

Functional change
-----------------

Synthesis keeps every register under its RTL name, but it numbers its own gates and nets afresh in each run. Only registers and the cells that the RTL instantiates can therefore be matched by name between the synthesized netlist of release 1.0 and that of the changed sources. ``flow/eco_patch.py`` compares the registers of the two netlists. For each new register it lists every pin with its net in the changed netlist and the named cells of release 1.0 that share that net. These cells are the anchors by which the layout step finds the same nets in the frozen database.

``flow/eco.tcl`` loads the final database of release 1.0 and adds each new register as its scan twin, connected as follows.

.. list-table::
   :header-rows: 1

   * - Pin
     - Net in the layout
   * - ``D``
     - the net of the first anchor on the data input (for release 1.1, the enable pin of the select gate ``u_select_gate``)
   * - ``CLK``
     - clock leaf of the chain predecessor
   * - ``SCD``
     - output of the chain predecessor
   * - ``SCE``
     - the nearest branch of the scan enable tree
   * - ``RESET_B``
     - reset net of the nearest register on the same reset
   * - ``Q``
     - a new net, which takes over the scan input that the predecessor drove

Distances are measured from the drivers of the data-input nets, and the register is placed beside them, so that its data inputs are short branches and its clock and scan wiring stays among its neighbours. For release 1.1 that is the gate driving the select gate's enable next to ``select_idle``. The select gate itself sits among the output stage 490 um further south, where the only registers are the output stage's. No net takes the register as a load once its driver is at the kit's fanout limit of 8, which a first sign-off run of the change found on a reset branch and on a scan enable branch. The chain predecessor is the nearest scan flip-flop on the same clock in the changed netlist whose output drives exactly one scan input. A register that ends a chain or is the first stage of a synchronizer is passed over. So is every register whose clock leaf also clocks the output stage, because the loads of those branches are matched for the lag window. The new register follows the predecessor in its chain, so that chain grows by one flip-flop and no other chain changes.

The register is placed in the nearest stretch of fill cells in one row that is wide enough for it, within 60 um of its data inputs' drivers in x and in y. Sites that hold no fill are not used, because a keep-out or a halo may be what empties them. The fill cells under the register are removed. Every other cell is locked while the placer legalizes the new one, and fill then closes the rest of the gap.

The wiring of every net that joins a new register's pin is removed, and only those nets are routed again, by incremental global routing and then detailed routing with the seed and iteration limit of release 1.0. While antenna violations remain, antenna repair and detailed routing are repeated, at most three times. The router may still move the wire of a neighbouring net to clear a short with the new wiring. The scan chains are then traced again from their inputs through buffers and delay cells, and a new chain report is written. ``eco.rpt`` gives each new register's place, chain neighbours, position and nets, the fill cells removed and the nets routed again. The layout keeps the constraints of release 1.0.

The method adds registers whose inputs already exist in the frozen netlist, and nothing else. The patch step fails on any of these:

- a new register whose input net holds no named cell of release 1.0, as a change that needs new gates in the fan-in gives, because the gates of two syntheses do not correspond by name
- a register of release 1.0 that the changed netlist no longer holds
- a change that adds no register, such as a change to the logic of an existing register alone

A change to an existing register that comes together with a new register passes the patch step, and only the equivalence checks of sign-off find it. The same holds for a new register whose output has loads in the changed netlist, because the layout step connects the output to the chain alone. The layout step stops when it finds no stretch of fill within 60 um or no chain predecessor on the register's clock.

Metal-only changes
------------------

A metal-only change keeps every cell in place and changes wiring alone, so the masks of the base layers are reused. The RTL change is still a patch in ``eco/``, which gives sign-off the changed sources and their synthesis, and the frozen table keeps ``base_layers`` in addition to the kinds below. A layout without spare cells, such as release 1.0's, limits such a change to connecting the pins of existing cells differently, with the tie cells as the only source of constants. The layouts at 135 MHz carry groups of spare cells for such changes. Release 2.1 was made on release 2.0's with the method below by ``rev1/metal_eco.tcl`` (section Release 2.1).

Spare cells
~~~~~~~~~~~

The groups are placed by ``grade135/spares.tcl``, which the layout flow runs after the global placement that follows scan stitching, ahead of repair and detailed placement. Every group holds the cells below. A group is named after its grid point, line and column counted from the south-west corner, and a cell after its group and kind (``spare_r3_c5_nand2``). The tie nets are named after the group as well (``spare_r3_c5_low0``).

.. list-table::
   :header-rows: 1

   * - Cell
     - Master
   * - ``nand2``, ``nor2``
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
   * - ``inv0``, ``inv1``
     - ``sg13g2_inv_1``
   * - ``buf``
     - ``sg13g2_buf_1``
   * - ``mux2``
     - ``sg13g2_mux2_1``
   * - ``a21oi``, ``o21ai``
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
   * - ``flop``
     - ``sg13g2_sdfrbp_1``
   * - ``tielo0`` to ``tielo2``
     - ``sg13g2_tielo``
   * - ``tiehi``
     - ``sg13g2_tiehi``

The 21 inputs of a group, the flip-flop's clock, reset and scan pins among them, are tied to its tie-low cells, at most 8 on each, which is the fanout limit of the cell library. The outputs are open, and the tie-high cell is kept for a change that needs a constant one. The flip-flop is thus held in reset with its clock low. It is no sink of the clock tree, and it stays off the scan chains, which are stitched before the groups are placed. A group fills two rows over 22.56 um and covers 167 um2.

The grid is triangular. Every other line of points is shifted by half a step, and the lines lie 0.87 of the pitch apart, which covers the core with fewer groups than a square grid at the same distance. The core takes a whole number of steps, so on this floorplan the grid has 10 lines 205.6 um apart, with points 228.5 um apart along them. Each point gets a group as near to it as the free rows allow, within half a step. The groups keep a clearance (``SPARE_CLEARANCE``) from the monitor keep-out, from the fences of the output stage and of the free core root and from the cells placed by hand, and they stay out of the macros' halos. The keep-out and the fences are read from the database. A point inside a macro or the keep-out gets no group.

The rows are then sampled every four rows (15.12 um) and as far apart along them, so that a site lies within 11 um of a sample. Where a sample lies farther than the reach (``SPARE_REACH``) from every group, as along the core's edges and beside the macros, a group is added as near to it as there is room. It is named after its nearest grid point with a letter (``spare_r0_c6b``). Every site of a row thus lies within 135 + 11 = 146 um of a group's outline, and the check holds the centre of every standard cell to 150 um. The step's log gives the count of groups and their share of the standard-cell area.

The spares are placed as fixed, and they and their tie nets are set dont_touch, so that repair, the clock tree, routing and fill leave them as they are. The flip-flop is set dont_touch as well. A dont_touch flip-flop on a clock net stops the tree builder, but the spare's clock pin is on its tie net, which the tree builder never reaches.

The settings stand in the placement section of the flow configuration (``grade135/config.mk``).

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Use
   * - ``POST_GLOBAL_PLACE_TCL``
     - ``grade135/spares.tcl``
     - the step that places the groups
   * - ``SPARE_PREFIX``
     - ``spare``
     - first part of every name
   * - ``SPARE_CELLS``
     - kind and master of each cell above but the tie cells
     - cells of a group
   * - ``SPARE_TIE_LOW``, ``SPARE_TIE_HIGH``
     - the platform's tie cells with their output pins
     - tie cells of a group
   * - ``SPARE_TIE_FANOUT``
     - 8
     - inputs on a tie-low cell
   * - ``SPARE_PITCH``
     - 230 um
     - pitch of the grid
   * - ``SPARE_REACH``
     - 135 um
     - largest distance from a sample of the rows to a group
   * - ``SPARE_ROWS``
     - 2
     - rows of a group
   * - ``SPARE_CLEARANCE``
     - 10 um
     - clearance from the keep-out, the fences and the cells placed by hand

Spare check
~~~~~~~~~~~

``make check-spares`` holds a final DEF to the rules below with ``scripts/check_spares.py``, which reads the prefix, the cells and the tie fanout from the flow configuration. A layout lists the spare pins that it takes into use with their nets, one pin a line, and an output with the loads that its net must drive. The chip's list, ``grade135/spares_taken.txt``, is empty, and release 2.1's is ``rev1/spares_taken.txt``. ``make test-check-spares`` sees the check pass on the chip's DEF with its empty list and fail on copies of it, one without a spare NAND gate, one with an input of that gate taken off its tie net, one with a list line that lacks its net and one without a list. At commit a34c587, ``make test-check-spares-rev1`` sees it pass on release 2.1's DEF with its list and fail on a copy with a taken input opened, on the list with a load added to the taken output, and on release 2.0's DEF with release 2.1's list. ``make spare-cells-doc SPARES_RUN=rNN`` writes the document Spare cells from the same DEF, once every rule passes.

.. list-table::
   :header-rows: 1

   * - Rule
     - Passes when
   * - spare groups
     - every group holds every cell, each of its master, and no other cell carries the prefix
   * - placed
     - every spare is placed in the core, clear of the keep-out and the macros, and no group spreads over more than 50 um
   * - taken pins
     - every listed pin is on its listed net, a taken input on a driven net that is no spare's tie net, and a taken output drives exactly its listed loads
   * - tied inputs
     - every input that is not listed is on a net driven by a tie cell of its own group, at most 8 on a tie cell
   * - open outputs
     - no output of a spare drives a net, and a tie cell drives its own group alone
   * - scan chains
     - no spare flip-flop's scan pins or outputs join a chain
   * - clock pins
     - every spare flip-flop's clock pin is held by a tie cell
   * - distance
     - the centre of every standard cell lies within 150 um of a group's outline
   * - nearest spares
     - a free spare of every kind exists, and the nearest of each to the centre of the ring shift register (``u_core/u_ring_ctrl/shift``) is reported for the next revision

Taking a spare into use
~~~~~~~~~~~~~~~~~~~~~~~

The change in the netlist is mapped to spare cells by hand, gate by gate, and each new gate takes the nearest free spare of its kind. The document Spare cells gives the groups' outlines. Distances are measured from the pins that the gate joins, so that its new wires stay short. The change is made by a script of its own on the final database of the layout, in one session:

#. Incremental global routing is started (``global_route -start_incremental``).
#. dont_touch is cleared on the spare and on its tie net, because a pin of a dont_touch cell or net can be neither disconnected nor connected.
#. Each input that the gate needs is disconnected from the tie net and connected to its net. The inputs that it does not need stay tied.
#. The loads that the gate takes over are disconnected from their old net, and the spare's output is connected to them on a new net.
#. dont_touch is set again on the spare and its tie net.
#. The wiring of every touched net, the tie net included, is removed (``odb::dbWire_destroy``), incremental global routing is ended (``global_route -end_incremental``), and detailed routing runs with the seed and iteration limit of the layout.

A spare flip-flop taken into use joins the clock leaf of its nearest register on the same clock and the reset net of a neighbouring register. Its scan pins stay tied, so it stays off the chains. The clock tree is not built again, so the flip-flop is a new sink that the frozen table's ``clock_tree`` kind must except, and sign-off judges the leaf's skew and hold.

The router may still move wires of neighbouring nets and of the clock trunks, and neither dont_touch nor fixed wiring stops it. Where other wires must stay exactly as they are, the held nets are made special in a scratch session read from the DEF, the changed nets are routed there, and their wiring is copied into the changed DEF. Antenna violations must be cleared by routing, because a diode is a cell. If detailed routing stops on a pin without an access point on a net that was not touched, that net's wiring is removed as well and detailed routing runs again. The result is written as the fill step's database (``6_1_fill.odb``, with its SDC) of a new flow variant, from which the stock flow's final report and GDS steps run (``do-6_report`` and ``do-gds``).

The spare check judges the taken pins by the release's own list, so a list that names a pin the change did not take, or a taken input left open, fails the check.

Frozen table
------------

The sign-off configuration of release 1.1 (``signoff/gravina_pda_eco.toml``) compares the final layout of the change with the final DEF of release 1.0 in its ``[frozen]`` table.

.. list-table::
   :header-rows: 1

   * - Kind
     - Compared
     - Kept
   * - ``ports``
     - the chip's ports
     - yes
   * - ``pins``, ``pin_order``
     - shapes of the pins, and their edge and order
     - yes
   * - ``outline``
     - die and core
     - yes
   * - ``placement``
     - every cell of release 1.0 in its place, none removed
     - yes
   * - ``clock_tree``
     - cells, places and sinks of the clock tree
     - yes
   * - ``layers``, Metal1 to TopMetal2 with their vias
     - the wiring of every net
     - yes
   * - ``netlist``, ``logic``
     - every cell and connection, or the logic apart from sizing and buffering
     - no, because a register is added. The equivalence checks judge the logic instead.
   * - ``base_layers``
     - the same cells in the same places, fill included
     - no, because a cell is added. A metal-only change keeps it.

The excepted names are those of the layout step's report for release 1.1. A change of the patch or of the layout settings that moves the register needs them taken again from that report. The placement kind does not judge fill cells, and sign-off fails a name that matches no change, so the 18 fill cells that make way for the register (one row of 17.28 um, one site wider than the register because a fill cell that it overlaps in part goes too) are not listed. The report names them.

.. list-table::
   :header-rows: 1

   * - Excepted
     - Reason
   * - ``u_core.u_out_link.select_enable_observed$_DFF_PN0_``
     - the new register, a new sink of the clock tree
   * - ``_031377_``, ``clknet_leaf_41__000559_``, ``_000065_``, ``net10380``, ``net23470``
     - nets of the register's inputs, routed again: the select gate's enable, the clock leaf of ``symbol_low[0]``, the output of ``symbol_low[0]`` as its scan input, a scan enable branch and a reset branch
   * - ``u_core.u_out_link.select_enable_observed``
     - the register's own output, a new net
   * - ``net13249``
     - a neighbouring net whose Metal2 wire the router moved to clear a short with the new wiring

The table's goals allow at most 4 cells added, no cell moved and at most 8 nets routed again.

Sign-off
--------

``signoff run signoff/gravina_pda_eco.toml`` judges release 1.1. The configuration is that of release 1.0 with its own design description, files, frozen table and goals, and it includes the same locked limits. Its design description is that of the patched copy, so the lock, design, testbench, coverage and mutant checks run on the changed sources. The sign-off's equivalence checks compare the routed netlist of the change with the synthesis of the changed RTL and with the changed RTL itself, and the project's own equivalence step (``make eco-equivalence``) proves the synthesis of the changed RTL equal to that RTL, and the routed netlist, clock tree included, equal to that synthesis. One proof from the routed netlist straight to the RTL gives no answer within the checker's budget, for release 1.0's routed netlist as well. With ``scan_en`` held at 0 a register that only feeds a scan chain drives no port, so the equivalence step does not judge an observation register. The scan capture test checks it. Timing, DRC, LVS and the other layout checks read the final DEF and GDS of the change.

At commit a34c587 the project's checks run on the layout of the change with ``LAYOUT=eco`` (``make checks LAYOUT=eco``, ``make power LAYOUT=eco``), and the hand-off views of release 1.1 are written from the database of the change in the same way (``make views LAYOUT=eco``). The change has no placement of its own, so the floorplan and utilization checks read its final DEF as both the placed and the routed DEF. That DEF has no routing blockages, because the flow's final report removes them, so the ``keep-out blockages`` rule fails on it while the ``keep-out cells`` and ``keep-out shapes`` rules find the keep-out empty. A missing input of the change fails a target instead of falling back to release 1.0's files (``make test-layout-eco``). The run record Release 1.1 holds the figures of the change, from its place and chain position to the results of sign-off.

Release 2.1
-----------

Release 2.1 is metal revision 1 of release 2.0 (Specification, Metal revision). Its one change of function is ``CHIP_INFO[23:21]``, which reads 1. The RTL change is ``rev1/patches/metal_rev.patch``, applied after the grade's patches to a copy of release 2.0's sources with its own design description at 7.407 ns (``make rev1-sources``, ``build/gravina_pda_135_rev1/sources``). Bit 24 of the ring's read value is 1 for ``CHIP_INFO`` alone, so the new bit 21 takes the same load term as bit 24. In the netlist of release 2.0 the next state of ``u_ring_ctrl/shift[21]`` is an AND gate of the ring select and ``shift[20]``, with nothing to load in capture, and that of ``shift[24]`` is a multiplexer between ``shift[23]`` and the load term.

Start
~~~~~

The change starts from release 2.0's final database as released. ``scripts/layout_hash.py`` hashes the final DEF, which holds no date, and the final GDS with the dates of its library and structure records left out, and the layout step first compares both with ``rev1/start_hashes.txt``, the hashes of release 2.0's release run r45. It stops on a mismatch. ``make test-rev1-start-check`` sees the check fail on a DEF with one cell moved by a site, on a GDS cut short and on a missing DEF.

The change
~~~~~~~~~~

``rev1/metal_eco.tcl`` makes the change on release 2.0's database (``make LAYOUT=rev1 rev1-layout``), and finds every object by query from the names in ``rev1/layout.mk``:

#. The target register's D pin is followed back through buffers and delay cells to the old logic, and the net that the old logic drives is the head of any delay chain. The old logic's inputs are told apart by what drives them through buffers and delay cells: the ring select's pad or the shift register's previous bit. The model register's logic gives the load term as its one other input.
#. The select is tapped on the old logic's branch, or on a buffer before it where that branch is at the fanout limit of 8. It is never tapped before a delay cell, so the hold delay that the flow put on the select's path stays in front of the new pin.
#. The free spare multiplexer nearest the centre of the target and its sources takes the load term on ``A0``, the previous bit on ``A1`` and the select on ``S``, and drives the old logic's net. The old gate stays in place with its output open. dont_touch is cleared on the spare and its tie nets for the edit and set again after it.
#. Hold at fast and at slow, setup at slow and the fanout, slew and load of every touched net are read on placement estimates before and after the edit. The step stops before routing on a negative slack or a limit exceeded. ``make LAYOUT=rev1 rev1-edit-timing`` runs this part alone on release 2.0's database.
#. The wiring of the touched nets is removed and only they are routed again, by incremental global routing and detailed routing with the seed and iteration limit of release 2.0. Antenna violations stop the step, because a diode would be a new cell. The scan chains are traced again and a new chain report is written.

The merged GDS, seal ring and fill follow as for release 2.0. Fill is laid out tile by tile from the shapes around each tile, so only the tiles near the new wiring get fill that differs from release 2.0's. ``scripts/compare_gds.py`` (``make LAYOUT=rev1 rev1-gds-compare``) compares the two GDS files layer by layer, fill, texts and seal ring included, and fails on any difference outside Metal1 to Metal5 and Via1 to Via4. ``make test-rev1-gds-compare`` sees it fail on a copy of release 2.0's GDS with one Activ fill shape moved by 0.1 um and pass on a copy with one Metal3 wire moved as far.

.. list-table:: The change on release 2.0's database (run r47)
   :header-rows: 1

   * - Item
     - Value
   * - target register
     - ``u_core/u_ring_ctrl/shift[21]$_DFF_PN0_``, next state from ``_051427_`` (``sg13g2_and2_1``) on ``_008550_``, with no delay cell
   * - load term
     - ``_007226_``, from ``_051592_`` (``sg13g2_mux2_1``) of ``shift[24]``
   * - select
     - ``net23783``, two buffers before the old gate's branch ``net10431``, whose 8 loads and those of ``net10429`` between are at the fanout limit, and after the select's six delay cells (two groups of three)
   * - spare taken
     - ``spare_r8_c6_mux2``, 132.4 um from the centre of the target and its sources
   * - touched nets
     - 6: ``_008550_``, ``net23783``, ``u_core/u_ring_ctrl/shift[20]``, ``_007226_``, and the tie nets ``spare_r8_c6_low0`` and ``spare_r8_c6_low1``; 777 um of new global route, no other net moved, no routing or antenna violation
   * - hold at fast to ``shift[21]/D``, before and after the edit
     - 0.221 ns and 0.335 ns on placement estimates
   * - hold at slow
     - 0.604 ns and 0.894 ns
   * - setup at slow
     - 46.521 ns and 46.800 ns
   * - at sign-off on the final parasitics, release 2.0 (run r50) and 2.1 (run r49), every mode
     - hold 0.220 ns and 0.286 ns at fast, 0.601 ns and 0.800 ns at slow, setup 46.946 ns and 47.265 ns at slow
   * - touched nets' limits after the edit
     - at most 7 loads of 8, 0.605 ns of slew (limit 2.507 ns), 0.054 pF (limit 0.3 pF)

Frozen table
~~~~~~~~~~~~

``signoff/gravina_pda_135_rev1.toml`` compares 2.1's final DEF with release 2.0's and keeps ports, pins, pin order, outline, base layers, placement and the clock tree, and the wiring of Metal1 to TopMetal2 except the six touched nets, each listed with its reason. Its goals are 0 cells added, removed, moved and resized and at most 12 nets routed again. The spare pins that release 2.1 takes, with their nets and the loads of the output, are listed in ``rev1/spares_taken.txt`` for the spare check.

At commit a34c587 the project's checks, power and views run on 2.1's files with ``LAYOUT=rev1``, on its own build folder (``build/gravina_pda_135_rev1``), and a missing input of release 2.1 fails the target instead of falling back to release 2.0's files.


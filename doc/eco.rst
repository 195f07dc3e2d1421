Engineering changes
===================

Release 1.1 is the signed-off layout of release 1.0 with one register added, the observation register ``select_enable_observed`` of ``out_link`` (Specification document, section Test). The chip is not laid out again for it. The register is added to the final database of release 1.0 by an engineering change (ECO), which places and routes only what the change needs and leaves every other cell and wire where release 1.0 had it.

Frozen sources
--------------

``rtl/``, ``tb/`` and the layout scripts and settings in ``flow/`` stay as they were at release 1.0, so that ``make`` rebuilds the final database of release 1.0 exactly and every change starts from it. A change of the RTL is written as a patch in ``eco/``, and a change of the testbench is a patch as well. The patches are applied in the order of their file names to a copy of ``rtl/`` and ``tb/`` in ``build/gravina_pda/eco/sources/``, with one path level stripped (``patch -p1``), and the copy gets its own design description that names the patched files. Release 1.1 has one patch, ``eco/select_observe.patch``.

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

A metal-only change keeps every cell in place and changes wiring alone, so the masks of the base layers are reused. Release 1.0 carries no spare cells. Such a change is therefore limited to connecting the pins of existing cells differently, with the tie cells as the only source of constants. It would be made on the same final database: incremental global routing is started, the pins are disconnected and connected again, the wiring of every touched net is removed, and those nets are routed incrementally. Antenna violations must then be cleared by routing, because a diode is a cell. The RTL change is still a patch in ``eco/``, which gives sign-off the changed sources and their synthesis. The frozen table keeps ``base_layers`` in addition to the kinds below. The project has no script for such a change.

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

The project's checks run on the layout of the change with ``LAYOUT=eco`` (``make checks LAYOUT=eco``), and the hand-off views of release 1.1 are written from the database of the change in the same way (``make views LAYOUT=eco``). The run record Release 1.1 holds the figures of the change, from its place and chain position to the results of sign-off.

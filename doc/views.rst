Hand-off views
==============

gravina-pda is handed to the module's integration as a set of views of its final layout. ``make views`` writes them into ``build/gravina_pda_135/views/`` from the routed and filled database of the flow's last stage (``6_1_fill.odb``, with ``6_final.def``) and from the sealed and filled GDS, and changes neither. It needs nothing in the build folder but what ``make gds`` leaves there, and builds that first where it is missing. Each view is then read back by a tool that uses it. Every check runs, each prints one PASS or FAIL line, and the target fails if one check fails. The lines are also collected in ``checks.rpt`` beside the views.

The constraints of the four modes are written at the core period of 7.407 ns. The spare cells' open outputs have no net, so the extraction's read-back passes over them. The views of run r65 passed all 14 read-back checks.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - File
     - Contents
     - Written by
   * - ``gravina_pda.gds``
     - the sealed and filled layout that sign-off judges
     - copy of the ``gds`` target's GDS
   * - ``gravina_pda.lef``
     - abstract: the 43 signal ports and the four supplies as pins on their 65 bond pads on TopMetal2, obstruction over the die on Metal1 to TopMetal1 and over the die less the bond pads on TopMetal2
     - the layout tool's ``write_abstract_lef -bloat_occupied_layers``, with the obstruction on TopMetal2 written again
   * - ``gravina_pda.v``
     - netlist without supplies, without fill, filler, corner and bond pad cells
     - the layout tool's ``write_verilog -remove_cells``
   * - ``gravina_pda.pg.v``
     - netlist with supplies and every instance
     - the layout tool's ``write_verilog -include_pwr_gnd``
   * - ``gravina_pda_<corner>.spef``
     - parasitics of the corner
     - OpenROAD's extractor with the kit's rules
   * - ``gravina_pda_<corner>.lib``
     - timing model of the chip in the functional mode
     - the layout tool's ``write_timing_model``
   * - ``gravina_pda.<mode>.sdc``
     - constraints of ``func``, ``shift``, ``capture`` and ``mbist``
     - the layout tool's ``write_sdc``

In the abstract the supply pins keep only their bond pads. The database gives the supplies' pins on the core rings and stripes as well, which would offer the module's layout connections inside the chip, so they are dropped in the writing session and go into the obstruction with the rest. The supplies are ``USE POWER`` or ``USE GROUND`` with ``DIRECTION INOUT``, as in the netlist with supplies.

``write_abstract_lef -bloat_occupied_layers`` blocks TopMetal2 over the whole pad ring, bond pads included, and a router that reads the abstract may then find every pin blocked. The writing session therefore replaces that obstruction with rectangles that cover the die less the 65 bond pads (148 rectangles on run r65). Each pin is open on TopMetal2 and abuts the obstruction around it.

The constraints of each mode are ``constraints/gravina_pda.sdc`` read with the mode's ``MODE`` and the propagated clocks of the routed layout, and written back by ``write_sdc`` on the routed database, as the flow writes its own.

Corners
-------

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells and pads
     - Memories
     - Capacitance
   * - ``slow_1p08V_125C``
     - slow, 1.08 V, 125 C
     - slow, 1.08 V, 125 C
     - nominal times 1.12
   * - ``typ_1p20V_25C``
     - typical, 1.2 V, 25 C
     - typical, 1.2 V, 25 C
     - nominal
   * - ``fast_1p32V_m40C``
     - fast, 1.32 V, -40 C
     - fast, 1.32 V, -55 C
     - nominal times 0.88

The cell and pad Liberty is the platform's, as in the flow. The capacitance factors are those of sign-off's maximum and minimum RC corners.

Parasitics
----------

The parasitics are extracted from the final DEF by OpenROAD's extractor with the kit's rules (``IHP_rcx_patterns.rules``), a resistance limit of 50 ohm for merged segments and a coupling threshold of 0.1 fF. The rules hold one nominal model. The slow and fast files carry the same values under a ``C_UNIT`` of 1.12 and 0.88 pF, which every reader applies to the capacitances. For run r65 the three files equal sign-off's own extraction apart from the date in the header.

The layout tool's own extraction is not used for the hand-off. It counts less via resistance than the kit's extractor that sign-off runs, which matters most on the output select delay, whose wires change layer often. With its parasitics ``out_data`` arrived 0.45 ns earlier at the slow corner of run r31, and the lag window check read 2.258 ns at the fast corner against its limit of 2.42 ns, where sign-off's parasitics give 2.543 ns.

The extraction leaves out the 47 special nets: the supplies VDD, VSS, IOVDD and IOVSS, and the 43 nets from the signal pads to their bond pads, which are drawn as special wiring on TopMetal2. A timer then loads these nets with the pins alone (23 fF of wire on each pad net, against a board load of 5 to 10 pF).

Timing models
-------------

Each model describes the chip as one cell ``gravina_pda`` in a library ``gravina_pda_<corner>``, in the functional mode with propagated clocks and the corner's parasitics. Each is written in a session that holds its corner alone, because with several corners loaded a fast model takes the slow corner's delays and hides hold misses at the module. The constraints are read without ``set_driving_cell`` lines, since a driving cell of the slow library would go into every arc from its port at every corner. The constraints have none at present.

The models carry the constraints' 5% on-chip variation in their setup and hold checks, but not in their delay arcs. The module's timing must therefore apply ``set_timing_derate -early 0.95 -late 1.05`` to the chip, as the functional constraints do. The models' early delays stand in timing groups of their own beside the late ones, so that a timer takes them for minimum paths.

Path exceptions with ``-through`` or ``-to`` are left out of the models, which the layout tool warns can make a model tighter than the chip. The two false paths of the output select delay (Specification, section Budgets) are of this kind. Each names one edge through one input of the join gate ``u_core/u_out_link/u_select_delay/u_join``, and without them ``out_data`` had a window 0.4 to 0.8 ns wider in the models than on the chip. The model session therefore drops the same paths by case analysis, which the writer keeps: ``set_case_analysis falling`` on the gate's input B, whose rise is false, and ``rising`` on its input A, whose fall is false. The pins are taken from the constraints' ``set_false_path -rise_through`` and ``-fall_through`` lines. The chip's arcs for the read-back check are timed before the case analysis is set, under the constraints alone. Unlike a false path, case analysis also holds on clock paths, but the join gate drives only the select inputs of the output multiplexers, which start no clock.

The other exceptions left out are the bounds of the clock crossings and of the lane pins' scan paths, the hold false path of the output stage's data registers and the bound on ``status``. They leave the arcs below within the check's 0.02 ns.

Read-back
---------

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - View
     - Read by
     - Passes when
   * - GDS
     - KLayout
     - the file is the ``gds`` target's, its only top cell is ``gravina_pda``, no cell is referenced without layout, the outline is the die, the seal ring is placed, fill is drawn (datatype 22) and each of the 65 bond pads is drawn in full on TopMetal2
   * - abstract
     - layout tool
     - its size is the die's, each port of the database is a pin exactly once with its direction and use (supplies ``INOUT``), each pin's shapes are exactly its bond pads on one layer, every routing layer up to that one carries obstruction, every obstruction lies inside the die, no pin overlaps an obstruction on its own layer, and on the pins' layer the pins and the obstruction together cover the die
   * - netlists
     - layout tool
     - the netlist links against the technology, cell, pad, bond pad and memory LEF and the slow Liberty, its ports are the chip's 43 signal ports (and the four supplies in the netlist with supplies), it has as many instances as the layout (74,417 without fill, fillers, corners and bond pads, 591,457 in all, on run r65), and every cell but those has a Liberty view
   * - parasitics
     - layout tool
     - read onto the netlist with supplies, every driver is annotated but those of the 47 special nets, every net but those has a ``D_NET`` and every ``D_NET`` is a net of the netlist, and ``C_UNIT`` is the corner's factor
   * - timing models
     - OpenSTA
     - the model links in place of the chip on a board netlist made from the netlist's ports, under the functional constraints' clocks, uncertainties, port delays, loads, input transitions and derates, and its arcs below lie within 0.02 ns of the same arcs on the chip
   * - constraints
     - layout tool
     - read onto the netlist without supplies and written again, every constraint comes back unchanged

The arcs on the chip are timed in the session that writes the model, with the same parasitics. Output arcs run from the launching clock edge at its port to the output port, for both edges and every bit, and the latest and earliest are kept. ``out_clk``'s arcs are its latency as the output checks take it, the early latency at setup and the late one at hold. An input's setup is its data path plus the register's setup less the capturing clock's latency, its hold the latency plus the register's hold less the data path, each against the rising edge and the largest over the ports. Uncertainty is left out of both. The 0.02 ns allow for the interpolation in the model's tables at the constraints' slews and loads. The differences on run r65 were 14 ps at most, on the latest ``out_data`` arc at the slow corner.

Arcs of run r65, in ns:

.. list-table::
   :header-rows: 1

   * - Arc
     - slow chip
     - slow model
     - typical chip
     - typical model
     - fast chip
     - fast model
   * - ``bunch_clk`` to ``out_data``, latest
     - 11.928
     - 11.942
     - 7.975
     - 7.981
     - 5.808
     - 5.809
   * - ``bunch_clk`` to ``out_data``, earliest
     - 10.012
     - 10.004
     - 6.553
     - 6.547
     - 4.712
     - 4.711
   * - ``bunch_clk`` to ``out_clk``, latest
     - 6.184
     - 6.185
     - 3.759
     - 3.763
     - 2.616
     - 2.618
   * - ``bunch_clk`` to ``out_clk``, earliest
     - 5.028
     - 5.027
     - 3.106
     - 3.105
     - 2.182
     - 2.182
   * - lane data setup to ``bunch_clk``
     - 1.681
     - 1.680
     - 1.237
     - 1.233
     - 0.968
     - 0.969
   * - lane data hold to ``bunch_clk``
     - 1.133
     - 1.133
     - 0.733
     - 0.733
     - 0.510
     - 0.510
   * - ``ring_in`` setup to ``ring_clk``
     - 3.025
     - 3.024
     - 2.129
     - 2.126
     - 1.602
     - 1.604
   * - ``ring_in`` hold to ``ring_clk``
     - -1.074
     - -1.074
     - -0.624
     - -0.624
     - -0.403
     - -0.403
   * - ``ring_clk`` to ``ring_out``, latest
     - 8.546
     - 8.552
     - 5.295
     - 5.296
     - 3.620
     - 3.622
   * - ``ring_clk`` to ``ring_out``, earliest
     - 7.505
     - 7.504
     - 4.494
     - 4.493
     - 3.041
     - 3.041

On run r34 ``make views`` took 93 s with four threads and at most 0.6 GB: 29 s for the parasitics, 6 s for each timing model, 1 s for each mode's constraints, 2 s for the abstract and netlists, and 36 s for the fourteen checks.

Tests
-----

``make views-tests`` shows each check failing on a faulty copy of its view, once the views are built: the sealed GDS before fill, an abstract with a renamed pin, an abstract with an obstruction over the ``status`` bond pad, a netlist without the ``test_mode`` port, parasitics without one net, the fast model against the slow corner's chip arcs, and constraints with a misnamed pin.

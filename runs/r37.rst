r37: the observation register of release 1.1 as a functional change
======================================================================

Design review case G4 left the output select gate's enable unobservable by scan. Release 1.1 adds ``select_enable_observed`` in ``out_link`` (patch ``eco/select_observe.patch``), which captures the enable for chain 10, as a functional change on the final database of release 1.0 (run r36, commit 7193a38). The method is described in the Engineering changes document. Synthesis of the patched sources took 11 s and added one register, ``sg13g2_dfrbpq_1``, whose data input shares its net with the gate's ``GATE`` pin; the layout step takes 10 to 20 s of detailed routing for six nets, and 2 minutes with the final report and GDS.

These runs were made in build folders of their own from the working copy (commits 17e5f77 to 1771a02), on release 1.0's database as ``make`` rebuilds it.

First layout: beside the gate
-----------------------------

The first layout placed the register in fill 13.9 um from the gate, at (2,382.72, 1,141.56), after ``symbol_low[7]`` in chain 10 (position 235), since the output stage's own registers and clock leaves are passed over. Its whole sign-off failed three checks:

::

   FAIL  electrical   25 of 37 items passed
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst rebuffer17249/X 9 (at most 8)
           fail fanout/shift/slow_1p08V_125C: 2 pins over; worst rebuffer10380/X 9 (at most 8), rebuffer17249/X 9 (at most 8)
   FAIL  clocks       31 of 35 items passed
           fail slew/func/typ_1p20V_25C: 177.24 ps (at most 150), u_core/u_out_link/select_enable_observed$_DFF_PN0_/CLK; 5 of 11025 pins over
   FAIL  frozen       6 of 7 items passed
           fail listed: 25 frozen.except names that match no change: FILLER_196_4130, FILLER_196_4132, ...

The reset and scan enable branches that the register joined already had eight loads. The select gate sits among the output stage, 450 um south of ``symbol_low[7]``, so the register stretched that clock leaf across the distance and every sink on it went over the slew limit. The frozen table listed the displaced fill cells and the rerouted nets, which its keep kinds did not judge, and a name that matches no change fails.

Fix
---

Commit 8b20e52 places the register beside the driver of its data input, the enable's OR gate next to ``select_idle`` (the enable runs 490 um from there to the gate), skips every net already at the kit's fanout limit of 8, and takes the scan enable from the nearest branch with room. A second try of the fanout rule alone, still aimed at the gate, chose ``u_write_sync/q[2]`` about 900 um away and was not signed off. The frozen table keeps every layer's wiring and lists the seven nets that changed, and the fill cells are left to the change's report. The layout then placed the register at (2,364.96, 1,632.96), 7.6 um from the driver, after ``symbol_low[0]`` and before ``symbol_low[9]`` in chain 10 (position 232 of 1,168), on the clock leaf of ``symbol_low[0]`` (five sinks). Its whole sign-off passed every check but ``record``, which had no row yet for the new configuration:

::

   PASS  frozen       20 of 20 items passed
   PASS  electrical   37 of 37 items passed
   PASS  clocks       35 of 35 items passed
   PASS  slack        78 of 78 items passed
   PASS  rtl          7 of 7 items passed, 1265 s
   PASS  lvs          27 of 27 items passed, 2165 s
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for gravina_pda_eco: run once with --record, and commit it

The project's checks on this layout (``LAYOUT=eco``) found one fault of the change itself: the new cell and net had unescaped hierarchy separators, unlike every other flat name of the database, so the timing checks found 11 nets without parasitics and the SDC views lost the register's constraint. Commit 595d2d7 escapes them. The layout is otherwise the same, and sign-off's frozen, electrical, slack and clocks checks passed on it again.

Equivalence
-----------

The project's equivalence step compares the routed netlist of the change with the changed RTL. It gave no answer in three attempts, where release 1.0's placed netlist is proved in seconds:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - routed netlist as written, 900 s budget
     - no answer, relation search ended at 752 s, 4,638 compare points open
   * - clock tree (2,878 buffers and inverters) taken out, every sink on its root, 900 s
     - no answer at 722 s
   * - the same at 3,600 s and 6 threads
     - no answer at 2,308 s, 4,835 registers of the reference unrelated

The step stays open in signoff/pending. The sign-off's equiv check (routed netlist against the changed RTL's synthesis, register by register) and rtl check (against the changed RTL) pass on the same netlist.

Before and after
----------------

.. list-table:: r36 (release 1.0) against this layout (sign-off and project checks on the sign-off's parasitics)
   :header-rows: 1

   * - Figure
     - r36
     - release 1.1 layout
   * - register setup at slow, hold at fast
     - +1.180, +0.059 ns
     - +1.180, +0.059 ns
   * - output setup at slow, hold at fast
     - +0.183, +0.096 ns
     - +0.184, +0.094 ns
   * - largest falling lag at slow
     - 4.858 ns
     - 4.856 ns
   * - clock insertion, core, bunch, ring
     - 3.263, 3.332, 2.741 ns
     - 3.263, 3.331, 2.741 ns
   * - idle, partial load
     - 14.0%, 36.6%
     - 14.0% (1.138 over 8.135 mW), 36.6% (4.298 over 11.749 mW)
   * - cells added, moved, removed; nets rerouted
     -
     - 1, 0, 0 (18 fill cells replaced by the register and one fill cell); 7
   * - scan flip-flops, chain 10
     - 11,024; 1,167
     - 11,025; 1,168
   * - utilization of the routed cells (floorplan check)
     - 53.35%
     - 53.35%

Not run on these layouts: the kit's extra DRC rules, which run one at a time and were still busy with release 1.0's GDS.

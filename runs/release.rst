r35 and r36: the release rebuild
================================

Release 1.0 is rebuilt once from a fresh clone with an empty build folder (``build`` a link to an empty cache folder) by ``make signoff SIGNOFF_ARGS=--record``: synthesis, the layout to the sealed and filled GDS, the hand-off views, the whole sign-off command and every project script on the sign-off's parasitics.

Run r35 (commit e3e5934)
------------------------

The first clean rebuild took 49 minutes (2,951 s). The sign-off command passed, but the project's verdict failed on two checks, because ``make gds`` never writes the placed DEF (``3_place.def``), which the floorplan and utilization checks read, and the working copies that these checks had run on still held one from an earlier ``make place``:

::

    FAIL floorplan: exit status 2, FAIL input: .../build/gravina_pda/flow/results/3_place.def: cannot read (No such file or directory)
    FAIL utilization: exit status 2, FAIL utilization: .../build/gravina_pda/flow/results/3_place.def: cannot read (No such file or directory)
    VERDICT FAIL: 2 of 11 results fail and are not pending (floorplan, utilization); build, sign-off command and project checks

Commit 7193a38 adds ``place`` to the targets that ``make signoff`` builds. The layout of r35 is the same as that of run r34 in every figure that the sign-off command reports.

Run r36 (commit 7193a38): release 1.0
-------------------------------------

The second clean rebuild took 51 minutes (3,076 s, from 02:49 to 03:40 UTC): 210 s for synthesis, layout, GDS and views, 2,116 s for the sign-off command and the rest for the project scripts, of which ``make power`` took 599 s. Its layout, timing and power equal those of r35 to the last digit reported.

::

    signoff_all: build: exit status 0 after 210 s
    SIGNOFF PASS gravina_pda: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    PASS build
    PASS signoff
    PASS floorplan
    PASS utilization
    PASS clock_insertion
    PASS lag_window
    PASS reset_x
    PASS scan_shift
    PASS root_gate
    PASS power_idle
    PASS power_partial
    VERDICT PASS: all 11 results pass; build, sign-off command and project checks

Lines of the sign-off command's report:

::

    PASS  slack        78 of 78 items passed
            setup/func/slow_1p08V_125C 1.18 ns, queue bank read data
            output_setup/func/slow_1p08V_125C 0.18288 ns, bunch_clk to out_data[8]
            hold/func/fast_1p32V_m40C 0.059417 ns
            output_hold/func/fast_1p32V_m40C 0.095625 ns, bunch_clk to out_data[4]
    PASS  ir           drop/VDD 0.29648 % (at most 1.6), 3.2 mV; drop/VSS 0.2438 %, 2.63 mV
            note: activity is counted from 915261 to 940541 ns of the run's 1.53584e+06
    PASS  drc          deck ran 591 KLayout rules, density; 0 violations
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: not counted: 873 markers inside black boxes, where a bond pad meets its I/O cell
    PASS  lvs          compared 594953 instances, 73450 nets and 47 ports
    PASS  routing      0 violations, 0 opens, 0 shorts
    PASS  mutants      all 90 % (27 of 30 caught), control 90 % (18 of 20 caught)
    PASS  coverage     lines 99.004 % (1789 of 1807), branches 95.434 % (857 of 898)
    PASS  rtl          not a full proof: 10 of 35353 compare points rest on 20000 random cycles

Lines of the project scripts:

::

    PASS utilization: 51.922% (standard cells 1.1883 mm2, macros 0.9748 mm2, core less the keep-out 4.1660 mm2)
    PASS signal wiring: 73403 signal and clock nets, 589437 wires and 529310 vias of the routed DEF; left out: 43 pad-to-bond-pad nets; none above Metal5
    PASS clock insertion: core_clk latest 3.263 ns, bunch_clk 3.332 ns, ring_clk 2.741 ns
    PASS lag window: least lag 2.498 ns on the falling edge at the fast corner, largest 4.858 ns at the slow corner
    PASS data before select: least margin 2.006 ns at the fast corner, 3.511 ns at the slow corner
    PASS scan shift: 12 chains, 11024 flip-flops, each shows the pattern after its length
    PASS root gate check: root gate closed in 4600 of 4600 core cycles, select gate open in 0 of 1600 bunch cycles
    idle cells / full load cells: 14.0% (at most 15%), 0 memories enabled: met
    partial core / full load core: 36.6% (at most 40%): met

The hand-off views of r36 were built and each read back (14 checks pass, Hand-off views).

The release bars
----------------

``signoff run signoff/gravina_pda.toml --release --out build/signoff/release`` on the build of r36 ran from 03:32 to 04:16 UTC (44 minutes) and passed every bar, the record's comparison with runs/signoff.csv included:

::

    PASS  record       21 of 21 items passed, 0 s
    PASS  drc          3 of 3 items passed, 2145 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS gravina_pda: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The extra DRC rules
-------------------

The sign-off command leaves the kit's extra rules out of this die and of a release. ``make drc-extra`` runs them alone, from a copy of the configuration with ``extra_rules = true``, with ``--only drc`` and its own output folder. It was started at 02:22 UTC on the GDS of run r35, which ``strmcmp`` finds equal to r36's. The deck is split into six parts, each on one core:

.. list-table::
   :header-rows: 1

   * - Part
     - Rules
     - Result
   * - extra1, extra2, extra3, extra5
     - 91
     - ended, 0 markers
   * - extra4
     - 2 (LU.c, LU.c1)
     - ended at 05:35 UTC, 0 markers
   * - extra0
     - 179 (NW.a onwards)
     - not ended at 05:55 UTC, after 3 hours 33 minutes

An unfinished check is not a pass: the extra rules are open for release 1.0. The main rules and the density rules, which every sign-off run checks, pass with no marker.

Not run or not applicable
-------------------------

The lock check is not applicable in a fresh clone, because the locked limits are compared from beside the working copy; in the working copy ``signoff lock`` gives ``LOCK PASS`` on the same commit. The frozen, rebuilt, levels and faults checks have nothing to judge in this configuration, and the record check writes the figures to runs/signoff.csv on a ``--record`` run instead of comparing them.

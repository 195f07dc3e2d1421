Run r47: release 2.1, the metal revision on release 2.0's database
==================================================================

Run r47 is the first build of release 2.1 in the working copy, at commit 511d0ee with the root gate script's fix of 26103d1, on 8 threads. Release 2.0's layout was the build of run r45's commit, whose final DEF and GDS match the hashes of run r45 (``PASS layout hashes: 2 of 2 match rev1/start_hashes.txt``). The change, its report step, GDS, seal ring and fill took 121 s, the views 153 s.

The change
----------

The next state of ``u_ring_ctrl/shift[21]`` in release 2.0 is an AND gate of a ring select branch and ``shift[20]``, wired straight to the D pin. The first plan took the select from that gate's own branch, ``net10431``. That branch drives 8 loads, the library's fanout limit, and so does the branch before it (``net10429``), so a multiplexer there would have failed the electrical check (design review, case M4). The script walks up the select's buffers to the first branch under the limit, ``net23783`` with 5 loads, two buffers before the old gate and after the select's six hold delay cells (two groups of three). The hold slack of the new path rose, because the multiplexer is slower than the AND gate.

::

    target u_core/u_ring_ctrl/shift[21]$_DFF_PN0_, next state from _051427_ (sg13g2_and2_1) on _008550_
    model u_core/u_ring_ctrl/shift[24]$_DFF_PN0_, load term _007226_ from _051592_ (sg13g2_mux2_1)
    select: net23783, 5 loads before the change
    spare spare_r8_c6_mux2 (sg13g2_mux2_1), 132.4 um from the centre of the target and its sources
    before, fast hold: slack 0.221 ns to u_core/u_ring_ctrl/shift[21]$_DFF_PN0_/D
    after, fast hold: slack 0.335 ns to u_core/u_ring_ctrl/shift[21]$_DFF_PN0_/D
    PASS net23783: 6 loads (limit 8), slew 0.330 ns (2.5074), 0.0540 pF (0.3)
    PASS _007226_: 5 loads (limit 8), slew 0.605 ns (2.5074), 0.0484 pF (0.3)
    [INFO GRT-0009] rerouting 6 nets.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

.. list-table:: The edit's timing on placement estimates of release 2.0's database
   :header-rows: 1

   * - Check
     - Before the edit
     - After the edit
   * - hold at fast to ``shift[21]/D``
     - 0.221 ns
     - 0.335 ns
   * - hold at slow
     - 0.604 ns
     - 0.894 ns
   * - setup at slow
     - 46.521 ns
     - 46.800 ns

A comparison of the two final DEFs, net by net, finds exactly the six touched nets changed and no other. The GDS comparison finds 12 of 58 layers different, all on Metal2 to Metal5, Via1 to Via4 and their fill, inside (1739, 2101) to (1900, 2200) um:

::

    allowed   67/0    Metal5.drawing              51.3180  (1771.055,2146.94;1877.425,2182)     0
    allowed   67/22   Metal5.filler             1198.5474  (1739.33,2100.94;1899.745,2191.98)   0
    same     126/0    TopMetal1.drawing            0.0000  -                                    0
    PASS compare_gds: 58 layers compared, 12 differ, none outside Metal1 8, Via1 19, Metal2 10, Via2 29, Metal3 30, Via3 49, Metal4 50, Via4 66, Metal5 67 (23.1 s)

Sign-off and checks
-------------------

``signoff run signoff/gravina_pda_135_rev1.toml`` ran from 03:43 to 04:24 UTC (41 minutes) on this build. Every check but the record passed, as expected before a release run has recorded the configuration:

::

    PASS  frozen       21 of 21 items passed, 492 s
    PASS  drc          3 of 3 items passed, 2041 s
    PASS  lvs          27 of 27 items passed, 2463 s
    PASS  goals        11 of 11 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for gravina_pda_135_rev1: run once with --record, and commit it
    SIGNOFF FAIL gravina_pda_135_rev1 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

A first try of the frozen table with no exceptions named the six nets and passed base layers, placement and the clock tree (``base_layers 0 changes``, ``nets_rerouted 6 (at most 12)``). They were listed with their reasons.

The project checks pass on 2.1's files: floorplan (utilization 53.97% on the export of the routed database, which holds the tree and repair cells), spares (4 taken pins, the other 2,202 inputs tied, 1,049 outputs open), scan capture (the ring chain took ``CHIP_INFO[24:21]`` as 1001), the start-up case on both RTLs, both equivalence proofs, reset, scan shift, root gate, clock insertion, lag window, memory lead and power. The root gate check first failed (``the design description has no bench run for idle``), because it found a grade's cases by a numeric suffix alone; the root gate and power scripts now take any lower-case suffix.

.. list-table:: Release 2.0 (run r45) against release 2.1 (run r47)
   :header-rows: 1

   * - Figure
     - 2.0
     - 2.1
   * - register setup at slow, func, capture and mbist / shift
     - +0.285 / +0.809 ns
     - +0.285 / +0.806 ns (a ring path beside the new wiring)
   * - register hold at fast; output hold
     - +0.067 ns; +0.048 ns
     - +0.067 ns; +0.048 ns
   * - wire length; vias
     - 4,215,402 um; 537,035
     - 4,215,777 um; 537,040
   * - clock insertion, core / bunch / ring
     - 3.288 / 3.266 / 2.667 ns
     - 3.288 / 3.266 / 2.667 ns
   * - least lag, falling at fast; data before select
     - 2.447 ns; 1.931 ns
     - 2.447 ns; 1.931 ns
   * - idle / partial
     - 14.4% / 36.8%
     - 14.4% (1.206 over 8.388 mW) / 36.8% (4.413 over 12.002 mW)
   * - self-test's heaviest fifth, core power
     - 40.2 mW
     - 40.184 mW
   * - cells added, removed, moved, resized
     - (start)
     - 0, 0, 0, 0; 6 nets routed again
   * - views
     - 14 of 14
     - 14 of 14

The kit's extra DRC rules on release 2.0's GDS ran beside this run, on one core.

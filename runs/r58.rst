Runs r58 to r64: the core ring's TopMetal2 space, and the timing it moved
========================================================================

The kit's rule TM2.bR asks for 5 um of TopMetal2 space beside a line wider than 5 um over a parallel run of more than 50 um. The core ring had its two 10 um lines 4 um apart (``add_pdn_ring -spacings 4.0``), so its south and north sides, which lie on TopMetal2, broke the rule over their whole length of 2,094 um. The sign-off command's DRC did not report it: the kit's deck pairs TopMetal2 with its own wide part in a shielded separation check, and the installed KLayout takes the second line of such a pair as shielded by its own copy (Verification, Project checks). ``make check-topmetal2-space`` now checks the rule on the sealed and filled GDS:

::

    on the layout of commit 8dee641 (the 4 um ring of run r57)
    FAIL TM2.bR at (1428.48, 382.68): space 4.00 um over 2094.32 um
    FAIL TM2.bR at (1428.48, 2475.00): space 4.00 um over 2094.32 um
    FAIL topmetal2 space: 2 markers, 188 TopMetal2 lines wider than 5.0 um

The ring's lines now stand 5 um apart (commit f3301bf). The ring is outside the core, but the grid's stage feeds every stage after it, so the whole layout changed. Compared with the layout of commit 8dee641, 16 of the GDS's 58 layers differ outside Metal1 to Metal5 and their vias, Activ, GatPoly and NWell among them (``scripts/compare_gds.py``, 837 s).

Run r58: release rebuild of commit c711b8a
------------------------------------------

Run r58 was ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit c711b8a with an empty build folder, on 8 threads, from 12:05 to 12:59 UTC on 2026-12-26. The TopMetal2 space check passed on its GDS, and so did DRC, LVS and 27 of the sign-off command's checks, but the verdict was **VERDICT FAIL**:

::

    FAIL  slack        75 of 78 items passed
          fail setup/func/slow_1p08V_125C: -0.13201 ns (at least 0), u_core/g_lane[1].u_lane_decoder/used[3]$_DFFE_PP_/Q
               to u_core/g_lane[1].u_lane_decoder/used[6]$_DFFE_PP_/D; 4 of 23360 endpoints miss, by 0.2961 ns in all
    FAIL u_core/u_merge_bank1/u_sram: lead 0.073 ns (memory 1.950 ns late, first of 64 read registers 2.023 ns early), aim 0.10 ns
    FAIL u_core/u_queue0_bank0/u_sram: lead -0.067 ns (memory 2.275 ns late, first of 32 read registers 2.208 ns early), aim 0.10 ns
    VERDICT FAIL: 2 of 17 results fail and are not pending (signoff, macro_lead)

Causes
------

The failing path crosses two nets of 137 and 178 fF in lane decoder 1's slot use logic. The flow's repair after the detailed route timed it about 0.50 ns earlier than sign-off, which takes the nominal extraction's capacitance 12% higher at the slow corner, and its margin of 0.5 ns is meant to cover that. The repair never reached the path: its worst end was queue bank 0's read data (0.190 ns in the flow's timing), which no repair of the data path can speed up, so every round gained nothing on the worst slack and was undone.

The memory lead hook runs before the base part's tree edits. It left queue bank 0's gate where it was, with a lead of 0.408 ns at placement. The insertion step then moved queue bank 0's read gate, and with it the 32 read registers, 0.267 ns earlier, and moved the merger's unit gate 0.66 ns earlier, which holds merge bank 1's read registers. Nothing measured the leads after those moves.

Fixes and figures
-----------------

Runs r59 to r64 repeated the layout from the stage that each change reached, on 8 threads, and ran the sign-off command's slack and electrical checks (``--only``, about 3 minutes) and the clock insertion, lag window and memory lead checks on their extraction.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup, hold (ns)
     - core_clk insertion
     - Least memory lead
   * - r58
     - (release rebuild of c711b8a)
     - -0.132, +0.039
     - 3.406 ns
     - -0.067 ns
   * - r59
     - routed repair: speed priced at 10% of area per 1% of period
     - round undone, as r58
     - as r58
     - as r58
   * - r60
     - and a round kept for any gain
     - round undone, as r58
     - as r58
     - as r58
   * - r61
     - and the repair goes on with the ends in reach
     - -0.034, +0.039
     - not judged
     - not judged
   * - r62
     - r61 with a margin of 0.6 ns, and of 0.7 ns
     - rounds undone
     - not judged
     - not judged
   * - r63
     - r61, and the leads set after the unit gates move instead of before
     - +0.309, +0.033
     - 3.538 ns
     - 0.295 ns
   * - r64
     - r61, and the leads set before the unit gates move and topped up after
     - +0.204, +0.064
     - 3.380 ns
     - 0.248 ns

In run r63 the memory gates that the hook moved after the unit gates loaded upper nets of the tree (five onto ``clknet_3_0_0__000725_``), and the merger's registers, whose unit gate had moved before, arrived 0.04 ns over the insertion limit. Run r64 keeps the hook's first pass, which the insertion step sees, and a second pass moves only the gates whose lead fell under the aim (queue bank 0 from 0.105 to 0.393 ns at placement, merge bank 1 from 0.276 to 1.130 ns). Its falling lag at the fast corner is 2.490 ns against the floor of 2.42 ns. Run r64's settings are commits 56af12c and 2c6d3cd, and run r65 is their release rebuild (Release rebuilds).

Runs r41 to r44: the speed grade's first layouts
================================================

The speed grade of release 2.0 was laid out from release 1.1's sources with its own flow configuration (``grade135/config.mk``, ``LAYOUT=135``) and the base part's floorplan, on 8 threads unless said otherwise. A layout from synthesis to the merged GDS took about 3 minutes, and the whole sign-off command about 41.

Run r41: closure at 7.407 ns
----------------------------

At placement, with ideal clocks, the only failing class was the frame buffer's read: 32 endpoints from ``u_out_buffer/u_sram/A_DOUT[*]`` into ``write_read_data``, worst -0.044 ns. Every logic path met. After the base part's clock tree the queue banks' reads became the worst class (+0.006 ns on ``u_queue3_bank0``, with the memory clocked 0.178 ns after its read registers, early against late): the macro gate drove the memory through a subtree of three cells (0.41 ns) for its two clock pins.

::

    0.16    1.50 ^ u_core/u_queue3_bank0/u_macro_gate/u_icg/GCLK (sg13g2_slgcp_1)
    0.19    1.70 ^ clkbuf_0__000580_/X (sg13g2_buf_2)
    0.11    1.81 v clkbuf_2_0__f__000580_/Y (sg13g2_inv_4)
    0.10    1.91 ^ clkbuf_leaf_0__000580_/Y (sg13g2_inv_1)
    0.00    1.91 ^ u_core/u_queue3_bank0/u_sram/A_CLK (RM_IHPSG13_1P_512x32_c2_bm_bist)
    6.75    8.67 ^ u_core/u_queue3_bank0/u_sram/A_DOUT[3] (RM_IHPSG13_1P_512x32_c2_bm_bist)

The fix is the memory clock lead of the grade (Specification, Speed grade): the memory's clock pins on one buffer beside its gate, and the gate on an earlier net of the core tree until the lead reaches its aim. With it the tree-stage slack rose to +0.241 ns, and sign-off's slack and electrical groups passed at 7.407 ns (setup +0.172 ns, hold +0.044 ns). The whole sign-off then failed: the buffer and its net had the same name (``macro_clock0``), which gate simulation, power and IR could not read, and the extraction left those 11 nets without parasitics. The buffers were renamed ``macro_clock_buffer*``.

Run r42: spare cells
--------------------

The spare cells (105 groups, 1,365 cells, 1.48% of the standard-cell area at placement) passed their check, and scan capture failed: ``no register u_core/u_out_link/select_enable_observed``. The floorplan's removal of dead logic had taken out release 1.1's observation register, whose output reaches only the scan chain that is stitched after placement (``Removed 1 unused instances and 1 unused nets``). The grade's floorplan hooks hold it (``grade135/keep.tcl``) until its scan twin is swapped in. Chain 10 then holds 1,168 flip-flops as in release 1.1.

Run r43: the whole sign-off command (commit fdd24b5 with its work tree)
-----------------------------------------------------------------------

``signoff run signoff/gravina_pda_135.toml`` on the layout with spares and the observation register took 41 minutes and failed only on ``record``, which needs a recording run: 29 checks passed (DRC and LVS among them), frozen, rebuilt, levels and faults not applicable.

::

    PASS  slack        78 of 78 items passed
    PASS  drc          3 of 3 items passed, 1992 s
    PASS  lvs          27 of 27 items passed, 2464 s
    ERROR record       0 of 1 items passed, 0 s
    figures: ... synth_cells=54187 ... period_ns=7.407 setup_slack_ns=0.33956 hold_slack_ns=0.032307
    SIGNOFF FAIL gravina_pda_135 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The project scripts on that layout and its extraction passed, but for the memory lead: clock insertion (core 3.278 ns, bunch 3.281 ns, ring 2.663 ns), lag window (falling 2.431 ns at fast against 2.42 ns, 4.710 ns at slow against 5.01 ns; data 3.317 ns or more before the select), reset X check, scan shift (12 chains, 11,025 flip-flops), scan capture, root and select gates, spares (farthest standard cell 132.6 um from a group), equivalence in two proofs, idle power 14.4% and partial power 36.8% of full load. ``make check-macro-lead`` failed on one memory:

::

    FAIL u_core/u_merge_bank0/u_sram: lead 0.031 ns (memory 1.715 ns late, first of 64 read registers 1.747 ns early, ...), aim 0.10 ns

Its lead was 0.239 ns late against late in the flow and lost 0.21 ns to on-chip variation on the long branches below their common point. The merge banks' aim in the flow was raised from 0.20 to 0.35 ns. The power run put the self-test's heaviest fifth at 915,261 to 937,301 ns (40.3 mW of core power at 135 MHz, against 24.5 mW over the whole self-test and 12.0 mW at full load), which became the IR drop's window in the grade's configuration. Run r43's IR check had read the base part's window.

Run r44: the raised aim (4 threads, a build folder of its own)
--------------------------------------------------------------

With the merge banks' aim at 0.35 ns every memory's lead passed at sign-off's extraction: merge bank 0 0.156 ns, merge bank 1 0.359 ns, the frame buffer 0.362 ns, the queue banks 0.182 to 0.479 ns. Sign-off's slack group passed with setup +0.285 ns and hold +0.048 ns. The same sources and settings on 8 threads in the working build gave a byte-identical routed netlist and DEF, and the same leads and slacks.

.. list-table::
   :header-rows: 1

   * - Figure
     - r41
     - r43
     - r44
   * - setup at slow (sign-off)
     - +0.172 ns
     - +0.340 ns
     - +0.285 ns
   * - hold at fast (sign-off)
     - +0.044 ns
     - +0.032 ns
     - +0.048 ns
   * - least memory lead, early against late
     - not measured
     - 0.031 ns (merge bank 0)
     - 0.156 ns (merge bank 0)
   * - spare groups
     - none
     - 105
     - 105

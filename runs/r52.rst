Runs r52 to r56: release 2.2's first layout and its clock tree
==============================================================

Run r52 is the first layout of release 2.2 in the working copy, on 8 threads: the speed grade's flow on the mended sources of commit c19f215, with the frame buffer's stepped pointers (246e14d), followed by the whole sign-off command and every project check (``make signoff-2.0``, the target that became ``make signoff`` in 5708233). The testbench's new cases were still being written in the working copy during the run, so its bench result is not taken. The layout took 199 s to the views and the sign-off command 30 minutes.

Three items failed besides the record, whose figures change with every new layout until the release run records them:

::

    FAIL  electrical   25 of 37 items passed
          fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_5_1_0__000725_/Y 10 (at most 8)
    FAIL core_clk: 8559 clock pins, mean 2.964 ns, latest 3.538 ns at u_core/u_mbist/bist_start[4]$_DFF_PN0_/CLK
    FAIL u_core/u_queue0_bank1/u_sram: lead 0.078 ns (memory 1.935 ns late, first of 32 read registers 2.013 ns early), aim 0.10 ns

Causes
------

The tree inverter ``clkbuf_5_1_0__000725_`` drove three tree buffers, three memory gates that the memory lead hook had moved onto it and four unit gates that the insertion step moved onto it afterwards. The memory lead hook holds a net under the fanout limit of 8, the insertion step did not. The extra wire of those ten loads slowed every branch below the net, the self-test sequencer's among them.

The self-test sequencer's registers sit beside the eleven memories, so its gate's subtree is six inverters of long nets (0.9 ns from the gate's output to ``bist_start[4]``). Sign-off's extraction put these registers 0.22 ns later than the placement estimate that the insertion step judges by (3.360 ns against 3.582 ns in run r55 on the falling edge), while every other unit stayed within 0.05 ns of its estimate. The step also stopped at the first earlier net that did not help and measured each unit before the moves of the units before it.

Queue 0 bank 1 had its gate on a net with a lead of 0.345 ns at placement, above the aim of 0.25 ns, and extraction took 0.27 ns of it.

Fixes and figures
-----------------

Runs r53 to r56 repeated the layout from the clock tree stage with each fix and ran the sign-off command's parasitics, electrical and slack checks (``--only``, 150 s) and the clock insertion and memory lead checks on their extraction.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Fanout
     - core_clk insertion
     - Least memory lead
     - Setup, hold (ns)
   * - r52
     - (start)
     - 10 of 8
     - 3.538 ns
     - 0.078 ns
     - +0.336, +0.068
   * - r53
     - unit gates held under the fanout limit, queue banks' lead aim 0.35 ns
     - pass
     - 3.582 ns
     - 0.221 ns
     - +0.347, +0.080
   * - r54
     - insertion aim 2.1 ns for every unit gate
     - pass
     - 4.245 ns, mean 3.605 ns
     - not judged
     - +0.008, +0.035
   * - r55
     - r53's settings again
     - pass
     - 3.582 ns
     - 0.221 ns
     - +0.347, +0.080
   * - r56
     - each unit measured at its turn, every net up to the root tried, the sequencer's aim 0.3 ns lower
     - pass
     - 3.475 ns
     - 0.191 ns
     - +0.263, +0.069

Run r54 moved many gates onto nets near the root, whose wires then slowed the whole tree, and was dropped. Run r56 took the sequencer's gate from 2.624 ns to 2.544 ns at placement, and its latest register to 3.475 ns at sign-off, 25 ps under the limit. Every other unit is at 3.39 ns or less. Run r56's settings are release 2.2's (commit c123109), and run r57 is its release run.

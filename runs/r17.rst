r17 to r24: the free core root, narrower requests and a tree balanced up to the gates
=====================================================================================

Run r16 missed both power ratios: idle 18.0% of full load (target 15%) and partial load 42.6% (target 40%). Its power reports, split by clock net, showed where the power went:

.. list-table:: r16, mW at the slow corner
   :header-rows: 1

   * - Part
     - idle
     - partial
     - full load
   * - free core tree (64 buffers, 94 flip-flops spread over the die)
     - 0.394
     - 0.394
     - 0.394
   * - gated core tree behind the root gate (128 buffers to 66 gates)
     - 0
     - 1.064
     - 1.065
   * - bunch tree
     - 0.318
     - 0.318
     - 0.318
   * - output link (0.205 of it the select chain)
     - 0.294
     - 0.318
     - 0.384

The free core tree ran 15 levels deep. Seven of them were a delay chain at one spot, which balanced the free flip-flops against the gated registers, and the rest reached the synchronizers in every street. A simulation monitor of the partial-load run showed the root gate open in 88% of the core cycles: the aligner requested the clock in 88% of them (an outstanding trigger kept its time base running) and lane 0's decoder in 80% (it requested the clock for the whole fragment, also while it waited for the lane's next word).

Changes
-------

* RTL (commit da8970a): a lane decoder that waits inside a fragment for the lane's next word no longer requests the clock, and the aligner's prescaler gate takes the root clock, so outstanding triggers alone open the unit's gate in two cycles of eight. In the partial-load run the root gate is then open in 72.6% of the cycles (aligner 29.6%, decoder 58.2%); at idle in 4.0% (was 5.9%). All 11 bench runs pass.
* Flow: the registers on the free core root and the prescaler's gate are fenced into a block of 156 x 78 um beside the root gate (run r17).
* Flow: the tree builder balances only up to the gates (``-no_insertion_delay``, run r18). Balancing had put delay buffers above the gates, which ran whenever the root gate was open.
* Flow: the branches that then arrive early get delay cells, one at a time, to 0.4 ns below the mean of their set (runs r19 to r21): the free core root (5 cells) and the trigger's capture register (1 cell). r18 had failed sign-off's port skew on both (shift mode, core_clk: 1.715 ns against 1.5 ns; bunch_clk: 0.7505 ns against 0.75 ns). r20 took the clock gates' enables out of the port set, unlike sign-off, and delayed every lane register to 2.9 ns (port skew 0.906 ns); r21 counts the gates as sign-off does.
* Flow: setup repair on extracted parasitics after the detailed route, with a 0.5 ns margin (run r22). In r21 one merger path missed setup by 31 ps (``drain_occupied[245]`` to ``next_bits[13]``): its launch sits behind two gates and its capture behind one, 1.06 ns apart once routed, which the estimates before routing put 1 ns on the safe side, and the flow's nominal extraction showed +0.43 ns where sign-off's, with 12% more capacitance at the slow corner, showed -0.03 ns.

Run r19 also tried two small buffers after the select's falling tap. Its routing of the select chain was slower than r17's by 0.27 ns at the fast corner over the same wire lengths (the wires' resistance ranged from 1,146 to 1,756 ohm between runs, with 26 to 40 vias each), and the buffers then pushed the falling lag to 5.144 ns at slow (output setup -0.119 ns). They were taken out again (r20).

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Sign-off timing and layout groups
     - Idle cells over full-load cells
     - Partial core over full-load core
   * - r16
     - pass
     - 18.0% (1.679 / 9.322 mW)
     - 42.6% (5.505 / 12.937 mW)
   * - r17
     - output hold -0.033 ns (fast, falling edge)
     - 17.9% (1.643 / 9.157)
     - 41.7% (5.332 / 12.772)
   * - r18
     - port skew fails (bunch_clk 0.7505 ns, shift core_clk 1.715 ns)
     - 17.8% (1.420 core / 11.604 core full)
     - 38.4% (4.459 / 11.604)
   * - r19
     - output setup -0.119 ns (slow)
     - not measured
     - not measured
   * - r20
     - port skew fails (0.906 ns)
     - not measured
     - not measured
   * - r21
     - setup -0.031 ns (one endpoint)
     - not measured
     - not measured
   * - r22
     - pass; core_clk insertion 3.602 ns at the prescaler (project check)
     - not measured
     - not measured
   * - r23
     - slew 2.577 ns against 2.507 ns on one net
     - not measured
     - not measured
   * - r24
     - output hold -0.0018 ns (fast, falling edge)
     - 16.7% (1.383 / 8.292)
     - 38.3% (4.564 / 11.906)

Power of r17, r18 and r24 was measured on sign-off's parasitics of the same database (``make power`` after ``signoff run --only timing,layout``).

Run r22 passed every item of sign-off's timing and layout groups, but the project's clock insertion check read 3.602 ns at the aligner's prescaler, whose gate sat in the fence 1 mm from its registers and behind five delay cells. Run r23 aimed the free root 0.8 ns below the core mean instead of 0.4 (the shift mode's port skew limit is 1.5 ns), and the router's repair of design rules after routing stopped with an internal error (``LPN-0009``, tools/logs/route_repair.txt), so the hook now repairs setup alone. r23 then broke the slew limit on one 1.2 mm net of the queue read multiplexers, which extraction read 29% over the estimate that placement repair had kept 20% below the limit. Run r24 keeps 30% and fences the prescaler's registers with their gate.

Whole sign-off of r24 (``--record``, RTL da8970a, flow 8228274: 27 checks pass, among them bench, coverage, mutants (27 of 30, control 18 of 20), gatesim, equiv, rtl, crossings, electrical, clocks, ir (0.092% on VDD), drc (0 violations) and lvs (592,479 instances, 74,177 nets, 47 ports)). Failing: slack, on ``output_hold`` in func and mbist at fast (-0.0018 ns on ``out_data[5]`` and one more bit). Open: routing ``top_layer`` (the 43 pad-to-bond-pad nets). ``make checks`` on r24 with sign-off's parasitics: floorplan, utilization (51.7% at placement), reset check and scan shift (12 chains, 11,022 flip-flops) pass; clock insertion fails (core_clk 3.791 ns at ``u_merger/fill_occupied[23]``, mean 3.220 ns; bunch_clk 3.136 ns, ring_clk 2.753 ns) and the lag window fails at fast (2.394 ns on the falling edge against 2.42 ns; slow 4.516 ns against 5.01 ns).

The falling lag at fast was 2.447 ns in r16, 2.362 ns in r17, 2.66 ns (estimated without the tap buffers) in r19 and 2.394 ns in r24, over stage wires of the same lengths. It is the router's via count on the chain's wires, not the placement, that moves it, so no tap setting passes every routing; a chain routed with a fixed via count is the fix still open. The clock insertion miss comes with the tree balanced only up to the gates: registers behind two gates arrive up to 0.8 ns after those behind one.

Power of r24
------------

The fence and the narrower requests (r17, idle 17.9%) and the tree balanced up to the gates (r18 to r24, idle 16.7%) are the second and third attempts at the idle target, after the root gate of r15 and r16 (record of runs r15 and r16, section Power). ``make power`` on r24's routed database (RTL da8970a, flow 8228274) with sign-off's extracted parasitics at the slow corner gave the figures below, and all runs passed their own checks.

.. table:: Power of r24 at the slow corner, mW

   ========  =====  ========  ======  ================
   Run       Cells  Memories    Core  Memories enabled
   ========  =====  ========  ======  ================
   workload  8.292     3.614  11.906  11
   idle      1.383     0.015   1.398  0
   partial   3.556     1.008   4.564  5
   bist      6.533    14.994  21.527  11
   bist_1    8.491    26.569  35.060  6
   ========  =====  ========  ======  ================

.. list-table::
   :header-rows: 1

   * - Target
     - Result on r24
   * - idle cells at most 15% of full-load cells
     - 16.7% (1.383 over 8.292 mW): missed
   * - partial-load core at most 40% of full-load core
     - 38.3% (4.564 over 11.906 mW): met
   * - heavier workload for the IR drop
     - the self-test (21.5 mW, 35.1 mW in its first fifth, against 11.9 mW)

From r16 to r24 the clock trees fell from 3.90 to 2.93 mW at full load and from 0.78 to 0.45 mW at idle. The idle budget is 1.244 mW, and r24 is 0.14 mW over it. Of the 1.383 mW at idle, the clock trees take 0.447 mW, most of it the bunch tree, which must reach the lane receivers on the west edge, the output link on the east edge and the trigger input on the south edge. The output link takes 0.297 mW (the select chain's 13 strong buffers toggle at 40 MHz with the forwarded clock), cells without a unit name 0.184 mW, the lane receivers 0.136 mW and the lane FIFOs' write sides 0.093 mW. These run in the bunch domain, which has no root gate, because the lanes, the bunch counter and the link run in every bunch cycle at idle.

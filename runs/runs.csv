run,date,commit,stage reached,WNS,TNS,hold,overflow,DRC count,area,note
r0,2026-12-23,7f14f44 + work tree,placement,,,,,,,scratch netlist of 29117 cells before the RTL landed; region boxes act as fences in the placer (HPWL 13.2 m against 2.2 m without them)
r1,2026-12-23,7f14f44 + work tree,global route,0.610,0.000,-0.272,4,,1.173,first run on the RTL; buffer removal took out the four select delay cells and the lag at the fast corner fell to -0.16 ns
r2,2026-12-23,7f14f44 + work tree,placement,0.597,0.000,-0.277,,,1.173,cells placed by hand in the RTL kept; lag 1.38 ns at the fast corner and 5.05 ns at the slow one
r3,2026-12-23,7f14f44 + work tree,global route,0.130,0.000,-0.278,21,,1.174,unit regions as seeds of the first placement at density 0.62
r4,2026-12-23,7f14f44 + work tree,global route,0.526,0.000,-0.277,7,,1.170,density 0.50; at global route core_clk 0.366 ns
r5,2026-12-23,a05c65b,placement,0.866,0.000,-0.277,,,1.163,7 crossing exceptions lost at the scan swap are read again; placement checks and equivalence pass
r6,2026-12-23,a05c65b + work tree,global route,-0.052,-0.184,-0.282,3,,1.163,output stage fenced beside its pads; core 2056.32 um at 53.0%; at global route core_clk -0.596 ns and TNS -3.734 ns
r7,2026-12-23,ccbde86 + work tree,global route,1.201,0.000,-0.283,2,,1.159,placement density 0.58; core_clk 1.202 ns at global route; slow-corner lag estimate 5.86 ns
r8,2026-12-23,ab3ece7,global route,1.197,0.000,-0.283,1,,1.184,RTL of 35e58d6 with lane_first_set.sv added to the file list (design.json lacks it); core_clk 1.198 ns at global route; lag 1.67 ns fast (fails) and 5.34 ns slow
r9,2026-12-23,ac9aeb9,sign-off timing and layout,-0.502,-14.780,-1.700,1,0,1.238,first routed layout; select delay of eight sg13g2_inv_16 gives 0.92 ns of lag at the fast corner with sign-off extraction; shift and capture miss on rst_n; 43 pad nets on TopMetal2
r10,2026-12-23,1ba0515,sign-off timing and layout,-1.596,-18.520,0.066,1,0,1.241,sixteen sg13g2_buf_16 stages; output setup at the slow corner takes the bunch_clk pad's slower fall and misses by 1.60 ns
r11,2026-12-23,3a23e5e + offset 980,sign-off timing and layout,-0.043,-0.206,0.014,1,0,1.238,twelve stages; output setup misses by 0.043 ns on the northern bits; two pins over the slew limit
r12,2026-12-23,46ecf0e,sign-off,0.057,0.000,-0.030,1,0,1.236,last stage beside out_clk's and 20% slew margin; output hold misses by 0.030 ns at the fast corner; all other slack met in every mode and corner
r13,2026-12-23,e6b3132,sign-off timing and layout,0.159,0.000,-0.102,1,0,1.25,RTL as committed at e6b3132 with the units' new clock gates; output hold misses by 0.102 ns at the fast corner with 1050 um
r14,2026-12-23,3b64d41,sign-off timing and layout,-0.041,-0.041,-0.013,1,0,1.251,offset 1095 um; output setup misses by 0.041 ns (out_data[10]) and output hold by 0.013 ns (10 bits); the final layout
r14s,2026-12-23,3b64d41,whole sign-off,-0.041,-0.041,-0.013,1,8,1.251,whole sign-off of r14: gatesim rtl equiv structure ir (0.10% at the self-test) power pass; crossings pass once listed (separate run); open: two output budgets and 8 fill density rules and top_layer at the pads
r15t,2026-12-23,1764a6e,sign-off timing,0.350,0.000,0.051,0,,,output select with a falling-edge tap in a separate build on the RTL before the root gate; output setup +0.350 ns and hold +0.132 ns; lag window 2.534 ns (fast) and 4.708 ns (slow) on the falling edge
r15,2026-12-23,deb4837,whole sign-off,0.417,0.000,0.051,0,8,1.249,RTL with the core root gate; crossings fail on the lane receiver's idle register until listed; core_clk insertion 4.195 ns; idle 17.6% and partial 44.3% of full load; LVS pass; record written
r16t,2026-12-23,45f5cd9,sign-off timing,,0.000,,0,,,root gate beside the core clock pad; every slack item passes; core_clk insertion 3.305 ns; lag window 2.447 ns (fast) and 4.592 ns (slow) on the falling edge
r16,2026-12-23,0ebd266,whole sign-off,0.420,0.000,0.049,0,0,1.247,root gate beside the core clock pad and the own fill; every check passes but routing top_layer at the pads; DRC clean (the density row goes); LVS pass; core_clk insertion 3.305 ns; idle 18.0% and partial 42.6% of full load
r17,2026-12-23,da8970a + work tree,sign-off timing,0.602,0.000,-0.033,0,,1.253,free core root fenced beside the root gate and narrower clock requests; output hold -0.033 ns at fast (falling lag 2.362 ns); idle 17.9% and partial 41.7%
r18,2026-12-23,da8970a + work tree,sign-off timing,0.216,0.000,0.054,0,,1.249,tree balanced up to the gates; clock trees at full load 3.90 to 2.72 mW; port skew fails (bunch_clk 0.7505 ns; shift core_clk 1.715 ns); idle 17.8% and partial 38.4%
r19,2026-12-23,da8970a + work tree,sign-off timing,-0.119,,0.072,0,,1.261,early branches delayed; two buffers after the select tap with a slow chain route: output setup -0.119 ns at slow (falling lag 5.144 ns)
r20,2026-12-23,da8970a + work tree,sign-off timing,0.362,0.000,0.054,0,,1.263,tap buffers out again; port set without the clock gates' enables: port skew 0.906 ns
r21,2026-12-23,da8970a + work tree,sign-off timing,-0.031,-0.031,0.040,0,,1.263,port set as sign-off counts it; one merger setup path -0.031 ns that every estimate put 1 ns on the safe side
r22,2026-12-23,8ed1312,sign-off timing,0.097,0.000,0.040,0,,1.263,setup repair on extracted parasitics after routing; every slack item passes; core_clk insertion 3.602 ns at the aligner's prescaler (project check fails)
r23,2026-12-23,74f5fed + work tree,sign-off timing,0.335,0.000,0.037,0,,1.255,free root 0.8 ns below the core mean; routed repair of design rules stopped with an internal error and was left out; slew 2.577 ns against 2.507 ns on one 1.2 mm net
r24,2026-12-23,8228274,whole sign-off,0.522,0.000,-0.002,0,0,1.259,prescaler registers fenced; slew margin 30%; 27 checks pass; output hold -0.0018 ns at fast; DRC clean; LVS pass; IR 0.092%; core_clk insertion 3.791 ns and lag 2.394 ns at fast missed; idle 16.7% (missed) and partial 38.3% (met) of full load
r25,2026-12-23,4b5dcf7 + work tree,sign-off timing,0.690,0.000,-0.256,0,,1.260,select delay on Metal4 and Metal5: 8 to 18 vias a wire against 16 to 32; falling lag 2.126 ns at fast
r26,2026-12-23,4b5dcf7 + work tree,sign-off timing,0.095,0.000,0.052,0,,1.256,15 select stages with the falling tap at the twelfth; output hold met; lag 2.580 ns at fast and 4.949 ns at slow
r27,2026-12-23,4b5dcf7 + work tree,sign-off timing,0.344,0.000,0.041,0,,1.255,select offset 1035 um: lag 2.439 and 4.716 ns; capacitance 358.7 fF against 300 fF on two queue read nets
r28,2026-12-23,4b5dcf7 + work tree,sign-off timing,0.627,0.000,-0.055,0,,1.264,gates behind unit gates on their own buffers (select delay as in r24): core_clk insertion 3.503 ns
r29,2026-12-23,4b5dcf7 + work tree,sign-off timing,0.089,0.000,0.059,0,,1.261,r26 to r28 together with clock gates moved to the middle of their loads: root tree one level deeper; core_clk insertion 3.551 ns
r30,2026-12-23,4b5dcf7 + work tree,sign-off timing,0.377,0.000,0.015,0,,1.255,gate move dropped; late unit gates on earlier nets of the root tree: core_clk insertion 3.321 ns; lag 2.411 ns at fast (offset 1050 um)
r31,2026-12-23,3b87e18,whole sign-off,0.165,0.000,0.079,0,0,1.252,select delay of 15 stages on Metal4 and Metal5 at 1070 um; gates behind unit gates on own buffers; SIGNOFF OPEN (top_layer only); lag 2.543 and 4.877 ns; core_clk insertion 3.362 ns; idle 17.3% (missed) and partial 38.7% (met)
r32,2026-12-24,129ff81,sign-off timing,-0.100,,0.050,0,,1.253,select delay gated between frames and idle symbol with equal halves; the gate's delay adds 0.26 ns of falling lag at slow: output setup -0.100 ns; lag 2.657 and 5.138 ns
r33,2026-12-24,f88ec90,sign-off timing,0.162,0.000,0.063,0,,1.248,falling tap at the eleventh stage: every timing item passes; lag 2.509 and 4.877 ns; idle 14.0% (met) and partial 36.6% (met) of full load; pads 5.1 mW at idle
r34,2026-12-24,5e47dee,whole sign-off,0.183,0.000,0.059,0,0,1.248,supplies connected to the gate clock buffers; 28 checks pass; exceptions failed once only because the constraints file changed during the run (passed alone on the same layout); record failed on the figures changed since r31
r35,2026-12-24,e3e5934,release rebuild,0.183,0.000,0.059,0,0,1.248,"clean rebuild by make signoff: SIGNOFF PASS; VERDICT FAIL on floorplan and utilization, whose placed DEF make gds does not write"
r36,2026-12-24,7193a38,release rebuild,0.183,0.000,0.059,0,0,1.248,release 1.0: clean rebuild by make signoff --record in 51 min: SIGNOFF PASS and VERDICT PASS; idle 14.0% and partial 36.6% of full load; IR 0.296% at the self-test's heaviest fifth
r37,2026-12-24,17e5f77 to 1771a02,functional change (ECO) on r36,0.184,0.000,0.059,0,0,1.248,observation register of the select gate's enable on release 1.0's database: beside the gate it broke fanout (9 of 8) and clock slew (177 ps); beside the enable's driver every sign-off check passes (record aside); 1 cell added and 7 nets rerouted; the change's equivalence step gives no answer in three attempts
r38,2026-12-24,f9ab86a,equivalence of the functional change,,,,,,,the routed netlist gave no answer against the changed RTL in a fourth attempt (754 s of 900) and so did release 1.0's routed netlist (690 s); two proofs through the changed RTL's synthesis pass in 13 s and 6 s; a stuck-low select gate enable fails the second
r39,2026-12-24,f9ab86a,release rebuild,0.184,0.000,0.059,0,0,1.248,release 1.1: clean rebuild by make signoff --record in 59 min: SIGNOFF PASS (frozen included) and VERDICT PASS with scan capture and equivalence; 1 cell added and 7 nets rerouted on release 1.0's layout; idle 14.0% and partial 36.6% of full load
r40,2026-12-24,e79cc65,extra DRC on release 1.1's GDS,,,,,0,,make eco-drc-extra: all six parts of the kit's extra rules (272 rules) ended with no marker in 17904 s; the n-well part alone took 17439 s; GDS equal to r39's by strmcmp
r41,2026-12-24,0b1e6e6 + work tree,sign-off of the speed grade,0.172,0.000,0.044,0,,,release 2.0's first layout at 7.407 ns: placement missed only the frame buffer's read (-0.044 ns); memory clock leads closed it; sign-off slack and electrical pass; whole sign-off failed on a buffer and net of one name (macro_clock0)
r42,2026-12-24,0b1e6e6 + work tree,speed grade layout with spare cells,,,,0,,,105 spare groups (1.48% of cell area; farthest cell 132.6 um) pass their check; scan capture failed: the floorplan's dead-logic removal took out release 1.1's observation register
r43,2026-12-24,fdd24b5 + work tree,whole sign-off of the speed grade,0.340,0.000,0.032,0,0,1.277,SIGNOFF FAIL on record alone (29 pass: DRC and LVS among them); every project script passes but the memory lead (merge bank 0 0.031 ns of 0.10 ns); idle 14.4% and partial 36.8% of full load
r44,2026-12-24,fdd24b5 + work tree,sign-off timing of the speed grade (4 and 8 threads alike),0.285,0.000,0.048,0,,,merge banks' lead aim 0.35 ns: every memory lead passes (least 0.156 ns on merge bank 0)
r45,2026-12-24,faa1132,release rebuild,0.285,0.000,0.048,0,0,1.273,release 2.0: clean rebuild by make signoff --record in 60 min: SIGNOFF PASS and VERDICT PASS (15 results); --release SIGNOFF PASS (29); memory leads 0.156 ns or more; idle 14.4% and partial 36.8% of full load; IR 0.328%
r46,2026-12-25,faa1132,release 1.1 kept,0.184,0.000,0.059,0,0,1.248,"make signoff-1.1 at release 2.0's commit in a fresh clone: SIGNOFF PASS gravina_pda_eco (frozen 20 of 20, record 21 of 21) and VERDICT PASS (13 results); figures equal r39's"
r47,2026-12-25,511d0ee + 26103d1,release 2.1 change and sign-off in the working copy,0.285,0.000,0.048,0,0,1.274,"metal revision 1 on release 2.0's database: 1 spare mux2 taken, 6 nets routed again, 0 cells added/moved; sign-off 30 pass (record alone fails before the release run); every project check passes; shift setup 0.809 -> 0.806 ns"
r48,2026-12-25,f0a2389 / 22635e5 / 3821ebe,release 2.1 rebuild (three starts),,,,,,,fresh clone: the layout target wrote no 2.1 sources (VERDICT FAIL 10 of 18); a start stopped by hand for review case N4; no 2.1 synthesis (SIGNOFF FAIL on size / equiv / gatesim alone: 26 pass)
r49,2026-12-25,a34c587,release rebuild,0.285,0.000,0.048,0,0,1.274,release 2.1: clean rebuild by make signoff --record in 65 min: SIGNOFF PASS (29; frozen 21 of 21; goals 0 cells added/removed/moved/resized and 6 nets rerouted) and VERDICT PASS (18 results); DEF and GDS identical to r47's; idle 14.4% and partial 36.8%; IR 0.328%
r50,2026-12-25,a34c587,release 2.0 kept,0.285,0.000,0.048,0,0,1.273,make signoff-2.0 at release 2.1's commit in a fresh clone: SIGNOFF PASS gravina_pda_135 (29; record 21 of 21) and VERDICT PASS (15 results); DEF/GDS/ODB/SDC hashes equal r45's; idle 14.4% and partial 36.8%
r51,2026-12-25,48e1cc5,extra DRC on release 2.1's GDS,,,,,0,,make LAYOUT=rev1 rev1-drc-extra on the GDS of r49 (same hash): all six parts of the kit's extra rules ended with no marker in 16913 s; the n-well part alone took 16527 s
r52,2026-12-25,3fb3dd9 + work tree,whole sign-off of release 2.2's first layout,0.336,0.000,0.068,0,0,,SIGNOFF FAIL on electrical (clock inverter fanout 10 of 8) and record; clock insertion 3.538 ns at the self-test sequencer and queue 0 bank 1's memory lead 0.078 ns failed; every other check passed
r53,2026-12-25,3fb3dd9 + work tree,sign-off timing and electrical,0.347,0.000,0.080,0,,,unit gates held under the fanout limit and queue banks' lead aim 0.35 ns: electrical and memory leads pass (0.221 ns or more); clock insertion 3.582 ns
r54,2026-12-25,3fb3dd9 + work tree,sign-off timing and electrical,0.008,0.000,0.035,0,,,insertion aim 2.1 ns for every unit gate: core_clk insertion 4.245 ns and mean 3.605 ns; dropped
r55,2026-12-25,3fb3dd9 + work tree,sign-off timing and electrical,0.347,0.000,0.080,0,,,r53's settings again (same figures); the sequencer's registers extract 0.22 ns later than placement estimates
r56,2026-12-25,c123109,sign-off timing and electrical,0.263,0.000,0.069,0,,,each unit gate measured at its turn and every net up to the root tried; the sequencer's aim 0.3 ns lower: insertion 3.475 ns; every memory lead 0.191 ns or more; electrical 37 of 37
r57,2026-12-25,6550683,release rebuild,0.263,0.000,0.069,0,0,1.272,release 2.2: clean rebuild by make signoff --record in 44 min: SIGNOFF PASS (28; --release 29 with record 21 of 21) and VERDICT OPEN (15 of 16; the trigger latency check pending: 14 us holds and 16 us does not); insertion 3.475 ns; memory leads 0.191 ns or more; idle 13.7% and partial 37.3% of full load; IR 0.326%
r58,2026-12-26,c711b8a,release rebuild,-0.132,-0.296,0.039,0,0,1.268,core ring's lines 5 um apart (TM2.bR clean by the project check; 2 markers with 4 um): SIGNOFF FAIL on a lane decoder path that the routed repair never reached; queue bank 0's memory lead -0.067 ns and merge bank 1's 0.073 ns after their read gates moved; VERDICT FAIL
r59,2026-12-26,c711b8a + work tree,detailed route,,,,0,,,routed repair with speed priced at 10% of area per 1% of period: round undone for too little gain; layout as r58
r60,2026-12-26,c711b8a + work tree,detailed route,,,,0,,,and a round kept for any gain: undone again; layout as r58
r61,2026-12-26,c711b8a + work tree,sign-off timing and electrical,-0.034,-0.034,0.039,0,,,and the repair goes on with the ends in reach: one cell resized; the miss moves to the core root gate's enable
r62,2026-12-26,c711b8a + work tree,detailed route,,,,0,,,r61 with a routed margin of 0.6 ns and of 0.7 ns: rounds undone; dropped
r63,2026-12-26,c711b8a + work tree,sign-off timing and electrical,0.309,0.000,0.033,0,,,r61 and the memory leads set after the unit gates move: leads 0.295 ns or more but core_clk insertion 3.538 ns; dropped
r64,2026-12-26,c711b8a + work tree,sign-off timing and electrical,0.204,0.000,0.064,0,,,r61 and the memory leads set before the unit gates move and topped up after: insertion 3.380 ns; leads 0.248 ns or more; falling lag 2.490 ns at fast; electrical 37 of 37
r65,2026-12-26,2c6d3cd,release rebuild,0.204,0.000,0.064,0,0,1.265,release 2.2 with the core ring 5 um apart: clean rebuild by make signoff --record in 51 min: SIGNOFF PASS (28) and VERDICT OPEN (16 of 17; the trigger latency check pending); TM2.bR clean by the project check; insertion 3.380 ns; memory leads 0.248 ns or more; falling lag 2.490 ns; idle 14.1% and partial 37.0% of full load; IR 0.339%

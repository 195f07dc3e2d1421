# design
# the speed grade: the base part's flow settings with the core clock at
# 7.407 ns, which the constraints read from CORE_PERIOD
include $(FLOW_REPO)/flow/config.mk
export CORE_PERIOD = 7.407

# synthesis

# floorplan
# release 1.1's observation register, which drives only its scan output
export PRE_FLOORPLAN_TCL = $(FLOW_REPO)/grade135/keep.tcl
export POST_FLOORPLAN_TCL = $(FLOW_REPO)/grade135/scan_swap.tcl
export KEEP_REGISTERS = u_core/u_out_link/select_enable_observed*

# placement
# spare cells for metal-only changes, after the global placement that
# follows scan stitching; the stock flow drops its tie cell settings from the
# environment at this stage, so the hook takes copies
export POST_GLOBAL_PLACE_TCL = $(FLOW_REPO)/grade135/spares.tcl
export SPARE_PREFIX = spare
export SPARE_CELLS = nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 inv0 sg13g2_inv_1 inv1 sg13g2_inv_1 \
  buf sg13g2_buf_1 mux2 sg13g2_mux2_1 a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1 flop sg13g2_sdfrbp_1
export SPARE_TIE_LOW = $(TIELO_CELL_AND_PORT)
export SPARE_TIE_HIGH = $(TIEHI_CELL_AND_PORT)
export SPARE_TIE_FANOUT = 8
export SPARE_PITCH = 230
export SPARE_REACH = 135
export SPARE_ROWS = 2
export SPARE_CLEARANCE = 10

# clock tree
# Each memory's clock leads its read registers by this much at the slow
# corner, late against late, before the tree's on-chip variation takes its
# part (about 0.1 ns, and 0.21 ns on merge bank 0 in run r43); the frame
# buffer's read is the slowest. The merge banks read in 5.5 ns and need no
# lead, so they take the least that the specification asks, which their input
# paths pay for. A queue bank's lead fell from 0.345 ns at placement to 0.078 ns
# at sign-off in run r52, so the queue banks take the merge banks' aim. The
# leads are set again after the unit gates move up the tree, since a read gate
# that moved took queue bank 0's lead from 0.408 ns at placement to -0.067 ns
# at sign-off in run r58.
export POST_CTS_TCL = $(FLOW_REPO)/grade135/cts_repair.tcl
export CTS_TREE_EDITS_TCL = $(FLOW_REPO)/grade135/macro_lead.tcl
export MACRO_CLOCK_BUFFER = sg13g2_buf_8
export MACRO_LEAD_AIMS = RM_IHPSG13_1P_512x32_c2_bm_bist 0.35 RM_IHPSG13_1P_256x64_c2_bm_bist 0.35 \
  RM_IHPSG13_2P_512x32_c2_bm_bist 0.40
export MACRO_LEAD_FANOUT_LIMIT = 8
# The self-test sequencer's registers sit beside the eleven memories, 0.9 ns
# down a subtree of long nets, whose extraction put them 0.22 ns later than
# placement did (3.582 ns against the limit of 3.5 ns in run r55).
export INSERTION_AIM_EXTRA = u_core/u_mbist/u_gate/u_icg 0.3

# global route

# detailed route

# finishing

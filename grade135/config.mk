# design
# the speed grade: the base part's flow settings with the core clock at
# 7.407 ns, which the constraints read from CORE_PERIOD
include $(FLOW_REPO)/flow/config.mk
export CORE_PERIOD = 7.407

# synthesis

# floorplan

# placement

# clock tree
# Each memory's clock leads its read registers by this much at the slow
# corner, late against late, before the tree's on-chip variation takes its
# part (about 0.1 ns); the frame buffer's read is the slowest.
export POST_CTS_TCL = $(FLOW_REPO)/grade135/cts_repair.tcl
export MACRO_CLOCK_BUFFER = sg13g2_buf_8
export MACRO_LEAD_AIMS = RM_IHPSG13_1P_512x32_c2_bm_bist 0.25 RM_IHPSG13_1P_256x64_c2_bm_bist 0.25 \
  RM_IHPSG13_2P_512x32_c2_bm_bist 0.40
export MACRO_LEAD_FANOUT_LIMIT = 8

# global route

# detailed route

# finishing

# design
export DESIGN_NAME = gravina_pda
export PLATFORM = ihp-sg13g2
export DESIGN_HOME = $(FLOW_REPO)/flow

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

export CORNERS = slow fast
export NUM_CORES = 8
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# the core clock's root gate, placed beside its pad and fed from it
export CORE_ROOT_GATE = u_core/u_core_root_gate/u_icg
export CORE_CLOCK_PAD = u_pad_core_clk
# the free core root's registers fill this share of their fence, which is
# this many times as wide as it is tall
export FREE_ROOT_DENSITY = 0.5
export FREE_ROOT_ASPECT = 2

# synthesis
# flow.mk synthesizes and hands over the netlist and the SDC
export SYNTH_NETLIST_FILES = $(FLOW_NETLIST)
export SDC_FILE = $(FLOW_SDC)
export CONSTRAINTS_SDC = $(FLOW_SDC)
export DONT_USE_CELLS += sg13g2_IOPad*

# floorplan
# die, core, pad places, macro places and unit regions from floorplan.py;
# the core side is derived while it is empty, and fixed at RTL freeze
export FLOORPLAN_CORE =
include $(FLOW_FLOORPLAN)/floorplan.mk
export FLOORPLAN_TCL_VARS = $(FLOW_FLOORPLAN)/floorplan.tcl
export MAKE_TRACKS = $(FLOW_REPO)/flow/tracks.tcl
export FASTROUTE_TCL = $(FLOW_REPO)/flow/layers.tcl

export FOOTPRINT_TCL = $(FLOW_REPO)/flow/pad.tcl
export DONT_BUFFER_PORTS = 1

export MACRO_PLACEMENT_TCL = $(FLOW_REPO)/flow/macros.tcl
export MACRO_HALO = 4
export MACRO_PLACE_HALO = 8 8
export OUTPUT_STAGE_WIDTH = 24
export OUTPUT_STAGE = \
  u_pad_out_data0 u_core/u_out_link/u_ddr_0/* u_pad_out_data1 u_core/u_out_link/u_ddr_1/* \
  u_pad_out_data2 u_core/u_out_link/u_ddr_2/* u_pad_out_data3 u_core/u_out_link/u_ddr_3/* \
  u_pad_out_data4 u_core/u_out_link/u_ddr_4/* u_pad_out_data5 u_core/u_out_link/u_ddr_5/* \
  u_pad_out_data6 u_core/u_out_link/u_ddr_6/* u_pad_out_data7 u_core/u_out_link/u_ddr_7/* \
  u_pad_out_data8 u_core/u_out_link/u_ddr_8/* u_pad_out_data9 u_core/u_out_link/u_ddr_9/* \
  u_pad_out_data10 u_core/u_out_link/u_ddr_10/* u_pad_out_data11 u_core/u_out_link/u_ddr_11/* \
  u_pad_out_clk {u_core/u_out_link/u_clk_ddr/*}
export SELECT_DELAY_PAD = u_pad_out_clk
export SELECT_DELAY = u_core/u_out_link/u_select_delay/*
export SELECT_DELAY_OFFSET = 1070
export SELECT_DRIVER = sg13g2_buf_8

export PRE_PDN_TCL = $(FLOW_REPO)/flow/keepout.tcl
export PDN_TCL = $(FLOW_REPO)/flow/pdn.tcl

# buffer removal and repair leave the cells that the RTL places by hand
export PRE_FLOORPLAN_TCL = $(FLOW_REPO)/flow/keep.tcl
export KEEP_MASTERS = sg13g2_slgcp* sg13g2_mux2* sg13g2_dlygate* sg13g2_buf_16 sg13g2_and2_1
export REMOVE_ABC_BUFFERS = 1
export TIE_SEPARATION = 5

export POST_FLOORPLAN_TCL = $(FLOW_REPO)/flow/scan_swap.tcl
export SCAN_TWINS = sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 \
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
export SCAN_ENABLE_PAD = u_pad_scan_en

# placement
# unit regions seed the first placement, which the later ones start from
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_REPO)/flow/guides.tcl
export GUIDE_SEED = 7
export REGION_UNITS = \
  lane0 {u_core/g_lane?0?.*} lane1 {u_core/g_lane?1?.*} \
  lane2 {u_core/g_lane?2?.*} lane3 {u_core/g_lane?3?.*} \
  merger {u_core/u_merger/*} aligner {u_core/u_aligner/* u_core/u_trigger_unit/*} \
  encoder {u_core/u_frame_encoder/* u_core/u_out_buffer_ctrl/*} \
  out_link {u_core/u_out_link/*} \
  north {u_core/u_ring_ctrl/* u_core/u_mbist/* u_core/u_reset_ctrl/*}

export SCAN_CHAINS = 9 core_clk 2 bunch_clk 1 ring_clk
export SCAN_FIRST_STAGES = */meta*
export SCAN_OUTPUT_MUX = *u_test_mux
export SCAN_REPORT = $(FLOW_REPORTS)/scan_chains.rpt

export POST_DETAIL_PLACE_TCL = $(FLOW_REPO)/flow/unit_report.tcl
export UNIT_REPORT = $(FLOW_REPORTS)/units_placed.rpt

export PLACE_DENSITY = 0.58
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export GLOBAL_PLACEMENT_ARGS = -random_seed 7 -skip_initial_place
export SKIP_LAST_GASP = 1
export TNS_END_PERCENT = 20

# repair keeps 30% from the slew limit; extraction read one 1.2 mm net 29%
# over its estimate in run r23
export SLEW_MARGIN = 30
# and from the capacitance limit, which two queue read registers' nets broke
# by up to 20% after extraction in run r27
export CAP_MARGIN = 30

# clock tree
# the Liberty fanout limit of 8 binds the tree's leaves and the root's buffers
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 100
export CTS_BUF_DISTANCE = 500
# Balancing the gates' subtrees against each other put delay buffers above
# the gates, which run while the gated units idle. The tree balances up to the
# gates alone, and the skew behind them goes to hold repair.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -no_insertion_delay
# early branches are delayed to this far below the mean of their registers,
# one cell at a time; the free core root's registers are port registers in
# shift mode only, where the limit is twice that of the bunch ports, and the
# prescaler's gate among them must keep its tree under the insertion limit
export PORT_SKEW_AIM = 0.4
export FREE_ROOT_LEAD = 0.8
export CLOCK_DELAY_CELL = sg13g2_dlygate4sd2_1
export CLOCK_DELAY_LIMIT = 12
export CAPTURE_PORTS = lane0_data* lane1_data* lane2_data* lane3_data* trigger
# gates behind a unit gate take its output through buffers of their own, and
# units still late move up the tree; the aim is on the rising edge at
# placement, 0.9 ns below the limit, since the clock pad's output falls 0.8 ns
# after it rises at the slow corner
export CLOCK_GATE_CELL = sg13g2_slgcp_1
export GATE_CLOCK_BUFFER = sg13g2_buf_16
export GATE_CLOCK_FANOUT = 6
export INSERTION_AIM = 2.6
# a unit gate moves only onto a net below the Liberty fanout limit
export CLOCK_FANOUT_LIMIT = 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_REPO)/flow/cts_repair.tcl
export CTS_CONSTRAINTS = $(FLOW_REPO)/constraints/gravina_pda.sdc
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.1
export CLOCK_SELECT = u_core/u_out_link/u_clk_ddr/u_mux
export CLOCK_PAD = u_pad_bunch_clk
export OUTPUT_CLOCK_DRIVER = sg13g2_buf_16
export SELECT_DELAY_INPUT = u_core/u_out_link/u_select_gate/u_icg
export SELECT_DELAY_INPUT_PIN = CLK

# global route
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_REPO)/tools/select_routing.tcl
# Above the cells' pin access the select delay's wires take 8 to 18 vias
# each, against 16 to 32 on Metal2 and Metal3, and sign-off's extraction
# counts 20 ohm a via.
export SELECT_DELAY_LAYERS = Metal4-Metal5
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose

# detailed route
export OR_SEED = 7
export DETAILED_ROUTE_END_ITERATION = 30
# Setup repair on extracted parasitics. The flow extracts nominal
# capacitance, which sign-off takes 12% higher at the slow corner; on the
# merger's drain paths that cost 0.46 ns (run r21), hence the margin.
export POST_DETAIL_ROUTE_TCL = $(FLOW_REPO)/tools/routed_repair.tcl
export ROUTED_REPAIR_RULES = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
export ROUTED_SETUP_MARGIN = 0.5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# decap cells break Metal1 spacing (M1.b) beside some cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

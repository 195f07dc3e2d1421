# the speed grade's layout, project checks, power and views, with LAYOUT=135:
# its own sources, flow configuration, hooks and build folder. Release 2.1
# (LAYOUT=rev1) takes the same flow settings, since its start is this layout.

ifneq ($(filter 135 rev1,$(LAYOUT)),)

FLOW_NAME := $(GRADE_NAME)
FLOW_CONFIG := grade135/config.mk
FLOW_SOURCES = $(GRADE_DESIGN)
RTL_FILES = $(GRADE_RTL_FILES)
export CORE_PERIOD := $(GRADE_PERIOD)
FLOW_HOOKS_floorplan = grade135/keep.tcl grade135/scan_swap.tcl
FLOW_HOOKS_place = grade135/spares.tcl
FLOW_HOOKS_cts = grade135/cts_repair.tcl grade135/macro_lead.tcl

# checks, simulation and power on the grade's layout and sources
CHECK_CONFIG := $(FLOW_CONFIG)
CHECK_SIGNOFF_DIR := $(BUILD)/signoff/$(GRADE_NAME)
SIM_DESIGN = $(GRADE_DESIGN)
BENCH_DESIGN = $(GRADE_DESIGN)
POWER_DESIGN = $(GRADE_DESIGN)
SCAN_SHIFT_RESULTS = $(GRADE_BUILD)/flow/results
SCAN_SHIFT_REPORT = $(GRADE_BUILD)/flow/reports/scan_chains.rpt
SCAN_CAPTURE_NETLIST = $(GRADE_BUILD)/flow/results/6_final.v
SCAN_CAPTURE_REPORT = $(GRADE_BUILD)/flow/reports/scan_chains.rpt
SCAN_CAPTURE_DESIGN = $(GRADE_DESIGN)
POWER_RESULTS = $(GRADE_BUILD)/flow/results
POWER_SPEF = $(CHECK_SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef
EQ_DIR = $(shell mkdir -p $(GRADE_BUILD) && cd $(GRADE_BUILD) && pwd -P)/eqcheck/place

endif


# release 2.1: the metal-only change on release 2.0's final database, its
# synthesis for the equivalence proofs, its GDS, and the project checks, power
# and views on its layout with LAYOUT=rev1. With LAYOUT=rev1 the flow's own
# stages are release 2.0's (grade135/layout.mk), which give the start.

REV1_WORK := $(REV1_BUILD)/flow
REV1_RESULTS := $(REV1_WORK)/results
REV1_REPORTS := $(REV1_WORK)/reports
REV1_DB := $(REV1_RESULTS)/6_1_fill.odb
REV1_FINAL_DEF := $(REV1_RESULTS)/6_final.def
REV1_PLACED_DEF := $(REV1_RESULTS)/eco_place.def
REV1_GDS_DIR := $(REV1_BUILD)/gds
REV1_GDS := $(REV1_GDS_DIR)/$(TOP).gds
REV1_SYNTH_DIR := $(REV1_BUILD)/synth
REV1_SYNTH_NETLIST := $(REV1_SYNTH_DIR)/$(TOP).v
REV1_SIGNOFF_CONFIG := signoff/$(REV1_NAME).toml
REV1_SIGNOFF_DIR := $(BUILD)/signoff/$(REV1_NAME)
REV1_SLOW_SPEF := $(REV1_SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef
REV1_FAST_SPEF := $(REV1_SIGNOFF_DIR)/parasitics/fast_1p32V_m40C.spef
REV1_START_RESULTS := $(GRADE_BUILD)/flow/results
REV1_START_GDS := $(GRADE_BUILD)/gds/$(TOP).gds

# the change: the register whose next state the spare multiplexer takes over,
# the register whose load term it copies, their shift inputs and the select pad
REV1_TARGET := u_core/u_ring_ctrl/shift\[21\]*
REV1_TARGET_DATA := u_core/u_ring_ctrl/shift\[20\]*
REV1_MODEL := u_core/u_ring_ctrl/shift\[24\]*
REV1_MODEL_DATA := u_core/u_ring_ctrl/shift\[23\]*
REV1_SELECT_PAD := u_pad_ring_sel
REV1_SPARE := spare_*_mux2
REV1_REPEATERS := ^sg13g2_(buf|dlygate)
REV1_BUFFERS := ^sg13g2_buf
rev1_library_value = $(shell awk '/default_$(1)/ {gsub(/;/, ""); print $$3; exit}' $(firstword $(SLOW_LIBS)))

.PHONY: rev1 rev1-synth rev1-layout rev1-edit-timing rev1-gds rev1-drc-extra rev1-route-picture \
  rev1-equivalence rev1-equivalence-synth rev1-equivalence-layout

rev1_only = @[ "$(LAYOUT)" = rev1 ] || { echo "FAIL $@: give LAYOUT=rev1"; exit 1; }

# synthesis of 2.1's sources, with the grade's script and settings
$(REV1_STAMPS)/synth.sha: $(REV1_DESIGN) FORCE
	@mkdir -p $(REV1_STAMPS)
	@{ cat $(REV1_RTL_FILES) $(FLOW_SDC) tools/synth.tcl tools/tools.mk; echo $(SYNTH_PARAMETERS) $(SLOW_LIBS) \
	  $(FAST_LIBS) $(SRAM_SLOW_LIBS) $(GRADE_PERIOD); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "release 2.1 synthesis: inputs changed"; fi

$(REV1_SYNTH_NETLIST): $(REV1_STAMPS)/synth.sha
	@mkdir -p $(REV1_SYNTH_DIR)
	CORE_PERIOD=$(GRADE_PERIOD) $(call synth_run,$(REV1_SYNTH_DIR),$(TOP),$(SYNTH_PARAMETERS)) > $(REV1_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(REV1_SYNTH_DIR)/synth.log; exit 1; }

$(REV1_SYNTH_NETLIST): RTL_FILES = $(REV1_RTL_FILES)

rev1-synth: $(REV1_SYNTH_NETLIST)

ifeq ($(LAYOUT),rev1)

rev1: rev1-gds $(REV1_PLACED_DEF) $(REV1_DESIGN) $(REV1_SYNTH_NETLIST)

REV1_SCRIPTS := rev1/metal_eco.tcl flow/load_layout.tcl flow/layers.tcl
REV1_ECO_ENV = $(LAYOUT_ENV) FLOW_REPO=$(FLOW_REPO) FLOW_DB=$(REV1_START_RESULTS)/6_final.odb \
  ECO_SDC=$(REV1_START_RESULTS)/6_final.sdc ECO_MAX_FANOUT=$(call rev1_library_value,max_fanout) \
  ECO_MAX_SLEW=$(call rev1_library_value,max_transition) ECO_MAX_CAPACITANCE=$(call rev1_library_value,max_capacitance) \
  ECO_TARGET='$(REV1_TARGET)' ECO_TARGET_DATA='$(REV1_TARGET_DATA)' ECO_MODEL='$(REV1_MODEL)' \
  ECO_MODEL_DATA='$(REV1_MODEL_DATA)' ECO_SELECT_PAD=$(REV1_SELECT_PAD) ECO_SPARE='$(REV1_SPARE)' \
  ECO_REPEATERS='$(REV1_REPEATERS)' ECO_BUFFERS='$(REV1_BUFFERS)'

# The change starts only from release 2.0's layout as released: its DEF, GDS,
# and the database and constraints that the change reads are compared with the
# hashes of its release run first.
$(REV1_STAMPS)/layout.sha: $(FLOW_STAMPS)/finish.sha FORCE
	@mkdir -p $(REV1_STAMPS)
	@{ cat $(FLOW_STAMPS)/finish.sha $(REV1_SCRIPTS) rev1/layout.mk; $(call config_section,detailed route); \
	  $(call config_section,finishing); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "release 2.1 layout: inputs changed"; fi

$(REV1_DB): $(REV1_STAMPS)/layout.sha $(FINAL_DEF) $(FINAL_GDS)
	python3 scripts/layout_hash.py --check rev1/start_hashes.txt --def $(FINAL_DEF) --gds $(FINAL_GDS) \
	  --odb $(REV1_START_RESULTS)/6_final.odb --sdc $(REV1_START_RESULTS)/6_final.sdc
	@mkdir -p $(REV1_RESULTS) $(REV1_REPORTS) $(REV1_WORK)/logs
	$(REV1_ECO_ENV) ECO_DB=$@.tmp.odb ECO_REPORT=$(REV1_REPORTS)/eco.rpt ECO_REPORTS=$(REV1_REPORTS) \
	  ECO_START_SCAN_REPORT=$(FLOW_REPORTS)/scan_chains.rpt ECO_SCAN_REPORT=$(REV1_REPORTS)/scan_chains.rpt \
	  ECO_RC_RULES=$(PLATFORM_DIR)/rcx_patterns.rules OR_SEED=$(call config_value,OR_SEED) \
	  DETAILED_ROUTE_END_ITERATION=$(call config_value,DETAILED_ROUTE_END_ITERATION) \
	  $(PNR_RUN) rev1/metal_eco.tcl > $(REV1_WORK)/logs/6_eco.log 2>&1 || { tail -30 $(REV1_WORK)/logs/6_eco.log; exit 1; }
	mv $@.tmp.odb $@
	cp $(REV1_START_RESULTS)/6_final.sdc $(REV1_RESULTS)/6_1_fill.sdc
	cp $(REV1_START_RESULTS)/6_final.sdc $(REV1_RESULTS)/6_final.sdc
	cat $(REV1_REPORTS)/eco.rpt

rev1-layout: $(REV1_DB)

# the edit alone, timed on placement estimates of 2.0's database before any
# routing, with the touched nets' electrical limits
rev1-edit-timing: $(REV1_START_RESULTS)/6_final.odb
	@mkdir -p $(REV1_REPORTS) $(REV1_WORK)/logs
	$(REV1_ECO_ENV) ECO_SCRATCH=1 ECO_REPORT=$(REV1_REPORTS)/edit_timing.rpt ECO_REPORTS=$(REV1_REPORTS) \
	  $(PNR_RUN) rev1/metal_eco.tcl > $(REV1_WORK)/logs/6_edit_timing.log 2>&1 \
	  || { tail -30 $(REV1_WORK)/logs/6_edit_timing.log; exit 1; }
	cat $(REV1_REPORTS)/edit_timing.rpt

# The final report removes the routing blockages before it writes its DEF, so
# the floorplan check reads the keep-outs from this export of the database.
$(REV1_PLACED_DEF): $(REV1_DB) flow/export.tcl
	FLOW_DB=$< FLOW_DEF=$@ FLOW_VERILOG=$(REV1_RESULTS)/eco_place.v $(PNR_RUN) flow/export.tcl > $(REV1_WORK)/logs/6_export.log 2>&1

# the stock flow's final report and merged GDS in 2.1's own folders
REV1_ORFS = $(ORFS) WORK_HOME=$(REV1_WORK) RESULTS_DIR=$(REV1_RESULTS) LOG_DIR=$(REV1_WORK)/logs \
  REPORTS_DIR=$(REV1_REPORTS) OBJECTS_DIR=$(REV1_WORK)/objects

$(REV1_FINAL_DEF): $(REV1_DB)
	$(REV1_ORFS) do-6_report

$(REV1_RESULTS)/6_final.gds: $(REV1_FINAL_DEF)
	$(REV1_ORFS) do-gds

rev1_die_side = $(shell awk '/^DIEAREA/ {print ($$7 - $$3) / 1000; exit}' $(REV1_FINAL_DEF))

$(REV1_GDS_DIR)/sealed.gds: $(REV1_RESULTS)/6_final.gds
	@mkdir -p $(REV1_GDS_DIR)
	$(KIT_KLAYOUT_ENV) klayout -n sg13g2 -zz -r $(KIT_SCRIPTS)/sealring.py \
	  -rd width=$(rev1_die_side) -rd height=$(rev1_die_side) -rd input=$< -rd output=$@ > $(REV1_GDS_DIR)/sealring.log 2>&1

# Fill works tile by tile from the drawn shapes around each tile, so only the
# tiles near the new wiring get fill that differs from release 2.0's; the
# layer comparison shows where.
$(REV1_GDS): $(REV1_GDS_DIR)/sealed.gds flow/fill.py
	$(or $(PYTHON_EXE),python3) flow/fill.py --input $< --output $@ --keepout "$(monitor_box)" \
	  --threads $(FLOW_THREADS) > $(REV1_GDS_DIR)/fill.log 2>&1 || { tail -20 $(REV1_GDS_DIR)/fill.log; exit 1; }

rev1-gds: $(REV1_GDS)

# the kit's extra DRC rules alone on 2.1's GDS (about five hours on one core),
# from a copy of its configuration with them switched on
rev1-drc-extra: $(REV1_GDS)
	@mkdir -p $(BUILD)/drc_extra
	sed 's/^extra_rules = false$$/extra_rules = true/' $(REV1_SIGNOFF_CONFIG) > $(BUILD)/drc_extra/$(REV1_NAME).toml
	grep -q '^extra_rules = true$$' $(BUILD)/drc_extra/$(REV1_NAME).toml
	signoff run $(BUILD)/drc_extra/$(REV1_NAME).toml -D build=$(BUILD) --only drc --out $(BUILD)/signoff/drc_extra_rev1

rev1-route-picture: $(REV1_REPORTS)/route.png

$(REV1_REPORTS)/route.png: $(REV1_FINAL_DEF) flow/picture.tcl
	$(call route_picture,$<,$@)

# equivalence of 2.1's routed netlist with its RTL, scan held off, in the two
# proofs of releases 1.1 and 2.0
REV1_EQ_DIR = $(shell mkdir -p $(REV1_BUILD) && cd $(REV1_BUILD) && pwd -P)/equivalence

rev1-equivalence: rev1-equivalence-synth rev1-equivalence-layout

rev1-equivalence-synth: EQ_DIR = $(REV1_EQ_DIR)/synth
rev1-equivalence-synth: RTL_FILES = $(REV1_RTL_FILES)
rev1-equivalence-synth: SYNTH_DIR = $(REV1_SYNTH_DIR)
rev1-equivalence-synth: $(REV1_SYNTH_NETLIST)
	$(EQ_PREPARE)
	cp $(REV1_SYNTH_NETLIST) $(EQ_NETLIST)
	$(EQ_RUN)

rev1-equivalence-layout: EQ_DIR = $(REV1_EQ_DIR)/layout
rev1-equivalence-layout: $(REV1_DB) $(REV1_SYNTH_NETLIST) flow/eq_netlist.tcl
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	cp $(REV1_SYNTH_NETLIST) $(EQ_GOLDEN_NETLIST)
	FLOW_DB=$(REV1_DB) FLOW_VERILOG=$(EQ_NETLIST) SCAN_OUTPUT_MUX='*u_test_mux' \
	  FLOW_PHYSICAL_CELLS="bondpad_70x70 sg13g2_Corner sg13g2_Filler* sg13g2_fill_*" \
	  $(PNR_RUN) flow/eq_netlist.tcl > $(EQ_DIR)/netlist.log 2>&1 || { tail -20 $(EQ_DIR)/netlist.log; exit 1; }
	$(EQ_NETLIST_RUN)

# the checks' failure tests of release 2.1
CHECK_TESTS += test-check-macro-lead test-check-spares-rev1 test-rev1-start-check test-rev1-gds-compare test-rev1-startup

# project checks, simulation, power, spares and views on 2.1's files
CHECK_RESULTS := $(REV1_RESULTS)
CHECK_PLACED_DEF := $(REV1_PLACED_DEF)
CHECK_FINAL_DEF := $(REV1_FINAL_DEF)
CHECK_TIMING_DEF := $(REV1_FINAL_DEF)
CHECK_SIGNOFF_DIR := $(REV1_SIGNOFF_DIR)
CHECK_SLOW_SPEF := $(REV1_SLOW_SPEF)
CHECK_FAST_SPEF := $(REV1_FAST_SPEF)
SIM_DESIGN = $(REV1_DESIGN)
BENCH_DESIGN = $(REV1_DESIGN)
POWER_DESIGN = $(REV1_DESIGN)
SCAN_SHIFT_RESULTS = $(REV1_RESULTS)
SCAN_SHIFT_NETLIST = $(REV1_RESULTS)/6_final.v
SCAN_SHIFT_REPORT = $(REV1_REPORTS)/scan_chains.rpt
SCAN_CAPTURE_NETLIST = $(REV1_RESULTS)/6_final.v
SCAN_CAPTURE_REPORT = $(REV1_REPORTS)/scan_chains.rpt
SCAN_CAPTURE_DESIGN = $(REV1_DESIGN)
SCAN_CAPTURE_METAL_REV = $(REV1_METAL_REV)
POWER_RESULTS = $(REV1_RESULTS)
POWER_SPEF = $(REV1_SLOW_SPEF)
SPARES_DEF = $(REV1_FINAL_DEF)
SPARES_TAKEN = rev1/spares_taken.txt

# A missing input fails the target before it starts. Without it, the scan
# checks skip the chain lengths and power extracts parasitics of its own.
rev1_need = @for file in $(1); do [ -f $$file ] || { echo "FAIL release 2.1 inputs: no $$file"; exit 1; }; done

.PHONY: rev1-design-input rev1-scan-inputs rev1-power-inputs rev1-spares-inputs

check-reset-x check-root-gate: rev1-design-input
check-scan-shift check-scan-capture: rev1-scan-inputs
check-spares: rev1-spares-inputs
power: rev1-power-inputs

rev1-design-input:
	$(call rev1_need,$(REV1_DESIGN))

rev1-scan-inputs:
	$(call rev1_need,$(REV1_DESIGN) $(SCAN_SHIFT_NETLIST) $(SCAN_SHIFT_REPORT))

rev1-spares-inputs:
	$(call rev1_need,$(SPARES_DEF))

# power takes parasitics only if they are newer than the database
rev1-power-inputs:
	$(call rev1_need,$(REV1_DESIGN) $(REV1_RESULTS)/6_final.odb $(REV1_SLOW_SPEF))
	@[ ! $(REV1_RESULTS)/6_final.odb -nt $(REV1_SLOW_SPEF) ] \
	  || { echo "FAIL release 2.1 inputs: $(REV1_SLOW_SPEF) is older than $(REV1_RESULTS)/6_final.odb"; exit 1; }

# The views are written from 2.1's database and GDS. They depend on a stamp
# of those files, so that no rule of the flow's stages is ever run.
REV1_VIEWS_FILES := $(REV1_DB) $(REV1_FINAL_DEF) $(REV1_GDS)
REV1_VIEWS_STAMP := $(REV1_BUILD)/views_work/layout.sha

VIEWS_BUILD := $(REV1_BUILD)
VIEWS_DB := $(REV1_DB)
VIEWS_DEF := $(REV1_FINAL_DEF)
VIEWS_SOURCE_GDS := $(REV1_GDS)
VIEWS_SEALED_GDS := $(REV1_GDS_DIR)/sealed.gds
VIEWS_GDS_INPUT := $(REV1_VIEWS_STAMP)
VIEWS_DEF_INPUT := $(REV1_VIEWS_STAMP)

$(REV1_VIEWS_STAMP): FORCE
	$(call rev1_need,$(REV1_VIEWS_FILES))
	@mkdir -p $(@D)
	@sha256sum $(REV1_VIEWS_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "release 2.1 views: layout changed"; fi

else

rev1 rev1-layout rev1-edit-timing rev1-gds rev1-drc-extra rev1-route-picture rev1-equivalence rev1-equivalence-layout:
	$(rev1_only)

endif

# Without 2.1's build every check fails naming a file of it, and the timing
# checks and the layout proof name 2.1's parasitics and database.
CHECK_TESTS += test-layout-rev1
REV1_TEST_EMPTY = $(abspath $(CHECK_BUILD))/tests/no_rev1
REV1_TEST_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) LAYOUT=rev1 REV1_BUILD=$(REV1_TEST_EMPTY) \
  REV1_SIGNOFF_DIR=$(REV1_TEST_EMPTY)

.PHONY: test-layout-rev1

test-layout-rev1:
	@rm -rf $(REV1_TEST_EMPTY)
	$(call expect_failure,$(CHECK_BUILD)/tests/layout_rev1_checks.log,\
	  $(REV1_TEST_MAKE) checks,\
	  "FAIL input: $(REV1_TEST_EMPTY)/flow/results/eco_place.def" "FAIL utilization: $(REV1_TEST_EMPTY)/flow/results/eco_place.def" \
	  "FAIL clock insertion: CHECK_DEF: cannot read $(REV1_TEST_EMPTY)" "FAIL lag window: CHECK_DEF: cannot read $(REV1_TEST_EMPTY)" \
	  "FAIL release 2.1 inputs: no $(REV1_TEST_EMPTY)/sources/design.json" "checks: 0 passed. 7 failed")
	$(call expect_failure,$(CHECK_BUILD)/tests/layout_rev1_power.log,\
	  $(REV1_TEST_MAKE) power,\
	  "FAIL release 2.1 inputs: no $(REV1_TEST_EMPTY)/sources/design.json")
	$(call expect_failure,$(CHECK_BUILD)/tests/layout_rev1_views.log,\
	  $(REV1_TEST_MAKE) views,\
	  "FAIL release 2.1 inputs: no $(REV1_TEST_EMPTY)/flow/results/6_1_fill.odb")
	$(call expect_failure,$(CHECK_BUILD)/tests/layout_rev1_spares.log,\
	  $(REV1_TEST_MAKE) check-spares,\
	  "FAIL release 2.1 inputs: no $(REV1_TEST_EMPTY)/flow/results/6_final.def")
	$(call expect_failure,$(CHECK_BUILD)/tests/layout_rev1_lead.log,\
	  $(REV1_TEST_MAKE) check-macro-lead,\
	  "FAIL macro lead: CHECK_DEF: cannot read $(REV1_TEST_EMPTY)/flow/results/6_final.def")
	$(call expect_failure,$(CHECK_BUILD)/tests/layout_rev1_capture.log,\
	  $(REV1_TEST_MAKE) check-scan-capture,\
	  "FAIL release 2.1 inputs: no $(REV1_TEST_EMPTY)/sources/design.json")
	$(call expect_failure,$(CHECK_BUILD)/tests/layout_rev1_gds.log,\
	  $(REV1_TEST_MAKE) rev1-gds-compare,\
	  "$(REV1_TEST_EMPTY)/gds/gravina_pda.gds")
	@$(REV1_TEST_MAKE) -n check-clock-insertion check-lag-window power rev1-equivalence-layout \
	  > $(CHECK_BUILD)/tests/layout_rev1_names.log 2>&1
	@for name in parasitics/slow_1p08V_125C.spef parasitics/fast_1p32V_m40C.spef flow/results/6_1_fill.odb; do \
	  grep -q "$(REV1_TEST_EMPTY)/$$name" $(CHECK_BUILD)/tests/layout_rev1_names.log \
	    || { cat $(CHECK_BUILD)/tests/layout_rev1_names.log; echo "FAIL $@: $$name of 2.1 not named"; exit 1; }; \
	done
	@echo "PASS $@: a missing 2.1 layout fails every check, power, the spares, the lead, the capture, the GDS comparison and the views"

# project checks, power and hand-off views on the layout of the functional
# change, with LAYOUT=eco in place of release 1.0's layout

ifneq ($(filter-out eco 135 rev1,$(LAYOUT)),)
$(error LAYOUT=$(LAYOUT) names no layout: leave it unset for release 1.0, or give LAYOUT=eco, LAYOUT=135 or LAYOUT=rev1)
endif

CHECK_TESTS += test-layout-eco

ifeq ($(LAYOUT),eco)

ECO_SIGNOFF_DIR := $(BUILD)/signoff/$(TOP)_eco
ECO_SLOW_SPEF := $(ECO_SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef
ECO_FAST_SPEF := $(ECO_SIGNOFF_DIR)/parasitics/fast_1p32V_m40C.spef

# The change has no placement of its own: an export of its database stands
# for the placed DEF, with release 1.0's floorplan settings, which it keeps.
CHECK_RESULTS := $(ECO_RESULTS)
CHECK_PLACED_DEF := $(ECO_PLACED_DEF)
CHECK_FINAL_DEF := $(ECO_FINAL_DEF)
CHECK_TIMING_DEF := $(ECO_FINAL_DEF)
CHECK_SIGNOFF_DIR := $(ECO_SIGNOFF_DIR)
CHECK_SLOW_SPEF := $(ECO_SLOW_SPEF)
CHECK_FAST_SPEF := $(ECO_FAST_SPEF)

# simulation checks and power
SIM_DESIGN = $(ECO_DESIGN)
SCAN_SHIFT_NETLIST = $(ECO_RESULTS)/6_final.v
SCAN_SHIFT_REPORT = $(ECO_REPORTS)/scan_chains.rpt
POWER_DESIGN = $(ECO_DESIGN)
POWER_RESULTS = $(ECO_RESULTS)
POWER_SPEF = $(ECO_SLOW_SPEF)

# A missing input fails the target before it starts. Without it, the scan
# shift check skips the chain lengths and power extracts parasitics of its own.
eco_need = @for file in $(1); do [ -f $$file ] || { echo "FAIL eco inputs: no $$file"; exit 1; }; done

.PHONY: eco-design-input eco-scan-inputs eco-power-inputs

check-reset-x check-root-gate: eco-design-input
check-scan-shift: eco-scan-inputs
power: eco-power-inputs

eco-design-input:
	$(call eco_need,$(ECO_DESIGN))

eco-scan-inputs:
	$(call eco_need,$(ECO_DESIGN) $(SCAN_SHIFT_NETLIST) $(SCAN_SHIFT_REPORT))

# power takes parasitics only if they are newer than the database
eco-power-inputs:
	$(call eco_need,$(ECO_DESIGN) $(ECO_RESULTS)/6_final.odb $(ECO_SLOW_SPEF))
	@[ ! $(ECO_RESULTS)/6_final.odb -nt $(ECO_SLOW_SPEF) ] \
	  || { echo "FAIL eco inputs: $(ECO_SLOW_SPEF) is older than $(ECO_RESULTS)/6_final.odb"; exit 1; }

# The views are written from the change's database and GDS. They depend on a
# stamp of those files, so that no rule of the flow's stages is ever run.
ECO_VIEWS_FILES := $(ECO_DB) $(ECO_FINAL_DEF) $(ECO_GDS)
ECO_VIEWS_STAMP := $(ECO_BUILD)/views_work/layout.sha

VIEWS_BUILD := $(ECO_BUILD)
VIEWS_DB := $(ECO_DB)
VIEWS_DEF := $(ECO_FINAL_DEF)
VIEWS_SOURCE_GDS := $(ECO_GDS)
VIEWS_SEALED_GDS := $(ECO_GDS_DIR)/sealed.gds
VIEWS_GDS_INPUT := $(ECO_VIEWS_STAMP)
VIEWS_DEF_INPUT := $(ECO_VIEWS_STAMP)

$(ECO_VIEWS_STAMP): FORCE
	$(call eco_need,$(ECO_VIEWS_FILES))
	@mkdir -p $(@D)
	@sha256sum $(ECO_VIEWS_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco views: layout changed"; fi

endif

# Without the change's build every target fails on a missing file, and the
# timing checks name the sign-off's parasitics even where they are missing.
ECO_TEST_EMPTY = $(abspath $(CHECK_BUILD))/tests/no_eco
ECO_TEST_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) LAYOUT=eco ECO_BUILD=$(ECO_TEST_EMPTY) \
  ECO_SIGNOFF_DIR=$(ECO_TEST_EMPTY)

test-layout-eco:
	@rm -rf $(ECO_TEST_EMPTY)
	$(call expect_failure,$(CHECK_BUILD)/tests/layout_eco_checks.log,\
	  $(ECO_TEST_MAKE) checks,\
	  "FAIL input: $(ECO_TEST_EMPTY)/flow/results/6_final.def" "FAIL utilization: $(ECO_TEST_EMPTY)/flow/results/6_final.def" \
	  "FAIL clock insertion: CHECK_DEF: cannot read $(ECO_TEST_EMPTY)" "FAIL lag window: CHECK_DEF: cannot read $(ECO_TEST_EMPTY)" \
	  "FAIL eco inputs: no $(ECO_TEST_EMPTY)/sources/design.json" "checks: 0 passed. 7 failed")
	$(call expect_failure,$(CHECK_BUILD)/tests/layout_eco_power.log,\
	  $(ECO_TEST_MAKE) power,\
	  "FAIL eco inputs: no $(ECO_TEST_EMPTY)/sources/design.json")
	$(call expect_failure,$(CHECK_BUILD)/tests/layout_eco_views.log,\
	  $(ECO_TEST_MAKE) views,\
	  "FAIL eco inputs: no $(ECO_TEST_EMPTY)/flow/results/6_1_fill.odb")
	@$(ECO_TEST_MAKE) -n check-clock-insertion check-lag-window > $(CHECK_BUILD)/tests/layout_eco_timing.log 2>&1
	@for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  grep -q "CHECK_SPEF=$(ECO_TEST_EMPTY)/parasitics/$$corner.spef" $(CHECK_BUILD)/tests/layout_eco_timing.log \
	    || { cat $(CHECK_BUILD)/tests/layout_eco_timing.log; echo "FAIL $@: no $$corner parasitics named"; exit 1; }; \
	done
	$(call expect_failure,$(CHECK_BUILD)/tests/layout_eco_unknown.log,\
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -n checks LAYOUT=release,\
	  "LAYOUT=release names no layout")
	@echo "PASS $@: a missing layout of the change fails every check, power and the views, and an unknown LAYOUT fails"

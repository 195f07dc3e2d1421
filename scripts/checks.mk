# project checks: floorplan and scan targets, utilization, clock insertion and
# the output lag window, each on the flow's latest layout

BUILD ?= build
TOP ?= gravina_pda
CHECK_BUILD := $(BUILD)/constraints
CHECK_RESULTS ?= $(or $(FLOW_RESULTS),$(abspath $(BUILD))/$(TOP)/flow/results)
CHECK_FLOORPLAN_DIR ?= $(or $(FLOW_FLOORPLAN),$(abspath $(BUILD))/$(TOP)/flow/floorplan)
CHECK_PLACED_DEF ?= $(or $(PLACED_DEF),$(CHECK_RESULTS)/3_place.def)
CHECK_CONFIG ?= flow/config.mk
CHECK_LEF_FILES ?= $(strip $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS))
CHECK_SLOW_LIBS ?= $(strip $(SLOW_LIBS) $(SRAM_SLOW_LIBS))
CHECK_FAST_LIBS ?= $(strip $(FAST_LIBS) $(SRAM_FAST_LIBS))

# timing checks take the routed layout with sign-off's extraction once it
# exists (CHECK_SIGNOFF_DIR is the run's --out folder), and the placed one
# with estimated parasitics until then
CHECK_FINAL_DEF ?= $(CHECK_RESULTS)/6_final.def
ifneq ($(wildcard $(CHECK_FINAL_DEF)),)
CHECK_TIMING_DEF ?= $(CHECK_FINAL_DEF)
CHECK_SIGNOFF_DIR ?= $(BUILD)/signoff/$(TOP)
CHECK_SLOW_SPEF ?= $(wildcard $(CHECK_SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef)
CHECK_FAST_SPEF ?= $(wildcard $(CHECK_SIGNOFF_DIR)/parasitics/fast_1p32V_m40C.spef)
else
CHECK_TIMING_DEF ?= $(CHECK_PLACED_DEF)
endif

OPENROAD ?= openroad
CHECK_OPENROAD = $(OPENROAD) -no_init -threads 4 -exit
CHECK_LEF_OPTIONS = $(foreach lef,$(CHECK_LEF_FILES),--lef $(lef))
CHECK_FLOORPLAN = FLOW_REPO=$(CURDIR) FLOW_FLOORPLAN=$(CHECK_FLOORPLAN_DIR) python3 scripts/check_floorplan.py
CHECK_TIMING = CHECK_DEF=$(CHECK_TIMING_DEF) CHECK_LEFS="$(CHECK_LEF_FILES)"

# with the simulation checks of the reset, the scan chains and the root gate,
# and the test of the testbench's pin hold check
PROJECT_CHECKS += check-floorplan check-utilization check-clock-insertion check-lag-window check-reset-x check-scan-shift \
  check-root-gate check-topmetal2-space
CHECK_TESTS += test-check-scan-capture test-check-floorplan test-check-signal-wiring test-check-utilization test-check-clock-insertion test-check-lag-window \
  test-check-topmetal2-space test-check-reset-x test-check-scan-shift test-check-root-gate test-signoff-verdict test-bench-pins

# keys of the whole sign-off's verdict and of signoff/pending: each check's
# name without check-, and power's two ratios
SIGNOFF_CHECKS = $(foreach check,$(PROJECT_CHECKS),$(subst -,_,$(check:check-%=%))=$(check)) \
  power_idle,power_partial=power

.PHONY: checks check-tests $(PROJECT_CHECKS) $(CHECK_TESTS)

# every check runs, and one whose inputs are missing fails
checks:
	@passed=0; failed=0; \
	for check in $(PROJECT_CHECKS); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "failed: $$check"; fi; \
	done; \
	echo "checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# the signal wiring rule reads the routed DEF once there is one
check-floorplan:
	$(CHECK_FLOORPLAN) $(CHECK_PLACED_DEF) $(if $(wildcard $(CHECK_FINAL_DEF)),--routed $(CHECK_FINAL_DEF)) \
	  --config $(CHECK_CONFIG) $(CHECK_LEF_OPTIONS)

check-utilization:
	python3 scripts/utilization.py $(CHECK_PLACED_DEF) $(or $(CHECK_LEF_FILES),$(shell python3 scripts/check_floorplan.py --print-lefs))

check-clock-insertion:
	$(CHECK_TIMING) CHECK_LIBS="$(CHECK_SLOW_LIBS)" CHECK_SPEF=$(CHECK_SLOW_SPEF) \
	  $(CHECK_OPENROAD) scripts/clock_insertion.tcl

# both corners run before the target fails
check-lag-window:
	@status=0; \
	$(CHECK_TIMING) CHECK_LIBS="$(CHECK_FAST_LIBS)" CHECK_SPEF=$(CHECK_FAST_SPEF) CHECK_CORNER=fast \
	  $(CHECK_OPENROAD) scripts/lag_window.tcl || status=1; \
	$(CHECK_TIMING) CHECK_LIBS="$(CHECK_SLOW_LIBS)" CHECK_SPEF=$(CHECK_SLOW_SPEF) CHECK_CORNER=slow \
	  $(CHECK_OPENROAD) scripts/lag_window.tcl || status=1; \
	exit $$status

# each check is seen to fail on a bad input of tests/cases, and the floorplan
# check to pass on a generated floorplan that keeps every rule
check-tests:
	@passed=0; failed=0; \
	for test in $(CHECK_TESTS); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$test; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "failed: $$test"; fi; \
	done; \
	echo "check tests: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# expect_failure LOG, COMMAND, MESSAGES: the command fails and prints each message
define expect_failure
	@mkdir -p $(CHECK_BUILD)/tests
	@if $(2) > $(1) 2>&1; then cat $(1); echo "FAIL $@: the check passed a bad input"; exit 1; fi
	@for message in $(3); do \
	  grep -q -- "$$message" $(1) || { cat $(1); echo "FAIL $@: no '$$message'"; exit 1; }; \
	done
endef

test-check-floorplan:
	@mkdir -p $(CHECK_BUILD)/tests
	python3 tests/cases/floorplan_cases.py good $(CHECK_BUILD)/tests/floorplan_good.def
	@python3 scripts/check_floorplan.py $(CHECK_BUILD)/tests/floorplan_good.def --config tests/cases/floorplan_good_config.mk \
	  > $(CHECK_BUILD)/tests/floorplan_good.log || { cat $(CHECK_BUILD)/tests/floorplan_good.log; \
	  echo "FAIL $@: a floorplan that keeps every rule fails"; exit 1; }
	$(call expect_failure,$(CHECK_BUILD)/tests/floorplan_bad.log,\
	  python3 scripts/check_floorplan.py tests/cases/floorplan_bad.def --config tests/cases/floorplan_bad_config.mk,\
	  "FAIL utilization" "FAIL keep-out cells" "FAIL keep-out shapes" "FAIL keep-out blockages" "FAIL pads east" \
	  "FAIL macro u_merge_bank0" "FAIL macro u_queue2_bank1" "FAIL routing layers" "FAIL signal wiring" \
	  "FAIL chain domains" "FAIL chain synchronizers")
	$(call expect_failure,$(CHECK_BUILD)/tests/floorplan_missing.log,\
	  python3 scripts/check_floorplan.py $(CHECK_BUILD)/tests/missing.def --config tests/cases/floorplan_bad_config.mk,\
	  "FAIL input")
	@echo "PASS $@: the good floorplan passes, the bad one fails on each of its eleven faults, a missing one fails"

# a copy of the routed layout with one core wire on TopMetal1
test-check-signal-wiring:
	@mkdir -p $(CHECK_BUILD)/tests
	python3 tests/cases/wiring_case.py $(CHECK_FINAL_DEF) $(CHECK_BUILD)/tests/wiring_bad.def
	$(call expect_failure,$(CHECK_BUILD)/tests/wiring_bad.log,\
	  $(CHECK_FLOORPLAN) $(CHECK_PLACED_DEF) --routed $(CHECK_BUILD)/tests/wiring_bad.def --config $(CHECK_CONFIG) \
	  $(CHECK_LEF_OPTIONS),\
	  "FAIL signal wiring" "above Metal5: 1 wires or vias in 1 nets" "wire on TopMetal1")
	@rm -f $(CHECK_BUILD)/tests/wiring_bad.def
	@echo "PASS $@: one wire of the routed layout moved to TopMetal1 fails"

# TM2.bR on the sealed and filled GDS: the kit's deck misses a space between
# two wide lines, so this check stands in for that rule
CHECK_GDS ?= $(FINAL_GDS)
CHECK_KLAYOUT_PYTHON = $(or $(PYTHON_EXE),python3)

check-topmetal2-space:
	$(CHECK_KLAYOUT_PYTHON) scripts/topmetal2_space.py $(CHECK_GDS) --top $(TOP)

test-check-topmetal2-space:
	@mkdir -p $(CHECK_BUILD)/tests
	$(CHECK_KLAYOUT_PYTHON) tests/cases/topmetal2_case.py $(CHECK_BUILD)/tests/topmetal2_bad.gds
	$(call expect_failure,$(CHECK_BUILD)/tests/topmetal2_bad.log,\
	  $(CHECK_KLAYOUT_PYTHON) scripts/topmetal2_space.py $(CHECK_BUILD)/tests/topmetal2_bad.gds --top $(TOP),\
	  "FAIL TM2.bR at (50.00, 12.00)" "FAIL TM2.bR at (230.00, 12.25)" "FAIL topmetal2 space: 2 markers")
	$(call expect_failure,$(CHECK_BUILD)/tests/topmetal2_missing.log,\
	  $(CHECK_KLAYOUT_PYTHON) scripts/topmetal2_space.py $(CHECK_BUILD)/tests/missing.gds --top $(TOP),\
	  "FAIL topmetal2 space:" "cannot read")
	@echo "PASS $@: two pairs under TM2.bR fail and three pairs that keep it pass, a missing GDS fails"

test-check-utilization:
	$(call expect_failure,$(CHECK_BUILD)/tests/utilization_bad.log,\
	  python3 scripts/utilization.py tests/cases/utilization_bad.def $(shell python3 scripts/check_floorplan.py --print-lefs),\
	  "FAIL utilization" "unparsed")
	@echo "PASS $@: an unparsed DEF statement fails"

test-check-clock-insertion:
	$(call expect_failure,$(CHECK_BUILD)/tests/clock_insertion_bad.log,\
	  CHECK_DEF=tests/cases/timing_case.def CHECK_SDC=tests/cases/timing_case.sdc $(CHECK_OPENROAD) scripts/clock_insertion.tcl,\
	  "FAIL core_clk" "PASS bunch_clk" "FAIL clock insertion")
	$(call expect_failure,$(CHECK_BUILD)/tests/clock_insertion_missing.log,\
	  CHECK_DEF=$(CHECK_BUILD)/tests/missing.def $(CHECK_OPENROAD) scripts/clock_insertion.tcl,\
	  "FAIL clock insertion: CHECK_DEF: cannot read")
	@echo "PASS $@: twelve delay cells on core_clk fail, a missing layout fails"

test-check-lag-window:
	$(call expect_failure,$(CHECK_BUILD)/tests/lag_window_bad.log,\
	  CHECK_DEF=tests/cases/timing_case.def CHECK_SDC=tests/cases/timing_case.sdc CHECK_CORNER=fast \
	  $(CHECK_OPENROAD) scripts/lag_window.tcl,\
	  "FAIL out_data" "FAIL lag window")
	$(call expect_failure,$(CHECK_BUILD)/tests/lag_window_missing.log,\
	  CHECK_DEF=tests/cases/timing_case.def CHECK_SDC=tests/cases/timing_case.sdc $(CHECK_OPENROAD) scripts/lag_window.tcl,\
	  "FAIL lag window: CHECK_CORNER")
	$(call expect_failure,$(CHECK_BUILD)/tests/lag_window_select.log,\
	  CHECK_DEF=tests/cases/select_case.def CHECK_SDC=tests/cases/select_case.sdc CHECK_CORNER=slow \
	  $(CHECK_OPENROAD) scripts/lag_window.tcl,\
	  "PASS lag window" "FAIL out_data.0.: u_rise_q .* after the select rises" "FAIL data before select")
	@echo "PASS $@: an undelayed select fails at fast, a missing corner fails, a select shorter than clock-to-output fails"

# the whole sign-off's verdict with a stand-in for make and for the sign-off command
VERDICT_TEST = python3 scripts/signoff_all.py --pending tests/cases/verdict_pending --config case --logs $(CHECK_BUILD)/tests/verdict \
  --make "sh tests/cases/verdict_case.sh"
VERDICT_TEST_ITEMS = good=pass bad=fail waiting=fail ratio_high,ratio_low=ratios lost_a,lost_b=silent stale=pass

test-signoff-verdict:
	$(call expect_failure,$(CHECK_BUILD)/tests/verdict_fail.log,\
	  $(VERDICT_TEST) $(VERDICT_TEST_ITEMS),\
	  "PASS good" "FAIL bad: exit status 1" "FAIL waiting .pending: a failure known" "FAIL ratio_high .pending:" \
	  "PASS ratio_low" "FAIL lost_a: no result" "FAIL stale: passes. but" "NOTE 2 rows" "VERDICT FAIL: 4 of 8")
	$(call expect_failure,$(CHECK_BUILD)/tests/verdict_bare.log,\
	  python3 scripts/signoff_all.py --pending tests/cases/verdict_bare_pending --config case --logs $(CHECK_BUILD)/tests/verdict good=pass,\
	  "VERDICT FAIL: tests/cases/verdict_bare_pending:1: a row needs a configuration")
	$(call expect_failure,$(CHECK_BUILD)/tests/verdict_build.log,\
	  $(VERDICT_TEST) --build silent --signoff "sh tests/cases/verdict_case.sh signoff_open" good=pass,\
	  "FAIL build: exit status 1" "FAIL signoff: not run" "FAIL good: not run" "VERDICT FAIL: 3 of 3")
	@$(VERDICT_TEST) --signoff "sh tests/cases/verdict_case.sh signoff_open" good=pass waiting=fail \
	  > $(CHECK_BUILD)/tests/verdict_open.log 2>&1 || { cat $(CHECK_BUILD)/tests/verdict_open.log; \
	  echo "FAIL $@: failures that are all pending fail the verdict"; exit 1; }
	@for message in "FAIL signoff .pending: its own rows" "FAIL waiting .pending:" "VERDICT OPEN"; do \
	  grep -q -- "$$message" $(CHECK_BUILD)/tests/verdict_open.log \
	    || { cat $(CHECK_BUILD)/tests/verdict_open.log; echo "FAIL $@: no '$$message'"; exit 1; }; \
	done
	@rm -rf $(CHECK_BUILD)/tests/verdict_build && mkdir -p $(CHECK_BUILD)/tests/verdict_build/stage/results \
	  && touch $(CHECK_BUILD)/tests/verdict_build/stage/results/layout.def $(CHECK_BUILD)/tests/verdict_build/report.json
	@$(VERDICT_TEST) --clean $(CHECK_BUILD)/tests/verdict_build good=pass > $(CHECK_BUILD)/tests/verdict_clean.log 2>&1
	@[ -d $(CHECK_BUILD)/tests/verdict_build ] && [ -z "$$(ls -A $(CHECK_BUILD)/tests/verdict_build)" ] \
	  || { echo "FAIL $@: --clean left $$(ls -A $(CHECK_BUILD)/tests/verdict_build)"; exit 1; }
	@echo "PASS $@: failures not pending, missing results and stale rows fail, pending ones leave it open, other configurations' rows are not read"

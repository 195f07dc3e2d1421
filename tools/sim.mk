# four-state simulation for the reset check, the scan shift check and the root
# gate check, with cell models written by synthesis from the kit's Liberty

BUILD ?= build
TOP ?= gravina_pda
GATESYN ?= gatesyn
POPPY ?= poppy

SIM_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
SIM_SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
# eco/layout.mk names the changed sources for LAYOUT=eco
SIM_DESIGN = design.json
SIM_BUILD = $(BUILD)$(if $(LAYOUT),/$(LAYOUT))
XCHECK_BUILD = $(SIM_BUILD)/xcheck
SCAN_SHIFT_BUILD = $(SIM_BUILD)/scan
ROOT_GATE_BUILD = $(SIM_BUILD)/root_gate

# models without delays; clock gates get none, so the harness folder has one
SIM_MODELS = $(GATESYN) models $(foreach lib,$(SIM_LIBS),--lib $(lib))

# the checks set SIM_FILES, SIM_TOP, SIM_SEED and SIM_PLUSARGS; FUNCTIONAL
# selects the memory models without timing checks
SIM_FOUR_STATE = $(POPPY) sim -f $$SIM_FILES --top $$SIM_TOP --seed $$SIM_SEED --timescale 1ns/1ps \
  +define+FUNCTIONAL --threads 4 $$SIM_PLUSARGS

$(XCHECK_BUILD)/cell_models.v $(SCAN_SHIFT_BUILD)/cell_models.v $(ROOT_GATE_BUILD)/cell_models.v: $(SIM_LIBS)
	@mkdir -p $(@D)
	$(SIM_MODELS) -o $@ > $(@D)/cell_models.log 2>&1 || { cat $(@D)/cell_models.log; exit 1; }

.PHONY: check-reset-x check-scan-shift check-root-gate test-check-reset-x test-check-scan-shift \
  test-check-root-gate check-scan-capture test-check-scan-capture test-check-scan-capture-ring

# reset check on the RTL
XCHECK_SEEDS ?= 1 2 3 4 5 6 7 8
XCHECK_NS ?= 10000
RESET_XCHECK = SIM_COMMAND='$(SIM_FOUR_STATE)' python3 scripts/reset_xcheck.py --design $(SIM_DESIGN) \
  --cell-models $(XCHECK_BUILD)/cell_models.v --sram-models $(SIM_SRAM_MODELS) \
  --seeds $(XCHECK_SEEDS) --check-ns $(XCHECK_NS)

check-reset-x: $(XCHECK_BUILD)/cell_models.v
	$(RESET_XCHECK) --build $(XCHECK_BUILD)/rtl

# scan shift on the latest netlist: routed, placed with its chains, or synthesized
SCAN_SHIFT_RESULTS ?= $(abspath $(BUILD))/$(TOP)/flow/results
SCAN_SHIFT_NETLIST ?= $(firstword $(wildcard $(SCAN_SHIFT_RESULTS)/6_final.v $(SCAN_SHIFT_RESULTS)/3_place.v) \
  $(abspath $(BUILD))/$(TOP)/synth/$(TOP).v)
SCAN_SHIFT_REPORT ?= $(wildcard $(abspath $(BUILD))/$(TOP)/flow/reports/scan_chains.rpt)
SCAN_SHIFT = SIM_COMMAND='$(SIM_FOUR_STATE)' python3 scripts/scan_shift.py --design $(SIM_DESIGN) \
  --liberty $(SIM_LIBS) --cell-models $(SCAN_SHIFT_BUILD)/cell_models.v --sram-models $(SIM_SRAM_MODELS)

check-scan-shift: $(SCAN_SHIFT_BUILD)/cell_models.v
	$(SCAN_SHIFT) $(if $(SCAN_SHIFT_REPORT),--report $(SCAN_SHIFT_REPORT)) \
	  --build $(SCAN_SHIFT_BUILD)/netlist $(SCAN_SHIFT_NETLIST)

# scan capture on the functional change's routed netlist, with the scan shift
# check's cell models: the select gate's enable, and CHIP_INFO into the ring
# chain with the metal revision that the layout sets
SCAN_CAPTURE_BUILD = $(SIM_BUILD)/scan_capture
SCAN_CAPTURE_NETLIST ?= $(ECO_RESULTS)/6_final.v
SCAN_CAPTURE_REPORT ?= $(ECO_REPORTS)/scan_chains.rpt
SCAN_CAPTURE_DESIGN ?= $(ECO_DESIGN)
SCAN_CAPTURE_METAL_REV ?= 0
SCAN_CAPTURE = SIM_COMMAND='$(SIM_FOUR_STATE)' python3 scripts/scan_capture.py --liberty $(SIM_LIBS) \
  --cell-models $(SCAN_SHIFT_BUILD)/cell_models.v --sram-models $(SIM_SRAM_MODELS)
SCAN_CAPTURE_RING = $(SCAN_CAPTURE) --design $(SCAN_CAPTURE_DESIGN) --report $(SCAN_CAPTURE_REPORT) --case ring

# both cases run before the target fails
check-scan-capture: $(SCAN_SHIFT_BUILD)/cell_models.v
	@status=0; \
	$(SCAN_CAPTURE) --design $(SCAN_CAPTURE_DESIGN) --report $(SCAN_CAPTURE_REPORT) \
	  --build $(SCAN_CAPTURE_BUILD)/netlist $(SCAN_CAPTURE_NETLIST) || status=1; \
	$(SCAN_CAPTURE_RING) --metal-rev $(SCAN_CAPTURE_METAL_REV) \
	  --build $(SCAN_CAPTURE_BUILD)/ring $(SCAN_CAPTURE_NETLIST) || status=1; \
	exit $$status

# root gate and output select gate in the idle run on the RTL, with the chip
# testbench and the harness as two tops; the case files are read from the
# repository's root
ROOT_GATE_SIM = cd $(CURDIR) && $(POPPY) sim -f $$SIM_FILES $$(printf -- "--top %s " $$SIM_TOPS) --seed 1 --timescale 1ns/1ps \
  +define+FUNCTIONAL --threads 4 --cache $(abspath $(ROOT_GATE_BUILD))/cache $$SIM_PLUSARGS
ROOT_GATE = SIM_COMMAND='$(ROOT_GATE_SIM)' python3 scripts/root_gate.py --design $(SIM_DESIGN) \
  --cell-models $(ROOT_GATE_BUILD)/cell_models.v --sram-models $(SIM_SRAM_MODELS)

check-root-gate: $(ROOT_GATE_BUILD)/cell_models.v
	$(ROOT_GATE) --build $(ROOT_GATE_BUILD)/rtl

# each check fails on its case of tests/cases; sim_expect_failure LOG,
# COMMAND, MESSAGES: the command fails and prints each message
define sim_expect_failure
	@mkdir -p $(dir $(1))
	@if $(2) > $(1) 2>&1; then cat $(1); echo "FAIL $@: the check passed a bad input"; exit 1; fi
	@for message in $(3); do \
	  grep -q -- "$$message" $(1) || { cat $(1); echo "FAIL $@: no '$$message'"; exit 1; }; \
	done
endef

test-check-reset-x: $(XCHECK_BUILD)/cell_models.v
	$(call sim_expect_failure,$(XCHECK_BUILD)/tests/no_reset.log,\
	  $(RESET_XCHECK) --build $(XCHECK_BUILD)/tests/no_reset --patch tests/cases/reset_xcheck_ring_no_reset.patch,\
	  "ring_out x unknown" "FAIL reset check")
	@echo "PASS $@: a ring shift register without reset leaves ring_out unknown and fails"

SCAN_SHIFT_TESTS = $(SCAN_SHIFT_BUILD)/tests

test-check-scan-shift: $(SCAN_SHIFT_BUILD)/cell_models.v
	python3 tests/cases/scan_shift_cases.py $(SCAN_SHIFT_TESTS)
	@$(SCAN_SHIFT) --report $(SCAN_SHIFT_TESTS)/scan_good.rpt --build $(SCAN_SHIFT_TESTS)/good \
	  $(SCAN_SHIFT_TESTS)/scan_good.v > $(SCAN_SHIFT_TESTS)/good.log 2>&1 \
	  || { cat $(SCAN_SHIFT_TESTS)/good.log; echo "FAIL $@: twelve good chains fail"; exit 1; }
	$(call sim_expect_failure,$(SCAN_SHIFT_TESTS)/bad.log,\
	  $(SCAN_SHIFT) --report $(SCAN_SHIFT_TESTS)/scan_bad.rpt --build $(SCAN_SHIFT_TESTS)/bad $(SCAN_SHIFT_TESTS)/scan_bad.v,\
	  "FAIL chain 0: has 3 flip-flops. the scan report gives 4" "FAIL chain 2: out_data.2. is held at 0" \
	  "FAIL chain 5: does not show the pattern" "FAIL chain 7: does not show the pattern" "FAIL scan shift: 4 faults")
	$(call sim_expect_failure,$(SCAN_SHIFT_TESTS)/noscan.log,\
	  $(SCAN_SHIFT) --build $(SCAN_SHIFT_TESTS)/noscan $(SCAN_SHIFT_TESTS)/scan_noscan.v,\
	  "FAIL scan shift: no scan chain")
	@echo "PASS $@: good chains pass, four faults are found, a netlist without scan fails"

test-check-root-gate: $(ROOT_GATE_BUILD)/cell_models.v
	$(call sim_expect_failure,$(ROOT_GATE_BUILD)/tests/core_busy.log,\
	  $(ROOT_GATE) --build $(ROOT_GATE_BUILD)/tests/core_busy --patch tests/cases/root_gate_core_busy.patch,\
	  "the root gate is open in" "FAIL root gate check")
	$(call sim_expect_failure,$(ROOT_GATE_BUILD)/tests/select_open.log,\
	  $(ROOT_GATE) --build $(ROOT_GATE_BUILD)/tests/select_open --patch tests/cases/root_gate_select_open.patch,\
	  "the select gate is open in" "FAIL root gate check")
	@echo "PASS $@: the lane decoders' requests held at 1 in core_busy keep the root gate open and fail," \
	  "and so does a select gate whose enable is held high"

SCAN_CAPTURE_TESTS = $(SCAN_CAPTURE_BUILD)/tests
SCAN_CAPTURE_STUCK = $(SCAN_CAPTURE) --design $(SCAN_CAPTURE_DESIGN) --report $(SCAN_CAPTURE_REPORT)

test-check-scan-capture: $(SCAN_SHIFT_BUILD)/cell_models.v
	$(call sim_expect_failure,$(SCAN_CAPTURE_TESTS)/enable_low.log,\
	  $(SCAN_CAPTURE_STUCK) --force-enable 0 --build $(SCAN_CAPTURE_TESTS)/enable_low $(SCAN_CAPTURE_NETLIST),\
	  "FAIL state open" "PASS state closed" "FAIL scan capture: 1 of 2 states")
	$(call sim_expect_failure,$(SCAN_CAPTURE_TESTS)/enable_high.log,\
	  $(SCAN_CAPTURE_STUCK) --force-enable 1 --build $(SCAN_CAPTURE_TESTS)/enable_high $(SCAN_CAPTURE_NETLIST),\
	  "PASS state open" "FAIL state closed" "FAIL scan capture: 1 of 2 states")
	python3 tests/cases/scan_shift_cases.py $(SCAN_CAPTURE_TESTS)
	$(call sim_expect_failure,$(SCAN_CAPTURE_TESTS)/no_register.log,\
	  $(SCAN_CAPTURE) --design design.json --report $(SCAN_CAPTURE_TESTS)/scan_good.rpt \
	  --build $(SCAN_CAPTURE_TESTS)/no_register $(SCAN_CAPTURE_TESTS)/scan_good.v,\
	  "FAIL scan capture: no register u_core/u_out_link/select_enable_observed")
	@echo "PASS $@: the enable held at 0 fails in the open state, held at 1 in the closed state," \
	  "and a netlist without the observation register fails"

# The ring case reads CHIP_INFO[24:21] after one capture. It must fail with bit
# 0 of the metal revision flipped, with read_address loaded unknown, and with
# the shift gate's enable held at 0.
CHECK_TESTS += test-check-scan-capture-ring
SCAN_CAPTURE_OTHER_REV = $(shell echo $$(( $(SCAN_CAPTURE_METAL_REV) ^ 1 )))

test-check-scan-capture-ring: $(SCAN_SHIFT_BUILD)/cell_models.v
	$(call sim_expect_failure,$(SCAN_CAPTURE_TESTS)/ring_metal_rev.log,\
	  $(SCAN_CAPTURE_RING) --metal-rev $(SCAN_CAPTURE_OTHER_REV) --build $(SCAN_CAPTURE_TESTS)/ring_metal_rev \
	  $(SCAN_CAPTURE_NETLIST),\
	  "PASS bit 24" "PASS bit 23" "PASS bit 22" "FAIL bit 21: u_core/u_ring_ctrl/shift.21. [01]. expected [01]" \
	  "FAIL scan capture: ring chain. 1 of 4 CHIP_INFO bits wrong for METAL_REV $(SCAN_CAPTURE_OTHER_REV)")
	$(call sim_expect_failure,$(SCAN_CAPTURE_TESTS)/ring_unknown.log,\
	  $(SCAN_CAPTURE_RING) --metal-rev $(SCAN_CAPTURE_METAL_REV) --unknown-address \
	  --build $(SCAN_CAPTURE_TESTS)/ring_unknown $(SCAN_CAPTURE_NETLIST),\
	  "FAIL bit 24: u_core/u_ring_ctrl/shift.24. is unknown" \
	  "FAIL scan capture: ring chain. [1-4] of 4 CHIP_INFO bits wrong for METAL_REV $(SCAN_CAPTURE_METAL_REV)")
	$(call sim_expect_failure,$(SCAN_CAPTURE_TESTS)/ring_closed.log,\
	  $(SCAN_CAPTURE_RING) --metal-rev $(SCAN_CAPTURE_METAL_REV) --force-enable 0 \
	  --build $(SCAN_CAPTURE_TESTS)/ring_closed $(SCAN_CAPTURE_NETLIST),\
	  "FAIL scan capture: ring chain. 4 of 4 CHIP_INFO bits wrong for METAL_REV $(SCAN_CAPTURE_METAL_REV)")
	@echo "PASS $@: METAL_REV $(SCAN_CAPTURE_OTHER_REV) fails on bit 21 of a part with $(SCAN_CAPTURE_METAL_REV)," \
	  "an unknown read_address fails on bit 24, and a closed shift gate fails on all four bits"

# power of the layout's netlist: the chip testbench's runs on the netlist in
# Poppy with a dump of the measurement window, power at the slow corner in
# laypnr
#   make power            workload, idle, partial and bist on the latest stage
#   make test-power       a dump read at a scope that holds no instance fails

BUILD ?= build
GATESYN ?= gatesyn
POPPY ?= poppy
LAYPNR ?= $(or $(shell command -v laypnr),laypnr)

# eco/layout.mk names the layout of the functional change for LAYOUT=eco
POWER_DESIGN = design.json
POWER_BUILD = $(BUILD)$(if $(LAYOUT),/$(LAYOUT))/power
POWER_THREADS ?= 4
POWER_RESULTS ?= $(abspath $(BUILD))/gravina_pda/flow/results
# release 1.0's own sign-off run, since the change's run writes newer parasitics beside it
POWER_SPEF ?= $(BUILD)/signoff/gravina_pda/parasitics/slow_*.spef
POWER_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
POWER_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
POWER_CELL_LIBS = $(POWER_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(POWER_PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
POWER_LIBS = $(POWER_CELL_LIBS) \
  $(foreach macro,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist,\
    $(POWER_SRAM)/lib/$(macro)_slow_1p08V_125C.lib)
POWER_PHYSICAL_CELLS = bondpad_70x70 sg13g2_Corner sg13g2_Filler* sg13g2_fill_* sg13g2_decap_*

# models without delays; the clock gate gets none from Liberty, so the
# harness folder's is used
$(POWER_BUILD)/cell_models.v: $(POWER_CELL_LIBS)
	@mkdir -p $(@D)
	$(GATESYN) models $(foreach lib,$(POWER_CELL_LIBS),--lib $(lib)) -o $@ > $(@D)/cell_models.log 2>&1 \
	  || { cat $(@D)/cell_models.log; exit 1; }

# the script sets SIM_FILES, SIM_TOPS and SIM_PLUSARGS; FUNCTIONAL selects the
# memory models without timing checks
POWER_SIM = $(POPPY) sim -f $$SIM_FILES $$(printf -- "--top %s " $$SIM_TOPS) --seed 1 --timescale 1ns/1ps \
  +define+FUNCTIONAL --threads $(POWER_THREADS) --cache $(abspath $(POWER_BUILD))/cache $$SIM_PLUSARGS
POWER_LAYOUT = $(LAYPNR) -no_init -threads $(POWER_THREADS) -exit

POWER = SIM_COMMAND='$(POWER_SIM)' LAYOUT_COMMAND='$(POWER_LAYOUT)' python3 scripts/power.py --design $(POWER_DESIGN) \
  --results $(POWER_RESULTS) --spef '$(POWER_SPEF)' --liberty $(POWER_LIBS) --rc $(POWER_PLATFORM)/setRC.tcl \
  --rcx-rules $(POWER_PLATFORM)/rcx_patterns.rules \
  --physical-cells "$(POWER_PHYSICAL_CELLS)" --cell-models $(POWER_BUILD)/cell_models.v \
  --sram-models $(POWER_SRAM)/verilog

.PHONY: power test-power

power: $(POWER_BUILD)/cell_models.v
	$(POWER) --build $(POWER_BUILD)

# the dump holds the design one scope below the testbench, so no pin is found
test-power: $(POWER_BUILD)/cell_models.v
	@mkdir -p $(POWER_BUILD)/tests
	@if $(POWER) --build $(POWER_BUILD)/tests/scope --runs idle --scope gravina_pda_tb \
	  > $(POWER_BUILD)/tests/scope.log 2>&1; then \
	  cat $(POWER_BUILD)/tests/scope.log; echo "FAIL $@: a dump without the design's pins passed"; exit 1; fi
	@for message in "pins without activity from the dump" "FAIL power: "; do \
	  grep -q -- "$$message" $(POWER_BUILD)/tests/scope.log \
	    || { cat $(POWER_BUILD)/tests/scope.log; echo "FAIL $@: no '$$message'"; exit 1; }; \
	done
	@echo "PASS $@: a dump read at the testbench's scope leaves every pin without activity and fails"

# power of one run by clock tree branch and unit, on the snapshot and
# parasitics that the last make power used
BRANCH_RUN ?= idle
BRANCH_SNAPSHOT = $(lastword $(sort $(wildcard $(POWER_BUILD)/*/layout.odb)))

.PHONY: power-branches

power-branches:
	@test -f "$(BRANCH_SNAPSHOT)" || { echo "FAIL $@: no power snapshot; run make power first"; exit 1; }
	@spef=$$(sed -n 's/.*parasitics spef (\(.*\))$$/\1/p' $(POWER_BUILD)/power.rpt); \
	test -f "$$spef" || { echo "FAIL $@: no parasitics named in $(POWER_BUILD)/power.rpt"; exit 1; }; \
	snapshot=$(dir $(BRANCH_SNAPSHOT)); \
	POWER_DB=$$snapshot/layout.odb POWER_LIBERTY="$(POWER_LIBS)" POWER_RC=$(POWER_PLATFORM)/setRC.tcl \
	  POWER_SDC=$$snapshot/layout.sdc POWER_SPEF=$$spef POWER_VCD=$$snapshot/$(BRANCH_RUN).vcd \
	  POWER_SCOPE=gravina_pda_tb/dut BRANCH_CLOCK_PADS="core u_pad_core_clk bunch u_pad_bunch_clk ring u_pad_ring_clk" \
	  BRANCH_REPORT=$(POWER_BUILD)/$(BRANCH_RUN)_branches.rpt \
	  $(POWER_LAYOUT) scripts/power_branches.tcl > $(POWER_BUILD)/$(BRANCH_RUN)_branches.log 2>&1 \
	  || { tail -20 $(POWER_BUILD)/$(BRANCH_RUN)_branches.log; exit 1; }
	cat $(POWER_BUILD)/$(BRANCH_RUN)_branches.rpt

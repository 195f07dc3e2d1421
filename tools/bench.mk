# chip testbench outside the sign-off command, in Poppy (four states) and in
# Verilator (two states, as sign-off runs it):
#   make bench-cases                        case files from the reference model
#   make bench-simulator BENCH_TESTS=slots  one or more runs in Poppy
#   make bench-verilator                    every run in Verilator
#   make test-bench-pins                    the pin hold check fails on a bad RTL

BUILD ?= build
GATESYN ?= gatesyn
POPPY ?= poppy
VERILATOR ?= verilator

BENCH_BUILD = $(BUILD)$(if $(LAYOUT),/$(LAYOUT))/bench
BENCH_DESIGN ?= design.json
BENCH_TESTS ?= $(shell python3 -c 'import json; print(" ".join(arg.split("=")[1] for arg in json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]))')
BENCH_PERIOD_NS ?= $(shell python3 -c 'import json; print(json.load(open("$(BENCH_DESIGN)"))["clocks"][0]["period_ns"])')
BENCH_THREADS ?= 4

# design and bench sources as the design description lists them
BENCH_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_DESIGN)"))["files"]))')
BENCH_TB = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["files"]))')

# memory models of the kit, cell models written from Liberty; the clock gate
# gets no model from Liberty, so the harness folder's is used
BENCH_SRAM_MODELS = $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
BENCH_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
BENCH_MODELS = $(BENCH_BUILD)/cell_models.v scripts/harness/sg13g2_slgcp_1.v $(BENCH_SRAM_MODELS)

$(BENCH_BUILD)/cell_models.v: $(BENCH_LIBS)
	@mkdir -p $(@D)
	$(GATESYN) models $(foreach lib,$(BENCH_LIBS),--lib $(lib)) -o $@ > $(@D)/cell_models.log 2>&1 \
	  || { cat $(@D)/cell_models.log; exit 1; }

.PHONY: bench-cases bench-simulator bench-verilator test-bench-pins

bench-cases:
	cd model && python3 -m pytest -q . && python3 gen_cases.py

# A run passes when the testbench ends with BENCH PASS, the simulator exits with 0
# and no assertion of the design failed. Verilator stops at the first failed
# assertion, so its log may hold no result at all, while Poppy reports each one and
# runs on to the testbench's BENCH PASS. The target fails when a run fails.
# $(call bench_result,LOG) after a run whose exit status is in $status
define bench_result
result="$$(grep -E 'BENCH (PASS|FAIL)' $(1) | tail -n 1)"; \
assertion="$$(grep -m 1 -E 'Assertion failed in gravina_pda_tb\.dut|\[ProcAssertFail\]' $(1))"; \
[ -z "$$assertion" ] || case "$$result" in ""|"BENCH PASS") result="BENCH FAIL: an assertion of the design failed";; esac; \
[ -n "$$result" ] || result="BENCH FAIL: no result, exit status $$status"; \
[ "$$result" != "BENCH PASS" ] || [ $$status -eq 0 ] || result="BENCH FAIL: exit status $$status"; \
printf '%-12s %s\n' $$test "$$result"; \
[ -z "$$assertion" ] || printf '%-12s %s\n' "" "$$assertion"; \
[ "$$result" = "BENCH PASS" ] || failed=$$((failed + 1))
endef

# Poppy compiles and runs in one call, so each run builds anew
bench-simulator: $(BENCH_BUILD)/cell_models.v
	@mkdir -p $(BENCH_BUILD)/poppy
	@failed=0; for test in $(BENCH_TESTS); do \
	  $(POPPY) sim $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB) --top gravina_pda_tb --seed 1 --timescale 1ns/1ps \
	    +define+FUNCTIONAL -y rtl +libext+.sv --threads $(BENCH_THREADS) --cache $(BENCH_BUILD)/poppy/cache \
	    +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_BUILD)/poppy/$$test.log 2>&1; status=$$?; \
	  $(call bench_result,$(BENCH_BUILD)/poppy/$$test.log); \
	done; \
	[ $$failed -eq 0 ] || { echo "BENCH FAIL: $$failed of $(words $(BENCH_TESTS)) runs, logs in $(BENCH_BUILD)/poppy"; exit 1; }

$(BENCH_BUILD)/verilator/gravina_pda_tb: $(BENCH_BUILD)/cell_models.v $(BENCH_RTL) $(BENCH_TB)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -DFUNCTIONAL -Irtl --x-initial unique --x-assign unique --top-module gravina_pda_tb -j $(BENCH_THREADS) \
	  --Mdir $(BENCH_BUILD)/verilator -o gravina_pda_tb $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB) \
	  > $(BENCH_BUILD)/verilator.log 2>&1 || { tail -n 40 $(BENCH_BUILD)/verilator.log; exit 1; }

bench-verilator: $(BENCH_BUILD)/verilator/gravina_pda_tb
	@failed=0; for test in $(BENCH_TESTS); do \
	  $< +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_BUILD)/verilator/$$test.log 2>&1; status=$$?; \
	  $(call bench_result,$(BENCH_BUILD)/verilator/$$test.log); \
	done; \
	[ $$failed -eq 0 ] || { echo "BENCH FAIL: $$failed of $(words $(BENCH_TESTS)) runs, logs in $(BENCH_BUILD)/verilator"; exit 1; }

# the idle run on a copy of the RTL whose idle symbol has unequal halves; the
# testbench ends with $finish after too many errors, so its log is judged and
# not Poppy's exit status
BENCH_PIN_TEST = $(BENCH_BUILD)/tests/idle_halves
BENCH_PIN_MESSAGES = "out_data changed between frames" "BENCH FAIL"

test-bench-pins: $(BENCH_BUILD)/cell_models.v
	@rm -rf $(BENCH_PIN_TEST) && mkdir -p $(BENCH_PIN_TEST)
	@cp --parents $(BENCH_RTL) $(BENCH_PIN_TEST)
	patch -p1 --batch --forward -d $(BENCH_PIN_TEST) -i $(CURDIR)/tests/cases/bench_idle_halves_unequal.patch
	-@$(POPPY) sim $(BENCH_MODELS) $(addprefix $(BENCH_PIN_TEST)/,$(BENCH_RTL)) $(BENCH_TB) --top gravina_pda_tb --seed 1 \
	  --timescale 1ns/1ps +define+FUNCTIONAL -y $(BENCH_PIN_TEST)/rtl +libext+.sv --threads $(BENCH_THREADS) \
	  +test=idle +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_PIN_TEST)/idle.log 2>&1
	@for message in $(BENCH_PIN_MESSAGES); do \
	  grep -q -- "$$message" $(BENCH_PIN_TEST)/idle.log \
	    || { tail -n 20 $(BENCH_PIN_TEST)/idle.log; echo "FAIL $@: no '$$message'"; exit 1; }; \
	done
	@echo "PASS $@: an idle symbol with unequal halves moves out_data between frames and fails"

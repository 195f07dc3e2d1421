# speed grade 135: the bench cases and the base part's TIMEOUT reset at the grade's clock

GRADE_TIMEOUT_RESET := 270
GRADE_SUFFIX := _135

# cases of the trigger latency check, which only that check runs
LATENCY_RUNS := latency_16us latency_14us

.PHONY: grade-cases grade-slots-base-reset

bench-cases: grade-cases

grade-cases:
	cd model && python3 -m pytest -q . && python3 gen_cases.py --core-period $(GRADE_PERIOD) \
	  --timeout-reset $(GRADE_TIMEOUT_RESET) --suffix $(GRADE_SUFFIX)
	cd model && python3 gen_cases.py --core-period $(GRADE_PERIOD) --timeout-reset $(GRADE_TIMEOUT_RESET) \
	  --suffix $(GRADE_SUFFIX) $(LATENCY_RUNS)

# The slots run on a copy of the sources with TIMEOUT's reset value at the
# base part's 230 must fail. At 7.407 ns that gives 13.63 us, shorter than the
# run's 14 us of front-end latency, so its triggers time out and their lanes
# are missing.
# The testbench ends with $finish after too many errors, so its log is judged
# and not the simulator's exit status.
GRADE_BASE_RESET := $(GRADE_BUILD)/base_reset
GRADE_BASE_RESET_TEST := slots$(GRADE_SUFFIX)
GRADE_BASE_RESET_LOG := $(GRADE_BASE_RESET)/$(GRADE_BASE_RESET_TEST).log
GRADE_BASE_RESET_FILES = $(addprefix $(GRADE_BASE_RESET)/,$(GRADE_BASE_FILES)) \
  $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

$(GRADE_BASE_RESET)/cell_models.v: $(BENCH_LIBS)
	@mkdir -p $(@D)
	$(call grade_cell_models,$@) > $(@D)/cell_models.log 2>&1 || { cat $(@D)/cell_models.log; exit 1; }

grade-slots-base-reset: $(GRADE_BASE_RESET)/cell_models.v
	rm -rf $(GRADE_BASE_RESET)/rtl $(GRADE_BASE_RESET_LOG)
	cp -r rtl $(GRADE_BASE_RESET)/
	sed -i "s/TIMEOUT_DEFAULT = 12'd270;/TIMEOUT_DEFAULT = 12'd230;/" $(GRADE_BASE_RESET)/rtl/pda_pkg.sv
	@grep -q "TIMEOUT_DEFAULT = 12'd230;" $(GRADE_BASE_RESET)/rtl/pda_pkg.sv \
	  || { echo "FAIL $@: the copy's TIMEOUT reset value is not 230"; exit 1; }
	@test -s tests/cases/$(GRADE_BASE_RESET_TEST).ops.hex || { echo "FAIL $@: no case $(GRADE_BASE_RESET_TEST)"; exit 1; }
	-$(call grade_bench_run,$(GRADE_BASE_RESET_FILES),$(GRADE_BASE_RESET)/rtl,$<,$(GRADE_BASE_RESET_TEST),$(GRADE_PERIOD)) \
	  > $(GRADE_BASE_RESET_LOG) 2>&1
	@grep -q "core_clk $(GRADE_PERIOD) ns" $(GRADE_BASE_RESET_LOG) \
	  || { tail -n 20 $(GRADE_BASE_RESET_LOG); echo "FAIL $@: the run did not start at $(GRADE_PERIOD) ns"; exit 1; }
	@if grep -q "BENCH PASS" $(GRADE_BASE_RESET_LOG) || ! grep -q "BENCH FAIL" $(GRADE_BASE_RESET_LOG); then \
	  tail -n 20 $(GRADE_BASE_RESET_LOG); echo "FAIL $@: the run did not fail"; exit 1; fi
	@grep -E "^ERROR|BENCH FAIL" $(GRADE_BASE_RESET_LOG)
	@grep -q -E "flags 0x[0-9a-f]{3}f, 0x0000 expected" $(GRADE_BASE_RESET_LOG) \
	  || { echo "FAIL $@: no frame with its four lanes missing"; exit 1; }
	@echo "PASS $@: with TIMEOUT at 230 the slots run at $(GRADE_PERIOD) ns times out and fails, log in $(GRADE_BASE_RESET_LOG)"

# The requirements' trigger latency at 1 MHz and full load, outside the bench runs.
# The 16 us case decides and the 14 us case is reported beside it. The cases are
# run in a second make, which reads the bench sources from the grade's design
# description once it exists.
LATENCY_TESTS := $(addsuffix $(GRADE_SUFFIX),$(LATENCY_RUNS))
LATENCY_BENCH = $(BENCH_BUILD)/verilator/gravina_pda_tb
LATENCY_CHECK = python3 scripts/trigger_latency.py --bench $(LATENCY_BENCH) --period $(GRADE_PERIOD)

CHECK_TESTS += test-check-trigger-latency

.PHONY: check-trigger-latency test-check-trigger-latency latency-bench

latency-bench: $(GRADE_DESIGN)
	@$(MAKE) --no-print-directory -s $(LATENCY_BENCH)

check-trigger-latency: latency-bench
	@$(LATENCY_CHECK) --logs $(BENCH_BUILD)/latency $(LATENCY_TESTS)

test-check-trigger-latency: latency-bench
	@mkdir -p $(CHECK_BUILD)/tests
	@$(LATENCY_CHECK) --logs $(CHECK_BUILD)/tests/latency latency_14us$(GRADE_SUFFIX) \
	  > $(CHECK_BUILD)/tests/latency_14us.log 2>&1 \
	  || { cat $(CHECK_BUILD)/tests/latency_14us.log; echo "FAIL $@: the 14 us case fails"; exit 1; }
	@grep -q "^PASS trigger latency: 14 us" $(CHECK_BUILD)/tests/latency_14us.log \
	  || { cat $(CHECK_BUILD)/tests/latency_14us.log; echo "FAIL $@: no PASS line for 14 us"; exit 1; }
	$(call expect_failure,$(CHECK_BUILD)/tests/latency_16us.log,\
	  $(LATENCY_CHECK) --logs $(CHECK_BUILD)/tests/latency latency_16us$(GRADE_SUFFIX),\
	  "FAIL trigger latency: 16 us of front-end latency at 1 MHz and full load" "NO_SLOT" "largest that holds: none")
	$(call expect_failure,$(CHECK_BUILD)/tests/latency_missing.log,\
	  $(LATENCY_CHECK) --logs $(CHECK_BUILD)/tests/latency latency_15us$(GRADE_SUFFIX) latency_14us$(GRADE_SUFFIX),\
	  "FAIL trigger latency: 15 us" "no case files latency_15us$(GRADE_SUFFIX).stim.hex" "14 us: NO_SLOT 0")
	@echo "PASS $@: the 14 us case alone passes, the 16 us case fails on its reads, a missing case fails"

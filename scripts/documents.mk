# reference documents generated from the layout

PAD_LIST_DEF ?= $(CHECK_FINAL_DEF)
PAD_LIST_RUN ?=
PAD_LIST_LEFS ?= $(CHECK_LEF_FILES)
PAD_LIST = python3 scripts/pad_list.py $(foreach lef,$(PAD_LIST_LEFS),--lef $(lef))

CHECK_TESTS += test-pad-list

.PHONY: pad-list test-pad-list

# the table names its run, so PAD_LIST_RUN must be given (make pad-list PAD_LIST_RUN=r31)
pad-list:
	$(PAD_LIST) $(PAD_LIST_DEF) --run '$(PAD_LIST_RUN)' --output doc/pads.rst

test-pad-list:
	@mkdir -p $(CHECK_BUILD)/tests
	python3 tests/cases/pad_list_cases.py good $(CHECK_BUILD)/tests/pads_good.def
	python3 tests/cases/pad_list_cases.py swapped $(CHECK_BUILD)/tests/pads_swapped.def
	@$(PAD_LIST) $(CHECK_BUILD)/tests/pads_good.def --run test --output $(CHECK_BUILD)/tests/pads_good.rst \
	  > $(CHECK_BUILD)/tests/pads_good.log || { cat $(CHECK_BUILD)/tests/pads_good.log; \
	  echo "FAIL $@: a pad ring in the specification's order fails"; exit 1; }
	$(call expect_failure,$(CHECK_BUILD)/tests/pads_swapped.log,\
	  $(PAD_LIST) $(CHECK_BUILD)/tests/pads_swapped.def,\
	  "FAIL order East: 19 pads; pad 10 from the south is out_data6" "FAIL output bus" "FAIL pad list: 2 rules failed")
	$(call expect_failure,$(CHECK_BUILD)/tests/pads_missing.log,\
	  $(PAD_LIST) $(CHECK_BUILD)/tests/missing.def,\
	  "FAIL input")
	$(call expect_failure,$(CHECK_BUILD)/tests/pads_unnamed.log,\
	  $(PAD_LIST) $(CHECK_BUILD)/tests/pads_good.def --output $(CHECK_BUILD)/tests/pads_unnamed.rst,\
	  "FAIL input: no run named")
	@echo "PASS $@: the specification's ring passes, out_clk swapped with out_data6 fails, a missing layout and an unnamed run fail"

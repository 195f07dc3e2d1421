# spare cells of the speed grade's layout, by the grade's flow settings, and
# the spare pins that a metal-only change of it takes (none in release 2.0)

GRADE_SPARES_DEF := $(GRADE_BUILD)/flow/results/6_final.def
SPARES_DEF ?= $(GRADE_SPARES_DEF)
SPARES_TAKEN ?= grade135/spares_taken.txt
SPARES_CONFIG ?= grade135/config.mk
SPARES_CHECK = python3 scripts/check_spares.py --config $(SPARES_CONFIG) $(CHECK_LEF_OPTIONS)
SPARES_CASE = python3 tests/cases/spares_case.py --config $(SPARES_CONFIG) --cell nand2 --pin A

.PHONY: check-spares test-check-spares spare-cells-doc

check-spares:
	$(SPARES_CHECK) --taken $(SPARES_TAKEN) $(SPARES_DEF)

# the table of groups and cells, from the final DEF of the run named
spare-cells-doc:
	@[ -n "$(SPARES_RUN)" ] || { echo "FAIL $@: name the run that made $(SPARES_DEF), as SPARES_RUN=rNN"; exit 1; }
	$(SPARES_CHECK) --taken $(SPARES_TAKEN) $(SPARES_DEF) --doc doc/spare_cells.rst --run $(SPARES_RUN)

# The good layout passes with its list of taken pins, and two copies of it
# fail: one without a spare NAND gate, and one with an input of that gate
# taken off its tie net. A missing or malformed list fails as well.
test-check-spares:
	@mkdir -p $(CHECK_BUILD)/tests
	@$(SPARES_CHECK) --taken $(SPARES_TAKEN) $(SPARES_DEF) > $(CHECK_BUILD)/tests/spares_good.log 2>&1 \
	  || { cat $(CHECK_BUILD)/tests/spares_good.log; echo "FAIL $@: the good layout fails"; exit 1; }
	$(SPARES_CASE) removed $(SPARES_DEF) $(CHECK_BUILD)/tests/spares_removed.def
	$(call expect_failure,$(CHECK_BUILD)/tests/spares_removed.log,\
	  $(SPARES_CHECK) --taken $(SPARES_TAKEN) $(CHECK_BUILD)/tests/spares_removed.def,\
	  "FAIL spare groups" "lacks nand2" "PASS tied inputs" "FAIL spares: 1 rules failed")
	$(SPARES_CASE) open $(SPARES_DEF) $(CHECK_BUILD)/tests/spares_open.def
	$(call expect_failure,$(CHECK_BUILD)/tests/spares_open.log,\
	  $(SPARES_CHECK) --taken $(SPARES_TAKEN) $(CHECK_BUILD)/tests/spares_open.def,\
	  "PASS spare groups" "FAIL tied inputs" "_nand2 A open" "FAIL spares: 1 rules failed")
	$(call expect_failure,$(CHECK_BUILD)/tests/spares_missing.log,\
	  $(SPARES_CHECK) --taken $(SPARES_TAKEN) $(CHECK_BUILD)/tests/missing.def,\
	  "FAIL input")
	@echo "spare_r0_c0_mux2 A0" > $(CHECK_BUILD)/tests/spares_taken_bad.txt
	$(call expect_failure,$(CHECK_BUILD)/tests/spares_taken_bad.log,\
	  $(SPARES_CHECK) --taken $(CHECK_BUILD)/tests/spares_taken_bad.txt $(SPARES_DEF),\
	  "FAIL input: $(CHECK_BUILD)/tests/spares_taken_bad.txt:1: not instance")
	$(call expect_failure,$(CHECK_BUILD)/tests/spares_taken_missing.log,\
	  $(SPARES_CHECK) --taken $(CHECK_BUILD)/tests/missing.txt $(SPARES_DEF),\
	  "FAIL input: $(CHECK_BUILD)/tests/missing.txt: cannot read")
	@rm -f $(CHECK_BUILD)/tests/spares_removed.def $(CHECK_BUILD)/tests/spares_open.def
	@echo "PASS $@: the layout passes with its taken pins, a missing spare, an open spare input, a missing DEF," \
	  "a list line without a net and a missing list fail"

# spare pins that release 2.1 takes, held to its final DEF, and the list
# against release 2.0's DEF, where every spare is still free

REV1_SPARES_DEF ?= $(abspath $(BUILD))/$(TOP)_135_rev1/flow/results/6_final.def
REV1_SPARES_TAKEN ?= rev1/spares_taken.txt

.PHONY: test-check-spares-rev1 spares-stand-in test-check-spares-stand-in

# spare_tests DEF, LIST: the layout passes with its list, and fails with a
# taken input opened or with a load added to a taken output in the list;
# 2.0's layout fails with the list
define spare_tests
	@mkdir -p $(CHECK_BUILD)/tests
	@$(SPARES_CHECK) --taken $(2) $(1) > $(CHECK_BUILD)/tests/spares_rev1_good.log 2>&1 \
	  || { cat $(CHECK_BUILD)/tests/spares_rev1_good.log; echo "FAIL $@: $(1) fails with $(2)"; exit 1; }
	$(SPARES_CASE) open $(1) $(CHECK_BUILD)/tests/spares_rev1_open.def --taken $(2)
	$(call expect_failure,$(CHECK_BUILD)/tests/spares_rev1_open.log,\
	  $(SPARES_CHECK) --taken $(2) $(CHECK_BUILD)/tests/spares_rev1_open.def,\
	  "FAIL taken pins" "open. listed on" "PASS tied inputs" "FAIL spares: 1 rules failed")
	awk '!added && !/^ *#/ && NF > 3 { $$0 = $$0 " PIN no_port"; added = 1 } 1' $(2) \
	  > $(CHECK_BUILD)/tests/spares_rev1_loads.txt
	@grep -q "PIN no_port" $(CHECK_BUILD)/tests/spares_rev1_loads.txt \
	  || { echo "FAIL $@: $(2) lists no taken output"; exit 1; }
	$(call expect_failure,$(CHECK_BUILD)/tests/spares_rev1_loads.log,\
	  $(SPARES_CHECK) --taken $(CHECK_BUILD)/tests/spares_rev1_loads.txt $(1),\
	  "FAIL taken pins" "does not drive PIN no_port" "FAIL spares: 1 rules failed")
	$(call expect_failure,$(CHECK_BUILD)/tests/spares_rev1_on_2_0.log,\
	  $(SPARES_CHECK) --taken $(2) $(GRADE_SPARES_DEF),\
	  "FAIL taken pins" "listed on" "PASS tied inputs" "FAIL spares: 1 rules failed")
	@rm -f $(CHECK_BUILD)/tests/spares_rev1_open.def
	@echo "PASS $@: $(1) passes with $(2), and fails with a taken input opened or a load added to the list;" \
	  "release 2.0's layout fails with the list"
endef

test-check-spares-rev1:
	$(call spare_tests,$(REV1_SPARES_DEF),$(REV1_SPARES_TAKEN))

# A stand-in for 2.1 made from 2.0's DEF: the spare multiplexer nearest the
# ring controller takes three inputs of a shift register's next-state gate
# and drives that register's D pin in the gate's place.
SPARES_STAND_IN_DEF = $(CHECK_BUILD)/tests/spares_stand_in.def
SPARES_STAND_IN_TAKEN = $(CHECK_BUILD)/tests/spares_stand_in.txt

spares-stand-in:
	@mkdir -p $(CHECK_BUILD)/tests
	$(SPARES_CASE) take $(GRADE_SPARES_DEF) $(SPARES_STAND_IN_DEF) --list $(SPARES_STAND_IN_TAKEN) \
	  --instance spare_r8_c6_mux2 --move A0 _007277_ --move A1 _007278_ --move S _007283_ --move X _007284_ \
	  $(CHECK_LEF_OPTIONS)

test-check-spares-stand-in: spares-stand-in
	$(call spare_tests,$(SPARES_STAND_IN_DEF),$(SPARES_STAND_IN_TAKEN))
	@rm -f $(SPARES_STAND_IN_DEF)

# release 2.1 starts from release 2.0's final database as run r45 left it, and
# its GDS differs from release 2.0's on Metal1 to Metal5 and Via1 to Via4 only

REV1_BASE_DEF ?= $(abspath $(BUILD))/$(TOP)_135/flow/results/6_final.def
REV1_BASE_GDS ?= $(abspath $(BUILD))/$(TOP)_135/gds/$(TOP).gds
REV1_BASE_ODB ?= $(abspath $(BUILD))/$(TOP)_135/flow/results/6_final.odb
REV1_BASE_SDC ?= $(abspath $(BUILD))/$(TOP)_135/flow/results/6_final.sdc
rev1_start_hash = python3 scripts/layout_hash.py --check $(REV1_HASHES) --def $(1) --gds $(2) --odb $(3) --sdc $(REV1_BASE_SDC)
REV1_GDS ?= $(abspath $(BUILD))/$(TOP)_135_rev1/gds/$(TOP).gds
REV1_HASHES := rev1/start_hashes.txt
REV1_LAYER_NAMES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
REV1_THREADS ?= 4
REV1_TESTS ?= $(abspath $(BUILD))/$(TOP)_135_rev1/tests
REV1_KLAYOUT_PYTHON = $(or $(PYTHON_EXE),python3)
rev1_compare = $(REV1_KLAYOUT_PYTHON) scripts/compare_gds.py $(REV1_BASE_GDS) $(1) --layer-names $(REV1_LAYER_NAMES) \
  --threads $(REV1_THREADS)

.PHONY: rev1-start-check rev1-gds-compare test-rev1-start-check test-rev1-gds-compare

rev1-start-check:
	$(call rev1_start_hash,$(REV1_BASE_DEF),$(REV1_BASE_GDS),$(REV1_BASE_ODB))

rev1-gds-compare: rev1-start-check
	$(call rev1_compare,$(REV1_GDS))

# rev1_expect_failure LOG, COMMAND, MESSAGES: the command fails and prints each message
define rev1_expect_failure
	@if $(2) > $(1) 2>&1; then cat $(1); echo "FAIL $@: the check passed a bad input"; exit 1; fi
	@for message in $(3); do \
	  grep -q -- "$$message" $(1) || { cat $(1); echo "FAIL $@: no '$$message'"; exit 1; }; \
	done
endef

# a copy of the final DEF with the first placed cell one site to the right,
# a GDS cut short, a database with one byte changed and a missing DEF
test-rev1-start-check:
	@mkdir -p $(REV1_TESTS)
	perl -pe '$$moved ||= s/(\+ PLACED \( )(\d+)/$$1 . ($$2 + 480)/e' $(REV1_BASE_DEF) > $(REV1_TESTS)/moved.def
	@diff $(REV1_BASE_DEF) $(REV1_TESTS)/moved.def | grep -c '^>' | grep -qx 1 \
	  || { echo "FAIL $@: the copy of the DEF does not differ in one line"; exit 1; }
	$(call rev1_expect_failure,$(REV1_TESTS)/moved.log,\
	  $(call rev1_start_hash,$(REV1_TESTS)/moved.def,$(REV1_BASE_GDS),$(REV1_BASE_ODB)),\
	  "FAIL def $(REV1_TESTS)/moved.def" "PASS gds" "PASS odb" "FAIL layout hashes: 1 of 4")
	head -c 1000000 $(REV1_BASE_GDS) > $(REV1_TESTS)/short.gds
	$(call rev1_expect_failure,$(REV1_TESTS)/short.log,\
	  $(call rev1_start_hash,$(REV1_BASE_DEF),$(REV1_TESTS)/short.gds,$(REV1_BASE_ODB)),\
	  "PASS def" "FAIL gds $(REV1_TESTS)/short.gds: ends inside a record" "FAIL layout hashes: 1 of 4")
	cp $(REV1_BASE_ODB) $(REV1_TESTS)/changed.odb
	printf '\377' | dd of=$(REV1_TESTS)/changed.odb bs=1 seek=1000000 conv=notrunc status=none
	$(call rev1_expect_failure,$(REV1_TESTS)/changed_odb.log,\
	  $(call rev1_start_hash,$(REV1_BASE_DEF),$(REV1_BASE_GDS),$(REV1_TESTS)/changed.odb),\
	  "PASS def" "PASS gds" "FAIL odb $(REV1_TESTS)/changed.odb" "FAIL layout hashes: 1 of 4")
	$(call rev1_expect_failure,$(REV1_TESTS)/missing.log,\
	  $(call rev1_start_hash,$(REV1_TESTS)/missing.def,$(REV1_BASE_GDS),$(REV1_BASE_ODB)),\
	  "FAIL def $(REV1_TESTS)/missing.def: .*No such file" "FAIL layout hashes: 1 of 4")
	@rm -f $(REV1_TESTS)/moved.def $(REV1_TESTS)/short.gds $(REV1_TESTS)/changed.odb
	@echo "PASS $@: a placement moved by one site, a GDS cut short, a changed database and a missing DEF fail"

# An Activ fill shape moved by 0.1 um must fail on Activ.filler, and a Metal3
# wire moved as far must pass with its difference reported.
test-rev1-gds-compare:
	@mkdir -p $(REV1_TESTS)
	$(REV1_KLAYOUT_PYTHON) tests/cases/gds_case.py $(REV1_BASE_GDS) $(REV1_TESTS)/activ_moved.gds --layer 1/22
	$(call rev1_expect_failure,$(REV1_TESTS)/activ_moved.log,\
	  $(call rev1_compare,$(REV1_TESTS)/activ_moved.gds),\
	  "^FAIL *1/22 *Activ.filler *0.8000" "FAIL compare_gds: 1 of .* Activ.filler 1/22")
	$(REV1_KLAYOUT_PYTHON) tests/cases/gds_case.py $(REV1_BASE_GDS) $(REV1_TESTS)/metal3_moved.gds --layer 30/0
	@$(call rev1_compare,$(REV1_TESTS)/metal3_moved.gds) > $(REV1_TESTS)/metal3_moved.log 2>&1 \
	  || { cat $(REV1_TESTS)/metal3_moved.log; echo "FAIL $@: a Metal3 change fails"; exit 1; }
	@for message in "^allowed *30/0 *Metal3.drawing" "PASS compare_gds"; do \
	  grep -q -- "$$message" $(REV1_TESTS)/metal3_moved.log \
	    || { cat $(REV1_TESTS)/metal3_moved.log; echo "FAIL $@: no '$$message'"; exit 1; }; \
	done
	@[ $$(grep -c '^allowed' $(REV1_TESTS)/metal3_moved.log) -eq 1 ] \
	  || { cat $(REV1_TESTS)/metal3_moved.log; echo "FAIL $@: the Metal3 change shows on other layers"; exit 1; }
	$(call rev1_expect_failure,$(REV1_TESTS)/missing_gds.log,\
	  $(call rev1_compare,$(REV1_TESTS)/missing.gds),\
	  "FAIL compare_gds: cannot read $(REV1_TESTS)/missing.gds")
	@rm -f $(REV1_TESTS)/activ_moved.gds $(REV1_TESTS)/metal3_moved.gds
	@echo "PASS $@: an Activ fill shape moved fails on Activ.filler, a Metal3 wire moved passes, a missing GDS fails"

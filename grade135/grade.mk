# project checks of the speed grade

# the memories' clock leads over their read registers, at the slow corner with
# on-chip variation, on the routed layout with sign-off's extraction
MACRO_LEAD_AIMS := RM_IHPSG13_1P_512x32_c2_bm_bist 0.10 RM_IHPSG13_1P_256x64_c2_bm_bist 0.10 \
  RM_IHPSG13_2P_512x32_c2_bm_bist 0.25
MACRO_LEAD_HIGH := RM_IHPSG13_1P_512x32_c2_bm_bist 2.0 RM_IHPSG13_1P_256x64_c2_bm_bist 2.0 \
  RM_IHPSG13_2P_512x32_c2_bm_bist 2.0

.PHONY: check-macro-lead test-check-macro-lead

check-macro-lead:
	$(CHECK_TIMING) CHECK_LIBS="$(CHECK_SLOW_LIBS)" CHECK_SPEF=$(CHECK_SLOW_SPEF) CHECK_AIMS="$(MACRO_LEAD_AIMS)" \
	  $(CHECK_OPENROAD) scripts/macro_lead.tcl

# aims over any lead the layout gives, and a missing extraction, both fail
test-check-macro-lead:
	$(call expect_failure,$(CHECK_BUILD)/tests/macro_lead_high.log,\
	  $(CHECK_TIMING) CHECK_LIBS="$(CHECK_SLOW_LIBS)" CHECK_AIMS="$(MACRO_LEAD_HIGH)" $(CHECK_OPENROAD) scripts/macro_lead.tcl,\
	  "FAIL u_core/u_out_buffer/u_sram: lead" "FAIL macro lead: 11 of 11 memories under their aims")
	$(call expect_failure,$(CHECK_BUILD)/tests/macro_lead_spef.log,\
	  $(CHECK_TIMING) CHECK_LIBS="$(CHECK_SLOW_LIBS)" CHECK_SPEF=$(CHECK_BUILD)/tests/none.spef CHECK_AIMS="$(MACRO_LEAD_AIMS)" \
	  $(CHECK_OPENROAD) scripts/macro_lead.tcl,\
	  "FAIL macro lead: CHECK_SPEF: cannot read")
	@echo "PASS $@: aims over the layout's leads fail on every memory, a missing extraction fails"

# equivalence of the grade's routed netlist with its RTL, scan held off, in two
# proofs as for release 1.1: the synthesis against the RTL, then the routed
# netlist, clock tree and spare cells included, against that synthesis
.PHONY: grade-equivalence grade-equivalence-synth grade-equivalence-layout

GRADE_EQ_DIR = $(shell mkdir -p $(GRADE_BUILD) && cd $(GRADE_BUILD) && pwd -P)/eqcheck
grade_only = @[ "$(LAYOUT)" = 135 ] || { echo "FAIL $@: give LAYOUT=135"; exit 1; }

grade-equivalence: grade-equivalence-synth grade-equivalence-layout

grade-equivalence-synth: EQ_DIR = $(GRADE_EQ_DIR)/synth
grade-equivalence-synth: $(SYNTH_NETLIST)
	$(grade_only)
	$(EQ_PREPARE)
	cp $(SYNTH_NETLIST) $(EQ_NETLIST)
	$(EQ_RUN)

grade-equivalence-layout: EQ_DIR = $(GRADE_EQ_DIR)/layout
grade-equivalence-layout: $(FLOW_RESULTS)/6_1_fill.odb $(SYNTH_NETLIST) flow/eq_netlist.tcl
	$(grade_only)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	cp $(SYNTH_NETLIST) $(EQ_GOLDEN_NETLIST)
	FLOW_DB=$(FLOW_RESULTS)/6_1_fill.odb FLOW_VERILOG=$(EQ_NETLIST) SCAN_OUTPUT_MUX='*u_test_mux' \
	  FLOW_PHYSICAL_CELLS="bondpad_70x70 sg13g2_Corner sg13g2_Filler* sg13g2_fill_*" \
	  $(PNR_RUN) flow/eq_netlist.tcl > $(EQ_DIR)/netlist.log 2>&1 || { tail -20 $(EQ_DIR)/netlist.log; exit 1; }
	$(EQ_NETLIST_RUN)

ifeq ($(LAYOUT),135)
CHECK_TESTS += test-check-macro-lead test-check-spares
endif

# the kit's extra DRC rules alone on the grade's GDS (about five hours on one
# core), from a copy of its configuration with them switched on
.PHONY: grade-drc-extra

grade-drc-extra: gds
	$(grade_only)
	@mkdir -p $(BUILD)/drc_extra
	sed 's/^extra_rules = false$$/extra_rules = true/' $(GRADE_SIGNOFF_CONFIG) > $(BUILD)/drc_extra/$(TOP)_135.toml
	grep -q '^extra_rules = true$$' $(BUILD)/drc_extra/$(TOP)_135.toml
	signoff run $(BUILD)/drc_extra/$(TOP)_135.toml -D build=$(BUILD) --only drc --out $(BUILD)/signoff/drc_extra_135

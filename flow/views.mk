# hand-off views of the final layout: GDS, abstract, timing models, netlists,
# parasitics and constraints, each read back by a tool that uses it

# layout of the views; eco/layout.mk sets these for LAYOUT=eco, with a stamp of
# the change's files in place of the flow's stages as the views' prerequisite
VIEWS_BUILD ?= $(FLOW_BUILD)
VIEWS_DB ?= $(FLOW_RESULTS)/6_1_fill.odb
VIEWS_DEF ?= $(FINAL_DEF)
VIEWS_SOURCE_GDS ?= $(FINAL_GDS)
VIEWS_SEALED_GDS ?= $(GDS_DIR)/sealed.gds
VIEWS_GDS_INPUT ?= $(VIEWS_SOURCE_GDS)
VIEWS_DEF_INPUT ?= $(VIEWS_DEF)

VIEWS_DIR := $(VIEWS_BUILD)/views
VIEWS_WORK := $(VIEWS_BUILD)/views_work
STA ?= sta

VIEWS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES := func shift capture mbist

TYP_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
SRAM_TYP_LIBS := $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_typ_1p20V_25C.lib)
VIEWS_LIBS_slow_1p08V_125C := $(SLOW_LIBS) $(SRAM_SLOW_LIBS)
VIEWS_LIBS_typ_1p20V_25C := $(TYP_LIBS) $(SRAM_TYP_LIBS)
VIEWS_LIBS_fast_1p32V_m40C := $(FAST_LIBS) $(SRAM_FAST_LIBS)

# Capacitance of each corner against the kit's nominal rules, as sign-off
# extracts its maximum and minimum RC corners.
VIEWS_RC_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
VIEWS_RC_SCALE_slow_1p08V_125C := 1.12
VIEWS_RC_SCALE_typ_1p20V_25C := 1
VIEWS_RC_SCALE_fast_1p32V_m40C := 0.88

# cells without logic, left out of the netlist without supplies
VIEWS_BOND_PAD := bondpad_70x70
VIEWS_PHYSICAL_CELLS := $(VIEWS_BOND_PAD) sg13g2_Corner sg13g2_Filler* sg13g2_fill_*

# the model's tables against the chip's own timing at the constraints' slews
# and loads; the interpolation in the model stays within a few ps
VIEWS_ARC_TOLERANCE := 0.02

VIEWS_GDS := $(VIEWS_DIR)/$(TOP).gds
VIEWS_LEF := $(VIEWS_DIR)/$(TOP).lef
VIEWS_NETLIST := $(VIEWS_DIR)/$(TOP).v
VIEWS_PG_NETLIST := $(VIEWS_DIR)/$(TOP).pg.v
VIEWS_PORTS := $(VIEWS_WORK)/ports.txt
VIEWS_SPEFS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef)
VIEWS_LIBERTIES := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
VIEWS_SDCS := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(TOP).$(mode).sdc)
VIEW_FILES := $(VIEWS_GDS) $(VIEWS_LEF) $(VIEWS_NETLIST) $(VIEWS_PG_NETLIST) $(VIEWS_SPEFS) $(VIEWS_LIBERTIES) $(VIEWS_SDCS)

VIEW_CHECKS := views-check-gds views-check-lef views-check-netlist views-check-pg-netlist \
  $(foreach corner,$(VIEWS_CORNERS),views-check-spef-$(corner)) \
  $(foreach corner,$(VIEWS_CORNERS),views-check-liberty-$(corner)) \
  $(foreach mode,$(VIEWS_MODES),views-check-sdc-$(mode))
VIEW_TESTS := test-views-gds test-views-lef test-views-lef-obstruction test-views-netlist test-views-spef test-views-liberty \
  test-views-sdc

.PHONY: views views-tests views-check-gds views-check-lef views-check-netlist views-check-pg-netlist $(VIEW_TESTS)

# every check runs, and the views fail if one does
views: $(VIEW_FILES)
	@mkdir -p $(VIEWS_WORK)
	@passed=0; failed=0; rm -f $(VIEWS_DIR)/checks.rpt; \
	for check in $(VIEW_CHECKS); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); fi; \
	  cat $(VIEWS_WORK)/$${check#views-check-}.rpt >> $(VIEWS_DIR)/checks.rpt 2>/dev/null; \
	done; \
	echo "views: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# GDS
$(VIEWS_GDS): $(VIEWS_GDS_INPUT)
	@mkdir -p $(VIEWS_DIR)
	cp $(VIEWS_SOURCE_GDS) $@

# abstract and netlists, with the ports, pads and special nets that the checks compare
$(VIEWS_LEF) $(VIEWS_NETLIST) $(VIEWS_PG_NETLIST) $(VIEWS_PORTS) &: $(VIEWS_DEF_INPUT) flow/views.tcl
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	FLOW_DB=$(VIEWS_DB) VIEWS_PORTS=$(VIEWS_PORTS) VIEWS_LEF=$(VIEWS_LEF) \
	  VIEWS_NETLIST=$(VIEWS_NETLIST) VIEWS_PG_NETLIST=$(VIEWS_PG_NETLIST) \
	  VIEWS_PHYSICAL_CELLS="$(VIEWS_PHYSICAL_CELLS)" VIEWS_BOND_PAD=$(VIEWS_BOND_PAD) \
	  $(PNR_RUN) flow/views.tcl > $(VIEWS_WORK)/views.log 2>&1 || { tail -20 $(VIEWS_WORK)/views.log; exit 1; }

# Parasitics by OpenROAD's extractor, from the final DEF. The layout tool's own
# extraction counts less via resistance than the kit's extractor that sign-off
# runs: on run r31 it put out_data 0.45 ns earlier at the slow corner, and the
# lag window check read 2.258 ns at the fast one, under its 2.42 ns limit,
# where sign-off's parasitics give 2.543 ns.
$(VIEWS_SPEFS) &: $(VIEWS_DEF_INPUT) flow/views_spef.tcl
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	VIEWS_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)" FLOW_DEF=$(VIEWS_DEF) VIEWS_RC_RULES=$(VIEWS_RC_RULES) \
	  VIEWS_WORK=$(VIEWS_WORK) \
	  VIEWS_SPEFS="$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef $(VIEWS_RC_SCALE_$(corner)))" \
	  $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit flow/views_spef.tcl > $(VIEWS_WORK)/spef.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/spef.log; exit 1; }

# constraints of each mode, as the flow reads and writes them
$(VIEWS_DIR)/$(TOP).%.sdc: $(VIEWS_DEF_INPUT) flow/views_sdc.tcl flow/load_layout.tcl $(FLOW_SDC)
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	$(LAYOUT_ENV) FLOW_DB=$(VIEWS_DB) SIGNOFF_MODE=$* VIEWS_SDC=$@ \
	  $(PNR_RUN) flow/views_sdc.tcl > $(VIEWS_WORK)/sdc_$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/sdc_$*.log; exit 1; }

# Timing models, each in a session with its corner alone, since with several
# corners loaded a fast model takes the slow corner's delays. A driving cell
# would go into every arc from its port, in the slow library's delays at every
# corner, so the models' constraints leave set_driving_cell out.
$(VIEWS_WORK)/model.sdc: $(FLOW_SDC)
	@mkdir -p $(VIEWS_WORK)
	sed '/set_driving_cell/d' $< > $@

$(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_WORK)/chip_arcs_%.txt: $(VIEWS_DIR)/$(TOP)_%.spef $(VIEWS_WORK)/model.sdc \
    flow/views_model.tcl scripts/views_arcs.tcl
	FLOW_DB=$(VIEWS_DB) SIGNOFF_MODE=func VIEWS_LIBS="$(VIEWS_LIBS_$*)" VIEWS_MODEL_SDC=$(VIEWS_WORK)/model.sdc \
	  VIEWS_SPEF=$< VIEWS_LIBRARY=$(TOP)_$* VIEWS_LIBERTY=$(VIEWS_DIR)/$(TOP)_$*.lib \
	  VIEWS_CHIP_ARCS=$(VIEWS_WORK)/chip_arcs_$*.txt \
	  $(PNR_RUN) flow/views_model.tcl > $(VIEWS_WORK)/model_$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/model_$*.log; exit 1; }

# read-back checks, each on the views as they stand; one whose view is missing fails
# view_check NAME, COMMAND: the command writes $(VIEWS_WORK)/NAME.rpt, which
# must end in a PASS line; a crash or a missing report fails too
define view_check
	@mkdir -p $(VIEWS_WORK) && rm -f $(VIEWS_WORK)/$(1).rpt $(VIEWS_WORK)/$(1).rpt.*
	@VIEWS_NAME="$(subst -, ,$(1))" VIEWS_REPORT=$(VIEWS_WORK)/$(1).rpt $(2) > $(VIEWS_WORK)/$(1).log 2>&1; status=$$?; \
	  [ $$status -eq 0 ] && tail -1 $(VIEWS_WORK)/$(1).rpt 2>/dev/null | grep -q '^PASS ' \
	  || { grep -q '^FAIL ' $(VIEWS_WORK)/$(1).rpt 2>/dev/null \
	    || echo "FAIL $(subst -, ,$(1)): no result (exit $$status), see $(VIEWS_WORK)/$(1).log" >> $(VIEWS_WORK)/$(1).rpt; \
	    cat $(VIEWS_WORK)/$(1).rpt; exit 1; }
	@cat $(VIEWS_WORK)/$(1).rpt
endef

VIEWS_CHECK_ENV = VIEWS_TOP=$(TOP) VIEWS_PORTS=$(VIEWS_PORTS) VIEWS_PHYSICAL_CELLS="$(VIEWS_PHYSICAL_CELLS)" \
  VIEWS_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)"

views-check-gds:
	$(call view_check,gds,$(or $(PYTHON_EXE),python3) scripts/views_gds.py $(VIEWS_GDS) --reference $(VIEWS_SOURCE_GDS) \
	  --ports $(VIEWS_PORTS) --top $(TOP) --report $(VIEWS_WORK)/gds.rpt)

views-check-lef:
	$(call view_check,lef,$(VIEWS_CHECK_ENV) VIEWS_TECH_LEF=$(TECH_LEF) VIEWS_LEF=$(VIEWS_LEF) \
	  $(PNR_RUN) scripts/views_lef.tcl)

views-check-netlist:
	$(call view_check,netlist,$(VIEWS_CHECK_ENV) VIEWS_LIBS="$(VIEWS_LIBS_slow_1p08V_125C)" VIEWS_NETLIST=$(VIEWS_NETLIST) \
	  $(PNR_RUN) scripts/views_netlist.tcl)

views-check-pg-netlist:
	$(call view_check,pg-netlist,$(VIEWS_CHECK_ENV) VIEWS_LIBS="$(VIEWS_LIBS_slow_1p08V_125C)" \
	  VIEWS_NETLIST=$(VIEWS_PG_NETLIST) VIEWS_SUPPLIES=1 $(PNR_RUN) scripts/views_netlist.tcl)

# parasitics onto the netlist with supplies, which has every net and instance
views-check-spef-%:
	$(call view_check,spef-$*,$(VIEWS_CHECK_ENV) VIEWS_LIBS="$(VIEWS_LIBS_$*)" VIEWS_NETLIST=$(VIEWS_PG_NETLIST) \
	  VIEWS_SPEF=$(VIEWS_DIR)/$(TOP)_$*.spef VIEWS_RC_SCALE=$(VIEWS_RC_SCALE_$*) \
	  $(PNR_RUN) scripts/views_spef.tcl)

# The model is read by the open timer, in place of the chip on a board of its
# own with the functional mode's port constraints.
views-check-liberty-%:
	$(call view_check,liberty-$*,VIEWS_LIBERTY=$(VIEWS_DIR)/$(TOP)_$*.lib VIEWS_CHIP_ARCS=$(VIEWS_WORK)/chip_arcs_$*.txt \
	  VIEWS_SDC=$(VIEWS_DIR)/$(TOP).func.sdc VIEWS_NETLIST=$(VIEWS_NETLIST) VIEWS_ARC_TOLERANCE=$(VIEWS_ARC_TOLERANCE) \
	  $(STA) -no_init -exit scripts/views_liberty.tcl)

views-check-sdc-%:
	$(call view_check,sdc-$*,$(VIEWS_CHECK_ENV) VIEWS_LIBS="$(VIEWS_LIBS_slow_1p08V_125C)" VIEWS_NETLIST=$(VIEWS_NETLIST) \
	  VIEWS_SDC=$(VIEWS_DIR)/$(TOP).$*.sdc $(PNR_RUN) scripts/views_sdc.tcl)

# each check is seen to fail on a faulty copy of its view
VIEWS_TESTS := $(VIEWS_WORK)/tests

views-tests:
	@passed=0; failed=0; \
	for test in $(VIEW_TESTS); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$test; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "failed: $$test"; fi; \
	done; \
	echo "view tests: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

test-views-gds:
	@rm -rf $(VIEWS_TESTS)/gds* && mkdir -p $(VIEWS_TESTS)
	$(call expect_failure,$(VIEWS_TESTS)/gds.log,\
	  $(or $(PYTHON_EXE),python3) scripts/views_gds.py $(VIEWS_SEALED_GDS) --reference $(VIEWS_SEALED_GDS) \
	    --ports $(VIEWS_PORTS) --top $(TOP) --report $(VIEWS_TESTS)/gds.rpt,\
	  "FAIL gds: no fill")
	@echo "PASS $@: the sealed GDS before fill fails"

test-views-lef:
	@rm -rf $(VIEWS_TESTS)/lef* && mkdir -p $(VIEWS_TESTS)
	sed 's/^\(  [A-Z]* \)status$$/\1status_n/' $(VIEWS_LEF) > $(VIEWS_TESTS)/renamed.lef
	$(call expect_failure,$(VIEWS_TESTS)/lef.log,\
	  VIEWS_NAME=lef VIEWS_REPORT=$(VIEWS_TESTS)/lef.rpt $(VIEWS_CHECK_ENV) VIEWS_TECH_LEF=$(TECH_LEF) \
	    VIEWS_LEF=$(VIEWS_TESTS)/renamed.lef $(PNR_RUN) scripts/views_lef.tcl,\
	  "FAIL lef: pin status_n is no port")
	@echo "PASS $@: a renamed pin fails"

test-views-lef-obstruction:
	@rm -rf $(VIEWS_TESTS)/obstruction* && mkdir -p $(VIEWS_TESTS)
	awk 'FNR == NR { if ($$1 == "pad" && $$2 == "status") box = $$3 " " $$4 " " $$5 " " $$6; next } \
	  { print } /^    LAYER TopMetal2 ;$$/ { print "     RECT  " box " ;" }' \
	  $(VIEWS_PORTS) $(VIEWS_LEF) > $(VIEWS_TESTS)/obstruction.lef
	$(call expect_failure,$(VIEWS_TESTS)/obstruction.log,\
	  VIEWS_NAME=lef VIEWS_REPORT=$(VIEWS_TESTS)/obstruction.rpt $(VIEWS_CHECK_ENV) VIEWS_TECH_LEF=$(TECH_LEF) \
	    VIEWS_LEF=$(VIEWS_TESTS)/obstruction.lef $(PNR_RUN) scripts/views_lef.tcl,\
	  "FAIL lef: pin status overlaps the obstruction on TopMetal2")
	@echo "PASS $@: an obstruction over the status pad fails"

test-views-netlist:
	@rm -rf $(VIEWS_TESTS)/netlist* && mkdir -p $(VIEWS_TESTS)
	sed '/^    test_mode,$$/d; /^ input test_mode;$$/d' $(VIEWS_NETLIST) > $(VIEWS_TESTS)/netlist.v
	$(call expect_failure,$(VIEWS_TESTS)/netlist.log,\
	  VIEWS_NAME=netlist VIEWS_REPORT=$(VIEWS_TESTS)/netlist.rpt $(VIEWS_CHECK_ENV) \
	    VIEWS_LIBS="$(VIEWS_LIBS_slow_1p08V_125C)" VIEWS_NETLIST=$(VIEWS_TESTS)/netlist.v $(PNR_RUN) scripts/views_netlist.tcl,\
	  "FAIL netlist: no port test_mode")
	@echo "PASS $@: a netlist without the test_mode port fails"

test-views-spef:
	@rm -rf $(VIEWS_TESTS)/spef* && mkdir -p $(VIEWS_TESTS)
	awk '/^\*D_NET/ && !cut {skip = 1; cut = 1} !skip; /^\*END/ {skip = 0}' \
	  $(VIEWS_DIR)/$(TOP)_typ_1p20V_25C.spef > $(VIEWS_TESTS)/spef.spef
	$(call expect_failure,$(VIEWS_TESTS)/spef.log,\
	  VIEWS_NAME=spef VIEWS_REPORT=$(VIEWS_TESTS)/spef.rpt $(VIEWS_CHECK_ENV) VIEWS_LIBS="$(VIEWS_LIBS_typ_1p20V_25C)" \
	    VIEWS_NETLIST=$(VIEWS_PG_NETLIST) VIEWS_SPEF=$(VIEWS_TESTS)/spef.spef VIEWS_RC_SCALE=1 \
	    $(PNR_RUN) scripts/views_spef.tcl,\
	  "FAIL spef: 1 drivers without parasitics")
	@echo "PASS $@: a file without one net fails"

test-views-liberty:
	@rm -rf $(VIEWS_TESTS)/liberty* && mkdir -p $(VIEWS_TESTS)
	$(call expect_failure,$(VIEWS_TESTS)/liberty.log,\
	  VIEWS_NAME=liberty VIEWS_REPORT=$(VIEWS_TESTS)/liberty.rpt VIEWS_LIBERTY=$(VIEWS_DIR)/$(TOP)_fast_1p32V_m40C.lib \
	    VIEWS_CHIP_ARCS=$(VIEWS_WORK)/chip_arcs_slow_1p08V_125C.txt VIEWS_SDC=$(VIEWS_DIR)/$(TOP).func.sdc \
	    VIEWS_NETLIST=$(VIEWS_NETLIST) VIEWS_ARC_TOLERANCE=$(VIEWS_ARC_TOLERANCE) $(STA) -no_init -exit scripts/views_liberty.tcl,\
	  "FAIL liberty: 10 arcs off the chip's" "bunch_clk to out_data")
	@echo "PASS $@: the fast model against the slow chip fails"

test-views-sdc:
	@rm -rf $(VIEWS_TESTS)/sdc* && mkdir -p $(VIEWS_TESTS)
	sed 's#u_join/B}#u_joint/B}#' \
	  $(VIEWS_DIR)/$(TOP).func.sdc > $(VIEWS_TESTS)/sdc.sdc
	$(call expect_failure,$(VIEWS_TESTS)/sdc.log,\
	  VIEWS_NAME=sdc VIEWS_REPORT=$(VIEWS_TESTS)/sdc.rpt $(VIEWS_CHECK_ENV) VIEWS_LIBS="$(VIEWS_LIBS_slow_1p08V_125C)" \
	    VIEWS_NETLIST=$(VIEWS_NETLIST) VIEWS_SDC=$(VIEWS_TESTS)/sdc.sdc $(PNR_RUN) scripts/views_sdc.tcl,\
	  "FAIL sdc")
	@echo "PASS $@: a constraint on a misnamed pin fails"

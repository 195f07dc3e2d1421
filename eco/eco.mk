# functional change on the frozen layout of release 1.0: the patches of eco/
# applied to a copy of the sources, a synthesis of that copy, and the change
# made on the release's final database

ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_BASE_FILES := $(RTL_FILES)
ECO_BUILD := $(FLOW_BUILD)/eco
ECO_SOURCES := $(ECO_BUILD)/sources
ECO_DESIGN := $(ECO_SOURCES)/design.json
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_WORK := $(ECO_BUILD)/flow
ECO_RESULTS := $(ECO_WORK)/results
ECO_REPORTS := $(ECO_WORK)/reports
ECO_START_DB := $(FLOW_RESULTS)/6_final.odb
ECO_START_DEF := $(FINAL_DEF)
ECO_DB := $(ECO_RESULTS)/6_1_fill.odb
ECO_FINAL_DEF := $(ECO_RESULTS)/6_final.def
ECO_PLACED_DEF := $(ECO_RESULTS)/eco_place.def
ECO_GDS_DIR := $(ECO_BUILD)/gds
ECO_GDS := $(ECO_GDS_DIR)/$(TOP).gds
ECO_SIGNOFF_CONFIG := signoff/$(TOP)_eco.toml

.PHONY: eco eco-sources eco-synth eco-layout eco-gds

eco: eco-gds $(ECO_PLACED_DEF)

# sources: the repository's RTL and testbench with every patch applied, and a
# design description that names the copies
$(FLOW_STAMPS)/eco_sources.sha: FORCE
	$(call stamp,eco_sources,cat design.json $(ECO_BASE_FILES) tb/*.sv $(ECO_PATCHES))

$(ECO_DESIGN): $(FLOW_STAMPS)/eco_sources.sha
	rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SOURCES) -p1 < $$patch || exit 1; done
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	  fix = lambda p: sys.argv[1] + "/" + p if p.startswith(("rtl/", "tb/")) else p; \
	  d["files"] = [fix(p) for p in d["files"]]; d["bench"]["files"] = [fix(p) for p in d["bench"]["files"]]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' $(ECO_SOURCES) $@.tmp
	mv $@.tmp $@

eco-sources: $(ECO_DESIGN)

ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))' 2>/dev/null)

# synthesis of the changed sources, with the release's script and settings
$(FLOW_STAMPS)/eco_synth.sha: $(ECO_DESIGN) FORCE
	$(call stamp,eco_synth,cat $(ECO_RTL_FILES) $(FLOW_SDC) tools/synth.tcl tools/tools.mk; echo $(SYNTH_PARAMETERS) $(SLOW_LIBS) $(FAST_LIBS) $(SRAM_SLOW_LIBS))

$(ECO_SYNTH_NETLIST): $(FLOW_STAMPS)/eco_synth.sha
	@mkdir -p $(ECO_SYNTH_DIR)
	$(call synth_run,$(ECO_SYNTH_DIR),$(TOP),$(SYNTH_PARAMETERS)) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }

$(ECO_SYNTH_NETLIST): RTL_FILES = $(ECO_RTL_FILES)

eco-synth: $(ECO_SYNTH_NETLIST)

# the change on the frozen layout, a script on its final database
config_value = $(shell awk '/\\$$/ {sub(/\\$$/, ""); line = line $$0; next} \
  {line = line $$0; if (line ~ /^export $(1) *=/) {sub(/^export $(1) *= */, "", line); print line}; line = ""}' flow/config.mk)
ECO_PATCH_TCL := $(ECO_WORK)/eco_patch.tcl
ECO_REGISTER_MASTERS := sg13g2_*df* sg13g2_dl*

$(ECO_PATCH_TCL): $(ECO_SYNTH_NETLIST) $(SYNTH_NETLIST) flow/eco_patch.py
	@mkdir -p $(ECO_REPORTS)
	python3 flow/eco_patch.py --frozen $(SYNTH_NETLIST) --changed $(ECO_SYNTH_NETLIST) \
	  --registers $(ECO_REGISTER_MASTERS) --tcl $@.tmp > $(ECO_REPORTS)/eco_patch.rpt \
	  || { cat $(ECO_REPORTS)/eco_patch.rpt; exit 1; }
	mv $@.tmp $@

ECO_SCRIPTS := flow/eco.tcl flow/load_layout.tcl flow/layers.tcl
ECO_MAX_FANOUT := $(shell awk '/default_max_fanout/ {gsub(/;/, ""); print $$3; exit}' $(firstword $(SLOW_LIBS)))

$(FLOW_STAMPS)/eco_layout.sha: $(FLOW_STAMPS)/finish.sha $(ECO_PATCH_TCL) FORCE
	$(call stamp,eco_layout,cat $(FLOW_STAMPS)/finish.sha $(ECO_PATCH_TCL) $(ECO_SCRIPTS); echo $(ECO_MAX_FANOUT); \
	  $(call config_section,detailed route); $(call config_section,finishing))

$(ECO_DB): $(FLOW_STAMPS)/eco_layout.sha $(FINAL_DEF)
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_WORK)/logs
	$(LAYOUT_ENV) FLOW_REPO=$(FLOW_REPO) FLOW_DB=$(ECO_START_DB) ECO_PATCH=$(ECO_PATCH_TCL) \
	  ECO_SDC=$(FLOW_RESULTS)/6_final.sdc ECO_DB=$@.tmp.odb ECO_REPORT=$(ECO_REPORTS)/eco.rpt ECO_REPORTS=$(ECO_REPORTS) \
	  ECO_START_SCAN_REPORT=$(FLOW_REPORTS)/scan_chains.rpt ECO_SCAN_REPORT=$(ECO_REPORTS)/scan_chains.rpt \
	  ECO_RC_RULES=$(PLATFORM_DIR)/rcx_patterns.rules ECO_MAX_FANOUT=$(ECO_MAX_FANOUT) FILL_CELLS="$(call config_value,FILL_CELLS)" \
	  OUTPUT_STAGE="$(call config_value,OUTPUT_STAGE)" SCAN_TWINS="$(call config_value,SCAN_TWINS)" SCAN_FIRST_STAGES="$(call config_value,SCAN_FIRST_STAGES)" \
	  OR_SEED=$(call config_value,OR_SEED) DETAILED_ROUTE_END_ITERATION=$(call config_value,DETAILED_ROUTE_END_ITERATION) \
	  $(PNR_RUN) flow/eco.tcl > $(ECO_WORK)/logs/6_eco.log 2>&1 || { tail -30 $(ECO_WORK)/logs/6_eco.log; exit 1; }
	mv $@.tmp.odb $@
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	cat $(ECO_REPORTS)/eco.rpt

eco-layout: $(ECO_DB)

# The final report removes the routing blockages before it writes its DEF, so
# the floorplan check reads the placement and keep-outs from this export of
# the change's database.
$(ECO_PLACED_DEF): $(ECO_DB) flow/export.tcl
	FLOW_DB=$< FLOW_DEF=$@ FLOW_VERILOG=$(ECO_RESULTS)/eco_place.v $(PNR_RUN) flow/export.tcl > $(ECO_WORK)/logs/6_export.log 2>&1

# the stock flow's final report and merged GDS in the change's own folders
ECO_ORFS = $(ORFS) WORK_HOME=$(ECO_WORK) RESULTS_DIR=$(ECO_RESULTS) LOG_DIR=$(ECO_WORK)/logs \
  REPORTS_DIR=$(ECO_REPORTS) OBJECTS_DIR=$(ECO_WORK)/objects

$(ECO_FINAL_DEF): $(ECO_DB)
	$(ECO_ORFS) do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_FINAL_DEF)
	$(ECO_ORFS) do-gds

eco_die_side = $(shell awk '/^DIEAREA/ {print ($$7 - $$3) / 1000; exit}' $(ECO_FINAL_DEF))

$(ECO_GDS_DIR)/sealed.gds: $(ECO_RESULTS)/6_final.gds
	@mkdir -p $(ECO_GDS_DIR)
	$(KIT_KLAYOUT_ENV) klayout -n sg13g2 -zz -r $(KIT_SCRIPTS)/sealring.py \
	  -rd width=$(eco_die_side) -rd height=$(eco_die_side) -rd input=$< -rd output=$@ > $(ECO_GDS_DIR)/sealring.log 2>&1

$(ECO_GDS): $(ECO_GDS_DIR)/sealed.gds flow/fill.py
	$(or $(PYTHON_EXE),python3) flow/fill.py --input $< --output $@ --keepout "$(monitor_box)" \
	  --threads $(FLOW_THREADS) > $(ECO_GDS_DIR)/fill.log 2>&1 || { tail -20 $(ECO_GDS_DIR)/fill.log; exit 1; }

eco-gds: $(ECO_GDS)

.PHONY: eco-route-picture

eco-route-picture: $(ECO_REPORTS)/route.png

$(ECO_REPORTS)/route.png: $(ECO_FINAL_DEF) flow/picture.tcl
	$(call route_picture,$<,$@)

# equivalence of the change's routed netlist with the changed RTL, scan held
# off, in two proofs: the changed RTL's synthesis against the RTL, then the
# routed netlist against that synthesis. The checker finds no relation between
# the routed netlist and the RTL in one step, on release 1.0's routed netlist
# as well.
.PHONY: eco-equivalence eco-equivalence-synth eco-equivalence-layout

ECO_EQ_DIR = $(shell mkdir -p $(ECO_BUILD) && cd $(ECO_BUILD) && pwd -P)/eqcheck

eco-equivalence: eco-equivalence-synth eco-equivalence-layout

eco-equivalence-synth: EQ_DIR = $(ECO_EQ_DIR)/synth
eco-equivalence-synth: RTL_FILES = $(ECO_RTL_FILES)
eco-equivalence-synth: SYNTH_DIR = $(ECO_SYNTH_DIR)
eco-equivalence-synth: $(ECO_SYNTH_NETLIST)
	$(EQ_PREPARE)
	cp $(ECO_SYNTH_NETLIST) $(EQ_NETLIST)
	$(EQ_RUN)

eco-equivalence-layout: EQ_DIR = $(ECO_EQ_DIR)/layout
eco-equivalence-layout: $(ECO_DB) $(ECO_SYNTH_NETLIST) flow/eq_netlist.tcl
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	cp $(ECO_SYNTH_NETLIST) $(EQ_GOLDEN_NETLIST)
	FLOW_DB=$(ECO_DB) FLOW_VERILOG=$(EQ_NETLIST) SCAN_OUTPUT_MUX='*u_test_mux' \
	  FLOW_PHYSICAL_CELLS="bondpad_70x70 sg13g2_Corner sg13g2_Filler* sg13g2_fill_*" \
	  $(PNR_RUN) flow/eq_netlist.tcl > $(EQ_DIR)/netlist.log 2>&1 || { tail -20 $(EQ_DIR)/netlist.log; exit 1; }
	$(EQ_NETLIST_RUN)

# layout flow on the stock flow scripts

FLOW_REPO := $(CURDIR)
# FLOW_NAME, FLOW_CONFIG and FLOW_HOOKS_<stage> name the speed grade's build
# folder, its configuration (which includes flow/config.mk) and its own hooks
FLOW_NAME ?= $(TOP)
FLOW_CONFIG ?= flow/config.mk
FLOW_BUILD := $(abspath $(BUILD))/$(FLOW_NAME)
SYNTH_DIR := $(FLOW_BUILD)/synth
FLOW_WORK := $(FLOW_BUILD)/flow
FLOW_RESULTS := $(FLOW_WORK)/results
FLOW_REPORTS := $(FLOW_WORK)/reports
FLOW_STAMPS := $(FLOW_WORK)/stamps
FLOW_FLOORPLAN := $(FLOW_WORK)/floorplan
FLOW_THREADS ?= 8

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SDC ?= $(shell python3 -c 'import json; print(json.load(open("design.json"))["flow"]["sdc"][0])')
SYNTH_PARAMETERS ?=
FLOORPLAN_CORE ?= $(shell sed -n 's/^export FLOORPLAN_CORE *= *//p' flow/config.mk)
SIGNOFF_MODE ?= func
export SIGNOFF_MODE

SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
PLACED_DB := $(FLOW_RESULTS)/3_place.odb
PLACED_DEF := $(FLOW_RESULTS)/3_place.def
ROUTED_GUIDE_DB := $(FLOW_RESULTS)/5_1_grt.odb
CTS_DB := $(FLOW_RESULTS)/4_cts.odb
ROUTED_DB := $(FLOW_RESULTS)/5_route.odb
FINAL_DEF := $(FLOW_RESULTS)/6_final.def

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
SRAM_SLOW_LIBS := $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_slow_1p08V_125C.lib)
SRAM_FAST_LIBS := $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_fast_1p32V_m55C.lib)
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
platform_value = $(shell sed -n 's/^export $(1) *?= *//p' $(PLATFORM_DIR)/config.mk)
IO_OFFSET := $(shell echo $$(( $(call platform_value,IO_BONDPAD_SIZE) + $(call platform_value,IO_SEALRING_OFFSET) )))
CELL_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef
SRAM_LEFS := $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lef/$(cell).lef)

# stock flow, with its folders moved under the build area
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_REPO)/$(FLOW_CONFIG) FLOW_REPO=$(FLOW_REPO) \
  FLOW_NETLIST=$(FLOW_RESULTS)/1_2_yosys.v FLOW_SDC=$(FLOW_RESULTS)/1_2_yosys.sdc \
  FLOW_FLOORPLAN=$(FLOW_FLOORPLAN) FLOW_REPORTS=$(FLOW_REPORTS) \
  WORK_HOME=$(FLOW_WORK) RESULTS_DIR=$(FLOW_RESULTS) LOG_DIR=$(FLOW_WORK)/logs \
  REPORTS_DIR=$(FLOW_REPORTS) OBJECTS_DIR=$(FLOW_WORK)/objects \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS)

# a stamp holds the hash of a stage's inputs and is rewritten only when that
# hash changes; config.mk is hashed by its stage sections
FLOW_STAGES := design|synthesis|floorplan|placement|global route|clock tree|detailed route|finishing
config_section = awk '/^\# ($(FLOW_STAGES))$$/{keep = ($$0 == "\# design" || $$0 == "\# $(1)")} keep' $(addprefix $(FLOW_REPO)/,$(sort flow/config.mk $(FLOW_CONFIG)))
define stamp
	@mkdir -p $(FLOW_STAMPS)
	@{ $(2); } | sha256sum > $(FLOW_STAMPS)/$(1).new
	@if cmp -s $(FLOW_STAMPS)/$(1).new $(FLOW_STAMPS)/$(1).sha; then rm $(FLOW_STAMPS)/$(1).new; \
	else mv $(FLOW_STAMPS)/$(1).new $(FLOW_STAMPS)/$(1).sha; echo "$(1): inputs changed"; fi
endef

.PHONY: synth synth-slots floorplan place cts groute route finish place-checks equivalence flow-pictures route-picture FORCE

# synthesis
synth: $(SYNTH_NETLIST) $(SYNTH_DIR)/units.rst

$(FLOW_STAMPS)/synth.sha: $(FLOW_SOURCES) FORCE
	$(call stamp,synth,cat $(RTL_FILES) $(FLOW_SDC) tools/synth.tcl tools/tools.mk $(FLOW_HOOKS_synth); echo $(SYNTH_PARAMETERS) $(RTL_FILES) $(SLOW_LIBS) $(FAST_LIBS) $(SRAM_SLOW_LIBS))

$(SYNTH_NETLIST): $(FLOW_STAMPS)/synth.sha
	@mkdir -p $(SYNTH_DIR)
	$(call synth_run,$(SYNTH_DIR),$(TOP),$(SYNTH_PARAMETERS)) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }

$(SYNTH_DIR)/units.rst: $(SYNTH_NETLIST) flow/cells.py
	python3 flow/cells.py --netlist $< --liberty $(SLOW_LIBS) --scan-twins | tee $@

# the core alone at each slot count that the aligner may take
SLOT_COUNTS ?= 12 13 14 15 16

synth-slots:
	@mkdir -p $(FLOW_BUILD)/slots
	@for slots in $(SLOT_COUNTS); do \
	  mkdir -p $(FLOW_BUILD)/slots/$$slots; \
	  $(call synth_run,$(FLOW_BUILD)/slots/$$slots,pda_core,SLOTS=$$slots) > $(FLOW_BUILD)/slots/$$slots/synth.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/slots/$$slots/synth.log; exit 1; }; \
	  echo "SLOTS=$$slots: `python3 flow/cells.py --netlist $(FLOW_BUILD)/slots/$$slots/pda_core.v --top-instance '' \
	    --liberty $(SLOW_LIBS) --summary`"; \
	done | tee $(FLOW_BUILD)/slots/slots.txt

# floorplan: pads, macros, regions, scan flip-flops, keep-out and power grid
floorplan: $(FLOW_RESULTS)/2_floorplan.odb

FLOORPLAN_SCRIPTS := flow/floorplan.py flow/keep.tcl flow/pad.tcl flow/macros.tcl flow/scan_swap.tcl flow/keepout.tcl \
  flow/pdn.tcl flow/tracks.tcl flow/layers.tcl

# The floorplan reads the specification's pad order table alone, so that the
# rest of the document can change without rebuilding a layout.
PAD_ORDER_TABLE = awk '/^\.\. list-table:: Pad order/ {table = 1; print; next} table && /^[^ \t]/ {exit} table' \
  doc/specification.rst

$(FLOW_STAMPS)/floorplan.sha: $(SYNTH_NETLIST) FORCE
	$(call stamp,floorplan,cat $(SYNTH_NETLIST) $(FLOW_SDC) $(FLOORPLAN_SCRIPTS) $(FLOW_HOOKS_floorplan); $(PAD_ORDER_TABLE); \
	  $(call config_section,synthesis); $(call config_section,floorplan); echo $(FLOORPLAN_CORE))

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.sha
	@mkdir -p $(FLOW_RESULTS) $(FLOW_FLOORPLAN) $(FLOW_REPORTS)
	$(PAD_ORDER_TABLE) > $(FLOW_FLOORPLAN)/pad_order.rst
	python3 flow/floorplan.py --netlist $(SYNTH_NETLIST) --liberty $(SLOW_LIBS) --lef $(SRAM_LEFS) \
	  --spec $(FLOW_FLOORPLAN)/pad_order.rst --io-offset $(IO_OFFSET) --pad-height $(call platform_value,IO_LENGTH) \
	  --core $(or $(FLOORPLAN_CORE),0) \
	  --tcl $(FLOW_FLOORPLAN)/floorplan.tcl --mk $(FLOW_FLOORPLAN)/floorplan.mk | tee $(FLOW_REPORTS)/floorplan.txt
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan

# placement with the scan chains stitched after the first global placement
place: $(PLACED_DEF) $(FLOW_REPORTS)/place_timing.rpt $(SYNTH_DIR)/units.rst

$(FLOW_STAMPS)/place.sha: $(FLOW_STAMPS)/floorplan.sha FORCE
	$(call stamp,place,cat $(FLOW_STAMPS)/floorplan.sha flow/guides.tcl flow/scan_stitch.tcl flow/unit_report.tcl $(FLOW_HOOKS_place); $(call config_section,placement))

$(PLACED_DB): $(FLOW_STAMPS)/place.sha $(FLOW_RESULTS)/2_floorplan.odb
	$(ORFS) do-place

# a layout session on a saved stage
LAYOUT_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_SLOW_LIBS="$(SLOW_LIBS) $(SRAM_SLOW_LIBS)" \
  FLOW_FAST_LIBS="$(FAST_LIBS) $(SRAM_FAST_LIBS)" FLOW_SDC_FILE=$(abspath $(FLOW_SDC))

$(PLACED_DEF): $(PLACED_DB) flow/export.tcl
	FLOW_DB=$< FLOW_DEF=$@ FLOW_VERILOG=$(FLOW_RESULTS)/3_place.v $(PNR_RUN) flow/export.tcl > $(FLOW_WORK)/logs/3_export.log 2>&1

# unmatched constraints, unconstrained endpoints, illegal placement and
# unconnected supplies fail the placement
place-checks: $(FLOW_REPORTS)/place-checks.rpt

$(FLOW_REPORTS)/place-checks.rpt: $(PLACED_DB) flow/check_place.tcl flow/load_layout.tcl $(FLOW_SDC)
	@rm -f $@
	$(LAYOUT_ENV) FLOW_DB=$< FLOW_STAGE_SDC=$(FLOW_RESULTS)/3_place.sdc FLOW_REPORT=$@.tmp \
	  $(PNR_RUN) flow/check_place.tcl > $(FLOW_WORK)/logs/3_checks.log 2>&1; \
	  status=$$?; cat $@.tmp; [ $$status -eq 0 ] && mv $@.tmp $@

$(FLOW_REPORTS)/place_timing.rpt: $(PLACED_DB) flow/report_timing.tcl flow/load_layout.tcl $(FLOW_SDC)
	$(LAYOUT_ENV) FLOW_DB=$< FLOW_REPORT=$@ FLOW_PARASITICS=placement \
	  $(PNR_RUN) flow/report_timing.tcl > $(FLOW_WORK)/logs/3_timing.log 2>&1
	cat $@

# clock tree, with timing repair after the constraints are read again
cts: $(CTS_DB) $(FLOW_REPORTS)/cts_timing.rpt

$(FLOW_STAMPS)/cts.sha: $(FLOW_STAMPS)/place.sha FORCE
	$(call stamp,cts,cat $(FLOW_STAMPS)/place.sha flow/cts_repair.tcl $(FLOW_SDC) $(FLOW_HOOKS_cts); $(call config_section,clock tree))

$(CTS_DB): $(FLOW_STAMPS)/cts.sha $(PLACED_DB)
	$(ORFS) do-cts

$(FLOW_REPORTS)/cts_timing.rpt: $(CTS_DB) flow/report_timing.tcl flow/load_layout.tcl $(FLOW_SDC)
	$(LAYOUT_ENV) FLOW_DB=$< FLOW_REPORT=$@ FLOW_PARASITICS=placement FLOW_CLOCK_TREE=1 \
	  $(PNR_RUN) flow/report_timing.tcl > $(FLOW_WORK)/logs/4_timing.log 2>&1
	cat $@

# global route
groute: $(ROUTED_GUIDE_DB) $(FLOW_REPORTS)/groute_timing.rpt

$(FLOW_STAMPS)/groute.sha: $(FLOW_STAMPS)/cts.sha FORCE
	$(call stamp,groute,cat $(FLOW_STAMPS)/cts.sha flow/layers.tcl tools/select_routing.tcl $(FLOW_HOOKS_groute); $(call config_section,global route))

$(ROUTED_GUIDE_DB): $(FLOW_STAMPS)/groute.sha $(CTS_DB)
	$(ORFS) do-5_1_grt

$(FLOW_REPORTS)/groute_timing.rpt: $(ROUTED_GUIDE_DB) flow/report_timing.tcl flow/load_layout.tcl $(FLOW_SDC)
	$(LAYOUT_ENV) FLOW_DB=$< FLOW_REPORT=$@ FLOW_PARASITICS=global_routing FLOW_CLOCK_TREE=1 \
	  $(PNR_RUN) flow/report_timing.tcl > $(FLOW_WORK)/logs/5_timing.log 2>&1
	cat $@

# detailed route, antenna repair and fill cells
route: $(ROUTED_DB)

$(FLOW_STAMPS)/route.sha: $(FLOW_STAMPS)/groute.sha FORCE
	$(call stamp,route,cat $(FLOW_STAMPS)/groute.sha tools/routed_repair.tcl $(FLOW_HOOKS_route); $(call config_section,detailed route))

$(ROUTED_DB): $(FLOW_STAMPS)/route.sha $(ROUTED_GUIDE_DB)
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# final report, the routed DEF and netlist, and the merged GDS
finish: $(FINAL_DEF) $(FLOW_RESULTS)/6_final.gds

$(FLOW_STAMPS)/finish.sha: $(FLOW_STAMPS)/route.sha FORCE
	$(call stamp,finish,cat $(FLOW_STAMPS)/route.sha $(FLOW_HOOKS_finish); $(call config_section,finishing))

$(FINAL_DEF): $(FLOW_STAMPS)/finish.sha $(ROUTED_DB)
	$(ORFS) do-finish

$(FLOW_RESULTS)/6_final.gds: $(FINAL_DEF)
	$(ORFS) do-gds

# pictures of the placement and the routing congestion
PICTURE_LEFS = $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)
ALL_LAYERS = Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2

flow-pictures: $(FLOW_REPORTS)/place.png $(FLOW_REPORTS)/congestion.png

$(FLOW_REPORTS)/place.png: $(PLACED_DEF) flow/picture.tcl
	FLOW_LEFS="$(PICTURE_LEFS)" FLOW_DEF=$< FLOW_HIDDEN_LAYERS="$(ALL_LAYERS)" FLOW_HEATMAP= \
	  FLOW_RESOLUTION=2.5 FLOW_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/picture.tcl < /dev/null > $(FLOW_WORK)/logs/place_picture.log 2>&1

# picture of the routed chip, cells and macros without wiring, as the README
# shows it
route_picture = FLOW_LEFS="$(PICTURE_LEFS)" FLOW_DEF=$(1) FLOW_HIDDEN_LAYERS= FLOW_HEATMAP= \
  FLOW_RESOLUTION=2.5 FLOW_IMAGE=$(2) QT_QPA_PLATFORM=offscreen \
  openroad -exit flow/picture.tcl < /dev/null > $(2).log 2>&1

route-picture: $(FLOW_REPORTS)/route.png

$(FLOW_REPORTS)/route.png: $(FINAL_DEF) flow/picture.tcl
	$(call route_picture,$<,$@)

$(FLOW_REPORTS)/congestion.png: $(ROUTED_GUIDE_DB) flow/picture.tcl flow/layers.tcl
	FLOW_DB=$< FLOW_DEF=$(FLOW_RESULTS)/5_1_grt.def FLOW_VERILOG=$(FLOW_RESULTS)/5_1_grt.v \
	  $(PNR_RUN) flow/export.tcl > $(FLOW_WORK)/logs/5_export.log 2>&1
	FLOW_LEFS="$(PICTURE_LEFS)" FLOW_DEF=$(FLOW_RESULTS)/5_1_grt.def FLOW_HIDDEN_LAYERS="$(ALL_LAYERS)" \
	  FLOW_HEATMAP="Routing Congestion" FLOW_ROUTE=flow/layers.tcl \
	  FLOW_RESOLUTION=2.5 FLOW_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(FLOW_THREADS) -exit flow/picture.tcl < /dev/null > $(FLOW_WORK)/logs/congestion_picture.log 2>&1

# equivalence of the placed netlist with the RTL, scan held off
equivalence: $(PLACED_DB) flow/eq_netlist.tcl
	$(EQ_PREPARE)
	FLOW_DB=$(PLACED_DB) FLOW_VERILOG=$(EQ_NETLIST) SCAN_OUTPUT_MUX='*u_test_mux' \
	  FLOW_PHYSICAL_CELLS="bondpad_70x70 sg13g2_Corner sg13g2_Filler*" \
	  $(PNR_RUN) flow/eq_netlist.tcl > $(EQ_DIR)/netlist.log 2>&1 || { tail -20 $(EQ_DIR)/netlist.log; exit 1; }
	$(EQ_RUN)

# seal ring with the kit's script, then fill of our own on the merged GDS
GDS_DIR := $(FLOW_BUILD)/gds
FINAL_GDS := $(GDS_DIR)/$(TOP).gds
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_SCRIPTS := $(KIT_KLAYOUT)/tech/scripts
KIT_KLAYOUT_ENV = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT)
die_side = $(shell awk '/^DIEAREA/ {print ($$7 - $$3) / 1000; exit}' $(FINAL_DEF))

.PHONY: gds

gds: $(FINAL_GDS)

$(GDS_DIR)/sealed.gds: $(FLOW_RESULTS)/6_final.gds
	@mkdir -p $(GDS_DIR)
	$(KIT_KLAYOUT_ENV) klayout -n sg13g2 -zz -r $(KIT_SCRIPTS)/sealring.py \
	  -rd width=$(die_side) -rd height=$(die_side) -rd input=$< -rd output=$@ > $(GDS_DIR)/sealring.log 2>&1

# The kit's filler.py had not ended its Activ and poly fill after half an hour
# on this die, and it fills the monitor corner, so fill.py does all the fill.
monitor_box = $(shell sed -n 's/^set floorplan_monitor {\(.*\)}/\1/p' $(FLOW_FLOORPLAN)/floorplan.tcl)

$(FINAL_GDS): $(GDS_DIR)/sealed.gds flow/fill.py
	$(or $(PYTHON_EXE),python3) flow/fill.py --input $< --output $@ --keepout "$(monitor_box)" \
	  --threads $(FLOW_THREADS) > $(GDS_DIR)/fill.log 2>&1 || { tail -20 $(GDS_DIR)/fill.log; exit 1; }

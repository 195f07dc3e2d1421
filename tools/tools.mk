# synthesis, place and route, simulation and equivalence tools of the project

GATESYN ?= gatesyn
LAYPNR ?= $(or $(shell command -v laypnr),laypnr)
EQCHECK ?= eqcheck
POPPY ?= poppy

# synthesis of a flat netlist, with both corners' Liberty, slow first:
# $(call synth_run,FOLDER,TOP,PARAMETERS)
SYNTH_DONT_USE ?= sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2
synth_run = SYNTH_OUT_DIR=$(1) SYNTH_TOP=$(2) SYNTH_PARAMETERS="$(3)" SYNTH_THREADS=$(FLOW_THREADS) \
  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
  SYNTH_LIBS="$(SLOW_LIBS) $(FAST_LIBS) $(SRAM_SLOW_LIBS)" \
  SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(CELL_LEFS) $(SRAM_LEFS)" \
  SYNTH_FILES="$(abspath $(RTL_FILES))" SYNTH_SDC=$(abspath $(FLOW_SDC)) \
  $(GATESYN) --run-record $(1)/run.json $(FLOW_REPO)/tools/synth.tcl

# the stock flow's OpenROAD steps, and single scripts on a saved layout
PNR_EXE = $(LAYPNR)
PNR_RUN = $(LAYPNR) -no_init -threads $(FLOW_THREADS) -exit

# equivalence of the placed netlist with the RTL; the checker refuses paths
# through a symbolic link and inputs in its own folder, so it runs in the
# real build folder with its inputs one folder below
EQ_DIR = $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)/$(TOP)/eqcheck
EQ_LIBS = $(SLOW_LIBS) $(SRAM_SLOW_LIBS)
EQ_CELL_LIBS = $(filter-out %sg13g2_io_slow_1p08V_3p0V_125C.lib,$(EQ_LIBS))
EQ_WALL_S ?= 900
EQ_THREADS ?= 4
EQ_REF = $(GATESYN) ref --top $(TOP) $(foreach lib,$(EQ_LIBS),--lib $(lib)) \
  -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/ref.findings $(abspath $(RTL_FILES))
EQ_NETLIST = $(EQ_DIR)/in/net.v

# a fresh folder with the reference and synthesis's stage hints; the layout's
# netlist goes to EQ_NETLIST before EQ_RUN
define EQ_PREPARE
rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
$(EQ_REF) > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
endef
define EQ_JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$(TOP)'
verilog_design2_top: '$(TOP)'
liberty_files: [in/pad_cells.lib, $(subst $(eval) ,$(comma) ,$(EQ_CELL_LIBS))]
mode: replace
golden_x: dont_care
reset: {rst_n: 0}
reset_cycles: 4
unset_registers: chosen_after_reset
coarse_cells: true
clock: [core_clk, bunch_clk, ring_clk]
constants: {scan_en: 0}
control_rule: off
hints: ['in/stages']
budget_wall_s: $(EQ_WALL_S)
threads: $(EQ_THREADS)
report_json: report.json
log_file: eqcheck.log
endef
export EQ_JOB
comma := ,
EQ_RUN = cp $(FLOW_REPO)/tools/pad_cells.lib $(EQ_DIR)/in/pad_cells.lib && cd $(EQ_DIR) \
  && printf '%s\n' "$$EQ_JOB" > job.yaml && $(EQCHECK) --config job.yaml

# the same claim between two netlists of library cells: the golden netlist goes
# to EQ_GOLDEN_NETLIST and the candidate to EQ_NETLIST, with neither word cells
# nor synthesis hints
EQ_GOLDEN_NETLIST = $(EQ_DIR)/in/golden.v
define EQ_NETLIST_JOB
input_paths:
  - in/golden.v
  - in/net.v
verilog_design1_top: '$(TOP)'
verilog_design2_top: '$(TOP)'
liberty_files: [in/pad_cells.lib, $(subst $(eval) ,$(comma) ,$(EQ_CELL_LIBS))]
mode: replace
golden_x: dont_care
reset: {rst_n: 0}
reset_cycles: 4
unset_registers: chosen_after_reset
clock: [core_clk, bunch_clk, ring_clk]
constants: {scan_en: 0}
control_rule: off
budget_wall_s: $(EQ_WALL_S)
threads: $(EQ_THREADS)
report_json: report.json
log_file: eqcheck.log
endef
export EQ_NETLIST_JOB
EQ_NETLIST_RUN = cp $(FLOW_REPO)/tools/pad_cells.lib $(EQ_DIR)/in/pad_cells.lib && cd $(EQ_DIR) \
  && printf '%s\n' "$$EQ_NETLIST_JOB" > job.yaml && $(EQCHECK) --config job.yaml

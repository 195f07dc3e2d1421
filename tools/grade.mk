# the speed grade's testbench runs outside the sign-off command, in Poppy, with
# the Liberty, memory models and clock gate model of bench.mk

GATESYN ?= gatesyn
POPPY ?= poppy

# $(call grade_cell_models,FILE)
grade_cell_models = $(GATESYN) models $(foreach lib,$(BENCH_LIBS),--lib $(lib)) -o $(1)

# one run in four states: $(call grade_bench_run,FILES,LIBRARY_FOLDER,CELL_MODELS,TEST,PERIOD_NS)
grade_bench_run = $(POPPY) sim $(3) scripts/harness/sg13g2_slgcp_1.v $(BENCH_SRAM_MODELS) $(1) \
  --top gravina_pda_tb --seed 1 --timescale 1ns/1ps +define+FUNCTIONAL -y $(2) +libext+.sv \
  --threads $(BENCH_THREADS) --cache $(dir $(3))cache +test=$(4) +period_ns=$(5)

# gravina-pda build
BUILD ?= build
TOP := gravina_pda
SIGNOFF_CONFIG := signoff/$(TOP).toml
NUM_CORES ?= 8

.PHONY: all help model bench synth place flow gds views signoff checks early clean

all: gds views

help:
	@echo "targets: model bench synth place groute equivalence checks power test-power early signoff clean"

include tools/tools.mk
include tools/sim.mk
include tools/bench.mk
include tools/power.mk
include flow/flow.mk
include formal/model.mk
include scripts/checks.mk

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

signoff: gds views
	signoff run $(SIGNOFF_CONFIG)
	$(MAKE) checks

clean:
	rm -rf $(BUILD)/$(TOP)

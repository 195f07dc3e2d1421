# gravina-pda build
BUILD ?= build
TOP := gravina_pda
SIGNOFF_CONFIG := signoff/$(TOP).toml
NUM_CORES ?= 8

.PHONY: all help model bench synth place flow gds views signoff signoff-checks checks early drc-extra clean

all: gds views

help:
	@echo "targets: model bench synth place groute equivalence checks power test-power pad-list views early signoff signoff-checks clean"

include tools/tools.mk
include tools/sim.mk
include tools/bench.mk
include tools/power.mk
include flow/flow.mk
include eco/eco.mk
include eco/layout.mk
include formal/model.mk
include scripts/checks.mk
include scripts/documents.mk
include flow/views.mk

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

# The whole sign-off builds the layout (with the placed DEF that the floorplan
# and utilization checks read) and its views, runs the sign-off command
# and then every project check, each to its end, and fails on a failure that
# signoff/pending does not list. A release passes SIGNOFF_ARGS=--record, and
# SIGNOFF_CLEAN=1 empties the build folder first.
SIGNOFF_ARGS ?=
SIGNOFF_VERDICT = python3 scripts/signoff_all.py --pending signoff/pending --logs $(BUILD)/verdict \
  --make "$(MAKE) --no-print-directory"

signoff:
	$(SIGNOFF_VERDICT) $(if $(filter 1,$(SIGNOFF_CLEAN)),--clean $(BUILD)) --build "place gds views" \
	  --signoff "signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS)" $(SIGNOFF_CHECKS)

# the project checks of the whole sign-off alone, on the layout and parasitics at hand
signoff-checks:
	$(SIGNOFF_VERDICT) $(SIGNOFF_CHECKS)

clean:
	rm -rf $(BUILD)/$(TOP)

# The kit's extra DRC rules run on one core and take over an hour on this die,
# so the sign-off configuration leaves them out; this runs them alone on the
# final GDS, from a copy of the configuration with them switched on.
drc-extra: gds
	@mkdir -p $(BUILD)/drc_extra
	sed 's/^extra_rules = false$$/extra_rules = true/' $(SIGNOFF_CONFIG) > $(BUILD)/drc_extra/$(TOP).toml
	grep -q '^extra_rules = true$$' $(BUILD)/drc_extra/$(TOP).toml
	signoff run $(BUILD)/drc_extra/$(TOP).toml --only drc --out $(BUILD)/signoff/drc_extra

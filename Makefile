# gravina-pda build
BUILD ?= build
TOP := gravina_pda
SIGNOFF_CONFIG := signoff/$(TOP)_135.toml
NUM_CORES ?= 8

# the release's layout: the speed grade's sources, flow settings and hooks
LAYOUT ?= 135

.PHONY: all help model bench synth place flow gds views signoff signoff-checks checks early drc-extra clean

all: gds views

help:
	@echo "targets: model bench synth place groute equivalence checks power test-power pad-list views early signoff signoff-checks drc-extra clean"

include tools/tools.mk
include tools/sim.mk
include tools/bench.mk
include tools/grade.mk
include tools/power.mk
include grade135/sources.mk
include grade135/checks.mk
include grade135/layout.mk
include flow/flow.mk
include formal/model.mk
include scripts/checks.mk
include grade135/grade.mk
include grade135/spares.mk
include scripts/documents.mk
include flow/views.mk

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

# The whole sign-off builds the layout (with the placed DEF that the floorplan
# and utilization checks read) and its views, runs the sign-off command
# and then every project check, each to its end, and fails on a failure that
# signoff/pending does not list for that configuration. A release passes
# SIGNOFF_ARGS=--record, and SIGNOFF_CLEAN=1 empties the build folder first.
SIGNOFF_ARGS ?=
signoff_verdict = python3 scripts/signoff_all.py --pending signoff/pending --config $(1) --logs $(BUILD)/verdict$(2) \
  --make "$(MAKE) --no-print-directory$(if $(3), LAYOUT=$(3))"
signoff_clean = $(if $(filter 1,$(SIGNOFF_CLEAN)),--clean $(BUILD))

# The release is the speed grade at 135 MHz (LAYOUT=135, signoff/gravina_pda_135.toml):
# its layout from synthesis to the sealed and filled GDS, its views, the sign-off
# command and the project checks on its layout.
GRADE_SIGNOFF_CONFIG := signoff/$(TOP)_135.toml
GRADE_SIGNOFF_CHECKS = $(SIGNOFF_CHECKS) scan_capture=check-scan-capture equivalence=grade-equivalence \
  spares=check-spares macro_lead=check-macro-lead trigger_latency=check-trigger-latency

signoff:
	$(call signoff_verdict,$(TOP)_135,_135,135) $(signoff_clean) --build "place gds views" \
	  --signoff "signoff run $(GRADE_SIGNOFF_CONFIG) $(SIGNOFF_ARGS)" $(GRADE_SIGNOFF_CHECKS)

# the project checks of the whole sign-off alone, on the layout and parasitics at hand
signoff-checks:
	$(call signoff_verdict,$(TOP)_135,_135,135) $(GRADE_SIGNOFF_CHECKS)

clean:
	rm -rf $(BUILD)/$(TOP) $(BUILD)/$(TOP)_135

# The kit's extra DRC rules run on one core for about five hours on this die, so
# the sign-off configuration leaves them out; grade-drc-extra runs them alone.
drc-extra: grade-drc-extra

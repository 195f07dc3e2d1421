# gravina-pda build
BUILD ?= build
TOP := gravina_pda
SIGNOFF_CONFIG := signoff/$(TOP).toml
NUM_CORES ?= 8

.PHONY: all help model bench synth place flow gds views signoff signoff-2.0 signoff-1.1 signoff-1.0 signoff-checks \
  signoff-checks-2.0 signoff-checks-1.1 signoff-checks-1.0 checks early \
  drc-extra eco-drc-extra clean

all: gds views

help:
	@echo "targets: model bench synth place groute equivalence checks power test-power pad-list views early signoff signoff-checks clean"
	@echo "release 1.0: signoff-1.0 signoff-checks-1.0 drc-extra; the functional change: eco eco-equivalence eco-drc-extra, and LAYOUT=eco for checks, power and views"

include tools/tools.mk
include tools/sim.mk
include tools/bench.mk
include tools/grade.mk
include tools/power.mk
include grade135/sources.mk
include grade135/checks.mk
include grade135/layout.mk
include rev1/sources.mk
include rev1/checks.mk
include flow/flow.mk
include eco/eco.mk
include eco/layout.mk
include rev1/layout.mk
include rev1/gds.mk
include flow/stamps.mk
include formal/model.mk
include scripts/checks.mk
include grade135/grade.mk
include grade135/spares.mk
include rev1/spares.mk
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

# Release 2.1 is metal revision 1 of the speed grade, a metal-only change on
# release 2.0's final database (LAYOUT=rev1). Its sign-off builds 2.0's layout
# as the start, checks it against 2.0's release hashes, makes the change and
# signs off 2.1's layout with its own configuration and checks.
REV1_SIGNOFF_CHECKS = $(SIGNOFF_CHECKS) scan_capture=check-scan-capture equivalence=rev1-equivalence \
  spares=check-spares macro_lead=check-macro-lead edit_timing=rev1-edit-timing gds_layers=rev1-gds-compare \
  startup=rev1-startup

signoff:
	$(call signoff_verdict,$(REV1_NAME),_rev1,rev1) $(signoff_clean) --build "place gds rev1 views" \
	  --signoff "signoff run $(REV1_SIGNOFF_CONFIG) $(SIGNOFF_ARGS)" $(REV1_SIGNOFF_CHECKS)

# Release 2.0 is the speed grade at 135 MHz, laid out anew from release 1.1's
# sources with its own configuration (LAYOUT=135).
GRADE_SIGNOFF_CONFIG := signoff/$(TOP)_135.toml
GRADE_SIGNOFF_CHECKS = $(SIGNOFF_CHECKS) scan_capture=check-scan-capture equivalence=grade-equivalence \
  spares=check-spares macro_lead=check-macro-lead

signoff-2.0:
	$(call signoff_verdict,$(TOP)_135,_135,135) $(signoff_clean) --build "place gds views" \
	  --signoff "signoff run $(GRADE_SIGNOFF_CONFIG) $(SIGNOFF_ARGS)" $(GRADE_SIGNOFF_CHECKS)

# Release 1.1 is release 1.0's layout with the functional change of eco/, so
# its sign-off builds both, signs off the change's layout with its own
# configuration and runs the project checks on it (LAYOUT=eco), the scan
# capture check and the change's equivalence step included.
ECO_SIGNOFF_CHECKS = $(SIGNOFF_CHECKS) scan_capture=check-scan-capture equivalence=eco-equivalence

signoff-1.1:
	$(call signoff_verdict,$(TOP)_eco,_eco,eco) $(signoff_clean) --build "place gds eco views" \
	  --signoff "signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_ARGS)" $(ECO_SIGNOFF_CHECKS)

signoff-1.0:
	$(call signoff_verdict,$(TOP)) $(signoff_clean) --build "place gds views" \
	  --signoff "signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS)" $(SIGNOFF_CHECKS)

# the project checks of the whole sign-off alone, on the layout and parasitics at hand
signoff-checks:
	$(call signoff_verdict,$(REV1_NAME),_rev1,rev1) $(REV1_SIGNOFF_CHECKS)

signoff-checks-2.0:
	$(call signoff_verdict,$(TOP)_135,_135,135) $(GRADE_SIGNOFF_CHECKS)

signoff-checks-1.1:
	$(call signoff_verdict,$(TOP)_eco,_eco,eco) $(ECO_SIGNOFF_CHECKS)

signoff-checks-1.0:
	$(call signoff_verdict,$(TOP)) $(SIGNOFF_CHECKS)

clean:
	rm -rf $(BUILD)/$(TOP)

# The kit's extra DRC rules run on one core and take over an hour on this die,
# so the sign-off configuration leaves them out; this runs them alone on the
# final GDS, from a copy of the configuration with them switched on.
drc-extra: gds
	@mkdir -p $(BUILD)/drc_extra
	sed 's/^extra_rules = false$$/extra_rules = true/' $(SIGNOFF_CONFIG) > $(BUILD)/drc_extra/$(TOP).toml
	grep -q '^extra_rules = true$$' $(BUILD)/drc_extra/$(TOP).toml
	signoff run $(BUILD)/drc_extra/$(TOP).toml -D build=$(BUILD) --only drc --out $(BUILD)/signoff/drc_extra

eco-drc-extra: eco-gds
	@mkdir -p $(BUILD)/drc_extra
	sed 's/^extra_rules = false$$/extra_rules = true/' $(ECO_SIGNOFF_CONFIG) > $(BUILD)/drc_extra/$(TOP)_eco.toml
	grep -q '^extra_rules = true$$' $(BUILD)/drc_extra/$(TOP)_eco.toml
	signoff run $(BUILD)/drc_extra/$(TOP)_eco.toml -D build=$(BUILD) --only drc --out $(BUILD)/signoff/drc_extra_eco

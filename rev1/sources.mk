# release 2.1, metal revision 1 of the speed grade: the grade's sources with
# the patches of rev1/patches, in a copy that make writes with its own design
# description at the grade's period. The bench takes 2.1's own cases (test
# names ending _rev1) and runs the register map's start-up sequence as a twelfth
# run.

REV1_NAME := $(TOP)_135_rev1
REV1_SUFFIX := _rev1
REV1_METAL_REV := 1
REV1_BUILD := $(abspath $(BUILD))/$(REV1_NAME)
REV1_SOURCES := $(REV1_BUILD)/sources
REV1_DESIGN := $(REV1_SOURCES)/design.json
REV1_STAMPS := $(REV1_BUILD)/stamps
REV1_PATCHES := $(sort $(wildcard rev1/patches/*.patch))
REV1_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REV1_DESIGN)"))["files"]))' 2>/dev/null)

.PHONY: rev1-sources

$(REV1_STAMPS)/sources.sha: FORCE
	@mkdir -p $(REV1_STAMPS)
	@{ cat design.json $(GRADE_BASE_FILES) tb/*.sv $(GRADE_BASE_PATCHES) $(GRADE_PATCHES) $(REV1_PATCHES) rev1/sources.mk; } \
	  | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "release 2.1 sources: inputs changed"; fi

$(REV1_DESIGN): $(REV1_STAMPS)/sources.sha
	rm -rf $(REV1_SOURCES) && mkdir -p $(REV1_SOURCES)
	cp -r rtl tb $(REV1_SOURCES)/
	for patch in $(GRADE_BASE_PATCHES) $(GRADE_PATCHES) $(REV1_PATCHES); do patch -s -d $(REV1_SOURCES) -p1 < $$patch || exit 1; done
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	  fix = lambda p: sys.argv[1] + "/" + p if p.startswith(("rtl/", "tb/")) else p; \
	  d["files"] = [fix(p) for p in d["files"]]; d["bench"]["files"] = [fix(p) for p in d["bench"]["files"]]; \
	  d["clocks"][0].update(period_ns=float(sys.argv[2]), target_ns=float(sys.argv[2])); \
	  d["bench"]["plusargs"] = [a.replace(a.split()[0], a.split()[0] + sys.argv[3], 1) for a in d["bench"]["plusargs"]]; \
	  d["bench"]["plusargs"].append("+test=startup" + sys.argv[3]); \
	  json.dump(d, open(sys.argv[4], "w"), indent=2)' $(REV1_SOURCES) $(GRADE_PERIOD) $(REV1_SUFFIX) $@.tmp
	mv $@.tmp $@

rev1-sources: $(REV1_DESIGN)

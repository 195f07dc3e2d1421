# the layout's sources: a copy of rtl/ and tb/ with a design description that
# make writes at the core period of 7.407 ns, whose bench runs take the cases
# with names ending _135

GRADE_NAME := $(TOP)_135
GRADE_PERIOD := 7.407
GRADE_BUILD := $(abspath $(BUILD))/$(GRADE_NAME)
GRADE_SOURCES := $(GRADE_BUILD)/sources
GRADE_DESIGN := $(GRADE_SOURCES)/design.json
GRADE_STAMPS := $(GRADE_BUILD)/stamps
GRADE_BASE_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
GRADE_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GRADE_DESIGN)"))["files"]))' 2>/dev/null)

.PHONY: grade-sources

$(GRADE_STAMPS)/sources.sha: FORCE
	@mkdir -p $(GRADE_STAMPS)
	@{ cat design.json $(GRADE_BASE_FILES) tb/*.sv grade135/sources.mk; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "grade sources: inputs changed"; fi

$(GRADE_DESIGN): $(GRADE_STAMPS)/sources.sha
	rm -rf $(GRADE_SOURCES) && mkdir -p $(GRADE_SOURCES)
	cp -r rtl tb $(GRADE_SOURCES)/
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	  fix = lambda p: sys.argv[1] + "/" + p if p.startswith(("rtl/", "tb/")) else p; \
	  d["files"] = [fix(p) for p in d["files"]]; d["bench"]["files"] = [fix(p) for p in d["bench"]["files"]]; \
	  d["clocks"][0].update(period_ns=float(sys.argv[2]), target_ns=float(sys.argv[2])); \
	  d["bench"]["plusargs"] = [a.replace(a.split()[0], a.split()[0] + "_135", 1) for a in d["bench"]["plusargs"]]; \
	  json.dump(d, open(sys.argv[3], "w"), indent=2)' $(GRADE_SOURCES) $(GRADE_PERIOD) $@.tmp
	mv $@.tmp $@

grade-sources: $(GRADE_DESIGN)

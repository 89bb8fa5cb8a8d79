SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
# --record renews runs/signoff.csv from a whole run
SIGNOFF_FLAGS ?=
SIGNOFF_CONFIG ?= signoff/ssn_tile.toml
# the 1.0 GHz tile's build and sign-off folders, which the ECO of release 1.1
# starts from whichever design a make builds
TILE_BUILD = build/ssn_tile
TILE_SIGNOFF_OUT = build/signoff

# content stamps
# Stages depend on stamps of the committed files and the settings that they
# read instead of on file dates, to let a new clone reuse a build folder kept
# outside the checkout. The stamps are renewed while make reads the rules rather
# than by recipes, because make -n and make -q would otherwise report every stage
# as out of date. The installed tools, the PDK, the make files, BUILD and the
# thread counts are not stamped.
STAMPS = $(BUILD)/stamps
dry_run := $(findstring n,$(firstword -$(MAKEFLAGS)))$(findstring q,$(firstword -$(MAKEFLAGS)))

.PHONY: stamp-changed

# $(call stamp,FILES), the hash of each file
# A new stamp takes the file's own date, so a build folder from before the stamps
# is not rebuilt. A missing file is passed on for make to report.
define hash_stamp
for file in $(1); do [ -f $$file ] || echo $$file; done;
sha256sum $(1) 2>/dev/null | while read -r hash file; do
  stamp=$(STAMPS)/$$file.sha256;
  old=;
  [ -f $$stamp ] && read -r old < $$stamp;
  if [ "$$hash" = "$$old" ]; then
    echo $$stamp;
  elif [ -n "$(dry_run)" ]; then
    [ -n "$$old" ] && echo stamp-changed || echo $$file;
  elif [ -n "$$old" ]; then
    echo $$hash > $$stamp;
    echo $$stamp;
  else
    mkdir -p $$(dirname $$stamp);
    echo $$hash > $$stamp;
    touch -r $$file $$stamp;
    echo $$stamp;
  fi;
done
endef
stamp = $(if $(strip $(1)),$(shell $(hash_stamp)))

# $(call settings,STAGE,NAMES), the values of the named variables
# A new stamp is dated 1970 for the same reason.
define value_stamp
stamp=$(STAMPS)/$(1).settings;
values=$$(printf '%s\n' $(foreach name,$(2),'$(name)=$(subst ','\'',$($(name)))'));
if echo "$$values" | cmp -s - $$stamp; then
  echo $$stamp;
elif [ -n "$(dry_run)" ]; then
  [ -f $$stamp ] && echo stamp-changed;
elif [ -f $$stamp ]; then
  echo "$$values" > $$stamp;
  echo $$stamp;
else
  mkdir -p $(STAMPS);
  echo "$$values" > $$stamp;
  touch -d @0 $$stamp;
  echo $$stamp;
fi
endef
settings = $(shell $(value_stamp))

include flow/synth.mk
include flow/pnr.mk
include flow/back.mk
include scripts/checks.mk
include flow/handoff.mk
include eco/sat.mk
include grade/grade.mk

.PHONY: all cases model-test bench trial ci early check-floorplan signoff checks stage-times clean

all: place

# reference model and its cases
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

# testbench on the RTL, every run
bench:
	bash tb/run.sh

.PHONY: formal-mutants

# mutants 22 and 103 against the RTL, each proof beside a wrong variant that must fail
formal-mutants:
	mkdir -p build/formal
	status=0; \
	for mutant in 22 103; do \
	  for variant in proof wrong; do \
	    folder=build/formal/mutant$$mutant; \
	    $(PYTHON) tests/formal/generate.py $$mutant $$variant $$folder/source/$$variant || exit 1; \
	    sby -f -d $$folder/$$variant tests/formal/mutant$$mutant/mutant$$mutant.sby $$variant > $$folder/$$variant.log 2>&1; \
	    result=$$?; \
	    grep -E 'failed assertion|summary: successful|DONE' $$folder/$$variant.log; \
	    if [ $$variant = proof ]; then expected=0; else expected=2; fi; \
	    if [ $$result -ne $$expected ]; then \
	      echo "formal-mutants: mutant $$mutant, $$variant: sby returned $$result, expected $$expected (log in $$folder/$$variant.log)"; \
	      status=1; \
	    elif [ $$variant = wrong ] && ! grep -q 'failed assertion top\.same_' $$folder/$$variant.log; then \
	      echo "formal-mutants: mutant $$mutant, wrong: failed on a helper, not on the mutant's own assertion"; \
	      status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status

# cell counts at 5, 6 and 7 lanes
trial:
	for lanes in 5 6 7; do $(MAKE) --no-print-directory synth LANES=$$lanes BUILD=build/trial$$lanes || exit 1; done

# constraints and taps of the placed design
EARLY_OUT ?= build/signoff-early
early: $(BUILD)/3_place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(BUILD)/3_place.odb --out $(EARLY_OUT)

# FLOORPLAN_REFERENCE: the placed database of the design that this one
# replaces at the top, whose outline and keep-out it keeps (the speed grade's)
FLOORPLAN_REFERENCE ?=
check-floorplan: $(BUILD)/3_place.odb $(BUILD)/power_sources.toml
	openroad -no_splash -python -exit scripts/check_floorplan.py $(BUILD)/3_place.odb \
	  $(if $(FLOORPLAN_REFERENCE),--reference $(FLOORPLAN_REFERENCE)) --bumps signoff/bumps.toml $(BUILD)/power_sources.toml

# landing checks
ci: model-test
	$(SIGNOFF) run signoff/ssn_tile.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out build/signoff-ci
	$(MAKE) --no-print-directory sat-source sat-model-test
	$(SIGNOFF) run signoff/ssn_tile_sat.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out build/signoff-ci-sat
	$(MAKE) --no-print-directory sat-bench-limit
	$(MAKE) --no-print-directory formal-mutants
	$(MAKE) --no-print-directory grade-source
	$(SIGNOFF) run signoff/ssn_tile_1100.toml -j $(SIGNOFF_CORES) --only lock,design --out build/signoff-ci-1100
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory grade-place
	$(MAKE) --no-print-directory grade-stage STAGE=check-floorplan
	$(MAKE) --no-print-directory grade-stage STAGE=early

# one design: every stage from the sources to GDS, the hand-off views,
# sign-off in both modes, the project's own checks and the time of each
# stage; every one runs even when one before it fails. The views of the
# three corners, and the checks, run TAIL_JOBS at a time, each with its
# output kept together.
TAIL_JOBS ?= 3
design-signoff: $(BUILD)/final.gds $(SIGNOFF_PREREQUISITES)
	mkdir -p $(BUILD)/logs
	status=0; \
	$(SIGNOFF_FIRST) \
	$(MAKE) --no-print-directory -j $(TAIL_JOBS) -O handoff || status=1; \
	{ $(call timed,$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) -D build=$(BUILD) --out $(SIGNOFF_OUT),8_signoff); } 2>&1 \
	  | tee $(BUILD)/logs/8_signoff.log; test $${PIPESTATUS[0]} -eq 0 || status=1; \
	{ $(call timed,$(MAKE) --no-print-directory -k -j $(TAIL_JOBS) -O checks,9_checks); } 2>&1 | tee $(BUILD)/logs/9_checks.log; test $${PIPESTATUS[0]} -eq 0 || status=1; \
	$(MAKE) --no-print-directory scan-report 2>&1 | tee $(BUILD)/logs/9_scan_report.txt; test $${PIPESTATUS[0]} -eq 0 || status=1; \
	$(MAKE) --no-print-directory stage-times || status=1; \
	$(SIGNOFF_NEXT) \
	exit $$status

.PHONY: design-signoff
# make signoff builds and signs off the tile and the ECO of release 1.1, whose
# layout starts from the tile's final database (design-signoff, eco/sat.mk).
# The speed grade is built and signed off by make grade and make grade-stage
# STAGE=design-signoff alone.
signoff: design-signoff

CHECKS ?= scan-shift four-state ir check-layout check-clock check-floorplan
checks: $(CHECKS)

# start, end and wall seconds of every logged step, from its log
stage-times:
	mkdir -p $(BUILD)/reports
	status=0; total=0; \
	{ printf '%-18s %-19s  %-19s %8s %7s\n' stage started ended seconds status; \
	  for log in $(BUILD)/logs/*.log; do \
	    stage=$$(basename $$log .log); \
	    started=$$(sed -n "s/^stage $$stage started //p" $$log); \
	    ended=($$(sed -n "s/^stage $$stage ended //p" $$log)); \
	    if [ -z "$$started" ] || [ $${#ended[@]} -ne 8 ]; then \
	      printf '%-18s %s\n' $$stage "no start or end line in $$log"; status=1; continue; fi; \
	    printf '%-18s %-19s  %-19s %8s %7s\n' $$stage "$$started" "$${ended[0]} $${ended[1]}" $${ended[3]} $${ended[7]}; \
	    total=$$((total + ended[3])); \
	  done; \
	  echo "sum of the stages: $$total s"; } > $(BUILD)/reports/stage_times.txt; \
	cat $(BUILD)/reports/stage_times.txt; \
	exit $$status

clean:
	rm -rf $(BUILD)

# README pictures, from the placed and the final database
doc/images/placed.png: $(BUILD)/reports/place.png
	mkdir -p $(@D)
	convert $< -resize 480x -colors 16 $@

doc/images/routed.png: $(BUILD)/reports/route.png
	mkdir -p $(@D)
	convert $< -resize 560x -colors 32 $@

# bump feed points for the sign-off IR check, from the die of the current netlist
signoff/bumps.toml: $(BUILD)/power_sources.toml
	cp $< $@

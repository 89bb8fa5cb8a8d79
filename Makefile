SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
# --record renews runs/signoff.csv from a whole run
SIGNOFF_FLAGS ?=

include flow/synth.mk
include flow/pnr.mk
include flow/back.mk
include scripts/checks.mk

.PHONY: all cases model-test bench trial ci early check-floorplan signoff checks clean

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

# constraints and taps of the placed tile
early: $(BUILD)/3_place.odb
	$(SIGNOFF) run signoff/ssn_tile.toml -j $(SIGNOFF_CORES) --early $(BUILD)/3_place.odb --out build/signoff-early

check-floorplan: $(BUILD)/3_place.odb
	openroad -no_splash -python -exit scripts/check_floorplan.py $(BUILD)/3_place.odb

# landing checks
ci: model-test
	$(SIGNOFF) run signoff/ssn_tile.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out build/signoff-ci
	$(MAKE) --no-print-directory formal-mutants
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory early

# every stage from the sources to GDS, sign-off in both modes, then the
# project's own checks; every one runs even when one before it fails
signoff: $(BUILD)/final.gds
	status=0; \
	$(SIGNOFF) run signoff/ssn_tile.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) -D build=$(BUILD) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	exit $$status

checks: scan-shift four-state ir check-layout check-clock check-floorplan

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

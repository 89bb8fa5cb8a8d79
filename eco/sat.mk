# saturation status, revision 1.1: a functional ECO on the routed layout of the tile (revision 1.0)
SAT_BUILD ?= build/ssn_tile_sat
SAT_SOURCE = $(SAT_BUILD)/src
# applied in this order to a copy of the sources
SAT_PATCHES = eco/sat_rtl.patch $(filter-out eco/sat_rtl.patch,$(sort $(wildcard eco/sat_*.patch)))
SAT_COPIED = rtl tb model tests macros design.json

.PHONY: sat-source sat-bench sat-bench-limit sat-cases sat-model-test

# patched copy of the sources, made anew whenever a patch or a copied file changes
$(SAT_SOURCE)/.patched: $(call stamp,$(SAT_PATCHES) $(shell git ls-files $(SAT_COPIED) 2>/dev/null))
	rm -rf $(SAT_SOURCE)
	mkdir -p $(SAT_SOURCE)
	cp -r $(SAT_COPIED) $(SAT_SOURCE)/
	for patch in $(SAT_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -s -d $(SAT_SOURCE) < $$patch || { echo "sat-source: $$patch does not apply"; exit 1; }; \
	done
	touch $@

sat-source: $(SAT_BUILD)/design.json

# the variant's design description for sign-off, with paths from the project's root
$(SAT_BUILD)/design.json: $(SAT_SOURCE)/.patched eco/sat_design.py
	$(PYTHON) eco/sat_design.py $(SAT_SOURCE) $@

# the base bench runs on rtl/ (make bench), this one on the patched copy
sat-bench: $(SAT_SOURCE)/.patched
	cd $(SAT_SOURCE) && bash tb/run.sh

# SAT_COUNT up to its limit takes 65,538 steps, too long for the twelve runs that sign-off repeats
sat-bench-limit: $(SAT_SOURCE)/.patched
	cd $(SAT_SOURCE) && bash tb/run.sh sat_count_limit

# the patched generator writes the copy's cases, as make cases writes tests/cases
sat-cases: $(SAT_SOURCE)/.patched
	cd $(SAT_SOURCE) && $(PYTHON) model/gen_cases.py

sat-model-test: $(SAT_SOURCE)/.patched
	cd $(SAT_SOURCE) && $(PYTHON) -m pytest -q tests/test_model.py tests/test_model_sat.py

# the variant's layout: an ECO on the final database of the frozen design,
# the tile's (TILE_BUILD, whatever BUILD the make was given), made by a make
# of its own with BUILD set to the variant's folder, so that synthesis,
# finishing, hand-off, sign-off and the checks run as for the tile; the
# layout check reads the frozen design's floorplan database, whose core the
# ECO keeps
SAT_RTL = $(addprefix $(SAT_SOURCE)/,$(RTL_FILES))
SAT_MAKE = $(MAKE) --no-print-directory BUILD=$(SAT_BUILD) RTL_FILES="$(SAT_RTL)" \
  SAT_START=$(TILE_BUILD)/final.odb SAT_START_NETLIST=$(TILE_BUILD)/synth.v SAT_START_SIGNOFF=$(TILE_SIGNOFF_OUT) ROUTED=sat_10_route \
  SIGNOFF_CONFIG=signoff/ssn_tile_sat.toml SIGNOFF_OUT=build/signoff-sat \
  HANDOFF=build/handoff-sat VIEW_EXTRACTION=build/signoff-extract-sat VIEWS=views/sat \
  CHECKS="scan-shift four-state ir check-layout check-clock sat-timing" SCAN_REPORT_STAGES="sat_2_route final" \
  FLOORPLAN_DATABASE=$(TILE_BUILD)/2_floorplan.odb

.PHONY: sat sat-signoff sat-views

ifeq ($(BUILD),$(TILE_BUILD))

# make signoff builds the variant's layout while the tile's hand-off,
# sign-off and checks run, and signs the variant off after them
SIGNOFF_PREREQUISITES = $(SAT_BUILD)/design.json
SIGNOFF_FIRST = mkdir -p $(SAT_BUILD)/logs; \
  { $(SAT_MAKE) $(SAT_BUILD)/final.gds > $(SAT_BUILD)/logs/layout.out 2>&1; echo $$? > $(SAT_BUILD)/logs/layout.status; } & sat_layout=$$!;
SIGNOFF_NEXT = wait $$sat_layout; cat $(SAT_BUILD)/logs/layout.out; \
  test "$$(cat $(SAT_BUILD)/logs/layout.status)" = 0 || status=1; \
  $(SAT_MAKE) signoff || status=1;

sat: $(BUILD)/final.gds $(SAT_SOURCE)/.patched
	$(SAT_MAKE) $(SAT_BUILD)/final.gds

sat-signoff: $(BUILD)/final.gds $(SAT_SOURCE)/.patched
	$(SAT_MAKE) signoff

sat-views: $(SAT_SOURCE)/.patched
	$(SAT_MAKE) views

# README pictures of the ECO, from the variant's final database
$(SAT_BUILD)/reports/sat_route.png $(SAT_BUILD)/reports/sat_route_zoom.png: $(SAT_BUILD)/final.odb eco/sat_image.tcl
	$(SAT_MAKE) sat-image

doc/images/sat_route.png: $(SAT_BUILD)/reports/sat_route.png
	convert $< -resize 560x -colors 32 $@

doc/images/sat_route_zoom.png: $(SAT_BUILD)/reports/sat_route_zoom.png
	convert $< -resize 720x -colors 64 $@

else ifeq ($(BUILD),$(SAT_BUILD))

# a route of the ECO; the router's stop on a pin without access point ends
# the session with status 3 and a database to start again from, up to three times
define sat_route
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	rm -f $@.retry
	start=$<; for attempt in 1 2 3 4; do \
	  { $(call timed,ROUTE_START=$$start ROUTE_TARGET=$@ ROUTE_STAGE=$(1) ROUTE_LOG=$(BUILD)/logs/$(2).log \
	    $(ROUTE_GUARD) $(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit eco/sat_route.tcl,$(2)); } > $(BUILD)/logs/$(2).log 2>&1; \
	  status=$$?; tail -n 25 $(BUILD)/logs/$(2).log; cat $(BUILD)/logs/$(2).log >> $(BUILD)/logs/$(2).all; \
	  test $$status -eq 3 -a -s $@.retry || break; \
	  start=$@.retry.$$attempt; mv $@.retry $$start; \
	done; test $$status -eq 0
endef

# registers that are new or whose next state changed, against the frozen netlist
$(BUILD)/sat_registers.txt: $(SAT_START_NETLIST) $(BUILD)/synth.v $(call stamp,eco/changed_registers.py)
	$(call logged,$(PYTHON) eco/changed_registers.py --threads $(NUM_THREADS) --work $(BUILD)/sat_registers $(SAT_START_NETLIST) $(BUILD)/synth.v $@,11_0_sat_registers)
	test -s $@

# a start net that gains this many loads of the copied cones gives them a
# buffer of its own beside its driver (eco/sat_cells.py)
ECO_ISOLATE_LOADS ?= 2
ECO_ISOLATE_CELL ?= BUFx3_ASAP7_75t_L
export ECO_ISOLATE_LOADS ECO_ISOLATE_CELL
# a new flop may share a clock leaf with another new flop only where that
# leaf is nearer by more than this many um than any leaf without one
CLOCK_LEAF_SLACK ?= 10
export CLOCK_LEAF_SLACK

# the cones copied in, placed on free sites, clocked, stitched into the chains,
# and globally routed with their neighbours
$(BUILD)/sat_1_cells.odb: $(SAT_START) $(BUILD)/synth.v $(BUILD)/sat_registers.txt \
  $(call stamp,eco/sat_cells.py eco/layout.py eco/netlist.py) \
  $(call settings,sat_1_cells,CHAINS ECO_CLEARANCE ECO_ISOLATE_LOADS ECO_ISOLATE_CELL CLOCK_GROUP_SINKS CLOCK_LEAF_SLACK SCAN_ENABLE_LEAF_SINKS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER LAYER_ADJUSTMENTS)
	$(call logged,THREADS=$(NUM_THREADS) $(OPENROAD) -no_splash -python -exit eco/sat_cells.py \
	  $(SAT_START) $(BUILD)/synth.v $(BUILD)/sat_registers.txt $@,11_1_sat_cells)
	test -s $@

$(BUILD)/sat_2_route.odb: $(BUILD)/sat_1_cells.odb $(call stamp,eco/sat_route.tcl) \
  $(call settings,sat_2_route,MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER ECO_ROUTE_END_ITER)
	$(call sat_route,sat_route,11_2_sat_route)
	test -s $@

# sign-off's extraction of the routed ECO, for its repair
SAT_EXTRACTION = $(BUILD)/sat_extraction
$(SAT_EXTRACTION)/parasitics/SS.spef: $(BUILD)/sat_2_route.odb
	rm -rf $(SAT_EXTRACTION) $(BUILD)/sat_database && mkdir -p $(BUILD)/sat_database
	ln -s ../sat_2_route.odb $(BUILD)/sat_database/final.odb
	$(call logged,$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only parasitics -D build=$(BUILD)/sat_database --out $(SAT_EXTRACTION),11_3_sat_extract)
	test -s $@ && test -s $(SAT_EXTRACTION)/parasitics/FF.spef

# hold and slew repair by buffers, at the stated margins
# Slew is repaired to 180 ps (a margin of 10%) on every net, and the ECO's
# own cells are sized up from 150 ps (eco/sat_repair.py).
ECO_SLEW_MARGIN ?= 10
ECO_CELL_SLEW ?= 150
# the constraints' set_max_transition, ps, from which the margin counts
ECO_SLEW_LIMIT ?= 200
export ECO_SLEW_MARGIN ECO_CELL_SLEW ECO_SLEW_LIMIT
$(BUILD)/sat_3_repair.odb: $(BUILD)/sat_2_route.odb $(SAT_EXTRACTION)/parasitics/SS.spef \
  $(call stamp,$(FLOW_SDC_FILES) flow/corners.tcl flow/stage_report.tcl eco/sat_repair.py eco/layout.py) \
  $(call settings,sat_3_repair,FLOW_SDC ECO_HOLD_MARGIN ECO_SLEW_LIMIT ECO_SLEW_MARGIN ECO_CELL_SLEW SETUP_MARGIN ECO_CLEARANCE MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER LAYER_ADJUSTMENTS)
	$(call logged,THREADS=$(NUM_THREADS) $(OPENROAD) -no_splash -python -exit eco/sat_repair.py $< $(SAT_EXTRACTION)/parasitics $@ \
	  --markers $(BUILD)/reports/sat_route_drc.rpt,11_4_sat_repair)
	test -s $@

$(BUILD)/sat_4_route.odb: $(BUILD)/sat_3_repair.odb $(call stamp,eco/sat_route.tcl) \
  $(call settings,sat_4_route,MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER ECO_ROUTE_END_ITER)
	$(call sat_route,sat_repair_route,11_5_sat_repair_route)
	test -s $@

# markers that the last route could not clear, routed again with the wires around them
$(BUILD)/sat_5_clean.odb: $(BUILD)/sat_4_route.odb $(call stamp,eco/sat_clean.py eco/layout.py) \
  $(call settings,sat_5_clean,MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER LAYER_ADJUSTMENTS)
	$(call logged,THREADS=$(NUM_THREADS) $(OPENROAD) -no_splash -python -exit eco/sat_clean.py $< $(BUILD)/reports/sat_repair_route_drc.rpt $@,11_6_sat_clean)
	test -s $@

$(BUILD)/sat_6_route.odb: $(BUILD)/sat_5_clean.odb $(call stamp,eco/sat_route.tcl) \
  $(call settings,sat_6_route,MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER ECO_ROUTE_END_ITER)
	$(call sat_route,sat_clean_route,11_7_sat_clean_route)
	test -s $@

# second round: the same repair on sign-off's extraction of the last route,
# and the same routes. Each repair route gives new wires to the changed nets
# and their neighbours and takes back part of the repair: in run C of
# release 1.1.1 the first round's +5.8 ps at SS signed off at -3.2 ps. The
# round works in its own folder, so that its reports stand beside the first's.
SAT_SECOND = $(BUILD)/second
SAT_SECOND_EXTRACTION = $(BUILD)/sat_extraction_2
$(SAT_SECOND_EXTRACTION)/parasitics/SS.spef: $(BUILD)/sat_6_route.odb
	rm -rf $(SAT_SECOND_EXTRACTION) $(BUILD)/sat_database_2 && mkdir -p $(BUILD)/sat_database_2
	ln -s ../sat_6_route.odb $(BUILD)/sat_database_2/final.odb
	$(call logged,$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only parasitics -D build=$(BUILD)/sat_database_2 --out $(SAT_SECOND_EXTRACTION),11_9_sat_second_extract)
	test -s $@ && test -s $(SAT_SECOND_EXTRACTION)/parasitics/FF.spef

# The round repairs setup to SAT_SECOND_SETUP_MARGIN (ps), since its route
# takes back part of the repair as well: in run C of release 1.1.1 its
# +19.7 ps at SS signed off at +12.2 ps.
SAT_SECOND_SETUP_MARGIN ?= 15

# the last route's markers, where it left any, are routed again with the repair
$(SAT_SECOND)/sat_7_repair.odb: $(BUILD)/sat_6_route.odb $(SAT_SECOND_EXTRACTION)/parasitics/SS.spef \
  $(call stamp,$(FLOW_SDC_FILES) flow/corners.tcl flow/stage_report.tcl eco/sat_repair.py eco/layout.py) \
  $(call settings,sat_7_repair,FLOW_SDC ECO_HOLD_MARGIN ECO_SLEW_LIMIT ECO_SLEW_MARGIN ECO_CELL_SLEW SAT_SECOND_SETUP_MARGIN ECO_CLEARANCE MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER LAYER_ADJUSTMENTS)
	mkdir -p $(SAT_SECOND)/reports
	cp $(BUILD)/reports/sat_cells.tsv $(SAT_SECOND)/reports/
	markers=$(BUILD)/reports/sat_clean_route_drc.rpt; test -s $$markers || markers=; \
	$(call logged,SETUP_MARGIN=$(SAT_SECOND_SETUP_MARGIN) THREADS=$(NUM_THREADS) $(OPENROAD) -no_splash -python -exit eco/sat_repair.py $< $(SAT_SECOND_EXTRACTION)/parasitics $@ \
	  $${markers:+--markers $$markers},11_10_sat_second_repair)
	test -s $@

$(SAT_SECOND)/sat_8_route.odb: $(SAT_SECOND)/sat_7_repair.odb $(call stamp,eco/sat_route.tcl) \
  $(call settings,sat_8_route,MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER ECO_ROUTE_END_ITER)
	$(call sat_route,sat_second_route,11_11_sat_second_route)
	test -s $@

$(SAT_SECOND)/sat_9_clean.odb: $(SAT_SECOND)/sat_8_route.odb $(call stamp,eco/sat_clean.py eco/layout.py) \
  $(call settings,sat_9_clean,MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER LAYER_ADJUSTMENTS)
	$(call logged,THREADS=$(NUM_THREADS) $(OPENROAD) -no_splash -python -exit eco/sat_clean.py $< $(SAT_SECOND)/reports/sat_second_route_drc.rpt $@,11_12_sat_second_clean)
	test -s $@

$(BUILD)/sat_10_route.odb: $(SAT_SECOND)/sat_9_clean.odb $(call stamp,eco/sat_route.tcl) \
  $(call settings,sat_10_route,MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER ECO_ROUTE_END_ITER)
	$(call sat_route,sat_second_clean_route,11_13_sat_second_clean_route)
	test -s $@

.PHONY: sat-image
sat-image: $(BUILD)/final.odb
	$(call logged,xvfb-run -a $(OPENROAD) -no_init -no_splash -gui eco/sat_image.tcl,11_8_sat_image)

# setup and hold by path group, the operand broadcast and the new flops' clock
# arrivals, before the ECO (the frozen layout on the tile's sign-off
# extraction) and after it (on the variant's)
SAT_TIMING = $(BUILD)/sat-timing
.PHONY: sat-timing
sat-timing: $(BUILD)/final.odb $(BUILD)/sat_registers.txt
	mkdir -p $(SAT_TIMING)
	awk '/^[^ ]/ { take = /^new registers/ } take && /^  / { print $$1 }' $(BUILD)/sat_registers.txt > $(SAT_TIMING)/new_flops.txt
	test -s $(SAT_TIMING)/new_flops.txt
	for corner in ss ff; do \
	  for design in before after; do \
	    if [ $$design = before ]; then database=$(SAT_START); parasitics=$(SAT_START_SIGNOFF)/parasitics/$${corner^^}.spef; \
	    else database=$(BUILD)/final.odb; parasitics=$(SIGNOFF_OUT)/parasitics/$${corner^^}.spef; fi; \
	    test -s $$parasitics || { echo "sat-timing: $$parasitics not found; run the sign-off first"; exit 1; }; \
	    flops=; [ $$design = after ] && flops=$(SAT_TIMING)/new_flops.txt; \
	    CORNER=$$corner DATABASE=$$database PARASITICS=$$parasitics TIMING_OUT=$(SAT_TIMING)/$${design}_$$corner.txt \
	      TIMING_FLOPS=$$flops $(OPENROAD_TCL) eco/sat_timing.tcl > $(SAT_TIMING)/$${design}_$$corner.log 2>&1 \
	      || { tail -n 25 $(SAT_TIMING)/$${design}_$$corner.log; exit 1; }; \
	  done; \
	done
	cat $(foreach corner,ss ff,$(SAT_TIMING)/before_$(corner).txt $(SAT_TIMING)/after_$(corner).txt)

endif

# speed grade ssn_tile_1100, release 1.2: release 1.1's function at 1.1 GHz
# (908 ps), implemented from the patched sources as a layout of its own with
# the tile's outline, ports, pins, keep-out and bump map
GRADE_BUILD ?= build/ssn_tile_1100
GRADE_PERIOD_PS = 908

# the grade's own settings, each with its reason; the tile's defaults hold
# for everything else
# - ECO_KEEP_RULE_NETS: the port net clk and the tree's root keep the tree's
#   double-spacing rule through the base ECO, so that no later wire loads
#   them (release 1.1's ECO raised clk from 14.2 to 22.0 fF)
# - RAIL_END_STRAPS: an M5 strap of each net beside every macro halo edge
#   where the rails end, which cleared the VSS hot spot of the tree's tap
#   buffers beside vector store 0 (13.84 to 8.11 mV at 1.25 times, placed)
# - SCAN_END_WINDOW: chain ends within 15 ps of their chain's mean clock
#   arrival; the second step's chain 1 ended on an early flop of lane 0,
#   72.5 ps before the port registers' mean at SS against 45.4 ps
# - ECO_HOLD_MARGIN: 2 ps to keep at sign-off and the gap between the ECO's
#   hold at FF and sign-off's, which was 3.6 ps in the second step (4.0
#   against 0.4 ps), taken one and a half times and rounded up to 6 ps; it is
#   given as the sum, since the tile's make exports its own 4 ps
# - ECO_CLOCK_WINDOW: groups of flops whose earliest clk arrival at SS lies
#   more than 40 ps before the mean on sign-off's extraction of the routed
#   wires get delay cells in the base ECO (flow/eco_clock.tcl); the fourth
#   step's 12 flops behind lane 0's command gate arrived at 376 ps against a
#   mean of 456 ps, and clk spread over 113.3 ps against the project's 100 ps
# - ROUTED=5_eco_hold: a second ECO round on the first round's routed layout
#   and its sign-off extraction (flow/back.mk), since sign-off read a scan
#   hop in the lookup table at -1.4 ps at FF where the first round had left
#   at least 8 ps, after its route had rerouted the kept nets beside its new
#   cells
GRADE_SETTINGS ?= ECO_KEEP_RULE_NETS="clk clknet_0_clk" RAIL_END_STRAPS=1 SCAN_END_WINDOW=15 ECO_HOLD_MARGIN=8 ECO_CLOCK_WINDOW=40 \
  ROUTED=5_eco_hold

# a make of its own with BUILD set to the grade's folder, on the patched
# sources of release 1.1 (make sat-source), with the grade's constraints,
# limits, sign-off configuration and folders; every variable that the
# tile's make exports (FLOW_SDC, LIMITS) is given again, since an exported
# value would otherwise reach the grade's make through its environment
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) RTL_FILES="$(SAT_RTL)" \
  CONSTRAINTS=constraints/1100 FLOW_SDC=constraints/1100/ssn_tile.sdc SYNTH_PERIOD_PS=$(GRADE_PERIOD_PS) LIMITS=signoff/ssn_tile_1100.limits.toml \
  SIGNOFF_CONFIG=signoff/ssn_tile_1100.toml SIGNOFF_OUT=build/signoff-1100 \
  HANDOFF=build/handoff-1100 VIEW_EXTRACTION=build/signoff-extract-1100 VIEWS=views/1100 \
  FLOORPLAN_REFERENCE=$(TILE_BUILD)/3_place.odb EARLY_OUT=build/signoff-early-1100 \
  $(GRADE_SETTINGS)

.PHONY: grade-source grade-place grade grade-signoff grade-views grade-stage grade-timing

# the grade's design description for sign-off: the patched copy's, with the
# grade's clock period, which sign-off hands the bench as +period_ns
$(GRADE_BUILD)/design.json: $(SAT_BUILD)/design.json grade/design.py
	mkdir -p $(@D)
	$(PYTHON) grade/design.py $< $(GRADE_PERIOD_PS) $@

grade-source: $(GRADE_BUILD)/design.json

grade-place: $(SAT_SOURCE)/.patched
	$(GRADE_MAKE) place

grade: $(SAT_SOURCE)/.patched
	$(GRADE_MAKE) $(GRADE_BUILD)/final.gds

grade-views: $(SAT_SOURCE)/.patched
	$(GRADE_MAKE) views

# any target of the grade's make, for work on a stage: make grade-stage STAGE=grt
STAGE ?= place
grade-stage: $(SAT_SOURCE)/.patched
	$(GRADE_MAKE) $(STAGE)

# setup at SS of a stage of the grade, for the closure record:
# make grade-timing TIMING_STAGE=3_place (or 4_cts, 5_grt)
TIMING_STAGE ?= 3_place
grade-timing:
	mkdir -p $(GRADE_BUILD)/reports
	tree=1; parasitics=global_routing; \
	case $(TIMING_STAGE) in 3_*) tree=0; parasitics=placement;; 4_*) parasitics=placement;; esac; \
	DATABASE=$(GRADE_BUILD)/$(TIMING_STAGE).odb PARASITICS=$$parasitics TREE=$$tree \
	  TIMING_OUT=$(GRADE_BUILD)/reports/timing_$(TIMING_STAGE).txt FLOW_SDC=constraints/1100/ssn_tile.sdc \
	  $(OPENROAD_TCL) grade/timing_report.tcl > $(GRADE_BUILD)/logs/timing_$(TIMING_STAGE).log 2>&1 \
	  || { tail -n 25 $(GRADE_BUILD)/logs/timing_$(TIMING_STAGE).log; exit 1; }
	cat $(GRADE_BUILD)/reports/timing_$(TIMING_STAGE).txt

# the grade's routed layout beside the tile's, for the README; each make
# draws its own design's picture from its final database
.PHONY: doc/images/grade_route.png
doc/images/grade_route.png:
	$(MAKE) --no-print-directory route_image
	$(GRADE_MAKE) route_image
	mkdir -p $(@D)
	montage -label '1.0 GHz tile (ssn_tile)' $(TILE_BUILD)/reports/route.png \
	  -label '1.1 GHz grade (ssn_tile_1100)' $(GRADE_BUILD)/reports/route.png \
	  -tile 2x1 -geometry 480x504+8+8 -pointsize 16 -font DejaVu-Sans miff:- | convert - -depth 8 -colors 32 PNG8:$@

# the grade's VSS drop map at 1.25 times virus power, from the grade's make ir
.PHONY: doc/images/grade_ir_vss_125.png
doc/images/grade_ir_vss_125.png:
	test -s $(GRADE_BUILD)/ir/ir_vss_125.png
	convert $(GRADE_BUILD)/ir/ir_vss_125.png -resize 480x -colors 64 $@

# clock tree, routing and finishing
HOLD_MARGIN ?= 5
# The ECO repairs hold on sign-off's extraction of the routed wires, and
# sign-off then extracts the ECO's own layout, whose new buffers and rerouted
# wires move hold again. Sign-off's worst hold came out 0.8 ps (fourth whole
# run), 0.6 ps (fifth) and 1.2 ps (clean checkout of release 1.0) below the
# ECO's target of 1 ps, at FF each time. The ECO's target is the margin
# that sign-off is to keep at every corner, HOLD_SIGNOFF_MARGIN, plus
# ECO_HOLD_GAP, the larger measured gap taken one and a half times (1.8 ps)
# and rounded up to 2 ps (runs/repeatability.rst).
HOLD_SIGNOFF_MARGIN ?= 2
ECO_HOLD_GAP ?= 2
ECO_HOLD_MARGIN ?= $(shell echo $$(($(HOLD_SIGNOFF_MARGIN) + $(ECO_HOLD_GAP))))
# kept wires whose M1 to M3 guides pass within this many um of a new or
# resized cell are routed again with the ECO's nets
ECO_CLEARANCE ?= 0.5
# nets that keep the tree builder's double-spacing rule through the ECO
# (flow/eco.tcl); the tile's ECO takes it off every net
ECO_KEEP_RULE_NETS ?=
# groups of flops whose earliest clock arrival lies more than this many ps
# before the mean of clk at SS get delay cells in front of their leaf cell in
# the ECO (flow/eco_clock.tcl); empty turns it off
ECO_CLOCK_WINDOW ?= 30
ECO_ROUTE_END_ITER ?= 16
SETUP_MARGIN ?= 0
ROUTE_THREADS ?= 14
# Detailed routing peaks near 25 GB on 14 threads, so the routes of the
# designs that make signoff builds side by side take turns on this lock; the
# wait shows in a route's log as flock's "getting lock took" line.
ROUTE_LOCK ?= $(dir $(BUILD))route.lock
ROUTE_GUARD = flock --verbose $(ROUTE_LOCK)
ROUTE_END_ITER ?= 64
MIN_CLOCK_LAYER ?= M4
# M4 to M7 stay mostly empty, so global routing leaves M2 and M3 to pin access
LAYER_ADJUSTMENTS ?= M2 0.7 M3 0.6 M4 0.4 M5 0.3 M6 0.2 M7 0.2
CLOCK_CORNERS ?= ss tt ff
# the routed database that fill and the hand-off views start from, 5_eco,
# 5_eco_hold (a second ECO round) or 5_route
ROUTED ?= 5_eco
CLOCK_GROUP_SINKS ?= 16
CLOCK_GROUP_SPAN ?= 32
CLOCK_GATE_CELL ?= ICGx4_ASAP7_75t_L
CLOCK_FREE_CELL ?= BUFx4f_ASAP7_75t_L
CLOCK_TAP_PITCH ?= 40
CLOCK_TAP_STEP ?= 15
MACRO_CLOCK_LEAD ?= 40
# chains visit the flops by clock subtree (subtree) or by location alone (location)
SCAN_ORDER ?= subtree
# a chain end further than this (ps) from the chain's mean clock arrival is
# swapped for a flop within half of it, since both chain ends are port
# registers (flow/scan_order.tcl); empty keeps the subtree order's ends
SCAN_END_WINDOW ?=
# scan_en tree: leaves of at most this many SE pins within this span (um),
# first branches of at most this many inputs within a span (um), and
# branches of two above them (flow/scan_enable_tree.tcl)
SCAN_ENABLE_LEAF_SINKS ?= 24
SCAN_ENABLE_LEAF_SPAN ?= 30
SCAN_ENABLE_BRANCH_FANOUT ?= 8
SCAN_ENABLE_BRANCH_SPAN ?= 60
SCAN_ENABLE_LEAF_CELL ?= BUFx4f_ASAP7_75t_R
SCAN_ENABLE_BRANCH_CELL ?= BUFx12f_ASAP7_75t_R
# the ring domain's root, which drives all of its leaves
SCAN_ENABLE_ROOT_CELL ?= BUFx24_ASAP7_75t_R
PYTHON_EXE ?= python3

export ECO_EXTRACTION ROUTED HOLD_MARGIN ECO_HOLD_MARGIN ECO_CLEARANCE ECO_KEEP_RULE_NETS ECO_CLOCK_WINDOW ECO_ROUTE_END_ITER SETUP_MARGIN ROUTE_THREADS ROUTE_END_ITER MIN_CLOCK_LAYER LAYER_ADJUSTMENTS MACRO_CLOCK_LEAD CLOCK_GROUP_SINKS CLOCK_GROUP_SPAN CLOCK_GATE_CELL CLOCK_FREE_CELL CLOCK_TAP_PITCH CLOCK_TAP_STEP SCAN_ORDER SCAN_END_WINDOW SCAN_ENABLE_LEAF_SINKS SCAN_ENABLE_LEAF_SPAN SCAN_ENABLE_BRANCH_FANOUT SCAN_ENABLE_BRANCH_SPAN SCAN_ENABLE_LEAF_CELL SCAN_ENABLE_BRANCH_CELL SCAN_ENABLE_ROOT_CELL

$(BUILD)/4_1_tree.odb: $(BUILD)/3_place.odb \
  $(call stamp,$(FLOW_SDC_FILES) flow/corners.tcl flow/cts.tcl flow/clock_gates.tcl flow/scan_enable_tree.tcl flow/macro_clock.tcl flow/scan_order.tcl) \
  $(call settings,4_1_tree,FLOW_SDC MACRO_HALO MACRO_CLOCK_LEAD CHAINS CLOCK_GROUP_SINKS CLOCK_GROUP_SPAN CLOCK_GATE_CELL CLOCK_FREE_CELL CLOCK_TAP_PITCH CLOCK_TAP_STEP SCAN_ORDER SCAN_END_WINDOW SCAN_ENABLE_LEAF_SINKS SCAN_ENABLE_LEAF_SPAN SCAN_ENABLE_BRANCH_FANOUT SCAN_ENABLE_BRANCH_SPAN SCAN_ENABLE_LEAF_CELL SCAN_ENABLE_BRANCH_CELL SCAN_ENABLE_ROOT_CELL)
	$(call logged,$(OPENROAD_TCL) flow/cts.tcl,4_1_tree)
	test -s $@

$(BUILD)/4_cts.odb: $(BUILD)/4_1_tree.odb $(call stamp,$(FLOW_SDC_FILES) flow/corners.tcl flow/cts_repair.tcl flow/cts_place.tcl flow/stage_report.tcl) \
  $(call settings,4_cts,FLOW_SDC HOLD_MARGIN SETUP_MARGIN)
	$(call logged,$(OPENROAD_TCL) flow/cts_repair.tcl,4_2_cts_repair)
	test -s $(BUILD)/4_2_repaired.odb
	$(call logged,$(OPENROAD_TCL) flow/cts_place.tcl,4_2_cts_place)
	test -s $@

$(BUILD)/reports/clock_%.txt: $(BUILD)/4_cts.odb $(call stamp,$(FLOW_SDC_FILES) scripts/clock_report.tcl flow/corners.tcl) $(call settings,clock_report,FLOW_SDC)
	$(call logged,CORNER=$* DATABASE=$< $(OPENROAD_TCL) scripts/clock_report.tcl,4_3_clock_$*)
	test -s $@

$(BUILD)/5_grt.odb: $(BUILD)/4_cts.odb $(call stamp,$(FLOW_SDC_FILES) flow/corners.tcl flow/global_route.tcl flow/stage_report.tcl) \
  $(call settings,5_grt,FLOW_SDC HOLD_MARGIN SETUP_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER LAYER_ADJUSTMENTS)
	$(call logged,$(OPENROAD_TCL) flow/global_route.tcl,5_1_grt)
	test -s $@

$(BUILD)/5_route.odb: $(BUILD)/5_grt.odb $(call stamp,flow/detail_route.tcl) \
  $(call settings,5_route,MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER ROUTE_END_ITER)
	$(call logged,$(ROUTE_GUARD) $(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit flow/detail_route.tcl,5_2_route)
	test -s $@

# parasitics of the routed wires, in a session that writes no database
$(BUILD)/5_route.spef: $(BUILD)/5_route.odb $(call stamp,flow/extract.tcl)
	$(call logged,EXTRACT_ODB=$< EXTRACT_SPEF=$@ $(OPENROAD_TCL) flow/extract.tcl,5_3_extract)
	test -s $@

$(BUILD)/reports/route_extracted.rpt: $(BUILD)/5_route.odb $(BUILD)/5_route.spef \
  $(call stamp,$(FLOW_SDC_FILES) flow/corners.tcl flow/routed_report.tcl flow/stage_report.tcl) $(call settings,route_extracted,FLOW_SDC)
	$(call logged,REPORT_ODB=$< REPORT_SPEF=$(BUILD)/5_route.spef REPORT_STAGE=route_extracted $(OPENROAD_TCL) flow/routed_report.tcl,5_4_route_report)
	test -s $@

# timing repair on the extracted routed wires, then, in a session without the
# timing data, routing of what it changed
# sign-off's extraction of the routed database, for the ECO: sign-off reads
# the database named final.odb in the folder that it is given, and writes
# into a folder of its own
ECO_EXTRACTION = $(BUILD)/eco_extraction
$(ECO_EXTRACTION)/parasitics/SS.spef: $(BUILD)/5_route.odb
	rm -rf $(ECO_EXTRACTION) $(BUILD)/eco_database && mkdir -p $(BUILD)/eco_database
	ln -s ../5_route.odb $(BUILD)/eco_database/final.odb
	$(call logged,$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only parasitics -D build=$(BUILD)/eco_database --out $(ECO_EXTRACTION),5_5_eco_extract)
	test -s $@ && test -s $(ECO_EXTRACTION)/parasitics/FF.spef

$(BUILD)/5_eco_repair.odb: $(BUILD)/5_route.odb $(ECO_EXTRACTION)/parasitics/SS.spef \
  $(call stamp,$(FLOW_SDC_FILES) flow/corners.tcl flow/eco.tcl flow/eco_clock.tcl flow/stage_report.tcl) \
  $(call settings,5_eco_repair,FLOW_SDC ECO_HOLD_MARGIN ECO_CLEARANCE ECO_KEEP_RULE_NETS ECO_CLOCK_WINDOW CLOCK_FREE_CELL CLOCK_TAP_STEP SETUP_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER LAYER_ADJUSTMENTS)
	$(call logged,$(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit flow/eco.tcl,5_6_eco)
	test -s $@

$(BUILD)/5_eco.odb: $(BUILD)/5_eco_repair.odb $(call stamp,flow/eco_route.tcl) \
  $(call settings,5_eco,MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER ECO_ROUTE_END_ITER)
	$(call logged,$(ROUTE_GUARD) $(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit flow/eco_route.tcl,5_7_eco_route)
	test -s $@

# A second round of the ECO (ROUTED=5_eco_hold, the speed grade): the first
# round's route reroutes the kept nets beside its new cells, clock leaves
# among them, and the grade's sign-off read a scan hop at FF 9.4 ps below
# the first round's figure. Sign-off's extraction of the ECO's routed
# database, then flow/eco.tcl and flow/eco_route.tcl again (ECO_ROUND=hold)
# with ECO_HOLD_ROUND_MARGIN, the tile's ECO target, since this round
# changes little; the early clock groups are not judged again.
ECO_HOLD_ROUND_MARGIN ?= $(shell echo $$(($(HOLD_SIGNOFF_MARGIN) + $(ECO_HOLD_GAP))))
ECO_HOLD_EXTRACTION = $(BUILD)/eco_hold_extraction
$(ECO_HOLD_EXTRACTION)/parasitics/SS.spef: $(BUILD)/5_eco.odb
	rm -rf $(ECO_HOLD_EXTRACTION) $(BUILD)/eco_hold_database && mkdir -p $(BUILD)/eco_hold_database
	ln -s ../5_eco.odb $(BUILD)/eco_hold_database/final.odb
	$(call logged,$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only parasitics -D build=$(BUILD)/eco_hold_database --out $(ECO_HOLD_EXTRACTION),5_10_eco_hold_extract)
	test -s $@ && test -s $(ECO_HOLD_EXTRACTION)/parasitics/FF.spef

$(BUILD)/5_eco_hold_repair.odb: $(BUILD)/5_eco.odb $(ECO_HOLD_EXTRACTION)/parasitics/SS.spef \
  $(call stamp,$(FLOW_SDC_FILES) flow/corners.tcl flow/eco.tcl flow/stage_report.tcl) \
  $(call settings,5_eco_hold_repair,FLOW_SDC ECO_HOLD_ROUND_MARGIN ECO_CLEARANCE ECO_KEEP_RULE_NETS SETUP_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER LAYER_ADJUSTMENTS)
	$(call logged,ECO_ROUND=hold ECO_EXTRACTION=$(ECO_HOLD_EXTRACTION) ECO_HOLD_MARGIN=$(ECO_HOLD_ROUND_MARGIN) ECO_CLOCK_WINDOW= $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit flow/eco.tcl,5_11_eco_hold)
	test -s $@

$(BUILD)/5_eco_hold.odb: $(BUILD)/5_eco_hold_repair.odb $(call stamp,flow/eco_route.tcl) \
  $(call settings,5_eco_hold,MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER ECO_ROUTE_END_ITER)
	$(call logged,ECO_ROUND=hold $(ROUTE_GUARD) $(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit flow/eco_route.tcl,5_12_eco_hold_route)
	test -s $@

$(BUILD)/5_eco.spef: $(BUILD)/5_eco.odb $(call stamp,flow/extract.tcl)
	$(call logged,EXTRACT_ODB=$< EXTRACT_SPEF=$@ $(OPENROAD_TCL) flow/extract.tcl,5_8_eco_extract)
	test -s $@

$(BUILD)/reports/eco_extracted.rpt: $(BUILD)/5_eco.odb $(BUILD)/5_eco.spef \
  $(call stamp,$(FLOW_SDC_FILES) flow/corners.tcl flow/routed_report.tcl flow/stage_report.tcl) $(call settings,eco_extracted,FLOW_SDC)
	$(call logged,REPORT_ODB=$< REPORT_SPEF=$(BUILD)/5_eco.spef REPORT_STAGE=eco_extracted $(OPENROAD_TCL) flow/routed_report.tcl,5_9_eco_report)
	test -s $@

$(BUILD)/final.odb: $(BUILD)/$(ROUTED).odb $(call stamp,$(FLOW_SDC_FILES) flow/corners.tcl flow/finish.tcl) $(call settings,final,FLOW_SDC ROUTED)
	$(call logged,$(OPENROAD_TCL) flow/finish.tcl,6_1_finish)
	test -s $@

$(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.sdc: $(BUILD)/final.odb

$(BUILD)/final.gds: $(BUILD)/final.def $(call stamp,flow/gds.py)
	$(call logged,$(PYTHON_EXE) flow/gds.py,6_2_gds)
	test -s $@

$(BUILD)/reports/route.png: $(BUILD)/final.odb $(call stamp,flow/route_image.tcl)
	$(call logged,xvfb-run -a $(OPENROAD) -no_init -no_splash -gui flow/route_image.tcl,6_3_route_image)

.PHONY: cts clock_report grt route route_report eco eco_report finish gds route_image
cts: $(BUILD)/4_cts.odb
grt: $(BUILD)/5_grt.odb
route: $(BUILD)/5_route.odb
route_report: $(BUILD)/reports/route_extracted.rpt
eco: $(BUILD)/5_eco.odb
eco_report: $(BUILD)/reports/eco_extracted.rpt
finish: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
clock_report: $(foreach corner,$(CLOCK_CORNERS),$(BUILD)/reports/clock_$(corner).txt)
route_image: $(BUILD)/reports/route.png

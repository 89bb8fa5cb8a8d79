# clock tree, routing and finishing
HOLD_MARGIN ?= 5
SETUP_MARGIN ?= 0
ROUTE_THREADS ?= 14
ROUTE_END_ITER ?= 0
MIN_CLOCK_LAYER ?= M4
# M4 to M7 stay mostly empty, so global routing leaves M2 and M3 to pin access
LAYER_ADJUSTMENTS ?= M2 0.7 M3 0.6 M4 0.4 M5 0.3 M6 0.2 M7 0.2
CLOCK_CORNERS ?= ss tt ff
# the routed database that fill and the hand-off views start from, 5_eco or 5_route
ROUTED ?= 5_eco
SCAN_BAND ?= 10
MACRO_CLOCK_LEAD ?= 40
PYTHON_EXE ?= python3

export ROUTED HOLD_MARGIN SETUP_MARGIN ROUTE_THREADS ROUTE_END_ITER MIN_CLOCK_LAYER LAYER_ADJUSTMENTS SCAN_BAND MACRO_CLOCK_LEAD

$(BUILD)/4_1_tree.odb: $(BUILD)/3_place.odb $(FLOW_SDC) flow/corners.tcl flow/cts.tcl flow/macro_clock.tcl flow/scan_order.tcl
	$(call logged,$(OPENROAD_TCL) flow/cts.tcl,4_1_tree)
	test -s $@

$(BUILD)/4_cts.odb: $(BUILD)/4_1_tree.odb flow/cts_repair.tcl flow/stage_report.tcl
	$(call logged,$(OPENROAD_TCL) flow/cts_repair.tcl,4_2_cts_repair)
	test -s $@

$(BUILD)/reports/clock_%.txt: $(BUILD)/4_cts.odb scripts/clock_report.tcl flow/corners.tcl
	$(call logged,CORNER=$* DATABASE=$< $(OPENROAD_TCL) scripts/clock_report.tcl,4_3_clock_$*)
	test -s $@

$(BUILD)/5_grt.odb: $(BUILD)/4_cts.odb flow/global_route.tcl flow/stage_report.tcl
	$(call logged,$(OPENROAD_TCL) flow/global_route.tcl,5_1_grt)
	test -s $@

$(BUILD)/5_route.odb: $(BUILD)/5_grt.odb flow/detail_route.tcl
	$(call logged,$(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit flow/detail_route.tcl,5_2_route)
	test -s $@

# parasitics of the routed wires, in a session that writes no database
$(BUILD)/5_route.spef: $(BUILD)/5_route.odb flow/extract.tcl
	$(call logged,EXTRACT_ODB=$< EXTRACT_SPEF=$@ $(OPENROAD_TCL) flow/extract.tcl,5_3_extract)
	test -s $@

$(BUILD)/reports/route_extracted.rpt: $(BUILD)/5_route.odb $(BUILD)/5_route.spef flow/routed_report.tcl flow/stage_report.tcl
	$(call logged,REPORT_ODB=$< REPORT_SPEF=$(BUILD)/5_route.spef REPORT_STAGE=route_extracted $(OPENROAD_TCL) flow/routed_report.tcl,5_4_route_report)
	test -s $@

# timing repair on the extracted routed wires, then, in a session without the
# timing data, routing of what it changed
$(BUILD)/5_eco_repair.odb: $(BUILD)/5_route.odb $(BUILD)/5_route.spef flow/eco.tcl flow/stage_report.tcl flow/corners.tcl
	$(call logged,$(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit flow/eco.tcl,5_5_eco)
	test -s $@

$(BUILD)/5_eco.odb: $(BUILD)/5_eco_repair.odb flow/eco_route.tcl
	$(call logged,$(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit flow/eco_route.tcl,5_6_eco_route)
	test -s $@

$(BUILD)/5_eco.spef: $(BUILD)/5_eco.odb flow/extract.tcl
	$(call logged,EXTRACT_ODB=$< EXTRACT_SPEF=$@ $(OPENROAD_TCL) flow/extract.tcl,5_7_eco_extract)
	test -s $@

$(BUILD)/reports/eco_extracted.rpt: $(BUILD)/5_eco.odb $(BUILD)/5_eco.spef flow/routed_report.tcl flow/stage_report.tcl
	$(call logged,REPORT_ODB=$< REPORT_SPEF=$(BUILD)/5_eco.spef REPORT_STAGE=eco_extracted $(OPENROAD_TCL) flow/routed_report.tcl,5_8_eco_report)
	test -s $@

$(BUILD)/final.odb: $(BUILD)/$(ROUTED).odb flow/finish.tcl
	$(call logged,$(OPENROAD_TCL) flow/finish.tcl,6_1_finish)
	test -s $@

$(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.sdc: $(BUILD)/final.odb

$(BUILD)/final.gds: $(BUILD)/final.def flow/gds.py
	$(call logged,$(PYTHON_EXE) flow/gds.py,6_2_gds)
	test -s $@

$(BUILD)/reports/route.png: $(BUILD)/final.odb flow/route_image.tcl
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

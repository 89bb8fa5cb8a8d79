BUILD ?= build/ssn_tile
LANES ?= 6
NUM_THREADS ?= 8
# the folder of the design's constraints: the flow's SDC, func.sdc, shift.sdc
# and views/timing_model.sdc (constraints/1100 for the speed grade)
CONSTRAINTS ?= constraints
FLOW_SDC ?= $(CONSTRAINTS)/ssn_tile.sdc
# the specification's locked limits, whose SRAM power the IR checks read
LIMITS ?= signoff/ssn_tile.limits.toml
# the flow's SDC sources its neighbours
FLOW_SDC_FILES = $(FLOW_SDC) $(filter-out $(FLOW_SDC),$(wildcard $(dir $(FLOW_SDC))*.sdc))
OPENROAD ?= openroad
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# floorplan
UTILIZATION ?= 52
# die height fixed at RTL freeze (runs/rtl_freeze.rst)
DIE_HEIGHT ?= 262.710
CORE_MARGIN ?= 5.94
LANE_CHANNEL ?= 28
KEEPOUT_CHANNEL ?= 60
KEEPOUT_SIZE ?= 25
KEEPOUT_RISE ?= 53
MACRO_HALO ?= 2.16
TAP_DISTANCE ?= 25

# power grid
BUMP_PITCH ?= 48
BUMP_SIZE ?= 16
VIRUS_POWER_MW ?= 80
SUPPLY_VOLTS ?= 0.63
# 1 adds an M5 strap of each net beside every macro halo edge where the rails
# end, so that every rail end has a stack to M5
RAIL_END_STRAPS ?= 0

# placement and routing
PLACE_DENSITY ?= 0.48
NORTH_ROOM_DENSITY ?= 25
CHAINS ?= 16
SCAN_MIN_DRIVE ?= 2
MIN_ROUTING_LAYER ?= M2
MAX_ROUTING_LAYER ?= M7

export BUILD LANES NUM_THREADS CONSTRAINTS FLOW_SDC LIMITS PLATFORM_DIR
export UTILIZATION DIE_HEIGHT CORE_MARGIN LANE_CHANNEL KEEPOUT_CHANNEL KEEPOUT_SIZE KEEPOUT_RISE MACRO_HALO TAP_DISTANCE
export BUMP_PITCH BUMP_SIZE VIRUS_POWER_MW SUPPLY_VOLTS RAIL_END_STRAPS
export PLACE_DENSITY NORTH_ROOM_DENSITY CHAINS SCAN_MIN_DRIVE MIN_ROUTING_LAYER MAX_ROUTING_LAYER

OPENROAD_TCL = $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit
OPENROAD_PY = $(OPENROAD) -no_splash -python -exit

# a step's output between lines with its start, end and wall seconds
timed = stage_start=$$(date +%s); echo "stage $(2) started $$(date -d @$$stage_start '+%F %T')"; \
  ($(1)); stage_status=$$?; stage_end=$$(date +%s); \
  echo "stage $(2) ended $$(date -d @$$stage_end '+%F %T') after $$((stage_end - stage_start)) s with status $$stage_status"; \
  (exit $$stage_status)

# each step logs to $(BUILD)/logs and shows the tail of its log
logged = mkdir -p $(BUILD)/logs $(BUILD)/reports; { $(call timed,$(1),$(2)); } > $(BUILD)/logs/$(2).log 2>&1; status=$$?; \
  tail -n 25 $(BUILD)/logs/$(2).log; test $$status -eq 0

# the floorplan reads the constraints only to check them, so a change to them
# or to FLOW_SDC restarts the flow at global placement
$(BUILD)/2_floorplan.odb: $(BUILD)/synth.v $(call stamp,flow/libraries.tcl flow/floorplan.tcl flow/macros.py flow/pins.py flow/taps.tcl) \
  $(call settings,2_floorplan,LANES UTILIZATION DIE_HEIGHT CORE_MARGIN LANE_CHANNEL KEEPOUT_CHANNEL KEEPOUT_SIZE KEEPOUT_RISE MACRO_HALO TAP_DISTANCE CHAINS)
	$(call logged,$(OPENROAD_TCL) flow/floorplan.tcl,2_1_floorplan)
	$(call logged,$(OPENROAD_PY) flow/macros.py $(BUILD)/2_1_outline.odb $(BUILD)/2_2_macros.odb,2_2_macros)
	$(call logged,$(OPENROAD_PY) flow/pins.py $(BUILD)/2_2_macros.odb $(BUILD)/2_3_pins.odb,2_3_pins)
	$(call logged,$(OPENROAD_TCL) flow/taps.tcl,2_4_taps)
	test -s $@

$(BUILD)/2_scan.odb: $(BUILD)/2_floorplan.odb $(call stamp,flow/scan_swap.py) $(call settings,2_scan,SCAN_MIN_DRIVE)
	$(call logged,$(OPENROAD_PY) flow/scan_swap.py $< $@,2_5_scan_swap)
	test -s $@

$(BUILD)/3_pdn.odb: $(BUILD)/2_scan.odb $(call stamp,flow/pdn.tcl) $(call settings,3_pdn,KEEPOUT_SIZE MACRO_HALO RAIL_END_STRAPS)
	$(call logged,$(OPENROAD_TCL) flow/pdn.tcl,3_1_pdn)
	test -s $@

$(BUILD)/power_sources.toml: $(BUILD)/3_pdn.odb $(call stamp,flow/bumps.py) $(call settings,power_sources,BUMP_PITCH BUMP_SIZE SUPPLY_VOLTS)
	$(call logged,$(OPENROAD_PY) flow/bumps.py $< $(BUILD),3_2_bumps)
	test -s $@

$(BUILD)/reports/ir_grid.rpt: $(BUILD)/power_sources.toml $(call stamp,flow/ir_grid.tcl $(LIMITS)) $(call settings,ir_grid,SUPPLY_VOLTS VIRUS_POWER_MW)
	$(call logged,$(OPENROAD_TCL) flow/ir_grid.tcl,3_3_ir_grid)
	test -s $@

$(BUILD)/3_place_global.odb: $(BUILD)/3_pdn.odb $(call stamp,$(FLOW_SDC_FILES) flow/libraries.tcl flow/place_global.tcl) \
  $(call settings,3_place_global,FLOW_SDC MACRO_HALO PLACE_DENSITY NORTH_ROOM_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER)
	$(call logged,$(OPENROAD_TCL) flow/place_global.tcl,3_4_place_global)
	test -s $@

$(BUILD)/3_place_chains.odb: $(BUILD)/3_place_global.odb $(call stamp,flow/scan_stitch.py) $(call settings,3_place_chains,CHAINS)
	$(call logged,$(OPENROAD_PY) flow/scan_stitch.py $< $@,3_5_scan_stitch)
	test -s $@

$(BUILD)/3_place.odb: $(BUILD)/3_place_chains.odb $(call stamp,$(FLOW_SDC_FILES) flow/libraries.tcl flow/place_detail.tcl) $(call settings,3_place,FLOW_SDC)
	$(call logged,$(OPENROAD_TCL) flow/place_detail.tcl,3_6_place_detail)
	test -s $@

$(BUILD)/reports/place_timing.rpt: $(BUILD)/3_place.odb $(call stamp,$(FLOW_SDC_FILES) flow/libraries.tcl flow/place_report.tcl) \
  $(call settings,place_timing,FLOW_SDC)
	$(call logged,$(OPENROAD_TCL) flow/place_report.tcl,3_7_place_report)
	test -s $@

$(BUILD)/reports/place.png: $(BUILD)/3_place.odb $(call stamp,flow/place_image.tcl)
	$(call logged,xvfb-run -a $(OPENROAD) -no_init -no_splash -gui flow/place_image.tcl,3_8_place_image)
	test -s $@

.PHONY: floorplan scan pdn ir_grid place_global place place_image
floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/2_scan.odb
pdn: $(BUILD)/3_pdn.odb $(BUILD)/reports/ir_grid.rpt
ir_grid: $(BUILD)/reports/ir_grid.rpt
place_global: $(BUILD)/3_place_global.odb
place: $(BUILD)/3_place.odb $(BUILD)/reports/place_timing.rpt
place_image: $(BUILD)/reports/place.png

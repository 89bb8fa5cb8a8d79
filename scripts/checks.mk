# project checks of the targets that sign-off does not measure
DATABASE ?= $(BUILD)/final.odb
NETLIST ?= $(BUILD)/final.v
# the floorplan stage's database, whose core the utilization is judged on
FLOORPLAN_DATABASE ?= $(BUILD)/2_floorplan.odb
SIGNOFF_OUT ?= build/signoff
ACTIVITY ?= $(SIGNOFF_OUT)/activity/activity.tcl
IR_OUT ?= $(BUILD)/ir
# "signoff" reads the sign-off run's extraction of each corner (SS.spef, ...);
# "placement" or "global_routing" estimate them instead
CLOCK_PARASITICS ?= signoff
CLOCK_CHECK = $(BUILD)/check-clock
# power for the IR maps from the sign-off run's extraction at its power corner
# (SS), or "placement" to estimate the wires
POWER_PARASITICS ?= $(SIGNOFF_OUT)/parasitics/SS.spef
SCAN_OUT ?= $(BUILD)/scan-shift
FOUR_STATE_OUT ?= $(BUILD)/four-state

# the checks always run, so their scripts are plain prerequisites rather than stamps
.PHONY: ir check-layout check-clock scan-shift four-state

# every chain shifted through the netlist
scan-shift: $(NETLIST) scripts/scan_shift.py tb/scan_shift_tb.sv
	$(PYTHON) scripts/scan_shift.py $(NETLIST) $(SCAN_OUT)

# no unknown control output after reset
four-state: $(NETLIST) scripts/four_state.py scripts/scan_shift.py tb/four_state_tb.sv
	$(PYTHON) scripts/four_state.py $(NETLIST) $(FOUR_STATE_OUT)

# static IR drop at 1.0 and 1.25 times the power of the virus steps, with its maps
ir: $(DATABASE) $(ACTIVITY) $(LIMITS) flow/bumps.py scripts/power_map.tcl scripts/ir_drop.tcl scripts/ir_map.py
	mkdir -p $(IR_OUT)
	test "$(POWER_PARASITICS)" = placement || test -s $(POWER_PARASITICS) || { echo "ir: $(POWER_PARASITICS) not found; run the sign-off first"; exit 1; }
	$(call logged,$(OPENROAD_PY) flow/bumps.py $(DATABASE) $(IR_OUT),7_1_ir_bumps)
	$(call logged,POWER_ODB=$(DATABASE) POWER_ACTIVITY=$(ACTIVITY) POWER_PARASITICS=$(POWER_PARASITICS) POWER_OUT=$(IR_OUT) $(OPENROAD_TCL) scripts/power_map.tcl,7_2_ir_power)
	$(call logged,IR_DATABASE=$(DATABASE) IR_POWER=$(IR_OUT)/instances.tsv IR_SOURCES=$(IR_OUT) IR_OUT=$(IR_OUT) $(OPENROAD_TCL) scripts/ir_drop.tcl,7_3_ir_drop)
	$(PYTHON) scripts/power_map.py --limits $(LIMITS) $(IR_OUT)/instances.tsv $(IR_OUT)/floorplan.txt $(IR_OUT)/power_map.png > $(IR_OUT)/power_map.rpt; \
	  keepout=$$?; $(PYTHON) scripts/ir_map.py $(IR_OUT)/ir_drop.txt $(IR_OUT) > $(IR_OUT)/ir.rpt; status=$$?; \
	  cat $(IR_OUT)/power_map.rpt $(IR_OUT)/ir.rpt; test $$keepout -eq 0 -a $$status -eq 0

# SLVT share, utilization and the keep-out
check-layout: $(DATABASE)
	$(OPENROAD_PY) scripts/check_layout.py --floorplan $(FLOORPLAN_DATABASE) $(DATABASE)

# skew and insertion delay at every corner
check-clock: $(DATABASE)
	mkdir -p $(CLOCK_CHECK)/reports
	for corner in $(CLOCK_CORNERS); do \
	  parasitics=$(CLOCK_PARASITICS); \
	  if [ "$$parasitics" = signoff ]; then parasitics=$(SIGNOFF_OUT)/parasitics/$${corner^^}.spef; \
	    test -s $$parasitics || { echo "check-clock: $$parasitics not found; run the sign-off first"; exit 1; }; fi; \
	  BUILD=$(CLOCK_CHECK) CORNER=$$corner DATABASE=$(DATABASE) PARASITICS=$$parasitics \
	    $(OPENROAD_TCL) scripts/clock_report.tcl > $(CLOCK_CHECK)/clock_$$corner.log 2>&1 \
	    || { tail -n 25 $(CLOCK_CHECK)/clock_$$corner.log; exit 1; }; \
	done
	$(PYTHON) scripts/check_clock.py $(CLOCK_CHECK)/reports

# buffers on the scan hops after global route and in the final layout, and
# the slew on the scan_en tree at every corner on sign-off's extraction; a
# report, run after sign-off, that fails only where it cannot be made
SCAN_REPORT ?= $(BUILD)/scan-report
SCAN_REPORT_STAGES ?= 5_grt final
.PHONY: scan-report
scan-report: $(DATABASE) $(foreach stage,$(SCAN_REPORT_STAGES),$(BUILD)/$(stage).odb)
	mkdir -p $(SCAN_REPORT)
	for stage in $(SCAN_REPORT_STAGES); do \
	  DATABASE=$(BUILD)/$$stage.odb SCAN_HOPS=$(SCAN_REPORT)/scan_hops_$$stage.txt \
	    $(OPENROAD_TCL) scripts/scan_hops.tcl > $(SCAN_REPORT)/scan_hops_$$stage.log 2>&1 \
	    || { tail -n 25 $(SCAN_REPORT)/scan_hops_$$stage.log; exit 1; }; \
	done
	for corner in $(CLOCK_CORNERS); do \
	  parasitics=$(SIGNOFF_OUT)/parasitics/$${corner^^}.spef; \
	  test -s $$parasitics || { echo "scan-report: $$parasitics not found; run the sign-off first"; exit 1; }; \
	  DATABASE=$(DATABASE) CORNER=$$corner PARASITICS=$$parasitics SCAN_ENABLE_OUT=$(SCAN_REPORT)/scan_enable_$$corner.txt \
	    $(OPENROAD_TCL) scripts/scan_enable_slew.tcl > $(SCAN_REPORT)/scan_enable_$$corner.log 2>&1 \
	    || { tail -n 25 $(SCAN_REPORT)/scan_enable_$$corner.log; exit 1; }; \
	done
	cat $(foreach stage,$(SCAN_REPORT_STAGES),$(SCAN_REPORT)/scan_hops_$(stage).txt) $(foreach corner,$(CLOCK_CORNERS),$(SCAN_REPORT)/scan_enable_$(corner).txt)

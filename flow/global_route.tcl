set corners {ss ff}
source flow/corners.tcl
set_thread_count $::env(NUM_THREADS)
read_db $::env(BUILD)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
source flow/stage_report.tcl
set reports $::env(BUILD)/reports

# layers and their capacity
# M8 and M9 carry the power grid only.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
global_route -congestion_report_file $reports/grt_congestion.rpt -verbose

estimate_parasitics -global_routing
stage_report grt_pre_repair

# repair on global-route parasitics, then reroute what moved
repair_design
repair_timing -setup -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)

# The combined repair stops with RSZ-0064 once setup is met, with hundreds of
# hold endpoints left (625 after the tree, worst -62 ps at FF). A hold-only
# repair then finishes them.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repaired.rpt
check_placement -verbose

# ASAP7's technology LEF has no antenna rules, so there is nothing to repair

estimate_parasitics -global_routing
stage_report grt
# tree, repair and hold buffers reach the supplies (sign-off's grid check
# found 18,708 supply pins on no net in the first full run)
global_connect
write_db $::env(BUILD)/5_grt.odb

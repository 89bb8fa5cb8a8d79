# ECO on the routed database, second session: detailed routing of the nets
# that flow/eco.tcl changed. Only they have guides; every other net keeps its
# wires. The pass still goes over every tile (runs/routing_attempts.rst).
# With ECO_ROUND at "hold", the second round's nets (flow/eco.tcl).
set eco_name eco
if {[info exists ::env(ECO_ROUND)] && $::env(ECO_ROUND) ne ""} {
  if {$::env(ECO_ROUND) ne "hold"} { error "eco route: ECO_ROUND is $::env(ECO_ROUND), not empty or hold" }
  set eco_name eco_hold
}
read_db $::env(BUILD)/5_${eco_name}_repair.odb
set_thread_count $::env(ROUTE_THREADS)
set build $::env(BUILD)
set reports $build/reports
set start [clock seconds]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
# nets with guides are the ones flow/eco.tcl took the wires off
set guided 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getGuides]] > 0} { incr guided }
}
file delete -force $reports/${eco_name}_drc.rpt
if {$guided == 0} {
  # nothing changed: the routed database goes on as it is, and no pass runs
  set summary "[string map {_ " "} $eco_name] route: no net to route, 0 passes"
} else {
  detailed_route -output_drc $reports/${eco_name}_drc.rpt -drc_report_iter_step 1 \
    -droute_end_iter $::env(ECO_ROUTE_END_ITER) -verbose 1
  if {![file exists $reports/${eco_name}_drc.rpt]} {
    error "[string map {_ " "} $eco_name] route: the router wrote no violation report"
  }
  set violations [llength [regexp -all -inline {violation type:} [exec cat $reports/${eco_name}_drc.rpt]]]
  set summary [format "%s route: %d nets, %d router violations" [string map {_ " "} $eco_name] $guided $violations]
}
set figure_file [open $build/figures.txt a]
puts $figure_file [format "%s %s, %d s" \
  [clock format [clock seconds] -format %H:%M] $summary [expr {[clock seconds] - $start}]]
close $figure_file
puts $summary

write_db $build/5_${eco_name}.odb

# detailed routing of the nets that carry guides; every other net keeps its wires
read_db $::env(ROUTE_START)
set_thread_count $::env(ROUTE_THREADS)
set target $::env(ROUTE_TARGET)
set stage $::env(ROUTE_STAGE)
set build [file dirname $target]
set reports $build/reports
set start [clock seconds]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set guided 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getGuides]] > 0} { incr guided }
}
set markers $reports/${stage}_drc.rpt
file delete -force $markers
if {$guided == 0} {
  set summary "$stage: no net to route, 0 passes"
} else {
  detailed_route -output_drc $markers -drc_report_iter_step 1 \
    -droute_end_iter $::env(ECO_ROUTE_END_ITER) -verbose 1
  if {![file exists $markers]} {
    error "$stage: the router wrote no marker report"
  }
  set violations [llength [regexp -all -inline {violation type:} [exec cat $markers]]]
  set summary [format "%s: %d nets, %d router violations" $stage $guided $violations]
}
set figure_file [open $build/figures.txt a]
puts $figure_file [format "%s %s, %d s" [clock format [clock seconds] -format %H:%M] $summary [expr {[clock seconds] - $start}]]
close $figure_file
puts $summary

write_db $target

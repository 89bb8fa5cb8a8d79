# ECO on the routed database, second session: detailed routing of the nets
# that flow/eco.tcl changed. Only they have guides; every other net keeps its
# wires. The pass still goes over every tile (runs/routing_attempts.rst).
read_db $::env(BUILD)/5_eco_repair.odb
set_thread_count $::env(ROUTE_THREADS)
set build $::env(BUILD)
set reports $build/reports
set start [clock seconds]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 5 \
  -droute_end_iter $::env(ROUTE_END_ITER) -verbose 1

set violations 0
if {[file exists $reports/eco_drc.rpt]} {
  set violations [llength [regexp -all -inline {violation type:} [exec cat $reports/eco_drc.rpt]]]
}
set figure_file [open $build/figures.txt a]
puts $figure_file [format "%s eco route: %d router violations, %d s" \
  [clock format [clock seconds] -format %H:%M] $violations [expr {[clock seconds] - $start}]]
close $figure_file

write_db $build/5_eco.odb

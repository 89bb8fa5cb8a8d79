read_db $::env(BUILD)/5_grt.odb
set_thread_count $::env(ROUTE_THREADS)
set reports $::env(BUILD)/reports
set start [clock seconds]

# the layers of global routing: M8 and M9 carry the power grid only
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
# The router runs up to ROUTE_END_ITER passes and stops early once no
# violation is left. Every pass writes its markers to a report of its own,
# so a run that stops converging can be read before it is stopped.
detailed_route -output_drc $reports/route_drc.rpt -output_maze $::env(BUILD)/maze.log \
  -drc_report_iter_step 1 -droute_end_iter $::env(ROUTE_END_ITER) -verbose 1

# ASAP7's technology LEF has no antenna rules, so this only confirms it
check_antennas -report_file $reports/route_antennas.rpt

set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set violations [llength [regexp -all -inline {violation type:} [exec cat $reports/route_drc.rpt]]]
}
set report [open $reports/route.rpt w]
puts $report "router violations: $violations"
puts $report "run time [expr {[clock seconds] - $start}] s"
close $report
puts [exec cat $reports/route.rpt]
set figure_file [open $::env(BUILD)/figures.txt a]
puts $figure_file [format "%s route: %d router violations, %d s" \
  [clock format [clock seconds] -format %H:%M] $violations [expr {[clock seconds] - $start}]]
close $figure_file

write_db $::env(BUILD)/5_route.odb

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
  # The router can stop on a pin of a kept net that lost its access point
  # beside the new wires (DRT-1231), and a second detailed_route in the same
  # session only repeats the first one's markers. That net's wires go, the
  # nets without wires are routed globally again, and the database is
  # written for a fresh session (exit status 3), which the make rule starts.
  if {[catch {detailed_route -output_drc $markers -drc_report_iter_step 1 \
      -droute_end_iter $::env(ECO_ROUTE_END_ITER) -verbose 1} message]} {
    # the error carries only its code, so the pin is read from this stage's log
    set logged ""
    if {[info exists ::env(ROUTE_LOG)] && [file exists $::env(ROUTE_LOG)]} {
      catch {set logged [exec grep {DRT-1231} $::env(ROUTE_LOG)]}
    }
    if {![regexp {Pin (\S+)/(\S+) does not have access point} [lindex [split $logged "\n"] end] -> inst_name pin_name]} {
      error "$stage: $message"
    }
    set block [ord::get_db_block]
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    foreach other [$block getNets] { $other clearGuides }
    global_route
    foreach other [$block getNets] {
      if {[$other getWire] ne "NULL"} { $other clearGuides }
    }
    set figure_file [open $build/figures.txt a]
    puts $figure_file [format "%s %s: %s/%s has no access point, %s routed again in a new session" \
      [clock format [clock seconds] -format %H:%M] $stage $inst_name $pin_name [$net getName]]
    close $figure_file
    write_db $target.retry
    exit 3
  }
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

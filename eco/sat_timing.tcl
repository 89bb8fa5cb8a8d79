# setup and hold by path group, on the operand broadcast, and the clock
# arrivals of the ECO's new flops against their fan-in and fan-out flops,
# one corner a session on sign-off's extraction
set corner $::env(CORNER)
set corners [list $corner]
source flow/corners.tcl
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $::env(PARASITICS)
set out [open $::env(TIMING_OUT) w]
puts $out "corner $corner, database $::env(DATABASE), parasitics $::env(PARASITICS), times in ps"

# path groups: ports, then register paths by clock
group_path -name input -from [all_inputs]
group_path -name output -to [all_outputs]
proc worst {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} { return [list {} {}] }
  set path [lindex $paths 0]
  return [list [format %.1f [sta::time_sta_ui [$path slack]]] [get_full_name [$path pin]]]
}
foreach group {input output clk ring_clk} {
  lassign [worst -path_group $group -path_delay max] setup setup_end
  lassign [worst -path_group $group -path_delay min] hold hold_end
  puts $out [format "group %-8s setup %8s at %s; hold %8s at %s" $group $setup $setup_end $hold $hold_end]
}

# the operand broadcast: conversion into the broadcast register, and the lanes' taking of it
set broadcast [get_cells -quiet {gen_lane[0].u_lane.operand[*]_reg}]
if {[llength $broadcast] != 24} { error "timing: [llength $broadcast] broadcast operand registers, expected 24" }
lassign [worst -to [get_pins -of_objects $broadcast -filter "direction == input"] -path_delay max] setup setup_end
puts $out "operand conversion setup $setup at $setup_end"
lassign [worst -from $broadcast -path_delay max] setup setup_end
puts $out "operand broadcast setup $setup at $setup_end"
set saturation [get_cells -quiet operand_saturated_reg]
if {[llength $saturation]} {
  lassign [worst -to [get_pins -of_objects $saturation -filter "direction == input"] -path_delay max] setup setup_end
  puts $out "operand saturation flag setup $setup at $setup_end"
}

# new flops (after the ECO only): clock arrival against the flops they read and feed
proc arrival {cell} {
  set pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {[llength $pin] == 0} { return {} }
  return [get_property $pin arrival_max_rise]
}
if {[info exists ::env(TIMING_FLOPS)] && $::env(TIMING_FLOPS) ne ""} {
  foreach name [split [string trim [exec cat $::env(TIMING_FLOPS)]] "\n"] {
    set cell [get_cells $name]
    set own [arrival $cell]
    set others {}
    foreach pin [get_fanin -to [get_pins [get_full_name $cell]/D] -startpoints_only -flat] {
      if {[get_property $pin direction] ne "output"} continue
      set value [arrival [get_cells -of_objects $pin]]
      if {$value ne {}} { lappend others $value }
    }
    foreach pin [get_fanout -from [get_pins [get_full_name $cell]/QN] -endpoints_only -flat] {
      set value [arrival [get_cells -of_objects $pin]]
      if {$value ne {}} { lappend others $value }
    }
    if {[llength $others] == 0} {
      puts $out [format "flop %s clock %.1f, no flop beside it" $name $own]
      continue
    }
    set others [lsort -real $others]
    puts $out [format "flop %s clock %.1f, %d flops beside it %.1f to %.1f, difference %+.1f to %+.1f" \
      $name $own [llength $others] [lindex $others 0] [lindex $others end] \
      [expr {$own - [lindex $others end]}] [expr {$own - [lindex $others 0]}]]
  }
}
close $out

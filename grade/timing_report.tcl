# Setup at the slow corner of one stage's database, for the speed grade's
# closure record: worst slack, TNS and failing endpoints, the worst path of
# each kind of path, and the cells on the failing paths by unit, threshold
# flavor and cell type.
#   DATABASE     the stage's database
#   PARASITICS   placement, global_routing or a SPEF of the slow corner
#   TREE         1 once the clock tree is built (propagated clocks)
#   TIMING_OUT   report file
source flow/libraries.tcl
read_db $::env(DATABASE)
if {$::env(TREE)} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
switch $::env(PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing {
    # the global routes stored in the database
    estimate_parasitics -global_routing
  }
  default { read_spef $::env(PARASITICS) }
}

set out [open $::env(TIMING_OUT) w]
puts $out "database $::env(DATABASE), parasitics $::env(PARASITICS), constraints $::env(FLOW_SDC), SS"

# the timer needs its arrivals before it counts violations
report_wns > /dev/null
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set failing [sta::endpoint_violation_count max]
puts $out [format "setup: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $wns $tns $failing]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts $out [format "hold at SS: worst %.1f ps" $hold]

# leakage at SS, and the SLVT share and hold buffers of the logic cells
with_output_to_variable power_text { report_power -digits 6 }
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power_text -> internal switching leakage total]} {
  error "timing report: no Total line in report_power"
}
set logic 0
set slvt 0
set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  incr logic
  if {[string match *_SL $master]} { incr slvt }
  if {[string match hold* [$inst getName]]} { incr hold_buffers }
}
puts $out [format "leakage at SS %.3f mW; %d logic cells, SLVT %.1f%%, %d hold buffers" \
  [expr {$leakage * 1e3}] $logic [expr {100.0 * $slvt / $logic}] $hold_buffers]

# worst path of each kind
set macros [get_cells -filter "ref_name =~ fake*"]
set kinds [list \
  "register to register" [list -from [all_registers -clock_pins -edge_triggered] -to [all_registers -data_pins -edge_triggered]] \
  "input to register" [list -from [all_inputs]] \
  "register to output" [list -to [all_outputs]] \
  "from an SRAM" [list -from $macros] \
  "to an SRAM" [list -to $macros] \
  "clk group" [list -group_path_count 1 -path_group clk] \
]
puts $out ""
puts $out "worst path by kind (slack, start, end, logic depth):"
foreach {kind arguments} $kinds {
  set paths [find_timing_paths -path_delay max -sort_by_slack {*}$arguments]
  if {[llength $paths] == 0} {
    puts $out [format "  %-22s no path" $kind]
    continue
  }
  set path [lindex $paths 0]
  set points [get_property $path points]
  set start [get_full_name [get_property [lindex $points 0] pin]]
  set end [get_full_name [get_property $path endpoint]]
  puts $out [format "  %-22s %8.1f ps  %s -> %s  (%d points)" $kind \
    [get_property $path slack] $start $end [llength $points]]
}

# cells on the failing paths: the worst path to each failing endpoint
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
array set cells {}
array set end_units {}
foreach path $paths {
  set end [get_full_name [get_property $path endpoint]]
  set unit [lindex [split $end .] 0]
  regsub {\[[0-9]+\]$} $unit {} unit
  if {[string match *_reg* $unit] || [string match _* $unit]} {
    set unit "(top)"
  }
  incr end_units($unit)
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set cells([get_full_name [get_cells -of_objects $pin]]) 1
  }
}
array set flavors {}
array set types {}
foreach name [array names cells] {
  set master [get_property [get_cells $name] ref_name]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavor]} {
    incr flavors($flavor)
  } else {
    incr flavors(other)
  }
  regsub {_ASAP7_75t_(SL|L|R)$} $master {} type
  regsub {x[0-9p]+f?$} $type {} type
  incr types($type)
}
puts $out ""
puts $out [format "failing paths: %d endpoints, %d distinct cells on their worst paths" [llength $paths] [array size cells]]
puts $out "  endpoints by unit:"
foreach unit [lsort [array names end_units]] {
  puts $out [format "    %-28s %6d" $unit $end_units($unit)]
}
puts $out "  cells by threshold flavor:"
foreach flavor [lsort [array names flavors]] {
  puts $out [format "    %-6s %6d" $flavor $flavors($flavor)]
}
puts $out "  cells by type (most first):"
set listed 0
foreach {type count} [lsort -stride 2 -index 1 -integer -decreasing [array get types]] {
  puts $out [format "    %-12s %6d" $type $count]
  if {[incr listed] == 15} break
}
close $out
puts [exec cat $::env(TIMING_OUT)]

set corner $::env(CORNER)
set corners [list $corner]
source flow/corners.tcl
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# parasitics: placement estimate, global routes, or an extracted SPEF
set parasitics placement
if {[info exists ::env(PARASITICS)]} { set parasitics $::env(PARASITICS) }
if {$parasitics eq "placement" || $parasitics eq "global_routing"} {
  estimate_parasitics -$parasitics
} else {
  read_spef $parasitics
}

proc summary {values} {
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [lindex $values 0] $mean [lindex $values end]]
}

set block [ord::get_db_block]
set lines [list "corner $corner, parasitics $parasitics, times in ps (late arrival of the rising edge)"]
foreach clock [lmap object [all_clocks] {get_name $object}] {
  set flops {}
  set macros {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set arrival [get_property $pin arrival_max_rise]
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend macros $arrival
    } else {
      lappend flops $arrival
    }
  }
  lassign [summary $flops] first mean last
  lappend lines [format "%-8s %5d flops: insertion %.1f mean, %.1f to %.1f, skew %.1f" \
    $clock [llength $flops] $mean $first $last [expr {$last - $first}]]
  if {[llength $macros]} {
    lassign [summary $macros] macro_first macro_mean macro_last
    lappend lines [format "%-8s %5d macro pins: insertion %.1f to %.1f, %+.1f to %+.1f from the flops' mean" \
      $clock [llength $macros] $macro_first $macro_last [expr {$macro_first - $mean}] [expr {$macro_last - $mean}]]
  }
}

# skew as the timer sees it on launch and capture pairs
set skew [sta::redirect_string_begin]
report_clock_skew -digits 1
set skew [sta::redirect_string_end]

set report [open $::env(BUILD)/reports/clock_$corner.txt w]
puts $report [join $lines \n]
puts $report ""
puts $report [string trim $skew]
close $report
puts [exec cat $::env(BUILD)/reports/clock_$corner.txt]

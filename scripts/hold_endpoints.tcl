set corners {ff}
source flow/corners.tcl
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# hold misses at FF by kind of endpoint
set counts [dict create]
set totals [dict create]
foreach pin [all_registers -data_pins] {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack eq "INF" || $slack >= 0} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set kind "SRAM inputs"
  } else {
    set kind "[[$iterm getMTerm] getName] pins"
  }
  dict incr counts $kind
  dict set totals $kind [expr {([dict exists $totals $kind] ? [dict get $totals $kind] : 0) + $slack}]
}
dict for {kind count} $counts {
  puts [format "%-12s %6d endpoints, TNS %.1f ns" $kind $count [expr {[dict get $totals $kind] / 1000.0}]]
}

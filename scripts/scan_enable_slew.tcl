# Slew on the scan_en tree at one corner: every pin that the tree reaches,
# from the port through its buffers to the SE pins. Reads DATABASE, CORNER
# (ss, tt or ff) and PARASITICS (a SPEF of that corner, or "placement" to
# estimate the wires); writes SCAN_ENABLE_OUT with the worst pins.
foreach name {DATABASE CORNER PARASITICS SCAN_ENABLE_OUT FLOW_SDC} {
  if {![info exists ::env($name)]} { error "scan_enable_slew: $name is not set" }
}
set corners [list $::env(CORNER)]
source flow/corners.tcl
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
if {$::env(PARASITICS) eq "placement"} {
  estimate_parasitics -placement
} else {
  if {![file exists $::env(PARASITICS)]} { error "scan_enable_slew: $::env(PARASITICS) not found" }
  read_spef $::env(PARASITICS)
}
set block [ord::get_db_block]
set nets [list [[$block findBTerm scan_en] getNet]]
set pins {}
set buffers 0
for {set index 0} {$index < [llength $nets]} {incr index} {
  foreach iterm [[lindex $nets $index] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] ne "SE"} {
      set output [$inst findITerm Y]
      if {$output eq "NULL"} { error "scan_enable_slew: [$inst getName] on the tree is no buffer" }
      lappend nets [$output getNet]
      incr buffers
    }
  }
}
set slews {}
foreach pin $pins {
  set slew [get_property [get_pins $pin] slew_max]
  if {$slew eq ""} { error "scan_enable_slew: no slew at $pin" }
  lappend slews [list $slew $pin]
}
set slews [lsort -real -decreasing -index 0 $slews]
set out [open $::env(SCAN_ENABLE_OUT) w]
puts $out "database $::env(DATABASE), corner $::env(CORNER), parasitics $::env(PARASITICS)"
puts $out "scan_en tree: [llength $pins] input pins, $buffers buffers"
foreach entry [lrange $slews 0 4] {
  puts $out [format "slew %.1f ps at %s" {*}$entry]
}
close $out
puts [exec cat $::env(SCAN_ENABLE_OUT)]

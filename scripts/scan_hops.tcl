# Buffers on the scan hops of a database: for every scan flop's SI pin, the
# cells between it and the flop or port that drives it, counted by the
# prefix of their names (hold for repair_timing's hold buffers, the rest for
# repair_design and the flow's own). Reads DATABASE, writes SCAN_HOPS.
#   DATABASE=build/ssn_tile/5_grt.odb SCAN_HOPS=build/ssn_tile/reports/scan_hops_grt.txt \
#     openroad -no_init -no_splash -exit scripts/scan_hops.tcl
foreach name {DATABASE SCAN_HOPS} {
  if {![info exists ::env($name)]} { error "scan_hops: $name is not set" }
}
read_db $::env(DATABASE)
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

set hops 0
set buffered 0
set cells 0
set longest 0
set prefixes [dict create]
set ends [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} { error "scan_hops: [$inst getName]/SI is on no net" }
  incr hops
  set count 0
  while {1} {
    if {[llength [$net getBTerms]] > 0} { dict incr ends port; break }
    set pin [driver_of $net]
    if {$pin eq ""} { error "scan_hops: net [$net getName] before [$inst getName]/SI has no driver" }
    set cell [$pin getInst]
    set master [[$cell getMaster] getName]
    if {[string match SDFH* $master]} { dict incr ends flop; break }
    set inputs [lmap iterm [$cell getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]
    if {[llength $inputs] != 1} { error "scan_hops: [$cell getName] ($master) before [$inst getName]/SI is not a buffer" }
    regexp {^[A-Za-z_]+} [$cell getName] prefix
    dict incr prefixes $prefix
    incr count
    set net [[lindex $inputs 0] getNet]
  }
  if {$count > 0} { incr buffered }
  incr cells $count
  if {$count > $longest} { set longest $count }
}
set from_flops [expr {[dict exists $ends flop] ? [dict get $ends flop] : 0}]
set from_ports [expr {[dict exists $ends port] ? [dict get $ends port] : 0}]
if {$hops == 0 || $from_flops == 0} {
  error "scan_hops: $hops SI pins, none driven through buffers by a scan flop; are the chains stitched?"
}
set out [open $::env(SCAN_HOPS) w]
puts $out "database $::env(DATABASE)"
puts $out "scan hops: $hops ($from_flops from a flop, $from_ports from a port)"
puts $out "hops with a cell between: $buffered"
puts $out "cells on scan hops: $cells (at most $longest on one hop)"
dict for {prefix count} [lsort -stride 2 -index 0 $prefixes] {
  puts $out "  $prefix: $count"
}
close $out
puts [exec cat $::env(SCAN_HOPS)]

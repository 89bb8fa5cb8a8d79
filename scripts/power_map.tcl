source flow/libraries.tcl
read_db $::env(POWER_ODB)
read_sdc $::env(CONSTRAINTS)/func.sdc
source $platform/setRC.tcl

# parasitics: placement estimate, or the extracted SPEF of the power corner
if {$::env(POWER_PARASITICS) eq "placement"} {
  estimate_parasitics -placement
} else {
  read_spef $::env(POWER_PARASITICS)
}

# activity of the power-virus steps on this netlist
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

# sign-off's power window opens long after the reset, so rst_n toggles only in an activity of the whole run,
# whose load and checks would dilute the power
if {[info exists ::so::activity(rst_n)] && [lindex $::so::activity(rst_n) 0] > 0} {
  puts "power map: rst_n toggles in $::env(POWER_ACTIVITY), so it covers the whole virus run and not the steps"
  exit 1
}

report_power -digits 4 > $::env(POWER_OUT)/power.rpt
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corner [sta::cmd_scene]
set out [open $::env(POWER_OUT)/instances.tsv w]
puts $out "instance\tx_um\ty_um\twidth_um\theight_um\tpower_w\tmaster"
foreach inst [get_cells *] {
  set db_inst [sta::sta_to_db_inst $inst]
  set box [$db_inst getBBox]
  set power [lindex [sta::instance_power $inst $corner] 3]
  puts $out [format "%s\t%.3f\t%.3f\t%.3f\t%.3f\t%.6g\t%s" [get_full_name $inst] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box getDX]) / $dbu}] [expr {double([$box getDY]) / $dbu}] $power \
    [[$db_inst getMaster] getName]]
}
close $out

# die and keep-out as the database has them
proc microns {box dbu} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    format %.3f [expr {double($value) / $dbu}]
  }
}
set out [open $::env(POWER_OUT)/floorplan.txt w]
puts $out "die [microns [$block getDieArea] $dbu]"
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == 0 && ![$blockage isSoft]} {
    puts $out "keepout [microns [$blockage getBBox] $dbu]"
  }
}
close $out

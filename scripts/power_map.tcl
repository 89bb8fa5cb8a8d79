source flow/libraries.tcl
read_db $::env(POWER_ODB)
read_sdc constraints/func.sdc
source $platform/setRC.tcl

# parasitics: placement estimate, or the extracted SPEF of the power corner
if {$::env(POWER_PARASITICS) eq "placement"} {
  estimate_parasitics -placement
} else {
  read_spef $::env(POWER_PARASITICS)
}

# activity of the power-virus run on this netlist
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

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

set platform $::env(PLATFORM_DIR)
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $::env(VIEW_LEF)

set master [[ord::get_db] findMaster ssn_tile]
if {$master eq "NULL"} {
  error "$::env(VIEW_LEF) has no macro ssn_tile"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "%s: %s %.3f x %.3f um" $::env(VIEW_LEF) [$master getName] \
  [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]

# pins by layer, and the names for the Liberty read-back
set names {}
set layers {}
foreach mterm [$master getMTerms] {
  lappend names [$mterm getName]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict incr layers [[$box getTechLayer] getName],[$mterm getSigType]
    }
  }
}
puts "pins: [llength $names]"
dict for {key count} $layers {
  lassign [split $key ,] layer use
  puts "  $layer [string tolower $use]: $count shapes"
}
set obstructed {}
foreach box [$master getObstructions] {
  lappend obstructed [[$box getTechLayer] getName]
}
puts "obstructions: [lsort -unique $obstructed]"

set list [open $::env(VIEW_PINS) w]
puts $list [join [lsort $names] \n]
close $list

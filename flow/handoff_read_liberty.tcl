set liberty $::env(VIEW_LIBERTY)
read_liberty $liberty

set cell [get_lib_cells -quiet */ssn_tile]
if {[llength $cell] != 1} {
  error "$liberty has no cell ssn_tile"
}

# pins against the abstract, bus bits only
set names {}
foreach pin [get_lib_pins -of_objects $cell] {
  if {[$pin is_bus]} continue
  lappend names [get_name $pin]
}
set arcs [llength [$cell timing_arc_sets]]
set list [open $::env(VIEW_PINS)]
set expected [split [string trim [read $list]] \n]
close $list
set missing [lmap name $expected { if {$name in $names} continue; set name }]
set extra [lmap name $names { if {$name in $expected} continue; set name }]
puts "$liberty: [llength $names] pins, $arcs timing arc sets"
if {$arcs == 0} {
  error "$liberty has no timing arcs"
}
if {[llength $missing] || [llength $extra]} {
  error "pins differ from the abstract: missing {$missing}, extra {$extra}"
}

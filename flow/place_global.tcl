source flow/libraries.tcl
read_db $::env(BUILD)/3_pdn.odb

# a constraint that matches nothing, an unconstrained endpoint, an unclocked
# register or a loop stops the flow here, ahead of timing-driven placement
sta::redirect_string_begin
read_sdc $::env(FLOW_SDC)
check_setup -verbose
set findings [string trim [sta::redirect_string_end]]
if {$findings ne ""} {
  puts $findings
  error "constraints: [llength [split $findings \n]] lines of findings"
}
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# the channel between the stores' pin edges is filled to half at most, so the
# hold buffers of the store inputs find room after the clock tree
set block [ord::get_db_block]
set stores {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} { lappend stores [$inst getBBox] }
}
set stores [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $stores]
set halo [expr {round($::env(MACRO_HALO) * [$block getDbUnitsPerMicron])}]
set west [lindex $stores 0]
set east [lindex $stores 1]
set hold_room [odb::dbBlockage_create $block [expr {[$west xMax] + $halo}] [$west yMin] [expr {[$east xMin] - $halo}] [$west yMax]]
$hold_room setMaxDensity 50

# the 50 um windows that hold both stores lead the power map, since the
# stores draw most of a window's power; of those, the windows within 25 um of
# the keep-out reach south over the keep-out's flanks and the others north of
# the stores. The part of those windows north of the stores is filled to at
# most NORTH_ROOM_DENSITY percent, so that the logic there spreads beyond
# them and the hottest window stays at the keep-out, where the monitor sits
set window [expr {round(50 * [$block getDbUnitsPerMicron])}]
set north_room [odb::dbBlockage_create $block [expr {[$east xMax] - $window}] [expr {[$west yMax] + $halo}] \
  [expr {[$west xMin] + $window}] [expr {[$west yMin] + $window}]]
$north_room setMaxDensity $::env(NORTH_ROOM_DENSITY)

global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# the detailed placer takes every blockage as a hard one
odb::dbBlockage_destroy $hold_room
odb::dbBlockage_destroy $north_room

write_db $::env(BUILD)/3_place_global.odb

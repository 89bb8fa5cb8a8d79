# the routed variant with the ECO's cells and rerouted nets highlighted, over
# the whole tile and around the ECO's cells
read_db $::env(BUILD)/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set reports $::env(BUILD)/reports

gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false

# added cells in one group, the nets routed again in another, from both
# repair rounds (the second's reports are in $BUILD/second)
set second $::env(BUILD)/second/reports
set cells {}
foreach table [list $reports/sat_cells.tsv $reports/sat_repair.tsv $second/sat_repair.tsv] {
  foreach line [split [exec cat $table] "\n"] {
    lassign [split $line "\t"] kind name
    if {$kind in {added repair}} { lappend cells $name }
  }
}
set x0 [$die xMax]
set y0 [$die yMax]
set x1 0
set y1 0
foreach name $cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "image: $name not in the database" }
  gui::highlight_inst $name 0
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
foreach listing [list $reports/sat_nets.txt $reports/sat_repair_nets.txt $second/sat_repair_nets.txt] {
  foreach line [split [exec cat $listing] "\n"] {
    if {$line ne "" && [$block findNet $line] ne "NULL"} { gui::highlight_net $line 1 }
  }
}
save_image -resolution 0.25 \
  -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  [file normalize $reports/sat_route.png]
set margin [expr {10 * $dbu}]
save_image -resolution 0.06 \
  -area [list [expr {double($x0 - $margin) / $dbu}] [expr {double($y0 - $margin) / $dbu}] \
    [expr {double($x1 + $margin) / $dbu}] [expr {double($y1 + $margin) / $dbu}]] \
  [file normalize $reports/sat_route_zoom.png]
exit

read_db $::env(BUILD)/final.odb
set lef $::env(VIEW_LEF)

# Each layer that the tile uses is blocked over the whole outline, because its
# routing leaves no room for the top's wires. The top reaches the signal pins
# at the edges and the supply on the M9 straps.
write_abstract_lef -bloat_occupied_layers $lef

set view [open $lef]
set text [read $view]
close $view
set view [open $lef w]
puts $view "# abstract of ssn_tile from its final routed database, written by make handoff (flow/handoff_lef.tcl)"
puts -nonewline $view $text
close $view

# Not yet a stage of make signoff (runs/routing_attempts.rst).
# ECO on the routed database, first session: timing repair at SS and FF on
# parasitics extracted from the routed wires (flow/extract.tcl, in a session of
# its own, since extraction drops the router's patch wires from the database),
# legalization of the new cells and new global routes for the nets that
# changed. flow/eco_route.tcl routes them in a session of its own, without the
# timing data in memory. The database is written before any further
# extraction.
set corners {ss ff}
source flow/corners.tcl
set_thread_count $::env(NUM_THREADS)
read_db $::env(BUILD)/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
source flow/stage_report.tcl
set build $::env(BUILD)
set reports $build/reports
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# One extraction serves both corners: the platform has one set of rules.
foreach corner $corners {
  read_spef -corner $corner $::env(BUILD)/5_route.spef
}

# each signal net's pins, with their cells' masters and places
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend list [$bterm getName]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

stage_report eco_pre_repair

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set before [net_pins]

global_route -start_incremental
# slew misses left by the global-route repair (28 at SS, up to 223 ps against
# 200, in the first run at density 0.48), then setup and hold
repair_design
repair_timing -setup -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Only new and resized cells move: every other placed cell is locked while
# they are legalized, and placed again after.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins changed lose their wires and are routed again
set after [net_pins]
set rerouted 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
set new_cells 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr new_cells
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts "ECO: $new_cells cells added, $resized resized, $rerouted nets to route"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# The router routes every net that has guides, and the global route's guides
# stay in the database for every net: the first try rerouted all 82,000 nets
# (runs/routing_attempts.rst). Nets that kept their wires lose their guides,
# so that only the nets without wires are routed.
set guided 0
set kept 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    $net clearGuides
    incr kept
  } elseif {[llength [$net getGuides]] > 0} {
    incr guided
  }
}
puts "ECO: $kept nets keep their wires, $guided nets with guides to route"
set figure_file [open $build/figures.txt a]
puts $figure_file [format "%s eco repair: %d cells added, %d resized, %d nets to route" \
  [clock format [clock seconds] -format %H:%M] $new_cells $resized $guided]
close $figure_file

write_db $build/5_eco_repair.odb

# ECO on the routed database, first session: timing repair at SS and FF on
# parasitics that sign-off extracts from the routed wires (in a run of its
# own, ahead of this session),
# legalization of the new cells and new global routes for the nets that
# changed. flow/eco_route.tcl routes them in a session of its own, without the
# timing data in memory. The database is written before any further
# extraction.
#
# With ECO_ROUND at "hold" (flow/back.mk, the speed grade), the same session
# runs again on the ECO's own routed database, 5_eco.odb, and its sign-off
# extraction, as a second round whose names carry "eco_hold"; it repairs
# what the first round's route moved, so that hold is repaired after the
# last route.
set corners {ss ff}
source flow/corners.tcl
set_thread_count $::env(NUM_THREADS)
set eco_round ""
if {[info exists ::env(ECO_ROUND)]} { set eco_round $::env(ECO_ROUND) }
if {$eco_round eq ""} {
  set eco_input 5_route
  set eco_name eco
} elseif {$eco_round eq "hold"} {
  set eco_input 5_eco
  set eco_name eco_hold
} else {
  error "eco: ECO_ROUND is $eco_round, not empty or hold"
}
read_db $::env(BUILD)/$eco_input.odb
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

# Sign-off's own extraction of the routed database, one file for each
# corner, so that the ECO repairs what sign-off would judge. The flow's one
# extraction (flow/extract.tcl) read 1.5 and 3.5 ps of hold miss at SS and FF
# on the third whole run, where sign-off read 15.7 and 13.9
# (runs/signoff_run_3.rst).
foreach corner $corners {
  set spef $::env(ECO_EXTRACTION)/parasitics/[string toupper $corner].spef
  if {![file exists $spef]} { error "eco: $spef not found" }
  read_spef -corner $corner $spef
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

stage_report ${eco_name}_pre_repair

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set before [net_pins]

global_route -start_incremental
# early clock groups delayed on sign-off's extraction (the speed grade only)
if {$::env(ECO_CLOCK_WINDOW) ne ""} {
  source flow/eco_clock.tcl
}
# slew misses left by the global-route repair (28 at SS, up to 223 ps against
# 200, in the first run at density 0.48), then setup and hold
repair_design
# The stages before routing repair hold with HOLD_MARGIN, which covers the
# change from global-route estimates to extracted wires; here the wires are
# extracted, so the ECO repairs only what misses by its own, smaller margin.
repair_timing -setup -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
# the ECO's own figure after repair, on sign-off's extraction for the kept
# wires and the resizer's estimates for the changed ones; sign-off's
# extraction of the ECO's layout is compared with it
stage_report ${eco_name}_repaired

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
# Kept wires next to a new or resized cell are routed again too. On the
# converged route of the third whole run, the routing of the new nets alone
# stuck at 13 markers against kept clock wires beside the new hold buffers,
# which the router could not move, having no guides for them
# (runs/route_passes.rst). A kept net goes when a global-route guide of it
# on M1 to M3 meets a changed cell's outline grown by ECO_CLEARANCE um.
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round($::env(ECO_CLEARANCE) * $dbu)}]
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
  set box [$inst getBBox]
  lappend changed [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
    [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set near 0
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] > 3} continue
    set box [$guide getBox]
    foreach cell $changed {
      lassign $cell x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        set near 1
        break
      }
    }
    if {$near} break
  }
  if {$near} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "ECO: $cleared kept nets beside [llength $changed] changed cells routed again"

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
global_route -end_incremental -congestion_report_file $reports/${eco_name}_congestion.rpt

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

# The tree's root and trunk nets carry the tree builder's double-spacing
# rule. Their kept wires met it in the routed layout, but the ECO's router
# checks kept wires again, and on the third whole run nine of its 13 stuck
# markers were M1 and M2 spacing between such nets and the rails, away from
# every new cell (runs/route_passes.rst). The rule is a routing choice, not a
# rule of the kit, so it is taken off for the ECO; the wires keep their
# shapes. The nets named in ECO_KEEP_RULE_NETS (the speed grade's port net
# clk and the tree's root) keep the double spacing on the clock layers, so
# that no later wire comes closer to them there, and get the plain rule on
# the layers below, where their pin access runs beside the rails: with the
# whole rule kept, the grade's ECO route left two such markers against VSS
# on M2 after 16 passes.
set keep_rule $::env(ECO_KEEP_RULE_NETS)
set tech [ord::get_db_tech]
set clock_level [[$tech findLayer $::env(MIN_CLOCK_LAYER)] getRoutingLevel]
set root_rule NULL
set ruled 0
set kept_rule 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {[$net getName] in $keep_rule && $rule ne "NULL"} {
    if {$root_rule eq "NULL"} {
      set root_rule [$block findNonDefaultRule clock_root]
    }
    if {$root_rule eq "NULL"} {
      set root_rule [odb::dbTechNonDefaultRule_create $block clock_root]
      foreach layer [$tech getLayers] {
        set level [$layer getRoutingLevel]
        if {$level == 0 || $level > [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} continue
        set layer_rule [odb::dbTechLayerRule_create $root_rule $layer]
        set source [$rule getLayerRule $layer]
        if {$level >= $clock_level && $source ne "NULL"} {
          $layer_rule setWidth [$source getWidth]
          $layer_rule setSpacing [$source getSpacing]
        } else {
          $layer_rule setWidth [$layer getWidth]
          $layer_rule setSpacing [$layer getSpacing]
        }
      }
    }
    $net setNonDefaultRule $root_rule
    incr kept_rule
    continue
  }
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "ECO: the non-default rule taken off $ruled nets, kept on $kept_rule"
if {$kept_rule != [llength $keep_rule]} {
  error "ECO: [llength $keep_rule] nets named to keep their non-default rule, $kept_rule found with one"
}
set figure_file [open $build/figures.txt a]
puts $figure_file [format "%s %s repair: %d cells added, %d resized, %d nets to route" \
  [clock format [clock seconds] -format %H:%M] [string map {_ " "} $eco_name] $new_cells $resized $guided]
close $figure_file

write_db $build/5_${eco_name}_repair.odb

# Stage one of the clock tree: every flop is clocked by exactly one clock gate
# or one free-flop buffer placed at the centre of a compact group of flops.
# Groups hold at most CLOCK_GROUP_SINKS flops within a half-perimeter of
# CLOCK_GROUP_SPAN um. A gate whose flops spread further is cloned, one clone
# a group, with the same enable and test enable. The tree builder then balances
# only the nets from the clock ports to these cells.
set group_sinks $::env(CLOCK_GROUP_SINKS)
set group_span [expr {round($::env(CLOCK_GROUP_SPAN) * [$block getDbUnitsPerMicron])}]
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set free_master [[ord::get_db] findMaster $::env(CLOCK_FREE_CELL)]

proc sink_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# halves along the longer side until a group is small and compact
proc split_group {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $::group_sinks && $width + $height <= $::group_span} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]]] [split_group [lrange $sorted $half end]]]
}

proc place_at_centre {inst sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  set master [$inst getMaster]
  $inst setLocation [expr {$x / [llength $sinks] - [$master getWidth] / 2}] \
    [expr {$y / [llength $sinks] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

set stage_cells 0
foreach port {clk ring_clk} {
  set root [[$block findBTerm $port] getNet]
  set gates {}
  set free {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    } else {
      lappend free [sink_point $iterm]
    }
  }

  # gates split and cloned by location
  set clones 0
  foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set sinks [lmap iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} continue
      sink_point $iterm
    }]
    $gate swapMaster $gate_master
    set groups [split_group $sinks]
    place_at_centre $gate [lindex $groups 0]
    set index 0
    foreach group [lrange $groups 1 end] {
      incr index
      set clone [odb::dbInst_create $block $gate_master "[$gate getName]_$index"]
      set net [odb::dbNet_create $block "[$output getName]_$index"]
      $net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$clone findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      place_at_centre $clone $group
      incr clones
    }
  }

  # free flops behind buffers of their own
  set index 0
  foreach group [split_group $free] {
    set buffer [odb::dbInst_create $block $free_master "clkbuf_free_${port}_$index"]
    set net [odb::dbNet_create $block "clknet_free_${port}_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    place_at_centre $buffer $group
    incr index
  }
  set cells [expr {[llength $gates] + $clones + $index}]
  incr stage_cells $cells
  puts [format "%s: %d clock gates, %d clones, %d free flops behind %d buffers, %d cells in stage one" \
    $port [llength $gates] $clones [llength $free] $index $cells]
}

# taps of clk on a grid
# The builder's H-tree over the stage-one cells ran branches down a channel
# and back up to the north strip, 80 ps late. The stage-one cells of clk now
# hang on a tap buffer for each CLOCK_TAP_PITCH um square of the core, placed
# at the centre of its cells, and the builder balances the port net to the
# taps, which lie on a regular grid, and each tap's net to its cells.
set tap_pitch [expr {round($::env(CLOCK_TAP_PITCH) * [$block getDbUnitsPerMicron])}]
set tap_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set root [[$block findBTerm clk] getNet]
set core [$block getCoreArea]
set squares {}
foreach iterm [$root getITerms] {
  if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
  set point [sink_point $iterm]
  set key [expr {([lindex $point 1] - [$core xMin]) / $tap_pitch}],[expr {([lindex $point 2] - [$core yMin]) / $tap_pitch}]
  dict lappend squares $key $point
}
set tap_nets {}
set index 0
dict for {key points} $squares {
  set tap [odb::dbInst_create $block $tap_master "clkbuf_tap_$index"]
  set net [odb::dbNet_create $block "clknet_tap_$index"]
  $net setSigType CLOCK
  [$tap findITerm Y] connect $net
  foreach point $points {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $net
  }
  [$tap findITerm A] connect $root
  place_at_centre $tap $points
  lappend tap_nets [$net getName]
  incr index
}
puts [format "clk: %d taps on a %g um grid, %.1f stage-one cells a tap" $index $::env(CLOCK_TAP_PITCH) \
  [expr {double($stage_cells) / $index}]]

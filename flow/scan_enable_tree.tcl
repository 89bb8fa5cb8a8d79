# scan_en as a designed tree
# scan_en reaches the SE pin of every scan flop and of every clock gate and
# clone, about 16,100 pins. Left to buffer_ports and repair_design, it got
# 1,400 buffers of up to x24 in chains that met the 200 ps slew limit by
# 1.5% (197.1 ps at FF on an ICG SE pin in the closing run of release 1.0).
# Here the buffers that repair placed on it are removed, and the pins are
# hung on leaf buffers, each at the centre of a compact group of at most
# SCAN_ENABLE_LEAF_SINKS pins within a half-perimeter of
# SCAN_ENABLE_LEAF_SPAN um; the leaves hang on branch buffers of at most
# SCAN_ENABLE_BRANCH_FANOUT inputs each within SCAN_ENABLE_BRANCH_SPAN um,
# and those on branches of two, level by level, up to one root for each
# clock domain (see the ring domain's tree below). Sourced by flow/cts.tcl
# once the clock gates are cloned, so that the clones' SE pins are in the
# tree; the repair_design that follows there may still buffer or resize it.
set se_leaf_sinks $::env(SCAN_ENABLE_LEAF_SINKS)
set se_leaf_span [expr {round($::env(SCAN_ENABLE_LEAF_SPAN) * [$block getDbUnitsPerMicron])}]
set se_branch_fanout $::env(SCAN_ENABLE_BRANCH_FANOUT)
set se_branch_span [expr {round($::env(SCAN_ENABLE_BRANCH_SPAN) * [$block getDbUnitsPerMicron])}]
set se_leaf_master [[ord::get_db] findMaster $::env(SCAN_ENABLE_LEAF_CELL)]
set se_branch_master [[ord::get_db] findMaster $::env(SCAN_ENABLE_BRANCH_CELL)]
set se_root_master [[ord::get_db] findMaster $::env(SCAN_ENABLE_ROOT_CELL)]
if {$se_leaf_master eq "NULL" || $se_branch_master eq "NULL" || $se_root_master eq "NULL"} {
  error "scan_en tree: no master $::env(SCAN_ENABLE_LEAF_CELL), $::env(SCAN_ENABLE_BRANCH_CELL) or $::env(SCAN_ENABLE_ROOT_CELL)"
}

proc se_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# halves along the longer side until a group has at most $count points
# within a half-perimeter of $span
proc se_split {points count span} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $count && $width + $height <= $span} {
    return [list $points]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [se_split [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
    [se_split [lrange $sorted $half end] $count $span]]
}

# the port's net, and the buffers and pins below it
set se_port_net [[$block findBTerm scan_en] getNet]
set se_buffers {}
set se_sinks {}
set se_nets [list $se_port_net]
for {set index 0} {$index < [llength $se_nets]} {incr index} {
  foreach iterm [[lindex $se_nets $index] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set inputs [lmap pin [$inst getITerms] {
      if {![$pin isInputSignal]} continue
      set pin
    }]
    if {[string match BUF* [[$inst getMaster] getName]] && [llength $inputs] == 1} {
      lappend se_buffers $inst
      lappend se_nets [[$inst findITerm Y] getNet]
    } else {
      lappend se_sinks $iterm
    }
  }
}
set se_pin_names [lsort -unique [lmap iterm $se_sinks {[$iterm getMTerm] getName}]]
if {$se_pin_names ne "SE"} {
  error "scan_en tree: scan_en reaches pins other than SE: $se_pin_names"
}

# take the repair buffers off
foreach iterm $se_sinks {
  $iterm disconnect
}
foreach inst $se_buffers {
  odb::dbInst_destroy $inst
}
foreach net [lrange $se_nets 1 end] {
  odb::dbNet_destroy $net
}

# leaves, then branches level by level
proc se_level {points master count span name} {
  set cells {}
  set index 0
  foreach group [se_split $points $count $span] {
    set inst [odb::dbInst_create $::block $master "scan_en_${name}_$index"]
    set net [odb::dbNet_create $::block "scan_en_net_${name}_$index"]
    [$inst findITerm Y] connect $net
    foreach point $group {
      [lindex $point 0] connect $net
    }
    place_at_centre $inst $group
    lappend cells $inst
    incr index
  }
  return $cells
}

# a tree over the given pins, up to one root; returns the root and the
# buffers at each level
proc se_tree {sinks domain leaf_master leaf_sinks branch_fanout branch_span} {
  set points [lmap iterm $sinks {se_point $iterm}]
  set level 0
  set cells [se_level $points $leaf_master $leaf_sinks $::se_leaf_span ${domain}_$level]
  set counts [list [llength $cells]]
  # The first branches gather up to the fanout within SCAN_ENABLE_BRANCH_SPAN
  # um; above them each branch drives two, halving along the longer side, so
  # that a branch stands midway between its two loads. Branches that
  # gathered eight from anywhere in the core left 190 to 213 ps of slew at
  # SS in the placement estimate on the long nets between the upper levels.
  set fanout $branch_fanout
  set span $branch_span
  while {[llength $cells] > 1} {
    incr level
    set points [lmap inst $cells {se_point [$inst findITerm A]}]
    set cells [se_level $points $::se_branch_master $fanout $span ${domain}_$level]
    lappend counts [llength $cells]
    set fanout 2
    set span [expr {1 << 40}]
  }
  return [list [lindex $cells 0] $counts]
}

# the clock port behind a sink's cell, through clock gates and buffers
proc se_clock_port {iterm} {
  set net [[[$iterm getInst] findITerm CLK] getNet]
  for {set level 0} {$level < 32} {incr level} {
    if {$net eq "NULL"} break
    if {[llength [$net getBTerms]] > 0} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq ""} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  error "scan_en tree: no clock port behind [[$iterm getInst] getName]"
}

# The ring domain's pins get a tree of their own beside the core's. The
# flow's constraints bound scan_en into the ring domain to one core period
# from the clock's arrival at the port registers, about 215 ps at SS for the
# tree and the setup time of the last pin (the clean checkout of release 1.0
# met it by 6.4 ps after the tree), while scan_en into the core domain has
# ten periods. A single tree over both missed the ring bound by 189 ps, and
# a ring tree of three levels behind the port buffer by 2 ps. The ring's
# pins, about 200, hang on leaves of the branch cell with half the core's
# pins each, all on one root that the port drives directly; the core's tree
# hangs on a buffer at the port.
set se_domains [dict create]
foreach iterm $se_sinks {
  dict lappend se_domains [se_clock_port $iterm] $iterm
}
if {[lsort [dict keys $se_domains]] ne {clk ring_clk}} {
  error "scan_en tree: pins on clocks [dict keys $se_domains], not clk and ring_clk"
}
set se_port_buffer [odb::dbInst_create $block $se_branch_master scan_en_port_buffer]
set se_port_out [odb::dbNet_create $block scan_en_net_port]
[$se_port_buffer findITerm A] connect $se_port_net
[$se_port_buffer findITerm Y] connect $se_port_out
set se_summary {}
set se_ring_sinks [dict get $se_domains ring_clk]
lassign [se_tree $se_ring_sinks ring $se_branch_master [expr {$se_leaf_sinks / 2}] \
  [llength $se_ring_sinks] [expr {1 << 40}]] root counts
# the ring's root drives every ring leaf: with the branch cell its output
# slew was 132 ps at SS in the placement estimate
$root swapMaster $se_root_master
[$root findITerm A] connect $se_port_net
lappend se_summary "[llength $se_ring_sinks] pins on ring_clk through [join $counts { / }] buffers from the leaves to the root, on the port"
lassign [se_tree [dict get $se_domains clk] core $se_leaf_master $se_leaf_sinks $se_branch_fanout \
  $se_branch_span] root counts
[$root findITerm A] connect $se_port_out
lappend se_summary "[llength [dict get $se_domains clk]] pins on clk through [join $counts { / }] buffers from the leaves to the root, on the port buffer"
# the port buffer stands at the port
set se_port_box [[$block findBTerm scan_en] getBBox]
place_at_centre $se_port_buffer [list [list {} [expr {([$se_port_box xMin] + [$se_port_box xMax]) / 2}] \
  [expr {([$se_port_box yMin] + [$se_port_box yMax]) / 2}]]]
puts [format "scan_en tree: %d pins, %d repair buffers removed; %s" \
  [llength $se_sinks] [llength $se_buffers] [join $se_summary "; "]]

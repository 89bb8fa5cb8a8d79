set corners {ss ff}
source flow/corners.tcl
set_thread_count $::env(NUM_THREADS)
read_db $::env(BUILD)/3_place.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set reports $::env(BUILD)/reports
set block [ord::get_db_block]

# The platform's clock wire estimate is 51 ohm/um, a thin layer. Clock nets
# are routed on M4 to M7, so the tree is sized for M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# The tree builder gives macro pins a tree of their own, which clocks the
# SRAMs well ahead of their flops. They are taken off the clock here and
# hung on the register tree once it is built.
set clock_net [[$block findBTerm clk] getNet]
set macro_clocks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clocks $iterm
  }
}
foreach iterm $macro_clocks {
  $iterm disconnect
}
puts "macro clock pins taken off the tree: [llength $macro_clocks]"

# clock trees
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -root_buf BUFx24_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L}

# SRAM clock pins onto the register tree
# Each SRAM gets a buffer of its own beside its clock pins, driven from the
# parent of the nearest leaf buffer, so that it is clocked like the flops of
# that leaf without loading the leaf. Leaf nets are those whose driver is a
# tree buffer and whose sinks include scan flops, in the ungated part below
# the clk port. Dummy loads of the tree builder drive no net.
proc tree_leaves {net} {
  set leaves {}
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend leaves {*}[tree_leaves $output]
      }
    } elseif {[string match SDF* [$master getName]]} {
      incr flops
    }
  }
  if {$flops > 0} { lappend leaves $net }
  return $leaves
}

set leaf_buffers {}
foreach net [tree_leaves $clock_net] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend leaf_buffers [$iterm getInst] }
  }
}
puts "leaf buffers of the register tree under clk: [llength $leaf_buffers]"

set macro_pins {}
foreach iterm $macro_clocks {
  dict lappend macro_pins [$iterm getInst] $iterm
}

set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set macro_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set index 0
dict for {macro iterms} $macro_pins {
  set box [[lindex $iterms 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set nearest_distance 1e18
  foreach leaf $leaf_buffers {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set parent [[$nearest findITerm A] getNet]

  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  set outline [$macro getBBox]
  if {$pin_x - [$outline xMin] < [$outline xMax] - $pin_x} {
    set x [expr {[$outline xMin] - $halo - [$macro_buffer getWidth]}]
  } else {
    set x [expr {[$outline xMax] + $halo}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "%s: %d clock pins on %s, from %s of %s %.1f um away" [$macro getName] [llength $iterms] \
    [$buffer getName] [$parent getName] [$nearest getName] [expr {$nearest_distance / double($dbu)}]]
  incr index
}
# free branch against gated branches
# The tree builder pads the root of the free register tree with a chain of
# delay buffers to meet the branches behind the clock gates. Buffers of that
# chain are taken out while the mean arrival of the free flops stays more
# than half a buffer after that of the gated flops at the slow corner.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mean_arrivals {leaves} {
  set free {}
  set gated {}
  foreach pin [all_registers -clock_pins -clock clk] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set net [$iterm getNet]
    if {$net in $leaves} {
      lappend free [get_property $pin arrival_max_rise]
    } else {
      lappend gated [get_property $pin arrival_max_rise]
    }
  }
  return [list [expr {[tcl::mathop::+ {*}$free] / [llength $free]}] \
    [expr {[tcl::mathop::+ {*}$gated] / [llength $gated]}]]
}

set leaves [tree_leaves $clock_net]
set chain {}
foreach iterm [[lindex $leaves 0] getITerms] {
  if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
}
while {1} {
  set input [[$driver findITerm A] getNet]
  if {$input eq $clock_net} break
  if {[string match delaybuf* [$driver getName]]} { lappend chain $driver }
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
}
lassign [mean_arrivals $leaves] free gated
puts [format "free flops %.1f ps, gated flops %.1f ps, %d delay buffers at the root" $free $gated [llength $chain]]

foreach buffer [lreverse $chain] {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set delay [expr {[get_property [get_pins [$buffer getName]/Y] arrival_max_rise] - \
    [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
  if {$free - $gated < $delay / 2} break
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  puts "removed [$buffer getName] ([format %.1f $delay] ps)"
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  lassign [mean_arrivals $leaves] free gated
}
puts [format "free flops %.1f ps, gated flops %.1f ps" $free $gated]

source flow/macro_clock.tcl
estimate_parasitics -placement
source flow/scan_order.tcl
global_connect

detailed_placement
check_placement -verbose

write_db $::env(BUILD)/4_1_tree.odb

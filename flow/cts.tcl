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

# stage one: clock gates and free-flop buffers by location
source flow/clock_gates.tcl
source flow/scan_enable_tree.tcl

# the clones load the enables and test enables of their gates
estimate_parasitics -placement
repair_design
detailed_placement

# trunk and branches from the clock ports to stage one
# Only the port nets and the taps' nets are listed, so the builder balances
# the inputs of the taps, gates and free-flop buffers and leaves the nets
# below the gates and buffers as they are.
repair_clock_inverters
clock_tree_synthesis -clk_nets [list clk ring_clk {*}$tap_nets] -sink_clustering_enable -repair_clock_nets \
  -root_buf BUFx24_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# taps balanced by delay
# The builder balances the taps' inputs only roughly, and the taps' own
# subtrees differ, so the taps clock their flops up to 90 ps apart at SS.
# Each tap that clocks its flops early gets buffers in front of it, a buffer
# for each CLOCK_TAP_STEP ps that its flops' mean arrival lies before the
# latest tap's, in up to three rounds.
proc tap_flop_arrival {tap} {
  set arrivals {}
  foreach stage [[[$tap findITerm Y] getNet] getITerms] {
    if {[$stage isOutputSignal]} continue
    set output [[$stage getInst] findITerm GCLK]
    if {$output eq "NULL"} { set output [[$stage getInst] findITerm Y] }
    foreach sink [[$output getNet] getITerms] {
      if {[$sink isInputSignal]} {
        lappend arrivals [get_property [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]] arrival_max_rise]
      }
    }
  }
  if {$arrivals eq {}} { return {} }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

set delay_master [[ord::get_db] findMaster $::env(CLOCK_FREE_CELL)]
set taps {}
foreach name $tap_nets {
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isOutputSignal]} { lappend taps [$iterm getInst] }
  }
}
set padding 0
for {set round 0} {$round < 3} {incr round} {
  set means {}
  foreach tap $taps {
    set mean [tap_flop_arrival $tap]
    if {$mean ne ""} { dict set means $tap $mean }
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set added 0
  dict for {tap mean} $means {
    set count [expr {int(($latest - $mean) / $::env(CLOCK_TAP_STEP))}]
    for {set step 0} {$step < $count} {incr step} {
      set input [[$tap findITerm A] getNet]
      set buffer [odb::dbInst_create $block $delay_master "clkbuf_tap_delay_$padding"]
      set net [odb::dbNet_create $block "clknet_tap_delay_$padding"]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $net
      [$tap findITerm A] disconnect
      [$tap findITerm A] connect $net
      lassign [$tap getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr padding
      incr added
    }
  }
  puts [format "tap balancing, round %d: flops' mean arrival %.1f to %.1f ps over %d taps, %d buffers added" \
    $round [tcl::mathfunc::min {*}[dict values $means]] $latest [dict size $means] $added]
  if {$added == 0} break
  detailed_placement
  estimate_parasitics -placement
}

source flow/macro_clock.tcl
estimate_parasitics -placement
source flow/scan_order.tcl
global_connect

detailed_placement
check_placement -verbose

write_db $::env(BUILD)/4_1_tree.odb

# Early clock groups delayed on the routed wires (ECO_CLOCK_WINDOW ps), sourced
# by flow/eco.tcl after the ECO's incremental global route has started and
# before its timing repair, so that the repair and the hold repair see the
# new clock arrivals.
#
# The tree's taps are balanced on placement estimates (flow/cts.tcl). In the
# speed grade's fourth step, the 12 flops behind lane 0's command gate, whose
# tap has no buffer level below it, arrived at 376 ps at SS on sign-off's
# extraction against a mean of 456 ps, and the flops of clk spread over
# 113.3 ps against the project's 100 ps (make check-clock). Here every
# group of flops that one leaf cell clocks (a clock gate or a free-flop
# buffer of the tree's first stage) is judged on sign-off's extraction of the
# routed database, which flow/eco.tcl has read: a group whose earliest flop
# lies more than ECO_CLOCK_WINDOW ps before the mean of all flops of clk gets
# delay cells (CLOCK_FREE_CELL) in front of its leaf cell, one for each
# CLOCK_TAP_STEP ps that it lies further, but never so many that its latest
# flop would pass the latest flop of clk. The new cells stand at the leaf
# cell, are legalized with the ECO's other cells, and the ECO routes their
# nets. The figures are printed and written to reports/eco_clock.rpt.

proc eco_clock_leaf_input {leaf} {
  # the leaf cell's one input on a clock net, or nothing
  set inputs {}
  foreach iterm [$leaf getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { lappend inputs $iterm }
  }
  if {[llength $inputs] != 1} { return {} }
  return [lindex $inputs 0]
}

proc eco_clock_groups {clock} {
  # flops of one clock by the cell that drives their clock pin, with their
  # late arrivals in ps
  set groups [dict create]
  foreach pin [all_registers -clock_pins -clock $clock] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      error "eco clock: [get_full_name $pin] has no driver on its clock net"
    }
    dict lappend groups [[$driver getInst] getName] [get_property $pin arrival_max_rise]
  }
  return $groups
}

set eco_clock_window $::env(ECO_CLOCK_WINDOW)
set eco_clock_step $::env(CLOCK_TAP_STEP)
set eco_clock_master [[ord::get_db] findMaster $::env(CLOCK_FREE_CELL)]
set groups [eco_clock_groups clk]
set all {}
dict for {leaf arrivals} $groups { lappend all {*}$arrivals }
if {[llength $all] == 0} { error "eco clock: no flops found on clk" }
set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
set earliest [tcl::mathfunc::min {*}$all]
set latest [tcl::mathfunc::max {*}$all]
set floor [expr {$mean - $eco_clock_window}]
set lines [list [format "clk at SS before: %d flops under %d leaf cells, %.1f to %.1f ps, mean %.1f, spread %.1f; window %s ps, floor %.1f ps, step %s ps" \
  [llength $all] [dict size $groups] $earliest $latest $mean [expr {$latest - $earliest}] $eco_clock_window $floor $eco_clock_step]]
set added 0
set padded 0
set predicted {}
dict for {name arrivals} $groups {
  set first [tcl::mathfunc::min {*}$arrivals]
  set last [tcl::mathfunc::max {*}$arrivals]
  set count 0
  if {$first < $floor} {
    set count [expr {int(ceil(($floor - $first) / $eco_clock_step))}]
    set room [expr {int(floor(($latest - $last) / $eco_clock_step))}]
    if {$count > $room} { set count $room }
  }
  lappend predicted [expr {$first + $count * $eco_clock_step}]
  if {$count <= 0} continue
  set leaf [$block findInst $name]
  set input [eco_clock_leaf_input $leaf]
  if {$input eq {}} {
    lappend lines [format "  %-48s %2d flops, %.1f to %.1f ps: not delayed, since the cell has no single clock input" \
      $name [llength $arrivals] $first $last]
    lset predicted end $first
    continue
  }
  lassign [$leaf getLocation] x y
  for {set step 0} {$step < $count} {incr step} {
    set net [$input getNet]
    set buffer [odb::dbInst_create $block $eco_clock_master "clkbuf_eco_delay_$added"]
    set new_net [odb::dbNet_create $block "clknet_eco_delay_$added"]
    $new_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    $input disconnect
    $input connect $new_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
  }
  incr padded
  lappend lines [format "  %-48s %2d flops, %.1f to %.1f ps: %d delay cells" \
    $name [llength $arrivals] $first $last $count]
}
set lowest [tcl::mathfunc::min {*}$predicted]
lappend lines [format "clk: %d delay cells in front of %d leaf cells; earliest group at about %.1f ps by %s ps a cell, spread about %.1f ps (estimate, before repair and routing)" \
  $added $padded $lowest $eco_clock_step [expr {$latest - $lowest}]]
set report [open $reports/eco_clock.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

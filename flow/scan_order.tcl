# chains restitched by location after the tree
# Each chain keeps its flops and visits them in the order of the stitch after
# global placement, taken again from the legalized places. The tree keeps
# neighbouring groups within a few tens of ps, so a hop between clock nets
# needs at most a small hold buffer.
set chain_count [expr {$::env(CHAINS) + 1}]
set record [open $::env(BUILD)/reports/scan_chains_tree.txt w]
puts $record "# chain\tflops\tclock_changes\twire_um\tfirst\tlast"
# repair buffers may sit on the ports and on long hops of a chain
proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
      set flop [scan_load [[[$iterm getInst] findITerm Y] getNet]]
      if {$flop ne ""} { return $flop }
    }
  }
  return ""
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set direct 0
    set next ""
    foreach iterm [$first_net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} { set direct 1 }
      if {[is_buffer [$iterm getInst]]} { set next [[[$iterm getInst] findITerm Y] getNet] }
    }
    if {$direct || $next eq ""} break
    set first_net $next
  }
  set net $first_net
  set flops {}
  while {1} {
    set next [scan_load $net]
    if {$next eq ""} break
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }

  # the buffer on the way to scan_out that the last flop drives
  # The new last flop is joined at the input of the first buffer, counted
  # from the last flop, whose output serves scan_out alone. A repair buffer
  # next to the old last flop can also drive that flop's functional loads,
  # and moving its input would change the function (sign-off's equivalence
  # check found 8 registers so changed in the first full run).
  set out_pin ""
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set exclusive 1
  while {1} {
    set driver ""
    set loads 0
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$driver eq "" || ![is_buffer $driver]} break
    if {$loads > 1} { set exclusive 0 }
    if {$exclusive} { set out_pin [$driver findITerm A] }
    set out_net [[$driver findITerm A] getNet]
    if {$out_net eq $net} break
  }
  if {$out_pin eq "" || $out_net ne $net || [llength $flops] == 0} {
    error "scan chain $chain: traced [llength $flops] flops but did not reach scan_out"
  }

  # up the western half of the chain's strip and down the eastern half
  set points {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend points [list $x $y $flop]
  }
  set points [lsort -integer -index 0 $points]
  set half [expr {[llength $points] / 2}]
  set ordered [concat [lsort -integer -index 1 [lrange $points 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 1 [lrange $points $half end]]]

  set previous $first_net
  set wire 0
  set clock_changes 0
  lassign [lindex $ordered 0] last_x last_y
  set last_clock ""
  foreach entry $ordered {
    lassign $entry x y flop
    set pin [$flop findITerm SI]
    $pin disconnect
    $pin connect $previous
    set previous [[$flop findITerm QN] getNet]
    set clock [[$flop findITerm CLK] getNet]
    if {$last_clock ne "" && $clock ne $last_clock} { incr clock_changes }
    set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
    set last_clock $clock
  }
  $out_pin disconnect
  $out_pin connect $previous
  set wire [expr {$wire / double([$block getDbUnitsPerMicron])}]
  puts $record [format "%d\t%d\t%d\t%.0f\t%s\t%s" $chain [llength $flops] $clock_changes $wire \
    [[lindex $ordered 0 2] getName] [[lindex $ordered end 2] getName]]
  puts [format "scan chain %d: %d flops, %d hops between clock nets, %.0f um" $chain [llength $flops] $clock_changes $wire]
}
close $record

# buffers of the old hops that now drive nothing
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![is_buffer $inst]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set again 1
    }
  }
}
puts "scan: $removed buffers left without a load were removed"

# chains in clock-arrival order
# Stitched by location before the tree, a chain hops between flops whose
# clocks differ by up to 150 ps, and half of those hops missed hold. Each
# chain keeps its flops but now visits them latest clock first, in bands of
# SCAN_BAND ps at the slow corner, walking each band up or down its strip.
# A shift then moves data from a later clock to an earlier one or an equal one.
set band $::env(SCAN_BAND)
set chain_count [expr {$::env(CHAINS) + 1}]
set record [open $::env(BUILD)/reports/scan_chains_tree.txt w]
puts $record "# chain\tflops\tbands\twire_um\tfirst\tlast"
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

  set latest 0
  set entries {}
  foreach flop $flops {
    set arrival [get_property [get_pins [$flop getName]/CLK] arrival_max_rise]
    set latest [expr {max($latest, $arrival)}]
    lappend entries [list $flop $arrival]
  }
  set ordered {}
  foreach entry $entries {
    lassign $entry flop arrival
    set rank [expr {int(($latest - $arrival) / $band)}]
    lassign [$flop getLocation] x y
    set y [expr {$rank % 2 ? -$y : $y}]
    lappend ordered [list $rank $y $x $flop]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $ordered]]

  set previous $first_net
  set wire 0
  lassign [[lindex $ordered 0 3] getLocation] last_x last_y
  foreach entry $ordered {
    set flop [lindex $entry 3]
    set pin [$flop findITerm SI]
    $pin disconnect
    $pin connect $previous
    set previous [[$flop findITerm QN] getNet]
    lassign [$flop getLocation] x y
    set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
  }
  $out_pin disconnect
  $out_pin connect $previous
  set bands [expr {[lindex $ordered end 0] + 1}]
  set wire [expr {$wire / double([$block getDbUnitsPerMicron])}]
  puts $record [format "%d\t%d\t%d\t%.0f\t%s\t%s" $chain [llength $flops] $bands $wire \
    [[lindex $ordered 0 3] getName] [[lindex $ordered end 3] getName]]
  puts [format "scan chain %d: %d flops in %d bands, %.0f um" $chain [llength $flops] $bands $wire]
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

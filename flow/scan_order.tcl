# chains restitched by clock subtree after the tree
# Each chain keeps its flops, and visits them tap subtree by tap subtree, in
# the order of falling clock arrival: a hop from one subtree to another then
# goes from a later clock to an earlier one, and needs no hold buffer. Within
# a tap subtree the chain visits the flops of each stage-one cell (clock gate
# or free-flop buffer) together, again from the latest cell to the earliest,
# and each cell's flops by location, nearest first. Chains ordered by location
# alone crossed tap subtrees at random: the worst hold hop at FF of the clean
# checkout of release 1.0 went from a flop clocked at 213.0 ps to one clocked
# at 273.1 ps, bridged by two hold buffers and still 0.2 ps short.
# SCAN_ORDER = location keeps the order of release 1.0 (up the western half of
# the chain's strip and down the eastern half), for comparison.
set chain_count [expr {$::env(CHAINS) + 1}]
set record [open $::env(BUILD)/reports/scan_chains_tree.txt w]
# a hop counts as later where the capturing flop's clock arrives over 10 ps
# after the launching flop's (the latest arrival of the corners loaded, SS, in
# this session's placement estimate; times in ps, the library's unit)
set scan_later_step 10
puts $record "# chain\tflops\tclock_changes\tlater_hops\tlatest_rise_ps\twire_um\tfirst\tlast"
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


# the tap above a flop: the first clkbuf_tap_N up its clock path, or the
# clock port where the path has no tap (ring_clk)
proc clock_tap {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set level 0} {$level < 32} {incr level} {
    if {[llength [$net getBTerms]] > 0} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { error "scan: no driver on clock net [$net getName] of [$flop getName]" }
    if {[regexp {^clkbuf_tap_[0-9]+$} [$driver getName]]} { return [$driver getName] }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL"} { error "scan: clock cell [$driver getName] has neither CLK nor A" }
    set net [$input getNet]
  }
  error "scan: no tap within 32 levels above [$flop getName]"
}

proc clock_arrival {flop} {
  return [get_property [get_pins [$flop getName]/CLK] arrival_max_rise]
}

# the flops of one group by location: nearest first, from the point given
proc nearest_first {entries x y} {
  set ordered {}
  while {[llength $entries] > 0} {
    set best 0
    set best_distance ""
    set index 0
    foreach entry $entries {
      set distance [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set entry [lindex $entries $best]
    lappend ordered $entry
    set entries [lreplace $entries $best $best]
    lassign $entry x y
  }
  return $ordered
}

# groups by falling mean arrival; a group is {mean entries}
proc by_falling_arrival {groups} {
  set list {}
  dict for {key entries} $groups {
    set sum 0.0
    foreach entry $entries { set sum [expr {$sum + [lindex $entry 3]}] }
    lappend list [list [expr {$sum / [llength $entries]}] $key $entries]
  }
  return [lsort -real -decreasing -index 0 $list]
}

# tap subtrees from the latest to the earliest, within each the stage-one
# cells from the latest to the earliest, within each the flops nearest first;
# entries are {x y flop arrival}
proc scan_subtree_order {flops chain} {
  set taps [dict create]
  foreach flop $flops {
    lassign [$flop getLocation] x y
    dict lappend taps [clock_tap $flop] [list $x $y $flop [clock_arrival $flop]]
  }
  # the chain starts at its scan_in port's side of the first group
  set box [[$::block findBTerm "scan_in\[$chain\]"] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set ordered {}
  foreach tap [by_falling_arrival $taps] {
    set cells [dict create]
    foreach entry [lindex $tap 2] {
      set cell [[lindex [lmap iterm [[[[lindex $entry 2] findITerm CLK] getNet] getITerms] {
        if {![$iterm isOutputSignal]} continue
        set iterm
      }] 0] getInst]
      dict lappend cells [$cell getName] $entry
    }
    foreach cell [by_falling_arrival $cells] {
      foreach entry [nearest_first [lindex $cell 2] $x $y] {
        lappend ordered $entry
        lassign $entry x y
      }
    }
  }
  return $ordered
}

# chain ends near the chain's mean clock arrival
# The first and last flop of a chain are port registers, which sign-off holds
# to 5% of the period from the port registers' mean arrival. Subtree order
# puts the latest flop first and the earliest last, so with SCAN_END_WINDOW
# (ps) an end that lies further than that from the chain's mean arrival is
# swapped for the flop within it nearest to that end; the new hop at the end
# gets its hold buffer from the repair after the tree.
proc chain_ends {ordered} {
  set sum 0.0
  foreach entry $ordered { set sum [expr {$sum + [lindex $entry 3]}] }
  set mean [expr {$sum / [llength $ordered]}]
  set window $::env(SCAN_END_WINDOW)
  foreach end {end 0} {
    set entry [lindex $ordered $end]
    if {abs([lindex $entry 3] - $mean) <= $window} continue
    lassign $entry end_x end_y
    set best ""
    set best_distance ""
    set index 0
    foreach candidate $ordered {
      lassign $candidate x y flop arrival
      set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
      if {abs($arrival - $mean) <= $window / 2.0 && ($best eq "" || $distance < $best_distance)} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    if {$best eq ""} { error "scan: no flop within [expr {$window / 2.0}] ps of the chain's mean arrival" }
    set moved [lindex $ordered $best]
    set ordered [lreplace $ordered $best $best]
    if {$end eq "end"} { lappend ordered $moved } else { set ordered [linsert $ordered 0 $moved] }
    puts [format "scan: chain end %s at %.1f ps swapped for %s at %.1f ps, mean %.1f ps, %.1f um away" \
      [[lindex $entry 2] getName] [lindex $entry 3] [[lindex $moved 2] getName] [lindex $moved 3] $mean \
      [expr {double($best_distance) / [$::block getDbUnitsPerMicron]}]]
  }
  return $ordered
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

  if {$::env(SCAN_ORDER) eq "location"} {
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
  } else {
    set ordered [scan_subtree_order $flops $chain]
  }
  if {$::env(SCAN_END_WINDOW) ne ""} {
    set ordered [chain_ends $ordered]
  }

  set previous $first_net
  set wire 0
  set clock_changes 0
  lassign [lindex $ordered 0] last_x last_y
  set last_clock ""
  set last_arrival ""
  set later_hops 0
  set latest_rise 0.0
  foreach entry $ordered {
    lassign $entry x y flop
    set arrival [clock_arrival $flop]
    if {$last_arrival ne ""} {
      set rise [expr {$arrival - $last_arrival}]
      if {$rise > $::scan_later_step} { incr later_hops }
      if {$rise > $latest_rise} { set latest_rise $rise }
    }
    set last_arrival $arrival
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
  puts $record [format "%d\t%d\t%d\t%d\t%.1f\t%.0f\t%s\t%s" $chain [llength $flops] $clock_changes \
    $later_hops $latest_rise $wire [[lindex $ordered 0 2] getName] [[lindex $ordered end 2] getName]]
  puts [format "scan chain %d: %d flops, %d hops between clock nets, %d hops to a clock over %g ps later (latest %.1f ps), %.0f um" \
    $chain [llength $flops] $clock_changes $later_hops $::scan_later_step $latest_rise $wire]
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

# SRAM clocks ahead of the registers that feed them
# Each SRAM gets a buffer beside its clock pins. The buffer hangs on the tree
# net that feeds the stage-one cell nearest the pins, or on a net further up
# that path while the pins are still later than MACRO_CLOCK_LEAD ps at SS
# before the earliest register that drives one of their inputs. The SRAM
# inputs need 50 ps of hold at FF, and reads launch earlier too, which the
# read paths afford.
set lead $::env(MACRO_CLOCK_LEAD)
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set macro_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

proc pin_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# registers behind a net, through at most a few levels of logic
proc fanin_registers {net depth} {
  if {[info exists ::fanin_seen($net)]} { return {} }
  set ::fanin_seen($net) 1
  set driver [driver_of $net]
  if {$driver eq ""} { return {} }
  if {[$driver findITerm CLK] ne "NULL" && [$driver findITerm GCLK] eq "NULL"} { return [list $driver] }
  if {$depth == 0} { return {} }
  set registers {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend registers {*}[fanin_registers [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return $registers
}

# stage-one cells of clk and the tree nets above each, leaf first
set root [[$block findBTerm clk] getNet]
set stage_one {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match ICG* $name]} {
    set input [[$inst findITerm CLK] getNet]
  } elseif {[string match clkbuf_free_clk_* [$inst getName]]} {
    set input [[$inst findITerm A] getNet]
  } else {
    continue
  }
  set path [list $input]
  set net $input
  while {$net ne $root} {
    set driver [driver_of $net]
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} break
    set net [[$driver findITerm A] getNet]
    lappend path $net
  }
  if {[lindex $path end] eq $root} {
    lappend stage_one [list $inst $path]
  }
}

# one buffer beside the clock pins of each SRAM
set macro_pins {}
foreach iterm $macro_clocks {
  dict lappend macro_pins [$iterm getInst] $iterm
}
set buffers {}
set index 0
dict for {macro iterms} $macro_pins {
  set box [[lindex $iterms 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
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

  set nearest {}
  set nearest_distance 1e18
  foreach entry $stage_one {
    lassign [[lindex $entry 0] getLocation] cell_x cell_y
    set distance [expr {abs($cell_x - $pin_x) + abs($cell_y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest [lindex $entry 1]
      set nearest_distance $distance
    }
  }
  [$buffer findITerm A] connect [lindex $nearest 0]
  dict set buffers $buffer [list $nearest 0]
  incr index
}
estimate_parasitics -placement

# targets from the registers that feed each SRAM
dict for {buffer entry} $buffers {
  set earliest 1e9
  array unset ::fanin_seen
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    foreach pin [[$iterm getInst] getITerms] {
      if {![$pin isInputSignal] || [$pin getNet] eq "NULL" || [string match *clk [[$pin getMTerm] getName]]} continue
      foreach register [fanin_registers [$pin getNet] 3] {
        set earliest [expr {min($earliest, [pin_arrival [$register findITerm CLK]])}]
      }
    }
  }
  dict set buffers $buffer [list {*}$entry [expr {$earliest - $lead}]]
}

proc latest_pin {buffer} {
  set latest 0
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} { set latest [expr {max($latest, [pin_arrival $iterm])}] }
  }
  return $latest
}

proc net_arrival {net} {
  set driver [driver_of $net]
  if {$driver eq ""} { return 0 }
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} { return [pin_arrival $iterm] }
  }
}

# the deepest net whose arrival, plus the buffer and wire seen at the leaf,
# meets the target, then a level a round while the pins are still too late
dict for {buffer entry} $buffers {
  lassign $entry path level target
  set offset [expr {[latest_pin $buffer] - [net_arrival [lindex $path 0]]}]
  while {$level + 1 < [llength $path] && [net_arrival [lindex $path $level]] + $offset > $target} {
    incr level
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [lindex $path $level]
  dict set buffers $buffer [list $path $level $target]
}
estimate_parasitics -placement
while {1} {
  set moved 0
  dict for {buffer entry} $buffers {
    lassign $entry path level target
    if {[latest_pin $buffer] <= $target || $level + 1 >= [llength $path]} continue
    incr level
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [lindex $path $level]
    dict set buffers $buffer [list $path $level $target]
    incr moved
  }
  if {$moved == 0} break
  estimate_parasitics -placement
}

dict for {buffer entry} $buffers {
  lassign $entry path level target
  puts [format "%s: pins at %.1f ps, target %.1f ps, on %s, %d levels above the leaf" [$buffer getName] \
    [latest_pin $buffer] $target [[lindex $path $level] getName] $level]
}

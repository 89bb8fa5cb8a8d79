# SRAM clocks ahead of the registers that feed them
# The SRAM inputs need 50 ps of hold at FF, and their buffers hung below a
# leaf's parent clocked them up to 140 ps after those registers. Moved up the
# register tree instead, the long wire to a buffer cost more than the levels
# it skipped. The SRAMs of each edge now share a trunk buffer at their centre,
# fed from the root's delay chain a stage later each round while their pins
# are still clocked MACRO_CLOCK_LEAD ps at SS before the earliest register
# that drives one of their inputs. Reads then launch earlier too, which the
# read paths afford.
set lead $::env(MACRO_CLOCK_LEAD)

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
  if {[$driver findITerm CLK] ne "NULL"} { return [list $driver] }
  if {$depth == 0} { return {} }
  set registers {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend registers {*}[fanin_registers [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return $registers
}

set targets {}
foreach buffer [$block getInsts] {
  if {![string match clkbuf_macro_* [$buffer getName]]} continue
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
  dict set targets $buffer [expr {$earliest - $lead}]
}

proc latest_pin {buffers} {
  set latest 0
  foreach buffer $buffers {
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} { set latest [expr {max($latest, [pin_arrival $iterm])}] }
    }
  }
  return $latest
}

# the root's chain from clk down to the free register tree
set source [[$block findBTerm clk] getNet]
set chain [list $source]
set net $source
while {1} {
  set next ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match delaybuf* [[$iterm getInst] getName]]} {
      set next [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {$next eq ""} break
  lappend chain $next
  set net $next
}

# one trunk for the north SRAMs, one for the south
set middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
set trunks {}
foreach side {north south} {
  set members {}
  set target 1e9
  set x 0
  set y 0
  dict for {buffer buffer_target} $targets {
    lassign [$buffer getLocation] buffer_x buffer_y
    if {($buffer_y > $middle) != ($side eq "north")} continue
    lappend members $buffer
    set target [expr {min($target, $buffer_target)}]
    set x [expr {$x + $buffer_x}]
    set y [expr {$y + $buffer_y}]
  }
  if {[llength $members] == 0} continue
  set trunk [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] clkbuf_macro_$side]
  set trunk_net [odb::dbNet_create $block clknet_macro_$side]
  $trunk_net setSigType CLOCK
  [$trunk findITerm Y] connect $trunk_net
  $trunk setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
  $trunk setPlacementStatus PLACED
  foreach buffer $members {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $trunk_net
  }
  [$trunk findITerm A] connect $source
  dict set trunks $trunk [list $members $target 0]
}
estimate_parasitics -placement

# each trunk a stage down the chain while its SRAMs stay early enough
for {set round 0} {$round <= [llength $chain]} {incr round} {
  set moved 0
  dict for {trunk entry} $trunks {
    lassign $entry members target stage done
    if {$done eq "done"} continue
    if {[latest_pin $members] >= $target} {
      if {$stage > 0} {
        incr stage -1
        incr moved
      }
      set done done
    } elseif {$stage + 1 < [llength $chain]} {
      incr stage
      incr moved
    } else {
      set done done
    }
    [$trunk findITerm A] disconnect
    [$trunk findITerm A] connect [lindex $chain $stage]
    dict set trunks $trunk [list $members $target $stage $done]
  }
  if {$moved == 0} break
  estimate_parasitics -placement
}

dict for {trunk entry} $trunks {
  lassign $entry members target stage
  puts [format "%s: %d SRAM buffers on %s, pins up to %.1f ps, target %.1f ps" [$trunk getName] \
    [llength $members] [[lindex $chain $stage] getName] [latest_pin $members] $target]
}

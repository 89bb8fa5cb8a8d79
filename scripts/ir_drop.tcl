# Liberty is not read here: with it loaded, the solver drew current into the
# vector stores even with every instance set to zero power. Instance power
# comes from scripts/power_map.tcl, run on the same database beforehand.
read_db $::env(IR_DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set out $::env(IR_OUT)
file delete $out/ir_drop.txt

# supply of the sign-off power corner
set limits [open signoff/ssn_tile.limits.toml]
set limits_text [read $limits]
close $limits
regexp {\[power\][^\[]*?corner = "(\w+)"} $limits_text -> corner
set liberty [open $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib]
regexp {nom_voltage\s*:\s*([0-9.]+)} [read $liberty 20000] -> volts
close $liberty
puts [format "ir: corner %s, supply %.3f V" $corner $volts]

# The kit gives M8 and M9 no resistance (PSM-0021), so they take M7's value
# per square. That is above the extraction rules' figure for both layers, so
# the drop errs high.
set per_square [[$tech findLayer M7] getResistance]
foreach layer {M8 M9} {
  [$tech findLayer $layer] setResistance $per_square
}

# Buffers from placement repair have open supply pins until the clock-tree
# stage connects them, and the solver would leave their current out. They are
# connected here from the stored rules, and any pin still open is an error.
proc open_supply_pins {block} {
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open [$inst getName]
      }
    }
  }
  return $open
}
puts "ir: [llength [open_supply_pins $block]] supply pins open in the database"
global_connect
set open [open_supply_pins $block]
if {[llength $open] > 0} {
  error "ir: [llength $open] supply pins still open, first on [lindex $open 0]"
}

# instance power from the virus activity
set by_name {}
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}
set stream [open $::env(IR_POWER)]
gets $stream
set power {}
while {[gets $stream line] >= 0} {
  lassign [split $line \t] name x y width height watts
  if {![dict exists $by_name $name]} {
    error "ir: $name in $::env(IR_POWER) is not in the database"
  }
  dict set power [dict get $by_name $name] $watts
}
close $stream

# SRAMs draw the specification's figure per macro from the limits file in
# place of their Liberty power
set macro_mw {}
foreach {-> master mw} [regexp -all -inline {macro_mw\.(\w+) = ([0-9.]+)} $limits_text] {
  dict set macro_mw $master $mw
}
set missing 0
set cell_watts 0.0
set macro_watts 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set power $inst [expr {[dict get $macro_mw [$master getName]] * 1e-3}]
    set macro_watts [expr {$macro_watts + [dict get $power $inst]}]
  } elseif {[dict exists $power $inst]} {
    set cell_watts [expr {$cell_watts + [dict get $power $inst]}]
  } else {
    dict set power $inst 0.0
    incr missing
  }
}
puts [format "ir: cells %.2f mW, macros %.2f mW, %d instances without a power figure set to zero" \
  [expr {$cell_watts * 1e3}] [expr {$macro_watts * 1e3}] $missing]

# feed points, cut down to the one nearest the die center for the failure run
set die [$block getDieArea]
set center_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set center_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set one_source [expr {[info exists ::env(IR_ONE_SOURCE)] && $::env(IR_ONE_SOURCE)}]
foreach net {VDD VSS} {
  set sources($net) $::env(IR_SOURCES)/$net.vsrc
  if {$one_source} {
    set stream [open $sources($net)]
    set points [split [string trim [read $stream]] \n]
    close $stream
    set nearest [lindex [lsort -real -index 0 [lmap point $points {
      lassign [split $point ,] x y
      list [expr {hypot($x - $center_x, $y - $center_y)}] $point
    }]] 0 1]
    set sources($net) $out/${net}_one.vsrc
    set stream [open $sources($net) w]
    puts $stream $nearest
    close $stream
    puts "ir: $net fed at $nearest only"
  }
}

# layout for the maps
proc microns {box dbu} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    format %.3f [expr {double($value) / $dbu}]
  }
}
set summary [open $out/ir_drop.txt w]
puts $summary "supply_v $volts"
puts $summary "die [microns $die $dbu]"
foreach blockage [$block getBlockages] {
  puts $summary "keepout [microns [$blockage getBBox] $dbu]"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $summary "macro [string map {\\ {}} [$inst getName]] [microns [$inst getBBox] $dbu]"
  }
}
foreach net {VDD VSS} {
  puts $summary "sources $net $sources($net)"
}

# Every instance is scaled alike, dynamic and leakage together, because the
# figure from the power run is a total. Each level is solved afresh, since
# analyze_power_grid -allow_reuse keeps the previous currents.
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0
set levels {1.0 1.25}
if {[info exists ::env(IR_LEVELS)]} { set levels $::env(IR_LEVELS) }
foreach level $levels {
  set total 0.0
  dict for {inst watts} $power {
    set scaled [expr {$watts * $level}]
    set_pdnsim_inst_power -inst [$inst getName] -power $scaled
    set total [expr {$total + $scaled}]
  }
  puts [format "ir: level %s, total %.3f mW" $level [expr {$total * 1e3}]]
  puts $summary [format "power %s %.6f" $level [expr {$total * 1e3}]]
  foreach net {VDD VSS} {
    set voltage_file $out/ir_${net}_$level.csv
    file delete $voltage_file
    analyze_power_grid -net $net -vsrc $sources($net) -voltage_file $voltage_file
    puts $summary "voltages $net $level $voltage_file"
  }
}
close $summary

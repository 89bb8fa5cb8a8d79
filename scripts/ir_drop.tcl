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
set limits [open $::env(LIMITS)]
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

# surroundings of the hot spots, binned by 10 um
set bin_um 10.0
set radius 10.0
proc bin_of {value} {
  return [expr {int(floor($value / $::bin_um))}]
}
set cells_by_bin {}
set clock_drivers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  incr clock_drivers $clock
  dict lappend cells_by_bin "[bin_of $x],[bin_of $y]" \
    [list [string map {\\ {}} [$inst getName]] [$master getName] $x $y $clock [dict get $power $inst]]
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [string map {\\ {}} [$inst getName]] {*}[microns [$inst getBBox] $dbu] [dict get $power $inst]]
  }
}
set keepouts [lmap blockage [$block getBlockages] { microns [$blockage getBBox] $dbu }]
if {[llength $keepouts] == 0} {
  error "ir: the database has no keep-out"
}
set core [microns [$block getCoreArea] $dbu]
set core_area [expr {([lindex $core 2] - [lindex $core 0]) * ([lindex $core 3] - [lindex $core 1])}]
set row_area $core_area
foreach box [concat [lmap macro $macros { lrange $macro 1 4 }] $keepouts] {
  lassign $box x0 y0 x1 y1
  set row_area [expr {$row_area - ($x1 - $x0) * ($y1 - $y0)}]
}

# supply shapes by layer, vias by the pair of metals they join
foreach net {VDD VSS} {
  set shapes($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {![regexp -nocase {via(\d)_?(\d)} [$via getName] -> bottom top]} {
          error "ir: via [$via getName] of $net names no layers"
        }
        set layer "M$bottom-M$top"
      } else {
        set layer [[$box getTechLayer] getName]
      }
      dict lappend shapes($net) $layer [microns $box $dbu]
    }
  }
}

proc distance_to_box {x y box} {
  lassign $box x0 y0 x1 y1
  set dx [expr {max($x0 - $x, 0.0, $x - $x1)}]
  set dy [expr {max($y0 - $y, 0.0, $y - $y1)}]
  return [expr {hypot($dx, $dy)}]
}

# The three worst points of a solution at least half a bump pitch apart, each
# with what lies within the radius: logic cells, clock drivers, power, macros,
# the keep-out, the net's own straps and where they end, and its vias. M1 to
# M2 vias are left out, since each is one array along a whole rail.
proc hot_spots {summary net level voltage_file volts total} {
  global cells_by_bin macros keepouts shapes radius core_area row_area clock_drivers
  set worst_by_bin {}
  set stream [open $voltage_file]
  gets $stream
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] name terminal layer x y voltage
    set drop [expr {$net eq "VDD" ? $volts - $voltage : $voltage}]
    set key "[bin_of $x],[bin_of $y]"
    if {![dict exists $worst_by_bin $key] || [lindex [dict get $worst_by_bin $key] 0] < $drop} {
      dict set worst_by_bin $key [list $drop $x $y [string map {\\ {}} $name]]
    }
  }
  close $stream
  set spots {}
  foreach candidate [lsort -real -decreasing -index 0 [dict values $worst_by_bin]] {
    lassign $candidate drop x y
    set apart 1
    foreach spot $spots {
      if {hypot([lindex $spot 1] - $x, [lindex $spot 2] - $y) < 24} {
        set apart 0
      }
    }
    if {$apart} {
      lappend spots $candidate
    }
    if {[llength $spots] == 3} {
      break
    }
  }
  set rank 0
  foreach spot $spots {
    lassign $spot drop x y name
    incr rank
    set tag "$net $level $rank"
    puts $summary [format "spot %s %.3f %.3f %.6f %s" $tag $x $y $drop $name]

    # logic cells, clock drivers and power in the square around the point
    set nearby {}
    set drivers {}
    set watts 0.0
    for {set i [expr {[bin_of $x] - 1}]} {$i <= [bin_of $x] + 1} {incr i} {
      for {set j [expr {[bin_of $y] - 1}]} {$j <= [bin_of $y] + 1} {incr j} {
        if {![dict exists $cells_by_bin "$i,$j"]} {
          continue
        }
        foreach cell [dict get $cells_by_bin "$i,$j"] {
          lassign $cell cell_name master cell_x cell_y clock cell_watts
          if {abs($cell_x - $x) > $radius || abs($cell_y - $y) > $radius} {
            continue
          }
          lappend nearby [list [expr {hypot($cell_x - $x, $cell_y - $y)}] $cell_name $master]
          if {$clock} {
            lappend drivers [list [expr {hypot($cell_x - $x, $cell_y - $y)}] $cell_name $master]
          }
          set watts [expr {$watts + $cell_watts}]
        }
      }
    }
    set nearest [lmap cell [lrange [lsort -real -index 0 $nearby] 0 2] {
      format "%s (%s) %.1f um" [lindex $cell 1] [lindex $cell 2] [lindex $cell 0]
    }]
    puts $summary "near $tag cells [llength $nearby] logic cells within $radius um, nearest [join $nearest {, }]"
    set side [expr {2 * $radius}]
    set expected [expr {$clock_drivers * $side * $side / $row_area}]
    set closest [lmap cell [lrange [lsort -real -index 0 $drivers] 0 2] {
      format "%s (%s) %.1f um" [lindex $cell 1] [lindex $cell 2] [lindex $cell 0]
    }]
    puts $summary [format "near %s clock %d clock drivers within %g um (%.1f at their mean density outside the macros), nearest %s" \
      $tag [llength $drivers] $radius $expected [join $closest {, }]]
    set macro_watts 0.0
    set macro_near {}
    foreach macro $macros {
      lassign $macro macro_name x0 y0 x1 y1 each
      set overlap [expr {max(0.0, min($x1, $x + $radius) - max($x0, $x - $radius)) * max(0.0, min($y1, $y + $radius) - max($y0, $y - $radius))}]
      set macro_watts [expr {$macro_watts + $each * $overlap / ($x1 - $x0) / ($y1 - $y0)}]
      lappend macro_near [list [distance_to_box $x $y [lrange $macro 1 4]] $macro_name]
    }
    set around [expr {($watts + $macro_watts) * $level}]
    puts $summary [format "near %s power %.3f mW in the %g um square around the point, %.2f times the tile's mean density" \
      $tag [expr {$around * 1e3}] $side [expr {$around / ($side * $side) / ($total / $core_area)}]]
    lassign [lindex [lsort -real -index 0 $macro_near] 0] macro_distance macro_name
    set keepout_distance [tcl::mathfunc::min {*}[lmap box $keepouts { distance_to_box $x $y $box }]]
    puts $summary [format "near %s macro %s at %.1f um, keep-out at %.1f um" $tag $macro_name $macro_distance $keepout_distance]

    # own straps and rails, the nearest end of each layer's shapes, and vias
    set metals {}
    set ends {}
    set vias {}
    foreach layer [lsort [dict keys $shapes($net)]] {
      set boxes [dict get $shapes($net) $layer]
      if {$layer eq "M1-M2"} {
        continue
      }
      if {[string match M*-M* $layer]} {
        set count 0
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          if {abs(($x0 + $x1) / 2 - $x) <= $radius && abs(($y0 + $y1) / 2 - $y) <= $radius} {
            incr count
          }
        }
        lappend vias [format "%s %d (%.1f)" $layer $count [expr {[llength $boxes] * $side * $side / $row_area}]]
        continue
      }
      set distance [tcl::mathfunc::min {*}[lmap box $boxes { distance_to_box $x $y $box }]]
      lappend metals [format "%s %.1f" $layer $distance]
      set end_distance {}
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x1 - $x0 >= $y1 - $y0} {
          set points [list $x0 [expr {($y0 + $y1) / 2}] $x1 [expr {($y0 + $y1) / 2}]]
        } else {
          set points [list [expr {($x0 + $x1) / 2}] $y0 [expr {($x0 + $x1) / 2}] $y1]
        }
        foreach {end_x end_y} $points {
          if {abs($end_x - $x) <= $radius && abs($end_y - $y) <= $radius} {
            lappend end_distance [list [expr {hypot($end_x - $x, $end_y - $y)}] $end_x $end_y]
          }
        }
      }
      if {[llength $end_distance]} {
        lassign [lindex [lsort -real -index 0 $end_distance] 0] end end_x end_y
        lappend ends [format "%s %d, nearest %.1f um at (%.1f, %.1f)" $layer [llength $end_distance] $end $end_x $end_y]
      }
    }
    puts $summary "near $tag straps distance to the nearest $net shape in um: [join $metals {, }]"
    puts $summary "near $tag ends $net shapes ending within $radius um: [expr {[llength $ends] ? [join $ends {; }] : {none}}]"
    puts $summary "near $tag vias $net vias within $radius um (mean outside the macros): [join $vias {, }]"
  }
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
    hot_spots $summary $net $level $voltage_file $volts $total
  }
}
close $summary

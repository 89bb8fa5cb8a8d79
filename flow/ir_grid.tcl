# No Liberty is read: with it loaded, the solver drew current into the macros
# even with every instance at zero power. Without Liberty units set_layer_rc
# can't run, so the layers get the same figures a square (setRC's per-micron
# value times the layer's width) directly, M8 and M9 from the extraction rules.
read_db $::env(BUILD)/3_pdn.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(BUILD)/reports

set ohms {}
set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $stream] \n] {
  if {[regexp {^set_layer_rc -layer (M\d) -resistance (\S+)} $line -> layer kohms]} {
    dict set ohms $layer [expr {$kohms * 1e3 * [[$tech findLayer $layer] getWidth] / $dbu}]
  } elseif {[regexp {^set_layer_rc -via (V\d) -resistance (\S+)} $line -> layer kohms]} {
    dict set ohms $layer [expr {$kohms * 1e3}]
  }
}
close $stream
foreach {layer kohms} {M8 8.4e-3 M9 8.9e-3} {
  dict set ohms $layer [expr {$kohms * 1e3 * [[$tech findLayer $layer] getWidth] / $dbu}]
}

# uniform load: cells spread evenly along every row, each drawing the same share
# of the virus power left after the SRAMs, which draw their own at their footprint
# SRAM power per macro from the specification's locked limits (LIMITS)
set limits [open $::env(LIMITS)]
set limits_text [read $limits]
close $limits
set macro_mw {}
foreach {-> master mw} [regexp -all -inline {macro_mw\.(\w+) = ([0-9.]+)} $limits_text] {
  dict set macro_mw $master $mw
}
set cells {}
set sram_mw 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set power [dict get $macro_mw [$master getName]]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power * 1e-3}]
    set sram_mw [expr {$sram_mw + $power}]
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    lappend cells $inst
  }
}
set cell_mw [expr {$::env(VIRUS_POWER_MW) - $sram_mw}]

set row_length 0
foreach row [$block getRows] {
  incr row_length [[$row getBBox] dx]
}
set step [expr {double($row_length) / [llength $cells]}]
set index 0
set walked 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  while {$index < [llength $cells]} {
    set along [expr {round(($index + 0.5) * $step) - $walked}]
    if {$along >= [$box dx]} break
    set inst [lindex $cells $index]
    set x [expr {[$box xMin] + min($along, [$box dx] - [[$inst getMaster] getWidth]) / $site_width * $site_width}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus PLACED
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$cell_mw * 1e-3 / [llength $cells]}]
    incr index
  }
  incr walked [$box dx]
}
puts [format "ir: %d cells %.1f mW, one every %.2f um of row, SRAMs %.1f mW" \
  [llength $cells] $cell_mw [expr {$step / [$block getDbUnitsPerMicron]}] $sram_mw]

set volts $::env(SUPPLY_VOLTS)
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0

proc worst_drop {file net volts} {
  set stream [open $file]
  gets $stream
  set worst 0.0
  set where ""
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] inst pin layer x y voltage
    set drop [expr {$net eq "VDD" ? $volts - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst $drop
      set where "$inst ($x, $y)"
    }
  }
  close $stream
  return [list $worst $where]
}

# the same grid with the upper levels made ideal one at a time splits the drop
# by level; signoff_top gives M8 and M9 the 0.401 ohm a square that sign-off takes
set ideal 1e-6
set variants [list \
  grid {} \
  signoff_top {M8 0.401 M9 0.401} \
  ideal_top [list M8 $ideal M9 $ideal V7 $ideal V8 $ideal] \
  ideal_straps [list M5 $ideal M6 $ideal M7 $ideal M8 $ideal M9 $ideal V4 $ideal V5 $ideal V6 $ideal V7 $ideal V8 $ideal]]
set report [open $reports/ir_grid.rpt w]
puts $report [format "uniform load: %.1f mW in %d cells, %.1f mW in SRAMs, %.2f V, sources from power_sources.toml" \
  $cell_mw [llength $cells] $sram_mw $volts]
puts $report [format "%-4s %-13s %9s %8s  %s" net variant "drop_mV" "drop_%" "worst instance"]
foreach {variant changes} $variants {
  dict for {layer value} [dict merge $ohms $changes] {
    [$tech findLayer $layer] setResistance $value
  }
  foreach net {VDD VSS} {
    set voltage_file $reports/ir_grid_${net}_$variant.csv
    analyze_power_grid -net $net -vsrc $::env(BUILD)/$net.vsrc -voltage_file $voltage_file
    lassign [worst_drop $voltage_file $net $volts] drop where
    puts $report [format "%-4s %-13s %9.2f %8.2f  %s" $net $variant [expr {$drop * 1e3}] [expr {100 * $drop / $volts}] $where]
  }
}
close $report
puts [exec cat $reports/ir_grid.rpt]

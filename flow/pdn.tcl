read_db $::env(BUILD)/2_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set center_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set center_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# keep-out, found by its size among the hard blockages
set keepout_size [expr {round($::env(KEEPOUT_SIZE) * $dbu)}]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage getMaxDensity] == 0 && [$box getDX] == $keepout_size && [$box getDY] == $keepout_size} {
    set keepout $box
  }
}

# standard cell grid
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# keep-out frame: the obstruction stops the rails and the M5 straps at the
# keep-out, so an M5 pair beside its west and east edges takes the rail ends and
# an M6 pair beside its south and north edges takes the M5 ends. pdngen draws no
# ring around a blockage, so the frame pairs are straps that run on past it,
# and the regular M5 and M6 straps are phased to keep clear of them.
# Stripe offsets count to the strap's center line.
# Offsets count to a strap's center line, and 5.376 um is a whole number of
# M5 and M6 tracks, so snapping keeps the pitch.
set pitch 5.376
set frame_gap 0.3
set frame_spacing 0.096
set frames {}
foreach {layer width frame_width low high origin track_origin track_step} [list \
    M5 0.12 0.504 [$keepout xMin] [$keepout xMax] $core_x 0.012 0.048 \
    M6 0.288 0.544 [$keepout yMin] [$keepout yMax] $core_y 0.016 0.064] {
  set low [expr {double($low) / $dbu}]
  set high [expr {double($high) / $dbu}]
  set pair [expr {2 * $frame_width + $frame_spacing}]
  set windows [list [expr {$low - 2 * $frame_gap - $pair}] $low $high [expr {$high + 2 * $frame_gap + $pair}]]
  set half [expr {$pitch / 2}]
  set first_track [expr {$track_origin + ceil(($low - $track_origin) / $track_step) * $track_step}]
  for {set center $first_track} {$center < $low + $half} {set center [expr {$center + $track_step}]} {
    set clear 1
    foreach {from to} $windows {
      for {set strap [expr {$center + $half * floor(($from - $center - $width) / $half)}]} {$strap - $width / 2 < $to} {set strap [expr {$strap + $half}]} {
        if {$strap + $width / 2 > $from && $strap - $width / 2 < $to} { set clear 0 }
      }
    }
    if {$clear} break
  }
  add_pdn_stripe -grid core -layer $layer -width $width -spacing [expr {$half - $width}] -pitch $pitch \
    -offset [expr {fmod($center - $origin, $pitch)}] -snap_to_grid
  foreach edge [list [expr {$low - $frame_gap - $pair}] [expr {$high + $frame_gap}]] {
    set center [expr {$edge + $frame_width / 2}]
    set center [expr {$track_origin + round(($center - $track_origin) / $track_step) * $track_step}]
    add_pdn_stripe -grid core -layer $layer -width $frame_width -spacing $frame_spacing -pitch [expr {2 * $pair}] \
      -offset [expr {$center - $origin}] -number_of_straps 1 -starts_with POWER
    lappend frames VDD $layer [expr {round($center * $dbu)}] VSS $layer [expr {round(($center + $frame_width + $frame_spacing) * $dbu)}]
  }
}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$pitch - 0.544}] -pitch [expr {2 * $pitch}] -offset 2.688 -snap_to_grid

# M8 and M9 alternate VDD and VSS every 4.8 um, with one VDD and VSS pair
# centered on the die; every bump of the centered 48 um array then has two
# straps of its own net under its 16 um footprint. 1.6 um in 9.6 um is 16.7% per net.
set top_pitch 9.6
set top_width 1.6
set top_spacing [expr {$top_pitch / 2 - $top_width}]
set m9_offset [expr {fmod($center_x - $top_pitch / 4 - $core_x, $top_pitch)}]
set m8_offset [expr {fmod($center_y - $top_pitch / 4 - $core_y, $top_pitch)}]
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset $m9_offset -starts_with POWER

# one V1 cut every 0.72 um of rail instead of every 0.036 um. The dense
# arrays held 3.6 million cuts for the router to load and check, and the
# rails' drop grows by less than 0.1 mV at the hottest rows.
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch 0.72
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# default V6 and V8 arrays break the cut spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# banks: M5 straps over the macro joined down to its M4 pins
define_pdn_grid -macro -name sram -cells {fakeram7_2048x39} -voltage_domains CORE \
  -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing [expr {$pitch / 4 - 0.12}] -pitch [expr {$pitch / 2}] -offset 0.672 -snap_to_grid
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# stores: the same M5 straps, and M7 straps of each net every 2.688 um in
# place of the core's one pair across the store. A store draws 7.5 mW at
# sign-off's virus power on 8.36 x 33.6 um, ten times a bank's density, and
# with one M7 strap of each net over it the third whole run dropped 2.49% on
# VSS at store 1 (runs/store_grid.rst).
define_pdn_grid -macro -name store -cells {fakeregfile_128x64} -voltage_domains CORE \
  -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_stripe -grid store -layer M5 -width 0.12 -spacing [expr {$pitch / 4 - 0.12}] -pitch [expr {$pitch / 2}] -offset 0.672 -snap_to_grid
add_pdn_stripe -grid store -layer M7 -width 0.544 -spacing [expr {$pitch / 4 - 0.544}] -pitch [expr {$pitch / 2}] -offset 0.672 -snap_to_grid
add_pdn_connect -grid store -layers {M4 M5}
add_pdn_connect -grid store -layers {M5 M6}
add_pdn_connect -grid store -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid store -layers {M7 M8}

pdngen

# every frame strap must survive pdngen's clean-up next to the obstruction
foreach {net layer center} $frames {
  set found 0
  foreach wire [[$block findNet $net] getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq $layer
          && ($layer eq "M5" ? ([$shape xMin] + [$shape xMax]) / 2 : ([$shape yMin] + [$shape yMax]) / 2) == $center} {
        incr found
      }
    }
  }
  if {!$found} {
    error "keep-out frame: no $net strap on $layer at [expr {double($center) / $dbu}] um"
  }
}

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $::env(BUILD)/3_pdn.odb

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
  set first_strap($layer) $center
  foreach edge [list [expr {$low - $frame_gap - $pair}] [expr {$high + $frame_gap}]] {
    set center [expr {$edge + $frame_width / 2}]
    set center [expr {$track_origin + round(($center - $track_origin) / $track_step) * $track_step}]
    add_pdn_stripe -grid core -layer $layer -width $frame_width -spacing $frame_spacing -pitch [expr {2 * $pair}] \
      -offset [expr {$center - $origin}] -number_of_straps 1 -starts_with POWER
    lappend frames VDD $layer [expr {round($center * $dbu)}] VSS $layer [expr {round(($center + $frame_width + $frame_spacing) * $dbu)}]
  }
}

# rail-end straps
# The rails stop at a macro's halo, and the row's first M2 to M5 stack can
# stand 5.4 um in from there, so the clock buffers that gather at a row end
# draw their current along the rail from one side. With RAIL_END_STRAPS set,
# each net gets an M5 strap on the first clear track outside every halo edge
# that rows run up to, unless one of its regular straps is already as close.
set rail_end_straps {}
if {$::env(RAIL_END_STRAPS)} {
  set width 0.12
  set m5_track_origin 0.012
  set m5_track_step 0.048
  set rail_overhang 0.1
  # pdngen dropped a strap 0.12 um from a strap of the other net
  set spacing 0.2
  set halo $::env(MACRO_HALO)
  set core_right [expr {double([$core xMax]) / $dbu}]
  set halo_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend halo_boxes [list [expr {double([$box xMin]) / $dbu - $halo}] [expr {double([$box yMin]) / $dbu - $halo}] \
        [expr {double([$box xMax]) / $dbu + $halo}] [expr {double([$box yMax]) / $dbu + $halo}]]
    }
  }
  set fixed {}
  foreach {net layer center} $frames {
    if {$layer eq "M5"} { lappend fixed [list [expr {double($center) / $dbu}] 0.504 $net] }
  }
  set added {}
  foreach halo_box $halo_boxes {
    lassign $halo_box x0 y0 x1 y1
    foreach {edge side} [list $x0 -1 $x1 1] {
      set probe [expr {$edge + $side * 0.5}]
      set middle [expr {($y0 + $y1) / 2}]
      set rows [expr {$probe > $core_x && $probe < $core_right}]
      foreach other $halo_boxes {
        lassign $other other_x0 other_y0 other_x1 other_y1
        if {$probe > $other_x0 && $probe < $other_x1 && $middle > $other_y0 && $middle < $other_y1} { set rows 0 }
      }
      if {!$rows} continue

      # regular straps around the edge, VDD at even steps from the first
      set straps $fixed
      set first [expr {round(($edge - $pitch - $first_strap(M5)) / $half)}]
      for {set k $first} {$k <= $first + 4} {incr k} {
        lappend straps [list [expr {$first_strap(M5) + $k * $half}] $width [expr {$k % 2 ? "VSS" : "VDD"}]]
      }
      set start [expr {($edge + $side * ($width / 2 + $rail_overhang) - $m5_track_origin) / $m5_track_step}]
      set start [expr {$m5_track_origin + $m5_track_step * ($side < 0 ? floor($start) : ceil($start))}]
      foreach net {VSS VDD} {
        for {set x $start} {abs($x - $edge) < $half} {set x [expr {$x + $side * $m5_track_step}]} {
          set served 0
          set clear 1
          foreach strap [concat $straps $added] {
            lassign $strap strap_x strap_width strap_net
            set outside [expr {$side * ($strap_x - $edge) >= $strap_width / 2}]
            if {$strap_net eq $net && $outside && $side * ($strap_x - $x) <= 0} { set served 1 }
            if {abs($strap_x - $x) < ($strap_width + $width) / 2 + $spacing} { set clear 0 }
          }
          if {$served} break
          if {$clear} {
            add_pdn_stripe -grid core -layer M5 -width $width -pitch $pitch -offset [expr {$x - $core_x}] -number_of_straps 1 -nets $net
            lappend added [list $x $width $net]
            lappend rail_end_straps $net M5 [expr {round($x * $dbu)}]
            break
          }
        }
      }
    }
  }
  puts "rail-end straps: [expr {[llength $rail_end_straps] / 3}]"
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

# every frame and rail-end strap must survive pdngen's clean-up next to the obstructions
foreach {net layer center} [concat $frames $rail_end_straps] {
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
    error "pdn: no $net strap on $layer at [expr {double($center) / $dbu}] um"
  }
}

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $::env(BUILD)/3_pdn.odb

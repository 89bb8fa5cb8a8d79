set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram7_2048x39.lef
read_lef $lef_dir/fakeregfile_128x64.lef
source flow/libraries.tcl

read_verilog $::env(BUILD)/synth.v
link_design ssn_tile
read_sdc $::env(FLOW_SDC)

# outline
# The bank row holds LANES banks, a 28 um channel for each pair of lanes and
# 60 um for the pair beside the keep-out: 6 x 20.33 + 2 x 28 + 60 = 237.98 um.
# The core is that row in whole sites (238.032 um) and as many rows tall as
# UTILIZATION of cells and macros needs, unless DIE_HEIGHT fixes it. The die
# adds CORE_MARGIN on every side
# (5.94 um, a multiple of 0.54 um, so that the rows and the M1 and M2 tracks
# keep the platform's phase), 249.912 um in all.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$db getLibs] 0] findSite asap7sc7p5t]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set bank [$db findMaster fakeram7_2048x39]
set bank_width [expr {double([$bank getWidth]) / $dbu}]
set lanes $::env(LANES)
set channels [expr {($lanes + 1) / 2}]
set row_width [expr {$lanes * $bank_width + ($channels - 1) * $::env(LANE_CHANNEL) + $::env(KEEPOUT_CHANNEL)}]

set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

set utilization [expr {$::env(UTILIZATION) / 100.0}]
set margin $::env(CORE_MARGIN)
set core_width [expr {ceil($row_width / $site_width - 1e-6) * $site_width}]
set core_height [expr {round(($cell_area + $macro_area) / $utilization / $core_width / $row_height) * $row_height}]

# The outline was fixed at RTL freeze, so a later netlist keeps its height
# and only the utilization changes.
if {$::env(DIE_HEIGHT) ne ""} {
  set core_height [expr {round(($::env(DIE_HEIGHT) - 2 * $margin) / $row_height) * $row_height}]
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

puts [format "outline: %d lanes, %d channels, row %.3f um" $lanes $channels $row_width]
puts [format "outline: %d cells %.1f um2, macros %.1f um2" $cells $cell_area $macro_area]
puts [format "outline: core %.3f x %.3f um at %.1f%%, die %.3f x %.3f um" \
  $core_width $core_height [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}] \
  $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# tracks
# M1 to M7 follow the cell and via grids, M8 and M9 carry supply only
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
foreach layer {M8 M9} {
  make_tracks $layer -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
}

write_db $::env(BUILD)/2_1_outline.odb

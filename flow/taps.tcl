read_db $::env(BUILD)/2_3_pins.odb

# tapcell cuts the rows a halo short of every macro, and every row piece, the
# short ones beside the banks and the keep-out too, starts and ends with a tap
set halo $::env(MACRO_HALO)
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

set taps 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_R"} { incr taps }
}
puts "taps: $taps cells in [llength [[ord::get_db_block] getRows]] rows"

write_db $::env(BUILD)/2_floorplan.odb

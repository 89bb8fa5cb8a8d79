# legalization and mirroring of the cells that the timing repair after the
# tree added or resized, in a session of its own
# optimize_mirroring chose a different set of cells to mirror in each of four
# runs from one tree database when it ran in the repair's session; read from
# the database in a new session, it repeats exactly (runs/repeatability.rst).
set corners {ss ff}
source flow/corners.tcl
set_thread_count $::env(NUM_THREADS)
read_db $::env(BUILD)/4_2_repaired.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
source flow/stage_report.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
stage_report cts
# tree, repair and hold buffers reach the supplies (sign-off's grid check
# found 18,708 supply pins on no net in the first full run)
global_connect
write_db $::env(BUILD)/4_cts.odb

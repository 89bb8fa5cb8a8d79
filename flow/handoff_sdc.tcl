# Every corner is loaded with its parasitics, so that the port budgets count
# from a register near the mean clock arrival at all three.
set corners {ss tt ff}
source flow/corners.tcl
set_thread_count $::env(NUM_THREADS)
read_db $::env(BUILD)/final.odb
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF)/ssn_tile_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)/$::env(VIEW_MODE).sdc

write_sdc -no_timestamp $::env(HANDOFF)/ssn_tile_$::env(VIEW_MODE).sdc

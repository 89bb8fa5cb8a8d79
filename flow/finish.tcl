set corners {ss ff}
source flow/corners.tcl
set_thread_count $::env(NUM_THREADS)
read_db $::env(BUILD)/$::env(ROUTED).odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set build $::env(BUILD)

# filler cells only
# Decap cells placed after routing can break spacing to the wires. Each
# threshold flavor needs its own fillers, for the implant layers.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_sdc -no_timestamp $build/final.sdc

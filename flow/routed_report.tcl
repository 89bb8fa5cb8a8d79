# slack of a routed database at SS and FF on its extracted parasitics
set corners {ss ff}
source flow/corners.tcl
set_thread_count $::env(NUM_THREADS)
read_db $::env(REPORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source flow/stage_report.tcl
foreach corner $corners {
  read_spef -corner $corner $::env(REPORT_SPEF)
}
stage_report $::env(REPORT_STAGE)

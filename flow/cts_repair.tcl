set corners {ss ff}
source flow/corners.tcl
set_thread_count $::env(NUM_THREADS)
read_db $::env(BUILD)/4_1_tree.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
source flow/stage_report.tcl

# port budgets against the built tree
# The constraints are read afresh in this session: reading them a second time
# in the session that built the tree crashed the timer.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
stage_report cts_pre_repair

# timing repair at both corners
# The hold margin comes on top of the 8 ps hold uncertainty of the
# constraints, for the difference between placement estimates and
# extracted parasitics at sign-off.
repair_timing -setup -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)

# The combined repair stops with RSZ-0064 once setup is met, with hundreds of
# hold endpoints left (625 after the tree, worst -62 ps at FF). A hold-only
# repair then finishes them.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# The cells are legalized and mirrored in a session of their own
# (flow/cts_place.tcl). In this session, after the resizer's threads,
# optimize_mirroring mirrored 22,342 to 22,353 cells in four runs from one
# tree database, each time another set (runs/repeatability.rst).
write_db $::env(BUILD)/4_2_repaired.odb

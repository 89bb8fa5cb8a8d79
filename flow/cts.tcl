set corners {ss ff}
source flow/corners.tcl
set_thread_count $::env(NUM_THREADS)
read_db $::env(BUILD)/3_place.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set reports $::env(BUILD)/reports
set block [ord::get_db_block]

# The platform's clock wire estimate is 51 ohm/um, a thin layer. Clock nets
# are routed on M4 to M7, so the tree is sized for M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# The tree builder gives macro pins a tree of their own, which clocks the
# SRAMs well ahead of their flops. They are taken off the clock here and
# hung on the register tree once it is built.
set clock_net [[$block findBTerm clk] getNet]
set macro_clocks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clocks $iterm
  }
}
foreach iterm $macro_clocks {
  $iterm disconnect
}
puts "macro clock pins taken off the tree: [llength $macro_clocks]"

# stage one: clock gates and free-flop buffers by location
source flow/clock_gates.tcl

# the clones load the enables and test enables of their gates
estimate_parasitics -placement
repair_design
detailed_placement

# trunk and branches from the clock ports to stage one
# Only the port nets are listed, so the builder balances the inputs of the
# gates and free-flop buffers and leaves the nets below them as they are.
repair_clock_inverters
clock_tree_synthesis -clk_nets {clk ring_clk} -sink_clustering_enable -repair_clock_nets \
  -root_buf BUFx24_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source flow/macro_clock.tcl
estimate_parasitics -placement
source flow/scan_order.tcl
global_connect

detailed_placement
check_placement -verbose

write_db $::env(BUILD)/4_1_tree.odb

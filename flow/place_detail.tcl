source flow/libraries.tcl
read_db $::env(BUILD)/3_place_chains.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# port buffers and electrical repair before legalization
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

detailed_placement -max_displacement {40 10}
optimize_mirroring
global_connect
check_placement -verbose

write_db $::env(BUILD)/3_place.odb

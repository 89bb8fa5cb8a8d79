set view_constraints [file dirname [info script]]

# The grade's func.sdc is read with set_driving_cell and set_load turned off, because
# write_timing_model counts a port's driving cell into every arc and its load
# into the pin capacitance and the output tables
foreach command {set_driving_cell set_load} {
  rename $command ${command}_held
  proc $command {args} {}
}
source [file join $view_constraints .. func.sdc]
foreach command {set_driving_cell set_load} {
  rename $command {}
  rename ${command}_held $command
}

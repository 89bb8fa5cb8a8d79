source flow/libraries.tcl
read_db $::env(BUILD)/3_place.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement
set reports $::env(BUILD)/reports

# slow corner with the constraints' derates and uncertainty, clocks still ideal
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/place_paths.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -digits 1 > $reports/place_hold.rpt

report_wns -digits 1 > $reports/place_timing.rpt
report_tns -digits 1 >> $reports/place_timing.rpt
report_worst_slack -min -digits 1 >> $reports/place_timing.rpt

# the free scan_en reaches every scan flop, so register paths are reported apart
set report [open $reports/place_timing.rpt a]
puts $report ""
puts $report "register to register:"
close $report
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -format end -group_path_count 5 -digits 1 >> $reports/place_timing.rpt
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $reports/place_worst_register_path.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/place_timing.rpt
report_design_area >> $reports/place_timing.rpt
puts [exec cat $reports/place_timing.rpt]

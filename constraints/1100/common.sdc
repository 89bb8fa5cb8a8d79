# Constraints shared by the modes of the 1.1 GHz speed grade (ssn_tile_1100).
# They are the tile's (constraints/common.sdc) with the port budgets and the
# one-period bounds taken as shares of the grade's functional period.
# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test mode
if {$scan_enable ne "free"} {
  # each sign-off mode holds scan_en at its value, 0 in func and 1 in shift
  set_case_analysis $scan_enable [get_ports scan_en]
}

# drivers, loads and limits
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports *]
set_max_transition 200 [current_design]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM views are typical only, so their delays carry twice the margin of the cells
foreach macro {fakeram7_2048x39 fakeregfile_128x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# core interfaces
# Each interface's budget is a share of the core clock's functional period
# (func_period, 908 ps), 40% for the gate vector, 50% for the coefficient
# load, 55% for the sources and 45% for the results, since the chip's
# neighbouring blocks move to the same clock; shift mode keeps those figures
# at its own period, as the tile keeps its 1 GHz figures.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set west_inputs [get_ports {gate_vec[*] gate_valid}]
set_input_delay {*}$outside -max [expr {$func_period * 40 / 100.0}] $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs

set coef_inputs [get_ports {coef_data[*] coef_valid}]
set_input_delay {*}$outside -max [expr {$func_period * 50 / 100.0}] $coef_inputs
set_input_delay {*}$outside -min 0 $coef_inputs
set_output_delay {*}$outside -max [expr {$func_period * 50 / 100.0}] [get_ports coef_ready]
set_output_delay {*}$outside -min 0 [get_ports coef_ready]

set north_inputs [get_ports {src_data[*] src_last src_valid}]
set_input_delay {*}$outside -max [expr {$func_period * 55 / 100.0}] $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max [expr {$func_period * 55 / 100.0}] [get_ports src_ready]
set_output_delay {*}$outside -min 0 [get_ports src_ready]

set east_outputs [get_ports {res_data[*] res_last res_valid}]
set_output_delay {*}$outside -max [expr {$func_period * 45 / 100.0}] $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs
set_input_delay {*}$outside -max [expr {$func_period * 45 / 100.0}] [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]

# ring interface
set ring_outside [at_mean_arrival ring_clk]
set ring_budget [expr {$ring_period / 2}]

set_input_delay {*}$ring_outside -max $ring_budget [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring_outside -max $ring_budget [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_data[*] ring_out_valid}]

# scan
# chains 0 to 15 shift on clk and chain 16 on ring_clk, each port getting 30% of its clock period outside the tile
set core_scan_budget [expr {0.3 * $clk_period}]
set ring_scan_budget [expr {0.3 * $ring_period}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max $core_scan_budget $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max $core_scan_budget $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out

set_input_delay {*}$ring_outside -max $ring_scan_budget [get_ports {scan_in[16]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring_outside -max $ring_scan_budget [get_ports {scan_out[16]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[16]}]

# scan_en, when left free, is timed from clk, and reaches the ring domain through the crossing bound below
if {$scan_enable eq "free"} {
  set_input_delay {*}$outside -max $core_scan_budget [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
  # scan_en only changes while the clocks run at the 10 ns shift period, so the flow gives its tree ten core periods
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  # hold of scan_en stays at the launch edge, as above
  set_multicycle_path -hold 9 -from [get_ports scan_en]
  # scan_en changes only while both clocks run at the 10 ns shift period, so its tree into the ring domain keeps the tile's 1 ns bound; the crossing bound below follows the functional period, which scan_en does not switch at
  set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk]
}

# resets
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
# rst_n and ring_rst_n are asynchronous and reach only the first stage of their reset synchronizer, so the wire to it is bounded by one functional core period
set_max_delay $func_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# no hold check on the asynchronous reset inputs, as above
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# crossings
# ring to core handshake: the request is synchronized and the payload is held until acknowledged, so the path gets one functional core period to keep the payload ahead of its request
set_max_delay $func_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# ring to core handshake: the clocks are asynchronous, so hold between them has no meaning
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# core to ring handshake: acknowledge and response cross like the request, bounded by one functional core period
set_max_delay $func_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# core to ring handshake: no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# the 1.1 GHz speed grade's shift mode: both clocks at 10 ns, the port budgets of the functional period
set func_period 908
set clk_period 10000
set ring_period 10000
set scan_enable 1
source [file join [file dirname [info script]] common.sdc]

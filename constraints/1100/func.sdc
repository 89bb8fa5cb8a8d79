# the 1.1 GHz speed grade's functional mode: 908 ps, within the specification's 909 ps
set func_period 908
set clk_period $func_period
set ring_period 20000
set scan_enable 0
source [file join [file dirname [info script]] common.sdc]

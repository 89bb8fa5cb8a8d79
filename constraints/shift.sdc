set clk_period 10000
set ring_period 10000
set scan_enable 1
source [file join [file dirname [info script]] common.sdc]

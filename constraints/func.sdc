set clk_period 1000
set ring_period 20000
set scan_enable 0
source [file join [file dirname [info script]] common.sdc]

# scan_en stays free here, so that repair sees the shift paths too
set clk_period 1000
set ring_period 20000
set scan_enable free
source [file join [file dirname [info script]] common.sdc]

# the 1.1 GHz speed grade's flow constraints: 908 ps, within the specification's 909 ps
# scan_en stays free here, so that repair sees the shift paths too
set func_period 908
set clk_period $func_period
set ring_period 20000
set scan_enable free
source [file join [file dirname [info script]] common.sdc]

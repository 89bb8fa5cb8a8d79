name,figure,value
ssn_tile,bench_step_cycles,250
ssn_tile,cell_area_um2,14171.1
ssn_tile,core_area_um2,59705.6
ssn_tile,die_area_um2,65654.4
ssn_tile,excepted_endpoints,292
ssn_tile,exceptions,7
ssn_tile,hold_slack_ns,-0.024259
ssn_tile,max_delays_ns,1
ssn_tile,period_ns,1
ssn_tile,power_mw,75.8328
ssn_tile,setup_slack_ns,0.0191
ssn_tile,synth_cells,65493
ssn_tile,timed_endpoints,66536
ssn_tile,wire_length_um,620527

name,figure,value
ssn_tile,bench_step_cycles,250
ssn_tile,bench_virus_from_ns,3820.5
ssn_tile,bench_virus_to_ns,14530.5
ssn_tile,cell_area_um2,12015
ssn_tile,core_area_um2,59705.6
ssn_tile,die_area_um2,65654.4
ssn_tile,excepted_endpoints,296
ssn_tile,exceptions,7
ssn_tile,hold_slack_ns,0.004159
ssn_tile,max_delays_ns,1
ssn_tile,period_ns,1
ssn_tile,power_mw,81.4268
ssn_tile,setup_slack_ns,0.029165
ssn_tile,synth_cells,61168
ssn_tile,timed_endpoints,62408
ssn_tile,wire_length_um,560277
ssn_tile-sat,bench_step_cycles,250
ssn_tile-sat,bench_virus_from_ns,3820.5
ssn_tile-sat,bench_virus_to_ns,14530.5
ssn_tile-sat,cell_area_um2,12096.9
ssn_tile-sat,core_area_um2,59705.6
ssn_tile-sat,die_area_um2,65654.4
ssn_tile-sat,excepted_endpoints,296
ssn_tile-sat,exceptions,7
ssn_tile-sat,hold_slack_ns,0.004108
ssn_tile-sat,max_delays_ns,1
ssn_tile-sat,period_ns,1
ssn_tile-sat,power_mw,81.5744
ssn_tile-sat,setup_slack_ns,0.01989
ssn_tile-sat,synth_cells,61120
ssn_tile-sat,timed_endpoints,62492
ssn_tile-sat,wire_length_um,572904
ssn_tile_1100,bench_step_cycles,250
ssn_tile_1100,bench_virus_from_ns,3819.5
ssn_tile_1100,bench_virus_to_ns,13544.2
ssn_tile_1100,cell_area_um2,12268.5
ssn_tile_1100,core_area_um2,59705.6
ssn_tile_1100,die_area_um2,65654.4
ssn_tile_1100,excepted_endpoints,292
ssn_tile_1100,exceptions,7
ssn_tile_1100,hold_slack_ns,0.00486
ssn_tile_1100,max_delays_ns,0.908
ssn_tile_1100,period_ns,0.908
ssn_tile_1100,power_mw,90.1872
ssn_tile_1100,setup_slack_ns,0.012279
ssn_tile_1100,synth_cells,62169
ssn_tile_1100,timed_endpoints,63082
ssn_tile_1100,wire_length_um,566461

name,figure,value
pochard_cde,bench_sweep_cycles,17762
pochard_cde,cell_area_um2,11472.5
pochard_cde,core_area_um2,29242.8
pochard_cde,die_area_um2,29617.2
pochard_cde,excepted_endpoints,812
pochard_cde,exceptions,7
pochard_cde,hold_slack_ns,0.011004
pochard_cde,max_delays_ns,0.741
pochard_cde,period_ns,0.741
pochard_cde,power_mw,110.951
pochard_cde,setup_slack_ns,0.040593
pochard_cde,synth_cells,59126
pochard_cde,timed_endpoints,53186
pochard_cde,wire_length_um,541062
pochard_cde_1500,bench_sweep_cycles,17762
pochard_cde_1500,cell_area_um2,11585.8
pochard_cde_1500,core_area_um2,29242.8
pochard_cde_1500,die_area_um2,29617.2
pochard_cde_1500,excepted_endpoints,812
pochard_cde_1500,exceptions,7
pochard_cde_1500,hold_slack_ns,0.008545
pochard_cde_1500,max_delays_ns,0.667
pochard_cde_1500,period_ns,0.667
pochard_cde_1500,power_mw,122.227
pochard_cde_1500,setup_slack_ns,0.034934
pochard_cde_1500,synth_cells,61836
pochard_cde_1500,timed_endpoints,53206
pochard_cde_1500,wire_length_um,551803

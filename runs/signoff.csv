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

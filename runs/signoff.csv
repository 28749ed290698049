name,figure,value
pochard_cde,bench_sweep_cycles,17762
pochard_cde,bench_sweep_end_ns,70659.2
pochard_cde,bench_sweep_start_ns,57498.3
pochard_cde,cell_area_um2,11662.2
pochard_cde,core_area_um2,29242.8
pochard_cde,die_area_um2,29617.2
pochard_cde,excepted_endpoints,812
pochard_cde,exceptions,7
pochard_cde,hold_slack_ns,0.011022
pochard_cde,max_delays_ns,0.741
pochard_cde,period_ns,0.741
pochard_cde,power_mw,161.506
pochard_cde,setup_slack_ns,0.035791
pochard_cde,synth_cells,59126
pochard_cde,timed_endpoints,53530
pochard_cde,wire_length_um,545027
pochard_cde_1500,bench_sweep_cycles,17762
pochard_cde_1500,bench_sweep_end_ns,69344.3
pochard_cde_1500,bench_sweep_start_ns,57497.7
pochard_cde_1500,cell_area_um2,11724.2
pochard_cde_1500,core_area_um2,29242.8
pochard_cde_1500,die_area_um2,29617.2
pochard_cde_1500,excepted_endpoints,812
pochard_cde_1500,exceptions,7
pochard_cde_1500,hold_slack_ns,0.007391
pochard_cde_1500,max_delays_ns,0.667
pochard_cde_1500,period_ns,0.667
pochard_cde_1500,power_mw,179.949
pochard_cde_1500,setup_slack_ns,0.032098
pochard_cde_1500,synth_cells,61836
pochard_cde_1500,timed_endpoints,53550
pochard_cde_1500,wire_length_um,554483
pochard_cde_1500_eco1,bench_sweep_cycles,17762
pochard_cde_1500_eco1,bench_sweep_end_ns,69344.3
pochard_cde_1500_eco1,bench_sweep_start_ns,57497.7
pochard_cde_1500_eco1,cell_area_um2,11724.2
pochard_cde_1500_eco1,core_area_um2,29242.8
pochard_cde_1500_eco1,die_area_um2,29617.2
pochard_cde_1500_eco1,excepted_endpoints,812
pochard_cde_1500_eco1,exceptions,7
pochard_cde_1500_eco1,hold_slack_ns,0.007466
pochard_cde_1500_eco1,max_delays_ns,0.667
pochard_cde_1500_eco1,period_ns,0.667
pochard_cde_1500_eco1,power_mw,179.96
pochard_cde_1500_eco1,setup_slack_ns,0.032098
pochard_cde_1500_eco1,synth_cells,60407
pochard_cde_1500_eco1,timed_endpoints,53552
pochard_cde_1500_eco1,wire_length_um,556019
pochard_cde_1500_eco2,bench_sweep_cycles,17762
pochard_cde_1500_eco2,bench_sweep_end_ns,69344.3
pochard_cde_1500_eco2,bench_sweep_start_ns,57497.7
pochard_cde_1500_eco2,cell_area_um2,11736
pochard_cde_1500_eco2,core_area_um2,29242.8
pochard_cde_1500_eco2,die_area_um2,29617.2
pochard_cde_1500_eco2,excepted_endpoints,812
pochard_cde_1500_eco2,exceptions,7
pochard_cde_1500_eco2,hold_slack_ns,0.008126
pochard_cde_1500_eco2,max_delays_ns,0.667
pochard_cde_1500_eco2,period_ns,0.667
pochard_cde_1500_eco2,power_mw,155.481
pochard_cde_1500_eco2,setup_slack_ns,0.028248
pochard_cde_1500_eco2,synth_cells,60517
pochard_cde_1500_eco2,timed_endpoints,53580
pochard_cde_1500_eco2,wire_length_um,556353
pochard_cde_eco1,bench_sweep_cycles,17762
pochard_cde_eco1,bench_sweep_end_ns,70659.2
pochard_cde_eco1,bench_sweep_start_ns,57498.3
pochard_cde_eco1,cell_area_um2,11662.2
pochard_cde_eco1,core_area_um2,29242.8
pochard_cde_eco1,die_area_um2,29617.2
pochard_cde_eco1,excepted_endpoints,812
pochard_cde_eco1,exceptions,7
pochard_cde_eco1,hold_slack_ns,0.011022
pochard_cde_eco1,max_delays_ns,0.741
pochard_cde_eco1,period_ns,0.741
pochard_cde_eco1,power_mw,161.514
pochard_cde_eco1,setup_slack_ns,0.035791
pochard_cde_eco1,synth_cells,59268
pochard_cde_eco1,timed_endpoints,53532
pochard_cde_eco1,wire_length_um,546469
pochard_cde_eco2,bench_sweep_cycles,17762
pochard_cde_eco2,bench_sweep_end_ns,70659.2
pochard_cde_eco2,bench_sweep_start_ns,57498.3
pochard_cde_eco2,cell_area_um2,11673.5
pochard_cde_eco2,core_area_um2,29242.8
pochard_cde_eco2,die_area_um2,29617.2
pochard_cde_eco2,excepted_endpoints,812
pochard_cde_eco2,exceptions,7
pochard_cde_eco2,hold_slack_ns,0.011022
pochard_cde_eco2,max_delays_ns,0.741
pochard_cde_eco2,period_ns,0.741
pochard_cde_eco2,power_mw,139.473
pochard_cde_eco2,setup_slack_ns,0.035791
pochard_cde_eco2,synth_cells,59009
pochard_cde_eco2,timed_endpoints,53560
pochard_cde_eco2,wire_length_um,546819
pochard_cde_row,bench_sweep_cycles,17762
pochard_cde_row,bench_sweep_end_ns,70659.2
pochard_cde_row,bench_sweep_start_ns,57498.3
pochard_cde_row,cell_area_um2,11454.7
pochard_cde_row,core_area_um2,29242.8
pochard_cde_row,die_area_um2,29617.2
pochard_cde_row,excepted_endpoints,812
pochard_cde_row,exceptions,7
pochard_cde_row,hold_slack_ns,0.008498
pochard_cde_row,max_delays_ns,0.741
pochard_cde_row,period_ns,0.741
pochard_cde_row,power_mw,137.871
pochard_cde_row,setup_slack_ns,0.056358
pochard_cde_row,synth_cells,59009
pochard_cde_row,timed_endpoints,53458
pochard_cde_row,wire_length_um,536094

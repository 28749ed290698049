name,figure,value
pochard_cde,bench_sweep_cycles,17762
pochard_cde,bench_sweep_end_ns,70659.2
pochard_cde,bench_sweep_start_ns,57498.3
pochard_cde,cell_area_um2,11607.3
pochard_cde,core_area_um2,29242.8
pochard_cde,die_area_um2,29617.2
pochard_cde,excepted_endpoints,812
pochard_cde,exceptions,7
pochard_cde,hold_slack_ns,0.01045
pochard_cde,max_delays_ns,0.741
pochard_cde,period_ns,0.741
pochard_cde,power_mw,161.214
pochard_cde,setup_slack_ns,0.048784
pochard_cde,synth_cells,59035
pochard_cde,timed_endpoints,53562
pochard_cde,wire_length_um,548756
pochard_cde_1500,bench_sweep_cycles,17762
pochard_cde_1500,bench_sweep_end_ns,69344.3
pochard_cde_1500,bench_sweep_start_ns,57497.7
pochard_cde_1500,cell_area_um2,11871.1
pochard_cde_1500,core_area_um2,29242.8
pochard_cde_1500,die_area_um2,29617.2
pochard_cde_1500,excepted_endpoints,812
pochard_cde_1500,exceptions,7
pochard_cde_1500,hold_slack_ns,0.010781
pochard_cde_1500,max_delays_ns,0.667
pochard_cde_1500,period_ns,0.667
pochard_cde_1500,power_mw,181.676
pochard_cde_1500,setup_slack_ns,0.033782
pochard_cde_1500,synth_cells,60489
pochard_cde_1500,timed_endpoints,53558
pochard_cde_1500,wire_length_um,559602
pochard_cde_1500_eco1,bench_sweep_cycles,17762
pochard_cde_1500_eco1,bench_sweep_end_ns,69344.3
pochard_cde_1500_eco1,bench_sweep_start_ns,57497.7
pochard_cde_1500_eco1,cell_area_um2,11871.1
pochard_cde_1500_eco1,core_area_um2,29242.8
pochard_cde_1500_eco1,die_area_um2,29617.2
pochard_cde_1500_eco1,excepted_endpoints,812
pochard_cde_1500_eco1,exceptions,7
pochard_cde_1500_eco1,hold_slack_ns,0.010781
pochard_cde_1500_eco1,max_delays_ns,0.667
pochard_cde_1500_eco1,period_ns,0.667
pochard_cde_1500_eco1,power_mw,181.683
pochard_cde_1500_eco1,setup_slack_ns,0.033726
pochard_cde_1500_eco1,synth_cells,60243
pochard_cde_1500_eco1,timed_endpoints,53560
pochard_cde_1500_eco1,wire_length_um,561140
pochard_cde_1500_eco2,bench_sweep_cycles,17762
pochard_cde_1500_eco2,bench_sweep_end_ns,69344.3
pochard_cde_1500_eco2,bench_sweep_start_ns,57497.7
pochard_cde_1500_eco2,cell_area_um2,11882.8
pochard_cde_1500_eco2,core_area_um2,29242.8
pochard_cde_1500_eco2,die_area_um2,29617.2
pochard_cde_1500_eco2,excepted_endpoints,812
pochard_cde_1500_eco2,exceptions,7
pochard_cde_1500_eco2,hold_slack_ns,0.010781
pochard_cde_1500_eco2,max_delays_ns,0.667
pochard_cde_1500_eco2,period_ns,0.667
pochard_cde_1500_eco2,power_mw,157.198
pochard_cde_1500_eco2,setup_slack_ns,0.035156
pochard_cde_1500_eco2,synth_cells,60420
pochard_cde_1500_eco2,timed_endpoints,53588
pochard_cde_1500_eco2,wire_length_um,561367
pochard_cde_eco1,bench_sweep_cycles,17762
pochard_cde_eco1,bench_sweep_end_ns,70659.2
pochard_cde_eco1,bench_sweep_start_ns,57498.3
pochard_cde_eco1,cell_area_um2,11607.3
pochard_cde_eco1,core_area_um2,29242.8
pochard_cde_eco1,die_area_um2,29617.2
pochard_cde_eco1,excepted_endpoints,812
pochard_cde_eco1,exceptions,7
pochard_cde_eco1,hold_slack_ns,0.010447
pochard_cde_eco1,max_delays_ns,0.741
pochard_cde_eco1,period_ns,0.741
pochard_cde_eco1,power_mw,161.221
pochard_cde_eco1,setup_slack_ns,0.048704
pochard_cde_eco1,synth_cells,59168
pochard_cde_eco1,timed_endpoints,53564
pochard_cde_eco1,wire_length_um,550345
pochard_cde_eco2,bench_sweep_cycles,17762
pochard_cde_eco2,bench_sweep_end_ns,70659.2
pochard_cde_eco2,bench_sweep_start_ns,57498.3
pochard_cde_eco2,cell_area_um2,11619.1
pochard_cde_eco2,core_area_um2,29242.8
pochard_cde_eco2,die_area_um2,29617.2
pochard_cde_eco2,excepted_endpoints,812
pochard_cde_eco2,exceptions,7
pochard_cde_eco2,hold_slack_ns,0.010447
pochard_cde_eco2,max_delays_ns,0.741
pochard_cde_eco2,period_ns,0.741
pochard_cde_eco2,power_mw,139.202
pochard_cde_eco2,setup_slack_ns,0.048704
pochard_cde_eco2,synth_cells,59279
pochard_cde_eco2,timed_endpoints,53592
pochard_cde_eco2,wire_length_um,550743
pochard_cde_row,bench_sweep_cycles,17762
pochard_cde_row,bench_sweep_end_ns,70659.2
pochard_cde_row,bench_sweep_start_ns,57498.3
pochard_cde_row,cell_area_um2,11500.7
pochard_cde_row,core_area_um2,29242.8
pochard_cde_row,die_area_um2,29617.2
pochard_cde_row,excepted_endpoints,812
pochard_cde_row,exceptions,7
pochard_cde_row,hold_slack_ns,0.006204
pochard_cde_row,max_delays_ns,0.741
pochard_cde_row,period_ns,0.741
pochard_cde_row,power_mw,138.297
pochard_cde_row,setup_slack_ns,0.043649
pochard_cde_row,synth_cells,59279
pochard_cde_row,timed_endpoints,53536
pochard_cde_row,wire_length_um,539284

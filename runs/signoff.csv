name,figure,value
merbabu_ske,bench_coef_latency_cycles,465
merbabu_ske,bench_cycles_per_burst,1024
merbabu_ske,cell_area_um2,12824.5
merbabu_ske,core_area_um2,47220.9
merbabu_ske,die_area_um2,49231.1
merbabu_ske,die_aspect_ratio,1.97333
merbabu_ske,excepted_endpoints,210
merbabu_ske,exceptions,15
merbabu_ske,hold_slack_ns,0.008653
merbabu_ske,max_delays_ns,0.8889
merbabu_ske,period_ns,0.8889
merbabu_ske,power_mw,46.3755
merbabu_ske,setup_slack_ns,0.039075
merbabu_ske,synth_cells,70136
merbabu_ske,timed_endpoints,72836
merbabu_ske,wire_length_um,685963
merbabu_ske-eco,bench_coef_latency_cycles,465
merbabu_ske-eco,bench_cycles_per_burst,1024
merbabu_ske-eco,cell_area_um2,12831.1
merbabu_ske-eco,core_area_um2,47220.9
merbabu_ske-eco,die_area_um2,49231.1
merbabu_ske-eco,die_aspect_ratio,1.97333
merbabu_ske-eco,excepted_endpoints,210
merbabu_ske-eco,exceptions,15
merbabu_ske-eco,hold_slack_ns,0.008653
merbabu_ske-eco,max_delays_ns,0.8889
merbabu_ske-eco,period_ns,0.8889
merbabu_ske-eco,power_mw,46.3759
merbabu_ske-eco,setup_slack_ns,0.039075
merbabu_ske-eco,synth_cells,70051
merbabu_ske-eco,timed_endpoints,72836
merbabu_ske-eco,wire_length_um,686372
merbabu_ske_1g25,bench_coef_latency_cycles,465
merbabu_ske_1g25,bench_cycles_per_burst,1024
merbabu_ske_1g25,cell_area_um2,12896.4
merbabu_ske_1g25,core_area_um2,47220.9
merbabu_ske_1g25,die_area_um2,49231.1
merbabu_ske_1g25,die_aspect_ratio,1.97333
merbabu_ske_1g25,excepted_endpoints,210
merbabu_ske_1g25,exceptions,15
merbabu_ske_1g25,hold_slack_ns,0.008906
merbabu_ske_1g25,max_delays_ns,0.8
merbabu_ske_1g25,period_ns,0.8
merbabu_ske_1g25,power_mw,50.0915
merbabu_ske_1g25,setup_slack_ns,0.029193
merbabu_ske_1g25,synth_cells,71720
merbabu_ske_1g25,timed_endpoints,72836
merbabu_ske_1g25,wire_length_um,698303
merbabu_ske_1g25_mend,bench_coef_latency_cycles,465
merbabu_ske_1g25_mend,bench_cycles_per_burst,1024
merbabu_ske_1g25_mend,cell_area_um2,13032.8
merbabu_ske_1g25_mend,core_area_um2,47220.9
merbabu_ske_1g25_mend,die_area_um2,49231.1
merbabu_ske_1g25_mend,die_aspect_ratio,1.97333
merbabu_ske_1g25_mend,excepted_endpoints,210
merbabu_ske_1g25_mend,exceptions,15
merbabu_ske_1g25_mend,hold_slack_ns,0.009046
merbabu_ske_1g25_mend,max_delays_ns,0.8
merbabu_ske_1g25_mend,period_ns,0.8
merbabu_ske_1g25_mend,power_mw,50.1036
merbabu_ske_1g25_mend,setup_slack_ns,0.02831
merbabu_ske_1g25_mend,synth_cells,71570
merbabu_ske_1g25_mend,timed_endpoints,72842
merbabu_ske_1g25_mend,wire_length_um,704178
merbabu_ske_1g25_metal,bench_coef_latency_cycles,465
merbabu_ske_1g25_metal,bench_cycles_per_burst,1024
merbabu_ske_1g25_metal,cell_area_um2,13032.8
merbabu_ske_1g25_metal,core_area_um2,47220.9
merbabu_ske_1g25_metal,die_area_um2,49231.1
merbabu_ske_1g25_metal,die_aspect_ratio,1.97333
merbabu_ske_1g25_metal,excepted_endpoints,210
merbabu_ske_1g25_metal,exceptions,15
merbabu_ske_1g25_metal,hold_slack_ns,0.009046
merbabu_ske_1g25_metal,max_delays_ns,0.8
merbabu_ske_1g25_metal,period_ns,0.8
merbabu_ske_1g25_metal,power_mw,50.1035
merbabu_ske_1g25_metal,setup_slack_ns,0.02831
merbabu_ske_1g25_metal,synth_cells,71157
merbabu_ske_1g25_metal,timed_endpoints,72842
merbabu_ske_1g25_metal,wire_length_um,704002
merbabu_ske_1g25_spare,bench_coef_latency_cycles,465
merbabu_ske_1g25_spare,bench_cycles_per_burst,1024
merbabu_ske_1g25_spare,cell_area_um2,13032.8
merbabu_ske_1g25_spare,core_area_um2,47220.9
merbabu_ske_1g25_spare,die_area_um2,49231.1
merbabu_ske_1g25_spare,die_aspect_ratio,1.97333
merbabu_ske_1g25_spare,excepted_endpoints,210
merbabu_ske_1g25_spare,exceptions,15
merbabu_ske_1g25_spare,hold_slack_ns,0.009046
merbabu_ske_1g25_spare,max_delays_ns,0.8
merbabu_ske_1g25_spare,period_ns,0.8
merbabu_ske_1g25_spare,power_mw,50.0964
merbabu_ske_1g25_spare,setup_slack_ns,0.028308
merbabu_ske_1g25_spare,synth_cells,71720
merbabu_ske_1g25_spare,timed_endpoints,72836
merbabu_ske_1g25_spare,wire_length_um,702106
merbabu_ske_mend,bench_coef_latency_cycles,465
merbabu_ske_mend,bench_cycles_per_burst,1024
merbabu_ske_mend,cell_area_um2,12905.8
merbabu_ske_mend,core_area_um2,47220.9
merbabu_ske_mend,die_area_um2,49231.1
merbabu_ske_mend,die_aspect_ratio,1.97333
merbabu_ske_mend,excepted_endpoints,210
merbabu_ske_mend,exceptions,15
merbabu_ske_mend,hold_slack_ns,0.006928
merbabu_ske_mend,max_delays_ns,0.8889
merbabu_ske_mend,period_ns,0.8889
merbabu_ske_mend,power_mw,46.202
merbabu_ske_mend,setup_slack_ns,0.021777
merbabu_ske_mend,synth_cells,69667
merbabu_ske_mend,timed_endpoints,72842
merbabu_ske_mend,wire_length_um,700108
merbabu_ske_metal,bench_coef_latency_cycles,465
merbabu_ske_metal,bench_cycles_per_burst,1024
merbabu_ske_metal,cell_area_um2,12905.8
merbabu_ske_metal,core_area_um2,47220.9
merbabu_ske_metal,die_area_um2,49231.1
merbabu_ske_metal,die_aspect_ratio,1.97333
merbabu_ske_metal,excepted_endpoints,210
merbabu_ske_metal,exceptions,15
merbabu_ske_metal,hold_slack_ns,0.006928
merbabu_ske_metal,max_delays_ns,0.8889
merbabu_ske_metal,period_ns,0.8889
merbabu_ske_metal,power_mw,46.2018
merbabu_ske_metal,setup_slack_ns,0.021777
merbabu_ske_metal,synth_cells,70334
merbabu_ske_metal,timed_endpoints,72842
merbabu_ske_metal,wire_length_um,699945
merbabu_ske_spare,bench_coef_latency_cycles,465
merbabu_ske_spare,bench_cycles_per_burst,1024
merbabu_ske_spare,cell_area_um2,12932
merbabu_ske_spare,core_area_um2,47220.9
merbabu_ske_spare,die_area_um2,49231.1
merbabu_ske_spare,die_aspect_ratio,1.97333
merbabu_ske_spare,excepted_endpoints,210
merbabu_ske_spare,exceptions,15
merbabu_ske_spare,hold_slack_ns,0.009005
merbabu_ske_spare,max_delays_ns,0.8889
merbabu_ske_spare,period_ns,0.8889
merbabu_ske_spare,power_mw,46.1887
merbabu_ske_spare,setup_slack_ns,0.021799
merbabu_ske_spare,synth_cells,70051
merbabu_ske_spare,timed_endpoints,72836
merbabu_ske_spare,wire_length_um,696661

name,figure,value
pershore_fpc,bench_chunk_stall_cycles,39
pershore_fpc,bench_values_per_kcycle,1998
pershore_fpc,cell_area_um2,14297.5
pershore_fpc,core_area_um2,26296.1
pershore_fpc,die_area_um2,27754.6
pershore_fpc,excepted_endpoints,476
pershore_fpc,exceptions,16
pershore_fpc,hold_slack_ns,0.006165
pershore_fpc,max_delays_ns,1.25
pershore_fpc,period_ns,1.25
pershore_fpc,power_mw,40.7498
pershore_fpc,setup_slack_ns,0.261997
pershore_fpc,synth_cells,77280
pershore_fpc,timed_endpoints,82674
pershore_fpc,wire_length_um,504466
pershore_fpc-outliers,bench_chunk_stall_cycles,39
pershore_fpc-outliers,bench_values_per_kcycle,1998
pershore_fpc-outliers,cell_area_um2,14355.2
pershore_fpc-outliers,core_area_um2,26296.1
pershore_fpc-outliers,die_area_um2,27754.6
pershore_fpc-outliers,excepted_endpoints,476
pershore_fpc-outliers,exceptions,16
pershore_fpc-outliers,hold_slack_ns,0.006183
pershore_fpc-outliers,max_delays_ns,1.25
pershore_fpc-outliers,period_ns,1.25
pershore_fpc-outliers,power_mw,40.7481
pershore_fpc-outliers,setup_slack_ns,0.088028
pershore_fpc-outliers,synth_cells,77624
pershore_fpc-outliers,timed_endpoints,82898
pershore_fpc-outliers,wire_length_um,524262
pershore_fpc_1g,bench_chunk_stall_cycles,39
pershore_fpc_1g,bench_values_per_kcycle,1998
pershore_fpc_1g,cell_area_um2,14229.7
pershore_fpc_1g,core_area_um2,26296.1
pershore_fpc_1g,die_area_um2,27754.6
pershore_fpc_1g,excepted_endpoints,476
pershore_fpc_1g,exceptions,16
pershore_fpc_1g,hold_slack_ns,0.007369
pershore_fpc_1g,max_delays_ns,1
pershore_fpc_1g,period_ns,1
pershore_fpc_1g,power_mw,50.4119
pershore_fpc_1g,setup_slack_ns,0.094731
pershore_fpc_1g,synth_cells,77294
pershore_fpc_1g,timed_endpoints,82898
pershore_fpc_1g,wire_length_um,516206
pershore_fpc_1g-drop-clear,bench_chunk_stall_cycles,39
pershore_fpc_1g-drop-clear,bench_values_per_kcycle,1998
pershore_fpc_1g-drop-clear,cell_area_um2,14527.8
pershore_fpc_1g-drop-clear,core_area_um2,26296.1
pershore_fpc_1g-drop-clear,die_area_um2,27754.6
pershore_fpc_1g-drop-clear,excepted_endpoints,480
pershore_fpc_1g-drop-clear,exceptions,16
pershore_fpc_1g-drop-clear,hold_slack_ns,0.007372
pershore_fpc_1g-drop-clear,max_delays_ns,1
pershore_fpc_1g-drop-clear,period_ns,1
pershore_fpc_1g-drop-clear,power_mw,50.9392
pershore_fpc_1g-drop-clear,setup_slack_ns,0.111328
pershore_fpc_1g-drop-clear,synth_cells,78026
pershore_fpc_1g-drop-clear,timed_endpoints,83284
pershore_fpc_1g-drop-clear,wire_length_um,520356
pershore_fpc_1g-r121,bench_chunk_stall_cycles,39
pershore_fpc_1g-r121,bench_neighbour_alone_cycles,8206
pershore_fpc_1g-r121,bench_neighbour_chunk_end_cycles,8206
pershore_fpc_1g-r121,bench_neighbour_extra_cycles,0
pershore_fpc_1g-r121,bench_neighbour_extra_limit,4
pershore_fpc_1g-r121,bench_neighbour_single_alone_cycles,8206
pershore_fpc_1g-r121,bench_neighbour_single_chunk_end_cycles,8206
pershore_fpc_1g-r121,bench_values_per_kcycle,1999
pershore_fpc_1g-r121,cell_area_um2,14825
pershore_fpc_1g-r121,core_area_um2,26296.1
pershore_fpc_1g-r121,die_area_um2,27754.6
pershore_fpc_1g-r121,excepted_endpoints,480
pershore_fpc_1g-r121,exceptions,16
pershore_fpc_1g-r121,hold_slack_ns,0.006929
pershore_fpc_1g-r121,max_delays_ns,1
pershore_fpc_1g-r121,period_ns,1
pershore_fpc_1g-r121,power_mw,48.1114
pershore_fpc_1g-r121,setup_slack_ns,0.092351
pershore_fpc_1g-r121,synth_cells,78920
pershore_fpc_1g-r121,timed_endpoints,82902
pershore_fpc_1g-r121,wire_length_um,575639
pershore_fpc_1g-spares,bench_chunk_stall_cycles,39
pershore_fpc_1g-spares,bench_values_per_kcycle,1998
pershore_fpc_1g-spares,cell_area_um2,14527.8
pershore_fpc_1g-spares,core_area_um2,26296.1
pershore_fpc_1g-spares,die_area_um2,27754.6
pershore_fpc_1g-spares,excepted_endpoints,476
pershore_fpc_1g-spares,exceptions,16
pershore_fpc_1g-spares,hold_slack_ns,0.007371
pershore_fpc_1g-spares,max_delays_ns,1
pershore_fpc_1g-spares,period_ns,1
pershore_fpc_1g-spares,power_mw,50.9388
pershore_fpc_1g-spares,setup_slack_ns,0.111328
pershore_fpc_1g-spares,synth_cells,77294
pershore_fpc_1g-spares,timed_endpoints,83282
pershore_fpc_1g-spares,wire_length_um,520272
pershore_fpc_lp,bench_chunk_stall_cycles,39
pershore_fpc_lp,bench_values_per_kcycle,1998
pershore_fpc_lp,cell_area_um2,13941
pershore_fpc_lp,core_area_um2,26296.1
pershore_fpc_lp,die_area_um2,27754.6
pershore_fpc_lp,excepted_endpoints,476
pershore_fpc_lp,exceptions,16
pershore_fpc_lp,hold_slack_ns,0.006154
pershore_fpc_lp,max_delays_ns,1.25
pershore_fpc_lp,period_ns,1.25
pershore_fpc_lp,power_mw,33.7679
pershore_fpc_lp,setup_slack_ns,0.038432
pershore_fpc_lp,synth_cells,76722
pershore_fpc_lp,timed_endpoints,83106
pershore_fpc_lp,wire_length_um,515156
pershore_fpc_lp2,bench_chunk_stall_cycles,39
pershore_fpc_lp2,bench_values_per_kcycle,1998
pershore_fpc_lp2,cell_area_um2,14084.9
pershore_fpc_lp2,core_area_um2,26296.1
pershore_fpc_lp2,die_area_um2,27754.6
pershore_fpc_lp2,excepted_endpoints,476
pershore_fpc_lp2,exceptions,16
pershore_fpc_lp2,hold_slack_ns,0.009197
pershore_fpc_lp2,max_delays_ns,1.25
pershore_fpc_lp2,period_ns,1.25
pershore_fpc_lp2,power_mw,33.3251
pershore_fpc_lp2,setup_slack_ns,0.054192
pershore_fpc_lp2,synth_cells,77187
pershore_fpc_lp2,timed_endpoints,83114
pershore_fpc_lp2,wire_length_um,507583
pershore_fpc_lp2-r111,bench_chunk_stall_cycles,39
pershore_fpc_lp2-r111,bench_neighbour_alone_cycles,8206
pershore_fpc_lp2-r111,bench_neighbour_chunk_end_cycles,8206
pershore_fpc_lp2-r111,bench_neighbour_extra_cycles,0
pershore_fpc_lp2-r111,bench_neighbour_extra_limit,4
pershore_fpc_lp2-r111,bench_neighbour_single_alone_cycles,8206
pershore_fpc_lp2-r111,bench_neighbour_single_chunk_end_cycles,8206
pershore_fpc_lp2-r111,bench_values_per_kcycle,1999
pershore_fpc_lp2-r111,cell_area_um2,14195.6
pershore_fpc_lp2-r111,core_area_um2,26296.1
pershore_fpc_lp2-r111,die_area_um2,27754.6
pershore_fpc_lp2-r111,excepted_endpoints,476
pershore_fpc_lp2-r111,exceptions,16
pershore_fpc_lp2-r111,hold_slack_ns,0.0077
pershore_fpc_lp2-r111,max_delays_ns,1.25
pershore_fpc_lp2-r111,period_ns,1.25
pershore_fpc_lp2-r111,power_mw,33.9267
pershore_fpc_lp2-r111,setup_slack_ns,0.076204
pershore_fpc_lp2-r111,synth_cells,78836
pershore_fpc_lp2-r111,timed_endpoints,82682
pershore_fpc_lp2-r111,wire_length_um,549143

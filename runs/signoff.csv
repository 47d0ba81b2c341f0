name,figure,value
occ,bench_boundary_stall_cycles,40
occ,bench_cycles_per_kpixel,4000
occ,bench_worst_boundary_stall_cycles,14380
occ,cell_area_um2,6708.88
occ,core_area_um2,40136.1
occ,die_area_um2,41006.2
occ,excepted_endpoints,2782
occ,exceptions,11
occ,hold_slack_ns,0.012102
occ,max_delays_ns,0.888
occ,period_ns,0.888
occ,power_mw,35.2892
occ,setup_slack_ns,0.01512
occ,synth_cells,34934
occ,timed_endpoints,43355
occ,wire_length_um,379057
occ4,bench_boundary_stall_cycles,44
occ4,bench_cycles_per_kpixel,4369
occ4,bench_worst_boundary_stall_cycles,14384
occ4,cell_area_um2,6814.91
occ4,core_area_um2,40136.1
occ4,die_area_um2,41006.2
occ4,excepted_endpoints,2782
occ4,exceptions,11
occ4,hold_slack_ns,0.012162
occ4,max_delays_ns,0.888
occ4,period_ns,0.888
occ4,power_mw,33.2676
occ4,setup_slack_ns,0.015372
occ4,synth_cells,34785
occ4,timed_endpoints,43349
occ4,wire_length_um,513541
occ4_eco,bench_boundary_stall_cycles,44
occ4_eco,bench_cycles_per_kpixel,4369
occ4_eco,bench_worst_boundary_stall_cycles,14384
occ4_eco,cell_area_um2,6814.91
occ4_eco,core_area_um2,40136.1
occ4_eco,die_area_um2,41006.2
occ4_eco,excepted_endpoints,2782
occ4_eco,exceptions,11
occ4_eco,hold_slack_ns,0.012162
occ4_eco,max_delays_ns,0.888
occ4_eco,period_ns,0.888
occ4_eco,power_mw,33.2722
occ4_eco,setup_slack_ns,0.015372
occ4_eco,synth_cells,34746
occ4_eco,timed_endpoints,43349
occ4_eco,wire_length_um,518167
occ_1200,bench_boundary_stall_cycles,40
occ_1200,bench_cycles_per_kpixel,4000
occ_1200,bench_worst_boundary_stall_cycles,14380
occ_1200,cell_area_um2,6778.59
occ_1200,core_area_um2,40136.1
occ_1200,die_area_um2,41006.2
occ_1200,excepted_endpoints,4172
occ_1200,exceptions,15
occ_1200,hold_slack_ns,0.012221
occ_1200,max_delays_ns,0.833
occ_1200,period_ns,0.833
occ_1200,power_mw,37.0846
occ_1200,setup_slack_ns,0.016024
occ_1200,synth_cells,34934
occ_1200,timed_endpoints,43355
occ_1200,wire_length_um,391089
occ_1200_main,bench_boundary_stall_cycles,40
occ_1200_main,bench_cycles_per_kpixel,4000
occ_1200_main,bench_worst_boundary_stall_cycles,14380
occ_1200_main,cell_area_um2,6815.93
occ_1200_main,core_area_um2,40136.1
occ_1200_main,die_area_um2,41006.2
occ_1200_main,excepted_endpoints,4172
occ_1200_main,exceptions,15
occ_1200_main,hold_slack_ns,0.012579
occ_1200_main,max_delays_ns,0.833
occ_1200_main,period_ns,0.833
occ_1200_main,power_mw,37.1682
occ_1200_main,setup_slack_ns,0.015245
occ_1200_main,synth_cells,36028
occ_1200_main,timed_endpoints,43355
occ_1200_main,wire_length_um,400027
occ_eco,bench_boundary_stall_cycles,40
occ_eco,bench_cycles_per_kpixel,4000
occ_eco,bench_worst_boundary_stall_cycles,14380
occ_eco,cell_area_um2,6708.88
occ_eco,core_area_um2,40136.1
occ_eco,die_area_um2,41006.2
occ_eco,excepted_endpoints,2782
occ_eco,exceptions,11
occ_eco,hold_slack_ns,0.012102
occ_eco,max_delays_ns,0.888
occ_eco,period_ns,0.888
occ_eco,power_mw,35.2922
occ_eco,setup_slack_ns,0.01512
occ_eco,synth_cells,35036
occ_eco,timed_endpoints,43355
occ_eco,wire_length_um,382196

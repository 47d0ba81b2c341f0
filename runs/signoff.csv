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

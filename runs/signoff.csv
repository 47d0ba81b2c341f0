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

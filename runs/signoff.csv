name,figure,value
occ,bench_boundary_stall_cycles,40
occ,bench_cycles_per_kpixel,4000
occ,bench_worst_boundary_stall_cycles,14380
occ,cell_area_um2,7131.6
occ,core_area_um2,40136.1
occ,die_area_um2,41006.2
occ,excepted_endpoints,2782
occ,exceptions,11
occ,hold_slack_ns,0.003099
occ,max_delays_ns,0.888
occ,period_ns,0.888
occ,power_mw,58.4569
occ,setup_slack_ns,0.015481
occ,synth_cells,34957
occ,timed_endpoints,43335
occ,wire_length_um,422693

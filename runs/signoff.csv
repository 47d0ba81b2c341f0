name,figure,value
occ,bench_boundary_stall_cycles,40
occ,bench_cycles_per_kpixel,4000
occ,bench_worst_boundary_stall_cycles,14380
occ,cell_area_um2,7138.76
occ,core_area_um2,40136.1
occ,die_area_um2,41006.2
occ,excepted_endpoints,2782
occ,exceptions,11
occ,hold_slack_ns,0.012079
occ,max_delays_ns,0.888
occ,period_ns,0.888
occ,power_mw,58.3957
occ,setup_slack_ns,0.015409
occ,synth_cells,34957
occ,timed_endpoints,43335
occ,wire_length_um,422745

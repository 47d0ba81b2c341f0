set start_db $::env(FLOW_DIR)/3_cts.odb
set fast_corner 1
source flow/setup.tcl
set block [ord::get_db_block]
set_routing_layers -signal $routing_layers -clock $clock_layers
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc constraints/occ_func.sdc

# GLOBAL ROUTE
# Setup in functional mode, hold with scan enable free, as after the tree.
set_global_routing_layer_adjustment $routing_layers $route_adjustment
global_route -congestion_report_file $build/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup {*}$setup_repair_options
unset_case_analysis [get_ports {scan_en test_mode}]
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
global_connect
global_route -start_incremental
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $build/route_drc.rpt -droute_end_iter 32
filler_placement $fill_cells
global_connect
check_placement

write_db $build/5_route.odb
write_def $build/routed.def
write_verilog $build/routed.v

# REPORTS
# Timing after routing is reported on sign-off's extraction, by the stages
# that follow.

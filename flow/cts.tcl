set start_db $::env(FLOW_DIR)/2_place.odb
set fast_corner 1
source flow/setup.tcl
set block [ord::get_db_block]
set_routing_layers -signal $routing_layers -clock $clock_layers
set_wire_rc -clock -layer M5

# ROOT
# The core tree starts from a buffer at the inner corner of the L, which is
# about as far from both arms.
set root [insert_buffer -buffer_cell $clock_root_buffer -net [get_nets core_clk] \
    -location [list [expr {$notch_x - $clock_root_offset}] [expr {$notch_y - $clock_root_offset}]] \
    -buffer_name core_clk_root -net_name core_clk_tree]
set_dont_touch $root

clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] -max_skew $clock_max_skew
report_cts

# SRAM CLOCKS
# The SRAM clock pins stay on the register tree as ordinary sinks, which
# gives them no tree of their own. Their latency is reported against the
# registers' range.
set sram_latency {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    lappend sram_latency [get_pins [$inst getName]/clk]
}

# TIMING AFTER THE TREE
# The constraints are read again with the tree built, so that the port
# budgets count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc constraints/occ_func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
check_placement

report_clock_skew
report_clock_latency -include_internal_latency -clock core_clk > $build/cts_latency.rpt
foreach pin $sram_latency { report_arrival -scene slow $pin }
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 > $build/cts_paths.rpt
report_checks -path_delay min -group_path_count 10 > $build/cts_hold.rpt

write_db $build/3_cts.odb
write_def $build/3_cts.def
write_verilog $build/cts.v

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

# SRAM CLOCKS
# A clock buffer from the tree's list drives each macro pin from its gate,
# since the gate alone gives the 25 fF pin far too slow an edge. The pins are
# scheduled ahead of the registers' mean, which the tree builder builds as
# skew from a latency set on each pin, and drops from the constraints.
source flow/sram_clock.tcl
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    set name [string map {. _} [$inst getName]]_clock
    insert_buffer -buffer_cell $sram_clock_buffer -net [get_nets -of_objects [get_pins [$inst getName]/clk]] \
        -location [list [um $x] [um $y]] -buffer_name $name -net_name $name
    lappend sram_clock_pins [$inst getName]/clk
}
set_clock_latency [expr {-$sram_clock_latency}] [get_pins $sram_clock_pins]

clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] {*}$tree_options
report_cts
unset_clock_latency [get_pins $sram_clock_pins]

source flow/scan_order.tcl

# TIMING AFTER THE TREE
# The constraints are read again with the tree built, so that the port
# budgets count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc constraints/occ_func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_sram_clocks {slow fast}
report_sram_inputs
check_sram_clocks slow slow
check_sram_clocks fast fast
repair_timing -setup

# Hold repair alone may use the kit's hold cells.
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
global_connect
check_placement

report_clock_skew
report_clock_latency -include_internal_latency -clock core_clk > $build/cts_latency.rpt
report_sram_clocks {slow fast}
report_sram_inputs
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 > $build/cts_paths.rpt
report_checks -path_delay min -group_path_count 10 > $build/cts_hold.rpt

write_db $build/3_cts.odb
write_def $build/3_cts.def
write_verilog $build/cts.v

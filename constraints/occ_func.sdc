# CLOCKS
# The core period is 888 ps (1.125 GHz) unless a block's own constraints
# set ::core_period before this file.
if {![info exists ::core_period]} { set ::core_period 888 }
create_clock -name core_clk -period $::core_period [get_ports core_clk]
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# CASE ANALYSIS
# Scan shift and test bypasses are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/occ_common.sdc
source /opt/signoff/sdc.tcl

# The common constraints bound the crossings to the 888 ps core period; a
# block with a shorter period bounds them to its own.
if {$::core_period != 888} {
    set_max_delay $::core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
    set_max_delay $::core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
}
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival hclk]

# DEPTH INPUT
set_input_delay {*}$core_outside -max 310 $depth_inputs
set_input_delay {*}$core_outside -min 0 $depth_inputs
set_output_delay {*}$core_outside -max 310 $depth_outputs
set_output_delay {*}$core_outside -min 0 $depth_outputs

# OVERLAY INPUT
set_input_delay {*}$core_outside -max 445 $overlay_inputs
set_input_delay {*}$core_outside -min 0 $overlay_inputs
set_output_delay {*}$core_outside -max 445 $overlay_outputs
set_output_delay {*}$core_outside -min 0 $overlay_outputs

# ALPHA OUTPUT
set_input_delay {*}$core_outside -max 310 $alpha_inputs
set_input_delay {*}$core_outside -min 0 $alpha_inputs
set_output_delay {*}$core_outside -max 310 $alpha_outputs
set_output_delay {*}$core_outside -min 0 $alpha_outputs

# AHB, INTERRUPT AND BUS RESET
set_input_delay {*}$fabric_outside -max 2000 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 2000 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# RESETS
set_input_delay {*}$core_outside -max 310 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]

# The core reset is asserted asynchronously and reaches only its reset
# synchronizer, so it is bounded like a crossing.
set_max_delay $::core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# SCAN PORTS
set_input_delay {*}$core_outside -max 310 [concat $core_scan_in $test_inputs]
set_input_delay {*}$core_outside -min 0 [concat $core_scan_in $test_inputs]
set_output_delay {*}$core_outside -max 310 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$fabric_outside -max 2000 $fabric_scan_in
set_input_delay {*}$fabric_outside -min 0 $fabric_scan_in
set_output_delay {*}$fabric_outside -max 2000 $fabric_scan_out
set_output_delay {*}$fabric_outside -min 0 $fabric_scan_out

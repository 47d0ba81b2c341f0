# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks {core_clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk hclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# CASE ANALYSIS
# The tester holds scan enable and test mode high for the whole shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Both resets are held inactive while the chains shift.
set_case_analysis 1 [get_ports {core_rst_n hresetn}]

source constraints/occ_common.sdc
source /opt/signoff/sdc.tcl

# The common constraints bound the crossings to the 888 ps core period; a
# block whose own constraints set a shorter period bounds them to it here
# too, so that no bound exceeds the core period in either mode.
if {[info exists ::core_period] && $::core_period != 888} {
    set_max_delay $::core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
    set_max_delay $::core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
}
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival hclk]

# CORE PORTS
set core_inputs [concat [get_ports core_rst_n] $depth_inputs $overlay_inputs $alpha_inputs $core_scan_in $test_inputs]
set core_outputs [concat $depth_outputs $overlay_outputs $alpha_outputs $core_scan_out]
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# FABRIC PORTS
set fabric_inputs [concat $ahb_inputs $fabric_scan_in]
set fabric_outputs [concat $ahb_outputs $fabric_scan_out]
set_input_delay {*}$fabric_outside -max 2000 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 2000 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

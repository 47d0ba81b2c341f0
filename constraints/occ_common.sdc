# PORT GROUPS
set depth_inputs   [get_ports {depth_valid depth_data[*] depth_sof depth_eol}]
set depth_outputs  [get_ports depth_ready]
set overlay_inputs [get_ports {overlay_valid overlay_data[*] overlay_sof}]
set overlay_outputs [get_ports overlay_ready]
set alpha_inputs   [get_ports alpha_ready]
set alpha_outputs  [get_ports {alpha_valid alpha_data[*] alpha_sof alpha_eol}]
set ahb_inputs     [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn}]
set ahb_outputs    [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq}]
set test_inputs    [get_ports {scan_en test_mode}]

# Chains 0 to 12 hold core registers and chains 13 to 15 fabric registers.
set core_scan_in   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]}]
set core_scan_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]}]
set fabric_scan_in  [get_ports {scan_in[13] scan_in[14] scan_in[15]}]
set fabric_scan_out [get_ports {scan_out[13] scan_out[14] scan_out[15]}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM Liberty is a typical view only, so its cells take a wider derate.
# The derate leaves the macros' 50 ps setup and hold checks as they are. The
# SRAM clock offset is sized with 5 ps more hold and 5 ps less setup instead.
set sram_cells [get_lib_cells */fakeram*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# CROSSINGS
# The clocks are asynchronous. Each crossing goes through a synchronizer or is
# qualified by one, so its data path is bounded to one core period and its hold
# check is not meaningful.
set_max_delay 888 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay 888 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

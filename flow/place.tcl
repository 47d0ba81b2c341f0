set start_db $::env(FLOW_DIR)/1_floorplan.odb
source flow/setup.tcl
set block [ord::get_db_block]
proc um {value} { return [expr {double($value) / [[ord::get_db_block] getDefUnits]}] }

set_routing_layers -signal $routing_layers -clock $clock_layers

# FIRST PLACEMENT
global_placement -density $place_density -timing_driven -skip_io
source flow/scan_stitch.tcl

# PLACEMENT WITH CHAINS
global_placement -density $place_density -timing_driven -incremental
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 40 -format end > $build/place_endpoints.rpt
report_checks -path_delay max -group_path_count 10 > $build/place_paths.rpt
report_design_area

write_db $build/2_place.odb
write_def $build/placed.def
write_verilog $build/placed.v

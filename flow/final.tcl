set start_db $::env(FLOW_DIR)/5_recover.odb
set fast_corner 1
source flow/setup.tcl
set block [ord::get_db_block]
file mkdir $build/final

# FINAL VIEWS
# The DEF is written before extraction, which drops the router's patches.
write_def $build/final/occ_final.def
write_verilog $build/final/occ_final.v
write_db $build/6_final.odb

# REPORTS
set ::clock_tree_built 1
read_sdc constraints/occ_func.sdc
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
report_worst_slack -max
report_tns
report_worst_slack -min
report_clock_skew
report_checks -path_delay max -group_path_count 10 > $build/final_paths.rpt
report_checks -path_delay min -group_path_count 10 > $build/final_hold.rpt
report_design_area

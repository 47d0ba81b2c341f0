set start_db $::env(FLOW_DIR)/5_hold.odb
source flow/setup.tcl
set block [ord::get_db_block]
file mkdir $build/final

# FINAL VIEWS
write_def $build/final/occ_final.def
write_verilog $build/final/occ_final.v
write_db $build/6_final.odb
report_design_area

# The router's own rule check of the spliced layout, every net regular.
source flow/config.tcl
set_thread_count $::env(THREADS)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach master $sram_masters { read_lef $platform/lef/$master.lef }
read_def $::env(ECO_DIR)/occ_eco.def
set_routing_layers -signal $routing_layers
detailed_route -check_only -output_drc $::env(ECO_DIR)/check_drc.rpt -verbose 0

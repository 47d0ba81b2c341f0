# Netlist of the metal-only change, from its spliced DEF.
source flow/config.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach master $sram_masters { read_lef $platform/lef/$master.lef }
read_def $::env(ECO_DIR)/occ_eco.def
write_verilog $::env(ECO_DIR)/occ_eco.v

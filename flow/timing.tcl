# Post-route timing of one corner in one mode, in a session of its own, on
# sign-off's extraction read ahead of the constraints.
source flow/config.tcl
set_thread_count $::env(THREADS)
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set out $::env(TIMING_OUT)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach master $sram_masters { read_lef $platform/lef/$master.lef }
foreach lib [expr {$corner eq "fast" ? $fast_libs : $corner_libs}] { read_liberty $lib }
foreach master $sram_masters { read_liberty $platform/lib/NLDM/$master.lib }
if {[string match *.def $::env(TIMING_DB)]} {
    read_def $::env(TIMING_DB)
} else {
    read_db $::env(TIMING_DB)
}
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc constraints/occ_$mode.sdc

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "TIMING %s %s: setup %.2f ps, hold %.2f ps" $mode $corner $setup $hold]
# PORT REGISTERS
# The search gives one path for each clock group, so the worst is their least.
proc worst_min {args} {
    set paths [find_timing_paths -path_delay min {*}$args]
    if {![llength $paths]} { return nan }
    return [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
}
set clock_inputs [get_ports {core_clk hclk}]
set data_inputs [lsearch -all -inline -not -exact [all_inputs] [lindex $clock_inputs 0]]
set data_inputs [lsearch -all -inline -not -exact $data_inputs [lindex $clock_inputs 1]]
puts [format "PORTS %s %s: input hold %.2f ps, output hold %.2f ps" $mode $corner \
    [worst_min -from $data_inputs] [worst_min -to [all_outputs]]]
report_checks -path_delay min -from $data_inputs -group_path_count 5 -format end > $out.input_hold.rpt
report_checks -path_delay min -to [all_outputs] -group_path_count 5 -format end > $out.output_hold.rpt

source flow/sram_clock.tcl
report_sram_clocks default
report_sram_inputs
check_sram_clocks default $corner

report_checks -path_delay max -group_path_count 20 -format end > $out.setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end > $out.hold_ends.rpt
report_checks -path_delay max -group_path_count 3 > $out.setup.rpt
report_checks -path_delay min -group_path_count 3 > $out.hold.rpt
report_clock_skew > $out.skew.rpt

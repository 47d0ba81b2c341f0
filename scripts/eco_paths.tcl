# Slack of the paths that release 1.3 added, at one corner in functional mode.
source flow/config.tcl
set corner $::env(PATHS_CORNER)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach master $sram_masters { read_lef $platform/lef/$master.lef }
foreach lib [expr {$corner eq "fast" ? $fast_libs : $corner_libs}] { read_liberty $lib }
foreach master $sram_masters { read_liberty $platform/lib/NLDM/$master.lib }
read_def $::env(ECO_DIR)/occ_eco.def
read_spef $::env(ECO_DIR)/occ_eco.spef
set ::clock_tree_built 1
read_sdc constraints/occ_func.sdc

proc worst {delay pins} {
    set paths [find_timing_paths -through $pins -path_delay $delay]
    if {![llength $paths]} { return nan }
    return [format %.1f [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]]
}

# INCREMENT REGISTERS
foreach counter $eco_counters {
    set d [get_pins "u_status.increment\\\[[expr {$counter * 5}]\\\]*/D"]
    set s [get_property [find_timing_paths -to $d -path_delay max] slack]
    set h [get_property [find_timing_paths -to $d -path_delay min] slack]
    puts [format "ECO PATH %s counter %d increment D: setup %.1f ps, hold %.1f ps" $corner $counter $s $h]
}

# TAPPED NETS
# The patch's loads on the counters' and increments' nets, through the gates
# whose inputs they drive.
set driven [get_pins -of [get_nets eco_*] -filter "direction==output"]
puts [format "ECO PATH %s through the patch's gates: setup %s ps, hold %s ps" $corner [worst max $driven] [worst min $driven]]
set taps {}
foreach inst [get_cells spare_*] {
    foreach pin [get_pins -of $inst -filter "direction==input"] {
        set net [get_nets -quiet -of $pin]
        if {$net eq "" || [string match eco_* [get_full_name $net]] || [string match spare_* [get_full_name $net]]} continue
        lappend taps [get_pins -of $net -filter "direction==output"]
    }
}
puts [format "ECO PATH %s through the tapped base nets: setup %s ps, hold %s ps" $corner [worst max [lsort -unique $taps]] [worst min [lsort -unique $taps]]]

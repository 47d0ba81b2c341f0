source flow/config.tcl
set_thread_count $::env(THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach master $sram_masters { read_lef $platform/lef/$master.lef }
# The slow corner sets up the design; the fast one, from the clock tree on,
# gives hold repair its own delays. The SRAMs have a typical view only.
# After routing, each corner is timed in a session of its own, as sign-off
# times it.
if {[info exists only_corner]} {
    foreach lib [expr {$only_corner eq "fast" ? $fast_libs : $corner_libs}] { read_liberty $lib }
    foreach master $sram_masters { read_liberty $platform/lib/NLDM/$master.lib }
} elseif {[info exists fast_corner]} {
    define_corners slow fast
    foreach lib $corner_libs { read_liberty -corner slow $lib }
    foreach lib $fast_libs { read_liberty -corner fast $lib }
    foreach master $sram_masters {
        read_liberty -corner slow $platform/lib/NLDM/$master.lib
        read_liberty -corner fast $platform/lib/NLDM/$master.lib
    }
} else {
    foreach lib $corner_libs { read_liberty $lib }
    foreach master $sram_masters { read_liberty $platform/lib/NLDM/$master.lib }
}

if {[info exists start_db]} {
    read_db $start_db
} else {
    read_verilog $netlist
    link_design $top
}
# Extracted parasitics go in ahead of the constraints, because the port delays
# follow the mean clock arrival that the routed tree gives.
if {[info exists spef]} { read_spef $spef }
read_sdc constraints/occ_func.sdc
proc um {value} { return [expr {double($value) / [[ord::get_db_block] getDefUnits]}] }
source $platform/setRC.tcl
set_dont_use $dont_use

# The layout times shift paths too, so that they get hold repair, while the
# sign-off modes hold scan enable and test mode by case analysis.
unset_case_analysis [get_ports {scan_en test_mode}]

# Settings of the place-and-route tool itself, kept with the tools.
if {[info exists ::env(LAYOUT_HOOK)] && $::env(LAYOUT_HOOK) ne ""} { source $::env(LAYOUT_HOOK) }

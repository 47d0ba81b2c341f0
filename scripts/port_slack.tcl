source flow/config.tcl

# SESSION
# One corner a session, on the final DEF and its SPEF: setup at the slow
# corner, hold at the fast one.
foreach name {PORT_INPUT PORT_SPEF PORT_CORNER} {
    if {![info exists ::env($name)]} { error "port_slack: set PORT_INPUT, PORT_SPEF and PORT_CORNER (slow or fast)" }
}
set corner $::env(PORT_CORNER)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach master $sram_masters { read_lef $platform/lef/$master.lef }
foreach lib [expr {$corner eq "fast" ? $fast_libs : $corner_libs}] { read_liberty $lib }
foreach master $sram_masters { read_liberty $platform/lib/NLDM/$master.lib }
read_def $::env(PORT_INPUT)
read_spef $::env(PORT_SPEF)
set ::clock_tree_built 1
read_sdc constraints/occ_func.sdc

# PORT GROUPS
set groups {
    depth   {depth_*}
    overlay {overlay_*}
    alpha   {alpha_*}
    AHB     {ahb_* hresetn irq}
    scan    {scan_in* scan_out*}
    reset   {core_rst_n}
}
proc worst {delay args} {
    set paths [find_timing_paths -path_delay $delay {*}$args]
    if {![llength $paths]} { return "" }
    return [format "%.1f ps" [get_property [lindex $paths 0] slack]]
}

# SLACK
set check [expr {$corner eq "fast" ? "hold" : "setup"}]
set delay [expr {$corner eq "fast" ? "min" : "max"}]
foreach {group patterns} $groups {
    set inputs [get_ports -quiet [lmap pattern $patterns { set pattern }] -filter "direction == input"]
    set outputs [get_ports -quiet [lmap pattern $patterns { set pattern }] -filter "direction == output"]
    foreach side {input output} ports [list $inputs $outputs] {
        if {![llength $ports]} continue
        set slack [worst $delay {*}[expr {$side eq "input" ? [list -from $ports] : [list -to $ports]}]]
        if {$slack eq ""} { set slack "no timed path" }
        puts [format "PORT SLACK %s %s %s %s: %s" $corner $check $group $side $slack]
    }
}

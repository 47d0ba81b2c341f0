set vt_slvt_limit 35.0
set vt_rvt_floor 30.0

# DESIGN
# A flow stage sources this script with its design loaded. Run alone, it reads
# the DEF, database or netlist that VT_INPUT names.
if {[ord::get_db_block] eq "NULL"} {
    if {![info exists ::env(VT_INPUT)] || ![info exists ::env(PLATFORM_DIR)]} {
        error "vt_counts: set VT_INPUT and PLATFORM_DIR, or load a design first"
    }
    set vt_input $::env(VT_INPUT)
    set vt_platform $::env(PLATFORM_DIR)
    read_lef $vt_platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} { read_lef $vt_platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    foreach lef [glob $vt_platform/lef/fakeram*.lef] { read_lef $lef }
    switch -glob -- $vt_input {
        *.def { read_def $vt_input }
        *.odb { read_db $vt_input }
        *.v {
            read_verilog $vt_input
            link_design [expr {[info exists ::env(VT_TOP)] ? $::env(VT_TOP) : "rhodolite_occ"}]
        }
        default { error "vt_counts: $vt_input is no .def, .odb or .v" }
    }
}

# COUNTS
# The mix counts every logic cell, clock buffers and tie cells included. Fill,
# decap and tap cells and the SRAM macros are listed apart, because they carry
# no logic and the macros have no flavour.
set vt_counts [dict create SLVT 0 LVT 0 RVT 0]
set vt_apart [dict create macro 0 fill 0 tap 0 other 0]
set vt_unknown {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
        dict incr vt_apart macro
    } elseif {$type eq "CORE_SPACER"} {
        dict incr vt_apart fill
    } elseif {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}} {
        dict incr vt_apart tap
    } elseif {$type in {CORE_ANTENNACELL COVER COVER_BUMP}} {
        dict incr vt_apart other
    } else {
        switch -glob -- [$master getName] {
            *_ASAP7_75t_SL { dict incr vt_counts SLVT }
            *_ASAP7_75t_L { dict incr vt_counts LVT }
            *_ASAP7_75t_R { dict incr vt_counts RVT }
            default { lappend vt_unknown [$inst getName]:[$master getName] }
        }
    }
}

# REPORT
set vt_total [tcl::mathop::+ {*}[dict values $vt_counts]]
puts [format "%-8s %8s %8s" flavour cells share]
dict for {flavour count} $vt_counts {
    puts [format "%-8s %8d %7.1f%%" $flavour $count [expr {$vt_total ? 100.0 * $count / $vt_total : 0.0}]]
}
puts [format "%-8s %8d" counted $vt_total]
puts [format "apart: %d SRAM macros, %d fill and decap, %d tap, %d other physical" \
    [dict get $vt_apart macro] [dict get $vt_apart fill] [dict get $vt_apart tap] [dict get $vt_apart other]]

# LIMITS
set vt_failures {}
if {[llength $vt_unknown]} {
    lappend vt_failures "[llength $vt_unknown] cells of no known flavour, e.g. [lrange $vt_unknown 0 4]"
}
if {$vt_total == 0} {
    lappend vt_failures "no cell counted"
} else {
    set vt_slvt_share [expr {100.0 * [dict get $vt_counts SLVT] / $vt_total}]
    set vt_rvt_share [expr {100.0 * [dict get $vt_counts RVT] / $vt_total}]
    if {$vt_slvt_share > $vt_slvt_limit} {
        lappend vt_failures [format "SLVT %.1f%% over %.0f%%" $vt_slvt_share $vt_slvt_limit]
    }
    if {$vt_rvt_share < $vt_rvt_floor} {
        lappend vt_failures [format "RVT %.1f%% under %.0f%%" $vt_rvt_share $vt_rvt_floor]
    }
}
if {[llength $vt_failures]} {
    puts "VT MIX FAIL: [join $vt_failures {; }]"
    if {[info exists vt_input]} { exit 1 }
    error "Vt mix missed"
}
puts "VT MIX PASS"

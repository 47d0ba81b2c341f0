# Recovery judges setup at the slow corner alone, on sign-off's extraction.
set start_db $::env(FLOW_DIR)/5_route.odb
set spef $::env(FLOW_DIR)/route/routed.spef
set only_corner slow
set ::clock_tree_built 1
source flow/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Setup in functional mode, as sign-off times it. Shift has 10 ns.
set_case_analysis 0 [get_ports {scan_en test_mode}]

proc vt_counts {} {
    set counts {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} { dict incr counts $vt }
    }
    return $counts
}

# CANDIDATES
# LVT and SLVT cells on data paths, with their worst setup slack now. The
# clock tree, fill, cells that repair marked dont_touch and the cells named
# in recovery_keep keep their threshold. A spare flop has no timed path, so
# it must be skipped by name.
proc kept {name} {
    foreach pattern $::recovery_keep {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

proc candidates {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set found {}
    foreach cell [get_cells *] {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
        if {[kept [$inst getName]]} continue
        set master [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem vt]} continue
        if {[$db findMaster ${stem}R] eq "NULL"} continue
        set worst 1e30
        set clock 0
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            set net [[$block findITerm [get_full_name $pin]] getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock 1 }
            set worst [expr {min($worst, [get_property $pin slack_max])}]
        }
        if {!$clock} { lappend found [list $worst $inst ${stem}R $master] }
    }
    return $found
}

# SWAPS BY SLACK
# Each step moves the cells above its slack to RVT. Where an end then falls
# under the margin, the step's cells on its paths go back; if that is not
# enough, the whole step goes back.
proc worst_setup {} { sta::time_sta_ui [sta::worst_slack_cmd max] }
puts [format "RECOVERY Vt before: %s, worst setup %.1f ps" [vt_counts] [worst_setup]]

# Recovery never gives up setup. Where the layout starts under the margin,
# the margin held is the slack that it starts from.
set margin [expr {min($recovery_margin, [worst_setup])}]
puts [format "RECOVERY holds %.1f ps of setup" $margin]
report_power
foreach step $recovery_steps {
    set moved {}
    foreach candidate [candidates] {
        lassign $candidate slack inst rvt original
        if {$slack <= $step} continue
        $inst swapMaster [$db findMaster $rvt]
        dict set moved $inst $original
    }
    for {set round 0} {$round < 20 && [worst_setup] < $margin} {incr round} {
        foreach path [find_timing_paths -path_delay max -group_path_count 2000 -slack_max $margin] {
            foreach point [$path points] {
                set inst [$block findInst [get_full_name [[$point pin] instance]]]
                if {$inst ne "NULL" && [dict exists $moved $inst]} {
                    $inst swapMaster [$db findMaster [dict get $moved $inst]]
                    dict unset moved $inst
                }
            }
        }
    }
    if {[worst_setup] < $margin} {
        dict for {inst original} $moved { $inst swapMaster [$db findMaster $original] }
        set moved {}
    }
    puts [format "RECOVERY above %3d ps: %5d cells to RVT, worst setup %.1f ps" $step [dict size $moved] [worst_setup]]
}

puts "RECOVERY Vt after: [vt_counts]"
report_power
report_worst_slack -max
report_tns

write_db $build/5_recover.odb
write_def $build/5_recover.def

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

# SETUP ECO
# Where routing left ends under the margin, the cells of their paths that
# have an SLVT twin in the same footprint take it, worst paths first, so no
# wire moves. Clock cells keep theirs. A block turns this on with
# setup_eco_swap; the hold ECO that follows sees the faster cells.
proc clock_cell {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
    }
    return [regexp {^ICG} [[$inst getMaster] getName]]
}
if {$setup_eco_swap && [worst_setup] < $recovery_margin} {
    set swapped 0
    for {set round 0} {$round < 20 && [worst_setup] < $recovery_margin} {incr round} {
        set count 0
        foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $recovery_margin] {
            foreach point [get_property $path points] {
                set cell [get_cells -quiet -of_objects [get_property $point pin]]
                if {![llength $cell]} continue
                set inst [$block findInst [get_full_name $cell]]
                if {$inst eq "NULL" || [$inst isDoNotTouch] || [clock_cell $inst]} continue
                if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem vt]} continue
                set fast [$db findMaster ${stem}SL]
                if {$fast eq "NULL"} continue
                $inst swapMaster $fast
                incr count
            }
        }
        incr swapped $count
        puts [format "SETUP ECO round %d: %d cells to SLVT, worst setup %.1f ps" $round $count [worst_setup]]
        if {!$count} break
    }
    puts [format "RECOVERY setup ECO: %d cells to SLVT, worst setup %.1f ps" $swapped [worst_setup]]
}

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

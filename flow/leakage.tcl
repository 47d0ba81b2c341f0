source flow/config.tcl
set_thread_count $::env(THREADS)

# LIBRARIES BY CORNER
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach master $sram_masters { read_lef $platform/lef/$master.lef }
define_corners slow fast
foreach corner {slow fast} process {SS FF} {
    foreach lib $corner_libs { read_liberty -corner $corner [string map [list _SS_ _${process}_] $lib] }
    foreach master $sram_masters { read_liberty -corner $corner $platform/lib/NLDM/$master.lib }
}

read_db $build/5_route.odb
set ::clock_tree_built 1
read_sdc constraints/occ_func.sdc

# Shift paths stay timed, as in the earlier stages, so that no swap breaks
# their hold.
unset_case_analysis [get_ports {scan_en test_mode}]
source $platform/setRC.tcl

# ROUTED PARASITICS
# A swap between flavours of one footprint keeps every wire, so the routed
# parasitics are extracted once and read for both corners.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/leakage.spef
foreach corner {slow fast} { read_spef -corner $corner $build/leakage.spef }

# MARGINS
# Setup and hold are held to these margins at each corner, hold to the one
# that the earlier stages repair to. A corner that starts below a margin is
# held to its own starting slack instead, so that recovery never makes timing
# worse.
set setup_margin 10.0
set swap_guard 15.0                  ;# least setup slack through a cell worth a try
set batch_size 256

# {corner {setup slack hold slack}}: the worst slack of each check at each corner.
proc corner_slacks {} {
    set found {}
    foreach corner {slow fast} {
        foreach side {max min} check {setup hold} {
            with_output_to_variable report [list report_checks -path_delay $side -corner $corner -format end -group_path_count 1]
            set slacks [lmap {match slack} [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $report] { set slack }]
            if {![llength $slacks]} { error "no $check path at $corner" }
            dict set found $corner $check [tcl::mathfunc::min {*}$slacks]
        }
    }
    return $found
}

proc show_slacks {slacks} {
    join [lmap {corner checks} $slacks { format "%s setup %.1f ps, hold %.1f ps" $corner {*}[dict values $checks] }] ", "
}

# Leakage of the standard cells alone, at the slow corner, in watts.
proc cell_leakage {} {
    with_output_to_variable text [list report_power -corner slow]
    set found {}
    foreach line [split $text \n] {
        if {[lindex $line 0] in {Total Macro}} { dict set found [lindex $line 0] [lindex $line 3] }
    }
    if {[dict size $found] != 2} { error "the power report has no total or macro line" }
    expr {[dict get $found Total] - [dict get $found Macro]}
}

set start_slacks [corner_slacks]
set floors {}
set below_margin 0
dict for {corner checks} $start_slacks {
    dict set floors $corner setup [expr {min($setup_margin, [dict get $checks setup])}]
    dict set floors $corner hold [expr {min($hold_margin, [dict get $checks hold])}]
    if {[dict get $checks setup] < $setup_margin || [dict get $checks hold] < $hold_margin} { set below_margin 1 }
}
set setup_floor [tcl::mathfunc::min [dict get $floors slow setup] [dict get $floors fast setup]]
set start_tns [sta::total_negative_slack -max]
set start_slew [sta::max_slew_violation_count]
set start_capacitance [sta::max_capacitance_violation_count]
set start_leakage [cell_leakage]

puts [format "LEAKAGE start: %s, setup TNS %.1f ps, cell leakage %.3g W at SS" [show_slacks $start_slacks] $start_tns $start_leakage]
if {$below_margin} {
    puts "LEAKAGE held to [show_slacks $floors], as the database starts below a margin"
}

# CANDIDATES
# Clock tree cells and clock gates keep their flavour, so that the tree's
# latency and skew stay as built. Every other cell of the flavour is a
# candidate when the worst setup slack through it leaves room.
proc candidates {from} {
    set found {}
    foreach cell [get_cells -filter "ref_name =~ *_ASAP7_75t_$from"] {
        set inst [sta::sta_to_db_inst $cell]
        if {[$inst isDoNotTouch] || [drives_clock $inst]} continue
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        if {![llength $outputs]} continue
        set slack 1e30
        foreach pin $outputs {
            set pin_slack [get_property $pin slack_max]
            if {[string is double -strict $pin_slack] && $pin_slack < $slack} { set slack $pin_slack }
        }
        if {$slack < $::setup_floor + $::swap_guard} continue
        lappend found [list $slack $inst]
    }
    return [lmap item [lsort -real -decreasing -index 0 $found] { lindex $item 1 }]
}

proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

proc timing_holds {} {
    if {[sta::total_negative_slack -max] < $::start_tns
        || [sta::max_slew_violation_count] > $::start_slew
        || [sta::max_capacitance_violation_count] > $::start_capacitance} {
        return 0
    }
    dict for {corner checks} [corner_slacks] {
        dict for {check slack} $checks {
            if {$slack < [dict get $::floors $corner $check]} { return 0 }
        }
    }
    return 1
}

# SWAPS
# A batch is swapped whole and timed. When it breaks a margin it is undone and
# tried again in halves, down to single cells.
proc swap {insts from to} {
    set db [ord::get_db]
    foreach inst $insts {
        set name [[$inst getMaster] getName]
        $inst swapMaster [$db findMaster [regsub "_$from\$" $name "_$to"]]
    }
}

proc try_batch {insts from to} {
    swap $insts $from $to
    if {[timing_holds]} { return [llength $insts] }
    swap $insts $to $from
    if {[llength $insts] == 1} { return 0 }
    set half [expr {[llength $insts] / 2}]
    set kept [try_batch [lrange $insts 0 [expr {$half - 1}]] $from $to]
    incr kept [try_batch [lrange $insts $half end] $from $to]
    return $kept
}

set db [ord::get_db]
foreach {from to} {SL L L R} {
    set insts {}
    foreach inst [candidates $from] {
        set master [$inst getMaster]
        set twin [$db findMaster [regsub "_$from\$" [$master getName] "_$to"]]
        if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} continue
        lappend insts $inst
    }
    set kept 0
    for {set first 0} {$first < [llength $insts]} {incr first $batch_size} {
        incr kept [try_batch [lrange $insts $first [expr {$first + $batch_size - 1}]] $from $to]
    }
    puts [format "LEAKAGE %s to %s: %d of %d candidates swapped, %s" $from $to $kept [llength $insts] [show_slacks [corner_slacks]]]
}

# REPORTS
set end_leakage [cell_leakage]
puts [format "LEAKAGE end: %s, setup TNS %.1f ps, cell leakage %.3g W at SS (%.0f%% of the start)" \
    [show_slacks [corner_slacks]] [sta::total_negative_slack -max] $end_leakage [expr {100.0 * $end_leakage / $start_leakage}]]
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 5 > $build/leakage_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 5 > $build/leakage_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -violators > $build/leakage_electrical.rpt

write_db $build/6_leakage.odb
write_def $build/leakage.def
write_verilog $build/leakage.v

source scripts/vt_counts.tcl

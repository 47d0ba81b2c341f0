source flow/config.tcl

# SESSION
# One corner and one mode a session, read in the order that port_slack.tcl
# uses, so that the figures match the hand-off's port slacks.
foreach name {PORT_TRACE_DEF PORT_TRACE_SPEF PORT_TRACE_CORNER PORT_TRACE_MODE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "port_trace: set PORT_TRACE_DEF, PORT_TRACE_SPEF, PORT_TRACE_CORNER (slow or fast) and PORT_TRACE_MODE (func or shift)"
    }
}
set corner $::env(PORT_TRACE_CORNER)
set mode $::env(PORT_TRACE_MODE)
if {$corner ni {slow fast}} { error "port_trace: PORT_TRACE_CORNER is $corner, not slow or fast" }
if {$mode ni {func shift}} { error "port_trace: PORT_TRACE_MODE is $mode, not func or shift" }
foreach name {PORT_TRACE_DEF PORT_TRACE_SPEF} {
    if {![file readable $::env($name)]} { error "port_trace: $name $::env($name) can't be read" }
}
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach master $sram_masters { read_lef $platform/lef/$master.lef }
foreach lib [expr {$corner eq "fast" ? $fast_libs : $corner_libs}] { read_liberty $lib }
foreach master $sram_masters { read_liberty $platform/lib/NLDM/$master.lib }
read_def $::env(PORT_TRACE_DEF)
read_spef $::env(PORT_TRACE_SPEF)
set ::clock_tree_built 1
read_sdc constraints/occ_$mode.sdc

# Records start with TRACE, so that they stand apart from the tool's own
# messages in the same output.
proc emit {args} { puts [join [linsert $args 0 TRACE] \t] }
proc ps {value} { format %.4f $value }

# Report text into a string. OpenROAD's with_output_to_variable hides an
# error inside the command, so it is not used here.
proc capture {command} {
    sta::redirect_string_begin
    set failed [catch { uplevel 1 $command } message]
    set text [sta::redirect_string_end]
    if {$failed} { error $message }
    return $text
}

emit run $corner $mode [file normalize $::env(PORT_TRACE_DEF)] [file normalize $::env(PORT_TRACE_SPEF)]

# REFERENCE PINS
# The register that the SDC's port delays count from, as the helper chooses
# it in this session, with its early and late rise arrival. The helper ranks
# registers by the middle of the two, while port paths take one end, so the
# five registers nearest the mean are listed with both ends too.
proc rise_arrival {clock pin} {
    set text [capture { report_arrival -digits 4 $pin }]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "port_trace: no rise arrival of $clock at [get_full_name $pin] in:\n$text"
    }
    return [list $early $late]
}

foreach clock {core_clk hclk} {
    set mean [mean_clock_arrival $clock]
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} { error "port_trace: $clock has no reference pin, so the tree is not seen as built" }
    set reference [lindex $words $at+1]
    if {[array exists ::clock_arrival::chosen] && ![info exists ::clock_arrival::chosen($clock,[get_full_name $reference])]} {
        error "port_trace: $clock's reference pin [get_full_name $reference] is not the one that the constraints chose"
    }
    lassign [rise_arrival $clock $reference] early late
    emit clock $clock [ps $mean] [get_full_name $reference] [ps $early] [ps $late] [ps [expr {($early + $late) / 2.0}]]

    lassign [::clock_arrival::measure $clock] name pins means
    set ranked {}
    dict for {pin corners} $pins {
        set middle [sta::time_sta_ui [lindex $corners 1]]
        lappend ranked [list [expr {abs($middle - $mean)}] [get_full_name $pin] $middle $pin]
    }
    set rank 0
    foreach entry [lrange [lsort -real -index 0 [lsort -index 1 $ranked]] 0 4] {
        lassign $entry offset name middle pin
        lassign [rise_arrival $clock $pin] early late
        emit candidate $clock [incr rank] $name [ps $middle] [ps [expr {$middle - $mean}]] [ps $early] [ps $late]
    }
    emit sinks $clock [llength $ranked]
}

# PORT GROUPS
# The groups are the port lists that the common constraints define.
set common [open constraints/occ_common.sdc]
set groups [regexp -all -inline -line {^set\s+(\w+)\s+\[get_ports} [read $common]]
close $common
set grouped {}
foreach {line group} $groups {
    if {![info exists ::$group]} { error "port_trace: the constraints left no list $group" }
    foreach port [set ::$group] {
        set name [get_full_name $port]
        if {[dict exists $grouped $name]} continue
        dict set grouped $name $group
        emit group $group $name
    }
}

# REPORT PARSING
# A wide number can push the report's columns apart, so a line is read by
# how many numbers lead it. A pin line with any other count stops the run.
proc fields {line} {
    set numbers {}
    set words [regexp -all -inline {\S+} $line]
    while {[llength $words] && [string is double -strict [lindex $words 0]]} {
        lappend numbers [lindex $words 0]
        set words [lrange $words 1 end]
    }
    set description [join $words " "]
    switch [llength $numbers] {
        0 { return [list "" "" "" "" "" $description] }
        1 { return [list "" "" "" "" [lindex $numbers 0] $description] }
        2 { return [list "" "" "" {*}$numbers $description] }
        3 { return [list "" "" {*}$numbers $description] }
        5 { return [list {*}$numbers $description] }
    }
    error "port_trace: can't read the columns of '$line'"
}

proc split_paths {text} {
    set reports {}
    set current ""
    foreach line [split $text \n] {
        if {[string match Startpoint:* $line] && $current ne ""} { lappend reports $current; set current "" }
        if {$current ne "" || [string match Startpoint:* $line]} { append current $line \n }
    }
    if {$current ne ""} { lappend reports $current }
    return $reports
}

proc trace_report {id text} {
    set header 0
    set section launch_clock
    set start ""
    set stage ""
    set net ""
    set slack ""
    foreach line [split $text \n] {
        if {[regexp {^Startpoint: (\S+)} $line -> start]} continue
        if {[string match Fanout* $line]} { set header 1; continue }
        if {!$header || [string match ---* $line] || [string trim $line] eq ""} continue
        lassign [fields $line] fanout cap slew delay time description
        if {[regexp {^(\S+) \(net\)$} $description -> net]} {
            if {$stage ne "" && [lindex $stage 4] eq ""} { lset stage 4 $net }
            continue
        }
        if {$stage ne ""} { emit {*}$stage; set stage "" }
        if {[regexp {^slack \((MET|VIOLATED)\)$} $description]} { set slack $time; break }
        if {$section eq "done"} continue
        if {[regexp {^([\^v]) (\S+) \((\S+)\)$} $description -> edge pin cell]} {
            if {$time eq "" || $delay eq ""} { error "port_trace: pin line without delay and time: '$line'" }
            set stage [list stage $id $section $pin [expr {$cap eq "" ? $net : ""}] $cell $edge $fanout $cap $slew $delay $time]
            if {$section eq "launch_clock" && [string equal -length [string length $start/] $start/ $pin]} { set section data }
            continue
        }
        regexp {^[\^v] (.+)$} $description -> description
        if {$description eq "data arrival time"} { set section capture_clock; set net ""; continue }
        if {$description eq "data required time"} { set section done; continue }
        if {$description eq "input external delay"} { set section data }
        emit item $id $section $description $delay $time
    }
    if {$stage ne ""} { emit {*}$stage }
    if {$slack eq ""} { error "port_trace: path $id has no slack line" }
    return $slack
}

# PORT PATHS
# Setup and hold at both corners, a few paths a port with distinct far ends,
# each reported stage by stage from both clock paths.
set paths_per_port [expr {[info exists ::env(PORT_TRACE_PATHS)] ? $::env(PORT_TRACE_PATHS) : 3}]
set id 0
foreach port [lsort -dictionary [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]] {
    if {$port in {core_clk hclk}} continue
    set direction [get_property [get_ports $port] direction]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set group [expr {[dict exists $grouped $port] ? [dict get $grouped $port] : "ungrouped"}]
    foreach check {setup hold} delay {max min} {
        set text [capture {
            report_checks -path_delay $delay $side [get_ports $port] -group_path_count $paths_per_port \
                -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap input_pin net fanout} \
                -digits 4 -no_line_splits
        }]
        set reports [split_paths $text]
        if {![llength $reports]} {
            if {![string match "*No paths found*" $text]} { error "port_trace: can't read the report of $port:\n$text" }
            emit nopath $port $direction $check $group
            continue
        }
        foreach report $reports {
            incr id
            if {![regexp -line {^Startpoint: (\S+)} $report -> start] || ![regexp -line {^Endpoint: (\S+)} $report -> end]
                || ![regexp -line {^\s*(-?[0-9.]+)\s+slack \(} $report -> slack]} {
                error "port_trace: can't read the path of $port:\n$report"
            }
            emit path $id $check $port $direction $group $start $end $slack
            if {[trace_report $id $report] != $slack} { error "port_trace: path $id of $port read two slacks" }
        }
    }
}
emit end $id

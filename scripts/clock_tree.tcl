# Counts a routed layout's clock trees by part, with sign-off's power of each.
# Usage: PLATFORM_DIR=... CLOCK_DEF=final.def [CLOCK_SPEF=final.spef]
#        [CLOCK_POWER=instances.tsv] openroad -no_init -no_splash -exit scripts/clock_tree.tcl
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach lef [glob $platform/lef/fakeram*.lef] { read_lef $lef }

# Pin capacitances are TT's, the corner of sign-off's power.
set with_spef [info exists ::env(CLOCK_SPEF)]
if {$with_spef} {
    foreach vt {RVT LVT SLVT} {
        foreach group {AO_%s_TT_nldm_211120.lib.gz INVBUF_%s_TT_nldm_220122.lib.gz OA_%s_TT_nldm_211120.lib.gz SIMPLE_%s_TT_nldm_211120.lib.gz SEQ_%s_TT_nldm_220123.lib} {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
        }
    }
    foreach lib [glob $platform/lib/NLDM/fakeram*.lib] { read_liberty $lib }
}
read_def $::env(CLOCK_DEF)
if {$with_spef} { read_spef $::env(CLOCK_SPEF) }
set block [ord::get_db_block]

# WIRE AND CAPACITANCE
# Routed length is taken along each segment's centre line, so the wire
# extension at both ends drops out.
proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0.0 }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    set length 0
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} continue
            set dx [$shape getDX]
            set dy [$shape getDY]
            incr length [expr {max($dx, $dy) - min($dx, $dy)}]
        }
    }
    return [expr {double($length) / [[ord::get_db_block] getDefUnits]}]
}

proc net_caps {net} {
    if {!$::with_spef} { return {0.0 0.0} }
    set name [string map {[ \\[ ] \\]} [$net getName]]
    set sta_net [get_nets -quiet $name]
    if {$sta_net eq ""} { error "clock_tree: no timing net for [$net getName]" }
    set scene [sta::cmd_scene]
    return [list [expr {[$sta_net wire_capacitance $scene max] * 1e15}] [expr {[$sta_net pin_capacitance $scene max] * 1e15}]]
}

# TRAVERSAL
# The trunk runs from the clock port to the clock gates and the ungated
# registers. A buffer or inverter continues its part, a clock gate opens a
# subtree, and every other pin is a sink. A gate whose subtree reaches a
# macro is an SRAM gate.
proc output_net {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { return [$term getNet] }
    }
    return NULL
}

proc is_buffer {master} { return [expr {[string match {BUF*} $master] || [string match {INV*} $master]}] }

proc reaches_macro {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} { return 1 }
        if {[is_buffer [[$inst getMaster] getName]] && [output_net $inst] ne "NULL" && [reaches_macro [output_net $inst]]} { return 1 }
    }
    return 0
}

# A leaf is a net that drives a gate or a register, and its span is the
# half perimeter of the box around those cells.
proc note_leaf {clock part cells} {
    global census
    if {![llength $cells]} return
    set xs {}
    set ys {}
    foreach inst $cells {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / [[ord::get_db_block] getDefUnits]}]
    dict incr census $clock,$part,leaves
    dict incr census $clock,$part,leaf_sinks [llength $cells]
    dict set census $clock,$part,span [expr {([dict exists $census $clock,$part,span] ? [dict get $census $clock,$part,span] : 0.0) + $span}]
}

proc walk {net clock part gate} {
    global census members
    dict lappend census $clock,$part,nets $net
    set cells {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set output [output_net $inst]
        if {![is_buffer $master]} { lappend cells $inst }
        if {[is_buffer $master]} {
            dict lappend census $clock,$part,buffers $master
            lappend members [list [$inst getName] $clock $part]
            if {$gate ne ""} { dict incr census $gate,buffers }
            walk $output $clock $part $gate
        } elseif {[string match {ICG*} $master]} {
            set kind [expr {[reaches_macro $output] ? "sram" : "gated"}]
            dict lappend census $clock,$part,gates $master
            dict lappend census $clock,gates,$kind [$inst getName]
            lappend members [list [$inst getName] $clock ${kind}_gates]
            walk $output $clock $kind [$inst getName]
        } else {
            dict incr census $clock,$part,sinks
            if {[[$inst getMaster] isBlock]} { dict incr census $clock,$part,macros }
            if {[string match spare_* [$inst getName]]} { dict incr census $clock,$part,spares }
            if {$gate ne ""} { dict incr census $gate,sinks }
        }
    }
    note_leaf $clock $part $cells
}

set census [dict create]
set members {}
set clocks {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$bterm getIoType] ne "INPUT"} continue
    lappend clocks [$bterm getName]
    walk $net [$bterm getName] trunk ""
}
if {![llength $clocks]} { error "clock_tree: no clock input in $::env(CLOCK_DEF)" }

# REPORT
# Buffers by kind and flavour, then each part's nets, wire and sinks.
proc flavour {master} { return [lindex [split $master _] end] }
proc kind {master} { return [lindex [split $master _] 0] }

foreach clock [lsort $clocks] {
    foreach part {trunk gated sram} {
        if {![dict exists $census $clock,$part,nets]} continue
        set buffers [expr {[dict exists $census $clock,$part,buffers] ? [dict get $census $clock,$part,buffers] : {}}]
        set tally [dict create]
        foreach master $buffers { dict incr tally "[kind $master] [flavour $master]" }
        set kinds [join [lmap {name count} [lsort -stride 2 -index 0 $tally] { format "%s %d" $name $count }] ", "]
        set length 0.0
        set wire_cap 0.0
        set pin_cap 0.0
        foreach net [dict get $census $clock,$part,nets] {
            set length [expr {$length + [wire_length $net]}]
            lassign [net_caps $net] wire pin
            set wire_cap [expr {$wire_cap + $wire}]
            set pin_cap [expr {$pin_cap + $pin}]
        }
        foreach item {sinks macros spares} {
            set $item [expr {[dict exists $census $clock,$part,$item] ? [dict get $census $clock,$part,$item] : 0}]
        }
        set gates [expr {[dict exists $census $clock,$part,gates] ? [llength [dict get $census $clock,$part,gates]] : 0}]
        puts [format "CLOCK %-8s %-5s buffers %4d (%s)" $clock $part [llength $buffers] $kinds]
        puts [format "CLOCK %-8s %-5s nets %4d, wire %8.1f um, wire cap %7.1f fF, pin cap %7.1f fF, gates driven %3d, sinks %5d (macros %d, spare flops %d)" \
            $clock $part [llength [dict get $census $clock,$part,nets]] $length $wire_cap $pin_cap $gates $sinks $macros $spares]
        if {[dict exists $census $clock,$part,leaves]} {
            set leaves [dict get $census $clock,$part,leaves]
            puts [format "CLOCK %-8s %-5s leaves %4d, %.1f gates and registers each, %.1f um across" $clock $part $leaves \
                [expr {double([dict get $census $clock,$part,leaf_sinks]) / $leaves}] [expr {[dict get $census $clock,$part,span] / $leaves}]]
        }
    }
}

# Sinks and buffers behind each register gate.
foreach clock [lsort $clocks] {
    if {![dict exists $census $clock,gates,gated]} continue
    set sink_counts {}
    set buffer_total 0
    foreach gate [dict get $census $clock,gates,gated] {
        lappend sink_counts [expr {[dict exists $census $gate,sinks] ? [dict get $census $gate,sinks] : 0}]
        incr buffer_total [expr {[dict exists $census $gate,buffers] ? [dict get $census $gate,buffers] : 0}]
    }
    set sink_counts [lsort -integer $sink_counts]
    set total [tcl::mathop::+ {*}$sink_counts]
    puts [format "GATES %-8s %d register gates, %d sinks behind them (least %d, median %d, most %d), %d buffers" \
        $clock [llength $sink_counts] $total [lindex $sink_counts 0] [lindex $sink_counts [expr {[llength $sink_counts] / 2}]] [lindex $sink_counts end] $buffer_total]
}

# POWER BY PART
# Sign-off's per-instance table, summed over the members of each part.
if {[info exists ::env(CLOCK_POWER)]} {
    set table [open $::env(CLOCK_POWER)]
    set power [dict create]
    gets $table
    while {[gets $table line] >= 0} {
        lassign [split $line \t] name cell internal switching leakage total
        dict set power $name [list $internal $switching $leakage $total]
    }
    close $table
    set sums [dict create]
    set everything 0.0
    foreach member $members {
        lassign $member name clock part
        set key [string map {\\ {}} $name]
        if {![dict exists $power $key]} { error "clock_tree: $name is not in $::env(CLOCK_POWER)" }
        foreach figure {internal switching leakage total} value [dict get $power $key] {
            dict set sums $clock,$part,$figure [expr {([dict exists $sums $clock,$part,$figure] ? [dict get $sums $clock,$part,$figure] : 0.0) + $value}]
        }
        dict incr sums $clock,$part,count
        set everything [expr {$everything + [lindex [dict get $power $key] 3]}]
    }
    foreach key [lsort [dict keys $sums *,count]] {
        set prefix [string range $key 0 end-6]
        lassign [split $prefix ,] clock part
        puts [format "POWER %-8s %-11s %4d cells, internal %.3f mW, switching %.3f mW, leakage %.4f mW, total %.3f mW" $clock $part [dict get $sums $key] \
            [expr {[dict get $sums $prefix,internal] * 1e3}] [expr {[dict get $sums $prefix,switching] * 1e3}] \
            [expr {[dict get $sums $prefix,leakage] * 1e3}] [expr {[dict get $sums $prefix,total] * 1e3}]]
    }
    puts [format "POWER all clock tree cells and gates %d, total %.3f mW" [llength $members] [expr {$everything * 1e3}]]
}

# SCAN CHAINS
# Chains are stitched by location after the first global placement. Each
# domain's scan flops are ordered in a serpentine over vertical bands and cut
# into balanced chains, so that no chain crosses a clock domain.
proc clock_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set next ""
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} { set next [$input getNet]; break }
        }
        if {$next eq ""} { return "" }
        set net $next
    }
    return ""
}

set domains [dict create core_clk {} hclk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $root]} { error "scan flop [$inst getName] is clocked from '$root'" }
    dict lappend domains $root $inst
}

set band_width 20.0
proc serpentine {flops} {
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set band [expr {int([um $x] / $::band_width)}]
        set along [expr {$band % 2 ? -$y : $y}]
        lappend keyed [list $band $along $flop]
    }
    return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }]
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# A scan output is tied low in the RTL. Its tie cell is cut off and a buffer
# from the last flop drives the port.
proc drive_output {name from_net} {
    set block [ord::get_db_block]
    set net [port_net $name]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie [$iterm getInst]
            $iterm disconnect
            set used 0
            foreach other [$tie getITerms] { if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} { incr used } }
            if {!$used} { odb::dbInst_destroy $tie }
        }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_[string map {[ _ ] {}} $name]]
    [$buffer findITerm A] connect $from_net
    [$buffer findITerm Y] connect $net
}

set chain_report {}
foreach {root chains} [list core_clk $core_chains hclk $fabric_chains] {
    set flops [serpentine [dict get $domains $root]]
    set count [llength $flops]
    set chain_count [llength $chains]
    set first 0
    set position 0
    foreach chain $chains {
        incr position
        set last [expr {$position * $count / $chain_count}]
        set members [lrange $flops $first [expr {$last - 1}]]
        set net [port_net "scan_in\[$chain\]"]
        foreach flop $members {
            [$flop findITerm SI] connect $net
            set net [[$flop findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [$flop getName]_scan]
                [$flop findITerm QN] connect $net
            }
        }
        drive_output "scan_out\[$chain\]" $net
        lappend chain_report [list $chain $root [llength $members]]
        set first $last
    }
}
global_connect
foreach entry $chain_report {
    puts [format "SCAN chain %2d %-8s %5d flops" {*}$entry]
}

# SCAN ORDER AFTER THE TREE
# The chains are stitched again once the clock tree stands, so that the two
# flops of a hop share a clock leaf wherever the chain allows. Such a hop
# has the same clock edge at both ends and needs no hold buffer. Leaves are
# taken in the tree's own order, so that a hop between leaves mostly joins
# two leaves of one parent. The chain count, their balance and the domains
# stay as the first stitch made them.
set scan_block [ord::get_db_block]

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    return $loads
}

proc scan_flop {inst} { return [string match SDFH* [[$inst getMaster] getName]] }

# Leaves of one clock, in the order of a walk down its tree. A flop's leaf
# is the net on its clock pin.
proc scan_leaves {net} {
    set flops {}
    set below {}
    foreach iterm [scan_loads $net] {
        set inst [$iterm getInst]
        if {[scan_flop $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend flops $inst
        } elseif {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lassign [$inst getLocation] x y
                    lappend below [list [expr {$x + $y}] [$output getNet]]
                }
            }
        }
    }
    set leaves {}
    if {[llength $flops]} { lappend leaves $flops }
    foreach child [lsort -integer -index 0 $below] {
        lappend leaves {*}[scan_leaves [lindex $child 1]]
    }
    return $leaves
}

proc scan_distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Within a leaf, the nearest flop comes next, from the one nearest to where
# the chain stands.
proc scan_order_leaf {flops last} {
    set ordered {}
    while {[llength $flops]} {
        set best 0
        if {$last ne ""} {
            set best_distance 1e30
            for {set index 0} {$index < [llength $flops]} {incr index} {
                set distance [scan_distance $last [lindex $flops $index]]
                if {$distance < $best_distance} { set best $index; set best_distance $distance }
            }
        }
        set last [lindex $flops $best]
        lappend ordered $last
        set flops [lreplace $flops $best $best]
    }
    return $ordered
}

# HEADS AND TAILS
# Each chain keeps the net that feeds its first scan input (behind the port
# buffer) and the input of the buffer that drives its scan output port.
proc scan_head {chain} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
    for {set step 0} {$step < 8} {incr step} {
        set next ""
        foreach iterm [scan_loads $net] {
            if {[[$iterm getMTerm] getName] eq "SI"} { return $net }
            set output [[$iterm getInst] findITerm Y]
            if {$output ne "NULL"} { set next [$output getNet] }
        }
        if {$next eq ""} break
        set net $next
    }
    error "no scan input behind scan_in\[$chain\]"
}

set scan_heads {}
set scan_tails {}
foreach chain [concat $core_chains $fabric_chains] {
    dict set scan_heads $chain [scan_head $chain]
    set driver [scan_driver [[$scan_block findBTerm "scan_out\[$chain\]"] getNet]]
    if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} { error "no buffer drives scan_out\[$chain\]" }
    dict set scan_tails $chain [[$driver getInst] findITerm A]
}

# UNSTITCH
# Buffers and inverters that repair put on the old hops, and the old tail
# buffers, are removed once the new chains stand.
set scan_flops {}
set scan_drivers {}
foreach inst [$scan_block getInsts] {
    if {![scan_flop $inst]} continue
    set input [$inst findITerm SI]
    set net [$input getNet]
    set driver [scan_driver $net]
    if {$driver ne "" && ![scan_flop [$driver getInst]]} { lappend scan_drivers [$driver getInst] }
    $input disconnect
    lappend scan_flops $inst
}

# STITCH
set scan_report {}
foreach {clock chains} [list core_clk $core_chains hclk $fabric_chains] {
    set order {}
    set last ""
    set leaves [scan_leaves [[$scan_block findBTerm $clock] getNet]]
    foreach leaf $leaves {
        set leaf [scan_order_leaf $leaf $last]
        lappend order {*}$leaf
        set last [lindex $leaf end]
    }
    set count [llength $order]
    set first 0
    set position 0
    foreach chain $chains {
        incr position
        set end [expr {$position * $count / [llength $chains]}]
        set net [dict get $scan_heads $chain]
        set shared 0
        set previous ""
        foreach flop [lrange $order $first [expr {$end - 1}]] {
            [$flop findITerm SI] connect $net
            if {$previous ne "" && [[$previous findITerm CLK] getNet] eq [[$flop findITerm CLK] getNet]} { incr shared }
            set output [$flop findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $scan_block [$flop getName]_scan]
                $output connect $net
            }
            set previous $flop
        }
        set tail [dict get $scan_tails $chain]
        set driver [scan_driver [$tail getNet]]
        if {$driver ne "" && ![scan_flop [$driver getInst]]} { lappend scan_drivers [$driver getInst] }
        $tail disconnect
        $tail connect $net
        lappend scan_report [list $chain $clock [expr {$end - $first}] $shared]
        set first $end
    }
    puts [format "SCAN %s: %d flops on %d leaves" $clock $count [llength $leaves]]
}

# CLEAN-UP
set removed 0
while {[llength $scan_drivers]} {
    set next {}
    foreach inst [lsort -unique $scan_drivers] {
        set output [$inst findITerm Y]
        if {$output eq "NULL"} continue
        set net [$output getNet]
        if {$net ne "NULL" && ([llength [scan_loads $net]] || [llength [$net getBTerms]])} continue
        set input [$inst findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            set driver [scan_driver [$input getNet]]
            if {$driver ne "" && ![scan_flop [$driver getInst]]} { lappend next [$driver getInst] }
        }
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr removed
    }
    set scan_drivers $next
}
foreach net [$scan_block getNets] {
    if {[string match *_scan [$net getName]] && ![llength [scan_loads $net]]} { odb::dbNet_destroy $net }
}

# The RTL ties each scan output low. The first stitch cut those drivers off
# the ports, and buffers and tie cells that now drive nothing go too. Spare
# buffers drive nothing by design and stay.
foreach pass {buffers ties} {
    foreach inst [$scan_block getInsts] {
        if {![regexp {^(BUF|TIELO|TIEHI)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
        set used 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[llength [scan_loads [$iterm getNet]]] || [llength [[$iterm getNet] getBTerms]]} { set used 1 }
        }
        if {$used} continue
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        foreach net $nets { odb::dbNet_destroy $net }
        incr removed
    }
}

if {[llength $scan_flops] != [tcl::mathop::+ {*}[lmap entry $scan_report { lindex $entry 2 }]]} {
    error "the chains hold [tcl::mathop::+ {*}[lmap entry $scan_report { lindex $entry 2 }]] of [llength $scan_flops] scan flops"
}
foreach entry $scan_report {
    puts [format "SCAN chain %2d %-8s %5d flops, %5d hops within a leaf" {*}$entry]
}
puts "SCAN $removed cells on the old hops or left driving nothing removed"

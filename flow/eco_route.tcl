# Routing of release 1.3's changed nets in a session of their own. Every
# other net is held as special wiring, so the router can neither move nor
# reroute it, and the changed nets stay on the layers below M5.
source flow/config.tcl
set_thread_count $::env(THREADS)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach master $sram_masters { read_lef $platform/lef/$master.lef }
read_def $::env(ECO_PATCHED_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set out $::env(ECO_DIR)

set changed {}
set file [open $out/changed_nets.txt]
while {[gets $file line] >= 0} {
    if {[string trim $line] ne ""} { dict set changed [string trim $line] 1 }
}
close $file

set grown {}
set file [open $out/grown_nets.txt]
while {[gets $file line] >= 0} {
    lassign [split $line \t] name pin
    if {$name ne ""} { dict lappend grown $name $pin }
}
close $file

set lost {}
set file [open $out/lost_pins.txt]
while {[gets $file line] >= 0} {
    lassign [split $line \t] name pin box
    if {$name ne ""} { dict lappend lost $name [list [$tech findLayer M1] {*}$box] }
}
close $file

set top_free [[$tech findLayer [lindex [split $eco_signal_layers -] 1]] getRoutingLevel]
proc held_layer {layer} {
    expr {[$layer getRoutingLevel] > $::top_free || ([$layer getType] eq "CUT" && [[$layer getUpperLayer] getRoutingLevel] > $::top_free)}
}

# Shapes of a net's wiring as {layer x1 y1 x2 y2}, vias split into their boxes.
proc wire_shapes {wire} {
    set shapes {}
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
                set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
                set via_box [$via getBBox]
                set x [expr {$x - ([$via_box xMin] + [$via_box xMax]) / 2}]
                set y [expr {$y - ([$via_box yMin] + [$via_box yMax]) / 2}]
                set boxes {}
                foreach box [$via getBoxes] {
                    lappend boxes [list [$box getTechLayer] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                        [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
                }
                lappend shapes [list via $boxes]
            } else {
                lappend shapes [list segment [list [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]]
            }
        }
    }
    return $shapes
}

# HELD NETS
# Each routed net outside the change becomes special, with its shapes as
# special wiring.
set held 0
foreach net [$block getNets] {
    if {[dict exists $changed [$net getName]] || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $wire] {
        foreach box [lindex $shape 1] {
            lassign $box layer x1 y1 x2 y2
            odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "ECO ROUTE $held nets held as special wiring"

# CHANGED NETS
# A changed net keeps its released wiring on M5 and above, with the vias above
# M4. Each connected piece of it becomes a pin of the net, so the router joins
# the pins to it on the free layers.
proc overlaps {a b} {
    lassign $a la ax1 ay1 ax2 ay2
    lassign $b lb bx1 by1 bx2 by2
    expr {$la eq $lb && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}
}

# Pins are reached on M1 or, on some cells, on M2 straight over them.
proc on_pin {a pin} {
    lassign $a layer
    if {[$layer getName] ni {M1 M2}} { return 0 }
    overlaps [lreplace $a 0 0 [lindex $pin 0]] $pin
}

# True when the shapes left by the cut join every terminal shape.
proc joined {kept cut terminals} {
    if {[llength $terminals] <= 1} { return 1 }
    set seen [list [lindex $terminals 0]]
    set queue $seen
    while {[llength $queue]} {
        set i [lindex $queue 0]
        set queue [lrange $queue 1 end]
        for {set j 0} {$j < [llength $kept]} {incr j} {
            if {[lindex $cut $j] || $j in $seen} continue
            set touch 0
            foreach a [lindex $kept $i] {
                foreach b [lindex $kept $j] {
                    if {[overlaps $a $b]} { set touch 1; break }
                }
                if {$touch} break
            }
            if {$touch} {
                lappend seen $j
                lappend queue $j
            }
        }
    }
    foreach terminal $terminals {
        if {$terminal ni $seen} { return 0 }
    }
    return 1
}

set kept_pieces 0
set anchors [open $out/anchors.txt w]
set whole [open $out/whole_nets.txt w]
set cuts [open $out/cut_shapes.txt w]
set released_file [open $out/released_pins.txt w]
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [wire_shapes $wire]
    set kept {}
    set any_high 0
    foreach shape $shapes {
        set boxes [lindex $shape 1]
        set high 0
        foreach box $boxes {
            if {[held_layer [lindex $box 0]]} { set high 1 }
        }
        if {$high} { set any_high 1 }
        if {$high || [dict exists $grown $name]} { lappend kept $boxes }
    }

    # A grown net below M5 keeps its wiring and pins as they are: the router
    # loads sound wiring and adds the branches to the new pins.
    if {[dict exists $grown $name] && !$any_high} {
        puts $whole $name
        continue
    }

    # A net that lost pins and has wiring above M4 keeps all of its wiring
    # except the shapes on the lost pins, and is then treated as grown.
    if {![dict exists $grown $name] && $any_high && [dict exists $lost $name]} {
        set pins {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend pins [list [$tech findLayer M1] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set kept [lmap shape $shapes { lindex $shape 1 }]
        set cut [lmap boxes $kept {
            set on_lost 0
            foreach box $boxes {
                foreach pin [dict get $lost $name] {
                    if {[on_pin $box $pin]} { set on_lost 1 }
                }
            }
            set on_lost
        }]

        # Then every wire below M5 that joins nothing but the lost pins goes,
        # so that the remaining pins and the kept wiring above M4 stay joined.
        # The M4 wires that a kept via lands on stay, for the landing's area.
        set terminals {}
        set protected {}
        for {set i 0} {$i < [llength $kept]} {incr i} {
            set boxes [lindex $kept $i]
            set high 0
            foreach box $boxes {
                if {[held_layer [lindex $box 0]]} { set high 1 }
            }
            set on_pin 0
            foreach a $boxes {
                foreach pin $pins {
                    if {[on_pin $a $pin]} { set on_pin 1 }
                }
            }
            if {($high || $on_pin) && ![lindex $cut $i]} {
                lappend terminals $i
                lappend protected $i
            }
        }
        foreach i [lsearch -all $kept *] {
            if {$i in $protected || [llength [lindex $kept $i]] != 1} continue
            if {[[lindex $kept $i 0 0] getRoutingLevel] != $top_free} continue
            foreach j $protected {
                foreach b [lindex $kept $j] {
                    if {[overlaps [lindex $kept $i 0] $b]} { lappend protected $i; break }
                }
                if {[lindex $protected end] == $i} break
            }
        }
        # the cut grows from the lost pins, one touching shape at a time
        set blocked {}
        set changed_cut 1
        while {$changed_cut} {
            set changed_cut 0
            for {set i 0} {$i < [llength $kept]} {incr i} {
                if {[lindex $cut $i] || $i in $protected || $i in $blocked} continue
                set beside 0
                for {set j 0} {$j < [llength $kept] && !$beside} {incr j} {
                    if {![lindex $cut $j]} continue
                    foreach a [lindex $kept $i] {
                        foreach b [lindex $kept $j] {
                            if {[overlaps $a $b]} { set beside 1 }
                        }
                    }
                }
                if {!$beside} continue
                lset cut $i 1
                if {[joined $kept $cut $terminals]} {
                    set changed_cut 1
                } else {
                    lset cut $i 0
                    lappend blocked $i
                }
            }
        }
        set remaining {}
        foreach boxes $kept removed $cut {
            if {!$removed} {
                lappend remaining $boxes
                continue
            }
            foreach box $boxes {
                lassign $box layer x1 y1 x2 y2
                puts $cuts "$name [$layer getName] $x1 $y1 $x2 $y2"
            }
        }
        set kept $remaining
        set released {}
        foreach iterm [$net getITerms] { lappend released "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
        dict set grown $name [lmap pin $released {
            if {[string match spare_* $pin]} continue
            set pin
        }]
    }
    odb::dbWire_destroy $wire
    if {![llength $kept]} continue
    foreach shape $kept {
        foreach box $shape {
            lassign $box layer x1 y1 x2 y2
            if {[$layer getType] eq "ROUTING"} { puts $anchors "$name [$layer getName] $x1 $y1 $x2 $y2" }
        }
    }

    # A grown net keeps its released wiring whole as special wiring of its
    # own, and its released pins, which that wiring reaches, are taken off the
    # net. One kept segment near the new pins stands in as its port, so the
    # router adds one branch for them.
    if {[dict exists $grown $name]} {
        foreach iterm [$net getITerms] {
            set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            if {$pin ni [dict get $grown $name]} continue
            puts $released_file "$name\t$pin"
            $iterm disconnect
        }
        set x 0.0
        set y 0.0
        set pins [$net getITerms]
        if {![llength $pins]} { error "ECO ROUTE: grown net $name has no new pin" }
        foreach iterm $pins {
            set box [$iterm getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $pins]}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $pins]}]
        }
        set anchor {}
        set nearest 1e30
        foreach shape $kept {
            foreach box $shape {
                lassign $box layer x1 y1 x2 y2
                if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > $top_free} continue
                set d [expr {abs(($x1 + $x2) / 2.0 - $x) + abs(($y1 + $y2) / 2.0 - $y)}]
                if {$d < $nearest} {
                    set nearest $d
                    set anchor $box
                }
            }
        }
        if {$anchor eq ""} { error "ECO ROUTE: grown net $name has no kept segment on the free layers" }
        set swire [odb::dbSWire_create $net ROUTED]
        foreach shape $kept {
            foreach box $shape {
                if {$box eq $anchor} continue
                lassign $box layer x1 y1 x2 y2
                odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
            }
        }
        set bterm [odb::dbBTerm_create $net eco_kept_${name}_0]
        $bterm setIoType INOUT
        set bpin [odb::dbBPin_create $bterm]
        lassign $anchor layer x1 y1 x2 y2
        odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
        $bpin setPlacementStatus FIRM
        incr kept_pieces
        continue
    }

    # pieces: shapes joined by overlapping boxes on one layer
    set piece [lrepeat [llength $kept] -1]
    set count 0
    for {set i 0} {$i < [llength $kept]} {incr i} {
        if {[lindex $piece $i] >= 0} continue
        lset piece $i $count
        set queue [list $i]
        while {[llength $queue]} {
            set j [lindex $queue 0]
            set queue [lrange $queue 1 end]
            for {set k 0} {$k < [llength $kept]} {incr k} {
                if {[lindex $piece $k] >= 0} continue
                set joined 0
                foreach a [lindex $kept $j] {
                    foreach b [lindex $kept $k] {
                        if {[overlaps $a $b]} { set joined 1 }
                    }
                }
                if {$joined} {
                    lset piece $k $count
                    lappend queue $k
                }
            }
        }
        incr count
    }
    for {set p 0} {$p < $count} {incr p} {
        set boxes {}
        foreach shape $kept index [lsearch -all $piece *] {
            if {[lindex $piece $index] == $p } { lappend boxes {*}$shape }
        }
        if {![llength $boxes]} { error "ECO ROUTE: a piece of $name is empty" }
        set bterm [odb::dbBTerm_create $net eco_kept_${name}_$p]
        $bterm setIoType INOUT
        set bpin [odb::dbBPin_create $bterm]
        foreach box $boxes {
            lassign $box layer x1 y1 x2 y2
            odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
        }
        $bpin setPlacementStatus FIRM
        incr kept_pieces
    }
    puts "ECO ROUTE $name keeps $count pieces"
}
close $anchors
close $whole
close $cuts
close $released_file
puts "ECO ROUTE [dict size $changed] nets to route, $kept_pieces kept pieces"

# KEEP-OUTS
# Places where an earlier round's wiring broke a rule next to held wiring,
# which the router does not see there, are blocked for this round.
if {[file exists $out/keepouts.txt]} {
    set file [open $out/keepouts.txt]
    while {[gets $file line] >= 0} {
        lassign $line layer x1 y1 x2 y2
        odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
    }
    close $file
}

# ROUTING
set_routing_layers -signal $eco_signal_layers
global_route -allow_congestion -verbose
# The router may stop a call while its count of violations still falls, and
# a further call goes on from its wires, so the first routing of the change
# calls it again while the count falls, up to ECO_ROUTE_CALLS calls. A repair
# round, which routes a few nets, calls it once.
proc violations {report} {
    set file [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    return $count
}
set last -1
set calls [expr {[info exists ::env(ECO_ROUTE_CALLS)] ? $::env(ECO_ROUTE_CALLS) : 1}]
for {set call 1} {$call <= $calls} {incr call} {
    detailed_route -verbose 1 -output_drc $out/route_drc.rpt
    set count [violations $out/route_drc.rpt]
    puts "ECO ROUTE call $call: $count violations in the session"
    if {$last >= 0 && $count >= $last} break
    set last $count
}

write_def $out/2_routed_nets.def

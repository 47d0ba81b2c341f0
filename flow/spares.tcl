# SPARE CELLS
# Placed FIRM after the first global placement and the first stitch, where
# the logic's density is known, so that the incremental placement and
# legalization work round them.
set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_units [$spare_block getDefUnits]
set spare_site_width [[[lindex [$spare_block getRows] 0] getSite] getWidth]
set spare_row_height [[[lindex [$spare_block getRows] 0] getSite] getHeight]

proc spare_master {cell} {
    set master [$::spare_db findMaster ${cell}_ASAP7_75t_$::spare_vt]
    if {$master eq "NULL"} { error "no spare master ${cell}_ASAP7_75t_$::spare_vt" }
    return $master
}

proc spare_width {cells} {
    set width 0
    foreach cell $cells { incr width [[spare_master $cell] getWidth] }
    return $width
}

# ROWS AND OCCUPIED STRETCHES
set spare_rows {}
foreach row [$spare_block getRows] {
    set box [$row getBBox]
    dict lappend spare_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set spare_taken {}
foreach inst [$spare_block getInsts] {
    if {![$inst isFixed]} continue
    set box [$inst getBBox]
    dict lappend spare_taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc stretch_free {y x0 x1} {
    if {![dict exists $::spare_rows $y]} { return 0 }
    set inside 0
    foreach span [dict get $::spare_rows $y] {
        if {$x0 >= [lindex $span 0] && $x1 <= [lindex $span 1]} { set inside 1 }
    }
    if {!$inside} { return 0 }
    if {![dict exists $::spare_taken $y]} { return 1 }
    foreach span [dict get $::spare_taken $y] {
        if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} { return 0 }
    }
    return 1
}

# The free stretch of $count stacked rows, $width wide, nearest to a point.
# Rows are tried nearest first, and the first free stretch in a row is that
# row's best.
proc spare_spot {x y width count} {
    set best {}
    set best_distance 1e30
    set pitch $::spare_site_width
    set order [lsort -real -index 0 [lmap y_row [dict keys $::spare_rows] { list [expr {abs($y_row - $y)}] $y_row }]]
    foreach entry $order {
        lassign $entry dy y_row
        if {$dy >= $best_distance} break
        set ys {}
        for {set k 0} {$k < $count} {incr k} { lappend ys [expr {$y_row + $k * $::spare_row_height}] }
        foreach span [dict get $::spare_rows $y_row] {
            lassign $span x_min x_max
            set start [expr {$x_min + round(($x - $width / 2 - $x_min) / double($pitch)) * $pitch}]
            set start [expr {min(max($start, $x_min), $x_max - $width)}]
            if {$start < $x_min} continue
            for {set step 0} {$dy + $step * $pitch < $best_distance} {incr step} {
                set inside 0
                foreach x0 [list [expr {$start + $step * $pitch}] [expr {$start - $step * $pitch}]] {
                    set x1 [expr {$x0 + $width}]
                    if {$x0 < $x_min || $x1 > $x_max} continue
                    set inside 1
                    set distance [expr {abs($x0 + $width / 2 - $x) + $dy}]
                    if {$distance >= $best_distance} continue
                    set free 1
                    foreach y_k $ys {
                        if {![stretch_free $y_k $x0 $x1]} { set free 0; break }
                    }
                    if {$free} {
                        set best [list $x0 $y_row]
                        set best_distance $distance
                    }
                }
                if {!$inside} break
            }
        }
    }
    if {$best eq ""} { error "no free row stretch for spares near [expr {$x / $::spare_units}] [expr {$y / $::spare_units}]" }
    return $best
}

proc spare_orient {x y} {
    foreach span [dict get $::spare_rows $y] {
        if {$x >= [lindex $span 0] && $x < [lindex $span 1]} { return [lindex $span 2] }
    }
    error "no row at $x $y"
}

# The clock of the nearest scan flop, so that a spare flop used in a fix
# stays in its neighbours' domain.
proc spare_clock {x y} {
    set nearest 1e30
    set clock ""
    dict for {root flops} $::domains {
        foreach inst $flops {
            lassign [$inst getLocation] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$distance < $nearest} {
                set nearest $distance
                set clock $root
            }
        }
    }
    return $clock
}

# The cells of a cluster cut into $count rows of about equal width.
proc spare_rows_of {cells count} {
    set all [concat TIEHIx1 TIELOx1 $cells]
    set total [spare_width $all]
    set rows {}
    set row {}
    set width 0
    foreach cell $all {
        if {[llength $rows] < $count - 1 && $width + [[spare_master $cell] getWidth] / 2 > $total / $count * ([llength $rows] + 1)} {
            lappend rows $row
            set row {}
        }
        lappend row $cell
        incr width [[spare_master $cell] getWidth]
    }
    lappend rows $row
    return $rows
}

proc spare_rows_width {rows} {
    return [tcl::mathfunc::max {*}[lmap row $rows { spare_width $row }]]
}

# A cluster from x0 on, in stacked rows, with its own pair of tie cells.
proc spare_cluster {name rows x0 y0 clock} {
    set block $::spare_block
    set high [odb::dbNet_create $block ${name}_high]
    set low [odb::dbNet_create $block ${name}_low]
    set clock_net [$block findNet $clock]
    set all [concat {*}$rows]
    set counts {}
    set y $y0
    foreach row $rows {
        set x $x0
        foreach cell $row {
            set kind [regsub {x[0-9p]+$} $cell ""]
            dict incr counts $kind
            set name_kind ${name}_[string tolower $kind]
            if {[llength [lsearch -all $all $cell]] > 1} { append name_kind _[dict get $counts $kind] }
            set master [spare_master $cell]
            set inst [odb::dbInst_create $block $master $name_kind]
            $inst setOrient [spare_orient $x $y]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {POWER GROUND}} continue
                set iterm [$inst findITerm [$mterm getName]]
                if {$kind eq "TIEHI" && [$mterm getIoType] eq "OUTPUT"} { odb::dbITerm_connect $iterm $high }
                if {$kind eq "TIELO" && [$mterm getIoType] eq "OUTPUT"} { odb::dbITerm_connect $iterm $low }
                if {[$mterm getIoType] ne "INPUT"} continue
                if {[$mterm getName] eq "CLK"} {
                    odb::dbITerm_connect $iterm $clock_net
                } elseif {$kind in $::spare_tied_high} {
                    odb::dbITerm_connect $iterm $high
                } else {
                    odb::dbITerm_connect $iterm $low
                }
            }
            dict lappend ::spare_taken $y [list $x [expr {$x + [$master getWidth]}]]
            lappend ::spare_list [list $name_kind [$master getName] [expr {$x / double($::spare_units)}] [expr {$y / double($::spare_units)}] $clock]
            incr x [$master getWidth]
        }
        incr y $::spare_row_height
    }
    set centre [list [expr {$x0 + [spare_rows_width $rows] / 2}] [expr {($y0 + $y) / 2}]]
    lappend ::spare_centres $centre
    return $centre
}
set spare_list {}
set spare_centres {}

# STATUS GROUP
# At the centroid of the status counters, or the nearest free stretch of
# its stacked rows. The counters are on core_clk.
set sum_x 0
set sum_y 0
set count 0
foreach inst [$spare_block getInsts] {
    if {![string match $spare_status_anchor [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
}
if {!$count} { error "no registers match $spare_status_anchor" }
set anchor_x [expr {$sum_x / $count}]
set anchor_y [expr {$sum_y / $count}]
set status_rows [spare_rows_of $spare_status_row 1]
lassign [spare_spot $anchor_x $anchor_y [spare_rows_width $status_rows] $spare_status_rows] x0 y0
for {set k 0} {$k < $spare_status_rows} {incr k} {
    spare_cluster spare_s$k $status_rows $x0 [expr {$y0 + $k * $spare_row_height}] core_clk
}
puts [format "SPARES status group at %.2f %.2f, %d counter flops centred at %.2f %.2f" \
    [expr {$x0 / double($spare_units)}] [expr {$y0 / double($spare_units)}] $count \
    [expr {$anchor_x / double($spare_units)}] [expr {$anchor_y / double($spare_units)}]]

# GENERAL CLUSTERS BY DENSITY
# Standard cells are taken in a serpentine over tiles and cut into equal
# shares, one cluster at the centroid of each.
set tile [expr {round($spare_tile * $spare_units)}]
set logic {}
foreach inst [$spare_block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    set column [expr {$x / $tile}]
    set band [expr {$y / $tile}]
    set order [expr {$band % 2 ? 1000 - $column : $column}]
    lappend logic [list $band $order $x $y]
}
set logic [lsort -integer -index 1 $logic]
set logic [lsort -integer -index 0 $logic]
set share [expr {double([llength $logic]) / $spare_clusters}]
set cluster_rows [spare_rows_of $spare_cluster_cells $spare_cluster_height]
set cluster_width [spare_rows_width $cluster_rows]
set general 0
for {set k 0} {$k < $spare_clusters} {incr k} {
    set sum_x 0
    set sum_y 0
    set part [lrange $logic [expr {round($k * $share)}] [expr {round(($k + 1) * $share) - 1}]]
    foreach point $part {
        incr sum_x [lindex $point 2]
        incr sum_y [lindex $point 3]
    }
    lassign [spare_spot [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}] $cluster_width $spare_cluster_height] x0 y0
    spare_cluster [format spare_g%03d $general] $cluster_rows $x0 $y0 [spare_clock $x0 $y0]
    incr general
}
set density_clusters $general

# COVERAGE
# Points of every fourth row on a 2 um grid, each with its distance to the
# nearest centre, until every point is within reach.
# Row stretches too narrow for a cluster between their end caps, such as the
# 2.1 um gaps beside some banks, are left out and counted.
set cap [[$spare_db findMaster TAPCELL_ASAP7_75t_R] getWidth]
set points {}
set narrow 0
dict for {y spans} $spare_rows {
    if {($y / $spare_row_height) % 4} continue
    foreach span $spans {
        if {[lindex $span 1] - [lindex $span 0] < $cluster_width + 2 * $cap} {
            incr narrow [expr {[lindex $span 1] - [lindex $span 0]}]
            continue
        }
        for {set x [lindex $span 0]} {$x < [lindex $span 1]} {incr x [expr {2 * $spare_units}]} { lappend points $x $y }
    }
}
set nearest [lrepeat [expr {[llength $points] / 2}] 1e30]
set done 0
set limit [expr {$spare_distance * $spare_units}]
while 1 {
    foreach centre [lrange $spare_centres $done end] {
        lassign $centre cx cy
        set index 0
        foreach {x y} $points {
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$distance < [lindex $nearest $index]} { lset nearest $index $distance }
            incr index
        }
    }
    set done [llength $spare_centres]
    set worst 0
    set worst_index 0
    set index 0
    foreach distance $nearest {
        if {$distance > $worst} {
            set worst $distance
            set worst_index $index
        }
        incr index
    }
    if {$worst <= $limit} break
    if {[info exists ::debug_spares]} { puts "worst [expr {$worst/1000.0}] at [lindex $points [expr {2 * $worst_index}]] [lindex $points [expr {2 * $worst_index + 1}]]" }
    set x [lindex $points [expr {2 * $worst_index}]]
    set y [lindex $points [expr {2 * $worst_index + 1}]]
    lassign [spare_spot $x $y $cluster_width $spare_cluster_height] x0 y0
    lassign [spare_cluster [format spare_g%03d $general] $cluster_rows $x0 $y0 [spare_clock $x0 $y0]] cx cy
    incr general
    if {abs($x - $cx) + abs($y - $cy) > $limit} {
        error [format "no free stretch within %.1f um of row point %.2f %.2f" $spare_distance [expr {$x / double($spare_units)}] [expr {$y / double($spare_units)}]]
    }
}
set area 0.0
foreach entry $spare_list {
    set master [$spare_db findMaster [lindex $entry 1]]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($spare_units * $spare_units)}]
}
puts [format "SPARES %d general clusters (%d by density), %d cells, %.1f um2, every row point within %.1f um of a centre" \
    $general $density_clusters [llength $spare_list] $area [expr {$worst / double($spare_units)}]]
puts [format "SPARES %.1f um of every fourth row left out as too narrow for a cluster" [expr {$narrow / double($spare_units)}]]

# DONT TOUCH
# The flops stay free, because the tree builder stops on a dont_touch sink.
foreach entry $spare_list {
    set inst [$spare_block findInst [lindex $entry 0]]
    if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
}
foreach net [$spare_block getNets] {
    if {[string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
}

set spare_file [open $build/spares.txt w]
foreach entry $spare_list { puts $spare_file [join $entry " "] }
close $spare_file

# Holds a layout's spare cells to the set placed in its base layout.
# Usage: openroad -exit scripts/check_spares.tcl with SPARES_DEF, SPARES_BASE,
# SPARES_USED and SETTINGS in the environment.
set settings $::env(SETTINGS)
set platform $::env(PLATFORM_DIR)
source $settings

set failures 0
proc fail {message} {
    puts "FAIL  $message"
    incr ::failures
}

# BASE SET
# Components named spare_* in the base DEF, as placed.
set base {}
set in_components 0
set file [open $::env(SPARES_BASE)]
while {[gets $file line] >= 0} {
    if {[string match "COMPONENTS *" $line]} { set in_components 1 }
    if {[string match "END COMPONENTS*" $line]} { set in_components 0 }
    if {!$in_components || ![regexp {^\s*- (spare_\S+) } $line]} continue
    if {![regexp {^\s*- (spare_\S+) (\S+) .*\+ (FIRM|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> name master status x y orient]} {
        error "unparsed spare in $::env(SPARES_BASE): $line"
    }
    dict set base $name [list $master $x $y [dict get {N R0 S R180 FS MX FN MY W R90 E R270 FW MX90 FE MY90} $orient]]
}
close $file
if {![dict size $base]} { error "no spare cells in $::env(SPARES_BASE)" }

set used {}
set file [open $::env(SPARES_USED)]
while {[gets $file line] >= 0} {
    set line [string trim [regsub {#.*} $line ""]]
    if {$line eq ""} continue
    if {![dict exists $base $line]} { error "used spare $line is not in the base set" }
    dict set used $line 1
}
close $file

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach master $sram_masters { read_lef $platform/lef/$master.lef }
read_def $::env(SPARES_DEF)
set block [ord::get_db_block]
set units [$block getDefUnits]

# PLACE AND SIZE
set counts {}
set clusters {}
foreach name [dict keys $base] {
    lassign [dict get $base $name] master x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "$name is missing"
        continue
    }
    if {[[$inst getMaster] getName] ne $master} { fail "$name resized from $master to [[$inst getMaster] getName]" }
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
        fail "$name moved from $x $y $orient to $now_x $now_y [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { fail "$name is [$inst getPlacementStatus], not fixed" }
    regexp {^(spare_[a-z]+\d+)_} $name -> cluster
    dict lappend clusters $cluster $inst
    dict incr counts [regsub {_ASAP7_75t_\S+$} $master ""]
}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![dict exists $base [$inst getName]]} { fail "[$inst getName] is not in the base set" }
}

# CONNECTIONS
# An unused spare's inputs stay on its own cluster's tie nets, a flop's clock
# on the clock tree, and its outputs open. A used spare must drive a load.
foreach name [dict keys $base] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    regexp {^(spare_[a-z]+\d+)_} $name -> cluster
    set master [[$inst getMaster] getName]
    set driving 0
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set pin [$mterm getName]
        if {[$iterm isOutputSignal]} {
            if {$net eq "NULL"} continue
            set loads 0
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} { incr loads }
            }
            if {[string match TIE* $master]} {
                if {[$net getName] ni [list ${cluster}_high ${cluster}_low]} { fail "$name/$pin drives [$net getName], not its cluster's tie net" }
                foreach other [$net getITerms] {
                    if {[$other isInputSignal] && ![string match ${cluster}_* [[$other getInst] getName]] && ![dict exists $used $name]} {
                        fail "$name drives [[$other getInst] getName]/[[$other getMTerm] getName] outside its cluster"
                    }
                }
            } elseif {$loads} {
                set driving 1
                if {![dict exists $used $name]} { fail "$name/$pin drives [$net getName], and the spare is not listed as used" }
            }
            continue
        }
        if {[dict exists $used $name]} continue
        if {$pin eq "CLK"} {
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} { fail "$name/CLK is not on the clock tree" }
        } elseif {$net eq "NULL" || [$net getName] ni [list ${cluster}_high ${cluster}_low]} {
            fail "$name/$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not its cluster's tie net"
        }
    }
    if {[dict exists $used $name] && !$driving && ![string match TIE* $master]} { fail "$name is listed as used but drives nothing" }
}

# KINDS
# Every general cluster and every row of the status group holds its set.
proc kinds {cells} { lsort [lmap cell [concat TIEHIx1 TIELOx1 $cells] { set cell }] }
set general 0
dict for {cluster insts} $clusters {
    set found [lsort [lmap inst $insts { regsub {_ASAP7_75t_\S+$} [[$inst getMaster] getName] "" }]]
    if {[string match spare_g* $cluster]} {
        incr general
        set wanted [kinds $spare_cluster_cells]
    } else {
        set wanted [kinds $spare_status_row]
    }
    if {$found ne $wanted} { fail "$cluster holds {$found}, not {$wanted}" }
}
if {$general < $spare_clusters} { fail "$general general clusters, fewer than $spare_clusters" }
set status [llength [lsearch -all -glob [dict keys $clusters] spare_s*]]
if {$status != $spare_status_rows} { fail "$status status rows, not $spare_status_rows" }

# DISTANCE
# Every standard-cell row point on a 2 um grid within reach of a cluster.
set centres {}
dict for {cluster insts} $clusters {
    set x_min 1e30
    set x_max -1e30
    set y_min 1e30
    set y_max -1e30
    foreach inst $insts {
        set box [$inst getBBox]
        set x_min [expr {min($x_min, [$box xMin])}]
        set x_max [expr {max($x_max, [$box xMax])}]
        set y_min [expr {min($y_min, [$box yMin])}]
        set y_max [expr {max($y_max, [$box yMax])}]
    }
    lappend centres [list [expr {($x_min + $x_max) / 2.0}] [expr {($y_min + $y_max) / 2.0}]]
}
# Row stretches too narrow for a cluster between their end caps are left
# out, as the placement leaves them out.
set widest 0
dict for {cluster insts} $clusters {
    if {![string match spare_g* $cluster]} continue
    set x_min [tcl::mathfunc::min {*}[lmap inst $insts { [$inst getBBox] xMin }]]
    set x_max [tcl::mathfunc::max {*}[lmap inst $insts { [$inst getBBox] xMax }]]
    set widest [expr {max($widest, $x_max - $x_min)}]
}
set cap [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_R] getWidth]
set worst 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    if {($y / 270) % 4} continue
    if {[$box xMax] - [$box xMin] < $widest + 2 * $cap} continue
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x [expr {2 * $units}]} {
        set nearest 1e30
        foreach centre $centres {
            set nearest [expr {min($nearest, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
        }
        set worst [expr {max($worst, $nearest)}]
    }
}
set worst [expr {$worst / $units}]
if {$worst > $spare_distance} { fail [format "a row point lies %.1f um from the nearest cluster, over %.1f" $worst $spare_distance] }

# OVER MACROS AND IN THE NOTCH
# Rows stop at the macros' halos and at the notch, so a spare must lie in one.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach name [dict keys $base] {
    set spare [$block findInst $name]
    if {$spare eq "NULL"} continue
    set box [$spare getBBox]
    set inside 0
    if {[dict exists $rows [$box yMin]]} {
        foreach span [dict get $rows [$box yMin]] {
            if {[$box xMin] >= [lindex $span 0] && [$box xMax] <= [lindex $span 1]} { set inside 1 }
        }
    }
    if {!$inside} { fail "$name lies outside every row" }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro [$inst getBBox]
    foreach name [dict keys $base] {
        set spare [$block findInst $name]
        if {$spare eq "NULL"} continue
        set box [$spare getBBox]
        if {[$box xMin] < [$macro xMax] && [$box xMax] > [$macro xMin] && [$box yMin] < [$macro yMax] && [$box yMax] > [$macro yMin]} {
            fail "$name lies over [$inst getName]"
        }
    }
}

dict for {kind count} [lsort -stride 2 $counts] { puts [format "SPARES %-10s %4d" $kind $count] }
puts [format "SPARES %d cells, %d general clusters, %d status rows, %d used, every row point within %.1f um" \
    [dict size $base] $general $status [dict size $used] $worst]
if {$failures} {
    puts "SPARE CHECK FAIL: $failures faults"
    exit 1
}
puts "SPARE CHECK PASS"

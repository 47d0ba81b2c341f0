# Holds a placed DEF and the flow settings to the floorplan and scan targets.
# Usage: openroad -exit scripts/check_floorplan.tcl with DEF and SETTINGS in the environment.
set def $::env(DEF)
set settings $::env(SETTINGS)
set platform $::env(PLATFORM_DIR)
source $settings

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach master $sram_masters { read_lef $platform/lef/$master.lef }
read_def $def
set block [ord::get_db_block]
set units [$block getDefUnits]
proc um {value} { return [expr {double($value) / $::units}] }

set failures 0
proc check {condition message} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "pass  $message"
    } else {
        puts "FAIL  $message"
        incr ::failures
    }
}

# OUTLINE
set die [$block getDieArea]
set side_x [um [$die xMax]]
set side_y [um [$die yMax]]
set notch_x 0.0
set notch_y 0.0
set polygon [$block getDieAreaPolygon]
set corners [$polygon getPoints]
set points {}
for {set index 0} {$index < [$corners size]} {incr index} {
    set point [$corners get $index]
    lappend points [list [um [$point getX]] [um [$point getY]]]
}
foreach point $points {
    lassign $point x y
    if {$x > 0 && $x < $side_x && $y > 0 && $y < $side_y} { set notch_x $x; set notch_y $y }
}
check {[llength $points] >= 6} "the die is an L polygon ([llength $points] corners)"
set width_share [expr {($side_x - $notch_x) / $side_x}]
set height_share [expr {($side_y - $notch_y) / $side_y}]
check {abs($width_share - $notch_width) < 0.01 && abs($height_share - $notch_height) < 0.01} \
    [format "notch of %.3f of the width by %.3f of the height" $width_share $height_share]

proc in_notch {box} {
    expr {[um [$box xMax]] > $::notch_x + 0.001 && [um [$box yMax]] > $::notch_y + 0.001}
}

# CELLS, MACROS AND KEEP-OUTS
set cell_area 0.0
set macro_area 0.0
set macros {}
set in_notch 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[in_notch $box]} { incr in_notch }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
check {$in_notch == 0} "no instance in the notch ($in_notch found)"
set m $core_margin
set l_core [expr {($side_x - 2 * $m) * ($side_y - 2 * $m) - ($side_x - $notch_x) * ($side_y - $notch_y)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $l_core}]
lassign $utilization_band lowest highest
check {$utilization > $lowest && $utilization < $highest} [format "placed utilization %.1f %% of the L core, within %.0f to %.0f %%" $utilization $lowest $highest]

set macro_count [expr {([info exists bank_count] ? $bank_count : 8) + 2}]
check {[llength $macros] == $macro_count} "$macro_count macros ([llength $macros])"
foreach macro $macros {
    set orient [$macro getOrient]
    check {$orient in {R0 MY}} "[$macro getName] upright ($orient)"
}
set overlaps 0
set crowded 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        set margin [expr {round(($macro_halo - 0.01) * $units)}]
        if {[$box xMax] > [$keep xMin] - $margin && [$box xMin] < [$keep xMax] + $margin &&
            [$box yMax] > [$keep yMin] - $margin && [$box yMin] < [$keep yMax] + $margin} {
            incr crowded
        }
    }
}
check {$crowded == 0} "no cell inside a macro keep-out of $macro_halo um ($crowded found)"

# PINS
proc edge_of {bterm} {
    foreach pin [$bterm getBPins] {
        set box [lindex [$pin getBoxes] 0]
        set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
        set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
        set layer [[$box getTechLayer] getName]
        if {$x < 0.5} { return [list west $layer] }
        if {$y < 0.5} { return [list south $layer] }
        if {abs($x - $::notch_x) < 0.5 && $y > $::notch_y} { return [list notch $layer] }
        return [list other $layer]
    }
    return [list none none]
}
set wanted {
    depth_* west core_clk west core_rst_n west
    overlay_* south ahb_* south irq south hclk south hresetn south scan_* south test_mode south
    alpha_* notch
}
set misplaced {}
set high {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    lassign [edge_of $bterm] edge layer
    if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne "M9"} { lappend high "$name on $layer" }
        continue
    }
    if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} { lappend high "$name on $layer" }
    set expected ""
    foreach {pattern side} $wanted { if {[string match $pattern $name]} { set expected $side; break } }
    if {$expected ne $edge} { lappend misplaced "$name on $edge, wanted $expected" }
}
check {[llength $misplaced] == 0} "every signal pin on its edge [lrange $misplaced 0 4]"
check {[llength $high] == 0} "signal pins on M1 to M7 and supply pins on M9 [lrange $high 0 4]"

# ROUTING LAYERS
lassign [split $routing_layers -] low top
check {$top in {M5 M6 M7} && $low in {M1 M2}} "signals routed on $routing_layers"
set signal_high 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getSWires]]} { incr signal_high }
}
check {$signal_high == 0} "no signal net has special wiring ($signal_high found)"
set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} { dict set supply_layers [[$wire getTechLayer] getName] 1 }
        }
    }
}
check {[dict exists $supply_layers M8] && [dict exists $supply_layers M9]} "supply mesh on M8 and M9 ([lsort [dict keys $supply_layers]])"

# SCAN CHAINS
proc clock_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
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

# The next flop of a chain, through any buffers that repair put on the way.
proc next_flop {net} {
    set frontier [list $net]
    for {set depth 0} {$depth < 20 && [llength $frontier]} {incr depth} {
        set further {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SI"} { return $inst }
                if {[regexp {^(BUF|INV|CKINV|HB[0-9])} [[$inst getMaster] getName]] && $pin eq "A"} {
                    set out [[$inst findITerm Y] getNet]
                    if {$out ne "NULL"} { lappend further $out }
                }
            }
        }
        set frontier $further
    }
    return ""
}

# The nets that a chain's last flop reaches through buffers.
proc reached_nets {net} {
    set found [list $net]
    set frontier [list $net]
    for {set depth 0} {$depth < 20 && [llength $frontier]} {incr depth} {
        set further {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[regexp {^(BUF|INV|CKINV|HB[0-9])} [[$inst getMaster] getName]]} {
                    set out [[$inst findITerm Y] getNet]
                    if {$out ne "NULL"} { lappend further $out; lappend found $out }
                }
            }
        }
        set frontier $further
    }
    return $found
}

set lengths {}
set chain_faults {}
for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set domain ""
    set count 0
    set last ""
    while {$net ne "NULL"} {
        set next [next_flop $net]
        if {$next eq ""} break
        set root [clock_root [[$next findITerm CLK] getNet]]
        if {$domain eq ""} { set domain $root }
        if {$root ne $domain} { lappend chain_faults "chain $chain crosses from $domain to $root" }
        if {[string match $synchronizer_pattern [$next getName]]} { lappend chain_faults "chain $chain holds [$next getName]" }
        incr count
        set last $next
        set net [[$next findITerm QN] getNet]
        if {$count > 100000} { lappend chain_faults "chain $chain loops"; break }
    }
    set out [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set reaches [expr {$net ne "NULL" && $out in [reached_nets $net]}]
    if {!$reaches} { lappend chain_faults "chain $chain does not reach scan_out\[$chain\]" }
    set expected [expr {$chain in $fabric_chains ? "hclk" : "core_clk"}]
    if {$count == 0 || $domain ne $expected} { lappend chain_faults "chain $chain has $count flops on '$domain', wanted $expected" }
    dict lappend lengths $domain $count
}
check {[llength $chain_faults] == 0} "16 chains, each in its own domain and ending at its scan output [lrange $chain_faults 0 3]"
dict for {domain counts} $lengths {
    set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
    check {$spread <= 1} "chains on $domain balanced ($counts)"
}
set loose 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SI] getNet] eq "NULL"} { incr loose }
}
check {$loose == 0} "every scan flop is on a chain ($loose left out)"

puts "CHECK FLOORPLAN [expr {$failures ? "FAIL ($failures)" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]

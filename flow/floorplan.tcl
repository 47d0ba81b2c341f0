source flow/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]


proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
        return "SDFHx${drive}_ASAP7_75t_$vt"
    }
    return ""
}

# OUTLINE
# The L is sized from the netlist's cells, counted with their scan twins,
# plus the macros.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} { set master [$db findMaster $twin] }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set l_area [expr {($cell_area + $macro_area) / $utilization}]
set row_height 0.27
set site_width 0.054
set wanted [expr {sqrt($l_area / (1.0 - $notch_width * $notch_height)) + 2 * $core_margin}]
set wanted [expr {ceil($wanted / $row_height) * $row_height}]
set side $die_side
puts [format "OUTLINE cells %.1f um2, macros %.1f um2, side %.3f um (this netlist asks for %.3f), notch corner (%.3f, %.3f)" \
    $cell_area $macro_area $side $wanted $notch_x $notch_y]

set die [list 0 0  $side 0  $side $notch_y  $notch_x $notch_y  $notch_x $side  0 $side]
set m $core_margin
set core [list $m $m  [expr {$side - $m}] $m  [expr {$side - $m}] [expr {$notch_y - $m}] \
    [expr {$notch_x - $m}] [expr {$notch_y - $m}]  [expr {$notch_x - $m}] [expr {$side - $m}]  $m [expr {$side - $m}]]
initialize_floorplan -die_area $die -core_area $core -site $site
source $platform/openRoad/make_tracks.tcl

set l_core [expr {($side - 2 * $m) * ($side - 2 * $m) - ($side - $notch_x) * ($side - $notch_y)}]
puts [format "OUTLINE utilization %.1f %% of the L core (%.1f um2)" \
    [expr {100.0 * ($cell_area + $macro_area) / $l_core}] $l_core]

# MACROS
# Banks stand in facing pairs, the even bank mirrored so that both pin edges
# face the channel that holds the two bank engines.
proc find_macros {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {[regexp $pattern [$inst getName] -> index]} { dict set found $index $inst }
    }
    return $found
}
if {![info exists bank_count]} { set bank_count 8 }
set banks [find_macros [lindex $sram_masters 0] {u_bank_(\d)\W}]
set lines [find_macros fakeram_256x64 {u_line_(\d)\W}]
if {[dict size $banks] != $bank_count || [dict size $lines] != 2} {
    error "expected $bank_count banks and 2 line buffers, found [dict keys $banks] and [dict keys $lines]"
}

proc place_pair {banks group x y} {
    set even [dict get $banks [expr {2 * $group}]]
    set odd [dict get $banks [expr {2 * $group + 1}]]
    place_macro -macro_name [$even getName] -location [list $x $y] -orientation MY
    place_macro -macro_name [$odd getName] -location [list [expr {$x + $::bank_width + $::bank_channel}] $y] -orientation R0
}

if {$bank_count == 8} {
    set bank_width 16.72
    set bank_height 84.0
    set line_height 42.0
    set pair_width [expr {2 * $bank_width + $bank_channel}]

    # Row groups 0 and 1 stack along the west edge, 1 on top.
    set west_x [expr {$m + $edge_gap}]
    set top_y [expr {$side - $m - $edge_gap - $bank_height}]
    place_pair $banks 1 $west_x $top_y
    place_pair $banks 0 $west_x [expr {$top_y - $pair_gap - $bank_height}]

    # Row groups 2 and 3 stand side by side at the east end of the south edge.
    set south_y [expr {$m + $edge_gap}]
    set east_x [expr {$side - $m - $edge_gap - $pair_width}]
    place_pair $banks 3 $east_x $south_y
    place_pair $banks 2 [expr {$east_x - $pair_gap - $pair_width}] $south_y

    # The line buffers stand in the north-east corner of the west arm with their
    # pins toward the strip along the notch edge. Side by side they leave the
    # strip narrower, so they stack when that would go under 24 um.
    set line_x [expr {$west_x + $pair_width + $line_gap}]
    set line_y [expr {$side - $m - $edge_gap - $line_height}]
    set strip [expr {$notch_x - $m - ($line_x + 2 * $bank_width + $pair_gap)}]
    if {$strip >= 24.0} {
        place_macro -macro_name [[dict get $lines 0] getName] -location [list $line_x $line_y] -orientation MY
        place_macro -macro_name [[dict get $lines 1] getName] -location [list [expr {$line_x + $bank_width + $pair_gap}] $line_y] -orientation MY
    } else {
        set line_x [expr {max($line_x, $notch_x - $m - $strip_width - $bank_width)}]
        set strip [expr {$notch_x - $m - $line_x - $bank_width}]
        place_macro -macro_name [[dict get $lines 0] getName] -location [list $line_x $line_y] -orientation MY
        place_macro -macro_name [[dict get $lines 1] getName] -location [list $line_x [expr {$line_y - $pair_gap - $line_height}]] -orientation MY
    }
    set west_free [expr {$top_y - $pair_gap - $bank_height - $m}]
    set south_end [expr {$east_x - $pair_gap - $pair_width - $edge_gap - 2.0}]
} else {
    set bank_master [[dict get $banks 0] getMaster]
    set line_master [[dict get $lines 0] getMaster]
    set bank_width [um [$bank_master getWidth]]
    set bank_height [um [$bank_master getHeight]]
    set line_width [um [$line_master getWidth]]
    set line_height [um [$line_master getHeight]]
    set pair_width [expr {2 * $bank_width + $bank_channel}]

    # The line buffers stack in one column by the strip along the notch edge,
    # pins east, as in the eight-bank block, so the strip keeps its width.
    set line_x [expr {$notch_x - $m - $strip_width - $line_width}]
    set line_y [expr {$side - $m - $edge_gap - $line_height}]
    set line_low_y [expr {$line_y - $pair_gap - $line_height}]
    place_macro -macro_name [[dict get $lines 0] getName] -location [list $line_x $line_y] -orientation MY
    place_macro -macro_name [[dict get $lines 1] getName] -location [list $line_x $line_low_y] -orientation MY
    set strip [expr {$notch_x - $m - $line_x - $line_width}]

    # Row groups 0 and 1 face each other in the west arm, above the depth
    # pins and one keep-out under the lower line buffer. Abutted, the bank's
    # obstruction came within the wide-metal spacing of the line buffer's
    # lowest pin, and the router could not close it.
    set west_x [expr {$m + $edge_gap}]
    set west_y [expr {$line_low_y - $macro_halo - $bank_height}]
    place_pair $banks 0 $west_x $west_y

    # Row groups 2 and 3 face each other at the east end of the south edge.
    set south_y [expr {$m + $edge_gap}]
    set east_x [expr {$side - $m - $edge_gap - $pair_width}]
    place_pair $banks 1 $east_x $south_y

    # The pins keep the eight-bank block's stretches.
    set slot_top_y [expr {$side - $m - $edge_gap - $slot_bank_height}]
    set west_free [expr {$slot_top_y - $pair_gap - $slot_bank_height - $m}]
    set slot_east_x [expr {$side - $m - $edge_gap - $slot_pair_width}]
    set south_end [expr {$slot_east_x - $pair_gap - $slot_pair_width - $edge_gap - 2.0}]
    puts [format "FLOORPLAN west pair at (%.2f, %.2f), south pair at (%.2f, %.2f), each %.2f x %.2f um with a %.2f um channel" \
        $west_x $west_y $east_x $south_y $pair_width $bank_height $bank_channel]
}
puts [format "FLOORPLAN strip along the notch edge %.1f um wide" $strip]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# TAPS
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
proc ports {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
        }
    }
    return [lsort -dictionary -unique $names]
}

proc place_row {names layer edge start {pitch ""}} {
    if {$pitch eq ""} { set pitch $::pin_pitch }
    set position $start
    foreach name $names {
        switch $edge {
            west  { place_pin -pin_name $name -layer $layer -location [list 0 $position] -force_to_die_boundary }
            south { place_pin -pin_name $name -layer $layer -location [list $position 0] -force_to_die_boundary }
            notch {
                set track [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}]
                place_pin -pin_name $name -layer $layer -location [list [expr {$::notch_x - $::notch_pin_inset - 0.042}] $track] -pin_size {0.084 0.024}
            }
        }
        set position [expr {$position + $pitch}]
    }
    return $position
}

# Depth pins sit in the free stretch of the west edge under the bank pairs.
set west_names [concat [ports {core_clk core_rst_n}] [ports depth_*]]
set west_start [expr {$m + max(0.5, ($west_free - [llength $west_names] * $pin_pitch) / 2)}]
set west_end [place_row $west_names M4 west $west_start]
# South pins stay west of the south bank pairs, closer than the usual pitch
# where the stretch needs it, on whole M5 tracks.
set test_names [concat [ports {scan_en test_mode}] [ports scan_in*] [ports scan_out*]]
set fabric_names [concat [ports {hclk hresetn}] [ports ahb_*] [ports irq]]
set overlay_names [ports overlay_*]
set south_count [expr {[llength $test_names] + [llength $fabric_names] + [llength $overlay_names]}]
set south_pitch [expr {min($pin_pitch, floor(($south_end - $south_pin_start - 4.0) / $south_count / 0.048) * 0.048)}]
set next [place_row $test_names M5 south $south_pin_start $south_pitch]
set next [place_row $fabric_names M5 south [expr {$next + 2.0}] $south_pitch]
set south_last [place_row $overlay_names M5 south [expr {$next + 2.0}] $south_pitch]
place_row [ports alpha_*] M4 notch [expr {$notch_y + $notch_pin_start}]
if {$bank_count == 4} {
    if {$west_y < $west_end} {
        error [format "the west pair at y %.2f stands beside the depth pins, which reach %.2f" $west_y $west_end]
    }
    if {$east_x - $macro_halo < $south_last} {
        error [format "the south pair's keep-out at x %.2f reaches the south pins, which end at %.2f" [expr {$east_x - $macro_halo}] $south_last]
    }
}

source flow/power.tcl
source flow/scan_swap.tcl

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def

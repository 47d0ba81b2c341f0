# Hold ECO on the routed and recovered layout. The fast corner is timed alone,
# on sign-off's extraction, and the constraints are read after the parasitics,
# so the repair sees the hold slack that sign-off reports.
set start_db $::env(FLOW_DIR)/5_recover.odb
set spef $::env(FLOW_DIR)/hold/recover.spef
set only_corner fast
set ::clock_tree_built 1
source flow/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $routing_layers -clock $clock_layers

# STARTING POINT
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
puts [format "HOLD before: worst hold %.2f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay min -group_path_count 20 -format end > $build/hold/before_ends.rpt

# REPAIR
# Hold cells and buffers stay RVT, so the Vt mix that recovery left is kept,
# and no cell already placed moves.
remove_fillers
global_route -start_incremental
set_dont_use [concat $dont_use {*_ASAP7_75t_L *_ASAP7_75t_SL}]
unset_dont_use [get_lib_cells [lmap cell $hold_cells { string map {* R} $cell }]]
repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_eco_options

set added {}
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend added $inst
        lappend touched $inst
    } elseif {[[$inst getMaster] getName] ne [lindex [dict get $before $name] 0]} {
        lappend touched $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# REROUTE
# Every net on a new or resized cell loses its wires and is routed again.
set rerouted {}
foreach inst $touched {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        dict set rerouted [$net getName] 1
    }
}
global_connect
global_route -end_incremental
detailed_route -output_drc $build/hold/route_drc.rpt -droute_end_iter 32
filler_placement $fill_cells
global_connect
check_placement

set area 0.0
foreach inst $added {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "HOLD added %d cells, %.2f um2; %d cells resized; %d nets routed again" \
    [llength $added] $area [expr {[llength $touched] - [llength $added]}] [dict size $rerouted]]

write_db $build/5_hold.odb
write_def $build/5_hold.def

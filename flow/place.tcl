set start_db $::env(FLOW_DIR)/1_floorplan.odb
source flow/setup.tcl
set block [ord::get_db_block]

set_routing_layers -signal $routing_layers -clock $clock_layers

# LOGIC STRIP
# The dilation and compare registers stay in the strip along the notch edge,
# between the line buffer pins and the alpha pins. Their logic follows them.
set strip_box [list [expr {$notch_x - $core_margin - $strip_width}] [expr {$notch_y - $strip_extension}] \
    [expr {$notch_x - $core_margin}] [expr {$die_side - $core_margin}]]
set region [odb::dbRegion_create $block strip]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}[lmap value $strip_box { expr {round($value * [$block getDefUnits])} }]
set group [odb::dbGroup_create $region strip]
set fenced 0
foreach inst [$block getInsts] {
    if {[regexp $strip_pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
        $group addInst $inst
        incr fenced
    }
}
puts "PLACEMENT $fenced registers of the dilation and compare units kept to the strip"

# DEPTH PORT REGISTERS
# The depth input's port registers stay beside the depth pins, where the
# placer would otherwise pull them toward the reprojection.
set port_groups {}
if {[info exists port_register_pattern]} {
    set low 1e30
    set high -1e30
    foreach bterm [$block getBTerms] {
        if {![string match depth_* [$bterm getName]]} continue
        set box [$bterm getBBox]
        set low [expr {min($low, [$box yMin])}]
        set high [expr {max($high, [$box yMax])}]
    }
    set reach [expr {round($port_register_reach * [$block getDefUnits])}]
    set margin [expr {round($core_margin * [$block getDefUnits])}]
    set port_region [odb::dbRegion_create $block depth_ports]
    $port_region setRegionType INCLUSIVE
    odb::dbBox_create $port_region $margin [expr {max($margin, $low - $reach / 4)}] [expr {$margin + $reach}] [expr {$high + $reach / 4}]
    set port_group [odb::dbGroup_create $port_region depth_ports]
    set held 0
    foreach inst [$block getInsts] {
        if {[regexp $port_register_pattern [$inst getName]]} {
            $port_group addInst $inst
            incr held
        }
    }
    lappend port_groups $port_group $port_region
    puts "PLACEMENT $held depth port registers kept within $port_register_reach um of the depth pins"
}

# INNER CORNER
# The eye-pixel FIFO and the splat stay together at the inner corner of the
# L, by the crossbar root, on one part of the clock tree.
if {[info exists corner_pattern]} {
    lassign $corner_size width height
    set units [$block getDefUnits]
    set corner_region [odb::dbRegion_create $block corner]
    $corner_region setRegionType INCLUSIVE
    odb::dbBox_create $corner_region {*}[lmap value [list [expr {$notch_x - $core_margin - $width / 2}] [expr {$notch_y - $strip_extension - $height}] \
        [expr {$notch_x - $core_margin + $width / 2}] [expr {$notch_y - $strip_extension}]] { expr {round($value * $units)} }]
    set corner_group [odb::dbGroup_create $corner_region corner]
    set held 0
    foreach inst [$block getInsts] {
        if {[regexp $corner_pattern [$inst getName]]} {
            $corner_group addInst $inst
            incr held
        }
    }
    lappend port_groups $corner_group $corner_region
    puts "PLACEMENT $held registers of the eye-pixel FIFO and the splat kept to the inner corner"
}

# REPROJECTION
# The reprojection stays in the block's own box, the four-bank block's in
# the west arm's north part with the depth input and the configuration that
# feed it. Only its eye-pixel output registers are free to sit nearer the
# FIFO or the splat.
if {[info exists reprojection_box]} {
    set units [$block getDefUnits]
    set reprojection_region [odb::dbRegion_create $block reprojection]
    $reprojection_region setRegionType INCLUSIVE
    odb::dbBox_create $reprojection_region {*}[lmap value $reprojection_box { expr {round($value * $units)} }]
    set reprojection_group [odb::dbGroup_create $reprojection_region reprojection]
    set held 0
    foreach inst [$block getInsts] {
        if {[regexp {^u_reproject\.} [$inst getName]] && ![regexp {^u_reproject\.eye_} [$inst getName]]} {
            $reprojection_group addInst $inst
            incr held
        }
    }
    lappend port_groups $reprojection_group $reprojection_region
    puts [format "PLACEMENT %d registers of the reprojection kept to x %.2f to %.2f, y %.2f to %.2f um" $held {*}[lmap index {0 2 1 3} { lindex $reprojection_box $index }]]
}

# FIRST PLACEMENT
global_placement -density $place_density -timing_driven -skip_io
source flow/scan_stitch.tcl
source flow/spares.tcl

# PLACEMENT WITH CHAINS
# Every switching port gets a buffer of its own next to its pin.
buffer_ports -inputs -outputs
global_placement -density $place_density -timing_driven -incremental
estimate_parasitics -placement
repair_design
# A block that sets slack_map writes its slack map around the setup repair.
if {[info exists slack_map]} { source flow/slack_map.tcl; write_slack_map before }
repair_timing -setup
if {[info exists slack_map]} { write_slack_map after }
detailed_placement
global_connect

# The strip only guides placement. Later stages move its cells freely, so
# that clock and hold buffers are legalized without it.
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region
foreach {port_group port_region} $port_groups {
    odb::dbGroup_destroy $port_group
    odb::dbRegion_destroy $port_region
}

# CHECKS
# The stage fails on an illegal cell or macro, a supply pin off its net, a
# broken supply grid or an endpoint that the constraints leave untimed.
check_placement
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $loose]} { error "supply pins off the grid: [lrange $loose 0 9]" }
check_power_grid -net VDD
check_power_grid -net VSS
with_output_to_variable setup_report { check_setup -verbose }
if {[string trim $setup_report] ne ""} {
    puts $setup_report
    error "the constraints leave paths untimed"
}

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 40 -format end > $build/place_endpoints.rpt
report_checks -path_delay max -group_path_count 10 > $build/place_paths.rpt
report_design_area

write_db $build/2_place.odb
write_def $build/placed.def
write_verilog $build/placed.v

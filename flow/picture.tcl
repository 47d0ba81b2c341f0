source flow/config.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach master $sram_masters { read_lef $platform/lef/$master.lef }
read_def $::env(PICTURE_DEF)
set picture_resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.25}]

# Cells and macros over the outline, without the supply and signal wiring.
# A routed picture keeps the signal and clock wiring and drops the grid.
set routed [expr {[info exists ::env(PICTURE_ROUTED)] && $::env(PICTURE_ROUTED)}]
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} continue
    if {$routed && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= 7} continue
    lappend options [list "Layers/[$layer getName]" false]
}
foreach kind [expr {$routed ? {Power Ground} : {Signal Power Ground Clock}}] {
    lappend options [list "Nets/$kind" false]
}
save_image -resolution $picture_resolution {*}[concat {*}[lmap option $options { list -display_option $option }]] $::env(PICTURE)

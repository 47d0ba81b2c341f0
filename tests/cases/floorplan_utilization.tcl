# A copy of a placed design with unconnected buffers stacked on one placed
# cell, until cells and macros fill the L core by CASE_ABOVE per cent more
# than the top of the block's utilization band.
set platform $::env(PLATFORM_DIR)
source $::env(SETTINGS)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach master $sram_masters { read_lef $platform/lef/$master.lef }
read_def $::env(CASE_DEF)
set block [ord::get_db_block]
set units [$block getDefUnits]

set area 0.0
set anchor ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {$anchor eq "" && [regexp {^SDFH} [$master getName]]} { set anchor $inst }
}
set die [$block getDieArea]
set side [expr {double([$die xMax]) / $units}]
set notch_x [expr {round($side * (1.0 - $notch_width) / 0.054) * 0.054}]
set notch_y [expr {round($side * (1.0 - $notch_height) / 0.27) * 0.27}]
set l_core [expr {($side - 2 * $core_margin) ** 2 - ($side - $notch_x) * ($side - $notch_y)}]
set wanted [expr {([lindex $utilization_band 1] + $::env(CASE_ABOVE)) / 100.0 * $l_core}]

set buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight] / $units / $units}]
set count [expr {int(ceil(($wanted - $area) / $buffer_area))}]
lassign [$anchor getLocation] x y
for {set index 0} {$index < $count} {incr index} {
    set inst [odb::dbInst_create $block $buffer case_filler_$index]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
puts [format "CASE %d buffers at (%.2f, %.2f) take %.1f %% of the L core to %.1f %%" $count [expr {double($x) / $units}] \
    [expr {double($y) / $units}] [expr {100.0 * $area / $l_core}] [expr {100.0 * ($area + $count * $buffer_area) / $l_core}]]
write_def $::env(CASE_OUT)

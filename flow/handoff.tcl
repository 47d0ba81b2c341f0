# Views for chip integration, from the final database. Each corner's timing
# view is written in a session of its own, so that the fast view never
# carries the slow corner's delays.
source flow/config.tcl
set_thread_count $::env(THREADS)
set corner $::env(HANDOFF_CORNER)
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff

# LIBRARIES OF THE CORNER
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach master $sram_masters { read_lef $platform/lef/$master.lef }
if {$corner eq "ff"} {
    set libs $fast_libs
} else {
    set libs $corner_libs
}
foreach lib $libs { read_liberty $lib }
foreach master $sram_masters { read_liberty $platform/lib/NLDM/$master.lib }

set database [expr {[info exists ::env(HANDOFF_DB)] ? $::env(HANDOFF_DB) : "$build/6_final.odb"}]
if {[string match *.def $database]} {
    read_def $database
} else {
    read_db $database
}
read_spef [expr {[info exists ::env(HANDOFF_SPEF)] ? $::env(HANDOFF_SPEF) : "$build/final/occ_final.spef"}]
set ::clock_tree_built 1

# The shift mode gives its constraints alone.
if {$corner eq "shift"} {
    read_sdc constraints/occ_shift.sdc
    write_sdc -no_timestamp $handoff/${cell_name}_shift.sdc
    exit
}
# The integrator's own driver stands at each input, so the timing view is
# written without the block's assumed BUFx4 driver, which would otherwise add
# its delay to every arc. The constraints are read with that command muted.
rename set_driving_cell block_set_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/occ_func.sdc
write_timing_model -library_name ${cell_name}_$corner -cell_name $cell_name $handoff/${cell_name}_$corner.lib

# CORNER-FREE VIEWS
if {$corner eq "ss"} {
    write_verilog $handoff/$cell_name.v
    # The abstract closes the bounding box, notch included, so a later step
    # clips it to the L and opens the notch pins' paths.
    write_abstract_lef -bloat_occupied_layers [expr {[info exists ::env(HANDOFF_BOX)] ? $::env(HANDOFF_BOX) : "$build/final/occ_box.lef"}]
}

# The constraints handed over keep the block's driver.
if {$corner eq "ss"} {
    rename set_driving_cell {}
    rename block_set_driving_cell set_driving_cell
    read_sdc constraints/occ_func.sdc
    write_sdc -no_timestamp $handoff/${cell_name}_func.sdc
}

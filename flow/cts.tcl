set start_db $::env(FLOW_DIR)/2_place.odb
set fast_corner 1
source flow/setup.tcl
set block [ord::get_db_block]
set_routing_layers -signal $routing_layers -clock $clock_layers
set_wire_rc -clock -layer M5

# ROOT
# The core tree starts from a buffer at the inner corner of the L, which is
# about as far from both arms.
set root [insert_buffer -buffer_cell $clock_root_buffer -net [get_nets core_clk] \
    -location [list [expr {$notch_x - $clock_root_offset}] [expr {$notch_y - $clock_root_offset}]] \
    -buffer_name core_clk_root -net_name core_clk_tree]
set_dont_touch $root

# SRAM CLOCKS
# A clock buffer from the tree's list drives each macro pin from its gate,
# since the gate alone gives the 25 fF pin far too slow an edge. The pins are
# scheduled ahead of the registers' mean, which the tree builder builds as
# skew from a latency set on each pin, and drops from the constraints.
source flow/sram_clock.tcl
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    set name [string map {. _} [$inst getName]]_clock
    insert_buffer -buffer_cell $sram_clock_buffer -net [get_nets -of_objects [get_pins [$inst getName]/clk]] \
        -location [list [um $x] [um $y]] -buffer_name $name -net_name $name
    lappend sram_clock_pins [$inst getName]/clk
}

# Two ways to build the offset. With "latency" the tree builder is asked for
# it on each pin and delays the registers. With "branch" the tree is built
# plain, and each SRAM gate is then moved up the tree to the buffer whose
# arrival puts its pin the offset ahead of the registers' mean.
if {$sram_clock_scheme eq "latency"} {
    set_clock_latency [expr {-$sram_clock_latency}] [get_pins $sram_clock_pins]
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] {*}$tree_options
report_cts
if {$sram_clock_scheme eq "latency"} {
    unset_clock_latency [get_pins $sram_clock_pins]
}

# EARLY SRAM BRANCH
# The gate and its buffer keep their delay, so the gate's clock pin must
# arrive that much ahead of the pin's target. Each candidate is a tree
# buffer's output, with an estimate of the wire to the gate on M5. A second
# pass corrects each target by what the first one missed.
if {$sram_clock_scheme eq "branch"} {
    set ::clock_tree_built 1
    read_sdc constraints/occ_func.sdc
    estimate_parasitics -placement
    set taps {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni [concat $clock_buffers $clock_root_buffer]} continue
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || ![string match *core_clk_tree* [[$output getNet] getName]]} continue
        lassign [$output getAvgXY] found x y
        lappend taps [list [$output getNet] [rise_arrival [get_pins [$inst getName]/Y] slow] $x $y]
    }
    set correction {}
    foreach pass {1 2} {
        set mean [mean_clock_arrival core_clk slow]
        foreach pin $sram_clock_pins {
            set gate [get_pins [regsub {u_macro/clk$} $pin u_gate.u_icg/CLK]]
            set ahead [expr {$mean - [rise_arrival [get_pins $pin] slow]}]
            if {$pass == 2} { dict incr correction $pin [expr {round($ahead - $sram_branch_offset)}] }
            set delay [expr {[rise_arrival [get_pins $pin] slow] - [rise_arrival $gate slow]}]
            set target [expr {$mean - $sram_branch_offset - $delay + ($pass == 2 ? [dict get $correction $pin] : 0)}]
            set gate_term [$block findITerm [get_full_name $gate]]
            lassign [$gate_term getAvgXY] found gx gy
            set best ""
            set best_error 1e30
            foreach tap $taps {
                lassign $tap net arrival x y
                set length [um [expr {abs($x - $gx) + abs($y - $gy)}]]
                if {$length > $sram_branch_reach} continue
                set error [expr {abs($arrival + 0.1 * $length + 0.0017 * $length * $length - $target)}]
                if {$error < $best_error} {
                    set best_error $error
                    set best $net
                }
            }
            if {$best eq ""} { error "no tree buffer within $sram_branch_reach um of [get_full_name $gate]" }
            if {$pass == 2 && abs($ahead - $sram_branch_offset) < 15} continue
            set name [string map {. _} [regsub {/CLK$} [get_full_name $gate] ""]]_branch
            if {$pass == 2 && [$block findInst $name] ne "NULL"} continue

            # Where no tree buffer is early enough, a buffer beside the gate
            # takes the clock from the root's net.
            if {$best_error > 30} {
                set root_net [$block findNet [get_full_name [get_nets -of_objects [get_pins -of_objects $root -filter "direction == output"]]]]
                odb::dbITerm_disconnect $gate_term
                odb::dbITerm_connect $gate_term $root_net
                insert_buffer -buffer_cell $sram_branch_buffer -load_pins [list $gate] \
                    -location [list [um $gx] [um $gy]] -buffer_name $name -net_name $name
                puts [format "SRAM BRANCH pass %d %s from the root through %s" $pass [get_full_name $gate] $name]
                continue
            }
            odb::dbITerm_disconnect $gate_term
            odb::dbITerm_connect $gate_term $best
            puts [format "SRAM BRANCH pass %d %s from %s, %.1f ps off its target of %.1f ps" $pass [get_full_name $gate] [$best getName] $best_error $target]
        }
        detailed_placement
        estimate_parasitics -placement
    }
}

source flow/scan_order.tcl

# TIMING AFTER THE TREE
# The constraints are read again with the tree built, so that the port
# budgets count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc constraints/occ_func.sdc
estimate_parasitics -placement
report_sram_clocks {slow fast}
report_sram_inputs
check_sram_clocks slow slow
check_sram_clocks fast fast

# Setup is repaired in functional mode alone, as sign-off times it. With
# scan enable free, repair chased 1,300 scan-enable and scan-out ends that
# no mode times at this period, and grew the flops. Hold is repaired with
# it free, so that shift paths are covered.
repair_timing -setup {*}$setup_repair_options
unset_case_analysis [get_ports {scan_en test_mode}]

# Hold repair alone may use the kit's hold cells.
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
global_connect
check_placement

report_clock_skew
report_clock_latency -include_internal_latency -clock core_clk > $build/cts_latency.rpt
report_sram_clocks {slow fast}
report_sram_inputs
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 > $build/cts_paths.rpt
report_checks -path_delay min -group_path_count 10 > $build/cts_hold.rpt

write_db $build/3_cts.odb
write_def $build/3_cts.def
write_verilog $build/cts.v

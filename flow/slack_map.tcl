# SLACK MAP
# Written by the placement stage of a block that sets slack_map, before and
# after the setup repair: the worst 200 core endpoints, the SRAM input and
# read paths, and every core port path, for the ranking of RTL changes.
proc write_slack_map {tag} {
    set dir $::build/slack_map
    file mkdir $dir
    estimate_parasitics -placement
    report_checks -path_delay max -path_group core_clk -group_path_count 200 -endpoint_path_count 1 \
        -format end > $dir/${tag}_core.rpt
    report_checks -path_delay max -path_group core_clk -group_path_count 200 -endpoint_path_count 1 \
        -fields {input_pin} -format full_clock > $dir/${tag}_core_paths.rpt
    set macros [get_cells -hierarchical *u_macro]
    set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
    set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
    report_checks -path_delay max -to $macro_inputs -group_path_count 40 -endpoint_path_count 1 \
        -format end > $dir/${tag}_sram_inputs.rpt
    report_checks -path_delay max -through $macro_outputs -group_path_count 40 -endpoint_path_count 1 \
        -format full_clock > $dir/${tag}_sram_reads.rpt
    # The core streams' ports; port budgets follow the tree, so before it
    # these paths are only a ranking.
    report_checks -path_delay max -from [get_ports -filter "direction == input" {depth_* overlay_* alpha_*}] -group_path_count 400 \
        -endpoint_path_count 1 -format end > $dir/${tag}_port_inputs.rpt
    report_checks -path_delay max -to [get_ports -filter "direction == output" {depth_* overlay_* alpha_*}] -group_path_count 400 \
        -endpoint_path_count 1 -format end > $dir/${tag}_port_outputs.rpt
    with_output_to_variable worst { report_worst_slack -max -digits 1 }
    puts "SLACK MAP $tag: [string trim $worst], reports in $dir"
}

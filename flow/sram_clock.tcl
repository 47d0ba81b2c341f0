# SRAM CLOCK REPORT
# Each macro clock pin's arrival against the registers' mean and its slew,
# both taken halfway between the early and the late arrival,
# and the slack at its gate's enable. With two corners loaded, slew and
# slack are the worse of the two. A session with one corner names the scene
# default.
proc rise_arrival {pin scene} {
    if {$scene eq "default"} {
        with_output_to_variable text { report_arrival $pin }
    } else {
        with_output_to_variable text { report_arrival -scene $scene $pin }
    }
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "no rising arrival at $pin: $text" }
    return [expr {($early + $late) / 2.0}]
}

proc report_sram_clocks {scenes} {
    foreach scene $scenes {
        puts [format "CLOCK MEAN core_clk %s %.1f ps" $scene [mean_clock_arrival core_clk [expr {$scene eq "default" ? "" : $scene}]]]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $::sram_masters} continue
        set name [$inst getName]
        set pin [get_pins $name/clk]
        set enable [get_pins [regsub {u_macro$} $name u_gate.u_icg]/ENA]
        set line [format "SRAM CLOCK %-26s" $name]
        foreach scene $scenes {
            set mean [mean_clock_arrival core_clk [expr {$scene eq "default" ? "" : $scene}]]
            set ahead [expr {$mean - [rise_arrival $pin $scene]}]
            append line [format " %s %5.1f ps ahead," $scene $ahead]
        }
        append line [format " slew %4.1f ps, enable setup %6.1f ps, hold %5.1f ps" \
            [get_property $pin slew_max] [get_property $enable slack_max] [get_property $enable slack_min]]
        puts $line
    }
}

# The worst setup and hold slack over each macro's inputs.
proc report_sram_inputs {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $::sram_masters} continue
        set setup 1e30
        set hold 1e30
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
            if {[get_property $pin name] eq "clk"} continue
            set setup [expr {min($setup, [get_property $pin slack_max])}]
            set hold [expr {min($hold, [get_property $pin slack_min])}]
        }
        puts [format "SRAM INPUTS %-26s setup %6.1f ps, hold %6.1f ps" [$inst getName] $setup $hold]
    }
}

# The stage fails when a pin falls outside the offset's window, so that a
# change of the tree or its settings cannot drop the offset unseen.
proc check_sram_clocks {scene corner} {
    set mean [mean_clock_arrival core_clk [expr {$scene eq "default" ? "" : $scene}]]
    set misses {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $::sram_masters} continue
        set ahead [expr {$mean - [rise_arrival [get_pins [$inst getName]/clk] $scene]}]
        if {$corner eq "slow"} {
            lassign $::sram_clock_window least most
        } else {
            set least $::sram_clock_least_fast
            set most 1e30
        }
        if {$ahead < $least || $ahead > $most} { lappend misses [format "%s %.1f ps" [$inst getName] $ahead] }
    }
    if {[llength $misses]} {
        error "SRAM CLOCK FAIL at the $corner corner, outside the offset's window: [join $misses {, }]"
    }
    puts "SRAM CLOCK PASS at the $corner corner"
}

# Counts the hold buffers of a layout by the pin that each string of them
# ends on: scan input, SRAM input (or the gate just ahead of one), flop data
# input, port buffer or other.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach master [list [expr {[info exists ::env(BANK_MACRO)] ? $::env(BANK_MACRO) : "fakeram_256x128"}] fakeram_256x64] { read_lef $platform/lef/$master.lef }
read_def $::env(HOLD_INPUT)
set block [ord::get_db_block]

proc is_hold {inst} { return [string match hold* [$inst getName]] }

# A gate whose output drives a macro pin, such as the AND ahead of the SRAM
# write data.
proc feeds_sram {inst} {
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach iterm [[$output getNet] getITerms] {
            if {[[$iterm getInst] getMaster] ne "" && [[[$iterm getInst] getMaster] isBlock]} { return 1 }
        }
    }
    return 0
}

# The pins that a string of hold buffers ends on.
proc ends {inst} {
    set found {}
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} { return {} }
    foreach bterm [$net getBTerms] { lappend found port }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[is_hold $load]} {
            lappend found {*}[ends $load]
            continue
        }
        set master [$load getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
            lappend found sram
        } elseif {[string match SDFH* [$master getName]] && $pin eq "SI"} {
            lappend found scan
        } elseif {[string match *DFF* [$master getName]] || [string match SDFH* [$master getName]]} {
            lappend found flop
        } elseif {[regexp {^(input|output)[0-9]+$} [$load getName]]} {
            lappend found port
        } elseif {[feeds_sram $load]} {
            lappend found sram
        } else {
            lappend found other
        }
    }
    return $found
}

set counts [dict create scan 0 sram 0 flop 0 port 0 other 0]
set total 0
set area 0.0
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    incr total
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6 / 1.0}]
    set classes [lsort -unique [ends $inst]]
    # A buffer that feeds several classes counts under the first of scan, sram, flop, port.
    set class other
    foreach candidate {scan sram flop port} { if {$candidate in $classes} { set class $candidate; break } }
    dict incr counts $class
}
set dbu [$block getDefUnits]
puts [format "HOLD BUFFERS %d, %.1f um2: scan hop %d, SRAM input %d, flop data %d, port %d, other %d" \
    $total [expr {$area * 1e6 / $dbu / $dbu}] [dict get $counts scan] [dict get $counts sram] [dict get $counts flop] [dict get $counts port] [dict get $counts other]]

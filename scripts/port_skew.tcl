source flow/config.tcl

# SESSION
# Both corners are loaded in one session. Parasitics come from a SPEF when
# SKEW_SPEF names one, and from placement estimates otherwise, as the clock
# tree stage times them.
if {![info exists ::env(SKEW_INPUT)]} { error "port_skew: set SKEW_INPUT to a .odb or .def after the clock tree" }
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach master $sram_masters { read_lef $platform/lef/$master.lef }
define_corners slow fast
foreach corner {slow fast} process {SS FF} {
    foreach lib $corner_libs { read_liberty -corner $corner [string map [list _SS_ _${process}_] $lib] }
    foreach master $sram_masters { read_liberty -corner $corner $platform/lib/NLDM/$master.lib }
}
switch -glob -- $::env(SKEW_INPUT) {
    *.odb { read_db $::env(SKEW_INPUT) }
    *.def { read_def $::env(SKEW_INPUT) }
    default { error "port_skew: $::env(SKEW_INPUT) is no .odb or .def" }
}
set ::clock_tree_built 1
read_sdc constraints/occ_func.sdc
source $platform/setRC.tcl
if {[info exists ::env(SKEW_SPEF)]} {
    foreach corner {slow fast} { read_spef -corner $corner $::env(SKEW_SPEF) }
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
set block [ord::get_db_block]

# PORT GROUPS
set groups {
    depth   {depth_*}
    overlay {overlay_*}
    alpha   {alpha_*}
    AHB     {ahb_* hresetn}
    irq     {irq}
}

# REGISTERS
# The search for port registers stops at every register, clock gate and
# macro. Macros and clock gates are no sinks of the tree and take no part in
# the mean.
set gates [lmap cell [get_lib_cells */ICG*] { get_name $cell }]
set stops {}
foreach cell [all_registers -cells] { dict set stops [[sta::sta_to_db_inst $cell] getName] 1 }
set sinks {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $gates} continue
    dict set sinks [$inst getName] $pin
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $gates} { dict set stops [$inst getName] 1 }
}

proc register_of {inst} {
    if {[dict exists $::sinks [$inst getName]]} { return [$inst getName] }
    return ""
}

# Registers that an input reaches, or that drive an output, through logic alone.
proc port_registers {port} {
    set net [[$::block findBTerm $port] getNet]
    if {$net eq "NULL"} { return {} }
    set found {}
    set seen [dict create [$net getName] 1]
    set queue [list $net]
    set inward [expr {[[$::block findBTerm $port] getIoType] eq "INPUT"}]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {$inward != [$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} continue
            set inst [$iterm getInst]
            set name [$inst getName]
            if {[dict exists $::stops $name]} {
                set register [register_of $inst]
                if {$register ne ""} { dict set found $register 1 }
                continue
            }
            foreach next [$inst getITerms] {
                if {$inward ? ![$next isOutputSignal] : ![$next isInputSignal]} continue
                set other [$next getNet]
                if {$other eq "NULL" || [$other getSigType] ne "SIGNAL" || [dict exists $seen [$other getName]]} continue
                dict set seen [$other getName] 1
                lappend queue $other
            }
        }
    }
    return [dict keys $found]
}

# ARRIVALS
# A register's arrival is midway between the early and late arrival of the
# rising clock edge at its clock pin, as the port budgets take it.
proc arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    foreach line [split $text \n] {
        if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
            set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
            return [list $clock [expr {($early + $late) / 2.0 - $edge}]]
        }
    }
    error "port_skew: no rising clock arrival at [get_full_name $pin] in $corner"
}

set corners {slow fast}
set latency {}
dict for {name pin} $sinks {
    foreach corner $corners {
        lassign [arrival $pin $corner] clock time
        dict set latency $corner $clock $name $time
    }
}

# INSERTION DELAY
# A port register may lie 5% of its clock's period or 30 ps from the mean
# arrival, whichever is larger. SKEW_BOUND_PS replaces that bound.
set failures 0
puts [format "%-8s %-6s %6s %9s %9s %9s %9s" clock corner sinks mean min max bound]
foreach corner $corners {
    dict for {clock times} [dict get $latency $corner] {
        set values [dict values $times]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set period [get_property [get_clocks $clock] period]
        set bound [expr {max(30.0, 0.05 * $period)}]
        if {[info exists ::env(SKEW_BOUND_PS)]} { set bound $::env(SKEW_BOUND_PS) }
        dict set means $corner $clock $mean
        dict set bounds $clock $bound
        puts [format "%-8s %-6s %6d %9.1f %9.1f %9.1f %9.1f" $clock $corner [llength $values] \
            $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $bound]
    }
}

# PORT REGISTERS
puts ""
puts [format "%-8s %-6s %-8s %9s %9s %9s %9s %9s  %s" group corner clock registers earliest latest spread offset worst]
foreach {group patterns} $groups {
    set registers {}
    foreach port [get_ports $patterns] {
        foreach register [port_registers [get_full_name $port]] { dict set registers $register 1 }
    }
    set registers [dict keys $registers]
    if {![llength $registers]} {
        puts "FAIL  $group: no register found on its port paths"
        incr failures
        continue
    }
    foreach corner $corners {
        set by_clock {}
        foreach register $registers {
            dict for {clock times} [dict get $latency $corner] {
                if {[dict exists $times $register]} { dict lappend by_clock $clock $register }
            }
        }
        dict for {clock members} $by_clock {
            set mean [dict get $means $corner $clock]
            set bound [dict get $bounds $clock]
            set times [lmap register $members { dict get $latency $corner $clock $register }]
            set worst ""
            set offset -1.0
            set over 0
            foreach register $members time $times {
                set apart [expr {abs($time - $mean)}]
                if {$apart > $bound} {
                    puts [format "FAIL  %s %s %s at %.1f ps, %.1f ps from the mean of %.1f" $group $corner $register $time $apart $mean]
                    incr over
                }
                if {$apart > $offset} { set offset $apart; set worst $register }
            }
            set earliest [tcl::mathfunc::min {*}$times]
            set latest [tcl::mathfunc::max {*}$times]
            puts [format "%-8s %-6s %-8s %9d %9.1f %9.1f %9.1f %9.1f  %s" $group $corner $clock [llength $members] \
                $earliest $latest [expr {$latest - $earliest}] $offset $worst]
            incr failures $over
        }
    }
}

if {$failures} {
    puts "PORT SKEW FAIL: $failures port registers or groups out of bounds"
    exit 1
}
puts "PORT SKEW PASS"

# The status unit of the base RTL against the patched copy, register by
# register. Every register whose next state differs is written to ECO_CHANGED.
yosys read_slang --top occ_status $::env(ECO_BASE_RTL)
yosys rename occ_status base
yosys read_slang --top occ_status $::env(ECO_PATCHED_RTL)
yosys rename occ_status patched
yosys proc
yosys opt_clean
yosys equiv_make base patched compare
yosys hierarchy -top compare
yosys equiv_simple -seq 2
yosys equiv_induct
yosys tee -o $::env(ECO_CHANGED).log equiv_status

set changed {}
set file [open $::env(ECO_CHANGED).log]
while {[gets $file line] >= 0} {
    if {[regexp {Unproven \$equiv \S+ \\(\S+)_gold \[(\d+)\]} $line -> name bit]} {
        lappend changed "$name\[$bit\]"
    } elseif {[regexp {Unproven} $line]} {
        error "unparsed line: $line"
    }
}
close $file
if {![llength $changed]} { error "the patched status unit equals the base" }
set file [open $::env(ECO_CHANGED) w]
puts $file [join [lsort -dictionary $changed] \n]
close $file
puts "COMPARE [llength $changed] registers changed"

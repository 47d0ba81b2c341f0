# SCAN FLOPS
# Every register but the synchronizer stages becomes its SDFH twin, under the
# same name, with its scan enable on scan_en. The twin has more pins, so the
# flop is rebuilt rather than swapped in place. The scan inputs are joined
# when the chains are stitched after the first placement.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    set name [$inst getName]
    if {[string match $synchronizer_pattern $name]} {
        incr kept
        continue
    }
    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "SCAN swapped $swapped flops, kept $kept synchronizer flops off the chains"

# The four error counters hold at all ones, as a metal-only change on a
# released final layout, made on its status group's and clusters' spares.
source flow/config.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach master $sram_masters { read_lef $platform/lef/$master.lef }
read_def $::env(ECO_BASE_DEF)
set block [ord::get_db_block]
set out $::env(ECO_DIR)

set inst_names [lmap inst [$block getInsts] { $inst getName }]
proc find_one {pattern} {
    set found [lsearch -all -inline -regexp $::inst_names $pattern]
    if {[llength $found] != 1} { error "ECO: [llength $found] instances match $pattern" }
    return [[ord::get_db_block] findInst [lindex $found 0]]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "ECO: [$inst getName]/$pin is open" }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc mean {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# CHANGED REGISTERS
# The comparison of the patched RTL with the base names the registers whose
# next state changed: bit 0 of each saturating counter's increment register.
# The counters and their adders keep their logic.
set counters {}
set file [open $::env(ECO_CHANGED)]
while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq ""} continue
    if {![regexp {^increment\[(\d+)\]$} $line -> bit] || $bit % 5 != 0} { error "ECO: unexpected changed register $line" }
    lappend counters [expr {$bit / 5}]
}
close $file
set counters [lsort -integer $counters]
if {$counters ne $eco_counters} { error "ECO: changed counters $counters, expected $eco_counters" }

# BASE NETS
# Each counter bit is read from its flop's QN. The increment register's D
# moves to the gated event; its QN feeds the look-ahead as well as the adder.
set sites {}
foreach counter $counters {
    set bits {}
    for {set bit 0} {$bit < 32} {incr bit} {
        set flop [find_one "^u_status\\.counters\\\\\\\[[expr {$counter * 32 + $bit}]\\\\\\\]\\\$"]
        lappend bits [pin_net $flop QN]
        dict lappend sites $counter [centre $flop]
        if {$bit == 0} {
            dict set low_bit $counter $flop
            set inverters [lmap iterm [[pin_net $flop QN] getITerms] {
                if {![$iterm isInputSignal] || ![string match INV* [[[$iterm getInst] getMaster] getName]]} continue
                $iterm getInst
            }]
            if {![llength $inverters]} { error "ECO: bit 0 of counter $counter has no inverter on its QN" }
            dict set low_bit_true $counter [pin_net [lindex $inverters 0] Y]
        }
    }
    dict set bit_nets $counter $bits

    set flop [find_one "^u_status\\.increment\\\\\\\[[expr {$counter * 5}]\\\\\\\]\\\$"]
    dict set increment_flop $counter $flop
    dict set increment_net $counter [pin_net $flop QN]
    dict set event_net $counter [pin_net $flop D]
    dict lappend sites $counter [centre $flop]
    puts [format "ECO counter %d: increment %s, event %s, QN %s, bits %s" $counter [$flop getName] \
        [[dict get $event_net $counter] getName] [[dict get $increment_net $counter] getName] [join [lmap b $bits { $b getName }] " "]]
}

# Pins of every net before the patch, to tell nets that only gained pins.
proc pins_of {net} {
    lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }
}
set base_pins {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set base_pins [$net getName] [pins_of $net]
}

# STATUS GROUP
# One row of the status group serves one counter. Rows go to counters in the
# order that keeps the sum of distances from a row to its counter's cells least.
set rows {}
for {set row 0} {$row < $spare_status_rows} {incr row} {
    set cells [lsort [lmap inst [$block getInsts] {
        if {![string match spare_s${row}_* [$inst getName]]} continue
        $inst getName
    }]]
    dict set rows $row $cells
    dict set row_centre $row [mean [lmap name $cells { centre [$block findInst $name] }]]
}

proc permutations {items} {
    if {[llength $items] <= 1} { return [list $items] }
    set result {}
    foreach item $items {
        foreach rest [permutations [lsearch -all -inline -not -exact $items $item]] {
            lappend result [concat [list $item] $rest]
        }
    }
    return $result
}

set best {}
set best_cost 1e30
foreach order [permutations [dict keys $rows]] {
    set cost 0.0
    foreach counter $counters row $order {
        foreach site [dict get $sites $counter] {
            set cost [expr {$cost + [distance $site [dict get $row_centre $row]]}]
        }
    }
    if {$cost < $best_cost} {
        set best_cost $cost
        set best $order
    }
}

# GENERAL CLUSTERS
# Bit 0 and the increment meet in a general cluster beside bit 0's flop, so
# the increment's QN, which starts the adder's carry chain, gains little wire.
set clusters {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_g\d+)_} [$inst getName] -> cluster]} { dict lappend clusters $cluster [$inst getName] }
}

proc take_from {names kind count near} {
    global taken
    set cells [lsearch -all -inline -regexp $names "_${kind}(_\\d+)?\$"]
    set cells [lmap cell $cells { if {[dict exists $taken $cell]} continue; set cell }]
    set cells [lsort -command [list apply {{near a b} {
        set da [distance [centre [[ord::get_db_block] findInst $a]] $near]
        set db [distance [centre [[ord::get_db_block] findInst $b]] $near]
        expr {$da < $db ? -1 : $da > $db ? 1 : [string compare $a $b]}
    }} $near] $cells]
    if {[llength $cells] < $count} { error "ECO: [llength $cells] free $kind spares, $count needed" }
    set cells [lrange $cells 0 [expr {$count - 1}]]
    foreach cell $cells { dict set taken $cell 1 }
    return $cells
}
set taken {}
if {[file exists $out/shut_spares.txt]} {
    set file [open $out/shut_spares.txt]
    foreach name [split [string trim [read $file]] \n] { if {$name ne ""} { dict set taken $name 1 } }
    close $file
}

proc nearest_clusters {point} {
    upvar #0 clusters clusters block block
    lmap entry [lsort -real -index 1 [lmap name [dict keys $clusters] {
        list $name [distance [mean [lmap cell [dict get $clusters $name] { centre [$block findInst $cell] }]] $point]
    }]] { lindex $entry 0 }
}

proc take_near {kind point} {
    upvar #0 clusters clusters chosen chosen
    foreach cluster [nearest_clusters $point] {
        if {$cluster in [dict values $chosen]} continue
        if {[catch {take_from [dict get $clusters $cluster] $kind 1 $point} cells]} continue
        return $cells
    }
    error "ECO: no free $kind spare in any general cluster"
}

# A pin taken off a net, such as a spare's input off its tie net, changes
# that net too.
proc connect {name pin net} {
    set iterm [[[ord::get_db_block] findInst $name] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        lappend ::changed_nets [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType SIGNAL
    return $net
}

# PATCH
# full = bits 31 to 1 all ones, and bit 0 or the registered increment set.
# Bit 0 is read after the adder's own inverter of its QN, whose loads have
# most of the cycle to spare, because bit 0's QN starts a carry chain with
# 24 to 73 ps. An inverter and a NOR2 give ~(bit 0 | increment), eight
# NOR4 on QN give the count's groups as all ones, two NAND4 go low unless
# their groups are all ones, and OAI22 with an inverter give the increment
# register event & ~full.
# The counters whose low bits have least slack choose their cluster first.
set chosen {}
foreach counter $eco_cluster_order {
    foreach cluster [nearest_clusters [centre [dict get $low_bit $counter]]] {
        if {$cluster ni [dict values $chosen]} break
    }
    dict set chosen $counter $cluster
}

set used {}
set changed_nets {}
foreach counter $counters row $best {
    set bits [dict get $bit_nets $counter]
    set tie_nets [list [$block findNet spare_s${row}_high] [$block findNet spare_s${row}_low]]
    set near_low_bit [centre [dict get $low_bit $counter]]
    set cluster [dict get $chosen $counter]
    puts [format "ECO counter %d on status row %d at (%.2f, %.2f), bit 0 in %s" $counter $row {*}[dict get $row_centre $row] $cluster]

    # bit 0 | increment equals bit 0 | bit 0's next value, the adder's sum
    # bit at bit 0's D, since a core reset holds the event low. Where the
    # carry chain that the increment's QN starts has too little slack for a
    # tap, the NOR2 reads that sum instead of an inverter on the QN.
    set nor2 [take_from [dict get $clusters $cluster] nor2 1 $near_low_bit]
    if {$counter in $eco_low_bit_next} {
        set increment [pin_net [dict get $low_bit $counter] D]
        set inverter {}
    } else {
        set inverter [take_from [dict get $clusters $cluster] inv 1 $near_low_bit]
        set increment [new_net eco_counter${counter}_increment]
        connect $inverter A [dict get $increment_net $counter]
        connect $inverter Y $increment
    }
    set neither [new_net eco_counter${counter}_low_bit_nor_increment]
    connect $nor2 A [dict get $low_bit_true $counter]
    connect $nor2 B $increment
    connect $nor2 Y $neither
    set ones [new_net eco_counter${counter}_ones0]
    if {[expr {$counter * 32 + 1}] in $eco_true_bits} {
        # bit 1 after the adder's inverter: ones0 = bit 1 & ~(QN 2 | QN 3 | neither),
        # with AOI22 (B tied low) as the NAND for its small input
        set bit1 [lindex [lmap iterm [[lindex $bits 1] getITerms] {
            if {![$iterm isInputSignal] || ![string match INV* [[[$iterm getInst] getMaster] getName]]} continue
            pin_net [$iterm getInst] Y
        }] 0]
        set nor3 [take_from [dict get $clusters $cluster] nor3 1 $near_low_bit]
        set rest [new_net eco_counter${counter}_ones_above_bit1]
        foreach pin {A B C} source [concat [lrange $bits 2 3] $neither] { connect $nor3 $pin $source }
        connect $nor3 Y $rest
        set aoi22 [take_from [dict get $clusters $cluster] aoi22 1 $near_low_bit]
        set not_ones [new_net eco_counter${counter}_not_ones0]
        connect $aoi22 A1 $bit1
        connect $aoi22 A2 $rest
        connect $aoi22 Y $not_ones
        set nand3 [take_from [dict get $clusters $cluster] nand3 1 $near_low_bit]
        connect $nand3 A $not_ones
        connect $nand3 Y $ones
        lappend used $nor3 $aoi22 $nand3
        lappend changed_nets $bit1 $rest $not_ones
        set bits [lreplace $bits 1 1 $bit1]
    } else {
        set low_group [take_from [dict get $clusters $cluster] nor4 1 $near_low_bit]
        foreach pin {A B C D} source [concat [lrange $bits 1 3] $neither] {
            connect $low_group $pin $source
        }
        connect $low_group Y $ones
        lappend used $low_group
    }
    lappend used {*}$inverter $nor2

    # a cluster far from the row drives the row through its buffer
    if {[distance [mean [lmap cell [dict get $clusters $cluster] { centre [$block findInst $cell] }]] [dict get $row_centre $row]] > $eco_cluster_reach} {
        set driver [lindex [lmap iterm [$ones getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
        set local [new_net eco_counter${counter}_ones0_local]
        set gate [[$driver getInst] getName]
        set pin [[$driver getMTerm] getName]
        connect $gate $pin $local
        set buffer [take_from [dict get $clusters $cluster] buf 1 $near_low_bit]
        connect $buffer A $local
        connect $buffer Y $ones
        lappend used $buffer
        lappend changed_nets $local
    }
    lappend changed_nets [$block findNet ${cluster}_high] [$block findNet ${cluster}_low]

    # bits 3 to 0 start the adders' carry chains, so they stay in the cluster
    # beside them; bits 31 to 4 go to the status row in groups by place
    set order [lsort -real -index 1 [lmap net [lrange $bits 4 end] {
        set flop [lindex [lmap iterm [$net getITerms] { if {[[$iterm getMTerm] getName] ne "QN"} continue; $iterm getInst }] 0]
        list $net [lindex [centre $flop] 0]
    }]]
    set nor4s [lsort -command [list apply {{a b} {
        expr {[lindex [centre [[ord::get_db_block] findInst $a]] 0] < [lindex [centre [[ord::get_db_block] findInst $b]] 0] ? -1 : 1}
    }}] [take_from [dict get $rows $row] nor4 7 [mean [dict get $sites $counter]]]]
    foreach gate $nor4s index {1 2 3 4 5 6 7} {
        set net [new_net eco_counter${counter}_ones$index]
        connect $gate Y $net
        foreach pin {A B C D} entry [lrange $order [expr {($index - 1) * 4}] [expr {$index * 4 - 1}]] {
            connect $gate $pin [lindex $entry 0]
        }
        lappend ones $net
        lappend used $gate
    }

    # An increment register far from the row takes its gate and inverter
    # from the general cluster nearest it, as its event driver is sized for
    # the register beside it; only the not-full signal crosses from the row.
    if {$counter in $eco_gate_near_increment} {
        set near_increment [centre [dict get $increment_flop $counter]]
        set oai22 [take_near oai22 $near_increment]
        set output [take_near inv $near_increment]
        set nand4s [take_from [dict get $rows $row] nand4 2 [dict get $row_centre $row]]
    } else {
        set oai22 [take_from [dict get $rows $row] oai22 1 [dict get $row_centre $row]]
        set output [take_from [dict get $rows $row] inv 1 [centre [$block findInst $oai22]]]
        set nand4s [take_from [dict get $rows $row] nand4 2 [centre [$block findInst $oai22]]]
    }
    set low {}
    foreach gate $nand4s index {0 1} {
        set net [new_net eco_counter${counter}_not_full$index]
        connect $gate Y $net
        foreach pin {A B C D} source [lrange $ones [expr {$index * 4}] [expr {$index * 4 + 3}]] {
            connect $gate $pin $source
        }
        lappend low $net
        lappend used $gate
    }

    # A gate beside a far increment register gets one not-full net, made in
    # the row by a NOR2 and driven across by the row's inverter, since a
    # NAND4xp25 cannot drive that wire within the slew and load limits.
    if {$counter in $eco_gate_near_increment} {
        set nor2 [take_from [dict get $rows $row] nor2 1 [dict get $row_centre $row]]
        set inverter [take_from [dict get $rows $row] inv 1 [dict get $row_centre $row]]
        set full [new_net eco_counter${counter}_full]
        connect $nor2 A [lindex $low 0]
        connect $nor2 B [lindex $low 1]
        connect $nor2 Y $full
        set not_full [new_net eco_counter${counter}_not_full]
        connect $inverter A $full
        connect $inverter Y $not_full
        lappend used $nor2 $inverter
        lappend changed_nets {*}$low $full $not_full
        set low [list $not_full $not_full]
    }
    # An event whose driver is sized for the register beside it reaches a
    # far row through a buffer of the general cluster nearest that driver.
    set event [dict get $event_net $counter]
    if {$counter in $eco_event_buffers} {
        set driver [lindex [lmap iterm [$event getITerms] { if {![$iterm isOutputSignal]} continue; $iterm getInst }] 0]
        set buffer [take_near buf [centre $driver]]
        connect $buffer A $event
        set event [new_net eco_counter${counter}_event_far]
        connect $buffer Y $event
        lappend used $buffer
        lappend changed_nets $event
    }
    set held_n [new_net eco_counter${counter}_event_held_n]
    connect $oai22 A1 [lindex $low 0]
    connect $oai22 A2 [lindex $low 1]
    connect $oai22 B1 $event
    connect $oai22 B2 $event
    connect $oai22 Y $held_n
    set held [new_net eco_counter${counter}_event_held]
    connect $output A $held_n
    connect $output Y $held
    connect [[dict get $increment_flop $counter] getName] D $held
    lappend used $oai22 $output

    lappend changed_nets [dict get $increment_net $counter] [dict get $event_net $counter] [dict get $low_bit_true $counter] \
        {*}[lrange $bits 1 end] {*}$tie_nets $increment $neither {*}$ones {*}$low $held_n $held
}

# DEAD LOGIC
# The patch only inserts gates ahead of the increment registers, so no base gate loses its
# loads. Any that did would be disconnected here, never removed.
set dead 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} continue
    set outputs [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]
    if {![llength $outputs]} continue
    set loaded 0
    foreach iterm $outputs {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} { set loaded 1 }
    }
    if {!$loaded} { incr dead }
}
puts "ECO dead base gates: $dead"

# Every net whose pins changed is routed again in a session of its own,
# which reads its released wiring from this DEF.
set changed_nets [lsort -unique $changed_nets]
set changed_nets [lmap net $changed_nets {
    if {[dict exists $base_pins [$net getName]] && [lsort [dict get $base_pins [$net getName]]] eq [lsort [pins_of $net]]} continue
    set net
}]

# Nets that only gained pins keep their released wiring whole, and the
# router adds the branches to the new pins.
set file [open $out/changed_nets.txt w]
foreach net $changed_nets { puts $file [$net getName] }
close $file
set file [open $out/grown_nets.txt w]
foreach net $changed_nets {
    if {[dict exists $base_pins [$net getName]] && [lsort [dict get $base_pins [$net getName]]] eq [lsort [lmap pin [dict get $base_pins [$net getName]] {
            if {$pin ni [pins_of $net]} continue
            set pin
        }]]} {
        foreach pin [dict get $base_pins [$net getName]] { puts $file "[$net getName]\t$pin" }
    }
}
close $file

# Pins that left a net, with their place, for the wiring that reached them.
set file [open $out/lost_pins.txt w]
foreach net $changed_nets {
    if {![dict exists $base_pins [$net getName]]} continue
    foreach pin [dict get $base_pins [$net getName]] {
        if {$pin in [pins_of $net]} continue
        lassign [split $pin /] inst_name pin_name
        set box [[[$block findInst $inst_name] findITerm $pin_name] getBBox]
        puts $file "[$net getName]\t$pin\t[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
close $file
set file [open $out/spares_used.txt w]
foreach name [lsort $used] { puts $file $name }
close $file
puts [format "ECO %d spares used, %d nets to route" [llength $used] [llength $changed_nets]]
write_def $out/1_patched.def

# SETUP
set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_DIR)
set netlist $::env(NETLIST)
set top rhodolite_occ
set cell_name rhodolite_occ
set site asap7sc7p5t
set corner_libs {}
set fast_libs {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        lappend corner_libs $platform/lib/NLDM/asap7sc7p5t_[format $group $vt SS]
        lappend fast_libs $platform/lib/NLDM/asap7sc7p5t_[format $group $vt FF]
    }
}
set sram_masters {fakeram_256x128 fakeram_256x64}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFL* DHL* DLL* *SRAM*}

# FLOORPLAN
# The outline was sized from the first synthesis of the whole RTL: 5,971 um2
# of cells with their scan twins and 12,640 um2 of SRAMs at 54% of the L.
set die_side 202.5
set utilization 0.54                 ;# cells and macros over the L
set notch_width 0.40                 ;# share of the die width
set notch_height 0.35                ;# share of the die height
set core_margin 1.08                 ;# four rows
set notch_x [expr {round($die_side * (1.0 - $notch_width) / 0.054) * 0.054}]
set notch_y [expr {round($die_side * (1.0 - $notch_height) / 0.27) * 0.27}]
set edge_gap 0.0                     ;# macros sit flush with the core edge
set bank_channel 20.0                ;# between the two banks of a pair
set pair_gap 6.48                    ;# between stacked or adjacent pairs
set line_gap $pair_gap               ;# from the west pairs to the line buffers
set strip_width 40.0                 ;# logic strip along the notch edge
set macro_halo 2.16                  ;# rows cut around macros
set tap_distance 20
set utilization_band {45.0 70.0}     ;# placed cells and macros over the L core, per cent

# PINS
set pin_pitch 0.576
set south_pin_start 6.0
set notch_pin_start 8.0              ;# from the notch's inner corner
set notch_pin_inset 0.072            ;# wide-metal spacing to the notch, which counts as an obstruction

# POWER
set rail_width 0.018
set strap_m5 {0.12 0.072 5.4 0.30}  ;# width spacing pitch offset
set strap_m6 {0.288 0.096 5.4 0.51}
set strap_m7 {0.544 0.8 10.8 2.0}
set mesh_m8 {2.0 1.6 10.8 4.0}
set mesh_m9 {1.6 1.6 10.8 4.0}
set macro_strap_m5 {0.12 0.072 2.16 0.6}

# PLACEMENT
set place_density 0.64
set strip_pattern {^u_(compare|dilate)\.}
set strip_extension 20.0             ;# strip reaches below the notch edge
set routing_layers M2-M7
set clock_layers M4-M7

# SPARES
set spare_vt SL
set spare_cluster_cells {INVx2 BUFx2 NAND2x1 NOR2x1 NAND3xp33 NOR3xp33 NAND4xp25 NOR4xp25 AOI22xp5 OAI22xp5 XOR2xp5 XNOR2xp5 DFFHQNx1}
set spare_tied_high {NAND2 NAND3 NAND4 OAI22}
set spare_clusters 36                ;# placed by density, before those that close gaps
set spare_cluster_height 2           ;# rows, so that a cluster fits the 4.8 um channels between banks
set spare_tile 10.8
set spare_distance 18.5              ;# um, Manhattan, from any row point to a cluster centre
set spare_status_anchor u_status.*
set spare_status_rows 4
set spare_status_row {NOR4xp25 NOR4xp25 NOR4xp25 NOR4xp25 NOR4xp25 NOR4xp25 NOR4xp25 NOR4xp25 NOR4xp25 NOR4xp25
    NAND4xp25 NAND4xp25 NAND4xp25 NOR2x1 NOR2x1 NOR2x1 NAND2x1 NAND2x1 INVx2 INVx2 AOI22xp5 OAI22xp5 DFFHQNx1}

# ECO
set eco_counters {4 5 7 8}           ;# error counters that hold at all ones in release 1.3
set eco_signal_layers M2-M4          ;# a metal-only fix keeps M5 and above as released
set eco_cluster_order {7 5 8 4}      ;# least slack at bits 3 to 0 first, for the general cluster beside them
set eco_cluster_reach 25.0           ;# um from a general cluster to its status row, beyond which a buffer drives the row
set eco_true_bits {225}              ;# counter bits read after the adder's inverter, their QN having least slack
set eco_gate_near_increment {}       ;# counters whose gate stands beside the increment register, not in the row
set eco_event_buffers {}             ;# counters whose event reaches the row through a buffer beside its driver
set eco_low_bit_next {}              ;# counters whose look-ahead reads bit 0's next value, not the increment's QN

# SCAN
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12}
set fabric_chains {13 14 15}
set synchronizer_pattern {*sync*stage_*}

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_root_offset 6.0            ;# inside the inner corner of the L
set clock_max_skew 30
set sram_clock_buffer BUFx4_ASAP7_75t_SL
set sram_clock_scheme latency        ;# latency: registers made later; branch: SRAM gates moved up the tree
set sram_clock_latency 70           ;# asked of the tree builder at each SRAM pin
set sram_branch_offset 95            ;# the branch scheme's target at SS, ps, mid-window
set sram_branch_reach 150            ;# um from a gate to the buffer that it moves to
set sram_branch_buffer BUFx12f_ASAP7_75t_SL
set sram_clock_window {49 80}        ;# SRAM pins ahead of the registers' mean at SS, ps
set sram_clock_least_fast 32         ;# the same at FF, ps
set tree_options {}
set hold_margin 10
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# ROUTING
set fill_cells {}
foreach vt {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fill_cells ${cell}_ASAP7_75t_$vt }
}
set route_adjustment 0.25
set setup_repair_options {}          ;# added to the setup repairs after the tree and at global route

# LEAKAGE RECOVERY
set recovery_steps {150 100 70 50 35}  ;# setup slack in ps above which a cell goes to RVT
set recovery_margin 15                 ;# setup slack every end keeps, unless recovery starts with less
# The status counters keep their fast cells, so that a metal-only fix on
# their increments has the slack for its spare gates.
set recovery_keep {spare_* u_status.*}
set setup_eco_swap 0                   ;# 1: ends under the margin first take SLVT twins on their paths

# HOLD ECO
# Sign-off's fast corner, as the stage reads it, with 2 ps over the 10 ps that
# the block keeps for the SoC's flat timing.
set eco_hold_margin 12
set hold_eco_options {}

# FOUR-BANK DERIVATIVE
# BLOCK=occ4 builds the same RTL with four 256x256 banks into the eight-bank
# block's slot. Only the settings below differ, by stage.
if {[info exists ::env(BLOCK)] && $::env(BLOCK) eq "occ4"} {
    set cell_name rhodolite_occ4

    # The SRAM clock window from this layout's own paths: its banks keep more
    # hold than the eight-bank block's, and bank 0's gate enable sets the top.
    set sram_clock_window {34 89}

    # The metal-only change of release 1.1: counter 7's increment register
    # stands 175 um from the status rows, and its event came through them at
    # -99.6 ps with the gate in the row and -25.4 ps buffered, so its gate
    # stands beside the register.
    set eco_gate_near_increment {7}
    set sram_masters {fakeram7_256x256 fakeram_256x64}

    # One facing pair in each arm. The channel carries the 256 write-back
    # runs of each pin edge on M3 and M5 (doc: Floorplan, Four-bank derivative).
    set bank_count 4
    set bank_channel 23.5
    # The slot's pins stay where the eight-bank block has them, under its two
    # stacked west pairs and west of its two south pairs of 16.72 um banks.
    set slot_bank_height 84.0
    set slot_pair_width [expr {2 * 16.72 + 20.0}]

    # The placer pulled the depth port registers 95 um north of their pins,
    # toward the reprojection in the west arm's north part.
    set port_register_pattern {^u_depth_in\.(input_|ready_register)}
    set port_register_reach 20.0         ;# um from the west edge

    # The eye-pixel FIFO and the splat went to the free rows of the west
    # arm's north part, on leaves 35 ps apart, and their read path was the
    # worst end after routing.
    set corner_pattern {^u_(eye_fifo|splat)\.}
    set corner_size {50.0 25.0}         ;# um, centred on the inner corner's x, under the strip

    # The reprojection was strung out from the west arm's north part to east
    # of the inner corner, so its pipeline crossed the line buffers and the
    # west pair. Its registers, all but the eye-pixel outputs, are held to
    # the north part from the west pair's keep-out up to y 170 um. Held to
    # the whole north part, placement missed by 49.7 ps.
    set reprojection_box {1.08 110.94 61.54 170.0}  ;# um

    # Asked for 70 ps, the tree put the line buffers' pins only 52.8 and
    # 57.0 ps ahead at SS and 31.1 ps at FF, under the 32 ps that the fast
    # corner needs.
    set sram_clock_latency 80

    # On global routes the repair aims at under 1% of the period, and its
    # last step gave the slack above that back for area: 16.4 ps fell to
    # 9.9 ps, and sign-off read 9.7 ps. With the margin at global route alone,
    # routing left 12.8 ps. Both repairs therefore keep the margin that
    # leakage recovery holds.
    set setup_repair_options [list -setup_margin $recovery_margin]
}


# 1.2 GHZ SPEED GRADE
# BLOCK=occ_1200 builds the eight-bank block with core_clk at 833 ps in the
# same slot. Only the settings below differ; the floorplan notes derive them
# (section 1.2 GHz speed grade).
if {[info exists ::env(BLOCK)] && $::env(BLOCK) eq "occ_1200"} {
    set cell_name rhodolite_occ_1200
    source constraints/occ_1200.sdc

    # The SRAM clock window from this layout's own paths: the bottom end from
    # bank 5's SRAM input hold at FF, the top end from bank 6's gate enable.
    set sram_clock_window {54 85}

    # The metal-only change of release 1.1: an inverter on counter 4's
    # increment QN, which starts the adder's carry chain, left that chain at
    # -2.7 ps with the inverter beside bit 0 and at +9.1 ps beside the
    # register (25.3 ps before the change), so the look-ahead reads bit 0's
    # next value instead, in every counter.
    set eco_low_bit_next {4 5 7 8}

    # Counter 8's increment register stands 97 um from the status rows, and
    # its event reached the row's gate at 430 ps of slew at SS, over the
    # 320 ps limit, so a buffer beside its driver takes it there. With the
    # gate beside the register instead, the route of the change did not close.
    set eco_event_buffers {8}

    # The placement stage writes its slack map around the setup repair.
    set slack_map 1

    # The first layout at 833 ps ended at -2.8 ps of setup at SS after the
    # routed repair, with some 20 ends within 3 ps of it, the four-bank
    # block's pattern: the repair aims at under 1% of the period. Both
    # repairs keep the margin that leakage recovery holds, as there.
    set setup_repair_options [list -setup_margin $recovery_margin]

    # Layout 2 still came out of detailed routing at +7.3 ps, under the
    # margin, and the hold ECO took it to +5.35 ps at SS. The worst ends, the
    # overlay input's hold-buffered pins and the multipliers' slices, carried
    # RVT and LVT cells (hold cells, full adders, the launching flops), so the
    # recovery stage first gives the cells of the ends under the margin their
    # SLVT twins, which moves no wire.
    set setup_eco_swap 1
}


# COMPACT OUTLINE
# BLOCK=occ_compact builds the eight-bank block at 888 ps into a 190.08 um
# slot, with the notch at the same shares. The macros keep their sizes, so
# the units between them move.
if {[info exists ::env(BLOCK)] && $::env(BLOCK) eq "occ_compact"} {
    set cell_name rhodolite_occ_compact

    # The slot replaces the outline's utilization: the first synthesis fills
    # 61.5% of this L core, and the placed block about 64%.
    set die_side 190.08                  ;# 704 rows, 3,520 sites
    set utilization 0.615
    set utilization_band {55.0 72.0}
    set notch_x [expr {round($die_side * (1.0 - $notch_width) / 0.054) * 0.054}]
    set notch_y [expr {round($die_side * (1.0 - $notch_height) / 0.27) * 0.27}]

    # The line buffers stand one keep-out east of the west pairs, so that no
    # row is left between them. One pair gap away, a 2.16 um column of rows
    # 90 um tall drew 1,083 cells of the strip's logic behind the line
    # buffers, and the read select of the dilation queue ended at -92 ps.
    set line_gap $macro_halo

    # The 142 south pins reach bank 4's keep-out at x 73.48 um unless they
    # start near the corner, at ten M5 tracks (0.48 um) apiece.
    set south_pin_start 1.308

    # The depth pins sit under the west pairs, over 150 um from the
    # reprojection, which would pull their port registers away.
    set port_register_pattern {^u_depth_in\.(input_|ready_register)}
    set port_register_reach 20.0

    # The south-west rows hold only the units with pins there. The
    # reprojection takes the band above the south pairs east of the inner
    # corner, and the splat, crossbar root and retire stay free between it,
    # the strip and both arms.
    set reprojection_box [list [expr {$notch_x - $core_margin}] [expr {$core_margin + 84.0 + $macro_halo}] \
        [expr {$die_side - $core_margin}] [expr {$notch_y - $core_margin}]]
}

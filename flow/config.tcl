# SETUP
set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_DIR)
set netlist $::env(NETLIST)
set top rhodolite_occ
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
set strip_width 40.0                 ;# logic strip along the notch edge
set macro_halo 2.16                  ;# rows cut around macros
set tap_distance 20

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
set sram_clock_latency 70           ;# asked of the tree builder at each SRAM pin
set sram_clock_window {49 140}       ;# SRAM pins ahead of the registers' mean at SS, ps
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

# LEAKAGE RECOVERY
set recovery_steps {150 100 70 50 35}  ;# setup slack in ps above which a cell goes to RVT
set recovery_margin 15                 ;# setup slack every end keeps

# HOLD ECO
# Sign-off's fast corner, as the stage reads it, with 2 ps over the 10 ps that
# the block keeps for the SoC's flat timing.
set eco_hold_margin 12
set hold_eco_options {}

# Synthesis of the occ level at the slow corner with every Vt flavour mixed.
set platform $env(PLATFORM_DIR)
set out $env(SYNTH_DIR)
set libs {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        lappend libs $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}

# SRAM views come last because the first library sets the units.
set sram_masters [list $env(BANK_MACRO) $env(LINE_MACRO)]
foreach master $sram_masters { lappend libs $platform/lib/NLDM/$master.lib }
foreach lib $libs { read_liberty $lib }
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach master $sram_masters { read_lef $platform/lef/$master.lef }

# CELL CHOICE
# DFFHQx4 has no scan twin, so every register maps to DFFHQN and is swapped
# for SDFH after the floorplan. Scan and clock gate cells come only from the
# layout and the RTL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL* ASYNC* *SRAM*}
set_thread_count $env(THREADS)

# DESIGN
set defines {}
foreach define $env(RTL_DEFINES) { lappend defines -define $define }
read_rtl -top rhodolite_occ {*}$defines {*}$env(RTL_FILES)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
# The block's period file, where it has one, sets core_clk ahead of the mode's
# constraints, as in the layout. It is sourced, not read as SDC, because
# read_sdc runs each file on copies of the globals, so the period would not
# reach the next file.
foreach period_file $env(PERIOD_SDC) { source $period_file }
read_sdc -read_dir /opt/signoff -read_dir constraints constraints/occ_func.sdc

synthesize -stages $out/stages
report_results
report_cell_usage > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
write_register_record $out/registers.tsv
write_netlist $out/occ.v

# Settings shared by both levels

# Kit
# Views come from the open flow's platform where it has them, as sign-off reads them, and else from the kit. The
# platform's technology LEF names its via rules and TopMetal1 pitch otherwise than the kit's.
set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
proc kit_view {kind library name} {
    global kit_ref platform_dir
    if {[file exists $platform_dir/$kind/$name]} { return $platform_dir/$kind/$name }
    return $kit_ref/$library/$kind/$name
}
set tech_lef [kit_view lef sg13g2_stdcell sg13g2_tech.lef]
set cell_lef [kit_view lef sg13g2_stdcell sg13g2_stdcell.lef]
set site CoreSite
set sram_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# Cell areas that size the outline (um2)
# The outline was fixed at the RTL freeze from what synthesis gave then for one tile's cells and the macro's own,
# buffers left out and flops counted as their scan twins, so that later RTL changes move no edge or pin.
set outline_tile_cells 481630.666
set outline_top_cells 270004.493

# Corners, named as the Liberty files end
set corner_names {slow fast typ}
set corner_suffix(slow) slow_1p08V_125C
set corner_suffix(fast) fast_1p32V_m40C
set corner_suffix(typ) typ_1p20V_25C
set sram_corner_suffix(slow) slow_1p08V_125C
set sram_corner_suffix(fast) fast_1p32V_m55C
set sram_corner_suffix(typ) typ_1p20V_25C

# Wire capacitance of each corner against the extraction rules
# Sign-off times the slow corner at maximum RC and the fast one at minimum, with the capacitance 12% off nominal.
set rc_scale(slow) 1.12
set rc_scale(fast) 0.88
set rc_scale(typ) 1.0

# Cells kept out of synthesis and repair
# Latches, three-state drivers and the plain clock gate have no place in this design, and the second size of
# the resettable flop has no scan twin of its own footprint.
set dont_use_cells {sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_lgcp_1
    sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sdfbbp_1 sg13g2_antennanp}

# Scan flops, each the twin of a plain flop with the same outputs
set scan_twin(sg13g2_dfrbp_1) sg13g2_sdfrbp_1
set scan_twin(sg13g2_dfrbp_2) sg13g2_sdfrbp_2
set scan_twin(sg13g2_dfrbpq_1) sg13g2_sdfrbpq_1
set scan_twin(sg13g2_dfrbpq_2) sg13g2_sdfrbpq_2

# Corners that timing repair sees together
set repair_corners {slow fast}

# Antenna diode, and fill cells for the rows
# Decap cells are kept out of the rows, because their Metal1 breaks the kit's rule M1.b.
set antenna_cell sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set decap_cells {sg13g2_decap_4 sg13g2_decap_8}

# Routing tracks on the cells' grid
set track_pitch_x 0.48
set track_pitch_y 0.42

proc cell_lib {corner} {
    global corner_suffix
    return [kit_view lib sg13g2_stdcell sg13g2_stdcell_$corner_suffix($corner).lib]
}

proc sram_libs {corner} {
    global sram_masters sram_corner_suffix
    return [lmap master $sram_masters { kit_view lib sg13g2_sram ${master}_$sram_corner_suffix($corner).lib }]
}

proc sram_lefs {} {
    global sram_masters
    return [lmap master $sram_masters { kit_view lef sg13g2_sram $master.lef }]
}

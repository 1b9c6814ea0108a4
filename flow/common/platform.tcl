set platform_dir $::env(PLATFORM_DIR)
set platform_lib $platform_dir/lib/NLDM
set platform_vts {RVT LVT SLVT}

set platform_tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set platform_cell_lefs [lmap tag {R L SL} { list $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef }]
set platform_gds [lmap tag {R L SL} { list $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds }]
set platform_layer_map $platform_dir/KLayout/asap7.lyt

# liberty of one corner (SS, TT or FF) for every vt
proc platform_libs {corner} {
    global platform_lib platform_vts
    set files {}
    foreach vt $platform_vts {
        lappend files $platform_lib/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        lappend files $platform_lib/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $platform_lib/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $platform_lib/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $platform_lib/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}

set platform_site asap7sc7p5t
set platform_row_height 0.270
set platform_site_width 0.054
set platform_tap TAPCELL_ASAP7_75t_R
set platform_tie_high {TIEHIx1_ASAP7_75t_R H}
set platform_tie_low {TIELOx1_ASAP7_75t_R L}
# fill of each flavour, since a gap takes the implant of its neighbours
set platform_fillers {}
foreach tag {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend platform_fillers ${cell}_ASAP7_75t_$tag }
}

# the xp cells are barred, and plain flops other than DFFHQN have no scan twin
set platform_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFHQx4* DFFLQ* DFFASR* DHL* DLL* ICGx*DC*}

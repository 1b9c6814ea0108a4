source flow/common/stage.tcl
source $::env(FLOW_TOOL_HOOKS)

# the tile and the SRAM join the platform's cells at both corners; the SRAM has a typical view only
rename read_platform read_cell_platform
proc read_platform {} {
    global platform_dir
    read_cell_platform
    read_lef $::env(TILE_LEF)
    read_lef $platform_dir/lef/fakeram_256x64.lef
    read_liberty -corner ss $::env(TILE_LIB_SS)
    read_liberty -corner ff $::env(TILE_LIB_FF)
    read_liberty -corner ss $platform_dir/lib/NLDM/fakeram_256x64.lib
    read_liberty -corner ff $platform_dir/lib/NLDM/fakeram_256x64.lib
}

# estimates read the extraction rules, so that the tree is balanced as it will be extracted
rename set_wire_values set_platform_wire_values
proc set_wire_values {} {
    global platform_dir
    set_platform_wire_values
    estimate_from_extraction_rules $platform_dir/rcx_patterns.rules
}

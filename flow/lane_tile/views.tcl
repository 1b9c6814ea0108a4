source flow/common/platform.tcl
source $::env(FLOW_SETTINGS)
set_thread_count $::env(FLOW_THREADS)

# one corner per session, so each view keeps its own clock-to-output
set corner $::env(FLOW_CORNER)
read_lef $platform_tech_lef
foreach lef $platform_cell_lefs { read_lef $lef }
foreach lib [platform_libs $corner] { read_liberty $lib }
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)

set views $::env(FLOW_VIEWS)
file mkdir $views
write_timing_model -library_name $::env(FLOW_LEVEL)_[string tolower $corner] $views/$::env(FLOW_LEVEL)_[string tolower $corner].lib
if {$corner eq "TT"} {
    # the pin-row keep-outs guided the tile's own router only; the top routes over them to the pins
    foreach obstruction [[ord::get_db_block] getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
            odb::dbObstruction_destroy $obstruction
        }
    }
    write_abstract_lef $views/$::env(FLOW_LEVEL).lef
    write_verilog $views/$::env(FLOW_LEVEL).v
    write_sdc $views/$::env(FLOW_LEVEL).sdc
}

source flow/bert_top/views.tcl
source flow/common/checks.tcl
set ::clock_tree_built 1
open_stage
set_propagated_clock [all_clocks]
set_routing_layers -signal [setting signal_layers] -clock [setting clock_layers]
estimate_parasitics -placement

# setup at SS, then hold at SS and FF; shift paths are timed with scan_en and test_mode free
repair_design
repair_timing -setup -setup_margin [setting setup_margin]
repair_timing -hold -hold_margin [setting hold_margin]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source flow/bert_top/tile_offset.tcl
report_tile_offsets [lmap inst [[ord::get_db_block] getInsts] { expr {[[$inst getMaster] getName] eq [setting tile_cell] ? $inst : [continue]} }] \
    $reports/repair.tile_offset.rpt
report_vt_share $reports/repair.vt.rpt [setting slvt_share]
report_stage repair
save_stage

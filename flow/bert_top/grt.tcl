source flow/bert_top/views.tcl
set ::clock_tree_built 1
open_stage
set_propagated_clock [all_clocks]

set_global_routing_layer_adjustment [setting signal_layers] [setting layer_adjustment]
set_routing_layers -signal [setting signal_layers] -clock [setting clock_layers]
global_route -congestion_report_file $reports/grt.congestion.rpt
estimate_parasitics -global_routing

# repair on global-route parasitics, then route what moved
repair_timing -setup -setup_margin [setting setup_margin]
repair_timing -hold -hold_margin [setting hold_margin]
detailed_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/grt.congestion.incremental.rpt
estimate_parasitics -global_routing

source flow/bert_top/tile_offset.tcl
report_tile_offsets [lmap inst [[ord::get_db_block] getInsts] { expr {[[$inst getMaster] getName] eq [setting tile_cell] ? $inst : [continue]} }] \
    $reports/grt.tile_offset.rpt
report_stage grt
save_stage

source flow/common/stage.tcl
set ::clock_tree_built 1
open_stage
set_propagated_clock [all_clocks]

set_global_routing_layer_adjustment [setting signal_layers] [setting layer_adjustment]

# keep the tile's own M6 wires off its pin rows, where the top lands its vias on the M5 pins
set block [ord::get_db_block]
set die [$block getDieArea]
set keepout [ord::microns_to_dbu [setting pin_row_keepout]]
set m6 [[ord::get_db_tech] findLayer M6]
odb::dbObstruction_create $block $m6 [$die xMin] [expr {[$die yMax] - $keepout}] [$die xMax] [$die yMax]
odb::dbObstruction_create $block $m6 [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $keepout}]

set_routing_layers -signal [setting signal_layers] -clock [setting clock_layers]
global_route -congestion_report_file $reports/grt.congestion.rpt -verbose
estimate_parasitics -global_routing

# repair on global-route parasitics, then route what moved
repair_timing -setup -setup_margin [setting setup_margin]
repair_timing -hold -hold_margin [setting hold_margin]
detailed_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/grt.congestion.incremental.rpt
estimate_parasitics -global_routing

report_stage grt
save_stage

source flow/bert_top/views.tcl
set ::clock_tree_built 1
open_stage
set_propagated_clock [all_clocks]
set_routing_layers -signal [setting signal_layers] -clock [setting clock_layers]

# hold on extracted wires at both corners
set spef [file rootname $::env(FLOW_OUT)].routed.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef -corner ss $spef
read_spef -corner ff $spef

# hold buffers, placed and routed into the standing wires
global_route -start_incremental
repair_timing -hold -hold_margin [setting routed_hold_margin] -setup_margin [setting setup_margin]
detailed_placement
check_placement -verbose
global_route -end_incremental
lassign [split [setting signal_layers] -] bottom top
detailed_route -output_drc $reports/eco.drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef -corner ss $spef
read_spef -corner ff $spef
report_stage eco
save_stage

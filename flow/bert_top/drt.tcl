source flow/bert_top/views.tcl
set ::clock_tree_built 1
open_stage
set_propagated_clock [all_clocks]

lassign [split [setting signal_layers] -] bottom top
set_routing_layers -signal [setting signal_layers] -clock [setting clock_layers]
detailed_route -output_drc $reports/drt.drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top

save_stage

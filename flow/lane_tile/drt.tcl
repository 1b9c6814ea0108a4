source flow/common/stage.tcl
source $::env(FLOW_TOOL_HOOKS)
set ::clock_tree_built 1
open_stage
set_propagated_clock [all_clocks]

set_routing_layers -signal [setting signal_layers] -clock [setting clock_layers]
detailed_route -output_drc $reports/drt.drc.rpt -bottom_routing_layer [lindex [split [setting signal_layers] -] 0] \
    -top_routing_layer [lindex [split [setting signal_layers] -] 1]

# setup and hold on extracted wires, at SS and FF
repair_on_routed_wires [setting routed_setup_margin] [setting routed_hold_margin] $platform_dir/rcx_patterns.rules
report_stage drt
save_stage

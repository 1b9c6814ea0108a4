source flow/common/stage.tcl
source flow/lane_tile/fix_settings.tcl
source $::env(FLOW_TOOL_HOOKS)
set ::clock_tree_built 1
open_stage
source flow/common/eco.tcl

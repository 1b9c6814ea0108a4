source flow/bert_top/views.tcl
source flow/bert_top/fix_settings.tcl
set ::clock_tree_built 1
open_stage
source flow/common/eco.tcl

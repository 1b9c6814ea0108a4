source flow/bert_top/views.tcl
source flow/common/scan.tcl
open_stage
set_routing_layers -signal [setting signal_layers] -clock [setting clock_layers]

# a first placement by wire length alone gives the flops places for the chains, before timing-driven
# placement puts buffers on the scan ports
global_placement -density [setting density]
source flow/bert_top/scan_stitch.tcl
global_placement -timing_driven -incremental -density [setting density]

estimate_parasitics -placement
report_stage place
save_stage 1

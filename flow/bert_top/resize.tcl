source flow/bert_top/views.tcl
open_stage
set_routing_layers -signal [setting signal_layers] -clock [setting clock_layers]
estimate_parasitics -placement

# a buffer at every port, under the tiles for the front end and under the north pins for the rest
buffer_ports
repair_design

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage resize
save_stage 1

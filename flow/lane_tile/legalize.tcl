source flow/common/stage.tcl
source flow/common/scan.tcl
open_stage

# incremental timing-driven placement with the chains in, then a buffer at every port, buffer trees
# for scan enable, reset and long nets, and sizing of the late paths before the clock tree
global_placement -incremental -timing_driven -density [setting density]
estimate_parasitics -placement
set_max_fanout [setting max_fanout] [current_design]
buffer_ports -inputs -outputs
repair_design
repair_timing -setup -setup_margin [setting setup_margin]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

count_chains $reports/legalize.chains.rpt [setting scan_chains] [setting scan_in] [setting scan_out]
report_stage legalize
save_stage 1
write_verilog [file rootname $::env(FLOW_OUT)].v

source flow/common/stage.tcl
source flow/common/checks.tcl
open_stage

# tree from the north-centre port, clustered at the sinks so buffers spread over the columns
clock_tree_synthesis -root_buf [setting clock_root_buffer] -buf_list [setting clock_buffers] \
    -sink_clustering_size [setting clock_sink_cluster] -max_skew [setting clock_max_skew]
set_propagated_clock [all_clocks]

# port budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
detailed_placement
check_placement -verbose

report_clock_skew -setup > $reports/cts.skew.rpt
report_clock_skew -hold >> $reports/cts.skew.rpt
report_clock_latency >> $reports/cts.skew.rpt
report_clock_targets $reports/cts.clock.rpt core_clk [setting clock_skew_limit] [setting port_register_window] [setting test_ports]
report_stage cts
save_stage

source flow/common/stage.tcl
source flow/common/checks.tcl
set ::clock_tree_built 1
open_stage
set_propagated_clock [all_clocks]

# fill, supplies of the fill and a last look at the layout
filler_placement $platform_fillers
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 1
write_verilog [file rootname $::env(FLOW_OUT)].v

# the extraction drops the router's patches, so it comes after the database is written
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file rootname $::env(FLOW_OUT)].spef
read_spef [file rootname $::env(FLOW_OUT)].spef
report_vt_share $reports/finish.vt.rpt [setting slvt_share]
report_clock_skew -setup > $reports/finish.skew.rpt
report_clock_skew -hold >> $reports/finish.skew.rpt
report_clock_targets $reports/finish.clock.rpt core_clk [setting clock_skew_limit] [setting port_register_window] [setting test_ports]
report_stage finish

source flow/common/stage.tcl
source flow/common/checks.tcl
set ::clock_tree_built 1
open_stage
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup at SS, then hold at SS and FF; scan shift paths are timed with scan_en free
repair_design
repair_timing -setup -setup_margin [setting setup_margin]
repair_timing -hold -hold_margin [setting hold_margin]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_vt_share $reports/repair.vt.rpt [setting slvt_share]
report_clock_skew -setup > $reports/repair.skew.rpt
report_clock_targets $reports/repair.clock.rpt core_clk [setting clock_skew_limit] [setting port_register_window] [setting test_ports]
report_stage repair
save_stage

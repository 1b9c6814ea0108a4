source flow/common/platform.tcl
set_thread_count $::env(FLOW_THREADS)

read_lef $platform_tech_lef
foreach lef $platform_cell_lefs { read_lef $lef }
foreach lef [split [string trim $::env(HANDOFF_MACRO_LEFS)]] { read_lef $lef }
foreach lib [platform_libs SS] { read_liberty $lib }
foreach lib [split [string trim $::env(HANDOFF_MACRO_LIBS)]] { read_liberty $lib }
read_db $::env(FLOW_IN)
read_spef $::env(HANDOFF_SPEF)

# port delays that follow the clock tree are resolved on the routed tree at SS
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
set ::env(SIGNOFF_CORNER) SS
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_OUT)
report_checks -path_delay min_max -group_path_count 1 -digits 1

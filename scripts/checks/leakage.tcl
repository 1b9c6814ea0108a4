source flow/common/platform.tcl
set_thread_count $::env(FLOW_THREADS)

# one corner: SS, 0.63 V and 100 C, where leakage is highest
read_lef $platform_tech_lef
foreach lef $platform_cell_lefs { read_lef $lef }
foreach lef [split [string trim $::env(LEAKAGE_MACRO_LEFS)]] { read_lef $lef }
foreach lib [platform_libs SS] { read_liberty $lib }
foreach lib [split [string trim $::env(LEAKAGE_MACRO_LIBS)]] { read_liberty $lib }
read_db $::env(LEAKAGE_DB)
read_spef $::env(LEAKAGE_SPEF)

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) SS
read_sdc $::env(LEAKAGE_SDC)
set_propagated_clock [all_clocks]

puts "leakage of $::env(LEAKAGE_DB)"
report_power -digits 6

source flow/common/stage.tcl
source flow/common/vt_swap.tcl
source tools/layout/cones.tcl
source $::env(FLOW_VT_SETTINGS)
read_platform
read_db $::env(FLOW_IN)
read_spef -corner ss $::env(FLOW_SPEF)
read_spef -corner ff $::env(FLOW_SPEF)

# port delays that follow the clock tree are resolved on the routed tree at SS, as at sign-off
set mode $::env(FLOW_MODE)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) SS
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
puts "vt $mode: start setup [format %.2f [worst_slack -max]] ps, hold [format %.2f [worst_slack -min]] ps"

# swaps of the sessions before, then this mode's own
if {[info exists ::env(FLOW_VT_SWAPS)]} { source $::env(FLOW_VT_SWAPS) }
if {$::env(FLOW_VT_PASS) eq "swap"} {
    set count [vt_swap::run [setting vt_setup_floor] [setting vt_hold_floor] [setting vt_max_slew] [setting vt_port_paths_kept]]
    puts "vt $mode: $count cells swapped"
}
puts "vt $mode: [vt_swap::restore_setup [setting vt_setup_floor]] cells back for setup"
puts "vt $mode: [vt_swap::restore_hold [setting vt_hold_floor]] cells back for hold"

vt_swap::write_swaps [file rootname $::env(FLOW_OUT)].swaps.tcl
vt_swap::write_pairs [file rootname $::env(FLOW_OUT)].pairs
vt_swap::report $reports/vt_$mode.swaps.rpt
report_power -corner ss > $reports/vt_$mode.power_ss.rpt
save_stage 1
write_verilog [file rootname $::env(FLOW_OUT)].v
report_stage vt_$mode

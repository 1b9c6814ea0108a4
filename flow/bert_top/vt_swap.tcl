source flow/bert_top/views.tcl
source flow/common/vt_swap.tcl
source tools/layout/cones.tcl
source $::env(FLOW_VT_SETTINGS)
read_platform
read_db $::env(FLOW_IN)
read_spef -corner ss $::env(FLOW_SPEF)
read_spef -corner ff $::env(FLOW_SPEF)

# port delays that follow the clock tree are resolved on the routed tree at SS, as at sign-off; the
# last session reads the flow's own constraints, which time the trees that every sign-off mode holds constant
set mode $::env(FLOW_MODE)
set ::clock_tree_built 1
if {$mode ne "flow"} { set ::env(SIGNOFF_MODE) $mode }
set ::env(SIGNOFF_CORNER) SS
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
puts "vt $mode: start setup [format %.2f [worst_slack -max]] ps, hold [format %.2f [worst_slack -min]] ps"

# swaps of the sessions before, then this mode's own among the cells that no mode before timed
set only [dict create]
if {[info exists ::env(FLOW_VT_SWAPS)]} {
    source $::env(FLOW_VT_SWAPS)
    foreach name $::vt_swap::untimed_before { dict set only $name 1 }
    puts "vt $mode: [dict size $only] cells left untimed by the modes before"
}
# the flow's constraints judge only cells that no sign-off mode times, which the views of the tile, written
# in func, carry no arc of, so port paths among them may change too
set port_paths_kept [expr {$mode eq "flow" ? 0 : [setting vt_port_paths_kept]}]
if {[dict size $only] || ![info exists ::env(FLOW_VT_SWAPS)]} {
    set count [vt_swap::run [setting vt_setup_floor] [setting vt_hold_floor] [setting vt_max_slew] $port_paths_kept $only]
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

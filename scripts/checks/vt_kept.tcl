source flow/common/stage.tcl
source flow/common/vt_swap.tcl
source tools/layout/cones.tcl
set_thread_count $::env(FLOW_THREADS)
read_platform
read_db $::env(FLOW_IN)
read_spef -corner ss $::env(FLOW_SPEF)
read_spef -corner ff $::env(FLOW_SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) SS
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# the SLVT cells left, by the endpoint of the worst setup path through each
set clock_cells [dict create]
foreach pin [clock_network_pins] {
    if {[get_property $pin direction] eq "output"} { dict set clock_cells [get_full_name [get_cells -of_objects $pin]] 1 }
}
set port_cells [dict create]
foreach inst [port_path_cells] { dict set port_cells [get_full_name $inst] 1 }
set groups [dict create]
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {[vt_swap::flavour $master] ne "SL" || ![llength [vt_swap::outputs $inst]]} continue
    set reason [vt_swap::keeps_flavour $inst $clock_cells]
    if {$reason eq "" && [dict exists $port_cells [get_full_name $inst]]} { set reason port_path }
    if {$reason ne ""} {
        dict incr groups "($reason) 0" 1
        continue
    }
    set path [find_timing_paths -through [lindex [vt_swap::outputs $inst] 0] -path_delay max -group_path_count 1]
    if {$path eq ""} {
        dict incr groups "(untimed_in_func) 0" 1
        continue
    }
    set end [get_full_name [get_property $path endpoint]]
    regsub -all {\[[0-9]+\]} [regsub {\$_.*$} [regsub {/[A-Z]+$} $end {}] {}] {[*]} group
    set key "$group [expr {int(floor([get_property $path slack]))}]"
    dict incr groups $key 1
}
set summary [dict create]
dict for {key count} $groups {
    lassign $key group slack
    if {![dict exists $summary $group]} { dict set summary $group [list 0 1e9] }
    lassign [dict get $summary $group] total worst
    dict set summary $group [list [expr {$total + $count}] [expr {min($worst, $slack)}]]
}
puts "VT KEPT endpoint group, SLVT cells, worst setup slack through them (ps)"
foreach group [lsort [dict keys $summary]] {
    lassign [dict get $summary $group] total worst
    puts [format "VT KEPT %-60s %5d %6s" $group $total [expr {$worst < 1e8 ? $worst : "-"}]]
}

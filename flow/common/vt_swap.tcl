# threshold recovery on a routed database: only masters change, never a place or a wire
namespace eval vt_swap {
    variable swapped [dict create]
    variable kept [dict create]
    variable untimed {}
}

proc vt_swap::flavour {master} {
    if {![regexp {_75t_(SL|L|R)$} $master -> flavour]} { return "" }
    return $flavour
}

proc vt_swap::twin {master flavour} {
    regsub {_75t_(SL|L|R)$} $master _75t_$flavour
}

# the higher flavours, the highest first
proc vt_swap::higher {master} {
    switch [flavour $master] {
        SL { return [list [twin $master R] [twin $master L]] }
        L { return [list [twin $master R]] }
        default { return {} }
    }
}

proc vt_swap::outputs {inst} {
    get_pins -quiet -of_objects $inst -filter "direction == output"
}

proc vt_swap::data_pins {inst} {
    lmap pin [get_pins -quiet -of_objects $inst] { expr {[get_property $pin is_clock] ? [continue] : $pin} }
}

# worst setup and hold slack of the paths through a cell or ending at it, in ps, and the worst slew that it drives
proc vt_swap::slack {inst {side max}} {
    set worst 1e30
    foreach pin [data_pins $inst] {
        set slack [get_property $pin slack_$side]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc vt_swap::slew {inst} {
    set worst 0
    foreach pin [outputs $inst] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} { set worst $slew }
    }
    return $worst
}

# clock gates, latches and every cell that drives a clock network keep their flavour, so that the
# tree's insertion and skew stay as released; flip-flops may change, since the clock pins of the
# flavours differ by at most 0.06 fF
proc vt_swap::keeps_flavour {inst clock_cells} {
    if {[get_property $inst liberty_cell] eq ""} { return unmodelled }
    if {[get_property $inst is_clock_gate] || [dict exists $clock_cells [get_full_name $inst]]} { return clock }
    if {[get_property $inst is_sequential] && ![regexp {^(SDF|DFF)} [get_property $inst ref_name]]} { return latch }
    return ""
}

# the two masters of every pair in use, for the footprint check
proc vt_swap::write_pairs {file} {
    variable swapped
    set pairs [dict create]
    dict for {name change} $swapped { dict set pairs [join $change " "] 1 }
    set out [open $file w]
    foreach pair [lsort [dict keys $pairs]] { puts $out $pair }
    close $out
}

# every cell that may change, with the reason of each that may not; ONLY, if not empty, limits them
proc vt_swap::candidates {port_paths_kept only} {
    variable kept
    set port_cells [dict create]
    if {$port_paths_kept} {
        foreach inst [port_path_cells] { dict set port_cells [get_full_name $inst] 1 }
    }
    set clock_cells [dict create]
    foreach pin [clock_network_pins] {
        if {[get_property $pin direction] eq "output"} { dict set clock_cells [get_full_name [get_cells -of_objects $pin]] 1 }
    }
    set found {}
    foreach inst [get_cells *] {
        set master [get_property $inst ref_name]
        if {[flavour $master] ni {SL L} || ![llength [outputs $inst]]} continue
        set name [get_full_name $inst]
        if {[dict size $only] && ![dict exists $only $name]} continue
        set reason [keeps_flavour $inst $clock_cells]
        if {$reason eq "" && [dict exists $port_cells $name]} { set reason port_path }
        if {$reason ne ""} {
            dict incr kept "[flavour $master] $reason"
            continue
        }
        lappend found [list [expr {[get_property $inst area] * ([flavour $master] eq "SL" ? 10 : 1)}] [slack $inst] $inst]
    }
    return $found
}

# the greedy pass, the largest leakage first (area, ten times over for SLVT); a swap stays where the
# worst path through the cell keeps the floor, its hold does not fall below the floor, and its slew is in
# bounds. A cell that no path of this mode times is left to the next mode's session, and one that no mode
# times (a tree held by case analysis in every mode, such as scan_en's) keeps its flavour
proc vt_swap::run {floor floor_hold max_slew port_paths_kept {only {}}} {
    variable swapped
    variable kept
    variable untimed
    set count 0
    foreach entry [lsort -real -decreasing -index 0 [candidates $port_paths_kept $only]] {
        lassign $entry weight start inst
        set hold_floor [expr {min($floor_hold, [slack $inst min])}]
        set master [get_property $inst ref_name]
        set name [get_full_name $inst]
        if {$start >= 1e29} {
            dict incr kept "[flavour $master] untimed"
            lappend untimed $name
            continue
        }
        if {$start < $floor} {
            dict incr kept "[flavour $master] slack"
            continue
        }
        set done 0
        foreach target [higher $master] {
            replace_cell $inst $target
            if {[slack $inst] >= $floor && [slack $inst min] >= $hold_floor && [slew $inst] <= $max_slew} {
                dict set swapped $name [list $master $target]
                incr count
                set done 1
                break
            }
            replace_cell $inst $master
        }
        if {!$done} { dict incr kept "[flavour $master] slack" }
    }
    return $count
}

# hold: a swapped cell loads its driver less, so the driver's other paths get faster; swapped cells
# beside a path under the floor go back until none is left there, while those on it, which slow it, stay
proc vt_swap::restore_hold {floor} {
    variable swapped
    set restored 0
    for {set round 0} {$round < 20} {incr round} {
        set back 0
        foreach path [find_timing_paths -path_delay min -slack_max $floor -group_path_count 1000 -endpoint_path_count 1] {
            set on_path [dict create]
            foreach point [get_property $path points] { dict set on_path [get_full_name [get_property $point pin]] 1 }
            foreach point [get_property $path points] {
                set net [get_nets -quiet -of_objects [get_property $point pin]]
                if {$net eq ""} continue
                foreach sink [get_pins -quiet -of_objects $net -filter "direction == input"] {
                    if {[dict exists $on_path [get_full_name $sink]]} continue
                    set name [get_full_name [get_cells -of_objects $sink]]
                    if {![dict exists $swapped $name]} continue
                    replace_cell [get_cells $name] [lindex [dict get $swapped $name] 0]
                    dict unset swapped $name
                    incr back
                }
            }
        }
        if {!$back} { return $restored }
        incr restored $back
    }
    error "vt: hold paths under $floor ps still pass swapped cells after 20 rounds"
}

# counts of cells by flavour, without fill, taps and decaps
proc vt_swap::mix {} {
    set counts [dict create R 0 L 0 SL 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isCore] || [$master isFiller] || [regexp {^(TAPCELL|DECAP|FILLER)} [$master getName]]} continue
        set flavour [flavour [$master getName]]
        if {$flavour ne ""} { dict incr counts $flavour }
    }
    return $counts
}

# setup: paths under the floor that hold a swapped cell get their cells back
proc vt_swap::restore_setup {floor} {
    variable swapped
    set restored 0
    for {set round 0} {$round < 20} {incr round} {
        set back 0
        foreach path [find_timing_paths -path_delay max -slack_max $floor -group_path_count 1000 -endpoint_path_count 1] {
            foreach point [get_property $path points] {
                set name [get_full_name [get_cells -of_objects [get_property $point pin]]]
                if {![dict exists $swapped $name]} continue
                replace_cell [get_cells $name] [lindex [dict get $swapped $name] 0]
                dict unset swapped $name
                incr back
            }
        }
        if {!$back} { return $restored }
        incr restored $back
    }
    error "vt: setup paths under $floor ps still pass swapped cells after 20 rounds"
}

# the swaps so far, and the cells that this mode does not time, for the session of the next mode
proc vt_swap::write_swaps {file} {
    variable swapped
    variable untimed
    set out [open $file w]
    dict for {name change} $swapped { puts $out [list dict set ::vt_swap::swapped $name $change] }
    puts $out [list set ::vt_swap::untimed_before $untimed]
    close $out
}

proc vt_swap::report {file} {
    variable swapped
    variable kept
    set out [open $file w]
    puts $out "swapped [dict size $swapped]"
    set moves [dict create]
    dict for {name change} $swapped {
        dict incr moves "[flavour [lindex $change 0]] -> [flavour [lindex $change 1]]"
    }
    dict for {move count} $moves { puts $out "  $move $count" }
    puts $out "kept"
    foreach key [lsort [dict keys $kept]] { puts $out "  $key [dict get $kept $key]" }
    puts $out "mix [vt_swap::mix]"
    puts $out "setup [format %.2f [worst_slack -max]] ps, hold [format %.2f [worst_slack -min]] ps"
    dict for {name change} $swapped { puts $out "swap $name [join $change { }]" }
    close $out
}

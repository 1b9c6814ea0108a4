set skew_in_tile 80.0
set skew_tile_to_top 100.0
set mean_offset 25.0

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# late clock arrival at every register, by owner; macros are timed at their pins
set clocks_seen 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    array unset arrival
    foreach pin [all_registers -clock $name -clock_pins] {
        set instance [get_cells -of_objects $pin]
        if {[string match fakeram* [get_property $instance ref_name]]} continue
        set full [get_full_name $pin]
        set owner top
        foreach tile $tiles {
            if {[string first $tile/ $full] == 0} {
                set owner $tile
                break
            }
        }
        lappend arrival($owner) [get_property $pin arrival_max_rise]
    }
    set owners [array names arrival]
    if {[lsearch $owners top] < 0 || [llength $owners] == 1} continue
    incr clocks_seen

    set top_arrivals $arrival(top)
    set top_mean [mean $top_arrivals]
    set top_low [tcl::mathfunc::min {*}$top_arrivals]
    set top_high [tcl::mathfunc::max {*}$top_arrivals]
    puts $summary [format "%s %s %s top: %d registers, arrival %.1f to %.1f ps, mean %.1f ps" \
        $mode $corner $name [llength $top_arrivals] $top_low $top_high $top_mean]

    # worst tile for each limit
    set worst_inside 0.0
    set worst_across 0.0
    set worst_offset 0.0
    set missing {}
    foreach tile $tiles {
        if {![info exists arrival($tile)]} {
            lappend missing $tile
            continue
        }
        set values $arrival($tile)
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set inside [expr {$high - $low}]
        set across [expr {max($high - $top_low, $top_high - $low)}]
        set offset [expr {[mean $values] - $top_mean}]
        puts $summary [format "%s %s %s %s: %d registers, skew %.1f ps, to top %.1f ps, mean offset %+.1f ps" \
            $mode $corner $name $tile [llength $values] $inside $across $offset]
        if {$inside > $worst_inside} { set worst_inside $inside }
        if {$across > $worst_across} { set worst_across $across }
        if {abs($offset) > abs($worst_offset)} { set worst_offset $offset }
    }
    if {[llength $missing]} {
        result "$mode $corner $name: no register of [join $missing {, }] on this clock" 0
    }
    result [format "%s %s %s skew in a tile: worst %.1f ps (at most %.0f)" $mode $corner $name \
        $worst_inside $skew_in_tile] [expr {$worst_inside <= $skew_in_tile}]
    result [format "%s %s %s skew tile to top: worst %.1f ps (at most %.0f)" $mode $corner $name \
        $worst_across $skew_tile_to_top] [expr {$worst_across <= $skew_tile_to_top}]
    result [format "%s %s %s mean offset of the tiles: worst %+.1f ps (within %.0f)" $mode $corner $name \
        $worst_offset $mean_offset] [expr {abs($worst_offset) <= $mean_offset}]
}

if {$clocks_seen == 0} {
    result "$mode $corner: no clock reaches registers of both the top and the tiles" 0
}

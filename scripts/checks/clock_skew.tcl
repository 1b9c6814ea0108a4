set skew_in_tile 80.0
set skew_tile_to_top 100.0
set mean_offset 25.0

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# the router's timer names the fanout commands its own way
set fanin [expr {[info commands all_fanin] ne "" ? "all_fanin" : "get_fanin"}]
set fanout [expr {[info commands all_fanout] ne "" ? "all_fanout" : "get_fanout"}]

proc inside_tile {name} {
    foreach tile $::tiles {
        if {[string first $tile/ $name] == 0} { return $tile }
    }
    return ""
}

# Top registers below another clock root (the apb flops in shift mode) reach the tiles only
# through a lockup latch, so the tile to top skew is taken against the tiles' own root alone.
proc tiles_tree {clock} {
    set sample ""
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[inside_tile [get_full_name $pin]] ne ""} {
            set sample $pin
            break
        }
    }
    if {$sample eq ""} { return all }
    set roots {}
    foreach cell [$::fanin -to [get_nets -of_objects $sample] -flat -only_cells] {
        set name [get_full_name $cell]
        if {$name eq "" || [inside_tile $name] ne ""} continue
        if {[regexp {^(BUF|INV|CKINV|HB)} [get_property $cell ref_name]]} continue
        lappend roots $cell
    }
    puts $::summary "$::mode $::corner $clock: tiles' root [lmap cell $roots { get_full_name $cell }]"
    if {[llength $roots] == 0} { return all }
    set below {}
    set outputs [get_pins -of_objects $roots -filter "direction == output"]
    foreach pin [$::fanout -from $outputs -flat -trace_arcs all] { dict set below [get_full_name $pin] 1 }
    return $below
}

# clock arrival at every register, midway between early and late as sign-off takes it; macros are left out
set clocks_seen 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    array unset arrival
    set tree [tiles_tree $name]
    foreach pin [all_registers -clock $name -clock_pins] {
        set instance [get_cells -of_objects $pin]
        if {[string match fakeram* [get_property $instance ref_name]]} continue
        set owner [inside_tile [get_full_name $pin]]
        if {$owner eq ""} {
            set owner top
            if {$tree ne "all" && ![dict exists $tree [get_full_name $pin]]} { set owner other }
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        lappend arrival($owner) [expr {($early + $late) / 2.0}]
    }
    if {![info exists arrival(top)] || [llength [array names arrival]] == 1 + [info exists arrival(other)]} continue
    incr clocks_seen
    if {[info exists arrival(other)]} {
        puts $summary [format "%s %s %s: %d top registers below another root, left out of the tile to top figures" \
            $mode $corner $name [llength $arrival(other)]]
    }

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

# the tiles' mean register arrival against the mean of the top's own registers; inside a tile the
# mean is taken midway between the shortest and the longest clock tree path of its model, plus a
# correction for each corner, because flat timing with sign-off's extraction puts the mean of the
# tile's registers later than that midpoint, and by less at FF
proc tile_inside {file corner} {
    set text [read [set channel [open $file]]]
    close $channel
    set found {}
    foreach type {min max} {
        set at [string first "timing_type : ${type}_clock_tree_path" $text]
        if {$at < 0} { error "tile offset: $file gives no ${type}_clock_tree_path" }
        regexp {values\s*\(\s*"([-0-9.e]+)} [string range $text $at end] -> value
        lappend found $value
    }
    expr {([lindex $found 0] + [lindex $found 1]) / 2.0 + [dict get [setting tile_latency_correction] $corner]}
}
set tile_corners [list ss [tile_inside $::env(TILE_LIB_SS) ss] ff [tile_inside $::env(TILE_LIB_FF) ff]]

proc pin_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    set head "(core_clk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "tile offset: no arrival of core_clk at $pin"
    }
    expr {($early + $late) / 2.0}
}

# {corner {tile offset ..}} in ps, and the offset of the tiles' mean at each corner in ::tile_means
proc tile_offsets {tiles} {
    global tile_corners
    set offsets {}
    set ::tile_means {}
    dict for {corner inside} $tile_corners {
        set top_mean [mean_clock_arrival core_clk $corner]
        set sum 0.0
        foreach tile $tiles {
            set offset [expr {[pin_arrival [$tile getName]/core_clk $corner] + $inside - $top_mean}]
            dict lappend offsets $corner $offset
            set sum [expr {$sum + $offset}]
        }
        dict set ::tile_means $corner [expr {$sum / [llength $tiles]}]
    }
    return $offsets
}

proc report_tile_offsets {tiles file} {
    set offsets [tile_offsets $tiles]
    set out [open $file w]
    dict for {corner values} $offsets {
        foreach tile $tiles value $values { puts $out [format "%-3s %-28s %7.1f ps" $corner [$tile getName] $value] }
        puts $out [format "%-3s tiles against top registers %7.1f ps" $corner [dict get $::tile_means $corner]]
    }
    close $out
    set worst 0.0
    dict for {corner mean} $::tile_means { if {abs($mean) > abs($worst)} { set worst $mean } }
    puts [format "tile offset: %.1f ps at the worst corner, limit %s ps" $worst [setting tile_offset_limit]]
    return $worst
}

proc worst_tile_mean {tiles} {
    tile_offsets $tiles
    set worst 0.0
    dict for {corner mean} $::tile_means { if {abs($mean) > abs($worst)} { set worst $mean } }
    return $worst
}

proc place_buffer {cell name input output x y} {
    set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $cell] $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# late tiles: the registers' tree moves behind buffers at the root, one at a time, each the size
# that brings the worst corner's mean closest; a buffer's delay grows less at FF than at SS
proc delay_register_tree {tiles root_net tile_root} {
    set block [ord::get_db_block]
    set limit [expr {[setting tile_offset_limit] / 2.0}]
    foreach iterm [$root_net getITerms] {
        if {[$iterm isOutputSignal]} { lassign [[$iterm getInst] getLocation] x y }
    }
    set worst [worst_tile_mean $tiles]
    set net $root_net
    set count 0
    for {set round 0} {$round < [setting register_tree_rounds] && abs($worst) > $limit} {incr round} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && [$iterm getInst] ne $tile_root} { lappend loads $iterm }
        }
        set delayed [odb::dbNet_create $block register_tree_$round]
        $delayed setSigType CLOCK
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $delayed
        }
        set best {}
        foreach cell [setting register_tree_delays] {
            set delay [place_buffer $cell register_tree_delay_$round $net $delayed $x $y]
            estimate_parasitics -placement
            set next [worst_tile_mean $tiles]
            if {abs($next) < abs($worst) && ($best eq {} || abs($next) < abs([lindex $best 1]))} { set best [list $cell $next] }
            odb::dbInst_destroy $delay
        }
        if {$best eq {}} {
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $net
            }
            odb::dbNet_destroy $delayed
            estimate_parasitics -placement
            break
        }
        place_buffer [lindex $best 0] register_tree_delay_$round $net $delayed $x $y
        estimate_parasitics -placement
        set worst [lindex $best 1]
        set net $delayed
        incr count
    }
    puts [format "tile offset: %d buffers ahead of the register tree, %.1f ps at the worst corner" $count $worst]
}

# then a single tile still early by the limit gets a buffer at its clock pin
proc balance_tile_clocks {tiles} {
    set block [ord::get_db_block]
    set limit [setting tile_offset_limit]
    set buffer [[ord::get_db] findMaster [setting tile_clock_delay]]
    for {set round 0} {$round < [setting tile_clock_rounds]} {incr round} {
        set offsets [tile_offsets $tiles]
        set moved 0
        set index -1
        foreach tile $tiles {
            incr index
            set worst 0.0
            dict for {corner values} $offsets {
                set value [lindex $values $index]
                if {abs($value) > abs($worst)} { set worst $value }
            }
            set pin [$tile findITerm core_clk]
            set net [$pin getNet]
            if {$worst < -$limit} {
                set delay [odb::dbInst_create $block $buffer tile_clock_delay_[$tile getId]_$round]
                set delayed [odb::dbNet_create $block tile_clock_[$tile getId]_$round]
                $pin disconnect
                [$delay findITerm A] connect $net
                [$delay findITerm Y] connect $delayed
                $pin connect $delayed
                lassign [$pin getAvgXY] found x y
                $delay setLocation $x [expr {$y + 2000}]
                $delay setPlacementStatus PLACED
                incr moved
            }
        }
        if {!$moved} break
        global_connect
        estimate_parasitics -placement
    }
}

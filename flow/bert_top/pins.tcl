set depth [setting pin_depth]
set south_layer [setting pin_layer_south]
set north_layer [setting pin_layer_north]
set track [[$block findTrackGrid [[ord::get_db_tech] findLayer $north_layer]] getGridX]
set track_pitch [expr {([lindex $track 1] - [lindex $track 0]) / double($dbu)}]
set track_origin [expr {[lindex $track 0] / double($dbu)}]
proc on_track {x} {
    global track_pitch track_origin
    expr {$track_origin + round(($x - $track_origin) / $track_pitch) * $track_pitch}
}

# south edge, each lane's ports straight under the tile's own pins
foreach tile $tiles lane {0 1 2 3 4 5 6 7} {
    foreach {bus width} [setting south_buses] {
        for {set bit 0} {$bit < $width} {incr bit} {
            set tile_pin [expr {$width == 1 ? $bus : "$bus\[$bit\]"}]
            set iterm [$tile findITerm $tile_pin]
            if {$iterm eq "NULL"} { error "pins: $tile_pin missing on [$tile getName]" }
            set box [$iterm getBBox]
            set x [on_track [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
            set port "$bus\[[expr {$lane * $width + $bit}]\]"
            place_pin -pin_name $port -layer $south_layer -location [list $x [expr {$depth / 2}]] -pin_size [list 0.024 $depth]
        }
    }
}

# north edge, a row of pins centred on x
set north_y [expr {$die_height - $depth / 2}]
set north_pitch [setting pin_pitch_north]
proc place_north {ports centre} {
    global north_y north_pitch north_layer depth
    set x [on_track [expr {$centre - ([llength $ports] - 1) * $north_pitch / 2}]]
    foreach port $ports {
        place_pin -pin_name $port -layer $north_layer -location [list $x $north_y] -pin_size [list 0.024 $depth]
        set x [expr {$x + $north_pitch}]
    }
}
proc bus_bits {name} {
    global block
    set bits {}
    foreach bterm [$block getBTerms] {
        set port [$bterm getName]
        if {$port eq $name || [string match "$name\\\[*\\\]" $port]} { lappend bits $port }
    }
    lsort -dictionary $bits
}

# scan ports above the tile whose chains they reach
foreach tile $tiles lane {0 1 2 3 4 5 6 7} {
    set box [$tile getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set first [expr {2 * $lane}]
    set second [expr {2 * $lane + 1}]
    place_north [list "scan_in\[$first\]" "scan_in\[$second\]" "scan_out\[$first\]" "scan_out\[$second\]"] $centre
}

# apb, clocks, resets and test pins at the centre, over the apb slave
set centre_ports {}
foreach name [setting apb_pins] { lappend centre_ports {*}[bus_bits $name] }
set middle [expr {[llength $centre_ports] / 2}]
set centre_ports [concat [lrange $centre_ports 0 [expr {$middle - 1}]] [setting centre_pins] [lrange $centre_ports $middle end]]
place_north $centre_ports [expr {$die_width / 2}]

set unplaced [lmap bterm [$block getBTerms] { expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]} }]
if {[llength $unplaced]} { error "pins: no place for [join $unplaced]" }

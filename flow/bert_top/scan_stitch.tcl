set db [ord::get_db]
set block [ord::get_db_block]
set tiles [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq [setting tile_cell] ? [$inst getName] : [continue]}
}]]
set tiles [lmap name $tiles { $block findInst $name }]
set dbu [$block getDbUnitsPerMicron]
set lockup_master [$db findMaster [setting lockup_latch]]

# the clock root that reaches a pin, through buffers and inverters
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
        if {$driver eq "NULL"} { return NULL }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return $inst }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}
proc centre {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
# nearest neighbour order of flops, starting next to a point
proc order_from {flops start} {
    set ordered {}
    lassign $start x y
    while {[llength $flops]} {
        set best 0
        set best_distance inf
        set index 0
        foreach flop $flops {
            lassign [centre $flop] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$distance < $best_distance} { set best $index; set best_distance $distance }
            incr index
        }
        set flop [lindex $flops $best]
        lappend ordered $flop
        set flops [lreplace $flops $best $best]
        lassign [centre $flop] x y
    }
    return $ordered
}
# a lockup latch on the launching clock, open while it is low, placed at its data source
set lockups 0
proc add_lockup {clock_net data_net location} {
    global block lockup_master lockups
    set latch [odb::dbInst_create $block $lockup_master scan_lockup_$lockups]
    incr lockups
    [$latch findITerm CLK] connect $clock_net
    [$latch findITerm D] connect $data_net
    set out [odb::dbNet_create $block scan_lockup_net_[expr {$lockups - 1}]]
    [$latch findITerm Q] connect $out
    $latch setLocation {*}$location
    $latch setPlacementStatus PLACED
    return $out
}
# chain a list of flops from a net into their SI pins; returns the net of the last QN
proc thread {net flops} {
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set net [output_net $flop QN]
    }
    return $net
}

# scan flops by clock tree
set core_root [$block findInst [setting core_clock_root]]
set apb_root [$block findInst [setting apb_clock_root]]
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq $core_root} {
        lappend core_flops $inst
    } elseif {$root eq $apb_root} {
        lappend apb_flops $inst
    } else {
        error "scan: [$inst getName] is on neither clock tree"
    }
}
set core_clock [[$core_root findITerm Y] getNet]
set apb_clock [[$apb_root findITerm Y] getNet]

# core flops cut into one slice a chain, west to east like the tiles' chains
set chains [setting scan_chains]
set core_flops [lsort -command {apply {{a b} { expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]} }}} $core_flops]
set slice [expr {double([llength $core_flops]) / $chains}]
set sync_first [setting sync_first_stage]
set report [open $reports/scan.rpt w]
puts $report [format "%-6s %-24s %6s %6s %8s" chain tile apb core lockups]

for {set chain 0} {$chain < $chains} {incr chain} {
    set tile [lindex $tiles [expr {$chain / 2}]]
    set tile_in [$tile findITerm "scan_in\[[expr {2 * ($chain % 2)}]\]"]
    set tile_out [$tile findITerm "scan_out\[[expr {2 * ($chain % 2) + 1}]\]"]
    set port_in [$block findBTerm "[setting scan_in]\[$chain\]"]
    set port_out [$block findBTerm "[setting scan_out]\[$chain\]"]
    if {[$tile_in getNet] ne [$port_in getNet] || [$tile_out getNet] ne [$port_out getNet]} {
        error "scan: chain $chain does not run from its port through [$tile getName] as the RTL wires it"
    }
    set first [expr {round($chain * $slice)}]
    set last [expr {round(($chain + 1) * $slice) - 1}]
    set slice_flops [lrange $core_flops $first $last]
    set head {}
    if {$chain == [setting apb_chain]} {
        set head [order_from $apb_flops [centre $tile_out]]
        set tail [order_from $slice_flops [centre [lindex $head end]]]
    } else {
        set tail [order_from $slice_flops [centre $tile_out]]
    }
    if {[llength $tail] > 1 && [regexp $sync_first [[lindex $tail end] getName]]} {
        set tail [lreplace $tail end-1 end [lindex $tail end] [lindex $tail end-1]]
    }
    set old [$port_out getNet]
    $tile_out disconnect
    set tile_net [odb::dbNet_create $block scan_tile_net_$chain]
    $tile_out connect $tile_net

    # lockup latch behind the tile's second chain
    set net [add_lockup $core_clock $tile_net [centre $tile_out]]
    set chain_lockups 1

    # the apb segment follows the tile, so that every tile's chain input stays on its own port,
    # and a second latch leads from it into the core slice
    if {[llength $head]} {
        set net [thread $net $head]
        set net [add_lockup $apb_clock $net [[lindex $head end] getLocation]]
        incr chain_lockups
    }
    set net [thread $net $tail]
    $port_out connect $net
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
    puts $report [format "%-6d %-24s %6d %6d %8d" $chain [$tile getName] [llength $head] [llength $tail] $chain_lockups]
}
close $report
global_connect
puts "scan: $chains chains, [llength $core_flops] core and [llength $apb_flops] apb flops, $lockups lockup latches"

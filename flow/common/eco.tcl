set_propagated_clock [all_clocks]
set_routing_layers -signal [setting signal_layers] -clock [setting clock_layers]
set block [ord::get_db_block]
set db [ord::get_db]

# parasitics of the routed design, for the timing of the repair
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
remove_fillers

# keep-outs over the released abstract's free area, where the top may route over a tile
set ::eco_keepouts {}
proc eco_keepout {layer x0 y0 x1 y1} {
    set tech_layer [[$::db getTech] findLayer $layer]
    lappend ::eco_keepouts [odb::dbObstruction_create $::block $tech_layer $x0 $y0 $x1 $y1]
}
if {[info exists ::env(ECO_KEEPOUT)]} {
    source $::env(ECO_KEEPOUT)
    puts "eco: [llength $::eco_keepouts] routing keep-outs"
}

set start_cells [lmap inst [$block getInsts] { $inst getName }]

# the start design's wires, which the nets that the change leaves alone get back after the route
source tools/layout/eco_restore.tcl
set start_wires [eco_restore::snapshot $block]
global_route -start_incremental

# edits from the patch of the netlist
set ::eco_new_cells {}
set ::eco_touched_nets [dict create]

# the netlist reader keeps the brackets of an escaped name escaped, as in u_lane_regs.record_taps\[9\]
proc eco_odb_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc eco_find_inst {name} {
    set inst [$::block findInst [eco_odb_name $name]]
    if {$inst eq "NULL"} { set inst [$::block findInst $name] }
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}

proc eco_find_net {kind args} {
    switch $kind {
        net { set net [$::block findNet [lindex $args 0]] }
        port {
            set bterm [$::block findBTerm [lindex $args 0]]
            if {$bterm eq "NULL"} { error "eco: no port [lindex $args 0]" }
            set net [$bterm getNet]
        }
        pin {
            set iterm [[eco_find_inst [lindex $args 0]] findITerm [lindex $args 1]]
            if {$iterm eq "NULL"} { error "eco: no pin [join $args /]" }
            set net [$iterm getNet]
        }
    }
    if {$net eq "NULL"} { error "eco: no net for $kind $args" }
    return $net
}

proc eco_net {name} {
    if {[$::block findNet $name] ne "NULL"} { error "eco: net $name exists" }
    odb::dbNet_create $::block $name
}

proc eco_cell {name master_name} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} { error "eco: no master $master_name" }
    set name [eco_odb_name $name]
    if {[$::block findInst $name] ne "NULL"} { error "eco: instance $name exists" }
    lappend ::eco_new_cells [odb::dbInst_create $::block $master $name]
}

proc eco_touch {net} {
    dict set ::eco_touched_nets [$net getName] 1
}

proc eco_connect {inst_name pin kind args} {
    set iterm [[eco_find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: no pin $inst_name/$pin" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        eco_touch $old
        $iterm disconnect
    }
    set net [eco_find_net $kind {*}$args]
    $iterm connect $net
    eco_touch $net
}

# a new register takes the clock net of the nearest routed register of its clock, once it has a place
proc eco_clock {name peers} {
    lappend ::eco_clocks [list $name $peers]
}

proc eco_scan {names} {
    set ::eco_scan_flops $names
}

proc eco_sweep {names} {
    set ::eco_sweep_cells $names
}

set ::eco_clocks {}
set ::eco_scan_flops {}
source $::env(ECO_EDITS)
puts "eco: [llength $::eco_new_cells] cells added"

# start places: the mean place of the cells that each new cell shares a net with
proc eco_neighbour_place {inst} {
    set count 0
    set sum_x 0
    set sum_y 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 30} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE" || [$cell getPlacementStatus] eq "UNPLACED"} continue
            lassign [$cell getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count == 0} { return {} }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

for {set pass 0} {$pass < 6} {incr pass} {
    foreach inst $::eco_new_cells {
        set place [eco_neighbour_place $inst]
        if {$place eq {}} continue
        $inst setLocation {*}$place
        $inst setPlacementStatus PLACED
    }
}
foreach inst $::eco_new_cells {
    if {[$inst getPlacementStatus] ne "PLACED"} { error "eco: no start place for [$inst getName]" }
}

# clocks of the new registers
foreach entry $::eco_clocks {
    lassign $entry name peers
    set flop [eco_find_inst $name]
    lassign [$flop getLocation] x y
    set best {}
    foreach peer $peers {
        lassign [[eco_find_inst $peer] getLocation] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $peer] }
    }
    set net [eco_find_net pin [lindex $best 1] CLK]
    [$flop findITerm CLK] connect $net
    eco_touch $net
    puts "eco: $name clocked from [$net getName] beside [lindex $best 1]"
}

# new scan flops go into the chain link nearest to them, in the order given; where a level has
# several scan clocks, only a link between two registers that share the first new flop's clock
# net in the new netlist is taken, so that no lockup latch is needed
if {[llength $::eco_scan_flops] > 0} {
    set first [eco_find_inst [lindex $::eco_scan_flops 0]]
    lassign [$first getLocation] x y
    set links [dict create]
    foreach name $start_cells { dict set links $name 1 }
    if {[info exists settings(eco_scan_within_peers)] && $settings(eco_scan_within_peers)} {
        set links [dict create]
        foreach entry $::eco_clocks {
            if {[lindex $entry 0] ne [lindex $::eco_scan_flops 0]} continue
            foreach peer [lindex $entry 1] { dict set links [[eco_find_inst $peer] getName] 1 }
        }
    }
    set best {}
    foreach name [dict keys $links] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
            if {[$load getMTerm] ne "NULL" && [[$load getMTerm] getName] eq "SI" && [string match SDFH* [[[$load getInst] getMaster] getName]]
                && [dict exists $links [[$load getInst] getName]]} {
                lassign [$inst getLocation] px py
                set distance [expr {abs($px - $x) + abs($py - $y)}]
                if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $inst $load] }
            }
        }
    }
    if {$best eq {}} { error "eco: no chain link between two scan flops" }
    lassign $best distance previous next_si
    set link [[$previous findITerm QN] getNet]
    eco_touch $link
    $next_si disconnect
    set net $link
    foreach name $::eco_scan_flops {
        set flop [eco_find_inst $name]
        [$flop findITerm SI] connect $net
        [$flop findITerm SE] connect [[$previous findITerm SE] getNet]
        eco_touch [[$previous findITerm SE] getNet]
        set net [[$flop findITerm QN] getNet]
    }
    $next_si connect $net
    puts "eco: scan flops [join $::eco_scan_flops { }] between [$previous getName] and [[$next_si getInst] getName]"
}

# dead logic of the old cones
set removed {}
set changed 1
while {$changed} {
    set changed 0
    foreach name $::eco_sweep_cells {
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} continue
        set used 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} { set used 1 }
        }
        if {$used} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { eco_touch $net }
        }
        lappend removed $name
        odb::dbInst_destroy $inst
        set changed 1
    }
}
set dead_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        odb::dbNet_destroy $net
        incr dead_nets
    }
}
puts "eco: [llength $removed] cells removed, $dead_nets empty nets removed"
set report [open $reports/eco.removed.rpt w]
foreach name [lsort $removed] { puts $report $name }
close $report

# only the new cells move, here and in the repair below
set kept {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $::eco_new_cells $inst] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend kept $inst
    }
}
detailed_placement
check_placement -verbose
global_connect

# wires of every net whose pins changed are routed anew
set rerouted 0
foreach name [dict keys $::eco_touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "eco: $rerouted nets routed anew"
global_route -end_incremental
lassign [split [setting signal_layers] -] bottom top
detailed_route -output_drc $reports/eco.drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top
set restored [eco_restore::run $block $start_wires $::eco_touched_nets $reports/eco.restore.rpt [setting eco_restore_rounds]]
puts "eco: $restored untouched nets have their start wires back"

# setup and hold on extracted wires; cells of the start design keep their size
set held {}
foreach name $start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend held $inst
}
set repair_limits [expr {[info exists settings(eco_repair_limits)] ? $settings(eco_repair_limits) : 1}]
repair_on_routed_wires [setting eco_setup_margin] [setting eco_hold_margin] $platform_dir/rcx_patterns.rules $repair_limits
set restored [eco_restore::run $block $start_wires $::eco_touched_nets $reports/eco.restore.rpt [setting eco_restore_rounds]]
puts "eco: after the repair, $restored untouched nets have their start wires back"
foreach inst $held { $inst setDoNotTouch 0 }
foreach inst $kept { $inst setPlacementStatus PLACED }
foreach keepout $::eco_keepouts { odb::dbObstruction_destroy $keepout }
report_stage eco
save_stage

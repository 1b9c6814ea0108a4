# Wires of a change order's untouched nets put back as they were in the start design.
#
# laypnr's detailed_route moves wires that are already in the design to make way for the nets it
# routes (detailed_route -around_routed_nets is always on), and many of those moves serve only
# its early iterations. Once the route is clean, every untouched net whose wire moved gets its
# start wire back; detailed_route -check_only then names the nets in violations, and those of
# them that were put back take their routed wire again, until no violation is left. A pass that
# does not end clean puts every routed wire back, so the route is never worse than the router's.

namespace eval eco_restore {}

# a wire as a list of its operations, with junctions by their index in the wire
proc eco_restore::decode {wire} {
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    set ops {}
    while {1} {
        set op [$decoder next]
        switch $op {
            0 { lappend ops [list path [$decoder getLayer] [$decoder getWireType]] }
            1 { lappend ops [list junction [$decoder getJunctionValue] [$decoder getWireType]] }
            2 { lappend ops [list short [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]] }
            3 { lappend ops [list vwire [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]] }
            4 { lappend ops [list point [$decoder getJunctionId] {*}[$decoder getPoint]] }
            5 { lappend ops [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]] }
            6 { lappend ops [list via [$decoder getJunctionId] [$decoder getVia]] }
            7 { lappend ops [list tech_via [$decoder getJunctionId] [$decoder getTechVia]] }
            8 { lappend ops [list rect {*}[$decoder getRect]] }
            9 { lappend ops [list iterm [$decoder getITerm]] }
            10 { lappend ops [list bterm [$decoder getBTerm]] }
            11 { lappend ops [list rule [$decoder getRule]] }
            12 { break }
            default { error "eco_restore: unknown wire operation $op" }
        }
    }
    odb::delete_dbWireDecoder $decoder
    return $ops
}

# the net's wire made anew from a list of operations
proc eco_restore::encode {net ops} {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    set encoder [odb::new_dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set junctions [dict create]
    set count [llength $ops]
    for {set index 0} {$index < $count} {incr index} {
        set op [lindex $ops $index]
        set rule {}
        if {[lindex $op 0] in {path junction short vwire} && [lindex $ops [expr {$index + 1}] 0] eq "rule"} {
            incr index
            set rule [lindex $ops $index 1]
        }
        switch [lindex $op 0] {
            path { lassign $op - layer type; $encoder newPath $layer $type {*}$rule }
            junction { lassign $op - from type; $encoder newPath [dict get $junctions $from] $type {*}$rule }
            short { lassign $op - from layer type; $encoder newPathShort [dict get $junctions $from] $layer $type {*}$rule }
            vwire { lassign $op - from layer type; $encoder newPathVirtualWire [dict get $junctions $from] $layer $type {*}$rule }
            point { lassign $op - id x y; dict set junctions $id [$encoder addPoint $x $y] }
            point_ext { lassign $op - id x y ext; dict set junctions $id [$encoder addPoint $x $y $ext] }
            via { lassign $op - id via; dict set junctions $id [$encoder addVia $via] }
            tech_via { lassign $op - id via; dict set junctions $id [$encoder addTechVia $via] }
            rect { lassign $op - x0 y0 x1 y1; $encoder addRect $x0 $y0 $x1 $y1 }
            iterm { $encoder addITerm [lindex $op 1] }
            bterm { $encoder addBTerm [lindex $op 1] }
            rule { error "eco_restore: a rule outside a path in [$net getName]" }
        }
    }
    $encoder end
    odb::delete_dbWireEncoder $encoder
}

# the pins of a net, as names
proc eco_restore::pins {net} {
    set names [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    foreach bterm [$net getBTerms] { lappend names [$bterm getName] }
    return [lsort $names]
}

# the wires of the routed signal and clock nets, each with the net's pins, by name
proc eco_restore::snapshot {block} {
    set wires [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { dict set wires [$net getName] [list [pins $net] [decode $wire]] }
    }
    return $wires
}

# the violations of a report of detailed_route, each as the nets that it names and its box in
# database units
proc eco_restore::violations {block report} {
    set scale [$block getDbUnitsPerMicron]
    set found {}
    set in [open $report]
    while {[gets $in line] >= 0} {
        if {[string match "violation type:*" $line]} { lappend found [list {} {}] }
        if {![llength $found]} continue
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            set nets {}
            foreach source $sources {
                if {[string match net:* $source]} { lappend nets [string range $source 4 end] }
            }
            lset found end 0 $nets
        }
        if {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x0 y0 x1 y1]} {
            lset found end 1 [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $scale)} }]
        }
    }
    close $in
    return $found
}

# the nets put back to their start wires whose wire comes within the distance of a box
proc eco_restore::near {block box distance} {
    variable state
    lassign $box x0 y0 x1 y1
    set names {}
    dict for {name value} $state {
        if {$value ne "start"} continue
        set rect [[[$block findNet $name] getWire] getBBox]
        if {$rect eq "" || $rect eq "NULL"} continue
        if {[$rect xMin] <= $x1 + $distance && [$rect xMax] >= $x0 - $distance &&
            [$rect yMin] <= $y1 + $distance && [$rect yMax] >= $y0 - $distance} {
            lappend names $name
        }
    }
    return $names
}

# gives each violation that names a net with its start wire one such net back its routed wire,
# round by round, until the route is clean; returns 0 if no violation left names such a net
proc eco_restore::settle {block report rounds} {
    variable state
    variable routed
    set reach [$block micronsToDbu 0.1]
    for {set round 1} {$round <= $rounds} {incr round} {
        detailed_route -check_only -output_drc $report
        set found [violations $block $report]
        if {[llength $found] == 0} { return 1 }
        set undone {}
        set unnamed {}
        foreach violation $found {
            lassign $violation nets box
            set back [lmap name $nets { expr {[dict exists $state $name] && [dict get $state $name] eq "start" ? $name : [continue]} }]
            if {[llength $back] == 0} {
                lappend unnamed $box
                continue
            }
            if {[llength [lmap name $back { expr {$name in $undone ? $name : [continue]} }]]} continue
            set name [lindex [lsort $back] 0]
            encode [$block findNet $name] [dict get $routed $name]
            dict set state $name routed
            lappend undone $name
        }
        # a violation that names no such net: the nets put back whose wire comes near it
        if {[llength $undone] == 0} {
            foreach box $unnamed {
                if {[llength $box] != 4} continue
                foreach name [near $block $box $reach] {
                    encode [$block findNet $name] [dict get $routed $name]
                    dict set state $name routed
                    lappend undone $name
                }
            }
        }
        if {[llength $undone] == 0} {
            puts "eco: restore: [llength $found] violations with no net put back near them, as [lindex $found 0]"
            return 0
        }
    }
    detailed_route -check_only -output_drc $report
    return [expr {[llength [violations $block $report]] == 0}]
}

proc eco_restore::count_back {} {
    variable state
    return [llength [lmap name [dict keys $state] { expr {[dict get $state $name] eq "start" ? $name : [continue]} }]]
}

# puts the start wires back on the untouched nets that the route moved, then lets the ones in
# violations take their routed wires again; a second pass tries those once more; returns the
# count of nets that keep their start wires
proc eco_restore::run {block start touched report rounds} {
    variable state [dict create]
    variable routed [dict create]
    set wires [dict create]
    dict for {name entry} $start {
        if {[dict exists $touched $name]} continue
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
        lassign $entry pins ops
        # a net whose pins the repair changed keeps its routed wire
        if {[pins $net] ne $pins} continue
        set ops_now [decode [$net getWire]]
        if {$ops_now ne $ops} {
            dict set routed $name $ops_now
            dict set wires $name $ops
            dict set state $name start
            encode $net $ops
        }
    }
    set start $wires
    puts "eco: [dict size $routed] untouched nets moved by the route"
    set best {}
    for {set pass 1} {$pass <= 3} {incr pass} {
        if {$pass > 1} {
            # the nets that took their routed wires try their start wires again
            dict for {name value} $state {
                if {$value eq "routed"} {
                    encode [$block findNet $name] [dict get $start $name]
                    dict set state $name start
                }
            }
        }
        set clean [settle $block $report $rounds]
        set back [count_back]
        puts "eco: restore pass $pass: [expr {$clean ? "clean" : "not clean"}], $back nets with their start wires"
        if {!$clean} break
        if {$best ne {} && $back <= [llength $best]} break
        set best [lmap name [dict keys $state] { expr {[dict get $state $name] eq "start" ? $name : [continue]} }]
    }
    # the best clean pass, or every routed wire if none was clean
    dict for {name ops} $routed {
        set want [expr {$name in $best ? "start" : "routed"}]
        set ops [dict get [expr {$want eq "start" ? $start : $routed}] $name]
        encode [$block findNet $name] $ops
    }
    detailed_route -check_only -output_drc $report
    set left [llength [violations $block $report]]
    if {$left > 0} { error "eco_restore: $left violations after the restore" }
    return [llength $best]
}

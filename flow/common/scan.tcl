# replace an instance by one of another master under the same name, keeping its nets, place and region
proc replace_master {inst master} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set region [$inst getRegion]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections { [$inst findITerm $pin] connect $net }
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
    if {$region ne "NULL"} { $region addInst $inst }
    return $inst
}

# scan flops of the block, by master pattern
proc scan_flops {pattern} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    return $flops
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# the net on an output pin, made if the pin drives nothing yet
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# the scan input pins on a net, also behind buffers and inverters
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
            lappend found $inst
        } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[scan_loads [$output getNet]]
                }
            }
        }
    }
    return $found
}

proc reaches_port {net name} {
    foreach bterm [$net getBTerms] { if {[$bterm getName] eq $name} { return 1 } }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $name]} { return 1 }
        }
    }
    return 0
}

# trace every chain from its input pin to its output pin; a break or a flop left out is an error
proc count_chains {file chains scan_in scan_out} {
    set out [open $file w]
    set total 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set net [port_net "$scan_in\[$chain\]"]
        set length 0
        while {![reaches_port $net "$scan_out\[$chain\]"]} {
            set next [scan_loads $net]
            if {[llength $next] != 1} { error "scan chain $chain breaks after $length flops at [$net getName]" }
            incr length
            set net [[[lindex $next 0] findITerm QN] getNet]
            if {$net eq "NULL"} { error "scan chain $chain: [[lindex $next 0] getName] drives nothing" }
        }
        puts $out "chain $chain flops $length"
        incr total $length
    }
    set flops [llength [scan_flops SDFH*]]
    puts $out "chained $total of $flops scan flops"
    close $out
    if {$total != $flops} { error "scan chains hold $total of $flops scan flops" }
    puts "scan chains: $chains chains, $total flops"
}

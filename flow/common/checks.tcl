# share of cells of each threshold flavour, from the master name suffix; over the limit of SLVT is an error
proc report_vt_share {file limit} {
    set counts [dict create R 0 L 0 SL 0]
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isCore] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
        if {[regexp {_75t_(R|L|SL)$} [$master getName] -> flavour]} {
            dict incr counts $flavour
            incr total
        }
    }
    set out [open $file w]
    dict for {flavour count} $counts { puts $out [format "%-3s %6d  %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]] }
    close $out
    set share [expr {double([dict get $counts SL]) / $total}]
    if {$share > $limit} { error [format "SLVT share %.1f%% over %.0f%%" [expr {100 * $share}] [expr {100 * $limit}]] }
}

# clock arrival at every register, by corner: skew, and the registers on port paths against the mean
proc report_clock_targets {file clock skew_limit port_limit {test_ports {}}} {
    set found [::clock_arrival::sinks $clock]
    if {![dict size $found]} { error "clock $clock has no built tree" }
    set inputs [lmap port [all_inputs -no_clocks] { expr {[get_full_name $port] in $test_ports ? [continue] : $port} }]
    set port_registers {}
    foreach pin [get_fanout -from $inputs -endpoints_only] {
        dict set port_registers [get_full_name [$pin instance]] 1
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
        dict set port_registers [get_full_name [$pin instance]] 1
    }
    set out [open $file w]
    set failures {}
    dict for {corner pins} $found {
        set times [dict values $pins]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
        set port_worst 0
        dict for {pin time} $pins {
            if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
                set port_worst [expr {max($port_worst, abs($time - $mean))}]
            }
        }
        puts $out [format "%-4s mean %6.1f  skew %6.1f  port registers within %5.1f of the mean" $corner $mean $skew $port_worst]
        if {$skew > $skew_limit} { lappend failures [format "skew %.1f at %s" $skew $corner] }
        if {$port_worst > $port_limit} { lappend failures [format "port registers %.1f from the mean at %s" $port_worst $corner] }
    }
    puts $out "registers [dict size [lindex [dict values $found] 0]], on port paths [dict size $port_registers]"
    foreach failure $failures { puts $out "missed: $failure" }
    close $out
    return $failures
}

source [file dirname [info script]]/timing_inputs.tcl

set mode $::env(TILE_MODEL_MODE)
set corner $::env(TILE_MODEL_CORNER)
set session $::env(TILE_MODEL_SESSION)
set side [lindex [split $session _] 0]
set out $::env(TILE_MODEL_OUT)
set tile_module $::env(TILE_MODEL_TILE)
file mkdir $out
set report [open $out/$session.txt w]
puts $report "mode\t$mode"
puts $report "corner\t$corner"
puts $report "side\t$side"

proc give_up {why} {
    puts $::report "error\t$why"
    close $::report
    puts "cannot run: $why"
    exit 2
}

proc inside_tile {name} {
    foreach tile $::tiles {
        if {[string first $tile/ $name] == 0} { return $tile }
    }
    return ""
}

proc timing_object {name} {
    set object [get_pins -quiet $name]
    if {$object eq ""} { set object [get_ports -quiet $name] }
    if {$object eq ""} { give_up "no pin or port $name in the $::side design" }
    return $object
}

proc worst_path {options} {
    set worst ""
    foreach path [find_timing_paths {*}$options -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    return $worst
}

# libraries, netlists and parasitics
set reason [read_corner_libraries $corner $::env(TILE_MODEL_SCRATCH)/liberty_$corner]
if {$reason ne ""} { give_up $reason }
if {$side eq "model"} {
    set view $::env(TILE_MODEL_VIEWS)/${tile_module}_[string tolower $corner].lib
    if {![file exists $view]} { give_up "missing tile view $view" }
    read_liberty $view
    set netlists [list $::env(TILE_MODEL_TOP_NETLIST)]
} else {
    set netlists [list $::env(TILE_MODEL_TILE_NETLIST) $::env(TILE_MODEL_TOP_NETLIST)]
}
foreach netlist $netlists {
    if {![file exists $netlist]} { give_up "missing netlist $netlist" }
    read_verilog $netlist
}
link_design $::env(TILE_MODEL_TOP)

set tiles {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $tile_module} { lappend tiles [get_full_name $cell] }
}
if {[llength $tiles] != 8} { give_up "[llength $tiles] instances of $tile_module" }

set top_spef [corner_file $::env(TILE_MODEL_TOP_SPEF) $corner]
if {$top_spef eq ""} { give_up "no $corner parasitics in $::env(TILE_MODEL_TOP_SPEF)" }
read_spef $top_spef
puts $report "parasitics\t$top_spef"
if {$side eq "flat"} {
    set tile_spef [corner_file $::env(TILE_MODEL_TILE_SPEF) $corner]
    if {$tile_spef eq ""} { give_up "no $corner parasitics in $::env(TILE_MODEL_TILE_SPEF)" }
    foreach tile $tiles { read_spef -path $tile $tile_spef }
    puts $report "parasitics\t$tile_spef"
}
set loaded [unannotated_drivers $out/${session}_annotation.rpt]
if {[llength $loaded]} { give_up "[llength $loaded] drivers of loaded nets without extracted wires [lrange $loaded 0 3]" }

set reason [read_top_constraints $::env(TILE_MODEL_SDC_DIR)/$mode.sdc $tiles]
if {$reason ne ""} { give_up $reason }

# the model session times the pairs that the flat session chose
if {$side eq "model"} {
    set lines {}
    foreach pairs $::env(TILE_MODEL_PAIRS) {
        if {![file exists $pairs]} { give_up "missing flat paths $pairs" }
        set stream [open $pairs]
        lappend lines {*}[split [string trimright [read $stream] \n] \n]
        close $stream
    }
    foreach line $lines {
        set fields [split $line \t]
        switch [lindex $fields 0] {
            section - done { puts $report $line }
            path {
                lassign [lrange $fields 1 end] check direction top_start pins top_end flat_slack
                if {$flat_slack eq "unpaired"} {
                    puts $report $line
                    continue
                }
                set options [list -path_delay [dict get {setup max hold min} $check]]
                if {$top_start ne ""} { lappend options -from [timing_object $top_start] }
                set throughs [split $pins " "]
                if {$top_end ne ""} {
                    set last [timing_object $top_end]
                } else {
                    set last [timing_object [lindex $throughs end]]
                    set throughs [lrange $throughs 0 end-1]
                }
                foreach pin $throughs { lappend options -through [timing_object $pin] }
                lappend options -to $last
                set path [worst_path $options]
                if {$path eq ""} {
                    puts $report [join [list path $check $direction $top_start $pins $top_end none] \t]
                } else {
                    puts $report [join [list path $check $direction $top_start $pins $top_end \
                        [format %.2f [get_property $path slack]] \
                        [get_full_name [get_property $path startpoint]] \
                        [get_full_name [get_property $path endpoint]]] \t]
                }
            }
        }
    }
    puts $report finished
    close $report
    exit 0
}

# The tile's pin on the top net of the path's neighbour pin. A path from one tile straight into
# another has no such net and is reported unpaired.
proc boundary_pin {tile neighbour} {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $neighbour]] {
        set name [get_full_name $pin]
        if {[string first $tile/ $name] == 0 && [string first / $name [string length $tile/]] < 0} { return $name }
    }
    return ""
}

proc crossings {path} {
    set pins {}
    set previous ""
    set previous_tile ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set tile [inside_tile [get_full_name $pin]]
        if {$previous ne "" && $tile ne $previous_tile} {
            if {$previous_tile ne ""} { lappend pins [boundary_pin $previous_tile $pin] }
            if {$tile ne ""} { lappend pins [boundary_pin $tile $previous] }
        }
        set previous $pin
        set previous_tile $tile
    }
    return $pins
}

# Worst boundary paths of the check in each direction, one for each start, pin and end seen from
# the top. The timer keeps a limited number of path points in a session, so each check has a
# session of its own, and the crossings of a path are looked up once and kept by its start and end.
set wanted $::env(TILE_MODEL_PATHS)
set check [lindex [split $session _] 1]
if {$check ni {setup hold}} { give_up "session $session names no check" }
set delay [dict get {setup max hold min} $check]
set known {}
foreach {direction filter} {into "direction == input" out "direction == output"} {
    set boundary {}
    foreach tile $tiles { lappend boundary {*}[get_pins $tile/* -filter $filter] }
    puts $report "section\t$check\t$direction"
    set count $wanted
    while 1 {
        set paths [find_timing_paths -path_delay $delay -through $boundary -group_path_count $count -endpoint_path_count 1]
        set ranked [lsort -real -index 0 [lmap path $paths { list [get_property $path slack] $path }]]
        set chosen {}
        foreach entry $ranked {
            set path [lindex $entry 1]
            set start [get_full_name [get_property $path startpoint]]
            set end [get_full_name [get_property $path endpoint]]
            if {![dict exists $known $start $end]} { dict set known $start $end [crossings $path] }
            set pins [dict get $known $start $end]
            set top_start [expr {[inside_tile $start] eq "" ? $start : ""}]
            set top_end [expr {[inside_tile $end] eq "" ? $end : ""}]
            set key [list $top_start $pins $top_end]
            if {[dict exists $chosen $key]} continue
            dict set chosen $key [lindex $entry 0]
            if {[dict size $chosen] == $wanted} break
        }
        if {[dict size $chosen] == $wanted || [llength $paths] < $count || $count >= 16 * $wanted} break
        set count [expr {4 * $count}]
    }
    foreach {key listed} $chosen {
        lassign $key top_start pins top_end
        if {[llength $pins] == 0 || "" in $pins} {
            puts $report [join [list path $check $direction $top_start [join $pins " "] $top_end unpaired] \t]
            continue
        }
        # like for like: the flat worst over every register inside the tile behind the pin
        set options [list -path_delay $delay]
        if {$top_start ne ""} { lappend options -from [timing_object $top_start] }
        foreach pin $pins { lappend options -through [get_pins $pin] }
        if {$top_end ne ""} { lappend options -to [timing_object $top_end] }
        set path [worst_path $options]
        if {$path eq ""} { give_up "no flat $check path again from $key" }
        puts $report [join [list path $check $direction $top_start [join $pins " "] $top_end \
            [format %.2f [get_property $path slack]] \
            [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]] [format %.2f $listed]] \t]
    }
    puts $report "done\t$check\t$direction\t[dict size $chosen]"
}
puts $report finished
close $report
exit 0

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set top_module $::env(FLAT_TOP)
set tile_module $::env(FLAT_TILE)
file mkdir $out
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::failed 0
set summary [open $out/summary.txt w]

proc result {words good} {
    global summary
    set line "[expr {$good ? {PASS} : {FAIL}}] $words"
    puts $line
    puts $summary $line
    if {!$good} { set ::failed 1 }
}

proc give_up {why} {
    result "cannot run: $why" 0
    close $::summary
    exit 2
}

# a folder of sign-off parasitics holds one file a corner; a flow writes a single file
proc corner_file {path corner} {
    if {[file isfile $path]} { return $path }
    foreach candidate [glob -nocomplain $path/*.spef] {
        if {[string equal -nocase [file rootname [file tail $candidate]] $corner]} { return $candidate }
    }
    return ""
}

# libraries of the corner
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
    foreach {part release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
        lappend libraries {*}[glob -nocomplain $nldm/asap7sc7p5t_${part}_${vt}_${corner}_nldm_$release]
    }
}
if {[llength $libraries] != 15} { give_up "found [llength $libraries] of the 15 cell libraries of $corner in $nldm" }
file mkdir $out/liberty
foreach path $libraries {
    # the kit's ICG arcs carry a condition that disables the default arc of an open gate, so no
    # rising edge would pass it; read a copy without that condition
    if {[string match *_SEQ_* $path]} {
        set stream [open $path]
        set text [read $stream]
        close $stream
        regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
        set path $out/liberty/[file tail $path]
        set stream [open $path w]
        puts -nonewline $stream $text
        close $stream
    }
    read_liberty $path
}
read_liberty $nldm/fakeram_256x64.lib

# netlists and parasitics
foreach netlist [list $::env(FLAT_TILE_NETLIST) $::env(FLAT_TOP_NETLIST)] {
    if {![file exists $netlist]} { give_up "missing netlist $netlist" }
    read_verilog $netlist
}
link_design $top_module

set tiles {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $tile_module} { lappend tiles [get_full_name $cell] }
}
if {[llength $tiles] != 8} { give_up "[llength $tiles] instances of $tile_module in $top_module" }

set top_spef [corner_file $::env(FLAT_TOP_SPEF) $corner]
set tile_spef [corner_file $::env(FLAT_TILE_SPEF) $corner]
if {$top_spef eq ""} { give_up "no $corner parasitics in $::env(FLAT_TOP_SPEF)" }
if {$tile_spef eq ""} { give_up "no $corner parasitics in $::env(FLAT_TILE_SPEF)" }
read_spef $top_spef
foreach tile $tiles { read_spef -path $tile $tile_spef }
puts $summary "$mode $corner parasitics: $top_spef, and $tile_spef for each tile"

# an unannotated driver counts only where its net has a load (unused full-adder outputs have none)
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set stream [open $out/annotation.rpt]
set loaded {}
foreach line [split [read $stream] \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { lappend loaded $name }
}
close $stream
result "$mode $corner parasitics: [llength $loaded] drivers of loaded nets without extracted wires [lrange $loaded 0 3]" \
    [expr {[llength $loaded] == 0}]

# constraints of the mode, read as sign-off reads them after the tree
set sdc $::env(FLAT_SDC_DIR)/$mode.sdc
if {![file exists $sdc]} { give_up "missing constraints $sdc" }
set ::clock_tree_built 1

# The tiles are macros at the top's sign-off, so the register that the port delays refer to is
# chosen among the top's own registers. Tile registers are hidden from that search while the
# constraints are read.
rename all_registers all_registers_of_design
proc all_registers {args} {
    set pins {}
    foreach object [all_registers_of_design {*}$args] {
        set name [get_full_name $object]
        set inside 0
        foreach tile $::tiles {
            if {[string first $tile/ $name] == 0} {
                set inside 1
                break
            }
        }
        if {!$inside} { lappend pins $object }
    }
    return $pins
}
set status [catch {read_sdc $sdc} message]
rename all_registers ""
rename all_registers_of_design all_registers
if {$status} { give_up "constraints $sdc: $message" }
set_propagated_clock [all_clocks]

# slack over the whole die
foreach {delay name} {max setup min hold} {
    set worst [worst_slack -$delay]
    set total [total_negative_slack -$delay]
    result [format "%s %s %s: worst %.1f ps, total %.1f ps" $mode $corner $name $worst $total] \
        [expr {$worst >= 0}]
}

# paths across the tile boundary
set boundary {}
foreach tile $tiles { lappend boundary {*}[get_pins $tile/*] }
set report $out/boundary_paths.rpt
report_checks -path_delay max -through $boundary -group_path_count 10 -endpoint_path_count 1 -format end > $report
report_checks -path_delay min -through $boundary -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -through $boundary -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -through $boundary -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min_max -from [all_inputs] -fields {slew cap fanout} -digits 1 > $out/port_paths.rpt
report_checks -path_delay min_max -to [all_outputs] -fields {slew cap fanout} -digits 1 >> $out/port_paths.rpt
foreach {delay name} {max setup min hold} {
    set paths [find_timing_paths -path_delay $delay -through $boundary -group_path_count 1]
    if {[llength $paths] == 0} { give_up "no $name path crosses the boundary of $tile_module" }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    result [format "%s %s boundary %s: worst %.1f ps at %s" $mode $corner $name $slack \
        [get_full_name [get_property $path endpoint]]] [expr {$slack >= 0}]
}

if {[catch {source [file dirname [info script]]/clock_skew.tcl} message]} { give_up "clock arrivals: $message" }

# capture mode times scan_en and the crossings of the functional domains as paths of the test clock
if {$mode eq "capture"} {
    foreach {delay name} {max setup min hold} {
        set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 1]
        if {[llength $paths] == 0} { give_up "no $name path from scan_en" }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        result [format "%s %s scan_en %s: worst %.1f ps at %s" $mode $corner $name $slack \
            [get_full_name [get_property $path endpoint]]] [expr {$slack >= 0}]
    }

    # the clock root of a pin, through buffers, inverters and clock gates
    proc clock_root {pin} {
        while {1} {
            set net [get_nets -of_objects $pin]
            if {$net eq ""} { return "" }
            if {[info exists ::root_of([get_full_name $net])]} { return $::root_of([get_full_name $net]) }
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {$driver eq ""} { return "" }
            set cell [get_cells -of_objects $driver]
            set master [get_property $cell ref_name]
            if {[regexp {^(BUF|INV|HB|CKBUF|CKINV)} $master]} {
                set pin [get_pins [get_full_name $cell]/A]
            } elseif {[string match ICG* $master]} {
                set pin [get_pins [get_full_name $cell]/CLK]
            } else {
                set ::root_of([get_full_name $net]) [get_full_name $cell]
                return [get_full_name $cell]
            }
        }
    }
    set apb_clock_pins {}
    set apb_data_pins {}
    set core_clock_pins {}
    set core_data_pins {}
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name $pin]
        if {[inside_tile $name] ne ""} continue
        set cell [get_cells -of_objects $pin]
        if {[string match fakeram* [get_property $cell ref_name]]} continue
        set root [clock_root $pin]
        set data [get_pins -quiet -of_objects $cell -filter "direction == input"]
        if {$root eq "u_apb_clock_mux.u_mux"} {
            lappend apb_clock_pins $pin
            lappend apb_data_pins {*}$data
        } elseif {$root eq "u_core_clock_mux.u_mux"} {
            lappend core_clock_pins $pin
            lappend core_data_pins {*}$data
        }
    }
    puts $summary "$mode $corner crossings: [llength $apb_clock_pins] top registers on the apb tree, [llength $core_clock_pins] on the core tree"
    if {[llength $apb_clock_pins] == 0 || [llength $core_clock_pins] == 0} { give_up "no registers found on the apb or core tree" }
    foreach {from to label} [list $apb_clock_pins $core_data_pins "apb to core" $core_clock_pins $apb_data_pins "core to apb"] {
        foreach {delay name} {max setup min hold} {
            set paths [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1]
            if {[llength $paths] == 0} { give_up "no $name path $label" }
            set path [lindex $paths 0]
            set slack [get_property $path slack]
            result [format "%s %s %s %s: worst %.1f ps at %s" $mode $corner $label $name $slack \
                [get_full_name [get_property $path endpoint]]] [expr {$slack >= 0}]
        }
    }
}

close $summary
exit $::failed

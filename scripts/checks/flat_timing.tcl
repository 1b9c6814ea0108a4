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

proc corner_file {folder corner} {
    foreach path [glob -nocomplain $folder/*.spef] {
        if {[string equal -nocase [file rootname [file tail $path]] $corner]} { return $path }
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

set top_spef [corner_file $::env(FLAT_TOP_SPEF_DIR) $corner]
set tile_spef [corner_file $::env(FLAT_TILE_SPEF_DIR) $corner]
if {$top_spef ne "" && $tile_spef ne ""} {
    read_spef $top_spef
    foreach tile $tiles { read_spef -path $tile $tile_spef }
    set parasitics "extracted wires"
} elseif {[info exists ::env(FLAT_NO_SPEF)] && $::env(FLAT_NO_SPEF)} {
    puts "NOTE no parasitics for $corner: wires are ideal, so these figures are a trial only"
    set parasitics "ideal wires"
} else {
    give_up "no $corner parasitics in $::env(FLAT_TOP_SPEF_DIR) or $::env(FLAT_TILE_SPEF_DIR)"
}

# constraints of the mode
set sdc $::env(FLAT_SDC_DIR)/$mode.sdc
if {![file exists $sdc]} { give_up "missing constraints $sdc" }
read_sdc $sdc
set_propagated_clock [all_clocks]

# slack over the whole die
foreach {delay name} {max setup min hold} {
    set worst [worst_slack -$delay]
    set total [total_negative_slack -$delay]
    result [format "%s %s %s: worst %.1f ps, total %.1f ps, %s" $mode $corner $name $worst $total $parasitics] \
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
foreach {delay name} {max setup min hold} {
    set paths [find_timing_paths -path_delay $delay -through $boundary -group_path_count 1]
    if {[llength $paths] == 0} { give_up "no $name path crosses the boundary of $tile_module" }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    result [format "%s %s boundary %s: worst %.1f ps at %s" $mode $corner $name $slack \
        [get_full_name [get_property $path endpoint]]] [expr {$slack >= 0}]
}

source [file dirname [info script]]/clock_skew.tcl

close $summary
exit $::failed

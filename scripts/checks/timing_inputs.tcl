proc read_corner_libraries {corner scratch} {
    set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set libraries {}
    foreach vt {RVT LVT SLVT} {
        foreach {part release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
            lappend libraries {*}[glob -nocomplain $nldm/asap7sc7p5t_${part}_${vt}_${corner}_nldm_$release]
        }
    }
    if {[llength $libraries] != 15} { return "found [llength $libraries] of the 15 cell libraries of $corner in $nldm" }
    file mkdir $scratch
    foreach path $libraries {
        # the kit's ICG arcs carry a condition that disables the default arc of an open gate, so no
        # rising edge would pass it; read a copy without that condition
        if {[string match *_SEQ_* $path]} {
            set stream [open $path]
            set text [read $stream]
            close $stream
            regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
            set path $scratch/[file tail $path]
            set stream [open $path w]
            puts -nonewline $stream $text
            close $stream
        }
        read_liberty $path
    }
    read_liberty $nldm/fakeram_256x64.lib
    return ""
}

# a folder of sign-off parasitics holds one file a corner; a flow writes a single file
proc corner_file {path corner} {
    if {[file isfile $path]} { return $path }
    foreach candidate [glob -nocomplain $path/*.spef] {
        if {[string equal -nocase [file rootname [file tail $candidate]] $corner]} { return $candidate }
    }
    return ""
}

# drivers of loaded nets without extracted wires (unused full-adder outputs have no load)
proc unannotated_drivers {report} {
    report_parasitic_annotation -report_unannotated > $report
    set stream [open $report]
    set loaded {}
    foreach line [split [read $stream] \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set driver [get_pins -quiet $name]
        if {$driver eq ""} { set driver [get_ports -quiet $name] }
        set net [get_nets -quiet -of_objects $driver]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { lappend loaded $name }
    }
    close $stream
    return $loaded
}

# The tiles are macros at the top's sign-off, so the register that the port delays refer to is
# chosen among the top's own registers. Tile registers are hidden from that search while the
# constraints are read.
proc read_top_constraints {sdc tiles} {
    if {![file exists $sdc]} { return "missing constraints $sdc" }
    set ::clock_tree_built 1
    set ::hidden_tiles $tiles
    rename all_registers all_registers_of_design
    proc all_registers {args} {
        set pins {}
        foreach object [all_registers_of_design {*}$args] {
            set name [get_full_name $object]
            set inside 0
            foreach tile $::hidden_tiles {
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
    if {$status} { return "constraints $sdc: $message" }
    set_propagated_clock [all_clocks]
    return ""
}

source flow/common/platform.tcl
source $::env(FLOW_SETTINGS)
set_thread_count $::env(FLOW_THREADS)
set reports $::env(FLOW_REPORTS)
file mkdir $reports

proc read_platform {} {
    global platform_tech_lef platform_cell_lefs
    read_lef $platform_tech_lef
    foreach lef $platform_cell_lefs { read_lef $lef }
    define_corners ss ff
    foreach lib [platform_libs SS] { read_liberty -corner ss $lib }
    foreach lib [platform_libs FF] { read_liberty -corner ff $lib }
}

proc set_wire_values {} {
    global platform_dir
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer [setting clock_wire_layer]
}

# the stage's input: the netlist for the first stage, else the database of the stage before
proc open_stage {} {
    global platform_dont_use
    read_platform
    set input $::env(FLOW_IN)
    if {[file extension $input] eq ".v"} {
        read_verilog $input
        link_design $::env(FLOW_LEVEL)
    } else {
        read_db $input
    }
    read_constraints
    set_wire_values
    set_dont_use $platform_dont_use
}

proc read_constraints {} {
    read_sdc $::env(FLOW_SDC)
}

proc save_stage {{def 0}} {
    set output $::env(FLOW_OUT)
    write_db $output
    if {$def} { write_def [file rootname $output].def }
}

proc setting {name} {
    global settings
    if {![info exists settings($name)]} { error "no setting $name for $::env(FLOW_LEVEL)" }
    return $settings($name)
}

proc report_stage {stage} {
    global reports
    set file $reports/$stage.rpt
    report_tns > $file
    report_wns >> $file
    report_worst_slack -max -digits 1 >> $file
    report_worst_slack -min -digits 1 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/$stage.setup.rpt
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/$stage.hold.rpt
    report_design_area >> $file
    puts "[format %-16s $stage] setup [format %.1f [worst_slack -max]] ps, tns [format %.1f [total_negative_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
}

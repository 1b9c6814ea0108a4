# wire estimates from the kit's extraction rules, which the router reads directly
proc estimate_from_extraction_rules {rules} {
    set_extraction_rules_file -flow $rules
}

# setup, hold and, unless limits is 0, slew and capacitance limits on extracted wires, routed
# again after each round
proc repair_on_routed_wires {setup_margin hold_margin rules {limits 1}} {
    set options {}
    if {!$limits} { lappend options -skip_design }
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules -exact] {*}$options
}

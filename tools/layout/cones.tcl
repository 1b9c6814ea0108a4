# cells on the paths from the inputs and to the outputs, which this router walks with get_fanout and get_fanin
proc port_path_cells {} {
    set cells [get_fanout -from [all_inputs -no_clocks] -flat -only_cells]
    lappend cells {*}[get_fanin -to [all_outputs] -flat -only_cells]
    return $cells
}

# pins of every clock network, from the clock sources up to the register clock pins, through clock gates too
proc clock_network_pins {} {
    set sources {}
    foreach clock [all_clocks] { lappend sources {*}[get_property $clock sources] }
    return [get_fanout -from $sources -flat -trace_arcs all]
}

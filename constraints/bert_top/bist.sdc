source [file join [file dirname [info script]] func.sdc]

# memory bist mode, bist owns the SRAM ports
set_case_analysis 1 [get_ports mbist_mode]

source [file join [file dirname [info script]] func.sdc]

# the flow times functional and test paths together, so repair sees shift paths
unset_case_analysis [get_ports {test_mode scan_en mbist_mode}]

create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# scan_clk and the functional clocks meet only at the muxes behind test_mode
set_clock_groups -physically_exclusive -group [get_clocks scan_clk] -group [get_clocks {core_clk apb_clk}]

set_input_delay {*}[at_mean_arrival scan_clk] -max 4000 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports scan_en]

# ports against scan_clk as sign-off's shift mode times them, beside their functional clocks
set scan_outside [at_mean_arrival scan_clk]
set scan_budget 4000
set scan_inputs [get_ports {adc_data[*] adc_valid[*] apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] scan_in[*] mbist_mode}]
set scan_outputs [get_ports {ctle_code[*] apb_prdata[*] apb_pready apb_pslverr scan_out[*] mbist_done mbist_fail}]
set_input_delay {*}$scan_outside -max $scan_budget -add_delay $scan_inputs
set_input_delay {*}$scan_outside -min 0 -add_delay $scan_inputs
set_output_delay {*}$scan_outside -max $scan_budget -add_delay $scan_outputs
set_output_delay {*}$scan_outside -min 0 -add_delay $scan_outputs

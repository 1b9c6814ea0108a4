set period 941

create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# functional mode, scan chains idle
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# south edge, analog front end
set adc_inputs [get_ports {adc_data[*] adc_valid}]
set_input_delay {*}$outside -max 395 $adc_inputs
set_input_delay {*}$outside -min -25 $adc_inputs
set_output_delay {*}$outside -max 445 [get_ports {ctle_code[*]}]
# the top's register may be clocked up to 25 ps after the tile's, so outputs must hold that long
set_output_delay {*}$outside -min -25 [get_ports {ctle_code[*]}]

# north edge, top and scan
set north_budget [expr {0.4 * $period}]
set north_inputs [get_ports {rst_n reg_valid reg_write reg_addr[*] reg_wdata[*] snap_capture scan_en scan_in[*]}]
set north_outputs [get_ports {reg_rdata[*] snap_record[*] snap_event err_count[*] err_locked scan_out[*]}]
set_input_delay {*}$outside -max $north_budget $north_inputs
set_input_delay {*}$outside -min -25 $north_inputs
set_output_delay {*}$outside -max $north_budget $north_outputs
set_output_delay {*}$outside -min -25 $north_outputs

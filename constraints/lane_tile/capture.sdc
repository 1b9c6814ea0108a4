set period 10000

# in capture mode the top drives its test clock into the tile's clock port
create_clock -name scan_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# every port against the test clock; scan_en is left free, so the cycle in which it falls after the
# last shift edge times it into every scan flop and clock gate, beside the captured paths
set budget [expr {0.4 * $period}]
set inputs [get_ports {adc_data[*] adc_valid rst_n reg_valid reg_write reg_addr[*] reg_wdata[*] snap_capture scan_en scan_in[*]}]
set outputs [get_ports {ctle_code[*] reg_rdata[*] snap_record[*] snap_event err_count[*] err_locked scan_out[*]}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min -25 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min -25 $outputs

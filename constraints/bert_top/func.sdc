set core_period 941
set apb_period 10000

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 28 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk apb_clk}]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# the SRAM has a typical view only, so it is derated twice as far
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# functional mode, clock muxes on core_clk and apb_clk
set_case_analysis 0 [get_ports test_mode]
# functional mode, scan chains idle
set_case_analysis 0 [get_ports scan_en]
# functional mode, snapshot controller owns the SRAMs
set_case_analysis 0 [get_ports mbist_mode]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# analog front end, south edge
set adc_inputs [get_ports {adc_data[*] adc_valid[*]}]
set_input_delay {*}$core_outside -max 330 $adc_inputs
set_input_delay {*}$core_outside -min 0 $adc_inputs
set_output_delay {*}$core_outside -max 380 [get_ports {ctle_code[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {ctle_code[*]}]

# apb
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# scan and bist pins, core clock; scan inputs reach only the tiles' scan muxes here, so the
# tiles' own input budget is left to them
set test_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core_outside -max [expr {0.1 * $core_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set test_outputs [get_ports {scan_out[*] mbist_done mbist_fail}]
set_output_delay {*}$core_outside -max $test_budget $test_outputs
set_output_delay {*}$core_outside -min 0 $test_outputs

# the bridge samples apb_clk data only after the request toggle has passed a
# three-stage synchronizer, so skew between data and toggle is bounded to one
# core period and hold is not checked
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# the same for the answer, held until the acknowledge toggle has passed three
# stages, and for the reset status, which passes two stages and masks the toggle
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# both resets are asynchronous and reach only the clear of their synchronizers
set reset_ports [get_ports {core_rst_n apb_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

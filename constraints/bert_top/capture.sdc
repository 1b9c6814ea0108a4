set period 10000

# the clock muxes at the root of both top trees pass scan_clk to every flop, tile and SRAM, so
# the crossings between the functional domains become paths of this one clock
create_clock -name scan_clk -period $period [get_ports scan_clk]
set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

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

# capture mode, clock muxes on scan_clk
set_case_analysis 1 [get_ports test_mode]
# capture mode, snapshot controller owns the SRAMs
set_case_analysis 0 [get_ports mbist_mode]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# every data port against the test clock; scan_en is left free, so the cycle in which it falls
# after the last shift edge times it into every scan flop and clock gate, beside the captured paths
set budget [expr {0.4 * $period}]
set inputs [get_ports {adc_data[*] adc_valid[*] apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] scan_in[*] scan_en}]
set outputs [get_ports {ctle_code[*] apb_prdata[*] apb_pready apb_pslverr scan_out[*] mbist_done mbist_fail}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# both resets are asynchronous and reach only the clear of their synchronizers
set reset_ports [get_ports {core_rst_n apb_rst_n}]
set_max_delay 941 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

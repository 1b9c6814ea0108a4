rtl/lib/clock_gate.sv
rtl/lane/popcount.sv
rtl/lane/adc_in.sv
rtl/lane/spec_slicer.sv
rtl/lane/dfe_resolve.sv
rtl/lane/dfe_chain.sv
rtl/lane/err_slicer.sv
rtl/lane/correlate.sv
rtl/lane/lms_adapt.sv
rtl/lane/prbs_check.sv
rtl/lane/lane_counters.sv
rtl/lane/lane_regs.sv
rtl/lane/lane_tile.sv

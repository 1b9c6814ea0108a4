# floorplan
set settings(utilization) 0.62
set settings(aspect) 1.6
set settings(core_margin) 1.08
# core frozen from the first synthesis with three taps (17,856 cells, 61.8% utilization)
set settings(outline) {53.730 86.130}
set settings(tap_share) 0.01
set settings(signal_layers) M2-M6
set settings(clock_layers) M4-M6

# floorplan bands
set settings(column_count) 4
# the flat netlist names registers by hierarchy and gates by number, so a region fences registers only;
# a column fences its input and slicer registers, whose comparators lie between them
set settings(column_patterns) {column[%d].u_adc_in.* column[%d].u_spec_slicer.*}
set settings(top_band_patterns) {u_lane_regs.* u_lane_counters.*}
set settings(region_utilization) 0.66
set settings(middle_utilization_max) 0.75

# pins
set settings(pin_layer) M5
set settings(clock_pin) core_clk
set settings(south_pins) {adc_data adc_valid ctle_code}
set settings(north_west_pins) {reg_wdata reg_addr reg_write reg_valid snap_capture rst_n scan_en scan_in}
set settings(north_east_pins) {scan_out err_locked err_count snap_event snap_record reg_rdata}

# power grid
set settings(rail_width) 0.018
set settings(m5_width) 0.12
# M5 pitch halved from 5.4 um, which left 0.57% of static drop on the M2 rails of the densest rows
set settings(m5_pitch) 2.7
set settings(m6_width) 0.288
set settings(m6_pitch) 5.4
set settings(tap_distance) 25

# placement
set settings(density) 0.70
set settings(max_fanout) 24

# scan
set settings(scan_chains) 4
set settings(scan_enable) scan_en
set settings(scan_in) scan_in
set settings(scan_out) scan_out

# clock tree
set settings(clock_wire_layer) M5
set settings(clock_buffers) {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set settings(clock_root_buffer) BUFx16f_ASAP7_75t_R
set settings(clock_max_skew) 40
set settings(clock_sink_cluster) 20
set settings(clock_skew_limit) 80
set settings(port_register_window) 25
set settings(test_ports) {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]}

# repair
set settings(setup_margin) 10
set settings(hold_margin) 5
set settings(slvt_share) 0.25

# routing
set settings(layer_adjustment) 0.25
set settings(pin_row_keepout) 0.6
set settings(routed_setup_margin) 5
set settings(routed_hold_margin) 3

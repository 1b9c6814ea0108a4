# floorplan
set settings(core_margin) 1.08
set settings(side_margin) 7.0
set settings(tile_cell) lane_tile
set settings(tile_channel) 10.0
set settings(tile_grid) 0.432
set settings(tile_m6_clearance) 0.3
set settings(south_strip) 5.94
set settings(north_strip) 50.64
set settings(sram_cell) fakeram_256x64
set settings(macro_grid_y) 2.16
set settings(macro_halo) {5.0 1.08}
set settings(row_min_width) 14.0
set settings(apb_pattern) {u_apb_slave.*}
set settings(apb_region) {40 20}
set settings(signal_layers) M2-M7
set settings(clock_layers) M4-M7

# pins
set settings(pin_layer_north) M5
set settings(pin_layer_south) M5
set settings(pin_depth) 0.192
set settings(pin_pitch_north) 0.384
set settings(south_buses) {adc_data 192 adc_valid 1 ctle_code 4}
set settings(centre_pins) {core_clk apb_clk scan_clk core_rst_n apb_rst_n test_mode scan_en mbist_mode mbist_done mbist_fail}
set settings(apb_pins) {apb_paddr apb_psel apb_penable apb_pwrite apb_pwdata apb_prdata apb_pready apb_pslverr}

# power grid
set settings(rail_width) 0.018
set settings(m5_width) 0.12
set settings(m5_pitch) 5.4
set settings(m6_width) 0.288
set settings(m6_pitch) 5.4
set settings(m7_width) 0.544
set settings(m7_pitch) 5.4
set settings(mesh_width) 1.6
set settings(mesh_pitch) 6.4
set settings(cut_pitch_m6_m7) 0.078
set settings(cut_pitch_mesh) 0.114
set settings(m8_resistance) 8.4e-3
set settings(m9_resistance) 8.9e-3
set settings(tap_distance) 25

# bumps
set settings(bump_pitch) 50.0
set settings(bump_pad) 16.0

# placement
set settings(density) 0.55
set settings(max_fanout) 24

# scan
set settings(scan_chains) 16
set settings(scan_enable) scan_en
set settings(scan_in) scan_in
set settings(scan_out) scan_out
set settings(scan_flop) SDFHx1_ASAP7_75t_R
set settings(lockup_latch) DLLx1_ASAP7_75t_R
set settings(apb_clock_root) u_apb_clock_mux.u_mux
set settings(core_clock_root) u_core_clock_mux.u_mux
set settings(apb_chain) 7
set settings(sync_first_stage) {_sync\.stage\\?\[0\\?\]}

# clock tree
set settings(clock_wire_layer) M5
set settings(clock_buffers) {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set settings(clock_root_buffer) BUFx16f_ASAP7_75t_R
set settings(clock_max_skew) 40
set settings(clock_sink_cluster) 20
set settings(tile_offset_limit) 25
set settings(tile_latency_correction) {ss 15 ff 7}
set settings(tile_clock_delay) BUFx4_ASAP7_75t_R
set settings(tile_branch_buffer) BUFx12f_ASAP7_75t_R
set settings(tile_branch_rise) 2.0
set settings(sram_clock_buffer) BUFx8_ASAP7_75t_R
set settings(sram_clock_distance) 4.0
set settings(tile_clock_rounds) 12
# the tiles' own tree stretches less from FF to SS than RVT buffers do, so the register tree is
# delayed with SLVT buffers, which keeps the tiles' offset alike at both corners
set settings(register_tree_delays) {BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set settings(register_tree_rounds) 16

# repair
set settings(setup_margin) 10
set settings(hold_margin) 5
set settings(routed_hold_margin) 5
set settings(slvt_share) 0.25

# routing
set settings(layer_adjustment) 0.25

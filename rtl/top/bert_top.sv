module bert_top (
  input  logic          core_clk,
  input  logic          apb_clk,
  input  logic          scan_clk,
  input  logic          core_rst_n,
  input  logic          apb_rst_n,

  input  logic [1535:0] adc_data,
  input  logic [7:0]    adc_valid,
  output logic [31:0]   ctle_code,

  // the two byte-select bits are ignored, every access is a word access
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]   apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  input  logic          test_mode,
  input  logic          scan_en,
  input  logic          mbist_mode,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out,

  output logic          mbist_done,
  output logic          mbist_fail
);

  // clocks and resets
  logic core_clk_root;
  logic apb_clk_root;
  logic core_reset_n_sync;
  logic core_reset_n;
  logic apb_reset_n;
  logic [7:0] tile_reset_n;

  // apb slave to bridge
  logic        cmd_valid;
  logic        cmd_write;
  logic [15:2] cmd_addr;
  logic [31:0] cmd_wdata;
  logic        cmd_done;
  logic [31:0] cmd_rdata;
  logic        cmd_error;
  logic        core_ready;

  // core register bus
  logic [3:0]  bus_select;
  logic        bus_write;
  logic [12:2] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_done;
  logic [31:0] bus_rdata;
  logic        bus_error;
  logic        global_resp_valid;
  logic [31:0] global_resp_rdata;
  logic [31:0] error_resp_rdata;
  logic        lane_resp_valid;
  logic [31:0] lane_resp_rdata;
  logic        bist_resp_valid;
  logic [31:0] bist_resp_rdata;
  logic        snap_resp_valid;
  logic [31:0] snap_resp_rdata;
  logic        snap_resp_error;

  // tile ports
  logic [7:0]       reg_valid;
  logic [7:0]       reg_write;
  logic [7:0][5:0]  reg_addr;
  logic [7:0][31:0] reg_wdata;
  logic [7:0][31:0] reg_rdata;
  logic [7:0]       snap_capture;
  logic [7:0]       snap_event;
  logic [7:0][43:0] snap_record;
  logic [7:0][5:0]  err_count;
  logic [7:0]       err_locked;
  logic [7:0][3:0]  tile_scan_in;
  logic [7:0][3:0]  tile_scan_out;

  // sram ports
  logic [3:0]       sram_write_valid;
  logic [3:0][7:0]  sram_write_addr;
  logic [3:0][63:0] sram_write_data;
  logic [3:0]       sram_write_ready;
  logic [3:0]       sram_read_valid;
  logic [7:0]       sram_read_addr;
  logic [3:0][63:0] sram_rdata;
  logic             bist_enable;
  logic             bist_write;
  logic [7:0]       bist_addr;
  logic [63:0]      bist_wdata;

  // clock roots take scan_clk in test mode
  clock_mux u_core_clock_mux (
    .clk_func(core_clk),
    .clk_test(scan_clk),
    .select_test(test_mode),
    .clk_out(core_clk_root)
  );

  clock_mux u_apb_clock_mux (
    .clk_func(apb_clk),
    .clk_test(scan_clk),
    .select_test(test_mode),
    .clk_out(apb_clk_root)
  );

  reset_sync u_core_reset_sync (
    .clk(core_clk_root),
    .rst_n_in(core_rst_n),
    .rst_n_out(core_reset_n_sync)
  );

  reset_sync u_apb_reset_sync (
    .clk(apb_clk_root),
    .rst_n_in(apb_rst_n),
    .rst_n_out(apb_reset_n)
  );

  // one register per tile, so every tile and the top leave reset in the same cycle
  always_ff @(posedge core_clk_root) begin
    tile_reset_n <= {8{core_reset_n_sync}};
    core_reset_n <= core_reset_n_sync;
  end

  // apb
  apb_slave u_apb_slave (
    .clk(apb_clk_root),
    .reset_n(apb_reset_n),
    .paddr(apb_paddr[15:2]),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr),
    .cmd_valid(cmd_valid),
    .cmd_write(cmd_write),
    .cmd_addr(cmd_addr),
    .cmd_wdata(cmd_wdata),
    .cmd_done(cmd_done),
    .cmd_rdata(cmd_rdata),
    .cmd_error(cmd_error),
    .core_ready(core_ready)
  );

  apb_bridge u_apb_bridge (
    .apb_clk(apb_clk_root),
    .apb_reset_n(apb_reset_n),
    .core_clk(core_clk_root),
    .core_reset_n(core_reset_n),
    .core_status_n(core_reset_n_sync),
    .cmd_valid(cmd_valid),
    .cmd_write(cmd_write),
    .cmd_addr(cmd_addr),
    .cmd_wdata(cmd_wdata),
    .cmd_done(cmd_done),
    .cmd_rdata(cmd_rdata),
    .cmd_error(cmd_error),
    .core_ready(core_ready),
    .bus_select(bus_select),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_done(bus_done),
    .bus_rdata(bus_rdata),
    .bus_error(bus_error)
  );

  // responses, one target answers each request
  assign bus_done = global_resp_valid || lane_resp_valid || bist_resp_valid || snap_resp_valid;
  assign bus_rdata = global_resp_rdata | error_resp_rdata | lane_resp_rdata | bist_resp_rdata | snap_resp_rdata;
  assign bus_error = snap_resp_error;

  // core units
  cfg_fanout u_cfg_fanout (
    .clk(core_clk_root),
    .reset_n(core_reset_n),
    .lane_valid(bus_select[1]),
    .bus_write(bus_write),
    .bus_addr(bus_addr[11:2]),
    .bus_wdata(bus_wdata),
    .resp_valid(lane_resp_valid),
    .resp_rdata(lane_resp_rdata),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata)
  );

  err_aggregate u_err_aggregate (
    .clk(core_clk_root),
    .reset_n(core_reset_n),
    .err_count(err_count),
    .err_locked(err_locked),
    .global_valid(bus_select[0]),
    .bus_write(bus_write),
    .bus_addr(bus_addr[7:2]),
    .bus_wdata(bus_wdata[0]),
    .resp_rdata(error_resp_rdata)
  );

  snap_ctrl u_snap_ctrl (
    .clk(core_clk_root),
    .reset_n(core_reset_n),
    .bist_mode(mbist_mode),
    .global_valid(bus_select[0]),
    .snap_valid(bus_select[3]),
    .bus_write(bus_write),
    .bus_addr(bus_addr[12:2]),
    .bus_wdata(bus_wdata[19:0]),
    .global_resp_valid(global_resp_valid),
    .global_resp_rdata(global_resp_rdata),
    .snap_resp_valid(snap_resp_valid),
    .snap_resp_rdata(snap_resp_rdata),
    .snap_resp_error(snap_resp_error),
    .snap_event(snap_event),
    .snap_record(snap_record),
    .snap_capture(snap_capture),
    .sram_write_valid(sram_write_valid),
    .sram_write_addr(sram_write_addr),
    .sram_write_data(sram_write_data),
    .sram_write_ready(sram_write_ready),
    .sram_read_valid(sram_read_valid),
    .sram_read_addr(sram_read_addr),
    .sram_rdata(sram_rdata)
  );

  mbist u_mbist (
    .clk(core_clk_root),
    .reset_n(core_reset_n),
    .bist_mode(mbist_mode),
    .bist_valid(bus_select[2]),
    .bus_write(bus_write),
    .bus_addr(bus_addr[7:2]),
    .bus_wdata(bus_wdata),
    .resp_valid(bist_resp_valid),
    .resp_rdata(bist_resp_rdata),
    .sram_enable(bist_enable),
    .sram_write(bist_write),
    .sram_addr(bist_addr),
    .sram_wdata(bist_wdata),
    .sram_rdata(sram_rdata),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // snapshot memories, sram m beside tiles 2m and 2m+1
  for (genvar m = 0; m < 4; m++) begin : gen_sram
    sram_256x64 u_sram (
      .clk(core_clk_root),
      .reset_n(core_reset_n),
      .bist_mode(mbist_mode),
      .bist_enable(bist_enable),
      .bist_write(bist_write),
      .bist_addr(bist_addr),
      .bist_wdata(bist_wdata),
      .read_valid(sram_read_valid[m]),
      .read_addr(sram_read_addr),
      .write_valid(sram_write_valid[m]),
      .write_addr(sram_write_addr[m]),
      .write_data(sram_write_data[m]),
      .write_ready(sram_write_ready[m]),
      .rdata(sram_rdata[m])
    );
  end

  // lanes; top chain k runs through chains 2(k%2) and 2(k%2)+1 of tile k/2
  for (genvar lane = 0; lane < 8; lane++) begin : gen_lane
    assign tile_scan_in[lane][0] = scan_in[2 * lane];
    assign tile_scan_in[lane][1] = tile_scan_out[lane][0];
    assign tile_scan_in[lane][2] = scan_in[2 * lane + 1];
    assign tile_scan_in[lane][3] = tile_scan_out[lane][2];
    assign scan_out[2 * lane] = tile_scan_out[lane][1];
    assign scan_out[2 * lane + 1] = tile_scan_out[lane][3];

    lane_tile u_lane_tile (
      .core_clk(core_clk_root),
      .rst_n(tile_reset_n[lane]),
      .adc_data(adc_data[192 * lane +: 192]),
      .adc_valid(adc_valid[lane]),
      .ctle_code(ctle_code[4 * lane +: 4]),
      .reg_valid(reg_valid[lane]),
      .reg_write(reg_write[lane]),
      .reg_addr(reg_addr[lane]),
      .reg_wdata(reg_wdata[lane]),
      .reg_rdata(reg_rdata[lane]),
      .snap_capture(snap_capture[lane]),
      .snap_record(snap_record[lane]),
      .snap_event(snap_event[lane]),
      .err_count(err_count[lane]),
      .err_locked(err_locked[lane]),
      .scan_en(scan_en),
      .scan_in(tile_scan_in[lane]),
      .scan_out(tile_scan_out[lane])
    );
  end

endmodule

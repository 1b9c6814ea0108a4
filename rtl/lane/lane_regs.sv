module lane_regs #(
  parameter int NUM_TAPS = 2
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                edge_reset,
  input  logic                reg_valid,
  input  logic                reg_write,
  input  logic [5:0]          reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic [31:0]         reg_rdata,
  input  logic                snap_capture,
  output logic [43:0]         snap_record,
  output logic                snap_event,
  input  logic [20:0]         taps,
  input  logic [6:0]          level,
  input  logic [3:0]          ctle_code,
  input  logic [5:0]          status,
  input  logic                lock_event,
  input  logic [55:0]         ui_shadow,
  input  logic [55:0]         checked_shadow,
  input  logic [47:0]         errors_shadow,
  input  logic [255:0]        class_shadow,
  input  logic [11:0]         snap_errors,
  output logic [4:0]          adapt_enable,
  output logic [3:0]          mu_tap,
  output logic [3:0]          mu_level,
  output logic [15:0]         ctle_threshold,
  output logic [15:0]         ctle_interval,
  output logic [1:0]          poly,
  output logic [7:0]          lol_window,
  output logic [15:0]         lol_threshold,
  output logic [NUM_TAPS-1:0] tap_write,
  output logic                level_write,
  output logic                code_write,
  output logic [6:0]          write_data,
  output logic                capture,
  output logic                clear,
  output logic                resync,
  output logic                snap_capture_held
);

  localparam logic [5:0] ADAPT_CTRL = 6'h00;
  localparam logic [5:0] MU = 6'h01;
  localparam logic [5:0] CTLE_CFG = 6'h02;
  localparam logic [5:0] TAP1 = 6'h04;
  localparam logic [5:0] LEVEL = 6'h07;
  localparam logic [5:0] CTLE_CODE = 6'h08;
  localparam logic [5:0] CHK_CTRL = 6'h09;
  localparam logic [5:0] LOL_CFG = 6'h0a;
  localparam logic [5:0] CMD = 6'h0b;
  localparam logic [5:0] STATUS = 6'h0c;
  localparam logic [5:0] UI_LO = 6'h10;
  localparam logic [5:0] UI_HI = 6'h11;
  localparam logic [5:0] CHECKED_LO = 6'h12;
  localparam logic [5:0] CHECKED_HI = 6'h13;
  localparam logic [5:0] ERRORS_LO = 6'h14;
  localparam logic [5:0] ERRORS_HI = 6'h15;

  logic        request;
  logic        request_write;
  logic [5:0]  request_addr;
  logic [31:0] request_data;
  logic        write;
  logic        read;
  logic        poly_change;
  logic [31:0] read_data;
  logic [7*NUM_TAPS-1:0] record_taps;
  logic [22:0] record_rest;

  // request registers at the tile edge
  always_ff @(posedge clk) begin
    if (edge_reset) begin
      request <= 1'b0;
      request_write <= 1'b0;
      request_addr <= '0;
      request_data <= '0;
      snap_capture_held <= 1'b0;
    end else begin
      request <= reg_valid;
      request_write <= reg_write;
      request_addr <= reg_addr;
      request_data <= reg_wdata;
      snap_capture_held <= snap_capture;
    end
  end

  assign write = request && request_write;
  assign read = request && !request_write;

  // configuration
  always_ff @(posedge clk) begin
    if (reset) begin
      adapt_enable <= '0;
      mu_tap <= '0;
      mu_level <= '0;
      ctle_threshold <= '0;
      ctle_interval <= '0;
      poly <= 2'd3;
      lol_window <= 8'd0;
      lol_threshold <= 16'd16;
    end else if (write) begin
      case (request_addr)
        ADAPT_CTRL: adapt_enable <= request_data[4:0];
        MU: begin
          mu_tap <= request_data[3:0];
          mu_level <= request_data[11:8];
        end
        CTLE_CFG: begin
          ctle_threshold <= request_data[15:0];
          ctle_interval <= request_data[31:16];
        end
        CHK_CTRL: poly <= request_data[1:0];
        LOL_CFG: begin
          lol_window <= request_data[7:0];
          lol_threshold <= request_data[31:16];
        end
        default: ;
      endcase
    end
  end

  // strobes to the adaptation and the checker
  always_comb begin
    for (int k = 0; k < NUM_TAPS; k++)
      tap_write[k] = write && request_addr == TAP1 + 6'(k);
  end

  assign level_write = write && request_addr == LEVEL;
  assign code_write = write && request_addr == CTLE_CODE;
  assign write_data = request_data[6:0];
  assign capture = write && request_addr == CMD && request_data[0];
  assign clear = write && request_addr == CMD && request_data[1];
  assign resync = write && request_addr == CMD && request_data[2];
  assign poly_change = write && request_addr == CHK_CTRL && request_data[1:0] != poly;

  always_ff @(posedge clk) begin
    if (reset)
      snap_event <= 1'b0;
    else
      snap_event <= lock_event | poly_change;
  end

  // read data, held until the next read
  always_comb begin
    read_data = '0;
    case (request_addr)
      ADAPT_CTRL: read_data[4:0] = adapt_enable;
      MU: begin
        read_data[3:0] = mu_tap;
        read_data[11:8] = mu_level;
      end
      CTLE_CFG: read_data = {ctle_interval, ctle_threshold};
      6'h04: read_data[6:0] = taps[6:0];
      6'h05: read_data[6:0] = taps[13:7];
      6'h06: read_data[6:0] = taps[20:14];
      LEVEL: read_data[6:0] = level;
      CTLE_CODE: read_data[3:0] = ctle_code;
      CHK_CTRL: read_data[1:0] = poly;
      LOL_CFG: read_data = {lol_threshold, 8'd0, lol_window};
      STATUS: read_data[5:0] = status;
      UI_LO: read_data = ui_shadow[31:0];
      UI_HI: read_data[23:0] = ui_shadow[55:32];
      CHECKED_LO: read_data = checked_shadow[31:0];
      CHECKED_HI: read_data[23:0] = checked_shadow[55:32];
      ERRORS_LO: read_data = errors_shadow[31:0];
      ERRORS_HI: read_data[15:0] = errors_shadow[47:32];
      default: begin
        if (request_addr[5:3] == 3'b011)
          read_data = class_shadow[32*request_addr[2:0] +: 32];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset)
      reg_rdata <= '0;
    else if (read)
      reg_rdata <= read_data;
  end

  // snapshot record; tap fields past NUM_TAPS stay 0
  always_ff @(posedge clk) begin
    if (reset) begin
      record_taps <= '0;
      record_rest <= '0;
    end else if (snap_capture_held) begin
      record_taps <= taps[7*NUM_TAPS-1:0];
      record_rest <= {snap_errors, ctle_code, level};
    end
  end

  always_comb begin
    snap_record = '0;
    snap_record[7*NUM_TAPS-1:0] = record_taps;
    snap_record[43:21] = record_rest;
  end

endmodule

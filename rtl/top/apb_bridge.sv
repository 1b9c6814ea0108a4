module apb_bridge (
  input  logic        apb_clk,
  input  logic        apb_reset_n,
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        core_status_n,

  input  logic        cmd_valid,
  input  logic        cmd_write,
  input  logic [15:2] cmd_addr,
  input  logic [31:0] cmd_wdata,
  output logic        cmd_done,
  output logic [31:0] cmd_rdata,
  output logic        cmd_error,
  output logic        core_ready,

  output logic [3:0]  bus_select,
  output logic        bus_write,
  output logic [12:2] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_done,
  input  logic [31:0] bus_rdata,
  input  logic        bus_error
);

  // apb half
  logic        request_toggle;
  logic        hold_write;
  logic [15:2] hold_addr;
  logic [31:0] hold_wdata;
  logic        waiting;
  logic        acknowledge_sync;
  logic        acknowledge_last;
  logic        acknowledge_edge;

  // core half
  logic        acknowledge_toggle;
  logic        response_error;
  logic [31:0] response_rdata;
  logic        busy;
  logic        apb_running;
  logic        request_sync;
  logic        request_last;
  logic        request_edge;
  logic        core_hold;

  // reset status crossings
  sync_cell #(
    .STAGES(2)
  ) u_core_status_sync (
    .clk(apb_clk),
    .data_in(core_status_n),
    .data_out(core_ready)
  );

  sync_cell #(
    .STAGES(2)
  ) u_apb_status_sync (
    .clk(core_clk),
    .data_in(apb_reset_n),
    .data_out(apb_running)
  );

  // handshake toggles take one stage more than the reset status, so a toggle
  // moved by a reset always arrives with or after the status that masks it
  sync_cell #(
    .STAGES(3)
  ) u_request_sync (
    .clk(core_clk),
    .data_in(request_toggle),
    .data_out(request_sync)
  );

  sync_cell #(
    .STAGES(3)
  ) u_acknowledge_sync (
    .clk(apb_clk),
    .data_in(acknowledge_toggle),
    .data_out(acknowledge_sync)
  );

  // apb half
  assign acknowledge_edge = acknowledge_sync ^ acknowledge_last;

  always_ff @(posedge apb_clk) begin
    acknowledge_last <= acknowledge_sync;
  end

  always_ff @(posedge apb_clk) begin
    if (cmd_valid) begin
      hold_write <= cmd_write;
      hold_addr <= cmd_addr;
      hold_wdata <= cmd_wdata;
    end
  end

  // the core status wins over an acknowledge of the same cycle, so an access
  // that completes without error has been carried out by a core out of reset
  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      request_toggle <= 1'b0;
      waiting <= 1'b0;
      cmd_done <= 1'b0;
      cmd_error <= 1'b0;
      cmd_rdata <= '0;
    end
    else begin
      cmd_done <= 1'b0;
      if (cmd_valid) begin
        request_toggle <= !request_toggle;
        waiting <= 1'b1;
      end
      else if (waiting && !core_ready) begin
        waiting <= 1'b0;
        cmd_done <= 1'b1;
        cmd_error <= 1'b1;
        cmd_rdata <= '0;
      end
      else if (waiting && acknowledge_edge) begin
        waiting <= 1'b0;
        cmd_done <= 1'b1;
        cmd_error <= response_error;
        cmd_rdata <= response_error ? 32'd0 : response_rdata;
      end
    end
  end

  // core half
  assign request_edge = request_sync ^ request_last;
  assign core_hold = !core_reset_n || !apb_running;

  always_ff @(posedge core_clk) begin
    request_last <= request_sync;
  end

  always_ff @(posedge core_clk) begin
    if (core_hold) begin
      busy <= 1'b0;
      bus_select <= 4'b0000;
    end
    else begin
      bus_select <= 4'b0000;
      if (request_edge && !busy) begin
        busy <= 1'b1;
        bus_select[0] <= hold_addr[15:8] == 8'h00;
        bus_select[1] <= (hold_addr[15:8] != 8'h00) && (hold_addr[15:8] <= 8'h08);
        bus_select[2] <= hold_addr[15:8] == 8'h10;
        bus_select[3] <= hold_addr[15:13] == 3'b100;
      end
      else if (busy && bus_done) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_hold && request_edge && !busy) begin
      bus_write <= hold_write;
      bus_addr <= hold_addr[12:2];
      bus_wdata <= hold_wdata;
    end
  end

  // the acknowledge toggle moves only by its own reset, never by the apb status
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      acknowledge_toggle <= 1'b0;
    end
    else if (!core_hold && busy && bus_done) begin
      acknowledge_toggle <= !acknowledge_toggle;
    end
  end

  // no reset on the response: a core reset could clear it while the apb half samples it
  always_ff @(posedge core_clk) begin
    if (!core_hold && busy && bus_done) begin
      response_rdata <= bus_rdata;
      response_error <= bus_error;
    end
  end

endmodule

module apb_slave (
  input  logic        clk,
  input  logic        reset_n,

  input  logic [15:2] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        cmd_valid,
  output logic        cmd_write,
  output logic [15:2] cmd_addr,
  output logic [31:0] cmd_wdata,
  input  logic        cmd_done,
  input  logic [31:0] cmd_rdata,
  input  logic        cmd_error,
  input  logic        core_ready
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RESPOND
  } state_t;

  state_t      state;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic        start;
  logic        core_range;

  // address ranges served by the core domain
  assign core_range = (paddr[15:8] <= 8'h08) || (paddr[15:8] == 8'h10) || (paddr[15:13] == 3'b100);

  // an access may first be seen in its access phase when reset ends during its setup phase
  assign start = (state == IDLE) && psel;

  assign cmd_valid = start && core_range && core_ready;
  assign cmd_write = pwrite;
  assign cmd_addr = paddr[15:2];
  assign cmd_wdata = pwdata;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= '0;
    end
    else begin
      case (state)
        IDLE: begin
          if (start) begin
            if (!core_range) begin
              state <= RESPOND;
              pready_q <= 1'b1;
              pslverr_q <= 1'b0;
              prdata_q <= '0;
            end
            else if (!core_ready) begin
              state <= RESPOND;
              pready_q <= 1'b1;
              pslverr_q <= 1'b1;
              prdata_q <= '0;
            end
            else begin
              state <= WAIT;
            end
          end
        end
        WAIT: begin
          if (cmd_done) begin
            state <= RESPOND;
            pready_q <= 1'b1;
            pslverr_q <= cmd_error;
            prdata_q <= cmd_rdata;
          end
        end
        default: begin
          if (psel && penable) begin
            state <= IDLE;
            pready_q <= 1'b0;
            pslverr_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // reset assertion is asynchronous, so the handshake outputs drop at once
  assign pready = pready_q && reset_n;
  assign pslverr = pslverr_q && reset_n;
  assign prdata = prdata_q;

endmodule

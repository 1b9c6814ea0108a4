module sram_256x64 (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        bist_mode,

  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_wdata,

  input  logic        read_valid,
  input  logic [7:0]  read_addr,

  input  logic        write_valid,
  input  logic [7:0]  write_addr,
  input  logic [63:0] write_data,
  output logic        write_ready,

  output logic [63:0] rdata
);

  logic        enable_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [63:0] wdata_q;
  logic [63:0] macro_rdata;

  // port mux, an apb read displaces a record write
  assign write_ready = !bist_mode && !read_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
    end
    else if (bist_mode) begin
      enable_q <= bist_enable;
      write_q <= bist_write;
    end
    else begin
      enable_q <= read_valid || write_valid;
      write_q <= !read_valid && write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_mode) begin
      addr_q <= bist_addr;
      wdata_q <= bist_wdata;
    end
    else begin
      addr_q <= read_valid ? read_addr : write_addr;
      wdata_q <= write_data;
    end
  end

  fakeram_256x64 u_macro (
    .clk(clk),
    .ce_in(enable_q),
    .we_in(write_q),
    .addr_in(addr_q),
    .wd_in(wdata_q),
    .rd_out(macro_rdata)
  );

  // read data registered beside the macro, valid three cycles after the request
  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

endmodule

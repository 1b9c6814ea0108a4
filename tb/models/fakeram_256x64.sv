module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);
  parameter BITS = 64;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;
  parameter corrupt_mem_on_X_p = 1;

  output logic [BITS-1:0] rd_out;
  input [ADDR_WIDTH-1:0] addr_in;
  input we_in;
  input [BITS-1:0] wd_in;
  input clk;
  input ce_in;

  logic [BITS-1:0] mem [0:WORD_DEPTH-1];
  int index = -1;

  // index from the instance path, gen_sram[N] in RTL or gen_sram_N after flattening
  initial begin
    string path;
    path = $sformatf("%m");
    for (int position = 0; position + 9 < path.len(); position++) begin
      if (path.substr(position, position + 7) == "gen_sram") begin
        byte separator;
        byte digit;
        separator = path[position + 8];
        digit = path[position + 9];
        if ((separator == "[" || separator == "_") && digit >= "0" && digit <= "3")
          index = digit - "0";
      end
    end
    if (index < 0)
      $display("fakeram_256x64: no SRAM index in %s, faults not applied", path);
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if (corrupt_mem_on_X_p && ((^we_in === 1'bx) || (^addr_in === 1'bx))) begin
        for (int address = 0; address < WORD_DEPTH; address++)
          mem[address] <= 'x;
        rd_out <= 'x;
      end
      else begin
        if (we_in)
          mem[addr_in] <= wd_in;
        rd_out <= sram_fault_pkg::apply_faults(index, int'(addr_in), mem[addr_in]);
      end
    end
    else begin
      rd_out <= 'x;
    end
  end

endmodule

module popcount #(
  parameter int WIDTH = 8,
  parameter int COUNT_WIDTH = 4
) (
  input  logic [WIDTH-1:0]       bits,
  output logic [COUNT_WIDTH-1:0] count
);

  always_comb begin
    count = '0;
    for (int i = 0; i < WIDTH; i++)
      count = count + COUNT_WIDTH'(bits[i]);
  end

endmodule

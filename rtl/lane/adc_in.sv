module adc_in #(
  parameter int WIDTH = 48
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] adc_data,
  output logic [WIDTH-1:0] samples
);

  always_ff @(posedge clk) begin
    if (reset)
      samples <= '0;
    else
      samples <= adc_data;
  end

endmodule

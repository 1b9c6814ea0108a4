module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic scan_enable,
  output logic gated_clk
);

  logic open;

  // held open during reset so that the gated registers take their reset values
  assign open = enable | reset;

  ICGx2_ASAP7_75t_R u_icg (
    .CLK (clk),
    .ENA (open),
    .SE  (scan_enable),
    .GCLK(gated_clk)
  );

endmodule

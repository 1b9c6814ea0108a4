module sync_cell #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic [STAGES-1:0] stage;
  logic previous;
  logic late;

  // a first stage that goes metastable on a change may settle to the old value,
  // so a change is taken at the first edge that sees it or at the next one
  always @(posedge clk) begin
    late = (data_in !== previous) && ($urandom_range(1) == 1);
    previous <= data_in;
    stage <= {stage[STAGES-2:0], late ? stage[0] : data_in};
  end

  assign data_out = stage[STAGES-1];

endmodule

module correlate #(
  parameter int NUM_TAPS = 2,
  parameter int UIS = 8
) (
  input  logic [UIS-1:0]                errors,
  input  logic [UIS-1:0]                decisions,
  input  logic [NUM_TAPS-1:0]           prior_state,
  input  logic                          next_decision,
  output logic [(NUM_TAPS+2)*4-1:0]     counts
);

  logic [UIS+NUM_TAPS:0]        history;
  logic [UIS-1:0]               agree [NUM_TAPS+2];

  // history[NUM_TAPS+u] is the decision of ui u
  always_comb begin
    for (int k = 1; k <= NUM_TAPS; k++)
      history[NUM_TAPS-k] = prior_state[k-1];
    history[UIS+NUM_TAPS-1:NUM_TAPS] = decisions;
    history[UIS+NUM_TAPS] = next_decision;
  end

  // sign agreements: taps, then level, then pre-cursor
  always_comb begin
    for (int u = 0; u < UIS; u++) begin
      for (int k = 1; k <= NUM_TAPS; k++)
        agree[k-1][u] = errors[u] ~^ history[NUM_TAPS+u-k];
      agree[NUM_TAPS][u] = errors[u] ~^ history[NUM_TAPS+u];
      agree[NUM_TAPS+1][u] = errors[u] ~^ history[NUM_TAPS+u+1];
    end
  end

  for (genvar j = 0; j < NUM_TAPS + 2; j++) begin : term
    popcount #(
      .WIDTH      (UIS),
      .COUNT_WIDTH(4)
    ) u_count (
      .bits (agree[j]),
      .count(counts[4*j +: 4])
    );
  end

endmodule

module spec_slicer #(
  parameter int NUM_TAPS = 2,
  parameter int UIS = 8
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_enable,
  input  logic                           advance,
  input  logic                           threshold_load,
  input  logic [7*(2**NUM_TAPS)-1:0]     thresholds_next,
  input  logic [6*UIS-1:0]               samples,
  output logic [UIS*(2**NUM_TAPS)-1:0]   decisions
);

  localparam int STATES = 2 ** NUM_TAPS;

  logic                      threshold_clk;
  logic                      slice_clk;
  logic [7*STATES-1:0]       thresholds;
  logic [UIS*STATES-1:0]     compare;

  clock_gate u_threshold_gate (
    .clk        (clk),
    .enable     (threshold_load),
    .reset      (reset),
    .scan_enable(scan_enable),
    .gated_clk  (threshold_clk)
  );

  clock_gate u_slice_gate (
    .clk        (clk),
    .enable     (advance),
    .reset      (reset),
    .scan_enable(scan_enable),
    .gated_clk  (slice_clk)
  );

  // column copy of the data thresholds
  always_ff @(posedge threshold_clk) begin
    if (reset)
      thresholds <= '0;
    else
      thresholds <= thresholds_next;
  end

  // one comparator per ui and sign pattern
  always_comb begin
    logic signed [6:0] sample;
    logic signed [6:0] threshold;
    for (int u = 0; u < UIS; u++) begin
      sample = {samples[6*u+5], samples[6*u +: 6]};
      for (int p = 0; p < STATES; p++) begin
        threshold = thresholds[7*p +: 7];
        compare[u*STATES+p] = sample >= threshold;
      end
    end
  end

  always_ff @(posedge slice_clk) begin
    if (reset)
      decisions <= '0;
    else
      decisions <= compare;
  end

endmodule

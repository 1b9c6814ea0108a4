module err_slicer #(
  parameter int NUM_TAPS = 2,
  parameter int UIS = 8
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_enable,
  input  logic                           advance,
  input  logic                           threshold_load,
  input  logic [7*(2**(NUM_TAPS+1))-1:0] thresholds_next,
  input  logic [6*UIS-1:0]               samples,
  input  logic [UIS-1:0]                 decisions,
  input  logic [NUM_TAPS-1:0]            prior_state,
  output logic [UIS-1:0]                 errors,
  output logic [UIS-1:0]                 decisions_delayed
);

  localparam int ERROR_STATES = 2 ** (NUM_TAPS + 1);

  logic                       threshold_clk;
  logic                       delay_clk;
  logic [7*ERROR_STATES-1:0]  thresholds;
  logic [6*UIS-1:0]           delay_first;
  logic [6*UIS-1:0]           delay_second;
  logic [6*UIS-1:0]           delay_third;
  logic [UIS-1:0]             compare;

  clock_gate u_threshold_gate (
    .clk        (clk),
    .enable     (threshold_load),
    .reset      (reset),
    .scan_enable(scan_enable),
    .gated_clk  (threshold_clk)
  );

  clock_gate u_delay_gate (
    .clk        (clk),
    .enable     (advance),
    .reset      (reset),
    .scan_enable(scan_enable),
    .gated_clk  (delay_clk)
  );

  // column copy of the error thresholds
  always_ff @(posedge threshold_clk) begin
    if (reset)
      thresholds <= '0;
    else
      thresholds <= thresholds_next;
  end

  // samples wait for their final decisions
  always_ff @(posedge delay_clk) begin
    if (reset) begin
      delay_first <= '0;
      delay_second <= '0;
      delay_third <= '0;
    end else begin
      delay_first <= samples;
      delay_second <= delay_first;
      delay_third <= delay_second;
    end
  end

  // threshold picked by the ui's own and previous decisions
  always_comb begin
    logic [NUM_TAPS:0] index;
    logic signed [6:0] sample;
    logic signed [6:0] threshold;
    index = {1'b0, prior_state};
    for (int u = 0; u < UIS; u++) begin
      index = {index[NUM_TAPS-1:0], decisions[u]};
      sample = {delay_third[6*u+5], delay_third[6*u +: 6]};
      threshold = thresholds[7*index +: 7];
      compare[u] = sample >= threshold;
    end
  end

  always_ff @(posedge delay_clk) begin
    if (reset) begin
      errors <= '0;
      decisions_delayed <= '0;
    end else begin
      errors <= compare;
      decisions_delayed <= decisions;
    end
  end

endmodule

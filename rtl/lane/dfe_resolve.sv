module dfe_resolve #(
  parameter int NUM_TAPS = 2,
  parameter int UIS = 8
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_enable,
  input  logic                           advance,
  input  logic [UIS*(2**NUM_TAPS)-1:0]   slicer_decisions,
  input  logic [NUM_TAPS*(2**NUM_TAPS)-1:0] entry_map,
  input  logic [NUM_TAPS-1:0]            word_state,
  output logic [NUM_TAPS*(2**NUM_TAPS)-1:0] exit_map,
  output logic [UIS-1:0]                 decisions
);

  localparam int STATES = 2 ** NUM_TAPS;

  logic                    resolve_clk;
  logic [STATES*UIS-1:0]   resolved_next;
  logic [STATES*UIS-1:0]   resolved;
  logic [NUM_TAPS-1:0]     entry_state;

  clock_gate u_resolve_gate (
    .clk        (clk),
    .enable     (advance),
    .reset      (reset),
    .scan_enable(scan_enable),
    .gated_clk  (resolve_clk)
  );

  // column decisions and exit state for every entry state
  always_comb begin
    logic [NUM_TAPS-1:0] state;
    logic [STATES-1:0] choices;
    for (int s = 0; s < STATES; s++) begin
      state = NUM_TAPS'(s);
      for (int u = 0; u < UIS; u++) begin
        choices = slicer_decisions[u*STATES +: STATES];
        resolved_next[s*UIS+u] = choices[state];
        state = NUM_TAPS'({state, choices[state]});
      end
      exit_map[s*NUM_TAPS +: NUM_TAPS] = state;
    end
  end

  always_ff @(posedge resolve_clk) begin
    if (reset)
      resolved <= '0;
    else
      resolved <= resolved_next;
  end

  // dfe loop: the previous word's exit state picks this column's entry state and decisions
  assign entry_state = entry_map[word_state*NUM_TAPS +: NUM_TAPS];

  always_ff @(posedge resolve_clk) begin
    if (reset)
      decisions <= '0;
    else
      decisions <= resolved[entry_state*UIS +: UIS];
  end

endmodule

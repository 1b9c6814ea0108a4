module dfe_chain #(
  parameter int NUM_TAPS = 2,
  parameter int COLUMNS = 4
) (
  input  logic                                    clk,
  input  logic                                    reset,
  input  logic                                    scan_enable,
  input  logic                                    advance,
  input  logic [NUM_TAPS*(2**NUM_TAPS)-1:0]       exit_maps [COLUMNS-1],
  output logic [NUM_TAPS*(2**NUM_TAPS)-1:0]       entry_maps [COLUMNS]
);

  localparam int STATES = 2 ** NUM_TAPS;

  logic                              chain_clk;
  logic [NUM_TAPS*STATES-1:0]        identity;
  logic [NUM_TAPS*STATES-1:0]        composed [COLUMNS];

  // entry state of each column as a function of the previous word's exit state, composed while the
  // word is in the resolution stage so that the loop itself is a single lookup
  always_comb begin
    logic [NUM_TAPS-1:0] state;
    for (int s = 0; s < STATES; s++)
      identity[s*NUM_TAPS +: NUM_TAPS] = NUM_TAPS'(s);
    composed[0] = identity;
    for (int g = 1; g < COLUMNS; g++) begin
      for (int s = 0; s < STATES; s++) begin
        state = composed[g-1][s*NUM_TAPS +: NUM_TAPS];
        composed[g][s*NUM_TAPS +: NUM_TAPS] = exit_maps[g-1][state*NUM_TAPS +: NUM_TAPS];
      end
    end
  end

  clock_gate u_chain_gate (
    .clk        (clk),
    .enable     (advance),
    .reset      (reset),
    .scan_enable(scan_enable),
    .gated_clk  (chain_clk)
  );

  assign entry_maps[0] = identity;

  always_ff @(posedge chain_clk) begin
    for (int g = 1; g < COLUMNS; g++) begin
      if (reset)
        entry_maps[g] <= '0;
      else
        entry_maps[g] <= composed[g];
    end
  end

endmodule

module lane_counters (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_enable,
  input  logic         advance,
  input  logic [5:0]   word_errors,
  input  logic         word_checked,
  input  logic [47:0]  class_counts,
  input  logic         capture,
  input  logic         clear,
  input  logic         snap_capture,
  output logic [55:0]  ui_shadow,
  output logic [55:0]  checked_shadow,
  output logic [47:0]  errors_shadow,
  output logic [255:0] class_shadow,
  output logic [11:0]  snap_errors,
  output logic [5:0]   err_count
);

  logic         count_clk;
  logic         shadow_clk;
  logic         count_load;
  logic [55:5]  ui_count;
  logic [55:5]  checked_count;
  logic [55:5]  ui_held;
  logic [55:5]  checked_held;
  logic [47:0]  error_count;
  logic [31:0]  class_count [8];
  logic [12:0]  snap_sum;

  assign count_load = advance | clear;

  clock_gate u_count_gate (
    .clk        (clk),
    .enable     (count_load),
    .reset      (reset),
    .scan_enable(scan_enable),
    .gated_clk  (count_clk)
  );

  // a clear wins over the word finished in the same cycle
  always_ff @(posedge count_clk) begin
    logic [32:0] class_sum;
    if (reset || clear) begin
      ui_count <= '0;
      checked_count <= '0;
      error_count <= '0;
      for (int c = 0; c < 8; c++)
        class_count[c] <= '0;
    end else begin
      ui_count <= ui_count + 51'd1;
      if (word_checked)
        checked_count <= checked_count + 51'd1;
      error_count <= error_count + 48'(word_errors);
      for (int c = 0; c < 8; c++) begin
        class_sum = {1'b0, class_count[c]} + 33'(class_counts[6*c +: 6]);
        class_count[c] <= class_sum[32] ? 32'hffff_ffff : class_sum[31:0];
      end
    end
  end

  clock_gate u_shadow_gate (
    .clk        (clk),
    .enable     (capture),
    .reset      (reset),
    .scan_enable(scan_enable),
    .gated_clk  (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (reset) begin
      ui_held <= '0;
      checked_held <= '0;
      errors_shadow <= '0;
      class_shadow <= '0;
    end else begin
      ui_held <= ui_count;
      checked_held <= checked_count;
      errors_shadow <= error_count;
      for (int c = 0; c < 8; c++)
        class_shadow[32*c +: 32] <= class_count[c];
    end
  end

  // both count in whole words of 32
  assign ui_shadow = {ui_held, 5'd0};
  assign checked_shadow = {checked_held, 5'd0};

  // errors since the last snapshot, kept apart from the counters
  assign snap_sum = {1'b0, snap_errors} + 13'(advance ? word_errors : 6'd0);

  always_ff @(posedge clk) begin
    if (reset || clear)
      snap_errors <= '0;
    else if (snap_capture)
      snap_errors <= advance ? 12'(word_errors) : 12'd0;
    else if (snap_sum[12])
      snap_errors <= '1;
    else
      snap_errors <= snap_sum[11:0];
  end

  always_ff @(posedge clk) begin
    if (reset)
      err_count <= '0;
    else
      err_count <= advance ? word_errors : 6'd0;
  end

endmodule

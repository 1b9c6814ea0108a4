module lane_counters_formal (
  input logic        reset_next,
  input logic        advance_next,
  input logic [5:0]  word_errors_next,
  input logic        word_checked_next,
  input logic [47:0] class_counts_next,
  input logic        capture_next,
  input logic        clear_next,
  input logic        snap_capture_next
);

  // core clock, one edge per solver step, so that the clock gates are modelled
  (* gclk *) logic formal_clock;
  logic clk = 1'b0;

  always_ff @(posedge formal_clock)
    clk <= !clk;

  // inputs driven from registers on the same clock
  logic        reset;
  logic        advance;
  logic [5:0]  word_errors;
  logic        word_checked;
  logic [47:0] class_counts;
  logic        capture;
  logic        clear;
  logic        snap_capture;

  always_ff @(posedge clk) begin
    reset <= reset_next;
    advance <= advance_next;
    word_errors <= word_errors_next;
    word_checked <= word_checked_next;
    class_counts <= class_counts_next;
    capture <= capture_next;
    clear <= clear_next;
    snap_capture <= snap_capture_next;
  end

  logic [55:0]  ui_shadow;
  logic [55:0]  checked_shadow;
  logic [47:0]  errors_shadow;
  logic [255:0] class_shadow;
  logic [11:0]  snap_errors;
  logic [5:0]   err_count;

  // scan is held off, since a shift opens the clock gates in every cycle
  lane_counters dut (
    .clk           (clk),
    .reset         (reset),
    .scan_enable   (1'b0),
    .advance       (advance),
    .word_errors   (word_errors),
    .word_checked  (word_checked),
    .class_counts  (class_counts),
    .capture       (capture),
    .clear         (clear),
    .snap_capture  (snap_capture),
    .ui_shadow     (ui_shadow),
    .checked_shadow(checked_shadow),
    .errors_shadow (errors_shadow),
    .class_shadow  (class_shadow),
    .snap_errors   (snap_errors),
    .err_count     (err_count)
  );

  // reference counts, in bits, and the class counts kept 40 bits wide
  logic [55:0] ui_total;
  logic [55:0] checked_total;
  logic [63:0] error_total;
  logic [7:0][39:0] class_total;

  function automatic logic [31:0] class_value(logic [39:0] total);
    return (total > 40'h00_ffff_ffff) ? 32'hffff_ffff : total[31:0];
  endfunction

  always_ff @(posedge clk) begin
    logic [40:0] class_sum;
    if (reset || clear) begin
      ui_total <= '0;
      checked_total <= '0;
      error_total <= '0;
      for (int c = 0; c < 8; c++)
        class_total[c] <= '0;
    end
    else if (advance) begin
      ui_total <= ui_total + 56'd32;
      if (word_checked)
        checked_total <= checked_total + 56'd32;
      error_total <= error_total + 64'(word_errors);
      for (int c = 0; c < 8; c++) begin
        class_sum = {1'b0, class_total[c]} + 41'(class_counts[6*c +: 6]);
        class_total[c] <= class_sum[40] ? '1 : class_sum[39:0];
      end
    end
  end

  // reference shadows; a capture in the cycle of a clear takes the counts before it
  logic [55:0]  ui_captured;
  logic [55:0]  checked_captured;
  logic [47:0]  errors_captured;
  logic [255:0] class_captured;

  always_ff @(posedge clk) begin
    if (reset) begin
      ui_captured <= '0;
      checked_captured <= '0;
      errors_captured <= '0;
      class_captured <= '0;
    end
    else if (capture) begin
      ui_captured <= ui_total;
      checked_captured <= checked_total;
      errors_captured <= error_total[47:0];
      for (int c = 0; c < 8; c++)
        class_captured[32*c +: 32] <= class_value(class_total[c]);
    end
  end

  logic cleared = 1'b0;

  always_ff @(posedge clk)
    cleared <= clear;

  // start from any state in which the counters agree with the reference, reset included
  logic started = 1'b0;

  always_ff @(posedge formal_clock)
    started <= 1'b1;

  always_comb begin
    if (!started) begin
      assume (ui_total[4:0] == 5'd0);
      assume (checked_total[4:0] == 5'd0);
      assume (dut.ui_count == ui_total[55:5]);
      assume (dut.checked_count == checked_total[55:5]);
      assume (dut.error_count == error_total[47:0]);
      for (int c = 0; c < 8; c++)
        assume (dut.class_count[c] == class_value(class_total[c]));
      assume (ui_shadow == ui_captured);
      assume (checked_shadow == checked_captured);
      assume (errors_shadow == errors_captured);
      assume (class_shadow == class_captured);
    end
  end

  // counters
  always_comb begin
    assert (ui_total[4:0] == 5'd0);
    assert (checked_total[4:0] == 5'd0);
    assert (dut.ui_count == ui_total[55:5]);
    assert (dut.checked_count == checked_total[55:5]);
    assert (dut.error_count == error_total[47:0]);
    for (int c = 0; c < 8; c++)
      assert (dut.class_count[c] == class_value(class_total[c]));
  end

  // shadows
  always_comb begin
    assert (ui_shadow == ui_captured);
    assert (checked_shadow == checked_captured);
    assert (errors_shadow == errors_captured);
    assert (class_shadow == class_captured);
  end

  // a clear wins over the word of its cycle
  always_comb begin
    if (cleared) begin
      assert (dut.ui_count == '0);
      assert (dut.checked_count == '0);
      assert (dut.error_count == '0);
      for (int c = 0; c < 8; c++)
        assert (dut.class_count[c] == '0);
    end
  end

  // cases the proof must reach, each seen in the cycle after it happened
  logic counting;
  logic ui_carry = 1'b0;
  logic checked_carry = 1'b0;
  logic ui_wrap = 1'b0;
  logic error_carry = 1'b0;
  logic error_wrap = 1'b0;
  logic class_saturation = 1'b0;
  logic capture_with_clear = 1'b0;
  logic clear_over_word = 1'b0;

  assign counting = advance && !clear && !reset;

  always_ff @(posedge clk) begin
    ui_carry <= counting && dut.ui_count[31:5] == '1;
    checked_carry <= counting && word_checked && dut.checked_count[31:5] == '1;
    ui_wrap <= counting && dut.ui_count == '1;
    error_carry <= counting && 33'(dut.error_count[31:0]) + 33'(word_errors) > 33'hffff_ffff;
    error_wrap <= counting && 49'(dut.error_count) + 49'(word_errors) > 49'hffff_ffff_ffff;
    class_saturation <= counting && dut.class_count[7] != '1 && 33'(dut.class_count[7]) + 33'(class_counts[47:42]) > 33'hffff_ffff;
    capture_with_clear <= capture && clear && !reset && dut.error_count != '0;
    clear_over_word <= clear && advance && !reset && word_errors != 6'd0;
  end

  always_comb begin
    cover (ui_carry);
    cover (checked_carry);
    cover (ui_wrap);
    cover (error_carry);
    cover (error_wrap);
    cover (class_saturation);
    cover (capture_with_clear);
    cover (clear_over_word);
  end

endmodule

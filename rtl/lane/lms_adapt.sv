module lms_adapt #(
  parameter int NUM_TAPS = 2,
  parameter int COLUMNS = 4
) (
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_enable,
  input  logic                                advance,
  input  logic [COLUMNS*(NUM_TAPS+2)*4-1:0]   partial_counts,
  input  logic [4:0]                          adapt_enable,
  input  logic [3:0]                          mu_tap,
  input  logic [3:0]                          mu_level,
  input  logic [15:0]                         ctle_threshold,
  input  logic [15:0]                         ctle_interval,
  input  logic [NUM_TAPS-1:0]                 tap_write,
  input  logic                                level_write,
  input  logic                                code_write,
  input  logic [6:0]                          write_data,
  output logic                                threshold_load,
  output logic [7*(2**NUM_TAPS)-1:0]          data_thresholds,
  output logic [7*(2**(NUM_TAPS+1))-1:0]      error_thresholds,
  output logic [20:0]                         taps,
  output logic [6:0]                          level,
  output logic [3:0]                          ctle_code
);

  localparam int TERMS = NUM_TAPS + 2;
  localparam int LEVEL_TERM = NUM_TAPS;
  localparam int PRE_TERM = NUM_TAPS + 1;
  localparam int STATES = 2 ** NUM_TAPS;

  logic                      accumulator_clk;
  logic                      accumulator_load;
  logic                      refresh;
  logic [4:0]                filled;
  logic                      update;
  logic [5:0]                count_next [TERMS];
  logic [5:0]                count [TERMS];
  logic signed [5:0]         half_correlation [TERMS];
  logic [3:0]                tap_shift;
  logic [3:0]                level_shift;
  logic signed [15:0]        tap_acc [NUM_TAPS];
  logic signed [15:0]        tap_acc_next [NUM_TAPS];
  logic [15:0]               level_acc;
  logic [15:0]               level_acc_next;
  logic signed [15:0]        pre_acc;
  logic signed [15:0]        pre_acc_next;
  logic [15:0]               interval_count;
  logic [15:0]               interval_count_next;
  logic [3:0]                code_next;

  // sum of the column popcounts
  always_comb begin
    for (int j = 0; j < TERMS; j++) begin
      count_next[j] = '0;
      for (int c = 0; c < COLUMNS; c++)
        count_next[j] = count_next[j] + 6'(partial_counts[(c*TERMS+j)*4 +: 4]);
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < TERMS; j++) begin
      if (reset)
        count[j] <= '0;
      else if (advance)
        count[j] <= count_next[j];
    end
  end

  // stages that hold a word since reset; the accumulators wait for the first one
  always_ff @(posedge clk) begin
    if (reset)
      filled <= '0;
    else if (advance)
      filled <= {filled[3:0], 1'b1};
  end

  assign update = advance && filled[4];

  // a correlation is always even, so the tap and level accumulators keep half of it and drop their
  // lowest bit, which never reaches the integer part
  always_comb begin
    for (int j = 0; j < TERMS; j++)
      half_correlation[j] = signed'(count[j]) - 6'sd16;
  end

  assign tap_shift = (mu_tap > 4'd10) ? 4'd10 : mu_tap;
  assign level_shift = (mu_level > 4'd10) ? 4'd10 : mu_level;

  // tap accumulators
  always_comb begin
    logic signed [16:0] step;
    logic signed [16:0] sum;
    for (int k = 0; k < NUM_TAPS; k++) begin
      step = 17'(half_correlation[k]) <<< tap_shift;
      sum = 17'(tap_acc[k]) + step;
      if (tap_write[k])
        tap_acc_next[k] = {write_data, 9'd0};
      else if (!update || !adapt_enable[k])
        tap_acc_next[k] = tap_acc[k];
      else if (sum[16:15] == 2'b01)
        tap_acc_next[k] = 16'sh7fff;
      else if (sum[16:15] == 2'b10)
        tap_acc_next[k] = 16'sh8000;
      else
        tap_acc_next[k] = sum[15:0];
    end
  end

  // level accumulator
  always_comb begin
    logic signed [17:0] step;
    logic signed [17:0] sum;
    step = 18'(half_correlation[LEVEL_TERM]) <<< level_shift;
    sum = signed'({2'b00, level_acc}) + step;
    if (level_write)
      level_acc_next = {write_data, 9'd0};
    else if (!update || !adapt_enable[3])
      level_acc_next = level_acc;
    else if (sum[17])
      level_acc_next = '0;
    else if (sum[16])
      level_acc_next = '1;
    else
      level_acc_next = sum[15:0];
  end

  // ctle pre-cursor accumulator and code steps
  always_comb begin
    logic signed [16:0] sum;
    logic signed [16:0] saturated;
    logic [15:0] threshold;
    logic [15:0] counted;
    logic interval_met;
    logic step_up;
    logic step_down;
    sum = 17'(pre_acc) + 17'(signed'({half_correlation[PRE_TERM], 1'b0}));
    if (sum[16:15] == 2'b01)
      saturated = 17'sh07fff;
    else if (sum[16:15] == 2'b10)
      saturated = 17'sh18000;
    else
      saturated = sum;
    threshold = (ctle_threshold == 16'd0) ? 16'd1 : ctle_threshold;
    counted = (&interval_count) ? interval_count : interval_count + 16'd1;
    interval_met = counted >= ctle_interval;
    step_up = interval_met && (18'(saturated) >= signed'({2'b00, threshold}));
    step_down = interval_met && (18'(saturated) <= -signed'({2'b00, threshold}));
    pre_acc_next = pre_acc;
    interval_count_next = interval_count;
    code_next = ctle_code;
    if (update && adapt_enable[4]) begin
      if (step_up || step_down) begin
        pre_acc_next = '0;
        interval_count_next = '0;
      end else begin
        pre_acc_next = saturated[15:0];
        interval_count_next = counted;
      end
      if (step_up && ctle_code != 4'd15)
        code_next = ctle_code + 4'd1;
      if (step_down && ctle_code != 4'd0)
        code_next = ctle_code - 4'd1;
    end
  end

  assign accumulator_load = update | (|tap_write) | level_write | code_write;

  clock_gate u_accumulator_gate (
    .clk        (clk),
    .enable     (accumulator_load),
    .reset      (reset),
    .scan_enable(scan_enable),
    .gated_clk  (accumulator_clk)
  );

  // a register write replaces the update of the same cycle
  always_ff @(posedge accumulator_clk) begin
    if (reset) begin
      for (int k = 0; k < NUM_TAPS; k++)
        tap_acc[k] <= '0;
      level_acc <= '0;
      pre_acc <= '0;
      interval_count <= '0;
      ctle_code <= 4'd8;
    end else begin
      for (int k = 0; k < NUM_TAPS; k++)
        tap_acc[k] <= tap_acc_next[k];
      level_acc <= level_acc_next;
      pre_acc <= pre_acc_next;
      interval_count <= interval_count_next;
      if (code_write)
        ctle_code <= write_data[3:0];
      else
        ctle_code <= code_next;
    end
  end

  // thresholds follow a tap or level write without waiting for a word
  always_ff @(posedge clk) begin
    if (reset)
      refresh <= 1'b0;
    else
      refresh <= (|tap_write) | level_write;
  end

  assign threshold_load = advance | refresh;

  // values in use
  always_comb begin
    taps = '0;
    for (int k = 0; k < NUM_TAPS; k++)
      taps[7*k +: 7] = tap_acc[k][15:9];
  end

  assign level = level_acc[15:9];

  // data and error thresholds, clamped to the sample range
  always_comb begin
    logic signed [9:0] data_sum;
    logic signed [9:0] tap_value;
    logic signed [9:0] level_value;
    logic signed [9:0] error_sum;
    level_value = signed'({3'b000, level});
    for (int p = 0; p < STATES; p++) begin
      data_sum = '0;
      for (int k = 0; k < NUM_TAPS; k++) begin
        tap_value = 10'(signed'(taps[7*k +: 7]));
        if (p[k])
          data_sum = data_sum + tap_value;
        else
          data_sum = data_sum - tap_value;
      end
      data_thresholds[7*p +: 7] = clamp(data_sum);
      for (int c = 0; c < 2; c++) begin
        if (c == 1)
          error_sum = data_sum + level_value;
        else
          error_sum = data_sum - level_value;
        error_thresholds[7*(2*p+c) +: 7] = clamp(error_sum);
      end
    end
  end

  function automatic logic [6:0] clamp(input logic signed [9:0] value);
    if (value > 10'sd32)
      return 7'sd32;
    else if (value < -10'sd32)
      return -7'sd32;
    else
      return value[6:0];
  endfunction

endmodule

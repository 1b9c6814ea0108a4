module prbs_check (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_enable,
  input  logic        advance,
  input  logic [31:0] decisions,
  input  logic [31:0] previous,
  input  logic [1:0]  poly,
  input  logic        resync,
  input  logic [7:0]  lol_window,
  input  logic [15:0] lol_threshold,
  output logic        locked,
  output logic [5:0]  status,
  output logic        lock_event,
  output logic [5:0]  word_errors,
  output logic        word_checked,
  output logic [47:0] class_counts
);

  localparam logic [1:0] HUNT = 2'd0;
  localparam logic [1:0] VERIFY = 2'd1;
  localparam logic [1:0] LOCKED = 2'd2;
  localparam int LONG_TAP [3] = '{7, 15, 31};
  localparam int SHORT_TAP [3] = '{6, 14, 28};

  logic               pipe_clk;
  logic [1:0]         state;
  logic [1:0]         state_next;
  logic               inverted;
  logic [1:0]         prbs;
  logic [31:0]        reference;
  logic [1:0]         reference_tail;
  logic [1:0]         last_prbs;
  logic               last_inverted;
  logic               last_valid;
  logic [7:0]         window_count;
  logic [12:0]        window_sum;
  logic [7:0]         window_count_next;
  logic [12:0]        window_sum_next;
  logic [63:0]        received;
  logic [31:0]        residue [3];
  logic [2:0]         fit_zero;
  logic [2:0]         fit_one;
  logic [2:0]         fit;
  logic               found;
  logic [1:0]         found_prbs;
  logic               found_inverted;
  logic               refused;
  logic [31:0]        loaded [3];
  logic [31:0]        following [3];
  logic [31:0]        reference_load;
  logic [31:0]        reference_next;
  logic               stuck;
  logic [31:0]        error_now;
  logic [5:0]         error_total;
  logic signed [16:0] margin;
  logic               lost;
  logic               load;
  logic               check;
  logic               enter_lock;
  logic [31:0]        error_bits;
  logic [33:0]        expected;
  logic [5:0]         error_count;
  logic               checked;
  logic [5:0]         class_next [8];

  // fit of the received word to each recurrence
  assign received = {decisions, previous};

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      for (int i = 0; i < 32; i++)
        residue[s][i] = received[32+i] ^ received[32+i-LONG_TAP[s]] ^ received[32+i-SHORT_TAP[s]];
      fit_zero[s] = residue[s] == 32'd0;
      fit_one[s] = &residue[s];
    end
  end

  assign fit = fit_zero | fit_one;
  assign refused = (decisions == 32'd0) || (&decisions);

  always_comb begin
    found_prbs = poly;
    case (poly)
      2'd0: found = fit[0];
      2'd1: found = fit[1];
      2'd2: found = fit[2];
      default: begin
        found = |fit;
        if (fit[0])
          found_prbs = 2'd0;
        else if (fit[1])
          found_prbs = 2'd1;
        else
          found_prbs = 2'd2;
      end
    endcase
    case (found_prbs)
      2'd0: found_inverted = fit_one[0];
      2'd1: found_inverted = fit_one[1];
      default: found_inverted = fit_one[2];
    endcase
  end

  // the reference register holds the sent bits expected in the next word; the generator is linear,
  // so the inverted load adds a constant instead of sitting behind the fit
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      loaded[s] = run_ahead(decisions, LONG_TAP[s], SHORT_TAP[s]);
      if (found_inverted)
        loaded[s] = loaded[s] ^ run_ahead(32'hffff_ffff, LONG_TAP[s], SHORT_TAP[s]);
      following[s] = run_ahead(reference, LONG_TAP[s], SHORT_TAP[s]);
    end
  end

  always_comb begin
    case (found_prbs)
      2'd0: reference_load = loaded[0];
      2'd1: reference_load = loaded[1];
      default: reference_load = loaded[2];
    endcase
    case (prbs)
      2'd0: reference_next = following[0];
      2'd1: reference_next = following[1];
      default: reference_next = following[2];
    endcase
  end

  // a stuck generator has an all-zero state, and then every bit ahead is zero
  assign stuck = reference == 32'd0;

  assign error_now = decisions ^ reference ^ {32{inverted}};

  popcount #(
    .WIDTH      (32),
    .COUNT_WIDTH(6)
  ) u_error_total (
    .bits (error_now),
    .count(error_total)
  );

  // loss of lock compares against what is left of the threshold
  assign margin = signed'({1'b0, lol_threshold}) - signed'({4'd0, window_sum});
  assign lost = margin < signed'({11'd0, error_total});

  always_comb begin
    state_next = state;
    load = 1'b0;
    check = 1'b0;
    enter_lock = 1'b0;
    window_count_next = '0;
    window_sum_next = '0;
    if (resync) begin
      state_next = HUNT;
    end else if (advance) begin
      case (state)
        HUNT: begin
          if (found && !refused) begin
            state_next = VERIFY;
            load = 1'b1;
          end
        end
        VERIFY: begin
          if (stuck || (|error_now)) begin
            state_next = HUNT;
          end else begin
            state_next = LOCKED;
            enter_lock = 1'b1;
          end
        end
        default: begin
          if (stuck) begin
            state_next = HUNT;
          end else begin
            check = 1'b1;
            if (lost) begin
              state_next = HUNT;
            end else if (window_count < lol_window) begin
              window_count_next = window_count + 8'd1;
              window_sum_next = window_sum + 13'(error_total);
            end
          end
        end
      endcase
    end else begin
      window_count_next = window_count;
      window_sum_next = window_sum;
    end
  end

  assign lock_event = enter_lock && (!last_valid || last_prbs != prbs || last_inverted != inverted);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= HUNT;
      inverted <= 1'b0;
      prbs <= 2'd0;
      last_prbs <= 2'd0;
      last_inverted <= 1'b0;
      last_valid <= 1'b0;
      window_count <= '0;
      window_sum <= '0;
    end else begin
      state <= state_next;
      window_count <= window_count_next;
      window_sum <= window_sum_next;
      if (load) begin
        inverted <= found_inverted;
        prbs <= found_prbs;
      end
      if (enter_lock) begin
        last_prbs <= prbs;
        last_inverted <= inverted;
        last_valid <= 1'b1;
      end
    end
  end

  clock_gate u_pipe_gate (
    .clk        (clk),
    .enable     (advance),
    .reset      (reset),
    .scan_enable(scan_enable),
    .gated_clk  (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    if (reset) begin
      reference <= '0;
      reference_tail <= '0;
    end else if (load) begin
      reference <= reference_load;
      reference_tail <= decisions[31:30] ^ {2{found_inverted}};
    end else begin
      reference <= reference_next;
      reference_tail <= reference[31:30];
    end
  end

  // error bits and expected bits of the word
  always_ff @(posedge pipe_clk) begin
    if (reset) begin
      error_bits <= '0;
      expected <= '0;
      error_count <= '0;
      checked <= 1'b0;
    end else begin
      error_bits <= check ? error_now : 32'd0;
      expected <= {reference, reference_tail} ^ {34{inverted}};
      error_count <= check ? error_total : 6'd0;
      checked <= check;
    end
  end

  // errors by pattern class of the expected bits
  always_comb begin
    logic [2:0] pattern;
    for (int c = 0; c < 8; c++) begin
      class_next[c] = '0;
      for (int i = 0; i < 32; i++) begin
        pattern = {expected[i], expected[i+1], expected[i+2]};
        class_next[c] = class_next[c] + 6'(error_bits[i] && pattern == 3'(c));
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (reset) begin
      class_counts <= '0;
      word_errors <= '0;
      word_checked <= 1'b0;
    end else begin
      for (int c = 0; c < 8; c++)
        class_counts[6*c +: 6] <= class_next[c];
      word_errors <= error_count;
      word_checked <= checked;
    end
  end

  function automatic logic [31:0] run_ahead(input logic [31:0] past, input int long_tap, input int short_tap);
    logic [63:0] extended;
    extended = {32'd0, past};
    for (int i = 32; i < 64; i++)
      extended[i] = extended[i-long_tap] ^ extended[i-short_tap];
    return extended[63:32];
  endfunction

  assign locked = state[1];
  assign status = {state, last_prbs, inverted, locked};

endmodule

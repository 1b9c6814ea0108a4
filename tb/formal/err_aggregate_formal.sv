module err_aggregate_formal (
  input logic            clk,
  input logic            reset_n,
  input logic [7:0][5:0] err_count,
  input logic [7:0]      err_locked,
  input logic            global_valid,
  input logic            bus_write,
  input logic [7:2]      bus_addr,
  input logic            bus_wdata
);

  logic [31:0] resp_rdata;

  err_aggregate dut (
    .clk         (clk),
    .reset_n     (reset_n),
    .err_count   (err_count),
    .err_locked  (err_locked),
    .global_valid(global_valid),
    .bus_write   (bus_write),
    .bus_addr    (bus_addr),
    .bus_wdata   (bus_wdata),
    .resp_rdata  (resp_rdata)
  );

  // register decode, word addresses of the global page
  logic read_lock;
  logic read_low;
  logic read_high;
  logic clear_total;

  assign read_lock = global_valid && !bus_write && bus_addr == 6'h07;
  assign read_low = global_valid && !bus_write && bus_addr == 6'h08;
  assign read_high = global_valid && !bus_write && bus_addr == 6'h09;
  assign clear_total = global_valid && bus_write && bus_addr == 6'h0A && bus_wdata;

  // reference sum of the eight lanes, delayed as long as the adder tree
  logic [15:0]      lane_sum;
  logic [2:0][15:0] sum_delay;

  always_comb begin
    lane_sum = '0;
    for (int lane = 0; lane < 8; lane++)
      lane_sum = lane_sum + 16'(err_count[lane]);
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      sum_delay <= '0;
    else
      sum_delay <= {sum_delay[1:0], lane_sum};
  end

  // reference total, modulo 2^48
  logic [47:0] total;

  always_ff @(posedge clk) begin
    if (!reset_n || clear_total)
      total <= '0;
    else
      total <= total + 48'(sum_delay[2]);
  end

  // reference read data; the pair of reads returns the total of the low read
  logic [47:0] total_at_low_read;
  logic [7:0]  lock_delayed;
  logic [7:0]  lock_at_read;
  logic        low_returned;
  logic        high_returned;
  logic        lock_returned;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      total_at_low_read <= '0;
      lock_delayed <= '0;
      lock_at_read <= '0;
      low_returned <= 1'b0;
      high_returned <= 1'b0;
      lock_returned <= 1'b0;
    end
    else begin
      if (read_low)
        total_at_low_read <= total;
      lock_delayed <= err_locked;
      lock_at_read <= lock_delayed;
      low_returned <= read_low;
      high_returned <= read_high;
      lock_returned <= read_lock;
    end
  end

  logic [31:0] expected_rdata;

  always_comb begin
    expected_rdata = '0;
    if (low_returned)
      expected_rdata = total_at_low_read[31:0];
    if (high_returned)
      expected_rdata = {16'd0, total_at_low_read[47:32]};
    if (lock_returned)
      expected_rdata = {24'd0, lock_at_read};
  end

  // the total as the unit holds it, with the pending carry added
  logic [47:0] unit_total;

  assign unit_total = {dut.total_upper + 32'(dut.total_carry), dut.total_low};

  logic [8:0] half_total;
  logic [8:0] pair_total;

  assign half_total = 9'(dut.half_sum[0]) + 9'(dut.half_sum[1]);
  assign pair_total = 9'(dut.pair_sum[0]) + 9'(dut.pair_sum[1]) + 9'(dut.pair_sum[2]) + 9'(dut.pair_sum[3]);

  // start from any state in which the unit agrees with the reference, reset included
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb begin
    if (!started) begin
      assume (16'(pair_total) == sum_delay[0]);
      assume (16'(half_total) == sum_delay[1]);
      assume (16'(dut.word_sum) == sum_delay[2]);
      assume (unit_total == total);
      assume (dut.latched_high == total_at_low_read[47:32]);
      assume (dut.lock_summary == lock_delayed);
      assume (resp_rdata == expected_rdata);
      assume (32'(low_returned) + 32'(high_returned) + 32'(lock_returned) <= 1);
    end
  end

  // adder tree and total, in every cycle and so also while a carry is pending
  always_comb begin
    assert (16'(pair_total) == sum_delay[0]);
    assert (16'(half_total) == sum_delay[1]);
    assert (16'(dut.word_sum) == sum_delay[2]);
    assert (unit_total == total);
  end

  // read data, the high word latched by the low read, and zero from every other read
  always_comb begin
    assert (dut.latched_high == total_at_low_read[47:32]);
    assert (dut.lock_summary == lock_delayed);
    assert (resp_rdata == expected_rdata);
  end

  // a clear wins over the word of its cycle
  logic cleared = 1'b0;

  always_ff @(posedge clk)
    cleared <= clear_total;

  always_comb begin
    if (cleared)
      assert (unit_total == '0);
  end

  // cases the proof must reach, each seen in the cycle after it happened
  logic low_read_pending = 1'b0;
  logic low_read_carry = 1'b0;
  logic upper_carry = 1'b0;
  logic total_wrap = 1'b0;
  logic clear_over_word = 1'b0;
  logic pair_after_carry = 1'b0;

  always_ff @(posedge clk) begin
    low_read_pending <= reset_n && read_low && dut.total_carry;
    low_read_carry <= reset_n && read_low && dut.total_carry && dut.total_upper[15:0] == 16'hffff;
    upper_carry <= reset_n && !clear_total && dut.total_carry && dut.total_upper[31:0] == 32'h0000_ffff;
    total_wrap <= reset_n && !clear_total && total > 48'hffff_ffff_ff00 && 48'(total + 48'(sum_delay[2])) < 48'h100;
    clear_over_word <= reset_n && clear_total && dut.word_sum != 9'd0;
    pair_after_carry <= reset_n && read_high && low_read_carry;
  end

  always_comb begin
    cover (low_read_pending);
    cover (low_read_carry && resp_rdata[31:16] == 16'd0);
    cover (upper_carry);
    cover (total_wrap);
    cover (clear_over_word);
    cover (pair_after_carry);
  end

endmodule

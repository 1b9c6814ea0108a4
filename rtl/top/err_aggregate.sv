module err_aggregate (
  input  logic            clk,
  input  logic            reset_n,

  input  logic [7:0][5:0] err_count,
  input  logic [7:0]      err_locked,

  input  logic            global_valid,
  input  logic            bus_write,
  input  logic [7:2]      bus_addr,
  input  logic            bus_wdata,
  output logic [31:0]     resp_rdata
);

  logic [3:0][6:0] pair_sum;
  logic [1:0][7:0] half_sum;
  logic [8:0]      word_sum;
  logic [15:0]     total_low;
  logic            total_carry;
  logic [31:0]     total_upper;
  logic [31:0]     upper_now;
  logic [15:0]     latched_high;
  logic [7:0]      lock_summary;
  logic            read_lock;
  logic            read_total_low;
  logic            read_total_high;
  logic            clear_total;

  assign read_lock = global_valid && !bus_write && (bus_addr == 6'h07);
  assign read_total_low = global_valid && !bus_write && (bus_addr == 6'h08);
  assign read_total_high = global_valid && !bus_write && (bus_addr == 6'h09);
  assign clear_total = global_valid && bus_write && (bus_addr == 6'h0A) && bus_wdata;

  // adder tree
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pair_sum <= '0;
      half_sum <= '0;
      word_sum <= '0;
      lock_summary <= '0;
    end
    else begin
      for (int pair = 0; pair < 4; pair++) begin
        pair_sum[pair] <= 7'(err_count[2 * pair]) + 7'(err_count[2 * pair + 1]);
      end
      half_sum[0] <= 8'(pair_sum[0]) + 8'(pair_sum[1]);
      half_sum[1] <= 8'(pair_sum[2]) + 8'(pair_sum[3]);
      word_sum <= 9'(half_sum[0]) + 9'(half_sum[1]);
      lock_summary <= err_locked;
    end
  end

  // total, the carry out of the low half is added to the upper part a cycle later
  always_ff @(posedge clk) begin
    if (!reset_n || clear_total) begin
      total_low <= '0;
      total_carry <= 1'b0;
      total_upper <= '0;
    end
    else begin
      {total_carry, total_low} <= 17'(total_low) + 17'(word_sum);
      total_upper <= total_upper + 32'(total_carry);
    end
  end

  assign upper_now = total_upper + 32'(total_carry);

  // register reads, the low word latches the high word
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      latched_high <= '0;
      resp_rdata <= '0;
    end
    else begin
      if (read_total_low) begin
        latched_high <= upper_now[31:16];
      end
      resp_rdata <= '0;
      if (read_lock) begin
        resp_rdata <= {24'd0, lock_summary};
      end
      if (read_total_low) begin
        resp_rdata <= {upper_now[15:0], total_low};
      end
      if (read_total_high) begin
        resp_rdata <= {16'd0, latched_high};
      end
    end
  end

endmodule

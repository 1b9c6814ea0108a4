module mbist (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             bist_mode,

  input  logic             bist_valid,
  input  logic             bus_write,
  input  logic [7:2]       bus_addr,
  input  logic [31:0]      bus_wdata,
  output logic             resp_valid,
  output logic [31:0]      resp_rdata,

  output logic             sram_enable,
  output logic             sram_write,
  output logic [7:0]       sram_addr,
  output logic [63:0]      sram_wdata,
  input  logic [3:0][63:0] sram_rdata,

  output logic             mbist_done,
  output logic             mbist_fail
);

  localparam int STAGES = 5;
  localparam int LOG_ENTRIES = 8;

  // registers
  logic [31:0] background;
  logic        command_new;
  logic        command_repeat;
  logic        busy;
  logic        done;
  logic        failed;
  logic [7:0]  run_count;
  logic [3:0]  log_count;
  logic        point_valid;
  logic [11:0] point_count;
  logic [1:0]  point_sram;

  // sequencer
  logic        issuing;
  logic [2:0]  element;
  logic        phase;
  logic [7:0]  address;
  logic [11:0] op_count;
  logic        two_ops;
  logic        descending;
  logic        op_read;
  logic        op_one;
  logic        element_end;
  logic [63:0] pattern;

  // operation pipeline, stage 1 at the sram port and stage 5 at the log
  logic [STAGES:1]       stage_valid;
  logic [STAGES:1]       stage_read;
  logic [STAGES-1:1]     stage_one;
  logic [STAGES:1][7:0]  stage_address;
  logic [STAGES:1][2:0]  stage_element;
  logic [STAGES:1][11:0] stage_count;
  logic                  after_point;
  logic                  at_point;
  logic [3:0][63:0]      difference;
  logic [3:0]            mismatch;

  // failure log
  logic [3:0]                  candidate;
  logic [3:0][3:0]             position;
  logic [3:0]                  taken;
  logic [3:0]                  log_next;
  logic                        log_fills;
  logic [1:0]                  last_sram;
  logic [LOG_ENTRIES-1:0][7:0]  log_address;
  logic [LOG_ENTRIES-1:0][1:0]  log_sram;
  logic [LOG_ENTRIES-1:0][2:0]  log_element;
  logic [LOG_ENTRIES-1:0][11:0] log_op;
  logic [LOG_ENTRIES-1:0][63:0] log_difference;
  logic [2:0]                  read_entry;
  logic                        read_entry_valid;

  assign pattern = {background, background};

  // commands, ignored while busy or outside bist mode
  assign command_new = bist_valid && bus_write && (bus_addr == 6'h00) && bus_wdata[0] && bist_mode && !busy;
  assign command_repeat = bist_valid && bus_write && (bus_addr == 6'h00) && bus_wdata[1] && !bus_wdata[0] && bist_mode && !busy;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      background <= '0;
    end
    else if (bist_valid && bus_write && (bus_addr == 6'h02)) begin
      background <= bus_wdata;
    end
  end

  // march c-: w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0 up
  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign op_read = (element != 3'd0) && !phase;
  assign op_one = ((element == 3'd1) || (element == 3'd3)) ? phase : (((element == 3'd2) || (element == 3'd4)) && !phase);
  assign element_end = descending ? (address == 8'h00) : (address == 8'hFF);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issuing <= 1'b0;
      element <= '0;
      phase <= 1'b0;
      address <= '0;
      op_count <= '0;
    end
    else if (command_new || command_repeat) begin
      issuing <= 1'b1;
      element <= '0;
      phase <= 1'b0;
      address <= '0;
      op_count <= '0;
    end
    else if (issuing && log_fills) begin
      issuing <= 1'b0;
    end
    else if (issuing) begin
      op_count <= op_count + 12'd1;
      if (two_ops && !phase) begin
        phase <= 1'b1;
      end
      else begin
        phase <= 1'b0;
        if (!element_end) begin
          address <= descending ? address - 8'd1 : address + 8'd1;
        end
        else if (element == 3'd5) begin
          issuing <= 1'b0;
        end
        else begin
          element <= element + 3'd1;
          address <= ((element == 3'd2) || (element == 3'd3)) ? 8'hFF : 8'h00;
        end
      end
    end
  end

  // sram port
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
    end
    else begin
      sram_enable <= issuing && !log_fills;
      sram_write <= issuing && !op_read;
    end
  end

  always_ff @(posedge clk) begin
    sram_addr <= address;
    sram_wdata <= op_one ? ~pattern : pattern;
  end

  // pipeline to the compare
  always_ff @(posedge clk) begin
    if (!reset_n || log_fills) begin
      stage_valid <= '0;
      stage_read <= '0;
    end
    else begin
      stage_valid <= {stage_valid[STAGES-1:1], issuing};
      stage_read <= {stage_read[STAGES-1:1], issuing && op_read};
    end
  end

  always_ff @(posedge clk) begin
    stage_one <= {stage_one[STAGES-2:1], op_one};
    stage_address <= {stage_address[STAGES-1:1], address};
    stage_element <= {stage_element[STAGES-1:1], element};
    stage_count <= {stage_count[STAGES-1:1], op_count};
  end

  // read data of each sram registered beside it, compared here
  always_ff @(posedge clk) begin
    for (int sram = 0; sram < 4; sram++) begin
      difference[sram] <= sram_rdata[sram] ^ (stage_one[4] ? ~pattern : pattern);
      mismatch[sram] <= |(sram_rdata[sram] ^ (stage_one[4] ? ~pattern : pattern));
    end
    after_point <= !point_valid || (stage_count[4] > point_count);
    at_point <= stage_count[4] == point_count;
  end

  // failures past the stored point, logged in point order
  always_comb begin
    for (int sram = 0; sram < 4; sram++) begin
      candidate[sram] = busy && stage_read[5] && mismatch[sram] && (after_point || (at_point && (2'(sram) > point_sram)));
    end
    position[0] = log_count;
    position[1] = log_count + 4'(candidate[0]);
    position[2] = log_count + 4'(candidate[0]) + 4'(candidate[1]);
    position[3] = log_count + 4'(candidate[0]) + 4'(candidate[1]) + 4'(candidate[2]);
    for (int sram = 0; sram < 4; sram++) begin
      taken[sram] = candidate[sram] && (position[sram] < 4'd8);
    end
    log_next = position[3] + 4'(candidate[3]);
    log_fills = (log_count < 4'd8) && (log_next >= 4'd8);
    last_sram = 2'd0;
    for (int sram = 0; sram < 4; sram++) begin
      if (taken[sram]) begin
        last_sram = 2'(sram);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int sram = 0; sram < 4; sram++) begin
      for (int entry = 0; entry < LOG_ENTRIES; entry++) begin
        if (taken[sram] && (position[sram] == 4'(entry))) begin
          log_address[entry] <= stage_address[5];
          log_sram[entry] <= 2'(sram);
          log_element[entry] <= stage_element[5];
          log_op[entry] <= stage_count[5];
          log_difference[entry] <= difference[sram];
        end
      end
    end
  end

  // run state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      failed <= 1'b0;
      run_count <= '0;
      log_count <= '0;
      point_valid <= 1'b0;
      point_count <= '0;
      point_sram <= '0;
    end
    else if (command_new || command_repeat) begin
      busy <= 1'b1;
      done <= 1'b0;
      failed <= 1'b0;
      log_count <= '0;
      if (command_new) begin
        run_count <= 8'd1;
        point_valid <= 1'b0;
        point_count <= '0;
        point_sram <= '0;
      end
      else if (run_count != 8'hFF) begin
        run_count <= run_count + 8'd1;
      end
    end
    else if (busy) begin
      if (|taken) begin
        failed <= 1'b1;
        log_count <= (log_next > 4'd8) ? 4'd8 : log_next;
      end
      if (log_fills) begin
        busy <= 1'b0;
        done <= 1'b1;
        point_valid <= 1'b1;
        point_count <= stage_count[5];
        point_sram <= last_sram;
      end
      else if (!issuing && (stage_valid == '0)) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end
    else begin
      mbist_done <= done && !(command_new || command_repeat);
      mbist_fail <= done && failed && !(command_new || command_repeat);
    end
  end

  // register reads, log entries past the count read as cleared
  assign read_entry = 3'(bus_addr[6:4] - 3'd2);
  assign read_entry_valid = (bus_addr[7:4] >= 4'd2) && (bus_addr[7:4] <= 4'd9) && (4'(read_entry) < log_count);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      resp_valid <= 1'b0;
      resp_rdata <= '0;
    end
    else begin
      resp_valid <= bist_valid;
      resp_rdata <= '0;
      if (bist_valid && !bus_write) begin
        if (bus_addr == 6'h01) begin
          resp_rdata <= {16'd0, run_count, log_count, log_count == 4'd8, failed, done, busy};
        end
        if (bus_addr == 6'h02) begin
          resp_rdata <= background;
        end
        if (bus_addr == 6'h03) begin
          resp_rdata <= {point_valid, 17'd0, point_sram, point_count};
        end
        if (read_entry_valid && (bus_addr[3:2] == 2'd0)) begin
          resp_rdata <= {4'd0, log_op[read_entry], 1'b0, log_element[read_entry], 2'd0, log_sram[read_entry], log_address[read_entry]};
        end
        if (read_entry_valid && (bus_addr[3:2] == 2'd1)) begin
          resp_rdata <= log_difference[read_entry][31:0];
        end
        if (read_entry_valid && (bus_addr[3:2] == 2'd2)) begin
          resp_rdata <= log_difference[read_entry][63:32];
        end
      end
    end
  end

endmodule

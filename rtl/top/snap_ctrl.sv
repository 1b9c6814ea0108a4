module snap_ctrl (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             bist_mode,

  input  logic             global_valid,
  input  logic             snap_valid,
  input  logic             bus_write,
  input  logic [12:2]      bus_addr,
  input  logic [19:0]      bus_wdata,
  output logic             global_resp_valid,
  output logic [31:0]      global_resp_rdata,
  output logic             snap_resp_valid,
  output logic [31:0]      snap_resp_rdata,
  output logic             snap_resp_error,

  input  logic [7:0]       snap_event,
  input  logic [7:0][43:0] snap_record,
  output logic [7:0]       snap_capture,

  output logic [3:0]       sram_write_valid,
  output logic [3:0][7:0]  sram_write_addr,
  output logic [3:0][63:0] sram_write_data,
  input  logic [3:0]       sram_write_ready,
  output logic [3:0]       sram_read_valid,
  output logic [7:0]       sram_read_addr,
  input  logic [3:0][63:0] sram_rdata
);

  localparam int ENTRIES = 3;

  typedef enum logic [1:0] {
    ACCESS_WRITE,
    ACCESS_LOW,
    ACCESS_HIGH,
    ACCESS_ERROR
  } access_t;

  // registers
  logic [1:0]      record_enable;
  logic [19:0]     interval;
  logic [19:0]     interval_last;
  logic [15:0]     tick_div;
  logic [15:0]     merged;
  logic [3:0]      wrap;
  logic [3:0][7:0] write_pointer;

  logic        write_ctrl;
  logic        write_interval;
  logic        write_tick_div;
  logic        clear_pointers;

  // events
  logic [3:0]  pair_event;
  logic [19:0] timer;
  logic        timer_expired;
  logic        event_now;

  // timestamp
  logic [15:0] tick_count;
  logic [19:0] timestamp;

  // staging fifo, pointers one-hot
  logic [ENTRIES-1:0]            entry_busy;
  logic [ENTRIES-1:0]            entry_loaded;
  logic [ENTRIES-1:0][3:0]       entry_done;
  logic [ENTRIES-1:0][19:0]      entry_time;
  logic [ENTRIES-1:0][7:0][43:0] entry_record;
  logic [ENTRIES-1:0]            allocate_pointer;
  logic                          pending;
  logic                          entry_free;
  logic                          capture_issue;
  logic [3:1]                    arrival_valid;
  logic [3:1][ENTRIES-1:0]       arrival_entry;
  logic [3:0]                    capture_pair;

  // drain, one reader per sram
  logic [3:0][ENTRIES-1:0]       read_pointer;
  logic [3:0]                    record_half;
  logic [3:0]                    drain_loaded;
  logic [3:0]                    drain_done;
  logic [3:0][19:0]              drain_time;
  logic [3:0][1:0][43:0]         drain_record;
  logic [3:0]                    drain_advance;
  logic [ENTRIES-1:0][3:0]       drain_finish;
  logic [ENTRIES-1:0]            entry_release;

  // snapshot reads
  logic [4:1]                    access_valid;
  access_t [4:1]                 access_kind;
  logic [4:1][1:0]               access_sram;
  access_t                       access_next;
  logic [31:0]                   high_latch;

  // register writes
  assign write_ctrl = global_valid && bus_write && (bus_addr[7:2] == 6'h00);
  assign write_interval = global_valid && bus_write && (bus_addr[7:2] == 6'h01);
  assign write_tick_div = global_valid && bus_write && (bus_addr[7:2] == 6'h02);
  assign clear_pointers = global_valid && bus_write && (bus_addr[7:2] == 6'h06) && bus_wdata[0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      record_enable <= 2'b00;
      interval <= 20'd1024;
      interval_last <= 20'd1023;
      tick_div <= '0;
    end
    else begin
      if (write_ctrl) begin
        record_enable <= bus_wdata[1:0];
      end
      if (write_interval) begin
        interval <= bus_wdata;
        interval_last <= (bus_wdata < 20'd2) ? 20'd1 : bus_wdata - 20'd1;
      end
      if (write_tick_div) begin
        tick_div <= bus_wdata[15:0];
      end
    end
  end

  // register reads
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      global_resp_valid <= 1'b0;
      global_resp_rdata <= '0;
    end
    else begin
      global_resp_valid <= global_valid;
      global_resp_rdata <= '0;
      if (global_valid && !bus_write) begin
        case (bus_addr[7:2])
          6'h00: global_resp_rdata <= {30'd0, record_enable};
          6'h01: global_resp_rdata <= {12'd0, interval};
          6'h02: global_resp_rdata <= {16'd0, tick_div};
          6'h03: global_resp_rdata <= {24'd0, 3'(2'(entry_busy[0]) + 2'(entry_busy[1]) + 2'(entry_busy[2])), pending, wrap};
          6'h04: global_resp_rdata <= write_pointer;
          6'h05: global_resp_rdata <= {16'd0, merged};
          default: global_resp_rdata <= '0;
        endcase
      end
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pair_event <= '0;
    end
    else begin
      for (int pair = 0; pair < 4; pair++) begin
        pair_event[pair] <= snap_event[2 * pair] || snap_event[2 * pair + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || bist_mode || !record_enable[1]) begin
      timer <= '0;
      timer_expired <= 1'b0;
    end
    else if (timer >= interval_last) begin
      timer <= '0;
      timer_expired <= 1'b1;
    end
    else begin
      timer <= timer + 20'd1;
      timer_expired <= 1'b0;
    end
  end

  assign event_now = !bist_mode && (((|pair_event) && record_enable[0]) || timer_expired);

  // timestamp
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tick_count <= '0;
      timestamp <= '0;
    end
    else if (tick_count >= tick_div) begin
      tick_count <= '0;
      timestamp <= timestamp + 20'd1;
    end
    else begin
      tick_count <= tick_count + 16'd1;
    end
  end

  // capture issue and pending bit
  // an entry whose last record is written in this cycle can be issued again at once
  assign entry_free = !(|(entry_busy & ~entry_release & allocate_pointer));
  assign capture_issue = (event_now || pending) && entry_free;

  always_ff @(posedge clk) begin
    if (!reset_n || bist_mode) begin
      pending <= 1'b0;
      allocate_pointer <= 3'b001;
      capture_pair <= '0;
      arrival_valid <= '0;
    end
    else begin
      pending <= (event_now || pending) && !entry_free;
      if (capture_issue) begin
        allocate_pointer <= {allocate_pointer[1:0], allocate_pointer[2]};
      end
      capture_pair <= {4{capture_issue}};
      arrival_valid <= {arrival_valid[2:1], capture_issue};
    end
  end

  always_ff @(posedge clk) begin
    arrival_entry <= {arrival_entry[2:1], allocate_pointer};
  end

  for (genvar tile = 0; tile < 8; tile++) begin : gen_capture
    assign snap_capture[tile] = capture_pair[tile / 2];
  end

  always_ff @(posedge clk) begin
    if (!reset_n || clear_pointers) begin
      merged <= '0;
    end
    else if (event_now && pending && (merged != 16'hFFFF)) begin
      merged <= merged + 16'd1;
    end
  end

  // entry data, loaded when the tiles present the records
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (capture_issue && allocate_pointer[entry]) begin
        entry_time[entry] <= timestamp;
      end
      if (arrival_valid[3] && arrival_entry[3][entry]) begin
        entry_record[entry] <= snap_record;
      end
    end
  end

  // drain, lane 2m then lane 2m+1 into sram m
  always_comb begin
    for (int sram = 0; sram < 4; sram++) begin
      drain_loaded[sram] = 1'b0;
      drain_done[sram] = 1'b0;
      drain_time[sram] = '0;
      drain_record[sram] = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (read_pointer[sram][entry]) begin
          drain_loaded[sram] = drain_loaded[sram] | entry_loaded[entry];
          drain_done[sram] = drain_done[sram] | entry_done[entry][sram];
          drain_time[sram] = drain_time[sram] | entry_time[entry];
          drain_record[sram][0] = drain_record[sram][0] | entry_record[entry][2 * sram];
          drain_record[sram][1] = drain_record[sram][1] | entry_record[entry][2 * sram + 1];
        end
      end
    end
  end

  for (genvar sram = 0; sram < 4; sram++) begin : gen_drain
    assign sram_write_valid[sram] = !bist_mode && drain_loaded[sram] && !drain_done[sram];
    assign sram_write_addr[sram] = write_pointer[sram];
    assign sram_write_data[sram] = {drain_time[sram], drain_record[sram][record_half[sram]]};
    assign drain_advance[sram] = sram_write_valid[sram] && sram_write_ready[sram];
  end

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      for (int sram = 0; sram < 4; sram++) begin
        drain_finish[entry][sram] = drain_advance[sram] && record_half[sram] && read_pointer[sram][entry];
      end
      entry_release[entry] = entry_busy[entry] && (&(entry_done[entry] | drain_finish[entry]));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || bist_mode) begin
      entry_busy <= '0;
      entry_loaded <= '0;
      entry_done <= '0;
      read_pointer <= {4{3'b001}};
      record_half <= '0;
    end
    else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (entry_release[entry]) begin
          entry_busy[entry] <= 1'b0;
          entry_loaded[entry] <= 1'b0;
          entry_done[entry] <= '0;
        end
        else begin
          if (arrival_valid[3] && arrival_entry[3][entry]) begin
            entry_loaded[entry] <= 1'b1;
          end
          entry_done[entry] <= entry_done[entry] | drain_finish[entry];
        end
        if (capture_issue && allocate_pointer[entry]) begin
          entry_busy[entry] <= 1'b1;
        end
      end
      for (int sram = 0; sram < 4; sram++) begin
        if (drain_advance[sram]) begin
          record_half[sram] <= !record_half[sram];
          if (record_half[sram]) begin
            read_pointer[sram] <= {read_pointer[sram][1:0], read_pointer[sram][2]};
          end
        end
      end
    end
  end

  // write pointers and wrap flags
  always_ff @(posedge clk) begin
    if (!reset_n || clear_pointers) begin
      write_pointer <= '0;
      wrap <= '0;
    end
    else begin
      for (int sram = 0; sram < 4; sram++) begin
        if (drain_advance[sram]) begin
          write_pointer[sram] <= write_pointer[sram] + 8'd1;
          if (write_pointer[sram] == 8'hFF) begin
            wrap[sram] <= 1'b1;
          end
        end
      end
    end
  end

  // snapshot reads: record r of sram m at 0x8000 + 0x800 m + 8 r, high word at + 4
  always_comb begin
    if (bus_write) begin
      access_next = ACCESS_WRITE;
    end
    else if (bist_mode) begin
      access_next = ACCESS_ERROR;
    end
    else if (bus_addr[2]) begin
      access_next = ACCESS_HIGH;
    end
    else begin
      access_next = ACCESS_LOW;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_valid <= '0;
      sram_read_valid <= '0;
    end
    else begin
      access_valid <= {access_valid[3:1], snap_valid};
      for (int sram = 0; sram < 4; sram++) begin
        sram_read_valid[sram] <= snap_valid && (access_next == ACCESS_LOW) && (bus_addr[12:11] == 2'(sram));
      end
    end
  end

  always_ff @(posedge clk) begin
    access_kind <= {access_kind[3:1], access_next};
    access_sram <= {access_sram[3:1], bus_addr[12:11]};
    sram_read_addr <= bus_addr[10:3];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      snap_resp_valid <= 1'b0;
      snap_resp_rdata <= '0;
      snap_resp_error <= 1'b0;
      high_latch <= '0;
    end
    else begin
      snap_resp_valid <= access_valid[4];
      snap_resp_rdata <= '0;
      snap_resp_error <= access_valid[4] && (access_kind[4] == ACCESS_ERROR);
      if (access_valid[4] && (access_kind[4] == ACCESS_LOW)) begin
        snap_resp_rdata <= sram_rdata[access_sram[4]][31:0];
        high_latch <= sram_rdata[access_sram[4]][63:32];
      end
      if (access_valid[4] && (access_kind[4] == ACCESS_HIGH)) begin
        snap_resp_rdata <= high_latch;
      end
    end
  end

endmodule

`timescale 1ns/1ps

module bert_top_tb;

  localparam string CASES = "tests/cases/";

  localparam int SNAP_CTRL = 'h0000;
  localparam int SNAP_INTERVAL = 'h0004;
  localparam int TICK_DIV = 'h0008;
  localparam int SNAP_STATUS = 'h000C;
  localparam int SNAP_WPTR = 'h0010;
  localparam int SNAP_MERGED = 'h0014;
  localparam int SNAP_CMD = 'h0018;
  localparam int LOCK_SUMMARY = 'h001C;
  localparam int ERR_TOTAL_LO = 'h0020;
  localparam int ERR_TOTAL_HI = 'h0024;
  localparam int ERR_CMD = 'h0028;
  localparam int BIST_CMD = 'h1000;
  localparam int BIST_STATUS = 'h1004;
  localparam int BIST_BG = 'h1008;
  localparam int BIST_POINT = 'h100C;
  localparam int SNAP_MEMORY = 'h8000;

  localparam int MU = 'h01;
  localparam int CTLE_CFG = 'h02;
  localparam int TAP1 = 'h04;
  localparam int TAP2 = 'h05;
  localparam int LEVEL = 'h07;
  localparam int CTLE_CODE = 'h08;
  localparam int CHK_CTRL = 'h09;
  localparam int LOL_CFG = 'h0A;
  localparam int CMD = 'h0B;
  localparam int STATUS = 'h0C;
  localparam int UI_LO = 'h10;
  localparam int UI_HI = 'h11;
  localparam int CHECKED_LO = 'h12;
  localparam int ERRORS_LO = 'h14;
  localparam int CLASS0 = 'h18;

  localparam int CORE_RESET_CYCLES = 64;
  localparam int APB_RESET_CYCLES = 6;
  localparam real APB_PERIOD_NS = 10.0;
`ifdef SYNC_SETTLING
  localparam int R7_LIMIT_CYCLES = 5;
`else
  localparam int R7_LIMIT_CYCLES = 4;
`endif
  localparam real SCAN_PERIOD_NS = 10.0;

  real period_ns = 0.941;
  string test_name = "workload";
  int failures = 0;
  longint core_cycle = 0;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic [1535:0] adc_data = '0;
  logic [7:0] adc_valid = '0;
  wire [31:0] ctle_code;
  logic [15:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic mbist_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  wire mbist_done;
  wire mbist_fail;

  bert_top dut (
    .core_clk(core_clk),
    .apb_clk(apb_clk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .apb_rst_n(apb_rst_n),
    .adc_data(adc_data),
    .adc_valid(adc_valid),
    .ctle_code(ctle_code),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .mbist_mode(mbist_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // clocks, with the APB and scan clocks offset from the core clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.3;
    forever #(APB_PERIOD_NS / 2.0) apb_clk = ~apb_clk;
  end

  initial begin
    #1.7;
    forever #(SCAN_PERIOD_NS / 2.0) scan_clk = ~scan_clk;
  end

  initial begin
    #(250000.0 * period_ns);
    $display("ERROR watchdog expired at core cycle %0d", core_cycle);
    $display("BENCH FAIL");
    $finish;
  end

  function automatic void fail(string message);
    failures++;
    if (failures <= 40)
      $display("ERROR %0t: %s", $realtime, message);
  endfunction

  function automatic void check(bit condition, string name);
    if (condition)
      $display("CHECK %s: ok", name);
    else
      fail({"CHECK ", name, " failed"});
  endfunction

  // lane streams: each lane takes one entry of its queue per core cycle

  typedef struct packed {
    logic valid;
    logic [191:0] data;
  } lane_word_t;

  lane_word_t lane_queue [8][$];
  longint lane_words [8];
  bit stream_random = 1'b0;

  // inputs change a quarter period after the edge, clear of the design's sampling
  always begin
    @(posedge core_clk);
    core_cycle <= core_cycle + 1;
    #(period_ns / 4.0);
    for (int lane = 0; lane < 8; lane++) begin
      if (lane_queue[lane].size() > 0) begin
        lane_word_t entry;
        entry = lane_queue[lane].pop_front();
        adc_valid[lane] <= entry.valid;
        adc_data[192 * lane +: 192] <= entry.data;
        if (entry.valid) begin
          lane_words[lane] <= lane_words[lane] + 1;
          if (lane_tracking[lane])
            lane_word_accepted(lane);
        end
      end
      else if (stream_random) begin
        adc_valid[lane] <= 1'($urandom());
        adc_data[192 * lane +: 192] <= {6{$urandom()}};
      end
      else begin
        adc_valid[lane] <= 1'b0;
        adc_data[192 * lane +: 192] <= '0;
      end
    end
  end

  // lanes against the model: ctle_code word by word, err_count summed as words finish

  bit lane_tracking [8];
  int lane_accepted [8];
  longint code_due_cycle [8][$];
  int code_due_value [8][$];
  bit code_known [8];
  int code_now [8];
  longint expected_total = 0;

  always @(negedge core_clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (code_due_cycle[lane].size() > 0 && code_due_cycle[lane][0] <= core_cycle) begin
        if (code_due_cycle[lane][0] < core_cycle)
          fail($sformatf("lane %0d: ctle_code result of cycle %0d not checked", lane, code_due_cycle[lane][0]));
        code_now[lane] = code_due_value[lane].pop_front();
        void'(code_due_cycle[lane].pop_front());
        code_known[lane] = 1'b1;
        if (ctle_code[4 * lane +: 4] !== code_now[lane][3:0])
          fail($sformatf("lane %0d: ctle_code %0d, expected %0d", lane, ctle_code[4 * lane +: 4], code_now[lane]));
      end
      else if (lane_tracking[lane] && code_known[lane] && ctle_code[4 * lane +: 4] !== code_now[lane][3:0])
        fail($sformatf("lane %0d: ctle_code %0d between results, expected %0d", lane, ctle_code[4 * lane +: 4],
                       code_now[lane]));
    end
  end

  function automatic void push_word(int lane, logic valid, logic [191:0] data);
    lane_word_t entry;
    entry.valid = valid;
    entry.data = data;
    lane_queue[lane].push_back(entry);
  endfunction

  function automatic void push_idle(int lane, int count);
    repeat (count) push_word(lane, 1'b0, '0);
  endfunction

  function automatic bit lanes_busy();
    for (int lane = 0; lane < 8; lane++)
      if (lane_queue[lane].size() > 0)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic wait_lanes();
    while (lanes_busy())
      @(posedge core_clk);
    repeat (4) @(posedge core_clk);
  endtask

  task automatic wait_lane(int lane);
    while (lane_queue[lane].size() > 0)
      @(posedge core_clk);
    repeat (4) @(posedge core_clk);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic apb_cycles(int count);
    repeat (count) @(posedge apb_clk);
  endtask

  // own PRBS streams, samples +-24

  logic [31:0] prbs_history [8];
  int class_errors [8][8];

  // flipped UIs are tallied by the pattern class of the sent bits
  function automatic logic [191:0] prbs_word(int lane, int polynomial, bit inverted, logic [31:0] flips = 32'h0);
    logic [191:0] data;
    bit next_bit;
    int pattern;
    data = '0;
    for (int ui = 0; ui < 32; ui++) begin
      case (polynomial)
        0: next_bit = prbs_history[lane][6] ^ prbs_history[lane][5];
        1: next_bit = prbs_history[lane][14] ^ prbs_history[lane][13];
        default: next_bit = prbs_history[lane][30] ^ prbs_history[lane][27];
      endcase
      prbs_history[lane] = {prbs_history[lane][30:0], next_bit};
      data[6 * ui +: 6] = (next_bit ^ inverted ^ flips[ui]) ? 6'sd24 : -6'sd24;
      if (flips[ui]) begin
        pattern = {prbs_history[lane][2] ^ inverted, prbs_history[lane][1] ^ inverted, prbs_history[lane][0] ^ inverted};
        class_errors[lane][pattern]++;
      end
    end
    return data;
  endfunction

  // PRBS31 state count bits before the one given
  function automatic logic [31:0] prbs31_back(logic [31:0] state, int count);
    logic [30:0] history;
    history = state[30:0];
    repeat (count)
      history = {history[0] ^ history[28], history[30:1]};
    return {1'b0, history};
  endfunction

  // eight errors in each word from 3 to 154, rotated so that every UI meets every class. These are the words
  // checked, because the checker locks after word 2 and the last five words stay in the pipeline.
  localparam int SWEEP_WORDS = 160;
  localparam int SWEEP_CHECKED = 152;

  function automatic void push_class_sweep();
    for (int lane = 0; lane < 8; lane++) begin
      prbs_history[lane] = 32'h7E57_C1A5 ^ (32'h0101_0101 * lane);
      foreach (class_errors[lane][pattern])
        class_errors[lane][pattern] = 0;
      for (int word = 0; word < SWEEP_WORDS; word++)
        push_word(lane, 1'b1, prbs_word(lane, 0, 1'b0,
                                        word >= 3 && word < 3 + SWEEP_CHECKED ? 32'h1111_1111 << ((word + lane) % 4) : 32'h0));
    end
  endfunction

  // APB requester, which drops its transfer at an APB reset because it shares that reset

  bit apb_aborted = 1'b0;
  realtime apb_setup_time = 0;
  realtime apb_done_time = 0;
  int apb_wait_limit = 3000;
  int apb_waits = 0;

  bit apb_taken = 1'b0;

  task automatic apb_access(bit write, int address, logic [31:0] wdata, output logic [31:0] rdata,
                            output bit error, output bit completed);
    while (apb_taken)
      @(posedge apb_clk);
    apb_taken = 1'b1;
    apb_transfer(write, address, wdata, rdata, error, completed);
    apb_taken = 1'b0;
  endtask

  task automatic apb_transfer(bit write, int address, logic [31:0] wdata, output logic [31:0] rdata,
                              output bit error, output bit completed);
    int waits;
    completed = 1'b0;
    error = 1'b0;
    rdata = '0;
    apb_aborted = 1'b0;
    @(posedge apb_clk);
    apb_setup_time = $realtime;
    #1.0;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address[15:0];
    apb_pwdata <= wdata;
    @(posedge apb_clk);
    if (apb_aborted)
      return;
    #1.0;
    apb_penable <= 1'b1;
    waits = 0;
    forever begin
      @(negedge apb_clk);
      if (apb_aborted)
        return;
      if ($isunknown({apb_pready, apb_pslverr}))
        fail($sformatf("unknown apb_pready or apb_pslverr at address %h", address));
      if (apb_pready === 1'b1) begin
        apb_waits = waits;
        break;
      end
      waits++;
      if (waits > apb_wait_limit) begin
        fail($sformatf("APB access to %h never completes", address));
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        return;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    @(posedge apb_clk);
    apb_done_time = $realtime;
    #1.0;
    if (apb_aborted)
      return;
    completed = 1'b1;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(int address, logic [31:0] value);
    logic [31:0] unused;
    bit error;
    bit completed;
    apb_access(1'b1, address, value, unused, error, completed);
    if (error)
      fail($sformatf("write of %h to %h completes with apb_pslverr", value, address));
  endtask

  task automatic apb_read(int address, output logic [31:0] value);
    bit error;
    bit completed;
    apb_access(1'b0, address, 32'h0, value, error, completed);
    if (error)
      fail($sformatf("read of %h completes with apb_pslverr", address));
  endtask

  task automatic apb_expect(int address, logic [31:0] value, string name);
    logic [31:0] seen;
    apb_read(address, seen);
    if (seen !== value)
      fail($sformatf("%s: %h reads %h, expected %h", name, address, seen, value));
  endtask

  function automatic int lane_address(int lane, int register);
    return 'h0100 + 'h100 * lane + 4 * register;
  endfunction

  // resets

  task automatic reset_both();
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    fork
      core_cycles(CORE_RESET_CYCLES);
      apb_cycles(APB_RESET_CYCLES);
    join
    #0.3;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    apb_cycles(6);
  endtask

  task automatic random_start(int count);
    stream_random = 1'b1;
    repeat (count) begin
      @(posedge apb_clk);
      #1.0;
      apb_paddr <= 16'($urandom());
      apb_psel <= 1'($urandom());
      apb_penable <= 1'($urandom());
      apb_pwrite <= 1'($urandom());
      apb_pwdata <= $urandom();
      core_rst_n = 1'($urandom());
      apb_rst_n = 1'($urandom());
    end
    stream_random = 1'b0;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // lane case files

  typedef struct {
    byte kind;
    bit valid;
    logic [191:0] data;
    int address;
    logic [31:0] value;
    int count;
  } operation_t;

  typedef struct {
    int address;
    logic [31:0] value;
  } register_line_t;

  typedef struct {
    operation_t operations [$];
    register_line_t registers [$];
    int errors [int];
    int lock [int];
    int code [int];
  } lane_case_t;

  function automatic bit comment_or_empty(string line);
    for (int position = 0; position < line.len(); position++) begin
      if (line[position] == "#")
        return 1'b1;
      if (line[position] != " " && line[position] != "\t" && line[position] != "\n" && line[position] != "\r")
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit load_lane_case(string name, ref lane_case_t lane_case);
    int file;
    string line;
    int fields;
    operation_t operation;
    register_line_t register_line;
    int word;
    int value;

    file = $fopen({CASES, "lane/", name, ".in"}, "r");
    if (file == 0) begin
      fail({"missing case file ", CASES, "lane/", name, ".in"});
      return 1'b0;
    end
    while ($fgets(line, file) != 0) begin
      if (comment_or_empty(line))
        continue;
      operation = '{kind: line[0], valid: 1'b0, data: '0, address: 0, value: '0, count: 0};
      case (line[0])
        "w": fields = $sscanf(line, "w %h %h", operation.address, operation.value) - 1;
        "d": fields = $sscanf(line, "d %d %h", operation.count, operation.data) - 1;
        "i": fields = $sscanf(line, "i %d", operation.count);
        default: fields = 0;
      endcase
      if (fields < 1) begin
        fail({"unparsed line in ", name, ".in: ", line});
        $fclose(file);
        return 1'b0;
      end
      operation.valid = (line[0] == "d" && operation.count != 0);
      lane_case.operations.push_back(operation);
    end
    $fclose(file);

    file = $fopen({CASES, "lane/", name, ".exp"}, "r");
    if (file == 0) begin
      fail({"missing case file ", CASES, "lane/", name, ".exp"});
      return 1'b0;
    end
    while ($fgets(line, file) != 0) begin
      if (comment_or_empty(line))
        continue;
      case (line[0])
        "e": begin
          fields = $sscanf(line, "e %d %d", word, value);
          lane_case.errors[word] = value;
        end
        "k": begin
          fields = $sscanf(line, "k %d %d", word, value);
          lane_case.lock[word] = value;
        end
        "c": begin
          fields = $sscanf(line, "c %d %d", word, value);
          lane_case.code[word] = value;
        end
        "r": begin
          fields = $sscanf(line, "r %h %h", register_line.address, register_line.value);
          lane_case.registers.push_back(register_line);
        end
        default: fields = 0;
      endcase
      if (fields != 2) begin
        fail({"unparsed line in ", name, ".exp: ", line});
        $fclose(file);
        return 1'b0;
      end
    end
    $fclose(file);
    return 1'b1;
  endfunction

  lane_case_t lane_model [8];

  // word n of a lane finishes when word n+5 is at the pins, and shows two cycles later
  function automatic void lane_word_accepted(int lane);
    int word;
    word = lane_accepted[lane];
    lane_accepted[lane] = word + 1;
    if (word < 5)
      return;
    if (lane_model[lane].code.exists(word - 5)) begin
      code_due_cycle[lane].push_back(core_cycle + 2);
      code_due_value[lane].push_back(lane_model[lane].code[word - 5]);
    end
    else
      fail($sformatf("lane %0d: no c line for finished word %0d", lane, word - 5));
    if (lane_model[lane].errors.exists(word - 5))
      expected_total += lane_model[lane].errors[word - 5];
    else
      fail($sformatf("lane %0d: no e line for finished word %0d", lane, word - 5));
  endfunction

  // the lane must be fresh from reset, with no word accepted
  function automatic void track_lane(int lane, ref lane_case_t lane_case);
    lane_model[lane] = lane_case;
    lane_accepted[lane] = 0;
    code_due_cycle[lane].delete();
    code_due_value[lane].delete();
    code_now[lane] = 8;
    code_known[lane] = 1'b1;
    lane_tracking[lane] = 1'b1;
  endfunction

  // err_locked of the last word whose state change is visible
  function automatic int lane_lock(int lane);
    int word;
    word = lane_accepted[lane] - 4;
    if (word < 0)
      return 0;
    if (!lane_model[lane].lock.exists(word)) begin
      fail($sformatf("lane %0d: no k line for word %0d", lane, word));
      return 0;
    end
    return lane_model[lane].lock[word];
  endfunction

  function automatic void untrack_lanes(string name);
    for (int lane = 0; lane < 8; lane++) begin
      if (code_due_cycle[lane].size() != 0)
        fail($sformatf("%s: lane %0d has ctle_code results still due", name, lane));
      lane_tracking[lane] = 1'b0;
    end
  endfunction

  // case writes go over APB while the lane is idle
  task automatic play_lane_case(int lane, string name);
    lane_case_t lane_case;
    if (!load_lane_case(name, lane_case))
      return;
    track_lane(lane, lane_case);
    foreach (lane_case.operations[index]) begin
      operation_t operation;
      operation = lane_case.operations[index];
      case (operation.kind)
        "w": begin
          wait_lane(lane);
          code_known[lane] = 1'b0;
          apb_write(lane_address(lane, operation.address), operation.value);
        end
        "d": push_word(lane, operation.valid, operation.data);
        "i": push_idle(lane, operation.count);
        default: ;
      endcase
    end
    wait_lane(lane);
    core_cycles(10);
    apb_write(lane_address(lane, CMD), 32'h1);
    foreach (lane_case.registers[index])
      apb_expect(lane_address(lane, lane_case.registers[index].address), lane_case.registers[index].value,
                 $sformatf("lane %0d %s", lane, name));
  endtask

  // eight cases at once from a core reset; LOCK_SUMMARY and ERR_TOTAL against the model at the end
  string round_names [8];

  task automatic play_round(string title);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] summary;
    int failures_before;
    failures_before = failures;
    reset_both();
    apb_write(ERR_CMD, 1);
    expected_total = 0;
    fork
      play_lane_case(0, round_names[0]);
      play_lane_case(1, round_names[1]);
      play_lane_case(2, round_names[2]);
      play_lane_case(3, round_names[3]);
      play_lane_case(4, round_names[4]);
      play_lane_case(5, round_names[5]);
      play_lane_case(6, round_names[6]);
      play_lane_case(7, round_names[7]);
    join
    core_cycles(8);
    summary = 0;
    for (int lane = 0; lane < 8; lane++)
      summary[lane] = lane_lock(lane) != 0;
    apb_expect(LOCK_SUMMARY, summary, {title, " LOCK_SUMMARY"});
    apb_read(ERR_TOTAL_LO, low);
    apb_read(ERR_TOTAL_HI, high);
    if ({high[15:0], low} !== 48'(expected_total))
      fail($sformatf("%s: ERR_TOTAL %0d, finished words hold %0d errors", title, {high[15:0], low}, expected_total));
    untrack_lanes(title);
    check(failures == failures_before, $sformatf("%s: %s %s %s %s %s %s %s %s against the model", title,
          round_names[0], round_names[1], round_names[2], round_names[3], round_names[4], round_names[5],
          round_names[6], round_names[7]));
  endtask

  // snapshot memory

  task automatic read_record(int sram, int record, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    apb_read(SNAP_MEMORY + 'h800 * sram + 8 * record, low);
    apb_read(SNAP_MEMORY + 'h800 * sram + 8 * record + 4, high);
    value = {high, low};
  endtask

  function automatic logic [31:0] record_low(int lane);
    int tap1;
    int tap2;
    int level;
    int code;
    tap1 = lane + 1;
    tap2 = 128 - (lane + 1);
    level = 10 + lane;
    code = lane + 2;
    return {code[3:0], level[6:0], 7'd0, tap2[6:0], tap1[6:0]};
  endfunction

  task automatic program_lane_values();
    for (int lane = 0; lane < 8; lane++) begin
      apb_write(lane_address(lane, TAP1), lane + 1);
      apb_write(lane_address(lane, TAP2), 128 - (lane + 1));
      apb_write(lane_address(lane, LEVEL), 10 + lane);
      apb_write(lane_address(lane, CTLE_CODE), lane + 2);
    end
  endtask

  // lane contents, timestamps and capture spacing of count captures from record first in every SRAM
  task automatic check_captures(int first, int count, int spacing [$], bit clean, string name, output int stamps [$]);
    logic [63:0] even;
    logic [63:0] odd;
    int failures_before;
    failures_before = failures;
    stamps.delete();
    for (int sram = 0; sram < 4; sram++)
      for (int capture = 0; capture < count; capture++) begin
        read_record(sram, first + 2 * capture, even);
        read_record(sram, first + 2 * capture + 1, odd);
        if (even[31:0] !== record_low(2 * sram) || odd[31:0] !== record_low(2 * sram + 1))
          fail($sformatf("%s: SRAM %0d capture %0d holds %h and %h", name, sram, capture, even, odd));
        if (clean && (even[43:32] !== 12'd0 || odd[43:32] !== 12'd0))
          fail($sformatf("%s: SRAM %0d capture %0d shows errors", name, sram, capture));
        if (even[63:44] !== odd[63:44])
          fail($sformatf("%s: SRAM %0d capture %0d records differ in timestamp", name, sram, capture));
        if (sram == 0)
          stamps.push_back(int'(even[63:44]));
        else if (stamps[capture] != int'(even[63:44]))
          fail($sformatf("%s: SRAM %0d capture %0d timestamp differs from SRAM 0", name, sram, capture));
      end
    for (int capture = 1; capture < count && capture <= spacing.size(); capture++)
      if (stamps[capture] - stamps[capture - 1] != spacing[capture - 1])
        fail($sformatf("%s: captures %0d and %0d are %0d ticks apart, expected %0d", name, capture - 1, capture,
                       stamps[capture] - stamps[capture - 1], spacing[capture - 1]));
  endtask

  // runs

  task automatic run_workload();
    lane_case_t virus;
    logic [191:0] words [$];
    longint count_before [8];
    longint count_after [8];
    longint total;
    logic [31:0] low;
    logic [31:0] high;
    realtime window_start;
    realtime window_end;

    if (!load_lane_case("virus", virus))
      return;
    foreach (virus.operations[index])
      if (virus.operations[index].valid)
        words.push_back(virus.operations[index].data);
    if (words.size() < 96 + 256) begin
      fail($sformatf("virus case holds %0d words", words.size()));
      return;
    end

    foreach (virus.operations[index])
      if (virus.operations[index].kind == "w")
        for (int lane = 0; lane < 8; lane++)
          apb_write(lane_address(lane, virus.operations[index].address), virus.operations[index].value);
    apb_write(SNAP_INTERVAL, 2);
    apb_write(TICK_DIV, 0);
    apb_write(SNAP_CTRL, 3);

    // warm-up, each lane three cycles behind the one before, every lane against the model
    expected_total = 0;
    for (int lane = 0; lane < 8; lane++) begin
      track_lane(lane, virus);
      push_idle(lane, 3 * lane);
      for (int index = 0; index < 96; index++)
        push_word(lane, 1'b1, words[index]);
    end
    wait_lanes();
    for (int lane = 0; lane < 8; lane++) begin
      apb_write(lane_address(lane, CMD), 32'h1);
      apb_read(lane_address(lane, UI_LO), low);
      apb_read(lane_address(lane, UI_HI), high);
      count_before[lane] = {high, low};
    end

    // measuring window of 256 cycles, every lane valid in every cycle
    for (int lane = 0; lane < 8; lane++)
      for (int index = 96; index < 96 + 256; index++)
        push_word(lane, 1'b1, words[index]);
    @(posedge core_clk);
    window_start = $realtime;
    wait_lanes();
    window_end = $realtime;
    total = 0;
    for (int lane = 0; lane < 8; lane++) begin
      apb_write(lane_address(lane, CMD), 32'h1);
      apb_read(lane_address(lane, UI_LO), low);
      apb_read(lane_address(lane, UI_HI), high);
      count_after[lane] = {high, low};
      total += count_after[lane] - count_before[lane];
      if (count_after[lane] - count_before[lane] != 256 * 32)
        fail($sformatf("lane %0d accepted %0d UI in 256 cycles", lane, count_after[lane] - count_before[lane]));
    end
    if (total % 256 == 0)
      $display("FIGURE ui_per_cycle %0d", total / 256);
    else
      $display("FIGURE ui_per_cycle %0.3f", real'(total) / 256.0);
    $display("FIGURE window_start_ns %0.1f", window_start);
    $display("FIGURE window_end_ns %0.1f", window_end);
    check(total == 256 * 256, "R5 accepted UI counters give 256 UI per cycle");

    apb_read(LOCK_SUMMARY, low);
    check(low[7:0] == 8'hFF, "every lane stays locked in the virus");
    high = 0;
    for (int lane = 0; lane < 8; lane++)
      high[lane] = lane_lock(lane) != 0;
    if (low !== high)
      fail($sformatf("LOCK_SUMMARY %h, model %h", low, high));
    apb_read(ERR_TOTAL_LO, low);
    apb_read(ERR_TOTAL_HI, high);
    check(expected_total != 0 && {high[15:0], low} === 48'(expected_total),
          $sformatf("virus errors reach ERR_TOTAL (%0d, model %0d)", {high[15:0], low}, expected_total));
    untrack_lanes("virus");
    check(failures == 0, "ctle_code of every lane follows the model in the virus");
    apb_read(SNAP_STATUS, low);
    check(low[3:0] == 4'hF, "snapshots at interval 2 wrap every SRAM");
    apb_write(SNAP_CTRL, 0);
  endtask

  task automatic run_lanes();
    logic [31:0] seen;
    int failures_before;
    logic [31:0] low;
    logic [31:0] high;
    int unlisted [7] = '{'h002C, 'h00FC, 'h0900, 'h1010, 'h10FC, 'h2000, 'h7FFC};

    // global and BIST registers at reset, unlisted addresses
    failures_before = failures;
    apb_expect(SNAP_CTRL, 0, "SNAP_CTRL");
    apb_expect(SNAP_INTERVAL, 1024, "SNAP_INTERVAL");
    apb_expect(TICK_DIV, 0, "TICK_DIV");
    apb_expect(SNAP_STATUS, 0, "SNAP_STATUS");
    apb_expect(SNAP_WPTR, 0, "SNAP_WPTR");
    apb_expect(SNAP_MERGED, 0, "SNAP_MERGED");
    apb_expect(SNAP_CMD, 0, "SNAP_CMD");
    apb_expect(LOCK_SUMMARY, 0, "LOCK_SUMMARY");
    apb_expect(ERR_TOTAL_LO, 0, "ERR_TOTAL_LO");
    apb_expect(ERR_TOTAL_HI, 0, "ERR_TOTAL_HI");
    apb_expect(ERR_CMD, 0, "ERR_CMD");
    apb_expect(BIST_STATUS, 0, "BIST_STATUS");
    apb_expect(BIST_BG, 0, "BIST_BG");
    apb_expect(BIST_POINT, 0, "BIST_POINT");
    foreach (unlisted[index])
      apb_expect(unlisted[index], 0, "unlisted address");
    check(failures == failures_before, "global and BIST registers reset, unlisted addresses read 0");

    failures_before = failures;
    apb_write(SNAP_CTRL, 32'hFFFF_FFFC);
    apb_write(SNAP_INTERVAL, 32'hFFFF_FFFF);
    apb_write(TICK_DIV, 32'hFFFF_FFFF);
    apb_write(BIST_BG, 32'hDEAD_BEEF);
    apb_write(SNAP_WPTR, 32'hFFFF_FFFF);
    apb_write('h2000, 32'hFFFF_FFFF);
    apb_expect(SNAP_CTRL, 0, "SNAP_CTRL");
    apb_expect(SNAP_INTERVAL, 32'h000F_FFFF, "SNAP_INTERVAL");
    apb_expect(TICK_DIV, 32'h0000_FFFF, "TICK_DIV");
    apb_expect(BIST_BG, 32'hDEAD_BEEF, "BIST_BG");
    apb_expect(SNAP_WPTR, 0, "SNAP_WPTR");
    apb_expect('h2000, 0, "unlisted address");
    apb_write(SNAP_INTERVAL, 1024);
    apb_write(TICK_DIV, 0);
    apb_write(BIST_BG, 0);
    check(failures == failures_before, "global registers keep their fields, ro and unlisted ignore writes");

    // every address of every lane, at reset and then with a pattern of its own
    failures_before = failures;
    for (int lane = 0; lane < 8; lane++)
      for (int address = 0; address < 64; address++)
        apb_expect(lane_address(lane, address), lane_reset_value(address),
                   $sformatf("lane %0d register %02h at reset", lane, address));
    check(failures == failures_before, "every lane register of all eight lanes reads its reset value");

    failures_before = failures;
    for (int lane = 0; lane < 8; lane++)
      for (int address = 0; address < 11; address++)
        apb_write(lane_address(lane, address), lane_pattern(lane, address));
    for (int lane = 0; lane < 8; lane++) begin
      for (int address = 0; address < 32; address++)
        apb_expect(lane_address(lane, address), lane_pattern(lane, address) & lane_rw_mask(address),
                   $sformatf("lane %0d register %02h", lane, address));
      if (ctle_code[4 * lane +: 4] !== lane_pattern(lane, CTLE_CODE) % 16)
        fail($sformatf("lane %0d: ctle_code %0d after a CTLE_CODE write", lane, ctle_code[4 * lane +: 4]));
    end
    check(failures == failures_before, "every lane register of all eight lanes holds its own value");

    // every lane against the model, each case in two lanes
    round_names = '{"adapt_isi", "prbs7", "lol", "prbs15", "adapt_isi", "inverted", "prbs31", "load_error"};
    play_round("first round");
    round_names = '{"inverted", "adapt_isi", "ctle", "adapt_isi", "lol", "prbs15", "prbs7", "dead"};
    play_round("second round");

    // slicer margins, automatic fit and a long loss-of-lock window in every lane
    round_names = '{"margin15", "margin31", "margin15", "margin31", "margin15", "margin31", "margin15", "margin31"};
    play_round("margin round");
    round_names = '{"margin31", "margin15", "margin31", "margin15", "margin31", "margin15", "margin31", "margin15"};
    play_round("second margin round");
    round_names = '{"margin_gaps", "margin_gaps", "margin_gaps", "margin_gaps", "margin_gaps", "margin_gaps", "margin_gaps", "margin_gaps"};
    play_round("margin round with gaps");
    round_names = '{"mismatch15", "mismatch15", "mismatch15", "mismatch15", "mismatch15", "mismatch15", "mismatch15", "mismatch15"};
    play_round("PRBS15 round on other sequences");
    round_names = '{"seeded15", "seeded15", "seeded15", "seeded15", "seeded15", "seeded15", "seeded15", "seeded15"};
    play_round("PRBS15 round seeded by other sequences");
    apb_write(ERR_CMD, 1);
    apb_read(ERR_TOTAL_LO, low);
    check(low == 0, "ERR_CMD clears the total");

    relock_events();
    class_sweep();
    single_one_reference();
    reset_empties_pipeline();
  endtask

  task automatic class_sweep();
    int failures_before;
    logic [31:0] low;
    logic [31:0] high;
    failures_before = failures;
    reset_both();
    push_class_sweep();
    wait_lanes();
    core_cycles(10);
    for (int lane = 0; lane < 8; lane++) begin
      apb_write(lane_address(lane, CMD), 32'h1);
      apb_expect(lane_address(lane, UI_LO), SWEEP_WORDS * 32, $sformatf("lane %0d class sweep UI_LO", lane));
      apb_expect(lane_address(lane, CHECKED_LO), SWEEP_CHECKED * 32, $sformatf("lane %0d class sweep CHECKED_LO", lane));
      apb_expect(lane_address(lane, ERRORS_LO), SWEEP_CHECKED * 8, $sformatf("lane %0d class sweep ERRORS_LO", lane));
      for (int pattern = 0; pattern < 8; pattern++)
        apb_expect(lane_address(lane, CLASS0 + pattern), class_errors[lane][pattern],
                   $sformatf("lane %0d class sweep CLASS%0d", lane, pattern));
    end
    apb_read(ERR_TOTAL_LO, low);
    apb_read(ERR_TOTAL_HI, high);
    if ({high[15:0], low} !== 48'(8 * SWEEP_CHECKED * 8))
      fail($sformatf("class sweep: ERR_TOTAL %0d", {high[15:0], low}));
    check(failures == failures_before, "errors in every UI and pattern class of all eight lanes counted in their class");
  endtask

  // a reference with a single 1 (UI 20+n of word 12 in lane n) must not count as a stuck generator
  task automatic single_one_reference();
    int failures_before;
    logic [191:0] data;
    failures_before = failures;
    reset_both();
    for (int lane = 0; lane < 8; lane++) begin
      prbs_history[lane] = prbs31_back(32'h1 << (10 - lane), 31 + 12 * 32);
      for (int word = 0; word < 20; word++) begin
        data = prbs_word(lane, 2, 1'b0);
        if (word == 12)
          for (int ui = 0; ui < 32; ui++)
            if (data[6 * ui + 5] != (ui != 20 + lane))
              fail($sformatf("lane %0d: UI %0d of the single-one word is wrong", lane, ui));
        push_word(lane, 1'b1, data);
      end
    end
    wait_lanes();
    core_cycles(10);
    apb_expect(LOCK_SUMMARY, 32'hFF, "single-one reference LOCK_SUMMARY");
    for (int lane = 0; lane < 8; lane++) begin
      apb_write(lane_address(lane, CMD), 32'h1);
      apb_expect(lane_address(lane, CHECKED_LO), (20 - 8) * 32, $sformatf("lane %0d single-one CHECKED_LO", lane));
      apb_expect(lane_address(lane, ERRORS_LO), 0, $sformatf("lane %0d single-one ERRORS_LO", lane));
    end
    check(failures == failures_before, "a reference with a single 1 keeps every lane locked");
  endtask

  function automatic logic [2:0] fitting(logic [31:0] bits, logic [31:0] previous);
    int long_tap [3] = '{7, 15, 31};
    int short_tap [3] = '{6, 14, 28};
    logic [63:0] joined;
    logic [31:0] residue;
    logic [2:0] fits;
    joined = {bits, previous};
    for (int polynomial = 0; polynomial < 3; polynomial++) begin
      for (int ui = 0; ui < 32; ui++)
        residue[ui] = joined[32 + ui] ^ joined[32 + ui - long_tap[polynomial]] ^ joined[32 + ui - short_tap[polynomial]];
      fits[polynomial] = residue == 32'h0 || residue == 32'hFFFF_FFFF;
    end
    return fits;
  endfunction

  function automatic logic [191:0] samples_of(logic [31:0] bits);
    logic [191:0] data;
    for (int ui = 0; ui < 32; ui++)
      data[6 * ui +: 6] = bits[ui] ? 6'sd24 : -6'sd24;
    return data;
  endfunction

  // one column's bits of two words, the first fitting no sequence and the second PRBS31 after it
  task automatic stale_pair(int column, output logic [31:0] first, output logic [31:0] second);
    logic [2:0] fits;
    for (int a = 1; a < 256; a++)
      for (int b = 1; b < 256; b++) begin
        first = 32'(a) << (8 * column);
        second = 32'(b) << (8 * column);
        fits = fitting(second, first);
        if (fitting(first, 32'h0) == 3'b000 && fits[2])
          return;
      end
    fail($sformatf("no stale pair for column %0d", column));
  endtask

  // resolution stages that kept this pair through a reset would take the checker to verify on the second
  // word after it, so STATUS must still read 0 then.
  task automatic reset_empties_pipeline();
    logic [31:0] first;
    logic [31:0] second;
    int failures_before;
    failures_before = failures;
    for (int column = 0; column < 4; column++) begin
      stale_pair(column, first, second);
      reset_both();
      for (int lane = 0; lane < 8; lane++) begin
        push_word(lane, 1'b1, samples_of(first));
        push_word(lane, 1'b1, samples_of(second));
        push_word(lane, 1'b1, samples_of(32'h0));
      end
      wait_lanes();
      reset_both();
      for (int lane = 0; lane < 8; lane++)
        repeat (2) push_word(lane, 1'b1, samples_of(32'h0));
      wait_lanes();
      for (int lane = 0; lane < 8; lane++)
        apb_expect(lane_address(lane, STATUS), 0, $sformatf("lane %0d column %0d STATUS two words after reset", lane,
                   column));
    end
    check(failures == failures_before, "no word from before a reset reaches the checker");
  endtask

  function automatic logic [31:0] lane_reset_value(int address);
    case (address)
      CTLE_CODE: return 32'd8;
      CHK_CTRL: return 32'd3;
      LOL_CFG: return 32'h0010_0000;
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] lane_rw_mask(int address);
    case (address)
      'h00: return 32'h0000_001F;
      MU: return 32'h0000_0F0F;
      CTLE_CFG: return 32'hFFFF_FFFF;
      TAP1, TAP2, 'h06, LEVEL: return 32'h0000_007F;
      CTLE_CODE: return 32'h0000_000F;
      CHK_CTRL: return 32'h0000_0003;
      LOL_CFG: return 32'hFFFF_00FF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] lane_pattern(int lane, int address);
    return 32'h6D2B_79F5 ^ (32'h0104_2011 * (8 * lane + address + 1));
  endfunction

  // relock in every lane, the lanes 40 cycles apart so that no events merge; a capture follows
  // only a lock on a sequence or inversion other than the last one
  task automatic relock_events();
    int sequences [6] = '{0, 0, 0, 1, 1, 2};
    bit inversions [6] = '{1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0};
    int changes [6] = '{1, 0, 1, 1, 0, 1};
    int captures;
    int failures_before;
    failures_before = failures;
    reset_both();
    apb_write(SNAP_CTRL, 1);
    captures = 0;
    for (int phase = 0; phase < 6; phase++) begin
      // a gap after every word, and a phase of its own, keep the lock cycles apart from the load
      for (int lane = 0; lane < 8; lane++) begin
        push_idle(lane, 40 * lane + phase % 2);
        repeat (12) begin
          push_word(lane, 1'b1, prbs_word(lane, sequences[phase], inversions[phase]));
          push_idle(lane, 1);
        end
        // the checker takes the last three words after the resync, so they are refused
        repeat (3)
          push_word(lane, 1'b1, {32{-6'sd24}});
      end
      wait_lanes();
      core_cycles(20);
      captures += 8 * changes[phase];
      apb_expect(LOCK_SUMMARY, 32'hFF, $sformatf("relock phase %0d", phase));
      apb_expect(SNAP_WPTR, {4{8'(2 * captures)}}, $sformatf("relock phase %0d captures", phase));
      if (phase < 5)
        for (int lane = 0; lane < 8; lane++)
          apb_write(lane_address(lane, CMD), 32'h4);
    end
    core_cycles(20);
    apb_expect(SNAP_MERGED, 0, "relock events");
    apb_expect(SNAP_WPTR, 32'h4040_4040, "relock captures");
    apb_write(SNAP_CTRL, 0);
    check(failures == failures_before, "snap_event in every lane on a new sequence or inversion only");
  endtask

  // lanes in each group start together; returns after the streams
  task automatic lane_events(int offsets [8], int polynomial, bit inverted, int words);
    for (int lane = 0; lane < 8; lane++)
      if (offsets[lane] >= 0) begin
        prbs_history[lane] = 32'h1357_9BDF;
        push_idle(lane, offsets[lane]);
        for (int index = 0; index < words; index++)
          push_word(lane, 1'b1, prbs_word(lane, polynomial, inverted));
      end
  endtask

  task automatic run_snapshot();
    int offsets [8];
    int stamps [$];
    int spacing [$];
    logic [31:0] seen;
    logic [31:0] merged;
    logic [63:0] record;
    logic [31:0] known_low;
    int failures_before;
    int polynomial;
    bit inverted;
    int iteration;
    logic [31:0] wptr;

    program_lane_values();
    for (int lane = 0; lane < 8; lane++)
      apb_write(lane_address(lane, LOL_CFG), 32'h0004_0000);
    apb_write(TICK_DIV, 0);
    apb_write(SNAP_CTRL, 1);

    // lanes 0 and 2, lanes 1, 3 and 4 one cycle later, 5 and 7 two cycles after them, 6 three after those
    offsets = '{0, 1, 0, 1, 1, 3, 6, 3};
    spacing = '{1, 2, 3};
    failures_before = failures;
    lane_events(offsets, 0, 1'b0, 16);
    wait_lanes();
    core_cycles(20);
    apb_expect(SNAP_WPTR, 32'h0808_0808, "four captures");
    apb_expect(SNAP_MERGED, 0, "no merged event");
    apb_expect(SNAP_STATUS, 0, "staging empty");
    check_captures(0, 4, spacing, 1'b1, "pattern events", stamps);
    check(failures == failures_before, "R9 events 1, 2 and 3 cycles apart each give a capture with every lane");

    // the same with an APB read of snapshot memory at a sweep of offsets into the events; each new
    // sequence first costs lock on the old one, at the same word in every lane
    polynomial = 0;
    inverted = 1'b0;
    for (iteration = 1; iteration <= 5; iteration++) begin
      logic [31:0] collided;
      failures_before = failures;
      inverted = !inverted;
      if (!inverted)
        polynomial++;
      apb_read(SNAP_MEMORY + 8 * (8 * iteration - 1), known_low);
      fork
        begin
          apb_cycles(1);
          core_cycles(2 * iteration);
          lane_events(offsets, polynomial, inverted, 16);
        end
        apb_read(SNAP_MEMORY + 8 * (8 * iteration - 1), collided);
      join
      wait_lanes();
      core_cycles(20);
      if (collided !== known_low)
        fail($sformatf("snapshot read during captures gives %h, expected %h", collided, known_low));
      apb_expect(SNAP_WPTR, {4{8'(8 * iteration + 8)}}, $sformatf("captures of iteration %0d", iteration));
      check_captures(8 * iteration, 4, spacing, 1'b0, $sformatf("events with a read %0d", iteration), stamps);
      check(failures == failures_before,
            $sformatf("R9 events with a colliding APB read, offset %0d: each capture complete", 2 * iteration));
    end

    // eight lanes one cycle apart fill the staging entries: merged events
    failures_before = failures;
    apb_write(SNAP_CMD, 1);
    apb_expect(SNAP_WPTR, 0, "SNAP_CMD clears the write pointers");
    for (int lane = 0; lane < 8; lane++)
      offsets[lane] = lane;
    lane_events(offsets, 0, 1'b0, 16);
    wait_lanes();
    core_cycles(20);
    apb_read(SNAP_MERGED, merged);
    apb_read(SNAP_WPTR, wptr);
    apb_expect(SNAP_STATUS, 0, "staging empty after the burst");
    if (wptr !== {4{wptr[7:0]}} || wptr[7:0] != 2 * (8 - merged))
      fail($sformatf("SNAP_WPTR %h after 8 events with %0d merged", wptr, merged));
    spacing = {};
    check_captures(0, wptr[7:0] / 2, spacing, 1'b0, "burst", stamps);
    if (stamps.size() > 0 && stamps[stamps.size() - 1] - stamps[0] < 7)
      fail("no capture after the last event of the burst");
    check(failures == failures_before && merged >= 1,
          $sformatf("merged events counted (%0d of 8), every other event captured", merged));

    // interval timer, timestamps in ticks of TICK_DIV + 1 cycles
    for (int divider = 0; divider < 4; divider += 3) begin
      failures_before = failures;
      apb_write(SNAP_CMD, 1);
      apb_write(TICK_DIV, divider);
      apb_write(SNAP_INTERVAL, 24);
      apb_write(SNAP_CTRL, 2);
      core_cycles(200);
      apb_write(SNAP_CTRL, 0);
      core_cycles(20);
      apb_read(SNAP_WPTR, wptr);
      if (wptr !== {4{wptr[7:0]}} || wptr[7:0] < 8 || wptr[0])
        fail($sformatf("SNAP_WPTR %h after interval captures", wptr));
      spacing = '{24 / (divider + 1), 24 / (divider + 1), 24 / (divider + 1)};
      check_captures(0, 4, spacing, 1'b0, "interval", stamps);
      check(failures == failures_before, $sformatf("interval captures every 24 cycles, TICK_DIV %0d", divider));
    end

    // the high word comes from the last low word read
    failures_before = failures;
    read_record(1, 2, record);
    apb_read(SNAP_MEMORY + 'h800 + 8 * 0, seen);
    apb_read(SNAP_MEMORY + 'h800 + 8 * 2 + 4, seen);
    apb_read(SNAP_MEMORY + 'h800 + 8 * 2 + 4, known_low);
    if (seen !== known_low)
      fail("high word changes between two reads");
    read_record(1, 0, record);
    if (record[63:32] !== seen)
      fail("high word read after another low word does not follow that low word");
    check(failures == failures_before, "snapshot high word latched by the low word read");
    apb_write(SNAP_CTRL, 0);
  endtask

  // memory BIST cases

  task automatic wait_bist();
    int cycles;
    core_cycles(8);
    cycles = 0;
    while (mbist_done !== 1'b1 && cycles < 40000) begin
      @(posedge core_clk);
      cycles++;
    end
    if (mbist_done !== 1'b1)
      fail("BIST run never ends");
  endtask

  task automatic play_bist_case(string name, ref int points [$]);
    int file;
    string line;
    string word;
    int fields;
    int run_number;
    int sram;
    int address;
    int bit_index;
    int value;
    logic [31:0] background;

    sram_fault_pkg::clear_faults();
    file = $fopen({CASES, "bist/", name, ".in"}, "r");
    if (file == 0) begin
      fail({"missing case file ", CASES, "bist/", name, ".in"});
      return;
    end
    // faults and background first, runs in order
    run_number = 0;
    while ($fgets(line, file) != 0) begin
      if (comment_or_empty(line))
        continue;
      case (line[0])
        "g": begin
          fields = $sscanf(line, "g %h", background);
          apb_write(BIST_BG, background);
        end
        "f": begin
          fields = $sscanf(line, "f %d %d %d %d", sram, address, bit_index, value) - 3;
          sram_fault_pkg::add_fault(sram, address, bit_index, value[0]);
        end
        "r": begin
          fields = $sscanf(line, "run %s", word);
          run_number++;
          if (word == "new")
            points.delete();
          apb_write(BIST_CMD, word == "new" ? 32'h1 : 32'h2);
          wait_bist();
          check_bist_run(name, run_number, points);
        end
        default: fields = 0;
      endcase
      if (fields != 1) begin
        fail({"unparsed line in ", name, ".in: ", line});
        break;
      end
    end
    $fclose(file);
  endtask

  // compares the results listed after "run K" in the case's .exp
  task automatic check_bist_run(string name, int run_number, ref int points [$]);
    int file;
    string line;
    int fields;
    int block;
    int entry;
    logic [31:0] data [3];
    logic [31:0] status;
    int failures_before;

    failures_before = failures;
    status = '0;
    file = $fopen({CASES, "bist/", name, ".exp"}, "r");
    if (file == 0) begin
      fail({"missing case file ", CASES, "bist/", name, ".exp"});
      return;
    end
    block = 0;
    while ($fgets(line, file) != 0) begin
      if (comment_or_empty(line))
        continue;
      fields = 1;
      if (line.substr(0, 2) == "run")
        fields = $sscanf(line, "run %d", block);
      else if (block == run_number) begin
        case (line.substr(0, 1))
          "st": begin
            fields = $sscanf(line, "st %h", data[0]);
            apb_read(BIST_STATUS, status);
            if (status !== data[0])
              fail($sformatf("%s run %0d: BIST_STATUS %h, expected %h", name, run_number, status, data[0]));
            if (mbist_done !== status[1] || mbist_fail !== (status[1] & status[2]))
              fail($sformatf("%s run %0d: mbist_done %b, mbist_fail %b", name, run_number, mbist_done, mbist_fail));
          end
          "pt": begin
            fields = $sscanf(line, "pt %h", data[0]);
            apb_expect(BIST_POINT, data[0], $sformatf("%s run %0d BIST_POINT", name, run_number));
          end
          "l ": begin
            fields = $sscanf(line, "l %d %h %h %h", entry, data[0], data[1], data[2]) - 3;
            apb_expect('h1020 + 'h10 * entry, data[0], $sformatf("%s run %0d LOG_INFO[%0d]", name, run_number, entry));
            apb_expect('h1024 + 'h10 * entry, data[1], $sformatf("%s run %0d LOG_DIFF_LO[%0d]", name, run_number, entry));
            apb_expect('h1028 + 'h10 * entry, data[2], $sformatf("%s run %0d LOG_DIFF_HI[%0d]", name, run_number, entry));
            if (entry < status[7:4])
              points.push_back({data[0][27:16], data[0][9:8]});
          end
          default: fields = 0;
        endcase
      end
      if (fields != 1) begin
        fail({"unparsed line in ", name, ".exp: ", line});
        break;
      end
    end
    $fclose(file);
    $display("BIST %s run %0d: %0d failures so far", name, run_number, failures);
  endtask

  task automatic enter_mode(bit bist, bit test);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    core_cycles(8);
    mbist_mode = bist;
    test_mode = test;
    fork
      core_cycles(CORE_RESET_CYCLES);
      apb_cycles(APB_RESET_CYCLES);
    join
    #0.3;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    apb_cycles(6);
  endtask

  task automatic run_bist();
    int points [$];
    int unused [$];
    logic [31:0] seen;
    bit error;
    bit completed;

    enter_mode(1'b1, 1'b0);
    apb_access(1'b0, SNAP_MEMORY + 8, 32'h0, seen, error, completed);
    check(error && seen == 0, "snapshot memory read in bist mode completes with apb_pslverr");

    play_bist_case("clean", unused);
    play_bist_case("two_faults", unused);
    play_bist_case("background", unused);
    points = {};
    play_bist_case("r1_sequence", points);
    for (int index = 1; index < points.size(); index++)
      if (points[index] <= points[index - 1])
        fail($sformatf("log point %h after %h: logged twice or out of order", points[index], points[index - 1]));
    check(points.size() > 8, $sformatf("R1 repeat runs log %0d failures, each once and in order", points.size()));

    // a command while busy is ignored
    sram_fault_pkg::clear_faults();
    apb_write(BIST_CMD, 1);
    core_cycles(20);
    apb_read(BIST_STATUS, seen);
    apb_write(BIST_CMD, 2);
    core_cycles(20);
    apb_expect(BIST_STATUS, seen, "BIST command while busy");
    wait_bist();
    sram_fault_pkg::clear_faults();
  endtask

  // reset checks

  logic [31:0] sweep_value = 32'h0;

  task automatic apb_try(bit write, int address, logic [31:0] wdata, output logic [31:0] rdata, output bit error);
    bit completed;
    apb_access(write, address, wdata, rdata, error, completed);
    if (!completed)
      fail($sformatf("access to %h not completed", address));
  endtask

  // in the window after a core reset, apb_pslverr means no effect and a normal end means the write took effect
  task automatic window_write(int register_value, string name, output bit error);
    logic [31:0] seen;
    apb_try(1'b1, lane_address(3, CTLE_CFG), register_value, seen, error);
    apb_cycles(5);
    apb_read(lane_address(3, CTLE_CFG), seen);
    if (error ? seen !== 0 : seen !== register_value)
      fail($sformatf("%s: write ended %s, register reads %h", name, error ? "with apb_pslverr" : "normally", seen));
  endtask

  // resets across one access, at every core cycle from its setup phase to its end

  localparam int ADAPT_CTRL = 'h00;
  localparam int SWEEP_OFFSETS = 88;
  localparam int SWEEP_WORDS_PER_PASS = 600;
  localparam logic [31:0] LOL_CFG_RESET = 32'h0010_0000;

  // Lane 3's ctle_code shows each CTLE_CODE write that takes effect, also one that a core reset then clears.
  // While the code climbs by adaptation, a step of one is an update and not a write.
  int code_arrivals [16];
  realtime code_arrival_time [16];
  logic [3:0] code_seen = 4'd8;
  bit code_climbing = 1'b0;

  always @(negedge core_clk) begin
    if (!$isunknown(ctle_code[15:12]) && ctle_code[15:12] !== code_seen) begin
      if (!code_climbing || ctle_code[15:12] !== code_seen + 4'd1) begin
        code_arrivals[ctle_code[15:12]]++;
        code_arrival_time[ctle_code[15:12]] = $realtime;
      end
      code_seen = ctle_code[15:12];
    end
  end

  int sweep_normal;
  int sweep_errors;
  int sweep_cleared;
  int sweep_first_normal;
  int sweep_first_errors;
  int sweep_count;

  // each reset held for exactly its minimum length from the same start
  task automatic sweep_reset(bit core, bit apb, output realtime release_time);
    if (apb) begin
      apb_rst_n = 1'b0;
      apb_aborted = 1'b1;
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
    end
    if (core)
      core_rst_n = 1'b0;
    fork
      if (core) begin
        #(CORE_RESET_CYCLES * period_ns);
        core_rst_n = 1'b1;
      end
      if (apb) begin
        #(APB_RESET_CYCLES * APB_PERIOD_NS);
        apb_rst_n = 1'b1;
      end
    join
    release_time = $realtime;
  endtask

  // Each offset runs once with an even and once with an odd count of completed accesses since the last reset, so
  // that the reset finds the handshake toggles of the bridge in both states. A filler read sets the count.
  task automatic sweep_pass(bit core, bit apb, int offset, bit read, bit odd, string name);
    logic [31:0] seen;
    logic [31:0] first_seen;
    logic [31:0] expected;
    logic [3:0] code;
    logic [3:0] first_code;
    logic [3:0] earlier_code;
    bit error;
    bit first_error;
    bit completed;
    bit first_completed;
    realtime release_time;
    realtime swept_end;
    realtime bus_free;
    int iteration;
    string where;

    iteration = 2 * offset + odd;
    code = 4'(1 + iteration % 7);
    first_code = 4'(9 + iteration % 6);
    where = $sformatf("%s, %s at offset %0d, %s count", name, read ? "read" : "write", offset, odd ? "odd" : "even");

    if ((sweep_count + read) % 2 != odd) begin
      apb_read(lane_address(6, LOL_CFG), seen);
      sweep_count++;
    end

    // a read whose data stays in the bridge, unlike the swept read's (3) and the next read's (LOL_CFG_RESET)
    if (read) begin
      apb_expect(SNAP_INTERVAL, 1024, where);
      sweep_count++;
    end

    // a replayed write shows as a second arrival when the code has climbed away from it
    if (!read && code_climbing) begin
      for (int index = 0; index < SWEEP_WORDS_PER_PASS; index++)
        push_word(3, 1'b1, {32{6'd31}});
      repeat (100)
        if (code_seen != 4'd15)
          @(posedge core_clk);
      if (code_seen != 4'd15)
        fail($sformatf("%s: ctle_code %0d does not climb to 15", where, code_seen));
    end
    earlier_code = code_seen;
    code_arrivals = '{default: 0};

    fork
      begin
        if (read)
          apb_access(1'b0, lane_address(5, CHK_CTRL), 32'h0, seen, error, completed);
        else
          apb_access(1'b1, lane_address(3, CTLE_CODE), 32'(code), seen, error, completed);
        swept_end = $realtime;
      end
      begin
        @(posedge apb_clk);
        #1.0;
        core_cycles(offset + 1);
        #0.2;
        sweep_reset(core, apb, release_time);
        sweep_count = 0;
        wait (!apb_taken);
        if (read)
          apb_access(1'b0, lane_address(2, LOL_CFG), 32'h0, first_seen, first_error, first_completed);
        else
          apb_access(1'b1, lane_address(3, CTLE_CODE), 32'(first_code), first_seen, first_error, first_completed);
      end
    join

    // the swept access, where its requester was not reset with it
    if (!apb && !completed)
      fail($sformatf("%s: access not completed", where));
    sweep_normal += completed && !error;
    sweep_errors += completed && error;
    if (read && completed && (error ? seen !== 0 : seen !== 3))
      fail($sformatf("%s: read ends %s with %h, its register holds 3", where, error ? "with apb_pslverr" : "normally",
                     seen));

    // the access in the first APB cycle after the release, or after the swept access where the bus still carries it
    bus_free = release_time > swept_end ? release_time : swept_end;
    if (apb_setup_time - bus_free > APB_PERIOD_NS)
      fail($sformatf("%s: next access set up %0.1f ns after the release", where, apb_setup_time - release_time));
    if (!first_completed)
      fail($sformatf("%s: access after the release not completed", where));
    if (first_error && !core)
      fail($sformatf("%s: access after the APB reset ends with apb_pslverr", where));
    sweep_first_normal += !first_error;
    sweep_first_errors += first_error;
    sweep_count += !first_error;
    if (read && (first_error ? first_seen !== 0 : first_seen !== LOL_CFG_RESET))
      fail($sformatf("%s: read after the release ends %s with %h, expected %h", where,
                     first_error ? "with apb_pslverr" : "normally", first_seen, LOL_CFG_RESET));

    // write effects at the pins, after one more access so that a late replay shows
    if (!read) begin
      if (code_climbing)
        expected = 32'd15;
      else if (!first_error)
        expected = 32'(first_code);
      else if (core)
        expected = 32'd8;
      else
        expected = code_arrivals[code] > 0 ? 32'(code) : 32'(earlier_code);
      apb_expect(lane_address(3, CTLE_CODE), expected, where);
      sweep_count++;
      if (code_seen !== expected[3:0])
        fail($sformatf("%s: ctle_code %0d, expected %0d", where, code_seen, expected));
      if (code_arrivals[code] > 1)
        fail($sformatf("%s: write repeated, %0d arrivals at ctle_code", where, code_arrivals[code]));
      if (code_arrivals[code] > 0 && code_arrival_time[code] > release_time)
        fail($sformatf("%s: write took effect %0.1f ns after the release", where,
                       code_arrival_time[code] - release_time));
      if (completed && !error && code_arrivals[code] == 0)
        fail($sformatf("%s: write lost without apb_pslverr", where));
      sweep_cleared += completed && error && code_arrivals[code] > 0;
      if (code_arrivals[first_code] != (first_error ? 0 : 1))
        fail($sformatf("%s: write after the release ends %s and arrives %0d times", where,
                       first_error ? "with apb_pslverr" : "normally", code_arrivals[first_code]));
      lane_queue[3].delete();
    end
  endtask

  // The APB reset alone leaves the tiles running, so there the code climbs by one step a word (CTLE adaptation,
  // threshold 1, constant samples) and a repeated CTLE_CODE write lands on a code that has moved.
  task automatic reset_sweep(bit core, bit apb, string name);
    realtime release_time;
    sweep_normal = 0;
    sweep_errors = 0;
    sweep_cleared = 0;
    sweep_first_normal = 0;
    sweep_first_errors = 0;
    sweep_reset(core, apb, release_time);
    sweep_count = 0;
    apb_cycles(6);
    apb_write(SNAP_INTERVAL, 1024);
    apb_write(lane_address(5, CHK_CTRL), 3);
    apb_write(lane_address(2, LOL_CFG), LOL_CFG_RESET);
    sweep_count += 3;
    if (!core) begin
      apb_write(lane_address(3, CTLE_CFG), 32'h0000_0001);
      apb_write(lane_address(3, ADAPT_CTRL), 32'h10);
      sweep_count += 2;
      code_climbing = 1'b1;
    end

    for (int offset = 0; offset < SWEEP_OFFSETS; offset++)
      for (int pass = 0; pass < 4; pass++)
        sweep_pass(core, apb, offset, pass[1], pass[0], name);

    code_climbing = 1'b0;
    if (!core) begin
      apb_write(lane_address(3, ADAPT_CTRL), 0);
      apb_write(lane_address(3, CTLE_CFG), 0);
    end
    $display("%s sweep: swept accesses %0d normal, %0d with apb_pslverr (%0d writes shown at ctle_code first)",
             name, sweep_normal, sweep_errors, sweep_cleared);
    $display("%s sweep: accesses after the release %0d normal, %0d with apb_pslverr", name, sweep_first_normal,
             sweep_first_errors);
  endtask

  task automatic run_reset_core();
    logic [31:0] seen;
    bit error;
    int errors;
    int failures_before;
    realtime reset_start;

    // mid-traffic: lanes streaming, APB busy, reset at an arbitrary point
    failures_before = failures;
    for (int lane = 0; lane < 8; lane++)
      for (int index = 0; index < 400; index++)
        push_word(lane, 1'b1, {6{$urandom()}});
    apb_write(lane_address(3, CTLE_CFG), 32'h55);
    fork
      begin
        int index;
        index = 0;
        while (core_rst_n || index < 3) begin
          apb_try(index[0], lane_address(index % 8, MU), index, seen, error);
          if (error && !index[0] && seen !== 0)
            fail("read with apb_pslverr returns data");
          index++;
        end
      end
      begin
        core_cycles(137);
        reset_start = $realtime;
        core_rst_n = 1'b0;
      end
    join
    while ($realtime - reset_start < CORE_RESET_CYCLES * period_ns)
      @(posedge core_clk);

    // first APB cycle after the release: either outcome, with its meaning
    @(negedge apb_clk);
    core_rst_n = 1'b1;
    window_write(32'h66, "first cycle after core reset", error);
    $display("access in the first APB cycle after core reset: %s", error ? "apb_pslverr" : "normal");

    // four cycles after the release: normal
    core_rst_n = 1'b0;
    core_cycles(CORE_RESET_CYCLES);
    @(negedge apb_clk);
    core_rst_n = 1'b1;
    apb_cycles(4);
    window_write(32'h77, "four cycles after core reset", error);
    if (error)
      fail("access 4 APB cycles after core reset ends with apb_pslverr");
    for (int lane = 0; lane < 8; lane++)
      lane_queue[lane].delete();
    check(failures == failures_before, "core reset in traffic, accesses after it");

    // during the reset: every core access ends with pslverr
    failures_before = failures;
    core_rst_n = 1'b0;
    apb_cycles(4);
    errors = 0;
    for (int index = 0; index < 4; index++) begin
      apb_try(index[0], index < 2 ? lane_address(1, MU) : BIST_BG, 32'h1, seen, error);
      errors += error;
    end
    core_cycles(CORE_RESET_CYCLES);
    core_rst_n = 1'b1;
    check(errors == 4, "accesses during core reset end with apb_pslverr");
    apb_cycles(8);

    // reset asserted in every core cycle of one write across the bridge
    failures_before = failures;
    for (int offset = 0; offset < 64; offset++) begin
      logic [31:0] value;
      bit completed;
      realtime reset_time;
      value = 32'h100 + offset;
      fork
        apb_access(1'b1, lane_address(3, CTLE_CFG), value, seen, error, completed);
        begin
          @(posedge apb_clk);
          core_cycles(offset);
          #0.2;
          reset_time = $realtime;
          core_rst_n = 1'b0;
        end
      join
      core_cycles(CORE_RESET_CYCLES);
      core_rst_n = 1'b1;
      // a write carried out before the reset may still complete normally; the settling runs allow the one APB
      // cycle more that a late core status synchronizer takes
      if (!error && apb_done_time - reset_time > R7_LIMIT_CYCLES * APB_PERIOD_NS)
        fail($sformatf("offset %0d: write waiting at core reset completes normally", offset));
      apb_cycles(5);
      apb_read(lane_address(3, CTLE_CFG), seen);
      if (seen !== 0)
        fail($sformatf("offset %0d: CTLE_CFG %h after core reset, write replayed", offset, seen));
      apb_write(lane_address(3, CTLE_CFG), ~value);
      apb_expect(lane_address(3, CTLE_CFG), ~value, $sformatf("offset %0d: next access", offset));
      apb_expect(lane_address(3, MU), 0, $sformatf("offset %0d: read after write", offset));
    end
    check(failures == failures_before, "R7 core reset in every cycle of a bridge write");

    failures_before = failures;
    reset_sweep(1'b1, 1'b0, "core reset");
    check(failures == failures_before, "C1 core reset across a write and a read, next access in the first cycle");
  endtask

  task automatic run_reset_apb();
    logic [31:0] seen;
    logic [31:0] previous;
    bit error;
    bit completed;
    int failures_before;

    // ERR_CMD is kept as the only transfer since reset, so it is the request that a core half not held
    // by the APB reset status would carry out again, clearing the total.
    failures_before = failures;
    apb_write(ERR_CMD, 1);
    push_class_sweep();
    wait_lanes();
    core_cycles(20);
    apb_reset_pulse();

    // release takes two apb_clk stages, so a local access set up in the first cycle after it waits once
    apb_access(1'b0, 'h2000, 32'h0, seen, error, completed);
    if (!completed || error || seen !== 0 || apb_waits != 1)
      fail($sformatf("unlisted read right after APB reset: %0d wait states, apb_pslverr %b, data %h", apb_waits, error, seen));
    apb_access(1'b0, 'h2000, 32'h0, seen, error, completed);
    if (!completed || apb_waits != 0)
      fail($sformatf("unlisted read: %0d wait states", apb_waits));
    apb_read(ERR_TOTAL_LO, seen);
    if (seen !== 8 * SWEEP_CHECKED * 8)
      fail($sformatf("ERR_TOTAL_LO %0d after APB reset, expected %0d", seen, 8 * SWEEP_CHECKED * 8));
    check(failures == failures_before, "APB reset keeps ERR_TOTAL and releases after two cycles");

    // mid-traffic
    failures_before = failures;
    for (int lane = 0; lane < 8; lane++)
      for (int index = 0; index < 300; index++)
        push_word(lane, 1'b1, {6{$urandom()}});
    fork
      for (int index = 0; index < 6; index++)
        apb_access(index[0], lane_address(index % 8, MU), 32'h9, seen, error, completed);
      begin
        apb_cycles(9);
        #2.1;
        apb_reset_pulse();
      end
    join
    apb_write(lane_address(4, CTLE_CFG), 32'hABCD);
    apb_expect(lane_address(4, CTLE_CFG), 32'hABCD, "access after APB reset");
    wait_lanes();
    check(failures == failures_before, "APB reset in traffic, access in the first cycle after it");

    // APB reset asserted in every core cycle of one write across the bridge
    failures_before = failures;
    previous = 32'h0;
    apb_write(lane_address(3, CTLE_CFG), previous);
    for (int offset = 0; offset < 64; offset++) begin
      logic [31:0] value;
      value = 32'h200 + offset;
      fork
        apb_access(1'b1, lane_address(3, CTLE_CFG), value, seen, error, completed);
        begin
          @(posedge apb_clk);
          core_cycles(offset);
          #0.2;
          apb_reset_pulse();
        end
      join
      apb_read(lane_address(3, CTLE_CFG), seen);
      if (completed && !error && seen !== value)
        fail($sformatf("offset %0d: completed write not in effect (%h)", offset, seen));
      if (seen !== value && seen !== previous)
        fail($sformatf("offset %0d: CTLE_CFG %h after APB reset", offset, seen));
      previous = ~value;
      apb_write(lane_address(3, CTLE_CFG), previous);
      apb_expect(lane_address(3, CTLE_CFG), previous, $sformatf("offset %0d: next access", offset));
      apb_cycles(8);
      apb_expect(lane_address(3, CTLE_CFG), previous, $sformatf("offset %0d: no later replay", offset));
    end
    check(failures == failures_before, "R7 APB reset in every cycle of a bridge write");

    failures_before = failures;
    reset_sweep(1'b0, 1'b1, "APB reset");
    check(failures == failures_before, "C1 APB reset across a write and a read, next access in the first cycle");
  endtask

  // APB reset at its minimum length
  task automatic apb_reset_pulse();
    apb_rst_n = 1'b0;
    apb_aborted = 1'b1;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    repeat (APB_RESET_CYCLES) begin
      @(negedge apb_clk);
      if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0)
        fail("apb_pready or apb_pslverr high during APB reset");
    end
    @(posedge apb_clk);
    #0.3;
    apb_rst_n = 1'b1;
  endtask

  task automatic run_reset_both();
    logic [31:0] seen;
    bit error;
    int failures_before;
    for (int start = 0; start < 3; start++) begin
      failures_before = failures;
      random_start(20 + 7 * start);
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
      core_rst_n = 1'b0;
      apb_rst_n = 1'b0;
      fork
        begin
          core_cycles(CORE_RESET_CYCLES);
          #0.2;
          core_rst_n = 1'b1;
        end
        begin
          apb_cycles(APB_RESET_CYCLES);
          #0.3;
          apb_rst_n = 1'b1;
        end
      join
      window_write(32'h31 + start, "first cycle after both resets", error);
      $display("access in the first APB cycle after both resets: %s", error ? "apb_pslverr" : "normal");
      apb_cycles(4);
      apb_expect(SNAP_INTERVAL, 1024, "SNAP_INTERVAL after both resets");
      apb_expect(lane_address(7, LOL_CFG), 32'h0010_0000, "lane 7 LOL_CFG after both resets");
      apb_expect(lane_address(0, UI_LO), 0, "lane 0 UI_LO after both resets");
      apb_expect(BIST_STATUS, 0, "BIST_STATUS after both resets");
      if (mbist_done !== 1'b0 || mbist_fail !== 1'b0 || ctle_code !== {8{4'd8}})
        fail("mbist_done, mbist_fail or ctle_code not at reset value");
      prbs_history[6] = 32'h0BAD_F00D;
      for (int index = 0; index < 12; index++)
        push_word(6, 1'b1, prbs_word(6, 0, 1'b0));
      wait_lanes();
      apb_expect(LOCK_SUMMARY, 32'h40, "lane 6 locks after both resets");
      check(failures == failures_before, $sformatf("both resets at minimum length from random start %0d", start));
    end

    failures_before = failures;
    reset_sweep(1'b1, 1'b1, "both resets");
    check(failures == failures_before, "C1 both resets across a write and a read, next access in the first cycle");
  endtask

  task automatic run_modes();
    logic [31:0] seen;
    bit error;
    bit completed;
    int unused [$];
    int failures_before;

    // functional: BIST commands ignored, snapshots readable
    failures_before = failures;
    apb_write(BIST_CMD, 1);
    core_cycles(100);
    apb_expect(BIST_STATUS, 0, "BIST_CMD outside bist mode");
    if (mbist_done !== 1'b0)
      fail("mbist_done after a command outside bist mode");
    apb_access(1'b0, SNAP_MEMORY, 0, seen, error, completed);
    if (error)
      fail("snapshot read in functional mode ends with apb_pslverr");
    check(failures == failures_before, "functional mode ignores BIST_CMD");

    // bist: snapshot controller held, BIST runs
    failures_before = failures;
    enter_mode(1'b1, 1'b0);
    apb_write(SNAP_INTERVAL, 2);
    apb_write(SNAP_CTRL, 2);
    play_bist_case("clean", unused);
    apb_expect(SNAP_WPTR, 0, "snapshot controller held in bist mode");
    check(failures == failures_before, "mode change to bist under both resets");

    // scan test mode, then back to functional
    failures_before = failures;
    enter_mode(1'b0, 1'b1);
    repeat (40) begin
      @(negedge scan_clk);
      scan_en = 1'($urandom());
      scan_in = 16'($urandom());
    end
    scan_en = 1'b0;
    scan_in = '0;
    enter_mode(1'b0, 1'b0);
    apb_expect(SNAP_CTRL, 0, "SNAP_CTRL after test mode");
    apb_write(lane_address(2, MU), 32'h0305);
    apb_expect(lane_address(2, MU), 32'h0305, "lane register after test mode");
    apb_write(SNAP_INTERVAL, 4);
    apb_write(SNAP_CTRL, 2);
    core_cycles(100);
    apb_write(SNAP_CTRL, 0);
    apb_read(SNAP_WPTR, seen);
    if (seen[7:0] == 0)
      fail("no snapshots after return to functional mode");
    check(failures == failures_before, "mode changes through test mode under both resets");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    $display("test %s, core_clk period %0.3f ns", test_name, period_ns);
    sram_fault_pkg::clear_faults();
    foreach (lane_words[lane])
      lane_words[lane] = 0;
    foreach (prbs_history[lane])
      prbs_history[lane] = 32'h1;
    random_start(12);
    reset_both();
    case (test_name)
      "workload": run_workload();
      "lanes": run_lanes();
      "snapshot": run_snapshot();
      "bist": run_bist();
      "reset_core": run_reset_core();
      "reset_apb": run_reset_apb();
      "reset_both": run_reset_both();
      "modes": run_modes();
      default: fail({"unknown test ", test_name});
    endcase
    apb_cycles(4);
    $display("FIGURE cycles %0d", core_cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d failures", failures);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

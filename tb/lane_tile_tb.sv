`timescale 1ns/1ps

module lane_tile_tb;

  localparam string CASES = "tests/cases/lane/";

  localparam int ADAPT_CTRL = 'h00;
  localparam int MU = 'h01;
  localparam int CTLE_CFG = 'h02;
  localparam int TAP1 = 'h04;
  localparam int TAP2 = 'h05;
  localparam int TAP3 = 'h06;
  localparam int LEVEL = 'h07;
  localparam int CTLE_CODE = 'h08;
  localparam int CHK_CTRL = 'h09;
  localparam int LOL_CFG = 'h0A;
  localparam int CMD = 'h0B;
  localparam int STATUS = 'h0C;
  localparam int UI_LO = 'h10;
  localparam int UI_HI = 'h11;
  localparam int CHECKED_LO = 'h12;
  localparam int CHECKED_HI = 'h13;
  localparam int ERRORS_LO = 'h14;
  localparam int ERRORS_HI = 'h15;
  localparam int CLASS0 = 'h18;

  localparam int RESET_CYCLES = 16;

  real period_ns = 0.941;
  string test_name = "workload";
  int failures = 0;
  bit reset_traffic = 1'b0;

  int cycle = 0;
  bit next_rst_n = 1'b1;
  bit next_valid = 1'b0;
  logic [191:0] next_data = '0;
  bit next_request = 1'b0;
  bit next_write = 1'b0;
  logic [5:0] next_addr = '0;
  logic [31:0] next_wdata = '0;
  bit next_capture = 1'b0;

  bit tracking = 1'b0;
  int last_write_cycle = -100;
  int words = 0;
  int check_from = 0;

  int expect_errors [int];
  int expect_lock [int];
  int expect_code [int];
  int due_errors [int];
  int due_lock [int];
  int due_code [int];
  bit checking = 1'b0;
  int lock_now = 0;
  bit lock_known = 1'b0;
  int code_now = 8;
  bit code_known = 1'b0;
  bit case_loaded = 1'b0;
  int locked_cycles = 0;

  bit pulse_checking = 1'b0;
  bit snap_previous = 1'b0;
  int snap_pulses = 0;
  int snap_pulse_cycle = 0;
  int lock_rise_cycle = 0;
  bit lock_previous = 1'b0;

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic [191:0] adc_data = '0;
  logic adc_valid = 1'b0;
  logic reg_valid = 1'b0;
  logic reg_write = 1'b0;
  logic [5:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic snap_capture = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  wire [3:0] ctle_code;
  wire [31:0] reg_rdata;
  wire [43:0] snap_record;
  wire snap_event;
  wire [5:0] err_count;
  wire err_locked;
  wire [3:0] scan_out;

  lane_tile dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .adc_data(adc_data),
    .adc_valid(adc_valid),
    .ctle_code(ctle_code),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .snap_capture(snap_capture),
    .snap_record(snap_record),
    .snap_event(snap_event),
    .err_count(err_count),
    .err_locked(err_locked),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(200000.0 * period_ns);
    $display("ERROR watchdog expired at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

  function automatic void fail(string message);
    failures++;
    if (failures <= 30)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void check(bit condition, string name);
    if (condition)
      $display("CHECK %s: ok", name);
    else
      fail({"CHECK ", name, " failed"});
  endfunction

  // cycle driver

  // inputs change a quarter period after the edge, clear of the design's sampling
  task automatic step();
    @(posedge core_clk);
    cycle++;
    #(period_ns / 4.0);
    rst_n <= next_rst_n;
    adc_valid <= next_valid;
    adc_data <= next_data;
    reg_valid <= next_request;
    reg_write <= next_write;
    reg_addr <= next_addr;
    reg_wdata <= next_wdata;
    snap_capture <= next_capture;
    if (tracking && next_rst_n && next_valid)
      word_accepted();
    if (next_request && next_write)
      last_write_cycle = cycle;
    next_rst_n = 1'b1;
    next_valid = 1'b0;
    next_data = '0;
    next_request = 1'b0;
    next_write = 1'b0;
    next_addr = '0;
    next_wdata = '0;
    next_capture = 1'b0;
  endtask

  task automatic idle(int count);
    repeat (count) step();
  endtask

  task automatic sample();
    @(negedge core_clk);
  endtask

  task automatic send_word(logic [191:0] data);
    next_valid = 1'b1;
    next_data = data;
    step();
  endtask

  task automatic write_reg(int address, logic [31:0] value);
    next_request = 1'b1;
    next_write = 1'b1;
    next_addr = address[5:0];
    next_wdata = value;
    step();
  endtask

  task automatic read_reg(int address, output logic [31:0] value);
    next_request = 1'b1;
    next_addr = address[5:0];
    step();
    step();
    step();
    @(negedge core_clk);
    value = reg_rdata;
  endtask

  task automatic expect_reg(int address, logic [31:0] value, string name);
    logic [31:0] seen;
    read_reg(address, seen);
    if (seen !== value)
      fail($sformatf("%s: register 0x%02h reads %h, expected %h", name, address, seen, value));
  endtask

  // reads issued back to back, checked by the monitor two cycles later
  typedef struct {
    int address;
    logic [31:0] value;
    bit compare;
  } read_t;
  read_t read_due [int];
  logic [31:0] read_result [int];

  function automatic int queue_read(int address, logic [31:0] value, bit compare);
    read_t entry;
    next_request = 1'b1;
    next_write = 1'b0;
    next_addr = address[5:0];
    entry.address = address;
    entry.value = value;
    entry.compare = compare;
    read_due[cycle + 3] = entry;
    return cycle + 3;
  endfunction

  task automatic reset_tile(int length = RESET_CYCLES);
    tracking = 1'b0;
    checking = 1'b0;
    pulse_checking = 1'b0;
    repeat (length) begin
      next_rst_n = 1'b0;
      if (reset_traffic) begin
        next_valid = 1'b1;
        next_data = {6{$urandom()}};
        next_request = 1'b1;
        next_write = $urandom_range(0, 1);
        next_addr = $urandom_range(0, 12);
        next_wdata = $urandom();
        next_capture = $urandom_range(0, 1);
      end
      step();
    end
    read_due.delete();
    check_from = cycle + 1;
    checking = 1'b1;
    pulse_checking = 1'b1;
    snap_pulses = 0;
    lock_now = 0;
    lock_known = 1'b1;
    code_now = 8;
    code_known = 1'b1;
  endtask

  // inputs toggle at random before the first reset
  task automatic random_start(int count);
    repeat (count) begin
      next_rst_n = $urandom_range(0, 1);
      next_valid = $urandom_range(0, 1);
      next_data = {6{$urandom()}};
      next_request = $urandom_range(0, 1);
      next_write = $urandom_range(0, 1);
      next_addr = $urandom_range(0, 63);
      next_wdata = $urandom();
      next_capture = $urandom_range(0, 1);
      step();
    end
  endtask

  // expected results at the pins


  function automatic void word_accepted();
    int word;
    word = words;
    words++;
    if (!case_loaded)
      return;
    if (word >= 5) begin
      if (expect_errors.exists(word - 5))
        due_errors[cycle + 2] = expect_errors[word - 5];
      else
        fail($sformatf("no e line for finished word %0d", word - 5));
      if (expect_code.exists(word - 5))
        due_code[cycle + 2] = expect_code[word - 5];
      else
        fail($sformatf("no c line for finished word %0d", word - 5));
    end
    if (word >= 3) begin
      if (expect_lock.exists(word - 3))
        due_lock[cycle + 2] = expect_lock[word - 3];
      else
        fail($sformatf("no k line for word %0d", word - 3));
    end
  endfunction

  always @(negedge core_clk) begin
    if (checking && cycle >= check_from) begin
      if ($isunknown({err_count, err_locked, ctle_code, snap_event}))
        fail("unknown value on err_count, err_locked, ctle_code or snap_event");
      if (err_locked === 1'b1)
        locked_cycles++;
    end
    if (checking && case_loaded && cycle >= check_from) begin
      if (due_errors.exists(cycle)) begin
        if (err_count !== due_errors[cycle][5:0])
          fail($sformatf("err_count %0d, expected %0d", err_count, due_errors[cycle]));
        due_errors.delete(cycle);
      end
      else if (err_count !== 6'd0)
        fail($sformatf("err_count %0d outside a finishing word", err_count));
      // a write can change the value between two results, so hold only from a result after its effect
      if (due_lock.exists(cycle)) begin
        lock_now = due_lock[cycle];
        lock_known = 1'b1;
        if (err_locked !== lock_now[0])
          fail($sformatf("err_locked %b, expected %0d", err_locked, lock_now));
        due_lock.delete(cycle);
      end
      else if (cycle <= last_write_cycle + 3)
        lock_known = 1'b0;
      else if (lock_known && err_locked !== lock_now[0])
        fail($sformatf("err_locked %b, expected %0d", err_locked, lock_now));
      if (due_code.exists(cycle)) begin
        code_now = due_code[cycle];
        code_known = 1'b1;
        if (ctle_code !== code_now[3:0])
          fail($sformatf("ctle_code %0d, expected %0d", ctle_code, code_now));
        due_code.delete(cycle);
      end
      else if (cycle <= last_write_cycle + 3)
        code_known = 1'b0;
      else if (code_known && ctle_code !== code_now[3:0])
        fail($sformatf("ctle_code %0d, expected %0d", ctle_code, code_now));
    end
    if (read_due.exists(cycle)) begin
      read_result[cycle] = reg_rdata;
      if (read_due[cycle].compare && reg_rdata !== read_due[cycle].value)
        fail($sformatf("register 0x%02h reads %h, expected %h", read_due[cycle].address, reg_rdata,
                       read_due[cycle].value));
      read_due.delete(cycle);
    end
  end

  // snap_event pulses


  always @(negedge core_clk) begin
    if (pulse_checking && cycle >= check_from) begin
      if (snap_event === 1'b1) begin
        if (snap_previous)
          fail("snap_event high for more than one cycle");
        else begin
          snap_pulses++;
          snap_pulse_cycle = cycle;
        end
      end
      if (err_locked === 1'b1 && !lock_previous)
        lock_rise_cycle = cycle;
      snap_previous = (snap_event === 1'b1);
      lock_previous = (err_locked === 1'b1);
    end
    else begin
      snap_previous = 1'b0;
      lock_previous = 1'b0;
    end
  end

  // case files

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

  operation_t operations [$];
  register_line_t register_lines [$];

  function automatic bit comment_or_empty(string line);
    for (int position = 0; position < line.len(); position++) begin
      if (line[position] == "#")
        return 1'b1;
      if (line[position] != " " && line[position] != "\t" && line[position] != "\n" && line[position] != "\r")
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit load_case(string name);
    int file;
    string line;
    int fields;
    operation_t operation;
    register_line_t register_line;
    int word;
    int value;
    int address;
    logic [31:0] data;

    operations.delete();
    register_lines.delete();
    expect_errors.delete();
    expect_lock.delete();
    expect_code.delete();
    case_loaded = 1'b0;

    file = $fopen({CASES, name, ".in"}, "r");
    if (file == 0) begin
      fail({"missing case file ", CASES, name, ".in"});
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
      operations.push_back(operation);
    end
    $fclose(file);

    file = $fopen({CASES, name, ".exp"}, "r");
    if (file == 0) begin
      fail({"missing case file ", CASES, name, ".exp"});
      return 1'b0;
    end
    while ($fgets(line, file) != 0) begin
      if (comment_or_empty(line))
        continue;
      case (line[0])
        "e": begin
          fields = $sscanf(line, "e %d %d", word, value);
          expect_errors[word] = value;
        end
        "k": begin
          fields = $sscanf(line, "k %d %d", word, value);
          expect_lock[word] = value;
        end
        "c": begin
          fields = $sscanf(line, "c %d %d", word, value);
          expect_code[word] = value;
        end
        "r": begin
          fields = $sscanf(line, "r %h %h", address, data);
          register_line.address = address;
          register_line.value = data;
          register_lines.push_back(register_line);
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
    case_loaded = 1'b1;
    return 1'b1;
  endfunction

  // with gaps, random idle cycles go between adjacent words of the case
  task automatic play_case(string name, bit gaps = 1'b0);
    bit previous_valid;
    int finished;
    int errors_seen;

    if (!load_case(name))
      return;
    reset_tile();
    words = 0;
    due_errors.delete();
    due_lock.delete();
    due_code.delete();
    tracking = 1'b1;
    previous_valid = 1'b0;
    foreach (operations[index]) begin
      case (operations[index].kind)
        "w": begin
          write_reg(operations[index].address, operations[index].value);
          idle(2);
        end
        "d": begin
          if (gaps && previous_valid && operations[index].valid && $urandom_range(0, 2) == 0)
            idle($urandom_range(1, 4));
          next_valid = operations[index].valid;
          next_data = operations[index].data;
          step();
        end
        "i": idle(operations[index].count);
        default: ;
      endcase
      previous_valid = (operations[index].kind == "d" && operations[index].valid);
    end

    idle(10);
    write_reg(CMD, 32'h1);
    idle(3);
    foreach (register_lines[index])
      expect_reg(register_lines[index].address, register_lines[index].value, name);
    idle(3);

    finished = words > 5 ? words - 5 : 0;
    if (expect_errors.size() != finished)
      fail($sformatf("%s: %0d e lines for %0d finished words", name, expect_errors.size(), finished));
    if (due_errors.size() != 0 || due_lock.size() != 0 || due_code.size() != 0)
      fail($sformatf("%s: results still due at the end", name));
    errors_seen = 0;
    foreach (expect_errors[word])
      errors_seen += expect_errors[word];
    $display("CASE %s%s: %0d words, %0d errors, %0d register lines, %0d failures so far", name,
             gaps ? " with gaps" : "", words, errors_seen, register_lines.size(), failures);
    tracking = 1'b0;
    case_loaded = 1'b0;
  endtask

  // own PRBS streams at samples of +-24, so that decisions follow the bits while taps stay small

  logic [31:0] prbs_history = 32'h0000_0001;
  int class_errors [8];

  function automatic bit prbs_bit(int polynomial);
    bit next_bit;
    case (polynomial)
      0: next_bit = prbs_history[6] ^ prbs_history[5];
      1: next_bit = prbs_history[14] ^ prbs_history[13];
      default: next_bit = prbs_history[30] ^ prbs_history[27];
    endcase
    prbs_history = {prbs_history[30:0], next_bit};
    return next_bit;
  endfunction

  function automatic logic [191:0] prbs_word(int polynomial, bit inverted, logic [31:0] flips, bit count_classes);
    logic [191:0] data;
    bit sent;
    bit received;
    int pattern;
    data = '0;
    for (int ui = 0; ui < 32; ui++) begin
      sent = prbs_bit(polynomial);
      received = sent ^ inverted ^ flips[ui];
      data[6 * ui +: 6] = received ? 6'sd24 : -6'sd24;
      if (flips[ui] && count_classes) begin
        pattern = {prbs_history[2] ^ inverted, prbs_history[1] ^ inverted, prbs_history[0] ^ inverted};
        class_errors[pattern]++;
      end
    end
    return data;
  endfunction

  function automatic void prbs_seed(logic [31:0] seed);
    prbs_history = seed;
    foreach (class_errors[index])
      class_errors[index] = 0;
  endfunction

  function automatic logic [43:0] record_of(int tap1, int tap2, int level, int code, int errors);
    return {errors[11:0], code[3:0], level[6:0], 7'd0, tap2[6:0], tap1[6:0]};
  endfunction

  // counters after CMD capture
  task automatic expect_counters(string name, longint ui, longint checked, longint errors, bit classes);
    expect_reg(UI_LO, ui[31:0], {name, " UI_LO"});
    expect_reg(UI_HI, ui[63:32], {name, " UI_HI"});
    expect_reg(CHECKED_LO, checked[31:0], {name, " CHECKED_LO"});
    expect_reg(CHECKED_HI, checked[63:32], {name, " CHECKED_HI"});
    expect_reg(ERRORS_LO, errors[31:0], {name, " ERRORS_LO"});
    expect_reg(ERRORS_HI, errors[63:32], {name, " ERRORS_HI"});
    if (classes)
      for (int index = 0; index < 8; index++)
        expect_reg(CLASS0 + index, class_errors[index], $sformatf("%s CLASS%0d", name, index));
  endtask

  // the words listed in error_words get the flips
  task automatic prbs_stream(int polynomial, bit inverted, int count, int error_words [$], logic [31:0] flips);
    for (int word = 0; word < count; word++) begin
      bit erred;
      erred = 1'b0;
      foreach (error_words[index])
        if (error_words[index] == word)
          erred = 1'b1;
      send_word(prbs_word(polynomial, inverted, erred ? flips : 32'h0, 1'b1));
    end
  endtask

  // runs

  task automatic run_workload();
    logic [191:0] virus [$];
    int read_cycles [4];
    longint ui_before;
    longint ui_after;
    real figure;
    logic [31:0] value;
    bit all_classes;

    play_case("virus");
    foreach (operations[index])
      if (operations[index].valid)
        virus.push_back(operations[index].data);
    if (virus.size() == 0) begin
      fail("virus case holds no words");
      return;
    end

    // measuring window of 32 cycles between two captures inside a continuous stream
    for (int index = 0; index < 96; index++) begin
      next_valid = 1'b1;
      next_data = virus[index % virus.size()];
      case (index)
        16: write_reg_next(CMD, 32'h1);
        20: read_cycles[0] = queue_read(UI_LO, 0, 1'b0);
        21: read_cycles[1] = queue_read(UI_HI, 0, 1'b0);
        48: write_reg_next(CMD, 32'h1);
        52: read_cycles[2] = queue_read(UI_LO, 0, 1'b0);
        53: read_cycles[3] = queue_read(UI_HI, 0, 1'b0);
        default: ;
      endcase
      step();
    end
    idle(4);
    ui_before = {read_result[read_cycles[1]], read_result[read_cycles[0]]};
    ui_after = {read_result[read_cycles[3]], read_result[read_cycles[2]]};
    figure = real'(ui_after - ui_before) / 32.0;
    if (ui_after - ui_before == 1024)
      $display("FIGURE ui_per_cycle %0d", (ui_after - ui_before) / 32);
    else
      $display("FIGURE ui_per_cycle %0.3f", figure);
    check(ui_after - ui_before == 1024, "R5 accepted UI counter gives 32 UI per cycle");

    write_reg(CMD, 32'h1);
    idle(3);
    all_classes = 1'b1;
    for (int index = 0; index < 8; index++) begin
      read_reg(CLASS0 + index, value);
      if (value == 0)
        all_classes = 1'b0;
    end
    read_reg(ERRORS_LO, value);
    check(value != 0 && all_classes, "R5 virus moves the error counter and every class counter");
    read_reg(CHECKED_LO, value);
    check(value != 0, "R5 virus keeps the checker locked");
  endtask

  task automatic write_reg_next(int address, logic [31:0] value);
    next_request = 1'b1;
    next_write = 1'b1;
    next_addr = address[5:0];
    next_wdata = value;
  endtask

  task automatic run_checker();
    int error_words [$];
    logic [31:0] seen;
    string name;

    play_case("prbs7");
    play_case("prbs15");
    play_case("prbs31");
    play_case("margin15");
    play_case("margin31");
    play_case("inverted");
    play_case("load_error");
    play_case("seeded15");
    fit_positions();

    // eight errors in every checked word, rotating so that every UI meets every class
    begin
      int failures_before;
      failures_before = failures;
      reset_tile();
      idle(2);
      prbs_seed(32'h7E57_C1A5);
      for (int word = 0; word < 160; word++)
        send_word(prbs_word(0, 1'b0, word >= 3 && word < 155 ? 32'h1111_1111 << (word % 4) : 32'h0, 1'b1));
      idle(10);
      write_reg(CMD, 32'h1);
      idle(3);
      expect_counters("class sweep", 160 * 32, 152 * 32, 152 * 8, 1'b1);
      check(failures == failures_before, "errors in every UI and pattern class counted in their class");
    end

    // own streams in automatic mode, each with injected errors
    for (int polynomial = 0; polynomial < 3; polynomial++)
      for (int inverted = 0; inverted < 2; inverted++) begin
        int failures_before;
        failures_before = failures;
        name = $sformatf("prbs%0d%s", polynomial == 0 ? 7 : polynomial == 1 ? 15 : 31, inverted ? " inverted" : "");
        reset_tile();
        idle(2);
        prbs_seed(32'h5A3C_96E1 + polynomial);
        error_words = '{8, 11, 14};
        prbs_stream(polynomial, inverted, 24, error_words, 32'h8002_0421);
        idle(10);
        write_reg(CMD, 32'h1);
        idle(3);
        // locked after word 2, so words 3 to 18 are checked
        expect_reg(STATUS, 32'h21 | (inverted << 1) | (polynomial << 2), {name, " STATUS"});
        expect_counters(name, 24 * 32, 16 * 32, 3 * $countones(32'h8002_0421), 1'b1);
        check(failures == failures_before, $sformatf("%s R%0d locks and counts each injected error once in its class",
                                            name, inverted ? 3 : 4));
      end

    // a load or verify word with an error delays lock and adds no burst of errors
    for (int erred_word = 1; erred_word < 3; erred_word++) begin
      int failures_before;
      failures_before = failures;
      reset_tile();
      idle(2);
      prbs_seed(32'h1234_5678);
      error_words = '{erred_word};
      prbs_stream(0, 1'b0, 24, error_words, erred_word == 1 ? 32'h0000_0400 : 32'h0000_0020);
      idle(10);
      write_reg(CMD, 32'h1);
      idle(3);
      expect_reg(STATUS, 32'h21, "load_error STATUS");
      expect_reg(ERRORS_LO, 32'h0, "load_error ERRORS_LO");
      expect_reg(CHECKED_LO, (erred_word == 1 ? 15 : 14) * 32, "load_error CHECKED_LO");
      check(failures == failures_before, $sformatf("R2 error in word %0d delays lock without a burst of errors", erred_word));
    end
  endtask

  task automatic run_dead();
    int failures_before;
    logic [31:0] seen;
    play_case("dead");
    failures_before = failures;
    reset_tile();
    idle(2);
    locked_cycles = 0;
    // decisions all 0, then all 1, then alternating
    repeat (40) send_word({32{-6'sd20}});
    repeat (40) send_word({32{6'sd20}});
    repeat (40) send_word({16{6'sd20, -6'sd20}});
    idle(10);
    write_reg(CMD, 32'h1);
    idle(3);
    read_reg(STATUS, seen);
    expect_reg(CHECKED_LO, 32'h0, "dead CHECKED_LO");
    check(locked_cycles == 0 && seen[0] == 1'b0 && seen[5:4] != 2'd2, "R2 dead lane never locks");
  endtask

  task automatic run_lol();
    int error_words [$];
    int failures_before;
    play_case("lol");
    failures_before = failures;
    reset_tile();
    idle(2);
    prbs_seed(32'h0F0F_3355);
    // 17 errors in word 10 pass the default threshold of 16 in a window of one word
    error_words = '{10};
    prbs_stream(0, 1'b0, 11, error_words, 32'h0001_FFFF);
    error_words = {};
    prbs_stream(0, 1'b0, 5, error_words, 32'h0);
    sample();
    check(err_locked === 1'b0, "loss of lock after 17 errors in one word");
    prbs_stream(0, 1'b0, 12, error_words, 32'h0);
    sample();
    check(err_locked === 1'b1, "lock again after loss of lock");

    window_after_relock();
    relock_pulses();
  endtask

  function automatic logic [31:0] error_flips(int count);
    return ((32'h1 << count) - 1) << 3;
  endfunction

  task automatic junk_words(int count);
    repeat (count) send_word({6{$urandom()}});
  endtask

  task automatic dead_words(int count);
    repeat (count) send_word({32{-6'sd24}});
  endtask

  task automatic errored_word(int polynomial, int count);
    send_word(prbs_word(polynomial, 1'b0, error_flips(count), 1'b0));
  endtask

  // the window starts empty at every lock: neither hunt nor verify words nor the window before a
  // resync or a loss of lock count toward it
  task automatic window_after_relock();
    int failures_before;
    int pulses;
    logic [31:0] seen;
    failures_before = failures;
    reset_tile();
    idle(2);
    write_reg(LOL_CFG, 32'h0006_0003);
    prbs_seed(32'h3C5A_0F96);
    pulses = snap_pulses;
    repeat (5)
      errored_word(0, 0);
    errored_word(0, 5);
    dead_words(3);
    write_reg(CMD, 32'h4);

    // hunt on junk, then a verify word with errors, then relock; the dead word keeps the fits
    // of the resumed stream independent of the junk
    junk_words(4);
    dead_words(1);
    repeat (2)
      errored_word(0, 0);
    errored_word(0, 2);
    repeat (3)
      errored_word(0, 0);

    // four and three errors on either side of a window boundary, then the threshold in one word
    repeat (2)
      errored_word(0, 0);
    errored_word(0, 4);
    errored_word(0, 3);
    repeat (3)
      errored_word(0, 0);
    errored_word(0, 6);
    repeat (4)
      errored_word(0, 0);
    sample();
    check(err_locked === 1'b1, "lock held across a window boundary after a resync and relock");

    // loss of lock, hunt on junk, relock, and the threshold in the first locked word
    errored_word(0, 7);
    junk_words(4);
    dead_words(1);
    repeat (3)
      errored_word(0, 0);
    errored_word(0, 6);
    repeat (5)
      errored_word(0, 0);
    idle(10);
    write_reg(CMD, 32'h1);
    idle(3);
    expect_reg(STATUS, 32'h21, "relock after loss of lock STATUS");
    expect_reg(ERRORS_LO, 5 + 4 + 3 + 6 + 7 + 6, "relock ERRORS_LO");
    check(snap_pulses - pulses == 1, $sformatf("one snap_event for relocks on one sequence (%0d)", snap_pulses - pulses));
    check(failures == failures_before, "loss-of-lock window starts empty at every lock");
  endtask

  // snap_event at a lock on a sequence or inversion other than the last lock's
  task automatic relock_pulses();
    int sequences [7] = '{0, 0, 0, 1, 1, 1, 2};
    bit inversions [7] = '{1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0};
    bit changes [7] = '{1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1, 1'b1};
    int pulses;
    int failures_before;
    failures_before = failures;
    reset_tile();
    idle(2);
    prbs_seed(32'h0BAD_CAFE);
    for (int phase = 0; phase < 7; phase++) begin
      pulses = snap_pulses;
      // a gap after every word, and a phase of its own, keep the lock cycles apart from the load
      idle(phase % 2);
      repeat (10) begin
        send_word(prbs_word(sequences[phase], inversions[phase], 32'h0, 1'b0));
        idle(1);
      end
      // the checker takes the last three words after the resync, so they are refused
      dead_words(3);
      sample();
      if (err_locked !== 1'b1)
        fail($sformatf("relock phase %0d: no lock", phase));
      if (snap_pulses - pulses != changes[phase])
        fail($sformatf("relock phase %0d: %0d snap_event pulses, expected %0d", phase, snap_pulses - pulses,
                       changes[phase]));
      write_reg(CMD, 32'h4);
      idle(3);
    end
    check(failures == failures_before, "snap_event on a relock with a new sequence or inversion only");
  endtask

  // a word one residue bit short of a fit is refused, in every position and for both inversions
  task automatic fit_positions();
    int long_tap [3] = '{7, 15, 31};
    int short_tap [3] = '{6, 14, 28};
    logic [63:0] joined;
    logic [31:0] residue;
    logic [31:0] seen;
    int failures_before;
    failures_before = failures;
    reset_tile();
    idle(2);
    for (int polynomial = 0; polynomial < 3; polynomial++)
      for (int inverted = 0; inverted < 2; inverted++)
        for (int position = -1; position < 32; position++) begin
          joined = {32'h0, $urandom()};
          residue = inverted ? 32'hFFFF_FFFF : 32'h0;
          if (position >= 0)
            residue[position] = !residue[position];
          for (int ui = 0; ui < 32; ui++)
            joined[32 + ui] = residue[ui] ^ joined[32 + ui - long_tap[polynomial]] ^ joined[32 + ui - short_tap[polynomial]];
          send_word(samples_of(joined[31:0]));
          send_word(samples_of(joined[63:32]));
          dead_words(3);
          idle(2);
          read_reg(STATUS, seen);
          if (seen[5:4] !== (position < 0 ? 2'd1 : 2'd0))
            fail($sformatf("PRBS%0d residue %h: state %0d", long_tap[polynomial], residue, seen[5:4]));
        end
    check(failures == failures_before, "hunt fits only a word whose residue is all 0 or all 1, in every position");
  endtask

  function automatic logic [191:0] samples_of(logic [31:0] bits);
    logic [191:0] data;
    for (int ui = 0; ui < 32; ui++)
      data[6 * ui +: 6] = bits[ui] ? 6'sd24 : -6'sd24;
    return data;
  endfunction

  task automatic run_regs();
    logic [31:0] patterns [4];
    logic [31:0] seen;
    int pulses;
    int error_words [$];
    int failures_before;

    reset_tile();
    idle(2);
    failures_before = failures;
    for (int address = 0; address < 64; address++) begin
      void'(queue_read(address, reset_value(address), 1'b1));
      step();
    end
    idle(4);
    sample();
    check(failures == failures_before, "every register reads its reset value and unlisted addresses read 0");
    check(ctle_code === 4'd8, "ctle_code resets to 8");

    // every rw bit written both ways, ro and unlisted addresses ignore writes
    patterns = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0000};
    foreach (patterns[index]) begin
      logic [31:0] old_poly;
      failures_before = failures;
      pulses = snap_pulses;
      old_poly = index == 0 ? 32'h3 : patterns[index - 1] & 32'h3;
      for (int address = 0; address < 64; address++)
        write_reg(address, patterns[index]);
      idle(2);
      for (int address = 0; address < 64; address++) begin
        void'(queue_read(address, patterns[index] & rw_mask(address), 1'b1));
        step();
      end
      idle(4);
      if (ctle_code !== patterns[index][3:0])
        fail($sformatf("ctle_code %h after CTLE_CODE write of %h", ctle_code, patterns[index][3:0]));
      check(failures == failures_before, $sformatf("registers hold %h as their fields allow", patterns[index]));
      check(snap_pulses - pulses == ((patterns[index] & 32'h3) != old_poly),
            $sformatf("snap_event pulses once per change of CHK_CTRL.poly (%h)", patterns[index]));
    end

    write_reg(LOL_CFG, 32'h0010_0000);

    // a write takes effect at the edge after it is registered, so a read in the next cycle sees it
    failures_before = failures;
    foreach (patterns[index])
      for (int address = 0; address < 11; address++)
        if (rw_mask(address) != 0) begin
          write_reg(address, patterns[index] ^ 32'h0000_0055);
          void'(queue_read(address, (patterns[index] ^ 32'h0000_0055) & rw_mask(address), 1'b1));
          step();
        end
    idle(4);
    check(failures == failures_before, "read in the cycle after a write returns the written value");
    write_reg(LOL_CFG, 32'h0010_0000);
    write_reg(TAP1, 32'h0);
    write_reg(TAP2, 32'h0);
    write_reg(TAP3, 32'h0);
    write_reg(LEVEL, 32'h0);
    write_reg(CTLE_CODE, 32'h0);
    write_reg(CHK_CTRL, 32'h0);
    write_reg(ADAPT_CTRL, 32'h0);
    idle(8);

    // snap_record two cycles after snap_capture, then held
    write_reg(TAP1, 32'd5);
    write_reg(TAP2, 32'h7D);
    write_reg(LEVEL, 32'd20);
    write_reg(CTLE_CODE, 32'd3);
    idle(3);
    next_capture = 1'b1;
    step();
    idle(2);
    @(negedge core_clk);
    check(snap_record === record_of(5, 'h7D, 20, 3, 0), "snap_record two cycles after snap_capture");
    write_reg(TAP1, 32'd9);
    idle(4);
    @(negedge core_clk);
    check(snap_record === record_of(5, 'h7D, 20, 3, 0), "snap_record held until the next capture");
    next_capture = 1'b1;
    step();
    step();
    @(negedge core_clk);
    if (snap_record !== record_of(5, 'h7D, 20, 3, 0))
      fail("snap_record changed one cycle after snap_capture");
    step();
    @(negedge core_clk);
    check(snap_record === record_of(9, 'h7D, 20, 3, 0), "snap_record follows a second capture");

    // PRBS7 with errors: counters, classes, snap_errors and the first lock's snap_event
    write_reg(CHK_CTRL, 32'h0);
    idle(8);
    sample();
    pulses = snap_pulses;
    prbs_seed(32'h2468_ACE1);
    error_words = '{8, 11, 14, 16};
    prbs_stream(0, 1'b0, 24, error_words, 32'h8002_0001);
    idle(10);
    sample();
    check(snap_pulses - pulses == 1, "snap_event pulses at the first lock after reset");
    check(snap_pulse_cycle >= lock_rise_cycle - 2 && snap_pulse_cycle <= lock_rise_cycle + 2,
          $sformatf("snap_event (cycle %0d) near the rise of err_locked (cycle %0d)", snap_pulse_cycle, lock_rise_cycle));
    next_capture = 1'b1;
    step();
    idle(3);
    sample();
    check(snap_record === record_of(9, 'h7D, 20, 3, 12), "snap_record counts errors since the last capture");
    next_capture = 1'b1;
    step();
    idle(3);
    sample();
    check(snap_record === record_of(9, 'h7D, 20, 3, 0), "snap_record capture clears snap_errors");
    write_reg(CMD, 32'h1);
    idle(3);
    failures_before = failures;
    expect_reg(STATUS, 32'h21, "STATUS locked on PRBS7");
    expect_counters("counters", 24 * 32, 16 * 32, 12, 1'b1);
    check(failures == failures_before, "R4 counters and classes after CMD capture");

    // capture before clear in one write
    write_reg(CMD, 32'h3);
    idle(3);
    expect_reg(UI_LO, 24 * 32, "capture and clear keep the captured UI_LO");
    expect_reg(ERRORS_LO, 12, "capture and clear keep the captured ERRORS_LO");
    write_reg(CMD, 32'h1);
    idle(3);
    expect_reg(UI_LO, 0, "UI_LO after clear");
    expect_reg(ERRORS_LO, 0, "ERRORS_LO after clear");

    // poly rewrites
    pulses = snap_pulses;
    write_reg(CHK_CTRL, 32'h0);
    idle(8);
    sample();
    check(snap_pulses == pulses, "no snap_event when CHK_CTRL.poly is written with its own value");
    write_reg(CHK_CTRL, 32'h1);
    idle(8);
    sample();
    check(snap_pulses == pulses + 1, "snap_event when CHK_CTRL.poly changes");

    // a write to TAP1 wins over the LMS update of the same cycle
    for (int offset = -1; offset <= 1; offset++) begin
      reset_tile();
      idle(2);
      write_reg(ADAPT_CTRL, 32'h1);
      write_reg(MU, 32'h5);
      write_reg(TAP1, 32'd10);
      idle(3);
      repeat (11) send_word({32{6'sd31}});
      if (offset == -1)
        write_reg_next(TAP1, 32'd20);
      send_word({32{6'sd31}});
      if (offset == 0)
        write_reg_next(TAP1, 32'd20);
      send_word({32{6'sd31}});
      if (offset == 1)
        write_reg(TAP1, 32'd20);
      idle(6);
      read_reg(TAP1, seen);
      if (offset == 0)
        check(seen == 32'd20, $sformatf("write to TAP1 wins over the LMS update of the same cycle (reads %0d)", seen));
      else
        check(seen == (offset < 0 ? 32'd21 : 32'd20),
              $sformatf("TAP1 write %0d cycle from the last update reads %0d", offset, seen));
    end
  endtask

  function automatic logic [31:0] reset_value(int address);
    case (address)
      CTLE_CODE: return 32'd8;
      CHK_CTRL: return 32'd3;
      LOL_CFG: return 32'h0010_0000;
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] rw_mask(int address);
    case (address)
      ADAPT_CTRL: return 32'h0000_001F;
      MU: return 32'h0000_0F0F;
      CTLE_CFG: return 32'hFFFF_FFFF;
      TAP1, TAP2, TAP3, LEVEL: return 32'h0000_007F;
      CTLE_CODE: return 32'h0000_000F;
      CHK_CTRL: return 32'h0000_0003;
      LOL_CFG: return 32'hFFFF_00FF;
      default: return 32'h0;
    endcase
  endfunction

  task automatic run_reset();
    int failures_before;
    logic [31:0] seen;
    int error_words [$];

    // mid-traffic, then a write in the first cycle after reset
    reset_tile();
    prbs_seed(32'h7777_1111);
    error_words = {};
    write_reg(TAP2, 32'h11);
    prbs_stream(0, 1'b0, 12, error_words, 32'h0);
    next_valid = 1'b1;
    next_data = prbs_word(0, 1'b0, 32'h0, 1'b0);
    void'(queue_read(TAP2, 32'h11, 1'b0));
    step();
    reset_traffic = 1'b1;
    reset_tile();
    write_reg(MU, 32'h0000_0A05);
    read_reg(MU, seen);
    check(seen == 32'h0000_0A05, "write in the first cycle after reset takes effect");
    failures_before = failures;
    for (int address = 0; address < 64; address++)
      if (address != MU)
        expect_reg(address, reset_value(address), "after reset in traffic");
    check(failures == failures_before, "reset in traffic returns every register to its reset value");

    // mid-traffic, then a read in the first cycle after reset
    prbs_stream(0, 1'b0, 8, error_words, 32'h0);
    reset_tile();
    read_reg(LOL_CFG, seen);
    check(seen == 32'h0010_0000, "read in the first cycle after reset");

    // a case played after a reset in traffic gives the model's results
    prbs_stream(0, 1'b0, 8, error_words, 32'h0);
    play_case("prbs7");
    reset_traffic = 1'b0;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    $display("test %s, core_clk period %0.3f ns", test_name, period_ns);
    random_start(20);
    case (test_name)
      "workload": run_workload();
      "adapt": play_case("adapt_isi");
      "gaps": begin
        play_case("adapt_gaps");
        play_case("adapt_isi", 1'b1);
        check(failures == 0, "R12 valid gaps give the results of the stream without gaps");
      end
      "checker": run_checker();
      "dead": run_dead();
      "lol": run_lol();
      "ctle": play_case("ctle");
      "regs": run_regs();
      "reset": run_reset();
      default: fail({"unknown test ", test_name});
    endcase
    idle(4);
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d failures", failures);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

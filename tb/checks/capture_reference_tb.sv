`timescale 1ns/1ps

module capture_reference_tb;

`include "capture_sizes.svh"

  logic clock = 1'b0;
  logic [INPUTS-1:0] inputs = '0;
  logic [SOURCES-1:0] source_values = '0;
  logic [FLAT_BITS-1:0] flat;

`ifdef BERT_TOP

  logic [1535:0] adc_data;
  logic [7:0] adc_valid;
  logic [15:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  wire [31:0] ctle_code;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire mbist_done;
  wire mbist_fail;
  wire [15:0] scan_out;

  assign {adc_data, adc_valid, apb_paddr, apb_psel, apb_penable, apb_pwrite, apb_pwdata} = inputs;
  localparam int PORT_BITS = $bits({adc_data, adc_valid, apb_paddr, apb_psel, apb_penable, apb_pwrite, apb_pwdata});

  bert_top dut (
    .core_clk(1'b0),
    .apb_clk(1'b0),
    .scan_clk(clock),
    .core_rst_n(1'b1),
    .apb_rst_n(1'b1),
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
    .test_mode(1'b1),
    .scan_en(1'b0),
    .mbist_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

`else

  logic [191:0] adc_data;
  logic adc_valid;
  logic reg_valid;
  logic reg_write;
  logic [5:0] reg_addr;
  logic [31:0] reg_wdata;
  logic snap_capture;
  wire [3:0] ctle_code;
  wire [31:0] reg_rdata;
  wire [43:0] snap_record;
  wire snap_event;
  wire [5:0] err_count;
  wire err_locked;
  wire [3:0] scan_out;

  assign {adc_data, adc_valid, reg_valid, reg_write, reg_addr, reg_wdata, snap_capture} = inputs;
  localparam int PORT_BITS = $bits({adc_data, adc_valid, reg_valid, reg_write, reg_addr, reg_wdata, snap_capture});

  lane_tile dut (
    .core_clk(clock),
    .rst_n(1'b1),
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
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out)
  );

`endif

`include "capture_reference.svh"

  int patterns;
  int minimum;
  string state_file;
  string inputs_file;
  string sources_file;
  string output_file;
  int states;
  int input_values;
  int source_log;
  int output_log;

  // one clock edge from each deposited state, after the clock gates' latches settle with the clock low
  task automatic capture(output logic [BITS-1:0] captured);
    logic [BITS-1:0] state;
    if ($fscanf(states, "%h\n", state) != 1 || $isunknown(state) ||
        $fscanf(input_values, "%h\n", inputs) != 1 || $isunknown(inputs))
      $fatal(1, "SCAN CAPTURE FAIL: %s or %s is short", state_file, inputs_file);
    deposit(state);
    #4;
    clock = 1'b1;
    #1;
    report(captured);
    #5;
    clock = 1'b0;
  endtask

  initial begin
    logic [BITS-1:0] captured;
    bit [BITS-1:0] zero_now;
    bit [BITS-1:0] one_now;
    bit [BITS-1:0] seen_zero;
    bit [BITS-1:0] seen_one;
    int held;
    int kept;

    if (PORT_BITS != INPUTS)
      $fatal(1, "SCAN CAPTURE FAIL: %0d random input bits in the patterns, %0d in the bench", INPUTS, PORT_BITS);
    if (!$value$plusargs("patterns=%d", patterns) || !$value$plusargs("state=%s", state_file) ||
        !$value$plusargs("inputs=%s", inputs_file) || !$value$plusargs("reference=%s", output_file))
      $fatal(1, "SCAN CAPTURE FAIL: needs +patterns, and +state, +inputs and +reference files");
    states = $fopen(state_file, "r");
    input_values = $fopen(inputs_file, "r");
    output_log = $fopen(output_file, "w");
    if (patterns < 1 || states == 0 || input_values == 0 || output_log == 0)
      $fatal(1, "SCAN CAPTURE FAIL: no patterns, or cannot open the pattern and output files");
    check_flat();
    force_sources();

    // screening keeps the first candidates and then each one that gives some register bit a new value, with
    // the SRAM outputs unknown
    if ($test$plusargs("screen")) begin
      if (!$value$plusargs("minimum=%d", minimum))
        minimum = 0;
      source_values = 'x;
      seen_zero = '0;
      seen_one = '0;
      kept = 0;
      for (int candidate = 0; candidate < patterns; candidate++) begin
        capture(captured);
        zero_now = ~captured;
        one_now = captured;
        if (candidate < minimum || |(zero_now & ~seen_zero) || |(one_now & ~seen_one)) begin
          $fwrite(output_log, "%0d\n", candidate);
          kept++;
        end
        seen_zero = seen_zero | zero_now;
        seen_one = seen_one | one_now;
      end
      $fclose(output_log);
      $display("SCAN CAPTURE SCREEN DONE: %0d of %0d candidates kept, %0d register bits seen at both values",
               kept, patterns, $countones(seen_zero & seen_one));
      $finish;
    end

    if (!$value$plusargs("sources=%s", sources_file))
      $fatal(1, "SCAN CAPTURE FAIL: needs the +sources file of the netlist run");
    source_log = $fopen(sources_file, "r");
    if (source_log == 0)
      $fatal(1, "SCAN CAPTURE FAIL: cannot read %s", sources_file);
    for (int pattern = 0; pattern < patterns; pattern++) begin
      if ($fscanf(source_log, "%b %d\n", source_values, held) != 2)
        $fatal(1, "SCAN CAPTURE FAIL: %s has no line for pattern %0d", sources_file, pattern);
      capture(captured);
      $fwrite(output_log, "%b\n", captured);
    end
    $fclose(output_log);
    $display("SCAN CAPTURE REFERENCE DONE: %0d patterns, %0d register bits each", patterns, BITS);
    $finish;
  end

endmodule

`timescale 1ns/1ps

module scan_capture_tb;

  localparam real PERIOD = 10.0;

`ifdef BERT_TOP
  localparam int CHAINS = 16;
`else
  localparam int CHAINS = 4;
`endif

`include "capture_sizes.svh"

  logic shift_clk = 1'b0;
  logic scan_enable = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [INPUTS-1:0] inputs = '0;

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

  assign {adc_data, adc_valid, apb_paddr, apb_psel, apb_penable, apb_pwrite, apb_pwdata} = inputs;
  localparam int PORT_BITS = $bits({adc_data, adc_valid, apb_paddr, apb_psel, apb_penable, apb_pwrite, apb_pwdata});

  // functional clocks rest low, test_mode selects scan_clk at both clock roots
  bert_top dut (
    .core_clk(1'b0),
    .apb_clk(1'b0),
    .scan_clk(shift_clk),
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
    .scan_en(scan_enable),
    .mbist_mode(1'b0),
    .scan_in(scan_in),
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

  assign {adc_data, adc_valid, reg_valid, reg_write, reg_addr, reg_wdata, snap_capture} = inputs;
  localparam int PORT_BITS = $bits({adc_data, adc_valid, reg_valid, reg_write, reg_addr, reg_wdata, snap_capture});

  lane_tile dut (
    .core_clk(shift_clk),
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
    .scan_en(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

`endif

`include "capture_netlist.svh"

  int patterns;
  string load_file;
  string inputs_file;
  string unload_file;
  string sources_file;
  int loads;
  int input_values;
  int unload;
  int source_log;
  int unknown_sources;

  function automatic logic [CHAINS-1:0] next_load();
    logic [CHAINS-1:0] word;
    if ($fscanf(loads, "%h\n", word) != 1 || $isunknown(word))
      $fatal(1, "SCAN CAPTURE FAIL: %s is short", load_file);
    return word;
  endfunction

  // scan_in changes a quarter period after the rising edge, scan_out is read just before the next one
  task automatic shift(input logic [CHAINS-1:0] value, input bit record, input bit last);
    #(PERIOD / 4.0);
    scan_in = value;
    #(PERIOD / 4.0);
    shift_clk = 1'b0;
    // memories get known contents before the last shift edge, whose read the capture sees
    if (last)
      fill_memories();
    #(PERIOD * 0.4);
    if (record)
      $fwrite(unload, "%b\n", scan_out);
    #(PERIOD * 0.1);
    shift_clk = 1'b1;
  endtask

  // scan_en falls after the last shift edge and rises again after the capture edge
  task automatic capture();
    logic [SOURCES-1:0] values;
    #(PERIOD / 4.0);
    scan_enable = 1'b0;
    if ($fscanf(input_values, "%h\n", inputs) != 1 || $isunknown(inputs))
      $fatal(1, "SCAN CAPTURE FAIL: %s is short", inputs_file);
    #(PERIOD / 4.0);
    shift_clk = 1'b0;
    #(PERIOD * 0.4);
    values = sources();
    if ($isunknown(values))
      unknown_sources++;
    $fwrite(source_log, "%b %0d\n", values, synchronizers_set());
    #(PERIOD * 0.1);
    shift_clk = 1'b1;
    #(PERIOD / 8.0);
    scan_enable = 1'b1;
  endtask

  initial begin
    if (PORT_BITS != INPUTS)
      $fatal(1, "SCAN CAPTURE FAIL: %0d random input bits in the patterns, %0d in the bench", INPUTS, PORT_BITS);
    if (!$value$plusargs("patterns=%d", patterns) || !$value$plusargs("load=%s", load_file) ||
        !$value$plusargs("inputs=%s", inputs_file) || !$value$plusargs("unload=%s", unload_file) ||
        !$value$plusargs("sources=%s", sources_file))
      $fatal(1, "SCAN CAPTURE FAIL: needs +patterns, and +load, +inputs, +unload and +sources files");
    loads = $fopen(load_file, "r");
    input_values = $fopen(inputs_file, "r");
    unload = $fopen(unload_file, "w");
    source_log = $fopen(sources_file, "w");
    if (patterns < 1 || loads == 0 || input_values == 0 || unload == 0 || source_log == 0)
      $fatal(1, "SCAN CAPTURE FAIL: no patterns, or cannot open the pattern and output files");
    unknown_sources = 0;

    // each load unloads the captures of the pattern before it, and a last pass of zeros unloads the last
    for (int pattern = 0; pattern <= patterns; pattern++) begin
      for (int cycle = 0; cycle < LONGEST; cycle++)
        shift(pattern < patterns ? next_load() : '0, pattern > 0, pattern < patterns && cycle == LONGEST - 1);
      if (pattern < patterns)
        capture();
    end
    $fclose(unload);
    $fclose(source_log);
    $display("SCAN CAPTURE NETLIST DONE: %0d patterns of %0d shifts and one capture edge, %0d with an SRAM %s",
             patterns, LONGEST, unknown_sources, $sformatf("output unknown, at %0.1f us", $realtime / 1000.0));
    $finish;
  end

endmodule

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD = 10.0;
  localparam int FLUSH = 64;

`ifdef BERT_TOP
  localparam int CHAINS = 16;
`else
  localparam int CHAINS = 4;
`endif

  logic shift_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // length and inversion of each chain, as traced in the netlist
  logic [31:0] chain_table [2 * CHAINS];
  int length [CHAINS];
  logic invert [CHAINS];
  logic [CHAINS-1:0] history [$];

  int failures = 0;
  int checked = 0;
  int longest = 0;
  string table_file;

`ifdef BERT_TOP

  wire [31:0] ctle_code;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire mbist_done;
  wire mbist_fail;

  bert_top dut (
    .core_clk(1'b0),
    .apb_clk(1'b0),
    .scan_clk(shift_clk),
    .core_rst_n(1'b1),
    .apb_rst_n(1'b1),
    .adc_data('0),
    .adc_valid('0),
    .ctle_code(ctle_code),
    .apb_paddr('0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_pwdata('0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .mbist_mode(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

`else

  wire [3:0] ctle_code;
  wire [31:0] reg_rdata;
  wire [43:0] snap_record;
  wire snap_event;
  wire [5:0] err_count;
  wire err_locked;

  lane_tile dut (
    .core_clk(shift_clk),
    .rst_n(1'b1),
    .adc_data('0),
    .adc_valid(1'b0),
    .ctle_code(ctle_code),
    .reg_valid(1'b0),
    .reg_write(1'b0),
    .reg_addr('0),
    .reg_wdata('0),
    .reg_rdata(reg_rdata),
    .snap_capture(1'b0),
    .snap_record(snap_record),
    .snap_event(snap_event),
    .err_count(err_count),
    .err_locked(err_locked),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

`endif

  initial begin
    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "SCAN SHIFT FAIL: no +chains=FILE with the traced chain lengths");
    end
    $readmemh(table_file, chain_table);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_table[2 * chain]) || chain_table[2 * chain] == 0) begin
        $fatal(1, "SCAN SHIFT FAIL: %s has no length for chain %0d", table_file, chain);
      end
      length[chain] = chain_table[2 * chain];
      invert[chain] = chain_table[2 * chain + 1][0];
      if (length[chain] > longest) longest = length[chain];
    end

    // inputs change a quarter period after the rising edge, outputs are read just before the next one
    for (int cycle = 0; cycle < longest + FLUSH; cycle++) begin
      #(PERIOD / 4.0);
      scan_in = CHAINS'($urandom);
      history.push_back(scan_in);
      #(PERIOD / 4.0);
      shift_clk = 1'b0;
      #(PERIOD * 0.4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          checked++;
          if (scan_out[chain] !== (history[cycle - length[chain]][chain] ^ invert[chain])) begin
            failures++;
            if (failures <= 10) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       history[cycle - length[chain]][chain] ^ invert[chain]);
            end
          end
        end
      end
      #(PERIOD * 0.1);
      shift_clk = 1'b1;
    end

    if (failures != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d bits differ", failures, checked);
    end
    else begin
      $display("SCAN SHIFT PASS: %0d chains, longest %0d flops, %0d bits checked", CHAINS, longest, checked);
    end
    $finish;
  end

endmodule

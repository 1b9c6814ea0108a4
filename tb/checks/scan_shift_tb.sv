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

  task automatic shift(input logic [CHAINS-1:0] value, output logic [CHAINS-1:0] seen);
    #(PERIOD / 4.0);
    scan_in = value;
    #(PERIOD / 4.0);
    shift_clk = 1'b0;
    #(PERIOD * 0.4);
    seen = scan_out;
    #(PERIOD * 0.1);
    shift_clk = 1'b1;
  endtask

  // chain length from a single one shifted into chains of zeros
  task automatic measure_lengths();
    logic [CHAINS-1:0] seen;
    int arrival [CHAINS];
    int errors;

    errors = 0;
    repeat (longest + FLUSH) shift('0, seen);
    foreach (arrival[chain]) arrival[chain] = -1;
    for (int cycle = 0; cycle < 2 * longest + FLUSH; cycle++) begin
      shift({CHAINS{cycle == 0}}, seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (seen[chain] === invert[chain])
          continue;
        if ($isunknown(seen[chain]) || arrival[chain] >= 0) begin
          errors++;
          if (errors <= 10)
            $display("chain %0d cycle %0d: scan_out %b after the marker", chain, cycle, seen[chain]);
        end
        else
          arrival[chain] = cycle;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (arrival[chain] < 0) begin
        errors++;
        $display("chain %0d: marker never reached scan_out in %0d cycles", chain, 2 * longest + FLUSH);
      end
      else begin
        $display("chain %0d: marker at scan_out after %0d cycles, traced %0d flops%s", chain, arrival[chain],
                 length[chain], arrival[chain] == length[chain] ? "" : ", MISMATCH");
        if (arrival[chain] != length[chain])
          errors++;
      end
    end
    if (errors != 0)
      $error("SCAN LENGTH FAIL: %0d errors", errors);
    else
      $display("SCAN LENGTH PASS: %0d chains as long as traced, at %0.1f us", CHAINS, $realtime / 1000.0);
  endtask

`ifdef SCAN_STUCK

  scan_stuck_flops stuck_flops ();

  // each chain is unloaded twice, after a fill of zeros and after a fill of ones, and one of the two
  // unloads turns to the stuck level exactly at the forced flop
  task automatic diagnose_stuck();
    logic [CHAINS-1:0] seen;
    int turn [2][CHAINS];
    logic level [2][CHAINS];
    int changes [2][CHAINS];
    int errors;

    errors = 0;
    for (int fill = 0; fill < 2; fill++) begin
      repeat (longest + FLUSH) shift({CHAINS{fill[0]}}, seen);
      #(PERIOD / 8.0);
      stuck_flops.apply();
      for (int chain = 0; chain < CHAINS; chain++) begin
        turn[fill][chain] = -1;
        changes[fill][chain] = 0;
      end
      for (int cycle = 0; cycle < longest + FLUSH; cycle++) begin
        shift({CHAINS{~fill[0]}}, seen);
        for (int chain = 0; chain < CHAINS; chain++) begin
          logic expected;
          expected = (cycle < length[chain] ? fill[0] : ~fill[0]) ^ invert[chain];
          if (turn[fill][chain] < 0 && seen[chain] !== expected) begin
            turn[fill][chain] = cycle;
            level[fill][chain] = seen[chain];
          end
          else if (turn[fill][chain] >= 0 && seen[chain] !== level[fill][chain])
            changes[fill][chain]++;
        end
      end
      #(PERIOD / 8.0);
      stuck_flops.remove();
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int early;
      int position;
      early = -1;
      for (int fill = 0; fill < 2; fill++)
        if (turn[fill][chain] >= 0 && turn[fill][chain] < length[chain])
          early = fill;
      if (early < 0) begin
        errors++;
        $display("chain %0d: stuck flop not detected", chain);
        continue;
      end
      position = length[chain] - turn[early][chain];
      $display("chain %0d: scan_out stuck at %b from unload cycle %0d of the %0d fill, %s",
               chain, level[early][chain], turn[early][chain], early,
               $sformatf("inferred position %0d of %0d, forced %0d (%s)", position, length[chain],
                         stuck_flops.position(chain), stuck_flops.name(chain)));
      if ($isunknown(level[early][chain]) || changes[0][chain] != 0 || changes[1][chain] != 0
          || turn[1 - early][chain] != length[chain] || level[1 - early][chain] !== level[early][chain]) begin
        errors++;
        $display("chain %0d: not a stuck-at pattern (turns %0d and %0d, %0d and %0d changes after them)", chain,
                 turn[0][chain], turn[1][chain], changes[0][chain], changes[1][chain]);
      end
      if (position != stuck_flops.position(chain))
        errors++;
    end
    if (errors != 0)
      $error("SCAN STUCK FAIL: %0d errors", errors);
    else
      $display("SCAN STUCK PASS: %0d chains, each stuck flop detected at its position, at %0.1f us", CHAINS,
               $realtime / 1000.0);
  endtask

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

    if ($test$plusargs("length"))
      measure_lengths();
    if ($test$plusargs("stuck")) begin
`ifdef SCAN_STUCK
      diagnose_stuck();
`else
      $fatal(1, "SCAN STUCK FAIL: +stuck needs the bench built with SCAN_STUCK and the stuck flop module");
`endif
    end
    $finish;
  end

endmodule

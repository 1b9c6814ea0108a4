`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 0.941;
  localparam real APB_PERIOD = 10.0;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int APB_RESET_CYCLES = 6;
  localparam int WATCH_CYCLES = 400;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  int failures = 0;
  int samples = 0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;

`ifdef BERT_TOP

  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  wire [31:0] ctle_code;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [15:0] scan_out;
  wire mbist_done;
  wire mbist_fail;

  bert_top dut (
    .core_clk(core_clk),
    .apb_clk(apb_clk),
    .scan_clk(1'b0),
    .core_rst_n(core_rst_n),
    .apb_rst_n(apb_rst_n),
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
    .test_mode(1'b0),
    .scan_en(1'b0),
    .mbist_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // apb_prdata and scan_out carry data only during an access or a shift
  wire [35:0] control = {ctle_code, apb_pready, apb_pslverr, mbist_done, mbist_fail};

  initial begin
    fork
      begin
        repeat (APB_RESET_CYCLES) @(posedge apb_clk);
        apb_rst_n <= 1'b1;
      end
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        core_rst_n <= 1'b1;
      end
    join
  end

`else

  logic rst_n = 1'b0;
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
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // snap_record is valid only after a capture, scan_out only in shift
  wire [43:0] control = {ctle_code, reg_rdata, snap_event, err_count, err_locked};

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    rst_n <= 1'b1;
  end

`endif

  // sample from the end of the reset on
  initial begin
    #(CORE_RESET_CYCLES * CORE_PERIOD + APB_PERIOD);
    repeat (WATCH_CYCLES) begin
      @(negedge core_clk);
      samples++;
      if ($isunknown(control)) begin
        failures++;
        if (failures <= 10) begin
          $display("unknown control output at %0.3f ns: %b", $realtime, control);
        end
      end
    end
    if (failures != 0) begin
      $error("RESET X FAIL: %0d of %0d samples hold X or Z", failures, samples);
    end
    else begin
      $display("RESET X PASS: %0d samples of %0d control bits", samples, $bits(control));
    end
    $finish;
  end

endmodule

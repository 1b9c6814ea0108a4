module lane_tile #(
  parameter int NUM_TAPS = 3
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic [191:0] adc_data,
  input  logic         adc_valid,
  output logic [3:0]   ctle_code,
  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [5:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  input  logic         snap_capture,
  output logic [43:0]  snap_record,
  output logic         snap_event,
  output logic [5:0]   err_count,
  output logic         err_locked,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int COLUMNS = 4;
  localparam int UIS = 8;
  localparam int STATES = 2 ** NUM_TAPS;
  localparam int TERMS = NUM_TAPS + 2;

  logic                               reset;
  logic                               port_reset;
  logic                               advance;
  logic                               threshold_load;
  logic [7*STATES-1:0]                data_thresholds;
  logic [7*2*STATES-1:0]              error_thresholds;
  logic [6*UIS-1:0]                   samples [COLUMNS];
  logic [UIS*STATES-1:0]              slicer_decisions [COLUMNS];
  logic [NUM_TAPS*STATES-1:0]         exit_maps [COLUMNS];
  logic [NUM_TAPS*STATES-1:0]         entry_maps [COLUMNS];
  logic [UIS-1:0]                     decisions [COLUMNS];
  logic [UIS-1:0]                     errors [COLUMNS];
  logic [UIS-1:0]                     decisions_delayed [COLUMNS];
  logic [NUM_TAPS-1:0]                word_tail;
  logic [NUM_TAPS-1:0]                delayed_tail;
  logic [NUM_TAPS-1:0]                previous_tail;
  logic [COLUMNS*TERMS*4-1:0]         partial_counts;
  logic [31:0]                        word_decisions;
  logic [31:0]                        word_previous;
  logic [4:0]                         adapt_enable;
  logic [3:0]                         mu_tap;
  logic [3:0]                         mu_level;
  logic [15:0]                        ctle_threshold;
  logic [15:0]                        ctle_interval;
  logic [1:0]                         poly;
  logic [7:0]                         lol_window;
  logic [15:0]                        lol_threshold;
  logic [NUM_TAPS-1:0]                tap_write;
  logic                               level_write;
  logic                               code_write;
  logic [6:0]                         write_data;
  logic                               capture;
  logic                               clear;
  logic                               resync;
  logic                               snap_capture_held;
  logic [20:0]                        taps;
  logic [6:0]                         level;
  logic [5:0]                         status;
  logic                               lock_event;
  logic [5:0]                         word_errors;
  logic                               word_checked;
  logic [47:0]                        class_counts;
  logic [55:0]                        ui_shadow;
  logic [55:0]                        checked_shadow;
  logic [47:0]                        errors_shadow;
  logic [255:0]                       class_shadow;
  logic [11:0]                        snap_errors;

  // reset and word valid at the tile edge
  // the edge registers take rst_n as it arrives, so that a word or request in
  // the first cycle after reset is captured while the core reset still ends
  assign port_reset = !rst_n;

  always_ff @(posedge core_clk) begin
    reset <= port_reset;
  end

  always_ff @(posedge core_clk) begin
    if (port_reset)
      advance <= 1'b0;
    else
      advance <= adc_valid;
  end

  // last decisions of the word in each stage, most recent in bit 0
  always_comb begin
    for (int k = 1; k <= NUM_TAPS; k++) begin
      word_tail[k-1] = decisions[COLUMNS-1][UIS-k];
      delayed_tail[k-1] = decisions_delayed[COLUMNS-1][UIS-k];
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset)
      previous_tail <= '0;
    else if (advance)
      previous_tail <= delayed_tail;
  end

  // datapath columns, ui 8g to 8g+7 in column g
  for (genvar g = 0; g < COLUMNS; g++) begin : column
    logic [NUM_TAPS-1:0] slice_prior;
    logic [NUM_TAPS-1:0] count_prior;
    logic                count_next;

    if (g == 0) begin : first
      assign slice_prior = delayed_tail;
      assign count_prior = previous_tail;
    end else begin : chained
      for (genvar k = 1; k <= NUM_TAPS; k++) begin : tail
        assign slice_prior[k-1] = decisions[g-1][UIS-k];
        assign count_prior[k-1] = decisions_delayed[g-1][UIS-k];
      end
    end

    if (g == COLUMNS - 1) begin : last
      assign count_next = decisions[0][0];
    end else begin : inner
      assign count_next = decisions_delayed[g+1][0];
    end

    adc_in #(
      .WIDTH(6*UIS)
    ) u_adc_in (
      .clk     (core_clk),
      .reset   (port_reset),
      .adc_data(adc_data[6*UIS*g +: 6*UIS]),
      .samples (samples[g])
    );

    spec_slicer #(
      .NUM_TAPS(NUM_TAPS),
      .UIS     (UIS)
    ) u_spec_slicer (
      .clk            (core_clk),
      .reset          (reset),
      .scan_enable    (scan_en),
      .advance        (advance),
      .threshold_load (threshold_load),
      .thresholds_next(data_thresholds),
      .samples        (samples[g]),
      .decisions      (slicer_decisions[g])
    );

    dfe_resolve #(
      .NUM_TAPS(NUM_TAPS),
      .UIS     (UIS)
    ) u_dfe_resolve (
      .clk             (core_clk),
      .reset           (reset),
      .scan_enable     (scan_en),
      .advance         (advance),
      .slicer_decisions(slicer_decisions[g]),
      .entry_map       (entry_maps[g]),
      .word_state      (word_tail),
      .exit_map        (exit_maps[g]),
      .decisions       (decisions[g])
    );

    err_slicer #(
      .NUM_TAPS(NUM_TAPS),
      .UIS     (UIS)
    ) u_err_slicer (
      .clk              (core_clk),
      .reset            (reset),
      .scan_enable      (scan_en),
      .advance          (advance),
      .threshold_load   (threshold_load),
      .thresholds_next  (error_thresholds),
      .samples          (samples[g]),
      .decisions        (decisions[g]),
      .prior_state      (slice_prior),
      .errors           (errors[g]),
      .decisions_delayed(decisions_delayed[g])
    );

    correlate #(
      .NUM_TAPS(NUM_TAPS),
      .UIS     (UIS)
    ) u_correlate (
      .errors       (errors[g]),
      .decisions    (decisions_delayed[g]),
      .prior_state  (count_prior),
      .next_decision(count_next),
      .counts       (partial_counts[g*TERMS*4 +: TERMS*4])
    );

    assign word_decisions[UIS*g +: UIS] = decisions[g];
    assign word_previous[UIS*g +: UIS] = decisions_delayed[g];
  end

  dfe_chain #(
    .NUM_TAPS(NUM_TAPS),
    .COLUMNS (COLUMNS)
  ) u_dfe_chain (
    .clk        (core_clk),
    .reset      (reset),
    .scan_enable(scan_en),
    .advance    (advance),
    .exit_maps  (exit_maps[0:COLUMNS-2]),
    .entry_maps (entry_maps)
  );

  lms_adapt #(
    .NUM_TAPS(NUM_TAPS),
    .COLUMNS (COLUMNS)
  ) u_lms_adapt (
    .clk             (core_clk),
    .reset           (reset),
    .scan_enable     (scan_en),
    .advance         (advance),
    .partial_counts  (partial_counts),
    .adapt_enable    (adapt_enable),
    .mu_tap          (mu_tap),
    .mu_level        (mu_level),
    .ctle_threshold  (ctle_threshold),
    .ctle_interval   (ctle_interval),
    .tap_write       (tap_write),
    .level_write     (level_write),
    .code_write      (code_write),
    .write_data      (write_data),
    .threshold_load  (threshold_load),
    .data_thresholds (data_thresholds),
    .error_thresholds(error_thresholds),
    .taps            (taps),
    .level           (level),
    .ctle_code       (ctle_code)
  );

  prbs_check u_prbs_check (
    .clk          (core_clk),
    .reset        (reset),
    .scan_enable  (scan_en),
    .advance      (advance),
    .decisions    (word_decisions),
    .previous     (word_previous),
    .poly         (poly),
    .resync       (resync),
    .lol_window   (lol_window),
    .lol_threshold(lol_threshold),
    .locked       (err_locked),
    .status       (status),
    .lock_event   (lock_event),
    .word_errors  (word_errors),
    .word_checked (word_checked),
    .class_counts (class_counts)
  );

  lane_counters u_lane_counters (
    .clk           (core_clk),
    .reset         (reset),
    .scan_enable   (scan_en),
    .advance       (advance),
    .word_errors   (word_errors),
    .word_checked  (word_checked),
    .class_counts  (class_counts),
    .capture       (capture),
    .clear         (clear),
    .snap_capture  (snap_capture_held),
    .ui_shadow     (ui_shadow),
    .checked_shadow(checked_shadow),
    .errors_shadow (errors_shadow),
    .class_shadow  (class_shadow),
    .snap_errors   (snap_errors),
    .err_count     (err_count)
  );

  lane_regs #(
    .NUM_TAPS(NUM_TAPS)
  ) u_lane_regs (
    .clk              (core_clk),
    .reset            (reset),
    .edge_reset       (port_reset),
    .reg_valid        (reg_valid),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .snap_capture     (snap_capture),
    .snap_record      (snap_record),
    .snap_event       (snap_event),
    .taps             (taps),
    .level            (level),
    .ctle_code        (ctle_code),
    .status           (status),
    .lock_event       (lock_event),
    .ui_shadow        (ui_shadow),
    .checked_shadow   (checked_shadow),
    .errors_shadow    (errors_shadow),
    .class_shadow     (class_shadow),
    .snap_errors      (snap_errors),
    .adapt_enable     (adapt_enable),
    .mu_tap           (mu_tap),
    .mu_level         (mu_level),
    .ctle_threshold   (ctle_threshold),
    .ctle_interval    (ctle_interval),
    .poly             (poly),
    .lol_window       (lol_window),
    .lol_threshold    (lol_threshold),
    .tap_write        (tap_write),
    .level_write      (level_write),
    .code_write       (code_write),
    .write_data       (write_data),
    .capture          (capture),
    .clear            (clear),
    .resync           (resync),
    .snap_capture_held(snap_capture_held)
  );

  // connected by scan insertion
  assign scan_out = 4'd0;

endmodule

diff --git a/tb/bert_top_tb.sv b/tb/bert_top_tb.sv
index 0a67f66..4bb7adc 100644
--- a/tb/bert_top_tb.sv
+++ b/tb/bert_top_tb.sv
@@ -2,7 +2,8 @@
 
 module bert_top_tb;
 
-  localparam string CASES = "tests/cases/";
+  // the bench runs from the project's root, and the cases of this release are in the patched copy
+  localparam string CASES = "build/eco/src/tests/cases/";
 
   localparam int SNAP_CTRL = 'h0000;
   localparam int SNAP_INTERVAL = 'h0004;
@@ -23,6 +24,7 @@ module bert_top_tb;
 
   localparam int MU = 'h01;
   localparam int CTLE_CFG = 'h02;
+  localparam int CTLE_LIMIT = 'h03;
   localparam int TAP1 = 'h04;
   localparam int TAP2 = 'h05;
   localparam int LEVEL = 'h07;
@@ -481,7 +483,13 @@ module bert_top_tb;
       operation = '{kind: line[0], valid: 1'b0, data: '0, address: 0, value: '0, count: 0};
       case (line[0])
         "w": fields = $sscanf(line, "w %h %h", operation.address, operation.value) - 1;
-        "d": fields = $sscanf(line, "d %d %h", operation.count, operation.data) - 1;
+        "d": begin
+          fields = $sscanf(line, "d %d %h", operation.count, operation.data) - 1;
+          // a write in the cycle of a word can't be placed over APB, so such a line is refused here
+          for (int position = 0; position < line.len(); position++)
+            if (line[position] == "w")
+              fields = 0;
+        end
         "i": fields = $sscanf(line, "i %d", operation.count);
         default: fields = 0;
       endcase
@@ -616,13 +624,14 @@ module bert_top_tb;
   // eight cases at once from a core reset; LOCK_SUMMARY and ERR_TOTAL against the model at the end
   string round_names [8];
 
-  task automatic play_round(string title);
+  task automatic play_round(string title, bit own_reset = 1'b1);
     logic [31:0] low;
     logic [31:0] high;
     logic [31:0] summary;
     int failures_before;
     failures_before = failures;
-    reset_both();
+    if (own_reset)
+      reset_both();
     apb_write(ERR_CMD, 1);
     expected_total = 0;
     fork
@@ -1011,6 +1020,7 @@ module bert_top_tb;
 
   function automatic logic [31:0] lane_reset_value(int address);
     case (address)
+      CTLE_LIMIT: return 32'h0000_0F00;
       CTLE_CODE: return 32'd8;
       CHK_CTRL: return 32'd3;
       LOL_CFG: return 32'h0010_0000;
@@ -1023,6 +1033,7 @@ module bert_top_tb;
       'h00: return 32'h0000_001F;
       MU: return 32'h0000_0F0F;
       CTLE_CFG: return 32'hFFFF_FFFF;
+      CTLE_LIMIT: return 32'h0000_0F0F;
       TAP1, TAP2, 'h06, LEVEL: return 32'h0000_007F;
       CTLE_CODE: return 32'h0000_000F;
       CHK_CTRL: return 32'h0000_0003;
@@ -1912,6 +1923,68 @@ module bert_top_tb;
     check(failures == failures_before, "mode changes through test mode under both resets");
   endtask
 
+  function automatic logic [31:0] lane_window(int lane);
+    return {20'h0, 4'(15 - lane), 4'h0, 4'(lane)};
+  endfunction
+
+  task automatic run_ctle_window();
+    int failures_before;
+
+    // CTLE_LIMIT of every lane through the top's address map
+    failures_before = failures;
+    for (int lane = 0; lane < 8; lane++)
+      apb_expect(lane_address(lane, CTLE_LIMIT), 32'h0000_0F00, $sformatf("lane %0d CTLE_LIMIT at reset", lane));
+    for (int lane = 0; lane < 8; lane++) begin
+      apb_write(lane_address(lane, CTLE_LIMIT), 32'hFFFF_FFFF);
+      apb_expect(lane_address(lane, CTLE_LIMIT), 32'h0000_0F0F, $sformatf("lane %0d CTLE_LIMIT of all ones", lane));
+      apb_expect(lane_address(lane, CTLE_CFG), 32'h0, $sformatf("lane %0d CTLE_CFG beside CTLE_LIMIT", lane));
+      apb_expect(lane_address(lane, TAP1), 32'h0, $sformatf("lane %0d TAP1 beside CTLE_LIMIT", lane));
+    end
+    for (int lane = 0; lane < 8; lane++)
+      apb_write(lane_address(lane, CTLE_LIMIT), lane_window(lane) | 32'hFFFF_F0F0);
+    for (int lane = 0; lane < 8; lane++)
+      apb_expect(lane_address(lane, CTLE_LIMIT), lane_window(lane), $sformatf("lane %0d CTLE_LIMIT of its own", lane));
+    check(failures == failures_before, "CTLE_LIMIT of every lane resets to 0x0F00 and keeps code_min and code_max alone");
+
+    // the window cases in every lane against the model, the full window in between
+    round_names = '{"ctle_window", "ctle_outside", "ctle_crossed", "ctle", "ctle_window", "ctle_outside", "ctle_crossed", "adapt_isi"};
+    play_round("CTLE window round");
+    round_names = '{"ctle", "ctle_crossed", "ctle_window", "ctle_outside", "ctle", "ctle_crossed", "ctle_window", "ctle_outside"};
+    play_round("second CTLE window round");
+  endtask
+
+  // a core reset while a window of 4 to 11 holds the code of every lane; the ctle case after it needs 0 to 15
+  task automatic run_ctle_reset();
+    int failures_before;
+    failures_before = failures;
+    for (int lane = 0; lane < 8; lane++) begin
+      apb_write(lane_address(lane, CTLE_LIMIT), 32'h0000_0B04);
+      apb_write(lane_address(lane, LEVEL), lane % 2 ? 20 : 40);
+      apb_write(lane_address(lane, ADAPT_CTRL), 32'h10);
+    end
+    for (int lane = 0; lane < 8; lane++)
+      repeat (300)
+        push_word(lane, 1'b1, {32{6'sd31}});
+    core_cycles(40);
+    for (int lane = 0; lane < 8; lane++)
+      if (ctle_code[4 * lane +: 4] !== (lane % 2 ? 4'd11 : 4'd4))
+        fail($sformatf("lane %0d: ctle_code %0d before the reset, expected the window's bound", lane,
+                       ctle_code[4 * lane +: 4]));
+
+    core_rst_n = 1'b0;
+    core_cycles(CORE_RESET_CYCLES);
+    for (int lane = 0; lane < 8; lane++)
+      lane_queue[lane].delete();
+    @(negedge apb_clk);
+    core_rst_n = 1'b1;
+    apb_cycles(4);
+    for (int lane = 0; lane < 8; lane++)
+      apb_expect(lane_address(lane, CTLE_LIMIT), 32'h0000_0F00, $sformatf("lane %0d CTLE_LIMIT after a core reset", lane));
+    round_names = '{"ctle", "ctle", "ctle", "ctle", "ctle", "ctle", "ctle", "ctle"};
+    play_round("CTLE round after a core reset in mid-adaptation", 1'b0);
+    check(failures == failures_before, "a core reset in mid-adaptation returns every lane's window to 0 to 15");
+  endtask
+
   initial begin
     void'($value$plusargs("test=%s", test_name));
     $display("test %s, core_clk period %0.3f ns", test_name, period_ns);
@@ -1931,6 +2004,8 @@ module bert_top_tb;
       "reset_apb": run_reset_apb();
       "reset_both": run_reset_both();
       "modes": run_modes();
+      "ctle_window": run_ctle_window();
+      "ctle_reset": run_ctle_reset();
       default: fail({"unknown test ", test_name});
     endcase
     apb_cycles(4);
diff --git a/tb/lane_tile_tb.sv b/tb/lane_tile_tb.sv
index 54e6558..657cf47 100644
--- a/tb/lane_tile_tb.sv
+++ b/tb/lane_tile_tb.sv
@@ -2,11 +2,13 @@
 
 module lane_tile_tb;
 
-  localparam string CASES = "tests/cases/lane/";
+  // the bench runs from the project's root, and the cases of this release are in the patched copy
+  localparam string CASES = "build/eco/src/tests/cases/lane/";
 
   localparam int ADAPT_CTRL = 'h00;
   localparam int MU = 'h01;
   localparam int CTLE_CFG = 'h02;
+  localparam int CTLE_LIMIT = 'h03;
   localparam int TAP1 = 'h04;
   localparam int TAP2 = 'h05;
   localparam int TAP3 = 'h06;
@@ -183,9 +185,11 @@ module lane_tile_tb;
     step();
   endtask
 
+  // reads drive reg_wdata at all ones, which they must ignore
   task automatic read_reg(int address, output logic [31:0] value);
     next_request = 1'b1;
     next_addr = address[5:0];
+    next_wdata = '1;
     step();
     step();
     step();
@@ -214,6 +218,7 @@ module lane_tile_tb;
     next_request = 1'b1;
     next_write = 1'b0;
     next_addr = address[5:0];
+    next_wdata = '1;
     entry.address = address;
     entry.value = value;
     entry.compare = compare;
@@ -372,6 +377,7 @@ module lane_tile_tb;
     int address;
     logic [31:0] value;
     int count;
+    bit joined;
   } operation_t;
 
   typedef struct {
@@ -392,6 +398,13 @@ module lane_tile_tb;
     return 1'b1;
   endfunction
 
+  function automatic bit joined_write(string line);
+    for (int position = 0; position < line.len(); position++)
+      if (line[position] == "w")
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
   function automatic bit load_case(string name);
     int file;
     string line;
@@ -418,10 +431,17 @@ module lane_tile_tb;
     while ($fgets(line, file) != 0) begin
       if (comment_or_empty(line))
         continue;
-      operation = '{kind: line[0], valid: 1'b0, data: '0, address: 0, value: '0, count: 0};
+      operation = '{kind: line[0], valid: 1'b0, data: '0, address: 0, value: '0, count: 0, joined: 1'b0};
       case (line[0])
         "w": fields = $sscanf(line, "w %h %h", operation.address, operation.value) - 1;
-        "d": fields = $sscanf(line, "d %d %h", operation.count, operation.data) - 1;
+        "d": begin
+          operation.joined = joined_write(line);
+          if (operation.joined)
+            fields = $sscanf(line, "d %d %h w %h %h", operation.count, operation.data, operation.address,
+                             operation.value) == 4;
+          else
+            fields = $sscanf(line, "d %d %h", operation.count, operation.data) - 1;
+        end
         "i": fields = $sscanf(line, "i %d", operation.count);
         default: fields = 0;
       endcase
@@ -476,14 +496,16 @@ module lane_tile_tb;
   endfunction
 
   // with gaps, random idle cycles go between adjacent words of the case
-  task automatic play_case(string name, bit gaps = 1'b0);
+  // without a reset of its own, the case follows one that the caller made
+  task automatic play_case(string name, bit gaps = 1'b0, bit own_reset = 1'b1);
     bit previous_valid;
     int finished;
     int errors_seen;
 
     if (!load_case(name))
       return;
-    reset_tile();
+    if (own_reset)
+      reset_tile();
     words = 0;
     due_errors.delete();
     due_lock.delete();
@@ -501,6 +523,8 @@ module lane_tile_tb;
             idle($urandom_range(1, 4));
           next_valid = operations[index].valid;
           next_data = operations[index].data;
+          if (operations[index].joined)
+            write_reg_next(operations[index].address, operations[index].value);
           step();
         end
         "i": idle(operations[index].count);
@@ -935,10 +959,12 @@ module lane_tile_tb;
     reset_tile();
     idle(2);
     failures_before = failures;
-    for (int address = 0; address < 64; address++) begin
-      void'(queue_read(address, reset_value(address), 1'b1));
-      step();
-    end
+    // twice, so that a read acting as a write of reg_wdata shows in the second pass
+    repeat (2)
+      for (int address = 0; address < 64; address++) begin
+        void'(queue_read(address, reset_value(address), 1'b1));
+        step();
+      end
     idle(4);
     sample();
     check(failures == failures_before, "every register reads its reset value and unlisted addresses read 0");
@@ -1094,6 +1120,7 @@ module lane_tile_tb;
 
   function automatic logic [31:0] reset_value(int address);
     case (address)
+      CTLE_LIMIT: return 32'h0000_0F00;
       CTLE_CODE: return 32'd8;
       CHK_CTRL: return 32'd3;
       LOL_CFG: return 32'h0010_0000;
@@ -1106,6 +1133,7 @@ module lane_tile_tb;
       ADAPT_CTRL: return 32'h0000_001F;
       MU: return 32'h0000_0F0F;
       CTLE_CFG: return 32'hFFFF_FFFF;
+      CTLE_LIMIT: return 32'h0000_0F0F;
       TAP1, TAP2, TAP3, LEVEL: return 32'h0000_007F;
       CTLE_CODE: return 32'h0000_000F;
       CHK_CTRL: return 32'h0000_0003;
@@ -1152,6 +1180,97 @@ module lane_tile_tb;
     reset_traffic = 1'b0;
   endtask
 
+  task automatic run_ctle_window();
+    string names [3] = '{"ctle_window", "ctle_outside", "ctle_crossed"};
+    foreach (names[index]) begin
+      play_case(names[index]);
+      play_case(names[index], 1'b1);
+    end
+  endtask
+
+  task automatic run_ctle_timing();
+    play_case("ctle_timing");
+    play_case("ctle_timing", 1'b1);
+  endtask
+
+  task automatic run_ctle_limit();
+    logic [31:0] patterns [5] = '{32'hFFFF_FFFF, 32'hF0F0_F0F0, 32'h0000_0A05, 32'h0000_050A, 32'h0000_0000};
+    logic [31:0] seen;
+    int failures_before;
+
+    // reset value, the two fields and nothing else
+    reset_tile();
+    idle(2);
+    expect_reg(CTLE_LIMIT, 32'h0000_0F00, "CTLE_LIMIT at reset");
+    foreach (patterns[index]) begin
+      write_reg(CTLE_LIMIT, patterns[index]);
+      void'(queue_read(CTLE_LIMIT, patterns[index] & 32'h0000_0F0F, 1'b1));
+      step();
+      idle(4);
+    end
+    write_reg(CTLE_LIMIT, 32'hFFFF_FFFF);
+    expect_reg(CTLE_LIMIT, 32'h0000_0F0F, "CTLE_LIMIT after a write of all ones");
+
+    // a read ignores reg_wdata
+    write_reg(CTLE_LIMIT, 32'h0000_0A05);
+    repeat (2) begin
+      next_request = 1'b1;
+      next_addr = CTLE_LIMIT;
+      next_wdata = 32'hFFFF_FFFF;
+      step();
+    end
+    idle(3);
+    expect_reg(CTLE_LIMIT, 32'h0000_0A05, "CTLE_LIMIT after reads with reg_wdata at all ones");
+    write_reg(CTLE_LIMIT, 32'h0000_0F0F);
+    repeat (2) begin
+      next_request = 1'b1;
+      next_addr = CTLE_LIMIT;
+      step();
+    end
+    idle(3);
+    expect_reg(CTLE_LIMIT, 32'h0000_0F0F, "CTLE_LIMIT after reads with reg_wdata at 0");
+
+    // read data held over idle cycles and writes until the next read
+    write_reg(CTLE_LIMIT, 32'h0000_0C03);
+    read_reg(CTLE_LIMIT, seen);
+    write_reg(CTLE_LIMIT, 32'h0000_0F00);
+    idle(4);
+    sample();
+    check(reg_rdata === 32'h0000_0C03, $sformatf("reg_rdata holds %h from the last read of CTLE_LIMIT", reg_rdata));
+    expect_reg(CTLE_CODE, 32'd8, "CTLE_CODE after CTLE_LIMIT writes");
+    expect_reg(CTLE_CFG, 32'd0, "CTLE_CFG after CTLE_LIMIT writes");
+    expect_reg(TAP1, 32'd0, "TAP1 after CTLE_LIMIT writes");
+
+    // a reset while the window of 4 to 11 holds the code, then the ctle case, which needs 0 to 15
+    failures_before = failures;
+    write_reg(CTLE_LIMIT, 32'h0000_0B04);
+    write_reg(LEVEL, 32'd20);
+    write_reg(ADAPT_CTRL, 32'h10);
+    repeat (12)
+      send_word({32{6'sd31}});
+    sample();
+    check(ctle_code === 4'd11, $sformatf("code_max 11 holds the code before the reset (ctle_code %0d)", ctle_code));
+    repeat (4)
+      send_word({32{6'sd31}});
+    reset_traffic = 1'b1;
+    reset_tile();
+    reset_traffic = 1'b0;
+    read_reg(CTLE_LIMIT, seen);
+    check(seen === 32'h0000_0F00, $sformatf("CTLE_LIMIT reads %h in the first cycle after a reset in adaptation", seen));
+    play_case("ctle", 1'b0, 1'b0);
+    check(failures == failures_before, "a reset in mid-adaptation returns the window to 0 to 15");
+
+    // a window written in the first cycle after a reset takes effect
+    failures_before = failures;
+    reset_tile();
+    write_reg(CTLE_LIMIT, 32'h0000_0C03);
+    write_reg(ADAPT_CTRL, 32'h10);
+    repeat (16)
+      send_word({32{6'sd31}});
+    sample();
+    check(ctle_code === 4'd12, $sformatf("CTLE_LIMIT written in the first cycle after reset (ctle_code %0d)", ctle_code));
+  endtask
+
   initial begin
     void'($value$plusargs("test=%s", test_name));
     $display("test %s, core_clk period %0.3f ns", test_name, period_ns);
@@ -1170,6 +1289,9 @@ module lane_tile_tb;
       "ctle": play_case("ctle");
       "regs": run_regs();
       "reset": run_reset();
+      "ctle_window": run_ctle_window();
+      "ctle_timing": run_ctle_timing();
+      "ctle_limit": run_ctle_limit();
       default: fail({"unknown test ", test_name});
     endcase
     idle(4);

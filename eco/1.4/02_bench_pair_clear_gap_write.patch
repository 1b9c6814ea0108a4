diff -ruN a/tb/bert_top_tb.sv b/tb/bert_top_tb.sv
--- a/tb/bert_top_tb.sv
+++ b/tb/bert_top_tb.sv
@@ -3,7 +3,7 @@
 module bert_top_tb;
 
   // the bench runs from the project's root, and the cases of this release are in the patched copy
-  localparam string CASES = "build/eco/src/tests/cases/";
+  localparam string CASES = "build/fix/src/tests/cases/";
 
   localparam int SNAP_CTRL = 'h0000;
   localparam int SNAP_INTERVAL = 'h0004;
@@ -1213,6 +1213,66 @@
     apb_write(SNAP_CTRL, 0);
   endtask
 
+  // a SNAP_CMD clear while interval captures are written. The core cycle in which the clear arrives
+  // moves against the captures with the APB cycles waited before its write, because the APB clock
+  // is not a multiple of the core clock
+  localparam int CLEAR_WAITS = 16;
+
+  task automatic check_pair(int sram, int record, string name, output logic [19:0] stamp);
+    logic [63:0] even;
+    logic [63:0] odd;
+    read_record(sram, record, even);
+    read_record(sram, record + 1, odd);
+    if (even[31:0] !== record_low(2 * sram) || odd[31:0] !== record_low(2 * sram + 1) || even[63:44] !== odd[63:44])
+      fail($sformatf("%s: SRAM %0d records %0d and %0d hold %h and %h", name, sram, record, record + 1, even, odd));
+    stamp = even[63:44];
+  endtask
+
+  task automatic run_snap_clear();
+    logic [31:0] wptr;
+    logic [19:0] first;
+    logic [19:0] second;
+    logic [19:0] last;
+    int pairs;
+    string name;
+    int failures_before;
+
+    program_lane_values();
+    apb_write(TICK_DIV, 0);
+    for (int interval = 2; interval <= 3; interval++)
+      for (int delay = 0; delay < CLEAR_WAITS; delay++) begin
+        failures_before = failures;
+        name = $sformatf("interval %0d, clear after %0d APB cycles", interval, delay);
+        apb_write(SNAP_CMD, 1);
+        apb_write(SNAP_INTERVAL, interval);
+        apb_write(SNAP_CTRL, 2);
+        apb_cycles(delay);
+        apb_write(SNAP_CMD, 1);
+        apb_write(SNAP_CTRL, 0);
+        core_cycles(20);
+
+        // even pointers at rest; the first two pairs and the last in lane order, with their stamps
+        // showing every capture between them in its own pair
+        apb_read(SNAP_WPTR, wptr);
+        for (int sram = 0; sram < 4; sram++) begin
+          pairs = wptr[8 * sram +: 8] / 2;
+          if (wptr[8 * sram] !== 1'b0)
+            fail($sformatf("%s: SRAM %0d pointer %0d at rest", name, sram, wptr[8 * sram +: 8]));
+          if (pairs < 2) begin
+            fail($sformatf("%s: SRAM %0d holds %0d records", name, sram, wptr[8 * sram +: 8]));
+            continue;
+          end
+          check_pair(sram, 0, name, first);
+          check_pair(sram, 2, name, second);
+          check_pair(sram, 2 * pairs - 2, name, last);
+          if (second - first != 20'(interval) || last - first != 20'(interval * (pairs - 1)))
+            fail($sformatf("%s: SRAM %0d pairs 0, 1 and %0d stamped %0d, %0d and %0d", name, sram, pairs - 1, first,
+                           second, last));
+        end
+        check(failures == failures_before, {name, ": pointers even and lane 2m at even records"});
+      end
+  endtask
+
   // memory BIST cases
 
   task automatic wait_bist();
@@ -2006,6 +2066,7 @@
       "modes": run_modes();
       "ctle_window": run_ctle_window();
       "ctle_reset": run_ctle_reset();
+      "snap_clear": run_snap_clear();
       default: fail({"unknown test ", test_name});
     endcase
     apb_cycles(4);
diff -ruN a/tb/lane_tile_tb.sv b/tb/lane_tile_tb.sv
--- a/tb/lane_tile_tb.sv
+++ b/tb/lane_tile_tb.sv
@@ -3,7 +3,7 @@
 module lane_tile_tb;
 
   // the bench runs from the project's root, and the cases of this release are in the patched copy
-  localparam string CASES = "build/eco/src/tests/cases/lane/";
+  localparam string CASES = "build/fix/src/tests/cases/lane/";
 
   localparam int ADAPT_CTRL = 'h00;
   localparam int MU = 'h01;
@@ -42,6 +42,7 @@
   logic [5:0] next_addr = '0;
   logic [31:0] next_wdata = '0;
   bit next_capture = 1'b0;
+  bit capture_always = 1'b0;
 
   bit tracking = 1'b0;
   int last_write_cycle = -100;
@@ -51,9 +52,11 @@
   int expect_errors [int];
   int expect_lock [int];
   int expect_code [int];
+  logic [31:0] expect_records [int];
   int due_errors [int];
   int due_lock [int];
   int due_code [int];
+  logic [31:0] due_records [int];
   bit checking = 1'b0;
   int lock_now = 0;
   bit lock_known = 1'b0;
@@ -148,7 +151,7 @@
     reg_write <= next_write;
     reg_addr <= next_addr;
     reg_wdata <= next_wdata;
-    snap_capture <= next_capture;
+    snap_capture <= next_capture || capture_always;
     if (tracking && next_rst_n && next_valid)
       word_accepted();
     if (next_request && next_write)
@@ -294,6 +297,12 @@
       else
         fail($sformatf("no k line for word %0d", word - 3));
     end
+    if (word >= 6 && expect_records.size() != 0) begin
+      if (expect_records.exists(word - 6))
+        due_records[cycle + 2] = expect_records[word - 6];
+      else
+        fail($sformatf("no s line for word %0d", word - 6));
+    end
   endfunction
 
   always @(negedge core_clk) begin
@@ -334,6 +343,11 @@
         code_known = 1'b0;
       else if (code_known && ctle_code !== code_now[3:0])
         fail($sformatf("ctle_code %0d, expected %0d", ctle_code, code_now));
+      if (due_records.exists(cycle)) begin
+        if (snap_record[31:0] !== due_records[cycle])
+          fail($sformatf("snap_record taps, level and code %h, expected %h", snap_record[31:0], due_records[cycle]));
+        due_records.delete(cycle);
+      end
     end
     if (read_due.exists(cycle)) begin
       read_result[cycle] = reg_rdata;
@@ -421,6 +435,7 @@
     expect_errors.delete();
     expect_lock.delete();
     expect_code.delete();
+    expect_records.delete();
     case_loaded = 1'b0;
 
     file = $fopen({CASES, name, ".in"}, "r");
@@ -476,6 +491,10 @@
           fields = $sscanf(line, "c %d %d", word, value);
           expect_code[word] = value;
         end
+        "s": begin
+          fields = $sscanf(line, "s %d %h", word, data);
+          expect_records[word] = data;
+        end
         "r": begin
           fields = $sscanf(line, "r %h %h", address, data);
           register_line.address = address;
@@ -497,7 +516,9 @@
 
   // with gaps, random idle cycles go between adjacent words of the case
   // without a reset of its own, the case follows one that the caller made
-  task automatic play_case(string name, bit gaps = 1'b0, bit own_reset = 1'b1);
+  // a nonzero write_gap places each write that follows a word at write_place in that many idle cycles
+  task automatic play_case(string name, bit gaps = 1'b0, bit own_reset = 1'b1, int write_gap = 0,
+                           int write_place = 0);
     bit previous_valid;
     int finished;
     int errors_seen;
@@ -510,13 +531,22 @@
     due_errors.delete();
     due_lock.delete();
     due_code.delete();
+    due_records.delete();
+    capture_always = expect_records.size() != 0;
     tracking = 1'b1;
     previous_valid = 1'b0;
     foreach (operations[index]) begin
       case (operations[index].kind)
         "w": begin
-          write_reg(operations[index].address, operations[index].value);
-          idle(2);
+          if (write_gap > 0 && previous_valid) begin
+            idle(write_place);
+            write_reg(operations[index].address, operations[index].value);
+            idle(write_gap - 1 - write_place);
+          end
+          else begin
+            write_reg(operations[index].address, operations[index].value);
+            idle(2);
+          end
         end
         "d": begin
           if (gaps && previous_valid && operations[index].valid && $urandom_range(0, 2) == 0)
@@ -543,7 +573,7 @@
     finished = words > 5 ? words - 5 : 0;
     if (expect_errors.size() != finished)
       fail($sformatf("%s: %0d e lines for %0d finished words", name, expect_errors.size(), finished));
-    if (due_errors.size() != 0 || due_lock.size() != 0 || due_code.size() != 0)
+    if (due_errors.size() != 0 || due_lock.size() != 0 || due_code.size() != 0 || due_records.size() != 0)
       fail($sformatf("%s: results still due at the end", name));
     errors_seen = 0;
     foreach (expect_errors[word])
@@ -552,6 +582,7 @@
              gaps ? " with gaps" : "", words, errors_seen, register_lines.size(), failures);
     tracking = 1'b0;
     case_loaded = 1'b0;
+    capture_always = 1'b0;
   endtask
 
   // own PRBS streams at samples of +-24, so that decisions follow the bits while taps stay small
@@ -1188,6 +1219,21 @@
     end
   endtask
 
+  // a TAP1 or LEVEL write in every cycle of gaps of 1, 3 and 6 cycles, each giving the model's results
+  task automatic run_gap_write();
+    string names [2] = '{"gap_level", "gap_tap"};
+    int gaps [3] = '{1, 3, 6};
+    int failures_before;
+    foreach (names[name])
+      foreach (gaps[gap])
+        for (int place = 0; place < gaps[gap]; place++) begin
+          failures_before = failures;
+          play_case(names[name], 1'b0, 1'b1, gaps[gap], place);
+          check(failures == failures_before, $sformatf("%s written in cycle %0d of a gap of %0d", names[name],
+                                                       place + 1, gaps[gap]));
+        end
+  endtask
+
   task automatic run_ctle_timing();
     play_case("ctle_timing");
     play_case("ctle_timing", 1'b1);
@@ -1282,6 +1328,7 @@
         play_case("adapt_gaps");
         play_case("adapt_isi", 1'b1);
         check(failures == 0, "R12 valid gaps give the results of the stream without gaps");
+        run_gap_write();
       end
       "checker": run_checker();
       "dead": run_dead();
@@ -1292,6 +1339,7 @@
       "ctle_window": run_ctle_window();
       "ctle_timing": run_ctle_timing();
       "ctle_limit": run_ctle_limit();
+      "gap_write": run_gap_write();
       default: fail({"unknown test ", test_name});
     endcase
     idle(4);

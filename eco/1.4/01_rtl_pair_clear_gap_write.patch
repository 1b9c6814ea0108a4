diff -ru a/rtl/lane/lms_adapt.sv b/rtl/lane/lms_adapt.sv
--- a/rtl/lane/lms_adapt.sv	2026-12-26 11:33:14.040757565 +0000
+++ b/rtl/lane/lms_adapt.sv	2026-12-26 11:47:29.453141602 +0000
@@ -198,12 +198,14 @@
     end
   end
 
-  // thresholds follow a tap or level write without waiting for a word
+  // thresholds follow a tap or level write at once only while no word has arrived since reset.
+  // from the first word on, the slicers' copies hold the state of words in the pipeline, so a
+  // write reaches them with the next word
   always_ff @(posedge clk) begin
     if (reset)
       refresh <= 1'b0;
     else
-      refresh <= (|tap_write) | level_write;
+      refresh <= ((|tap_write) | level_write) & ~filled[0] & ~advance;
   end
 
   assign threshold_load = advance | refresh;
diff -ru a/rtl/top/snap_ctrl.sv b/rtl/top/snap_ctrl.sv
--- a/rtl/top/snap_ctrl.sv	2026-12-26 11:33:14.041680296 +0000
+++ b/rtl/top/snap_ctrl.sv	2026-12-26 11:33:18.561664302 +0000
@@ -77,6 +77,9 @@
   // drain, one reader per sram
   logic [3:0][ENTRIES-1:0]       read_pointer;
   logic [3:0]                    record_half;
+  logic [3:0]                    entry_open;
+  logic [3:0]                    clear_waiting;
+  logic [3:0]                    clear_now;
   logic [3:0]                    drain_loaded;
   logic [3:0]                    drain_done;
   logic [3:0][19:0]              drain_time;
@@ -309,14 +312,29 @@
   end
 
   // write pointers and wrap flags
+  // a clear waits for the second record of an entry that is half written into an sram, so that
+  // lane 2m stays at an even record
+  always_comb begin
+    for (int sram = 0; sram < 4; sram++) begin
+      entry_open[sram] = !bist_mode && (record_half[sram] ^ drain_advance[sram]);
+      clear_now[sram] = (clear_pointers || clear_waiting[sram]) && !entry_open[sram];
+    end
+  end
+
   always_ff @(posedge clk) begin
-    if (!reset_n || clear_pointers) begin
+    if (!reset_n) begin
       write_pointer <= '0;
       wrap <= '0;
+      clear_waiting <= '0;
     end
     else begin
       for (int sram = 0; sram < 4; sram++) begin
-        if (drain_advance[sram]) begin
+        clear_waiting[sram] <= (clear_pointers || clear_waiting[sram]) && entry_open[sram];
+        if (clear_now[sram]) begin
+          write_pointer[sram] <= '0;
+          wrap[sram] <= 1'b0;
+        end
+        else if (drain_advance[sram]) begin
           write_pointer[sram] <= write_pointer[sram] + 8'd1;
           if (write_pointer[sram] == 8'hFF) begin
             wrap[sram] <= 1'b1;

diff --git a/rtl/lane/lane_regs.sv b/rtl/lane/lane_regs.sv
index 9fd0c47..38c22ed 100644
--- a/rtl/lane/lane_regs.sv
+++ b/rtl/lane/lane_regs.sv
@@ -27,6 +27,8 @@ module lane_regs #(
   output logic [3:0]          mu_level,
   output logic [15:0]         ctle_threshold,
   output logic [15:0]         ctle_interval,
+  output logic [3:0]          code_min,
+  output logic [3:0]          code_max,
   output logic [1:0]          poly,
   output logic [7:0]          lol_window,
   output logic [15:0]         lol_threshold,
@@ -43,6 +45,7 @@ module lane_regs #(
   localparam logic [5:0] ADAPT_CTRL = 6'h00;
   localparam logic [5:0] MU = 6'h01;
   localparam logic [5:0] CTLE_CFG = 6'h02;
+  localparam logic [5:0] CTLE_LIMIT = 6'h03;
   localparam logic [5:0] TAP1 = 6'h04;
   localparam logic [5:0] LEVEL = 6'h07;
   localparam logic [5:0] CTLE_CODE = 6'h08;
@@ -96,6 +99,8 @@ module lane_regs #(
       mu_level <= '0;
       ctle_threshold <= '0;
       ctle_interval <= '0;
+      code_min <= 4'd0;
+      code_max <= 4'd15;
       poly <= 2'd3;
       lol_window <= 8'd0;
       lol_threshold <= 16'd16;
@@ -110,6 +115,10 @@ module lane_regs #(
           ctle_threshold <= request_data[15:0];
           ctle_interval <= request_data[31:16];
         end
+        CTLE_LIMIT: begin
+          code_min <= request_data[3:0];
+          code_max <= request_data[11:8];
+        end
         CHK_CTRL: poly <= request_data[1:0];
         LOL_CFG: begin
           lol_window <= request_data[7:0];
@@ -151,6 +160,10 @@ module lane_regs #(
         read_data[11:8] = mu_level;
       end
       CTLE_CFG: read_data = {ctle_interval, ctle_threshold};
+      CTLE_LIMIT: begin
+        read_data[3:0] = code_min;
+        read_data[11:8] = code_max;
+      end
       6'h04: read_data[6:0] = taps[6:0];
       6'h05: read_data[6:0] = taps[13:7];
       6'h06: read_data[6:0] = taps[20:14];
diff --git a/rtl/lane/lane_tile.sv b/rtl/lane/lane_tile.sv
index 3f64289..b412665 100644
--- a/rtl/lane/lane_tile.sv
+++ b/rtl/lane/lane_tile.sv
@@ -50,6 +50,8 @@ module lane_tile #(
   logic [3:0]                         mu_level;
   logic [15:0]                        ctle_threshold;
   logic [15:0]                        ctle_interval;
+  logic [3:0]                         code_min;
+  logic [3:0]                         code_max;
   logic [1:0]                         poly;
   logic [7:0]                         lol_window;
   logic [15:0]                        lol_threshold;
@@ -223,6 +225,8 @@ module lane_tile #(
     .mu_level        (mu_level),
     .ctle_threshold  (ctle_threshold),
     .ctle_interval   (ctle_interval),
+    .code_min        (code_min),
+    .code_max        (code_max),
     .tap_write       (tap_write),
     .level_write     (level_write),
     .code_write      (code_write),
@@ -302,6 +306,8 @@ module lane_tile #(
     .mu_level         (mu_level),
     .ctle_threshold   (ctle_threshold),
     .ctle_interval    (ctle_interval),
+    .code_min         (code_min),
+    .code_max         (code_max),
     .poly             (poly),
     .lol_window       (lol_window),
     .lol_threshold    (lol_threshold),
diff --git a/rtl/lane/lms_adapt.sv b/rtl/lane/lms_adapt.sv
index 0141ce6..95a2215 100644
--- a/rtl/lane/lms_adapt.sv
+++ b/rtl/lane/lms_adapt.sv
@@ -12,6 +12,8 @@ module lms_adapt #(
   input  logic [3:0]                          mu_level,
   input  logic [15:0]                         ctle_threshold,
   input  logic [15:0]                         ctle_interval,
+  input  logic [3:0]                          code_min,
+  input  logic [3:0]                          code_max,
   input  logic [NUM_TAPS-1:0]                 tap_write,
   input  logic                                level_write,
   input  logic                                code_write,
@@ -157,9 +159,9 @@ module lms_adapt #(
         pre_acc_next = saturated[15:0];
         interval_count_next = counted;
       end
-      if (step_up && ctle_code != 4'd15)
+      if (step_up && ctle_code < code_max)
         code_next = ctle_code + 4'd1;
-      if (step_down && ctle_code != 4'd0)
+      if (step_down && ctle_code > code_min)
         code_next = ctle_code - 4'd1;
     end
   end

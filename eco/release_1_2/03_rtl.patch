diff -ruN -x __pycache__ base/rtl/himalia_scl.sv new/rtl/himalia_scl.sv
--- base/rtl/himalia_scl.sv
+++ new/rtl/himalia_scl.sv
@@ -216,6 +216,7 @@
   logic [4:0]  hist_shift;
   logic        hist_clear;
   logic        hist_busy;
+  logic        valley_busy;
 
   logic        wt_req;
   logic        wt_write;
@@ -330,6 +331,7 @@
     .stat_drop        (stat_drop),
     .stat_first_valid (stat_first_valid),
     .hist_busy        (hist_busy),
+    .valley_busy      (valley_busy),
     .row_valid        (row_valid),
     .row_data         (row_data),
     .row_index        (row_index)
@@ -590,7 +592,8 @@
     .touch_issue_valid (touch_issue_valid),
     .touch_issue_site  (touch_issue_site),
     .touch_write_valid (touch_write_valid),
-    .touch_write_site  (touch_write_site)
+    .touch_write_site  (touch_write_site),
+    .valley_busy       (valley_busy)
   );
 
 endmodule
diff -ruN -x __pycache__ base/rtl/scl_regs.sv new/rtl/scl_regs.sv
--- base/rtl/scl_regs.sv
+++ new/rtl/scl_regs.sv
@@ -61,6 +61,7 @@
   input  logic        stat_drop,
   input  logic        stat_first_valid,
   input  logic        hist_busy,
+  input  logic        valley_busy,
 
   input  logic        row_valid,
   input  logic [63:0] row_data,
@@ -86,7 +87,7 @@
   localparam logic [3:0] REG_DROP_COUNT = 4'hc;
   localparam logic [3:0] REG_LAST_TOTALS = 4'hd;
 
-  localparam logic [31:0] BLOCK_ID = 32'h53434c01;
+  localparam logic [31:0] BLOCK_ID = 32'h53434c12;
 
   typedef enum logic [2:0] {
     IDLE,
@@ -383,7 +384,7 @@
       REG_HIST_BASE: register_value = {11'd0, hist_base};
       REG_HIST_SHIFT: register_value = {27'd0, hist_shift};
       REG_VALLEY_MIN: register_value = {24'd0, valley_min};
-      REG_STATUS: register_value = {30'd0, stat_first_valid, hist_busy};
+      REG_STATUS: register_value = {29'd0, valley_busy, stat_first_valid, hist_busy};
       REG_IMAGE_COUNT: register_value = {16'd0, image_count};
       REG_CLOSED_COUNT: register_value = {16'd0, closed_count};
       REG_NOFIRST_COUNT: register_value = {16'd0, nofirst_count};
diff -ruN -x __pycache__ base/rtl/scl_valley_search.sv new/rtl/scl_valley_search.sv
--- base/rtl/scl_valley_search.sv
+++ new/rtl/scl_valley_search.sv
@@ -38,7 +38,9 @@
   input  logic        touch_issue_valid,
   input  logic [7:0]  touch_issue_site,
   input  logic        touch_write_valid,
-  input  logic [7:0]  touch_write_site
+  input  logic [7:0]  touch_write_site,
+
+  output logic        valley_busy
 );
 
   typedef enum logic [3:0] {
@@ -61,6 +63,10 @@
     gate_enable <= rst || valley_enable || state != IDLE;
   end
 
+  // The gate enable, not the state, tells software that the search has stopped: the state
+  // passes through IDLE for one cycle between sites while the search is enabled.
+  assign valley_busy = gate_enable;
+
   scl_clock_gate u_clock_gate (
     .clk         (clk),
     .enable      (gate_enable),

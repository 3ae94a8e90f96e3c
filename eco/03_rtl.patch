diff -ruN base/rtl/himalia_scl.sv new/rtl/himalia_scl.sv
--- base/rtl/himalia_scl.sv
+++ new/rtl/himalia_scl.sv
@@ -252,6 +252,11 @@
   logic        stat_drop;
   logic        stat_first_valid;
 
+  logic        row_valid;
+  logic [63:0] row_data;
+  logic [3:0]  row_index;
+  logic        row_image;
+
   scl_ahb_slave u_ahb_slave (
     .clk             (hclk),
     .reset           (ahb_reset),
@@ -324,7 +329,10 @@
     .stat_nofirst     (stat_nofirst),
     .stat_drop        (stat_drop),
     .stat_first_valid (stat_first_valid),
-    .hist_busy        (hist_busy)
+    .hist_busy        (hist_busy),
+    .row_valid        (row_valid),
+    .row_data         (row_data),
+    .row_index        (row_index)
   );
 
   // Line buffer and lanes
@@ -428,10 +436,6 @@
   logic [20:0] hist_score0;
   logic [7:0]  hist_site1;
   logic [20:0] hist_score1;
-  logic        row_valid;
-  logic [63:0] row_data;
-  logic [3:0]  row_index;
-  logic        row_image;
 
   scl_correction #(
     .NUM_LANES (NUM_LANES)
diff -ruN base/rtl/scl_ahb_slave.sv new/rtl/scl_ahb_slave.sv
--- base/rtl/scl_ahb_slave.sv
+++ new/rtl/scl_ahb_slave.sv
@@ -41,7 +41,8 @@
   localparam logic [3:0] REG_HIST_SHIFT = 4'h5;
   localparam logic [3:0] REG_HIST_CLEAR = 4'h6;
   localparam logic [3:0] REG_STATUS = 4'h8;
-  localparam logic [3:0] REG_LAST = 4'hc;
+  localparam logic [3:0] REG_LAST_TOTALS = 4'hd;
+  localparam logic [3:0] REG_LAST = 4'hd;
 
   typedef enum logic [2:0] {
     IDLE,
@@ -98,7 +99,7 @@
     if (address[15:6] == 10'd0 && register_index <= REG_LAST) begin
       mapped = 1'b1;
       if (write) begin
-        allowed = register_index != REG_ID && register_index != REG_STATUS;
+        allowed = register_index != REG_ID && register_index != REG_STATUS && register_index != REG_LAST_TOTALS;
         case (register_index)
           REG_GRID:
             in_range = ahb_hwdata[4:0] <= 5'd28 && ahb_hwdata[1:0] == 2'd0;
@@ -193,8 +194,10 @@
     end
   end
 
+  // A transfer that a core reset ends with ERROR leaves the read data as it was, even when the
+  // acknowledge arrives in the same cycle.
   always_ff @(posedge clk) begin
-    if (state == WAIT && ack_new)
+    if (state == WAIT && ack_new && !core_reset_view)
       ahb_hrdata <= rsp_rdata;
   end
 
diff -ruN base/rtl/scl_regs.sv new/rtl/scl_regs.sv
--- base/rtl/scl_regs.sv
+++ new/rtl/scl_regs.sv
@@ -60,7 +60,11 @@
   input  logic        stat_nofirst,
   input  logic        stat_drop,
   input  logic        stat_first_valid,
-  input  logic        hist_busy
+  input  logic        hist_busy,
+
+  input  logic        row_valid,
+  input  logic [63:0] row_data,
+  input  logic [3:0]  row_index
 );
 
   localparam logic [1:0] TARGET_REGISTER = 2'd0;
@@ -80,6 +84,7 @@
   localparam logic [3:0] REG_CLOSED_COUNT = 4'ha;
   localparam logic [3:0] REG_NOFIRST_COUNT = 4'hb;
   localparam logic [3:0] REG_DROP_COUNT = 4'hc;
+  localparam logic [3:0] REG_LAST_TOTALS = 4'hd;
 
   localparam logic [31:0] BLOCK_ID = 32'h53434c01;
 
@@ -112,6 +117,20 @@
   logic [15:0] nofirst_count;
   logic [15:0] drop_count;
 
+  logic [4:0]  row_occupied;
+  logic [4:0]  row_erasure;
+  logic        count_valid;
+  logic        count_first;
+  logic        count_done;
+  logic [4:0]  count_occupied;
+  logic [4:0]  count_erasure;
+  logic [8:0]  image_occupied;
+  logic [8:0]  image_erasure;
+  logic [8:0]  next_occupied;
+  logic [8:0]  next_erasure;
+  logic [8:0]  last_occupied;
+  logic [8:0]  last_erasure;
+
   logic        copy_ack_sync;
   logic [2:0]  copy_holdoff;
 
@@ -309,6 +328,52 @@
     end
   end
 
+  // Image totals
+  // Every row word is counted as the decision emits it, before the flag buffer can drop it. The
+  // row's counts are registered, and one cycle later row 0 starts the sums, or the image's last row
+  // is added and the sums are copied to the totals. A closed image, whose last row comes without
+  // stat_image_done, leaves the totals as they were.
+  always_comb begin
+    row_occupied = 5'd0;
+    row_erasure = 5'd0;
+    for (int column = 0; column < 16; column++) begin
+      row_occupied = row_occupied + 5'(row_data[4*column]);
+      row_erasure = row_erasure + 5'(row_data[4*column+1]);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      count_valid <= 1'b0;
+      count_done <= 1'b0;
+    end else begin
+      count_valid <= row_valid;
+      count_done <= stat_image_done;
+    end
+    count_first <= row_index == 4'd0;
+    count_occupied <= row_occupied;
+    count_erasure <= row_erasure;
+  end
+
+  assign next_occupied = (count_first ? 9'd0 : image_occupied) + 9'(count_occupied);
+  assign next_erasure = (count_first ? 9'd0 : image_erasure) + 9'(count_erasure);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      image_occupied <= '0;
+      image_erasure <= '0;
+      last_occupied <= '0;
+      last_erasure <= '0;
+    end else if (count_valid) begin
+      image_occupied <= next_occupied;
+      image_erasure <= next_erasure;
+      if (count_done) begin
+        last_occupied <= next_occupied;
+        last_erasure <= next_erasure;
+      end
+    end
+  end
+
   always_comb begin
     case (register_index)
       REG_ID: register_value = BLOCK_ID;
@@ -323,6 +388,7 @@
       REG_CLOSED_COUNT: register_value = {16'd0, closed_count};
       REG_NOFIRST_COUNT: register_value = {16'd0, nofirst_count};
       REG_DROP_COUNT: register_value = {16'd0, drop_count};
+      REG_LAST_TOTALS: register_value = {7'd0, last_erasure, 7'd0, last_occupied};
       default: register_value = 32'd0;
     endcase
   end

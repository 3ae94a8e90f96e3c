diff --git a/tb/bench_ahb.svh b/tb/bench_ahb.svh
index fc39b29..dd6f632 100644
--- a/tb/bench_ahb.svh
+++ b/tb/bench_ahb.svh
@@ -9,16 +9,29 @@
   int          ahb_transfers = 0;
   int          ahb_address_phases = 0;
   realtime     ahb_address_time = 0.0;
+  longint      ahb_address_edge = 0;
   realtime     ahb_done_time = 0.0;
   int          ahb_wait_limit = 2000;
 
+  // A caller that sets ahb_next_urgent goes ahead of every other waiting caller. Without it a
+  // loop of transfers, which takes the bus again in the time step that frees it, starves the rest.
+  bit          ahb_next_urgent = 0;
+  int          ahb_urgent_waiting = 0;
+
   // The caller may be anywhere; the address is driven right after an hclk edge.
   task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                               input logic [2:0] size, input logic [1:0] trans,
                               output logic [31:0] rdata, output bit error, output bit aborted);
     int waits;
-    while (ahb_lock)
+    bit urgent;
+    urgent = ahb_next_urgent;
+    ahb_next_urgent = 0;
+    if (urgent)
+      ahb_urgent_waiting++;
+    while (ahb_lock || (!urgent && ahb_urgent_waiting > 0))
       @(posedge hclk);
+    if (urgent)
+      ahb_urgent_waiting--;
     ahb_lock = 1;
     if ($realtime != hclk_edge_time)
       @(posedge hclk);
@@ -39,6 +52,7 @@
           aborted = 1;
       end while (!aborted && !ahb_hready);
       ahb_address_time = $realtime;
+      ahb_address_edge = core_edge_count;
       ahb_address_phases++;
 
       // data phase
@@ -152,6 +166,12 @@
   function automatic void check_read_data(logic [15:0] address, logic [31:0] rdata, logic [31:0] mask);
     logic [31:0] expected;
     int s;
+    if (address == 16'h0034) begin
+      totals_check(rdata, mask, ahb_address_time, ahb_address_edge);
+      return;
+    end
+    if (address == 16'h0024 && mask == 32'hFFFF_FFFF)
+      totals_count_seen(rdata, ahb_address_time, ahb_address_edge);
     expected = model.ahb_read(address);
     if (is_histogram(address)) begin
       s = (address - 16'h8000) / 16;
@@ -195,7 +215,7 @@
   endtask
 
   task automatic read_all_registers();
-    for (int address = 0; address < 16'h0034; address += 4)
+    for (int address = 0; address < 16'h0038; address += 4)
       if (address != 16'h0018)
         ahb_read_model(address[15:0]);
   endtask
diff --git a/tb/bench_camera.svh b/tb/bench_camera.svh
index 717915c..18f0d89 100644
--- a/tb/bench_camera.svh
+++ b/tb/bench_camera.svh
@@ -45,6 +45,7 @@
     grid_last = model.run_image(record.beats);
     if (reset_in_progress())
       model.last_image_uncertain();
+    totals_image_started(image_index, model.image_totals, !model.closed, reset_in_progress());
     if (history_enabled && slot >= 0 && slot < 512)
       for (int s = 0; s < 256; s++)
         for (int b = 0; b < 16; b++)
@@ -82,6 +83,8 @@
         grid_last_edge[cam_current_image] = core_edge_count;
       cam_grid_last_count++;
     end
+    if (cam_current_image >= 0)
+      totals_beat(cam_current_image, cam_beat_index, cam_current_grid_last);
   endfunction
 
   // A beat is held until it is taken; the gap field gives idle cycles before it.
diff --git a/tb/bench_cases.svh b/tb/bench_cases.svh
index f46ba90..6d8259c 100644
--- a/tb/bench_cases.svh
+++ b/tb/bench_cases.svh
@@ -1,5 +1,10 @@
 // Vector cases from tests/cases: loading, a zero-time check against the bench model, and the script
 
+// A patched copy of the sources runs from the project's root with its own vectors, and names their folder.
+`ifndef CASE_DIR
+`define CASE_DIR "tests/cases/"
+`endif
+
   localparam int OP_END         = 8'h00;
   localparam int OP_WRITE       = 8'h01;
   localparam int OP_WRITE_ERROR = 8'h02;
@@ -35,7 +40,7 @@
     string path;
     int line_count;
     case_name = name;
-    path = {"tests/cases/", name, "/"};
+    path = {`CASE_DIR, name, "/"};
     for (int i = 0; i < 5; i++)
       case_meta[i] = 0;
     $readmemh({path, "meta.hex"}, case_meta);
diff --git a/tb/bench_flags.svh b/tb/bench_flags.svh
index d2ab4b7..d15506f 100644
--- a/tb/bench_flags.svh
+++ b/tb/bench_flags.svh
@@ -101,6 +101,7 @@
         flags_received++;
         case_flags_received++;
         if (row == 4'd15) begin
+          totals_image_left(expected.image_index);
           if (expected.image_index > last_finished_image)
             last_finished_image = expected.image_index;
           if (grid_last_edge.exists(expected.image_index)) begin
@@ -183,6 +184,7 @@
       end
       @(posedge clk_core);
     end
+    wait_totals_idle();
   endtask
 
   // Wait until this case has received a number of words.
@@ -200,4 +202,5 @@
         fail($sformatf("timed out waiting for flag words: %0d of %0d received in case %s", case_flags_received, count, case_name));
       @(posedge clk_core);
     end
+    wait_totals_idle();
   endtask
diff --git a/tb/bench_tests.svh b/tb/bench_tests.svh
index 7b836d1..4531e40 100644
--- a/tb/bench_tests.svh
+++ b/tb/bench_tests.svh
@@ -38,6 +38,7 @@
 
   function automatic void core_reset_released();
     model.reset_core();
+    totals_core_released();
     if (core_clear_cut)
       for (int s = 0; s < 256; s++)
         model.unknown[s] = 1;
@@ -51,6 +52,7 @@
     ahb_transfers_base = ahb_transfers;
     case_pristine = 0;
     histograms_uncertain();
+    totals_reset_started();
     flags_make_optional();
     if ($realtime - hist_clear_time < 512.0 * period_ns + 1000.0)
       core_clear_cut = 1;
@@ -64,6 +66,7 @@
     rst_cam_n = 1'b0;
     case_pristine = 0;
     histograms_uncertain();
+    totals_reset_started();
     flags_make_optional();
     model.reset_cam();
     #(length);
@@ -142,6 +145,7 @@
     ahb_read_model(REG_NOFIRST);
     ahb_read_model(REG_DROPS);
     ahb_read_model(REG_STATUS, 32'h2);
+    ahb_read_model(REG_LAST_TOTALS);
   endtask
 
   // a sample of table words, which every reset keeps
@@ -276,13 +280,19 @@
       stream_segment(segment, 0);
     wait_image_beat(0, 1000);
     cam_reset_pulse(300.0);
+    ahb_read_model(REG_LAST_TOTALS);
     wait_image_beat(2, 1500);
 
     // a reset inside the next first image, with that image sent again as soon as cam_ready rises
+    // LAST_TOTALS keeps the pair of the second image meanwhile.
     fork
       cam_reset_pulse(300.0);
     join_none
     queue_after_ready_falls(2, 2, 1);
+    wait (rst_cam_n);
+    if (totals_settled.size() != 1 || totals_settled[0] != totals_pair[1])
+      fail("bench: the second image's totals are not the only value expected after the camera reset");
+    ahb_read_model(REG_LAST_TOTALS);
     wait_flags_idle(30000.0);
     traffic_on = 0;
     wait (!ahb_lock);
@@ -698,7 +708,7 @@
     logic [15:0] address;
     logic [31:0] data;
     logic [2:0] size;
-    logic [15:0] unmapped [12] = '{16'h0034, 16'h0038, 16'h00FC, 16'h1000, 16'h1FFC, 16'h4400,
+    logic [15:0] unmapped [12] = '{16'h003C, 16'h0038, 16'h00FC, 16'h1000, 16'h1FFC, 16'h4400,
                                    16'h5000, 16'h7FFC, 16'h9000, 16'hA004, 16'hC000, 16'hFFFC};
     logic [15:0] sized [4] = '{16'h4010, 16'h2044, 16'h0008, 16'h8020};
     power_on();
@@ -741,7 +751,10 @@
     expect_response(0, REG_HIST_CLEAR, 0, 3'd2, HTRANS_NONSEQ);
     expect_response(1, 16'h8000, 32'hFFFF_FFFF, 3'd2, HTRANS_NONSEQ);
     expect_response(1, 16'h8FFC, 32'hFFFF_FFFF, 3'd2, HTRANS_NONSEQ);
+    expect_response(1, REG_LAST_TOTALS, 32'h0000_0000, 3'd2, HTRANS_NONSEQ);
+    expect_response(1, REG_LAST_TOTALS, 32'hFFFF_FFFF, 3'd2, HTRANS_NONSEQ);
     ahb_read_model(REG_ID);
+    ahb_read_model(REG_LAST_TOTALS);
     ahb_read_model(16'h8000);
     ahb_read_model(16'h8FFC);
 
@@ -852,6 +865,9 @@
       if (flags_expected[i].image_index == first_image + 2 && flags_expected[i].row >= 4)
         flags_expected[i].must_drop = 1;
     wait_image_beat(first_image + 3, 200);
+    if (!totals_window_read || totals_window_image != first_image + 2)
+      fail("bench: LAST_TOTALS not read past the window of the image whose words were dropped");
+    ahb_read_model(REG_LAST_TOTALS);
     #5000.0;
     if (flag_valid !== 1'b1)
       fail("flag_valid low with four words held back");
@@ -995,6 +1011,7 @@
     drop_count_saturation();
     close_sweep();
     run_case("nofirst_closed");
+    run_case("totals_range");
   endtask
 
   // DROP_COUNT to its stop, with flag_ready held low over 4100 closed images
diff --git a/tb/bench_totals.svh b/tb/bench_totals.svh
new file mode 100644
index 0000000..3a746e0
--- /dev/null
+++ b/tb/bench_totals.svh
@@ -0,0 +1,366 @@
+// LAST_TOTALS values the block may show at each moment, and reads around the end of every image
+
+  localparam logic [15:0] REG_LAST_TOTALS = 16'h0034;
+  localparam logic [15:0] REG_IMAGE_COUNT = 16'h0024;
+
+  // clk_core edges after the grid's last pixel from which a read must see the new pair (four lanes)
+  localparam int TOTALS_WINDOW_EDGES = 40;
+
+  // The reader starts this many beats ahead of the grid's last pixel and waits 28 ns more for
+  // each image, modulo 480 ns. A read takes 180 ns and the reads alternate between LAST_TOTALS
+  // and IMAGE_COUNT, so 480 ns (40 clk_core cycles, twice the 240 ns common period of the three
+  // clocks) moves the reads of each register over every edge of the window within 120 images.
+  localparam int TOTALS_LEAD_BEATS = 40;
+  localparam int TOTALS_SWEEP_STEP_NS = 28;
+  localparam int TOTALS_SWEEP_SPAN_NS = 480;
+
+  // values the register may hold outside a window, more than one after a reset cut an image
+  logic [31:0] totals_settled [$] = '{32'd0};
+  realtime     totals_settle_time = 0.0;
+
+  // window of the last image whose grid's last pixel was taken
+  bit          totals_window_open = 0;
+  int          totals_window_image = -1;
+  realtime     totals_window_time = 0.0;
+  longint      totals_window_edge = 0;
+  logic [31:0] totals_window_before [$];
+  logic [31:0] totals_window_after;
+  bit          totals_window_read = 1;
+
+  // IMAGE_COUNT moves one edge ahead of the totals, far less than one AHB transfer, so once either
+  // register shows the image to a read, both must to every later read
+  bit          totals_count_known = 0;
+  logic [15:0] totals_count_before;
+  logic [15:0] totals_count_after;
+  bit          totals_seen_new = 0;
+  string       totals_seen_new_by;
+
+  // per image, from its cam_sof
+  logic [31:0] totals_pair [int];
+  bit          totals_completes [int];
+  bit          totals_doubtful [int];
+  bit          totals_dropped [int];
+  bit          totals_reached [int];
+  bit          totals_given_up [int];
+
+  // reader requests, an image index or -1 for one read after a closed image
+  int          totals_requests [$];
+  bit          totals_reader_busy = 0;
+  int          totals_sweep = 0;
+
+  // statistics
+  int          totals_windows = 0;
+  int          totals_windows_mixable = 0;
+  int          totals_windows_cut = 0;
+  int          totals_windows_unread = 0;
+  int          totals_reads_before = 0;
+  int          totals_reads_old = 0;
+  int          totals_reads_new = 0;
+  int          totals_reads_after = 0;
+  int          totals_reads_closed = 0;
+  int          totals_count_reads = 0;
+  longint      totals_latest_old = -1;
+  longint      totals_earliest_new = 1000;
+  longint      totals_earliest_past = 1000;
+
+  function automatic bit totals_has(logic [31:0] values [$], logic [31:0] value, logic [31:0] mask);
+    foreach (values[i])
+      if (((values[i] ^ value) & mask) == 0)
+        return 1;
+    return 0;
+  endfunction
+
+  function automatic void totals_add(ref logic [31:0] values [$], input logic [31:0] value);
+    if (!totals_has(values, value, 32'hFFFF_FFFF))
+      values.push_back(value);
+  endfunction
+
+  function automatic string totals_text(logic [31:0] values [$]);
+    string text;
+    text = "";
+    foreach (values[i])
+      text = {text, (i > 0) ? " or " : "", $sformatf("%08h", values[i])};
+    return text;
+  endfunction
+
+  // Camera side
+
+  function automatic void totals_image_started(int image_index, logic [31:0] pair, bit completes, bit doubtful);
+    totals_pair[image_index] = pair;
+    totals_completes[image_index] = completes;
+    totals_doubtful[image_index] = doubtful;
+    totals_dropped[image_index] = 0;
+    totals_reached[image_index] = 0;
+    totals_given_up[image_index] = 0;
+  endfunction
+
+  function automatic void totals_beat(int image_index, int beat_index, int grid_last);
+    if (grid_last < 0 || !totals_completes.exists(image_index))
+      return;
+    if (beat_index == grid_last - TOTALS_LEAD_BEATS && flags_armed && !totals_doubtful[image_index]
+        && !totals_dropped[image_index])
+      totals_requests.push_back(image_index);
+    if (beat_index == grid_last)
+      totals_grid_last(image_index);
+  endfunction
+
+  function automatic void totals_grid_last(int image_index);
+    logic [31:0] pair;
+    pair = totals_pair[image_index];
+    totals_reached[image_index] = 1;
+    if (totals_dropped[image_index])
+      return;
+
+    // an image that a reset may have dropped only adds its pair as a possibility
+    if (totals_doubtful[image_index] || reset_in_progress()) begin
+      totals_given_up[image_index] = 1;
+      totals_add(totals_settled, pair);
+      totals_settle_time = $realtime + (TOTALS_WINDOW_EDGES + 1) * period_ns + 1000.0;
+      return;
+    end
+
+    if (totals_window_open && !totals_window_read)
+      totals_windows_unread++;
+    totals_window_before = totals_settled;
+    totals_window_after = pair;
+    totals_window_open = 1;
+    totals_window_image = image_index;
+    totals_window_time = $realtime;
+    totals_window_edge = core_edge_count;
+    totals_window_read = 0;
+    totals_settled.delete();
+    totals_settled.push_back(pair);
+    totals_windows++;
+    if (totals_window_before.size() == 1 && totals_window_before[0][8:0] != pair[8:0]
+        && totals_window_before[0][24:16] != pair[24:16])
+      totals_windows_mixable++;
+
+    // The model ran this image at its cam_sof and the next one has not started.
+    totals_count_known = model.counts_uncertain[0] == 0 && model.image_count == model.image_count_before + 1;
+    totals_count_before = 16'(model.image_count_before);
+    totals_count_after = 16'(model.image_count);
+    totals_seen_new = 0;
+  endfunction
+
+  // Resets
+
+  // Either reset drops an image that has not reached its grid's last pixel, and the update of one
+  // whose window is open may or may not have happened.
+  function automatic void totals_reset_started();
+    if (cam_current_image >= 0 && totals_completes.exists(cam_current_image) && !totals_reached[cam_current_image]) begin
+      totals_dropped[cam_current_image] = 1;
+      totals_given_up[cam_current_image] = 1;
+    end
+    if (totals_window_open && core_edge_count - totals_window_edge < TOTALS_WINDOW_EDGES + 2) begin
+      totals_given_up[totals_window_image] = 1;
+      totals_settled = totals_window_before;
+      totals_add(totals_settled, totals_window_after);
+      totals_settle_time = $realtime + 2000.0;
+      totals_window_open = 0;
+      totals_window_read = 1;
+      totals_windows_cut++;
+    end
+    totals_count_known = 0;
+  endfunction
+
+  function automatic void totals_core_released();
+    totals_settled.delete();
+    totals_settled.push_back(32'd0);
+    totals_settle_time = 0.0;
+    if (totals_window_open)
+      totals_given_up[totals_window_image] = 1;
+    totals_window_open = 0;
+    totals_window_read = 1;
+  endfunction
+
+  // Checks
+
+  function automatic bit totals_in_window(realtime address_time, longint address_edge);
+    return totals_window_open && address_time > totals_window_time
+           && address_edge - totals_window_edge < TOTALS_WINDOW_EDGES;
+  endfunction
+
+  // Once a read has shown the image, no later read of either register may show the state before it.
+  function automatic void totals_order(bit is_new, bit is_old, string what, realtime address_time);
+    if (!totals_window_open || address_time < totals_window_time)
+      return;
+    if (is_old && totals_seen_new)
+      fail($sformatf("%s shows the state before image %0d after %s showed the image", what, totals_window_image,
+                     totals_seen_new_by));
+    if (is_new && !totals_seen_new) begin
+      totals_seen_new = 1;
+      totals_seen_new_by = what;
+    end
+  endfunction
+
+  // One read, from the time and clk_core edge count of its address phase.
+  function automatic void totals_check(logic [31:0] rdata, logic [31:0] mask, realtime address_time, longint address_edge);
+    logic [31:0] allowed [$];
+    string where;
+    bit is_new;
+    bit is_old;
+    is_new = rdata == totals_window_after && !totals_has(totals_window_before, rdata, 32'hFFFF_FFFF);
+    is_old = rdata != totals_window_after && totals_has(totals_window_before, rdata, 32'hFFFF_FFFF);
+    if (totals_window_open && address_time < totals_window_time) begin
+      allowed = totals_window_before;
+      where = "before the grid's last pixel";
+    end else if (totals_in_window(address_time, address_edge)) begin
+      allowed = totals_window_before;
+      totals_add(allowed, totals_window_after);
+      where = $sformatf("%0d clk_core edges after the grid's last pixel", address_edge - totals_window_edge);
+      if (is_new) begin
+        totals_reads_new++;
+        if (address_edge - totals_window_edge < totals_earliest_new)
+          totals_earliest_new = address_edge - totals_window_edge;
+      end else if (is_old) begin
+        totals_reads_old++;
+        if (address_edge - totals_window_edge > totals_latest_old)
+          totals_latest_old = address_edge - totals_window_edge;
+      end
+    end else begin
+      allowed = totals_settled;
+      where = totals_window_open ? $sformatf("%0d clk_core edges after the grid's last pixel", address_edge - totals_window_edge)
+                                 : "outside a window";
+      if (totals_window_open && !totals_window_read) begin
+        totals_window_read = 1;
+        totals_reads_after++;
+        if (address_edge - totals_window_edge < totals_earliest_past)
+          totals_earliest_past = address_edge - totals_window_edge;
+      end
+    end
+
+    // a core reset ends at zero, and ERROR is its only other answer
+    if (core_fall_time >= 0.0 && address_time >= core_fall_time && (core_episode || !rst_core_n))
+      allowed.push_back(32'd0);
+
+    if (!totals_has(allowed, rdata, mask))
+      fail($sformatf("LAST_TOTALS read %08h (occupied %0d, erasure %0d) %s of image %0d, expected %s (mask %08h)",
+                     rdata, rdata[8:0], rdata[24:16], where, totals_window_image, totals_text(allowed), mask));
+    if (rdata[31:25] != 0 || rdata[15:9] != 0)
+      fail($sformatf("LAST_TOTALS read %08h with reserved bits set", rdata));
+    if (mask == 32'hFFFF_FFFF)
+      totals_order(is_new, is_old, $sformatf("LAST_TOTALS (%08h)", rdata), address_time);
+
+    // after a reset cut an image, the first read past the race settles the value
+    if (totals_settled.size() > 1 && mask == 32'hFFFF_FFFF && address_time > totals_settle_time
+        && !reset_in_progress() && !totals_in_window(address_time, address_edge)) begin
+      totals_settled.delete();
+      totals_settled.push_back(rdata);
+    end
+  endfunction
+
+  // IMAGE_COUNT against the same order, inside a window that tells its two values apart
+  function automatic void totals_count_seen(logic [31:0] rdata, realtime address_time, longint address_edge);
+    if (!totals_count_known || !totals_in_window(address_time, address_edge))
+      return;
+    totals_count_reads++;
+    totals_order(rdata[15:0] == totals_count_after, rdata[15:0] == totals_count_before,
+                 $sformatf("IMAGE_COUNT (%0d)", rdata[15:0]), address_time);
+  endfunction
+
+  // The reader's own IMAGE_COUNT reads inside a window, where the next image may have started.
+  // Other reads of the counter are left to the counter checks, because scripts clear it.
+  function automatic void totals_count_check(logic [31:0] rdata, realtime address_time, longint address_edge);
+    if (!totals_count_known || !totals_in_window(address_time, address_edge))
+      return;
+    if (rdata != 32'(totals_count_before) && rdata != 32'(totals_count_after))
+      fail($sformatf("IMAGE_COUNT read %0d %0d clk_core edges after the grid's last pixel of image %0d, expected %0d or %0d",
+                     rdata, address_edge - totals_window_edge, totals_window_image, totals_count_before, totals_count_after));
+    totals_count_seen(rdata, address_time, address_edge);
+  endfunction
+
+  // Reader
+
+  // A master may start on the fifth hclk edge after hresetn rises.
+  task automatic totals_read_once(input logic [15:0] address, output bit done);
+    logic [31:0] rdata;
+    bit error;
+    bit aborted;
+    done = 0;
+    while (!hresetn || (ahb_episode && ahb_high_edges < 4))
+      @(posedge hclk);
+    ahb_next_urgent = 1;
+    ahb_transfer(0, address, 0, 3'd2, HTRANS_NONSEQ, rdata, error, aborted);
+    if (aborted)
+      return;
+    if (error) begin
+      if (!ahb_error_allowed(ahb_address_time))
+        fail($sformatf("read of 0x%04h got ERROR outside a core reset", address));
+      return;
+    end
+    if (address == REG_IMAGE_COUNT)
+      totals_count_check(rdata, ahb_address_time, ahb_address_edge);
+    else
+      check_read_data(address, rdata, 32'hFFFF_FFFF);
+    done = 1;
+  endtask
+
+  // LAST_TOTALS and IMAGE_COUNT in turn, from before the grid's last pixel until a LAST_TOTALS
+  // read lands past the window.
+  task automatic totals_read_window(int image_index);
+    bit done;
+    #(real'((TOTALS_SWEEP_STEP_NS * totals_sweep) % TOTALS_SWEEP_SPAN_NS));
+    totals_sweep++;
+    for (int n = 0; n < 24; n++) begin
+      if (totals_given_up[image_index])
+        return;
+      if (totals_window_image > image_index)
+        fail($sformatf("bench: LAST_TOTALS reads for image %0d still running when image %0d reached its grid's last pixel",
+                       image_index, totals_window_image));
+      if (n % 2 == 1) begin
+        totals_read_once(REG_IMAGE_COUNT, done);
+        continue;
+      end
+      totals_read_once(REG_LAST_TOTALS, done);
+      if (done && (totals_window_image != image_index || ahb_address_time < totals_window_time))
+        totals_reads_before++;
+      if (done && totals_window_open && totals_window_image == image_index
+          && ahb_address_edge - totals_window_edge >= TOTALS_WINDOW_EDGES)
+        return;
+    end
+    if (!totals_given_up[image_index])
+      fail($sformatf("bench: no LAST_TOTALS read past the window of image %0d in 24 tries", image_index));
+  endtask
+
+  // One read once a closed image has left, while the reader has nothing else to do.
+  function automatic void totals_image_left(int image_index);
+    if (totals_completes.exists(image_index) && !totals_completes[image_index] && !totals_reader_busy
+        && totals_requests.size() == 0)
+      totals_requests.push_back(-1);
+  endfunction
+
+  task automatic totals_reader();
+    int image_index;
+    bit done;
+    forever begin
+      wait (totals_requests.size() > 0);
+      totals_reader_busy = 1;
+      image_index = totals_requests.pop_front();
+      if (image_index < 0) begin
+        totals_read_once(REG_LAST_TOTALS, done);
+        if (done)
+          totals_reads_closed++;
+      end else begin
+        totals_read_window(image_index);
+      end
+      totals_reader_busy = 0;
+    end
+  endtask
+
+  task automatic wait_totals_idle();
+    while (totals_reader_busy || totals_requests.size() > 0)
+      @(posedge hclk);
+  endtask
+
+  // At the end of a run, every image that completed outside a reset must have been read past its window.
+  task automatic totals_summary();
+    wait_totals_idle();
+    if (totals_window_open && !totals_window_read)
+      totals_windows_unread++;
+    note($sformatf("LAST_TOTALS: %0d windows, %0d with both fields changing, %0d cut by a reset; reads %0d before, %0d old and %0d new inside (old up to edge %0d, new from edge %0d), %0d past (from edge %0d), %0d after closed images, %0d of IMAGE_COUNT in order",
+                   totals_windows, totals_windows_mixable, totals_windows_cut, totals_reads_before, totals_reads_old,
+                   totals_reads_new, totals_latest_old, totals_earliest_new, totals_reads_after, totals_earliest_past,
+                   totals_reads_closed, totals_count_reads));
+    if (totals_windows_unread > 0)
+      fail($sformatf("bench: %0d completed images without a LAST_TOTALS read past their window", totals_windows_unread));
+  endtask
diff --git a/tb/himalia_scl_tb.sv b/tb/himalia_scl_tb.sv
index d40fb7b..2441b4d 100644
--- a/tb/himalia_scl_tb.sv
+++ b/tb/himalia_scl_tb.sv
@@ -116,6 +116,7 @@ module himalia_scl_tb;
   `include "bench_flags.svh"
   `include "bench_camera.svh"
   `include "bench_ahb.svh"
+  `include "bench_totals.svh"
   `include "bench_cases.svh"
   `include "bench_tests.svh"
 
@@ -134,10 +135,17 @@ module himalia_scl_tb;
     test_chosen = 1'b1;
   end
 
+  // LAST_TOTALS reads around the end of every image, in every run
+  initial begin
+    wait (flags_armed);
+    totals_reader();
+  end
+
   initial begin
     wait (test_chosen);
     if (test_name == "workload") begin
       test_workload();
+      totals_summary();
       bench_pass();
     end
   end
@@ -146,6 +154,7 @@ module himalia_scl_tb;
     wait (test_chosen);
     if (test_name == "reset_core") begin
       test_reset_core();
+      totals_summary();
       bench_pass();
     end
   end
@@ -154,6 +163,7 @@ module himalia_scl_tb;
     wait (test_chosen);
     if (test_name == "reset_cam") begin
       test_reset_cam();
+      totals_summary();
       bench_pass();
     end
   end
@@ -162,6 +172,7 @@ module himalia_scl_tb;
     wait (test_chosen);
     if (test_name == "reset_ahb") begin
       test_reset_ahb();
+      totals_summary();
       bench_pass();
     end
   end
@@ -170,6 +181,7 @@ module himalia_scl_tb;
     wait (test_chosen);
     if (test_name == "reset_min") begin
       test_reset_min();
+      totals_summary();
       bench_pass();
     end
   end
@@ -178,6 +190,7 @@ module himalia_scl_tb;
     wait (test_chosen);
     if (test_name == "sweep_ahb") begin
       test_sweep_ahb();
+      totals_summary();
       bench_pass();
     end
   end
@@ -186,6 +199,7 @@ module himalia_scl_tb;
     wait (test_chosen);
     if (test_name == "sweep_cam") begin
       test_sweep_cam();
+      totals_summary();
       bench_pass();
     end
   end
@@ -194,6 +208,7 @@ module himalia_scl_tb;
     wait (test_chosen);
     if (test_name == "ahb_map") begin
       test_ahb_map();
+      totals_summary();
       bench_pass();
     end
   end
@@ -202,6 +217,7 @@ module himalia_scl_tb;
     wait (test_chosen);
     if (test_name == "flag_pressure") begin
       test_flag_pressure();
+      totals_summary();
       bench_pass();
     end
   end
@@ -210,6 +226,7 @@ module himalia_scl_tb;
     wait (test_chosen);
     if (test_name == "collisions") begin
       test_collisions();
+      totals_summary();
       bench_pass();
     end
   end
@@ -218,6 +235,7 @@ module himalia_scl_tb;
     wait (test_chosen);
     if (test_name == "closed_images") begin
       test_closed_images();
+      totals_summary();
       bench_pass();
     end
   end
@@ -226,6 +244,7 @@ module himalia_scl_tb;
     wait (test_chosen);
     if (test_name == "valley") begin
       test_valley();
+      totals_summary();
       bench_pass();
     end
   end
diff --git a/tb/scl_model.svh b/tb/scl_model.svh
index ccc2a34..f3432c7 100644
--- a/tb/scl_model.svh
+++ b/tb/scl_model.svh
@@ -20,6 +20,7 @@ class scl_model;
   int          nofirst_count;
   int          drop_count;
   int          pixel_writes;
+  logic [31:0] last_totals;
 
   // after a reset cut an image, each counter may be one short of the model
   int          counts_uncertain [3];
@@ -45,6 +46,7 @@ class scl_model;
   logic [63:0] words [16];
   logic        word_image;
   bit          closed;
+  logic [31:0] image_totals;
   int          grid_last_beat;
   int          update_bin [256];
   longint      site_score [256];
@@ -74,6 +76,7 @@ class scl_model;
     nofirst_count = 0;
     drop_count = 0;
     pixel_writes = 0;
+    last_totals = 0;
     first_valid = 0;
     for (int i = 0; i < 3; i++)
       counts_uncertain[i] = 0;
@@ -127,7 +130,7 @@ class scl_model;
   function automatic bit ahb_error(bit write, logic [15:0] address, logic [31:0] data, logic [2:0] size);
     if (size != 3'd2 || address[1:0] != 2'b00)
       return 1;
-    if (address < 16'h0034) begin
+    if (address < 16'h0038) begin
       case (address)
         16'h0000: return write;
         16'h0008: return write && (data[4:0] > 5'd28 || data[1:0] != 2'b00);
@@ -135,6 +138,7 @@ class scl_model;
         16'h0014: return write && data[4:0] > 5'd16;
         16'h0018: return !write;
         16'h0020: return write;
+        16'h0034: return write;
         default: return 0;
       endcase
     end
@@ -173,6 +177,7 @@ class scl_model;
       16'h0028: return closed_count;
       16'h002C: return nofirst_count;
       16'h0030: return drop_count;
+      16'h0034: return last_totals;
       default: return 0;
     endcase
   endfunction
@@ -444,6 +449,14 @@ class scl_model;
       words[r] = word;
     end
 
+    // occupied and erasure bits over the nibbles as decided, whatever the flag port does with them
+    image_totals = 0;
+    for (int r = 0; r < 16; r++)
+      for (int c = 0; c < 16; c++) begin
+        image_totals[8:0] += 9'(words[r][4*c]);
+        image_totals[24:16] += 9'(words[r][4*c+1]);
+      end
+
     // image-level state; a second without a valid first counts as it starts, closed or not
     if (second && !use_first)
       nofirst_count = bump(nofirst_count);
@@ -452,6 +465,7 @@ class scl_model;
       first_valid = 0;
     end else begin
       image_count = bump(image_count);
+      last_totals = image_totals;
       if (!second) begin
         for (int s = 0; s < 256; s++)
           first_occupied[s] = occupied[s];

diff -ruN base/tb/bench_ahb.svh new/tb/bench_ahb.svh
--- base/tb/bench_ahb.svh
+++ new/tb/bench_ahb.svh
@@ -180,8 +180,9 @@
       if (model.alt_valid[s] && ((rdata ^ model.alt_read(address)) & mask) == 0)
         return;
     end
+    // hist_busy and valley_busy depend on timing, and the bus monitor checks valley_busy
     if (address == 16'h0020)
-      mask = mask & 32'hFFFF_FFFE;
+      mask = mask & 32'hFFFF_FFFA;
     if (cam_images_started - 1 > last_finished_image && address >= 16'h0020 && address <= 16'h002C
         && ((rdata ^ model.read_before_image(address)) & mask) == 0)
       return;
diff -ruN base/tb/bench_camera.svh new/tb/bench_camera.svh
--- base/tb/bench_camera.svh
+++ new/tb/bench_camera.svh
@@ -22,6 +22,8 @@
   int          cam_beat_index = 0;
   int          cam_current_grid_last = -1;
   int          cam_grid_last_count = 0;
+  realtime     cam_grid_last_time = 0.0;
+  longint      cam_grid_last_edge = 0;
 
   bit          stall_count_enable = 0;
   bit          stall_counting = 0;
@@ -79,6 +81,8 @@
       cam_beat_index++;
     end
     if (cam_current_image >= 0 && cam_beat_index == cam_current_grid_last) begin
+      cam_grid_last_time = $realtime;
+      cam_grid_last_edge = core_edge_count;
       if (flag_ready_mode == 0)
         grid_last_edge[cam_current_image] = core_edge_count;
       cam_grid_last_count++;
diff -ruN base/tb/bench_checks.svh new/tb/bench_checks.svh
--- base/tb/bench_checks.svh
+++ new/tb/bench_checks.svh
@@ -11,6 +11,7 @@
   endfunction
 
   function automatic void bench_pass();
+    status_summary();
     $display("[%0.1f ns] all checks passed", $realtime);
     $display("BENCH PASS");
     $finish;
diff -ruN base/tb/bench_status.svh new/tb/bench_status.svh
--- base/tb/bench_status.svh
+++ new/tb/bench_status.svh
@@ -0,0 +1,156 @@
+// ID and STATUS as every OKAY read on the bus returns them, and the stop of the valley search
+
+  localparam logic [31:0] BLOCK_ID = 32'h53434C12;
+
+  // from the OKAY of the clear to the address phase of a read that must see valley_busy 0
+  localparam real VALLEY_STOP_CYCLES = 5000.0;
+
+  // What a read of valley_busy may return. The state is unknown from power-up and through a
+  // core reset, and 1 while valley_enable is set. After a clear either value may come back
+  // until the first 0, and only 0 from then on.
+  typedef enum {BUSY_UNKNOWN, BUSY_ON, BUSY_STOPPING, BUSY_OFF} busy_state_t;
+
+  busy_state_t valley_state = BUSY_UNKNOWN;
+  realtime     valley_clear_time = 0.0;
+  realtime     valley_stop_longest = 0.0;
+  int          valley_stops = 0;
+  int          status_reads_on = 0;
+  int          status_reads_stopping = 0;
+  int          status_reads_off = 0;
+
+  // Every reset must be followed by a read of ID before the next reset and before the end.
+  bit          id_due = 0;
+  string       id_due_reset = "";
+  int          id_reads = 0;
+  int          id_reads_after_reset = 0;
+
+  // transfer in its data phase
+  bit          bus_phase = 0;
+  logic [15:0] bus_address;
+  bit          bus_write;
+  realtime     bus_address_time;
+
+  always @(posedge hclk) begin
+    if (!hresetn) begin
+      // a CTRL write cut by hresetn may or may not have taken effect
+      if (bus_phase && bus_write && bus_address == REG_CTRL)
+        valley_state = BUSY_UNKNOWN;
+      bus_phase = 0;
+    end else begin
+      if (bus_phase && ahb_hreadyout) begin
+        bus_phase = 0;
+        if (!ahb_hresp)
+          bus_okay();
+      end
+      if (ahb_hsel && ahb_hready && ahb_htrans[1]) begin
+        bus_phase = 1;
+        bus_address = ahb_haddr;
+        bus_write = ahb_hwrite;
+        bus_address_time = $realtime;
+      end
+    end
+  end
+
+  function automatic void bus_okay();
+    if (bus_write) begin
+      if (bus_address == REG_CTRL)
+        valley_ctrl_written(ahb_hwdata[0]);
+    end else if (bus_address == REG_ID) begin
+      id_read(ahb_hrdata);
+    end else if (bus_address == REG_STATUS) begin
+      status_read(ahb_hrdata);
+    end
+  endfunction
+
+  // Valley search status
+
+  function automatic void valley_ctrl_written(bit enable);
+    if (enable) begin
+      valley_state = BUSY_ON;
+    end else if (valley_state == BUSY_ON) begin
+      valley_state = BUSY_STOPPING;
+      valley_clear_time = $realtime;
+    end
+  endfunction
+
+  function automatic void valley_core_reset_started();
+    valley_state = BUSY_UNKNOWN;
+  endfunction
+
+  function automatic void valley_core_released();
+    valley_state = BUSY_OFF;
+  endfunction
+
+  function automatic void status_read(logic [31:0] data);
+    real cycles;
+    if (data[31:3] != 0)
+      fail($sformatf("STATUS read %08h with bits 31:3 set", data));
+    case (valley_state)
+      BUSY_ON: begin
+        status_reads_on++;
+        if (!data[2])
+          fail($sformatf("STATUS read %08h while valley_enable is set: valley_busy 0", data));
+      end
+      BUSY_STOPPING: begin
+        status_reads_stopping++;
+        cycles = (bus_address_time - valley_clear_time) / period_ns;
+        if (!data[2])
+          valley_state = BUSY_OFF;
+        else if (cycles >= VALLEY_STOP_CYCLES)
+          fail($sformatf("STATUS read %08h %0.0f clk_core cycles after valley_enable was cleared: valley_busy still 1",
+                         data, cycles));
+      end
+      BUSY_OFF: begin
+        status_reads_off++;
+        if (data[2])
+          fail($sformatf("STATUS read %08h: valley_busy 1 with the search stopped and valley_enable clear", data));
+      end
+      default: ;
+    endcase
+  endfunction
+
+  // Clear valley_enable and poll STATUS until valley_busy reads 0; gives the OKAY time of the clear.
+  task automatic valley_stop(output realtime okay_time);
+    logic [31:0] rdata;
+    real cycles;
+    ahb_write_model(REG_CTRL, 32'h0);
+    okay_time = ahb_done_time;
+    do begin
+      ahb_read_value(REG_STATUS, rdata);
+      cycles = (ahb_address_time - okay_time) / period_ns;
+      if (rdata[2] && cycles >= VALLEY_STOP_CYCLES)
+        fail($sformatf("valley_busy still 1 %0.0f clk_core cycles after the OKAY of the clear", cycles));
+    end while (rdata[2]);
+    valley_stops++;
+    if (cycles > valley_stop_longest)
+      valley_stop_longest = cycles;
+  endtask
+
+  // ID
+
+  function automatic void id_read(logic [31:0] data);
+    id_reads++;
+    if (data != BLOCK_ID)
+      fail($sformatf("ID read %08h, expected %08h", data, BLOCK_ID));
+    if (id_due && rst_core_n && rst_cam_n && hresetn && !core_episode && bus_address_time > core_rise_time
+        && bus_address_time > cam_rise_time && bus_address_time > ahb_rise_time) begin
+      id_due = 0;
+      id_reads_after_reset++;
+    end
+  endfunction
+
+  // Resets that start together, or while another is still acting, count as one.
+  function automatic void id_reset_started(string name);
+    if (id_due && rst_core_n && rst_cam_n && hresetn && !core_episode)
+      fail($sformatf("no read of ID between the %s reset and the %s reset after it", id_due_reset, name));
+    id_due = 1;
+    id_due_reset = name;
+  endfunction
+
+  function automatic void status_summary();
+    note($sformatf("ID read %0d times, %0d of them the first after a reset; STATUS read %0d times with the search enabled, %0d while it stopped and %0d stopped; %0d polled stops, the longest %0.0f clk_core cycles from the clear's OKAY to the first valley_busy 0",
+                   id_reads, id_reads_after_reset, status_reads_on, status_reads_stopping, status_reads_off,
+                   valley_stops, valley_stop_longest));
+    if (id_due)
+      fail($sformatf("no read of ID after the last reset (%s)", id_due_reset));
+  endfunction
diff -ruN base/tb/bench_tests.svh new/tb/bench_tests.svh
--- base/tb/bench_tests.svh
+++ new/tb/bench_tests.svh
@@ -38,6 +38,7 @@
 
   function automatic void core_reset_released();
     model.reset_core();
+    valley_core_released();
     totals_core_released();
     if (core_clear_cut)
       for (int s = 0; s < 256; s++)
@@ -47,6 +48,8 @@
 
   task automatic core_reset_pulse(input realtime length);
     checks_armed = 1;
+    id_reset_started("core");
+    valley_core_reset_started();
     core_fall_time = $realtime;
     rst_core_n = 1'b0;
     ahb_transfers_base = ahb_transfers;
@@ -63,6 +66,7 @@
 
   task automatic cam_reset_pulse(input realtime length);
     checks_armed = 1;
+    id_reset_started("camera");
     rst_cam_n = 1'b0;
     case_pristine = 0;
     histograms_uncertain();
@@ -76,6 +80,7 @@
 
   task automatic ahb_reset_pulse(input realtime length);
     checks_armed = 1;
+    id_reset_started("AHB");
     hresetn = 1'b0;
     ahb_transfers_base = ahb_transfers;
     #(length);
@@ -137,6 +142,7 @@
       model.unknown[s] = 1;
     wait_core_ahb_allowed();
     wait_cam_ready();
+    ahb_read_model(REG_ID);
   endtask
 
   task automatic expect_counters();
@@ -281,6 +287,7 @@
     wait_image_beat(0, 1000);
     cam_reset_pulse(300.0);
     ahb_read_model(REG_LAST_TOTALS);
+    ahb_read_model(REG_ID);
     wait_image_beat(2, 1500);
 
     // a reset inside the next first image, with that image sent again as soon as cam_ready rises
@@ -293,6 +300,7 @@
     if (totals_settled.size() != 1 || totals_settled[0] != totals_pair[1])
       fail("bench: the second image's totals are not the only value expected after the camera reset");
     ahb_read_model(REG_LAST_TOTALS);
+    ahb_read_model(REG_ID);
     wait_flags_idle(30000.0);
     traffic_on = 0;
     wait (!ahb_lock);
@@ -313,6 +321,7 @@
       wait (rst_cam_n);
       ahb_read_model(REG_PIXEL);
       ahb_read_model(REG_GRID);
+      ahb_read_model(REG_ID);
       wait_flags_idle(30000.0);
     end
     expect_counters();
@@ -333,6 +342,7 @@
     queue_after_ready_falls(1, 1, 0);
     wait (rst_cam_n);
     ahb_read_model(REG_STATUS, 32'h2);
+    ahb_read_model(REG_ID);
     wait_flags_idle(30000.0);
     ahb_read_model(REG_STATUS, 32'h2);
     expect_counters();
@@ -578,6 +588,161 @@
     for (int offset = 0; offset <= core_cycles + 8; offset++)
       sweep_transfer_reset(1, offset, {12'b0, 4'(offset % 3), 16'(2 * offset + 1)});
     expect_counters();
+    count_write_sweep();
+  endtask
+
+  // IMAGE_COUNT written across the count edge -------------------------------
+
+  localparam real CAM_PERIOD_NS  = 16.0;
+  localparam real HCLK_PERIOD_NS = 20.0;
+
+  // Offsets of the write's address phase from the beat that carries the grid's last pixel: a
+  // coarse pass over the LAST_TOTALS window, then fine steps where the count starts to be lost.
+  localparam int COUNT_COARSE_FIRST_NS = -240;
+  localparam int COUNT_COARSE_LAST_NS  = 560;
+  localparam int COUNT_COARSE_STEP_NS  = 40;
+  localparam int COUNT_FINE_STEP_NS    = 4;
+
+  int          count_steps = 0;
+  int          count_kept = 0;
+  int          count_lost = 0;
+
+  // One image of totals_range with a write of IMAGE_COUNT whose address phase comes about
+  // offset_ns after the grid's last pixel; gives the offset taken and the count read afterwards.
+  task automatic count_write_step(input int segment, input real offset_ns, output real taken_ns, output int count);
+    scl_model probe;
+    logic [83:0] beats [$];
+    logic [31:0] rdata;
+    logic [31:0] previous_totals;
+    bit error;
+    bit aborted;
+    realtime start;
+    realtime beat_time;
+    realtime slot;
+    realtime chosen_slot;
+    realtime chosen_beat;
+    realtime okay_time;
+    longint address_edge;
+    longint edges;
+    logic [83:0] head;
+    int grid_last;
+    int gap;
+    int chosen_gap;
+
+    probe = new();
+    probe.grid_x = model.grid_x;
+    probe.grid_y = model.grid_y;
+    segment_beats(segment, beats);
+    grid_last = probe.run_image(beats);
+    head = beats[0];
+    gap = int'(head[83:68]);
+    if (grid_last < 0)
+      fail($sformatf("bench: segment %0d of case %s never reaches the grid's last pixel", segment, case_name));
+
+    // With the camera idle, a segment queued just after a clk_cam edge has its cam_sof taken
+    // gap + 2 edges later and a beat on every edge after that. Of five gaps in a row, one puts
+    // an hclk edge less than 4 ns after the wanted offset.
+    wait_flags_idle(20000.0);
+    @(posedge clk_cam);
+    #1.0;
+    start = $realtime - 1.0;
+    chosen_slot = -1.0;
+    for (int extra = 0; extra < 5; extra++) begin
+      beat_time = start + CAM_PERIOD_NS * (gap + extra + 2 + grid_last);
+      edges = longint'($ceil((beat_time + offset_ns - hclk_edge_time - 0.01) / HCLK_PERIOD_NS));
+      slot = hclk_edge_time + HCLK_PERIOD_NS * edges;
+      if (chosen_slot < 0.0 || slot - beat_time < chosen_slot - chosen_beat) begin
+        chosen_slot = slot;
+        chosen_beat = beat_time;
+        chosen_gap = extra;
+      end
+    end
+    previous_totals = model.last_totals;
+    stream_segment(segment, chosen_gap);
+
+    // the write, called between the two hclk edges ahead of its address phase
+    wait_until(chosen_slot - 1.5 * HCLK_PERIOD_NS);
+    if (ahb_lock)
+      fail("bench: the bus is taken when the IMAGE_COUNT write must start");
+    ahb_transfer(1, REG_IMAGE_COUNT, 32'hFFFF_FFFF, 3'd2, HTRANS_NONSEQ, rdata, error, aborted);
+    if (error || aborted)
+      fail($sformatf("IMAGE_COUNT write got %s", aborted ? "cut by hresetn" : "ERROR"));
+    if (ahb_address_time < chosen_slot - 0.1 || ahb_address_time > chosen_slot + 0.1)
+      fail($sformatf("bench: IMAGE_COUNT write took its address phase at %0.1f ns, meant for %0.1f ns", ahb_address_time, chosen_slot));
+    okay_time = ahb_done_time;
+    address_edge = ahb_address_edge;
+    wait_flags_idle(20000.0);
+    if (cam_grid_last_time < chosen_beat - 0.1 || cam_grid_last_time > chosen_beat + 0.1)
+      fail($sformatf("bench: the grid's last pixel was taken at %0.1f ns, expected at %0.1f ns", cam_grid_last_time, chosen_beat));
+    taken_ns = ahb_address_time - cam_grid_last_time;
+    if (model.last_totals == previous_totals)
+      fail("bench: two images in a row with the same totals");
+
+    // past the window, the count and the totals
+    repeat (TOTALS_WINDOW_EDGES + 8)
+      @(posedge clk_core);
+    ahb_read_value(REG_IMAGE_COUNT, rdata);
+    count = int'(rdata);
+    if (rdata > 1)
+      fail($sformatf("IMAGE_COUNT reads %0d after a write %0.1f ns from the grid's last pixel, expected 0 or 1", rdata, taken_ns));
+    if (okay_time < cam_grid_last_time && rdata != 1)
+      fail($sformatf("IMAGE_COUNT reads %0d after a write whose OKAY came before the grid's last pixel, expected 1", rdata));
+    if (address_edge - cam_grid_last_edge >= TOTALS_WINDOW_EDGES && rdata != 0)
+      fail($sformatf("IMAGE_COUNT reads %0d after a write %0d clk_core edges past the grid's last pixel, expected 0",
+                     rdata, address_edge - cam_grid_last_edge));
+    model.image_count = count;
+    model.counts_uncertain[0] = 0;
+    ahb_read_value(REG_LAST_TOTALS, rdata);
+    if (rdata != model.last_totals)
+      fail($sformatf("LAST_TOTALS reads %08h after IMAGE_COUNT was written %0.1f ns from the grid's last pixel (count %0d), expected the image's %08h",
+                     rdata, taken_ns, count, model.last_totals));
+    check_read_data(REG_LAST_TOTALS, rdata, 32'hFFFF_FFFF);
+    count_steps++;
+    if (count == 1)
+      count_kept++;
+    else
+      count_lost++;
+  endtask
+
+  task automatic count_write_sweep();
+    real taken [$];
+    int counts [$];
+    real offset;
+    real first;
+    real last;
+    real change;
+    real offset_taken;
+    int count;
+    case_load("totals_range");
+    case_exec(STOP_MARK1);
+    case_pristine = 0;
+    totals_reader_paused = 1;
+
+    for (int step = 0; COUNT_COARSE_FIRST_NS + step * COUNT_COARSE_STEP_NS <= COUNT_COARSE_LAST_NS; step++) begin
+      count_write_step(step % 2, real'(COUNT_COARSE_FIRST_NS + step * COUNT_COARSE_STEP_NS), offset_taken, count);
+      taken.push_back(offset_taken);
+      counts.push_back(count);
+    end
+    first = 0.0;
+    last = -1.0;
+    for (int i = 0; i + 1 < counts.size(); i++)
+      if (counts[i] == 1 && counts[i+1] == 0 && last < first) begin
+        first = taken[i] - 2 * COUNT_FINE_STEP_NS;
+        last = taken[i+1] + 6 * COUNT_FINE_STEP_NS;
+      end
+    if (last < first)
+      fail("IMAGE_COUNT never went from keeping the count to losing it over the coarse pass");
+
+    // The count is lost on the count edge and after it, and the totals change one edge later.
+    change = last;
+    for (offset = first; offset <= last; offset += COUNT_FINE_STEP_NS) begin
+      count_write_step(count_steps % 2, offset, offset_taken, count);
+      if (count == 0 && offset_taken < change)
+        change = offset_taken;
+    end
+    totals_reader_paused = 0;
+    note($sformatf("IMAGE_COUNT written on %0d images from %0.1f to %0.1f ns after the grid's last pixel: count kept %0d times, lost %0d times, first lost at %0.1f ns in 4 ns steps from %0.1f to %0.1f ns",
+                   count_steps, taken[0], taken[taken.size()-1], count_kept, count_lost, change, first, last));
   endtask
 
   // resets over each cycle of the camera crossing ---------------------------
@@ -621,6 +786,7 @@
           read_all_registers();
         end else begin
           ahb_read_model(REG_PIXEL);
+          ahb_read_model(REG_ID);
         end
         wait_flags_idle(20000.0);
         resync_counters();
@@ -646,6 +812,7 @@
       model.ahb_write(REG_PIXEL, value);
       okay_time = ahb_done_time;
       ahb_read_model(REG_PIXEL);
+      ahb_read_model(REG_ID);
       wait_until(okay_time + 1200.0);
       wait_cam_ready();
       stream_segment(0, 0);
@@ -1141,6 +1308,9 @@
     valley_writes_during_search();
     images_during_search();
     site_writes_during_search();
+    valley_clear_sweep();
+    valley_abandon();
+    valley_core_reset();
   endtask
 
   // histogram writes while the search runs ----------------------------------
@@ -1276,9 +1446,12 @@
         stream_segment(segment, 0);
 
       // each word is the loaded one or the one the search gives on the final counts
+      // Every fourth read is of STATUS, whose valley_busy the bus monitor wants at 1.
       site = 0;
       reads = 0;
       while (cam_queue.size() > 0 || cam_presenting) begin
+        if (reads % 4 == 3)
+          ahb_read_value(REG_STATUS, rdata);
         address = 16'h4000 + 16'(4 * site);
         ahb_read_value(address, rdata);
         if (rdata != peaks_loaded[site] && rdata != peaks_searched[site])
@@ -1431,6 +1604,261 @@
     read_site_table();
   endtask
 
+  // valley_enable cleared across a site's search ---------------------------
+
+  // Each step clears valley_enable a number of hclk cycles after a read has shown the search's
+  // write of a reference site, so the clears fall at every point of the next site's visit. The
+  // delays run over a whole visit, then again, at the two other phases and with an image
+  // updating the histograms, over its second half, where the valley is found and written. The
+  // CLEAR_SITES sites after the reference are read once valley_busy is 0, and again after
+  // CLEAR_GAP_CYCLES with an image and histogram reads going on.
+  localparam int CLEAR_SWEEP_STEPS = 60;
+  localparam int CLEAR_VISIT_STEPS = 44;
+  localparam int CLEAR_LATE_FIRST  = 14;
+  localparam int CLEAR_SITES       = 4;
+  localparam int CLEAR_GAP_CYCLES  = 2500;
+  localparam int CLEAR_IMAGE_BEAT  = 400;
+
+  int          clear_outcomes [CLEAR_SITES];
+
+  function automatic bit peaks_movable(int site);
+    return peaks_searched[site % 256] != peaks_loaded[site % 256];
+  endfunction
+
+  // the first site from the given one on that is followed by CLEAR_SITES sites, all of them moved by the search
+  function automatic int clear_reference(int from);
+    bit run;
+    for (int s = from; s < from + 256; s++) begin
+      run = 1;
+      for (int i = 0; i <= CLEAR_SITES; i++)
+        if (!peaks_movable(s + i))
+          run = 0;
+      if (run)
+        return s % 256;
+    end
+    fail("bench: no run of sites that the search moves");
+    return 0;
+  endfunction
+
+  // the counts of valley_peaks with the loaded words and the search off
+  task automatic peaks_counts();
+    peaks_restart();
+    for (int segment = 0; segment < 6; segment++)
+      stream_segment(segment, 0);
+    wait_flags_idle(20000.0);
+    repeat (1000)
+      @(posedge hclk);
+  endtask
+
+  // Set valley_enable and return once a read shows the search's write of the reference site.
+  // The bus runs on the hclk grid, which meets clk_core in three ways every 60 ns, so the clears
+  // of one sweep fall on only three of every five clk_core edges of a visit. Another phase (0 to
+  // 2) of the write that starts the search moves the edges that they can meet.
+  task automatic search_past(input int reference, input int phase = -1);
+    logic [31:0] rdata;
+    int polls;
+    if (phase >= 0)
+      while (longint'($floor(hclk_edge_time / HCLK_PERIOD_NS)) % 3 != phase)
+        @(posedge hclk);
+    ahb_write_model(REG_CTRL, 32'h1);
+    polls = 0;
+    do begin
+      ahb_read_value(16'h4000 + 16'(4 * reference), rdata);
+      if (rdata != peaks_loaded[reference] && rdata != peaks_searched[reference])
+        fail($sformatf("site %0d word %08h while the search runs, expected %08h or %08h",
+                       reference, rdata, peaks_loaded[reference], peaks_searched[reference]));
+      polls++;
+      if (polls > 4000)
+        fail($sformatf("site %0d never moved by the search (%08h)", reference, rdata));
+    end while (rdata != peaks_searched[reference]);
+    model.site_word[reference] = rdata;
+  endtask
+
+  // Every word as loaded or as the search leaves it; the model takes what was read. After one
+  // stretch of the search the moved ones are a single run of the sites that it moves, counted
+  // around from 255 to 0.
+  task automatic read_peaks_run(input string after, input bit one_run = 1);
+    logic [31:0] rdata;
+    bit moved;
+    bit previous;
+    bit first;
+    int seen;
+    int edges;
+    seen = 0;
+    edges = 0;
+    for (int s = 0; s < 256; s++) begin
+      ahb_read_value(16'h4000 + 16'(4 * s), rdata);
+      if (rdata != peaks_loaded[s] && rdata != peaks_searched[s])
+        fail($sformatf("site %0d word %08h after %s, expected %08h or %08h", s, rdata, after, peaks_loaded[s], peaks_searched[s]));
+      model.site_word[s] = rdata;
+      if (!peaks_movable(s))
+        continue;
+      moved = rdata == peaks_searched[s];
+      if (seen == 0)
+        first = moved;
+      else if (moved != previous)
+        edges++;
+      previous = moved;
+      seen++;
+    end
+    if (seen > 0 && previous != first)
+      edges++;
+    if (one_run && edges > 2)
+      fail($sformatf("the thresholds moved by the search are not one run of sites after %s (%0d edges)", after, edges));
+  endtask
+
+  // A few thousand clk_core cycles with an image and histogram reads, then the same words again.
+  task automatic reread_after_gap(input int first_site, input int sites, input string after);
+    logic [31:0] rdata;
+    realtime start;
+    int s;
+    start = $realtime;
+    stream_segment(5, 0);
+    while ($realtime < start + CLEAR_GAP_CYCLES * period_ns || cam_queue.size() > 0 || cam_presenting)
+      ahb_read_value(16'h8000 + 16'(4 * random_range(0, 1023)), rdata);
+    wait_flags_idle(20000.0);
+    for (int i = 0; i < sites; i++) begin
+      s = (first_site + i) % 256;
+      ahb_read_value(16'h4000 + 16'(4 * s), rdata);
+      if (rdata != model.site_word[s])
+        fail($sformatf("site %0d word %08h %0.0f clk_core cycles after %s, first read as %08h",
+                       s, rdata, ($realtime - start) / period_ns, after, model.site_word[s]));
+    end
+  endtask
+
+  task automatic valley_clear_sweep();
+    logic [31:0] rdata;
+    realtime okay_time;
+    string after;
+    int reference;
+    int start_site;
+    int moved;
+    int delay;
+    int image;
+    int s;
+    peaks_counts();
+    for (int i = 0; i < CLEAR_SITES; i++)
+      clear_outcomes[i] = 0;
+
+    // find where the search stands, then give back the loaded words
+    reference = clear_reference(0);
+    search_past(reference);
+    valley_stop(okay_time);
+    read_peaks_run("the search was stopped");
+    moved = 0;
+    while (moved < 256 && model.site_word[(reference + 1 + moved) % 256] == peaks_searched[(reference + 1 + moved) % 256])
+      moved++;
+    for (int site = 0; site < 256; site++)
+      if (model.site_word[site] != peaks_loaded[site])
+        ahb_write_model(16'h4000 + 16'(4 * site), peaks_loaded[site]);
+    start_site = reference;
+
+    for (int step = 0; step < CLEAR_SWEEP_STEPS; step++) begin
+      delay = (step < CLEAR_VISIT_STEPS) ? step : CLEAR_LATE_FIRST + step - CLEAR_VISIT_STEPS;
+      reference = clear_reference(reference + moved + 2);
+
+      // loaded words again before the sweep comes round to the sites it has moved
+      if ((reference - start_site + 256) % 256 > 128) begin
+        read_peaks_run("part of the clear sweep", 0);
+        for (int site = 0; site < 256; site++)
+          if (model.site_word[site] != peaks_loaded[site])
+            ahb_write_model(16'h4000 + 16'(4 * site), peaks_loaded[site]);
+        start_site = reference;
+      end
+      // Images of segment 5 score every site in bin 5, far from either threshold, so the flags do
+      // not depend on which one a decision reads.
+      if (step >= CLEAR_VISIT_STEPS) begin
+        image = cam_images_started;
+        stream_segment(5, 0);
+        wait_image_beat(image, CLEAR_IMAGE_BEAT);
+      end
+      search_past(reference, (step < CLEAR_VISIT_STEPS) ? 0 : 1 + step % 2);
+      repeat (delay)
+        @(posedge hclk);
+      valley_stop(okay_time);
+
+      // The search visits the sites in turn, so the moved ones come first.
+      after = $sformatf("valley_enable was cleared %0d hclk cycles after site %0d moved", delay, reference);
+      moved = 0;
+      for (int i = 0; i < CLEAR_SITES; i++) begin
+        s = (reference + 1 + i) % 256;
+        ahb_read_value(16'h4000 + 16'(4 * s), rdata);
+        if (rdata == peaks_searched[s]) begin
+          if (moved != i)
+            fail($sformatf("site %0d moved but site %0d before it did not, after %s", s, (s + 255) % 256, after));
+          moved++;
+        end else if (rdata != peaks_loaded[s]) begin
+          fail($sformatf("site %0d word %08h after %s, expected %08h or %08h", s, rdata, after, peaks_loaded[s], peaks_searched[s]));
+        end
+        model.site_word[s] = rdata;
+      end
+      if (moved == CLEAR_SITES)
+        fail($sformatf("bench: every site read moved, after %s", after));
+      clear_outcomes[moved]++;
+      reread_after_gap(reference + 1, CLEAR_SITES, after);
+    end
+    read_peaks_run("the clear sweep", 0);
+    note($sformatf("valley_enable cleared at %0d points of a visit: the next site moved %0d times, not moved %0d times, two moved %0d times",
+                   CLEAR_SWEEP_STEPS, clear_outcomes[1], clear_outcomes[0], clear_outcomes[2]));
+    if (clear_outcomes[0] == 0 || clear_outcomes[1] == 0)
+      fail("bench: the clears did not fall on both sides of the search's write");
+  endtask
+
+  // A clear of the histograms, or a write of HIST_BASE or HIST_SHIFT, abandons the site under way,
+  // and valley_enable is cleared right after it.
+  task automatic valley_abandon();
+    logic [15:0] targets [3] = '{REG_HIST_CLEAR, REG_HIST_BASE, REG_HIST_SHIFT};
+    int delays [3] = '{3, 14, 25};
+    logic [31:0] value;
+    logic [31:0] rdata;
+    realtime okay_time;
+    string after;
+    int reference;
+    for (int kind = 0; kind < 3; kind++) begin
+      peaks_counts();
+      reference = clear_reference(64 * kind + 17);
+      search_past(reference);
+      repeat (delays[kind])
+        @(posedge hclk);
+      value = (kind == 1) ? 32'(peaks_base) : (kind == 2) ? 32'(peaks_shift) : 32'h0;
+      ahb_write_model(targets[kind], value);
+
+      // the clear holds the search, which still reads as busy
+      ahb_read_value(REG_STATUS, rdata);
+      valley_stop(okay_time);
+      after = $sformatf("a write of 0x%04h %0d hclk cycles after site %0d moved, then a clear of valley_enable",
+                        targets[kind], delays[kind], reference);
+      read_peaks_run(after);
+      if (model.site_word[reference] != peaks_searched[reference])
+        fail($sformatf("site %0d lost the search's write after %s", reference, after));
+      reread_after_gap(0, 256, after);
+    end
+  endtask
+
+  // a core reset while the search runs, which must keep every write that landed
+  task automatic valley_core_reset();
+    logic [31:0] rdata;
+    string after;
+    int reference;
+    peaks_counts();
+    reference = clear_reference(200);
+    search_past(reference);
+    repeat (9)
+      @(posedge hclk);
+    core_reset_pulse(CORE_RESET_NS);
+    wait_core_ahb_allowed();
+    wait_cam_ready();
+    ahb_read_value(REG_STATUS, rdata);
+    if (rdata[2])
+      fail($sformatf("STATUS read %08h first after a core reset: valley_busy 1", rdata));
+    ahb_read_model(REG_ID);
+    after = $sformatf("a core reset 9 hclk cycles after site %0d moved", reference);
+    read_peaks_run(after);
+    if (model.site_word[reference] != peaks_searched[reference])
+      fail($sformatf("site %0d lost the search's write after %s", reference, after));
+    reread_after_gap(0, 256, after);
+  endtask
+
   // halving between the search's bin reads ------------------------------------
 
   localparam int          HALVE_LOW_BIN    = 2;
diff -ruN base/tb/bench_totals.svh new/tb/bench_totals.svh
--- base/tb/bench_totals.svh
+++ new/tb/bench_totals.svh
@@ -46,6 +46,7 @@
   // reader requests, an image index or -1 for one read after a closed image
   int          totals_requests [$];
   bit          totals_reader_busy = 0;
+  bit          totals_reader_paused = 0;
   int          totals_sweep = 0;
 
   // statistics
@@ -98,7 +99,7 @@
     if (grid_last < 0 || !totals_completes.exists(image_index))
       return;
     if (beat_index == grid_last - TOTALS_LEAD_BEATS && flags_armed && !totals_doubtful[image_index]
-        && !totals_dropped[image_index])
+        && !totals_dropped[image_index] && !totals_reader_paused)
       totals_requests.push_back(image_index);
     if (beat_index == grid_last)
       totals_grid_last(image_index);
diff -ruN base/tb/himalia_scl_tb.sv new/tb/himalia_scl_tb.sv
--- base/tb/himalia_scl_tb.sv
+++ new/tb/himalia_scl_tb.sv
@@ -119,6 +119,7 @@
   `include "bench_totals.svh"
   `include "bench_cases.svh"
   `include "bench_tests.svh"
+  `include "bench_status.svh"
 
   // test selection
   // Each run is its own initial block, so the simulator compiles the tests apart.
diff -ruN base/tb/scl_model.svh new/tb/scl_model.svh
--- base/tb/scl_model.svh
+++ new/tb/scl_model.svh
@@ -165,14 +165,14 @@
       return {counts[s][4*k+3][7:0], counts[s][4*k+2][7:0], counts[s][4*k+1][7:0], counts[s][4*k][7:0]};
     end
     case (address)
-      16'h0000: return 32'h53434C01;
+      16'h0000: return 32'h53434C12;
       16'h0004: return {31'b0, valley_enable};
       16'h0008: return {19'b0, grid_y, 3'b0, grid_x};
       16'h000C: return {12'b0, pixel_shift, dark_offset};
       16'h0010: return {11'b0, hist_base};
       16'h0014: return {27'b0, hist_shift};
       16'h001C: return {24'b0, valley_min};
-      16'h0020: return {30'b0, first_valid, 1'b0};
+      16'h0020: return {29'b0, valley_enable, first_valid, 1'b0};
       16'h0024: return image_count;
       16'h0028: return closed_count;
       16'h002C: return nofirst_count;

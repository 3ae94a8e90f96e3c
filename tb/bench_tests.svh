// Reset drivers, shared steps and the runs

  localparam logic [15:0] REG_ID         = 16'h0000;
  localparam logic [15:0] REG_CTRL       = 16'h0004;
  localparam logic [15:0] REG_GRID       = 16'h0008;
  localparam logic [15:0] REG_PIXEL      = 16'h000C;
  localparam logic [15:0] REG_HIST_BASE  = 16'h0010;
  localparam logic [15:0] REG_HIST_SHIFT = 16'h0014;
  localparam logic [15:0] REG_HIST_CLEAR = 16'h0018;
  localparam logic [15:0] REG_VALLEY_MIN = 16'h001C;
  localparam logic [15:0] REG_STATUS     = 16'h0020;
  localparam logic [15:0] REG_IMAGES     = 16'h0024;
  localparam logic [15:0] REG_CLOSED     = 16'h0028;
  localparam logic [15:0] REG_NOFIRST    = 16'h002C;
  localparam logic [15:0] REG_DROPS      = 16'h0030;

  // minimum reset lengths
  localparam realtime CORE_RESET_NS = 200.0;
  localparam realtime CAM_RESET_NS  = 150.0;
  localparam realtime AHB_RESET_NS  = 150.0;

  bit          core_clear_cut = 0;
  int          ahb_transfers_base = 0;

  // Histogram counts of an image still being decided may or may not land.
  function automatic void histograms_uncertain();
    int pending;
    pending = cam_images_started - 1 - last_finished_image;
    if (pending == 1) begin
      model.last_image_uncertain();
    end else if (pending > 1) begin
      for (int s = 0; s < 256; s++)
        model.unknown[s] = 1;
      for (int i = 0; i < 3; i++)
        model.counts_uncertain[i]++;
    end
  endfunction

  function automatic void core_reset_released();
    model.reset_core();
    if (core_clear_cut)
      for (int s = 0; s < 256; s++)
        model.unknown[s] = 1;
    core_clear_cut = 0;
  endfunction

  task automatic core_reset_pulse(input realtime length);
    checks_armed = 1;
    core_fall_time = $realtime;
    rst_core_n = 1'b0;
    ahb_transfers_base = ahb_transfers;
    case_pristine = 0;
    histograms_uncertain();
    flags_make_optional();
    if ($realtime - hist_clear_time < 512.0 * period_ns + 1000.0)
      core_clear_cut = 1;
    #(length);
    rst_core_n = 1'b1;
    core_rise_time = $realtime;
  endtask

  task automatic cam_reset_pulse(input realtime length);
    checks_armed = 1;
    rst_cam_n = 1'b0;
    case_pristine = 0;
    histograms_uncertain();
    flags_make_optional();
    model.reset_cam();
    #(length);
    rst_cam_n = 1'b1;
    cam_rise_time = $realtime;
  endtask

  task automatic ahb_reset_pulse(input realtime length);
    checks_armed = 1;
    hresetn = 1'b0;
    ahb_transfers_base = ahb_transfers;
    #(length);
    hresetn = 1'b1;
    ahb_rise_time = $realtime;
  endtask

  // first hclk edge from which a transfer is served normally after a core reset
  task automatic wait_core_ahb_allowed();
    while (!rst_core_n || $realtime < core_rise_time + 400.0)
      @(posedge hclk);
  endtask

  task automatic wait_until(input realtime time_ns);
    if ($realtime < time_ns)
      #(time_ns - $realtime);
  endtask

  task automatic wait_cam_ready();
    realtime start;
    start = $realtime;
    while (!cam_ready) begin
      @(posedge clk_cam);
      if ($realtime > start + 2000.0 && rst_cam_n && rst_core_n)
        fail("cam_ready did not rise after the resets");
    end
  endtask

  task automatic wait_image_beat(input int image_index, input int beat);
    while (cam_images_started <= image_index || (cam_current_image == image_index && cam_beat_index < beat))
      @(posedge clk_cam);
  endtask

  // Queue images once cam_ready is low, so that the first cam_sof waits for it to rise.
  task automatic queue_after_ready_falls(input int first_segment, input int count, input bit flush);
    realtime start;
    start = $realtime;
    do begin
      @(posedge clk_cam);
      if ($realtime > start + 200.0)
        fail("cam_ready still high 200 ns into a reset");
    end while (cam_ready);
    if (flush)
      cam_flush();
    for (int segment = first_segment; segment < first_segment + count; segment++)
      stream_segment(segment, 0);
  endtask

  task automatic power_on();
    #2.0;
    fork
      core_reset_pulse(1000.0);
      cam_reset_pulse(1000.0);
      ahb_reset_pulse(1000.0);
    join
    wait (!core_episode);
    flags_armed = 1;
    for (int s = 0; s < 256; s++)
      model.unknown[s] = 1;
    wait_core_ahb_allowed();
    wait_cam_ready();
  endtask

  task automatic expect_counters();
    ahb_read_model(REG_IMAGES);
    ahb_read_model(REG_CLOSED);
    ahb_read_model(REG_NOFIRST);
    ahb_read_model(REG_DROPS);
    ahb_read_model(REG_STATUS, 32'h2);
  endtask

  // a sample of table words, which every reset keeps
  task automatic check_tables_sample();
    for (int i = 0; i < 32; i++) begin
      ahb_read_model(16'h2000 + 16'(4 * random_range(0, 2047)));
      ahb_read_model(16'h4000 + 16'(4 * random_range(0, 255)));
    end
  endtask

  // PIXEL writes since the last core or camera reset, ending with the given value, to the given parity
  task automatic write_pixel_parity(input int parity, input logic [31:0] last_value);
    for (int i = 0; i < 2 || (model.pixel_writes + 1) % 2 != parity; i++)
      ahb_write_model(REG_PIXEL, {12'b0, 4'(random_range(0, 2)), 16'(random_range(0, 60))});
    ahb_write_model(REG_PIXEL, last_value);
  endtask

  // AHB transfers since the last hresetn or core reset, to the given parity
  task automatic pad_transfers(input int parity);
    while ((ahb_transfers - ahb_transfers_base) % 2 != parity)
      ahb_read_model(REG_ID);
  endtask

  // After a reset near an image's end each counter is the model's or one less.
  task automatic resync_counters();
    ahb_read_model(REG_IMAGES);
    ahb_read_model(REG_CLOSED);
    ahb_read_model(REG_NOFIRST);
  endtask

  // workload ----------------------------------------------------------------

  task automatic test_workload();
    power_on();
    case_load("workload");
    case_exec(STOP_MARK1);
    stall_count_enable = 1;
    case_exec(STOP_END);
    wait_flags_idle(20000.0);
    if (latency_images != 4)
      fail($sformatf("row 15 latency measured on %0d images, expected 4", latency_images));
    $display("FIGURE flag_latency_cycles %0d", latency_max);
    $display("FIGURE cam_stall_cycles %0d", cam_stall_cycles);
    if (cam_stall_cycles != 0)
      fail($sformatf("the camera was stalled for %0d clk_cam cycles", cam_stall_cycles));
  endtask

  // core reset alone --------------------------------------------------------

  task automatic test_reset_core();
    logic [31:0] pixel_value;
    power_on();
    case_load("workload");
    case_exec(STOP_MARK1);
    case_pristine = 0;

    // mid-traffic, inside the second image
    traffic_on = 1;
    fork
      ahb_traffic();
    join_none
    for (int segment = 0; segment < 4; segment++)
      stream_segment(segment, 0);
    case_load("reset_values");
    case_pristine = 0;

    // Hold flag_ready low so that the reset meets a buffered word on the flag port.
    wait_image_beat(1, 1150);
    set_flag_ready(2);
    wait_image_beat(1, 1300);
    if (!flag_valid || (flag_row == 4'd0 && flag_image == 1'b0))
      fail("no buffered word with a nonzero row or image on the flag port as the core reset starts");
    fork
      core_reset_pulse(600.0);
    join_none
    queue_after_ready_falls(0, 2, 1);
    #300.0;
    set_flag_ready(0);
    traffic_on = 0;
    wait (!ahb_lock);
    if (traffic_errors == 0)
      fail("no background AHB transfer got ERROR during the core reset");

    // first transfer allowed after the rise, then the reset values
    wait_core_ahb_allowed();
    ahb_read_model(REG_ID);
    wait_flags_idle(20000.0);  // STATUS and the counters settle once the image in flight is out
    read_all_registers();
    check_tables_sample();
    wait_flags_idle(20000.0);

    // replayed requests and stale pixel settings, after odd and even counts
    for (int parity = 0; parity < 2; parity++) begin
      pixel_value = {12'b0, 4'd1, 16'(10 + parity)};
      write_pixel_parity(parity, pixel_value);
      ahb_write_model(REG_GRID, 32'h0000_1F1C);
      pad_transfers(parity);
      #1200.0;
      fork
        core_reset_pulse(CORE_RESET_NS);
      join_none
      queue_after_ready_falls(0, 2, 0);
      wait (rst_core_n);
      wait_core_ahb_allowed();
      ahb_read_model(REG_GRID);
      ahb_read_model(REG_PIXEL);
      ahb_read_model(REG_ID);
      wait_flags_idle(20000.0);
    end
    expect_counters();

    // the vectors again from a clean start
    run_case("reset_values");
  endtask

  // camera reset alone ------------------------------------------------------

  task automatic test_reset_cam();
    logic [31:0] workload_pixel;
    power_on();
    case_load("workload");
    case_exec(STOP_MARK1);
    workload_pixel = model.ahb_read(REG_PIXEL);
    case_pristine = 0;

    // a reset inside a first image; the rest of it is sent and must be ignored
    traffic_on = 1;
    fork
      ahb_traffic();
    join_none
    for (int segment = 0; segment < 4; segment++)
      stream_segment(segment, 0);
    wait_image_beat(0, 1000);
    cam_reset_pulse(300.0);
    wait_image_beat(2, 1500);

    // a reset inside the next first image, with that image sent again as soon as cam_ready rises
    fork
      cam_reset_pulse(300.0);
    join_none
    queue_after_ready_falls(2, 2, 1);
    wait_flags_idle(30000.0);
    traffic_on = 0;
    wait (!ahb_lock);
    if (traffic_errors != 0)
      fail($sformatf("%0d background AHB transfers got ERROR around a camera reset", traffic_errors));
    if (model.nofirst_count != 1)
      fail($sformatf("bench: expected one second image without its first, model counts %0d", model.nofirst_count));

    // the camera side must take the current pixel settings again
    for (int parity = 0; parity < 2; parity++) begin
      write_pixel_parity(parity, parity ? workload_pixel : workload_pixel + 32'd7);
      pad_transfers(parity);
      #1200.0;
      fork
        cam_reset_pulse(CAM_RESET_NS);
      join_none
      queue_after_ready_falls(0, 2, 0);
      wait (rst_cam_n);
      ahb_read_model(REG_PIXEL);
      ahb_read_model(REG_GRID);
      wait_flags_idle(30000.0);
    end
    expect_counters();
    read_all_histograms();

    // minimum reset between a first and a second image, PIXEL written before and during it
    // The reset clears the valid bit, so the second image, sent as soon as cam_ready allows, has no first.
    stream_segment(0, 0);
    wait_flags_idle(30000.0);
    ahb_read_model(REG_STATUS, 32'h2);
    ahb_write_model(REG_PIXEL, {12'b0, 4'd3, 16'd760});
    #1200.0;
    ahb_write_model(REG_PIXEL, {12'b0, 4'd3, 16'd760});
    fork
      cam_reset_pulse(CAM_RESET_NS);
      ahb_write_model(REG_PIXEL, {12'b0, 4'd3, 16'd760});
    join_none
    queue_after_ready_falls(1, 1, 0);
    wait (rst_cam_n);
    ahb_read_model(REG_STATUS, 32'h2);
    wait_flags_idle(30000.0);
    ahb_read_model(REG_STATUS, 32'h2);
    expect_counters();
  endtask

  // AHB reset alone ---------------------------------------------------------

  bit          script_at_mark2 = 0;

  task automatic test_reset_ahb();
    logic [31:0] rdata;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit error;
    bit aborted;
    int phases;
    power_on();
    case_load("workload");
    case_exec(STOP_MARK1);

    // the script streams and checks the flags, which hresetn must not touch
    script_at_mark2 = 0;
    fork
      begin
        case_exec(STOP_MARK2);
        script_at_mark2 = 1;
      end
    join_none
    traffic_on = 1;
    fork
      ahb_traffic();
    join_none
    wait_image_beat(1, 800);
    traffic_on = 0;
    wait (!ahb_lock);

    // hresetn in the wait states of a register write
    old_value = model.ahb_read(REG_VALLEY_MIN);
    new_value = old_value ^ 32'h5A;
    phases = ahb_address_phases;
    fork
      ahb_transfer(1, REG_VALLEY_MIN, new_value, 3'd2, HTRANS_NONSEQ, rdata, error, aborted);
      begin
        wait (ahb_address_phases == phases + 1);
        @(posedge hclk);
        #0.3;
        ahb_reset_pulse(250.0);
      end
    join
    if (!aborted)
      fail("bench: the register write finished before hresetn fell");
    wait (hresetn);  // the pulse may already be over at the join
    repeat (4)
      @(posedge hclk);
    ahb_read_value(REG_VALLEY_MIN, rdata);
    if (rdata != old_value && rdata != new_value)
      fail($sformatf("VALLEY_MIN reads %08h after a write cut by hresetn, expected %08h or %08h", rdata, old_value, new_value));
    model.valley_min = rdata[7:0];
    ahb_read_model(REG_ID);

    // the next access after odd and even transfer counts
    for (int parity = 0; parity < 2; parity++) begin
      for (int i = 0; i < 3; i++)
        ahb_write_model(REG_VALLEY_MIN, 32'(random_range(0, 255)));
      pad_transfers(parity);
      ahb_reset_pulse(AHB_RESET_NS);
      repeat (4)
        @(posedge hclk);
      ahb_write_model(REG_VALLEY_MIN, 32'(8'hA0 + parity));
      ahb_read_model(REG_VALLEY_MIN);
      ahb_read_model(REG_ID);
      check_tables_sample();
    end

    traffic_on = 1;
    fork
      ahb_traffic();
    join_none
    wait (script_at_mark2);
    traffic_on = 0;
    wait (!ahb_lock);
    case_exec(STOP_END);
  endtask

  // minimum resets from the power-up state ----------------------------------

  task automatic test_reset_min();
    realtime start;
    #500.0;

    // together, with the pins apart by a few ns
    fork
      begin
        #(real'(random_range(0, 15)));
        core_reset_pulse(CORE_RESET_NS);
      end
      begin
        #(real'(random_range(0, 15)));
        cam_reset_pulse(CAM_RESET_NS);
      end
      begin
        #(real'(random_range(0, 15)));
        ahb_reset_pulse(AHB_RESET_NS);
      end
    join
    wait (!core_episode);
    flags_armed = 1;
    for (int s = 0; s < 256; s++)
      model.unknown[s] = 1;
    wait_ahb_reset_done();
    wait_core_ahb_allowed();
    wait_flags_idle(20000.0);  // STATUS and the counters settle once the image in flight is out
    read_all_registers();
    run_case("reset_values");

    // each alone, idle, then an image pair
    fork
      core_reset_pulse(CORE_RESET_NS);
    join_none
    queue_after_ready_falls(0, 2, 0);
    wait (rst_core_n);
    wait_core_ahb_allowed();
    wait_flags_idle(20000.0);  // STATUS and the counters settle once the image in flight is out
    read_all_registers();
    wait_flags_idle(20000.0);

    fork
      cam_reset_pulse(CAM_RESET_NS);
    join_none
    queue_after_ready_falls(0, 2, 0);
    wait (rst_cam_n);
    wait_flags_idle(20000.0);  // STATUS and the counters settle once the image in flight is out
    read_all_registers();
    wait_flags_idle(20000.0);

    ahb_reset_pulse(AHB_RESET_NS);
    repeat (4)
      @(posedge hclk);
    wait_flags_idle(20000.0);  // STATUS and the counters settle once the image in flight is out
    read_all_registers();
    stream_segment(0, 0);
    stream_segment(1, 0);
    wait_flags_idle(20000.0);

    // together again, inside an image
    stream_segment(0, 0);
    wait_image_beat(cam_images_started, 500);
    start = $realtime;
    fork
      core_reset_pulse(CORE_RESET_NS);
      cam_reset_pulse(CAM_RESET_NS);
      ahb_reset_pulse(AHB_RESET_NS);
      queue_after_ready_falls(0, 2, 1);
    join
    wait_ahb_reset_done();
    wait_core_ahb_allowed();
    wait_flags_idle(20000.0);  // STATUS and the counters settle once the image in flight is out
    read_all_registers();
    check_tables_sample();
    wait_flags_idle(20000.0);
    expect_counters();
  endtask

  // resets over each cycle of an AHB transfer -------------------------------

  task automatic sweep_transfer_reset(input bit core, input int offset, input logic [31:0] value);
    logic [31:0] rdata;
    logic [31:0] old_value;
    bit error;
    bit aborted;
    int phases;
    old_value = model.ahb_read(REG_PIXEL);
    phases = ahb_address_phases;
    fork
      ahb_transfer(1, REG_PIXEL, value, 3'd2, HTRANS_NONSEQ, rdata, error, aborted);
      begin
        wait (ahb_address_phases == phases + 1);
        if (core) begin
          repeat (offset)
            @(posedge clk_core);
          #0.4;
          fork
            core_reset_pulse(CORE_RESET_NS);
          join_none
          queue_after_ready_falls(0, 1, 0);
        end else begin
          repeat (offset)
            @(posedge hclk);
          #0.3;
          ahb_reset_pulse(AHB_RESET_NS);
        end
      end
    join
    if (!aborted && !error)
      model.ahb_write(REG_PIXEL, value);

    if (core) begin
      wait (rst_core_n);
      wait_core_ahb_allowed();
      wait_flags_idle(20000.0);  // STATUS and the counters settle once the image in flight is out
      read_all_registers();
    end else begin
      wait_ahb_reset_done();
      ahb_read_value(REG_PIXEL, rdata);
      if (rdata != old_value && rdata != value)
        fail($sformatf("PIXEL reads %08h after a write cut by hresetn %0d hclk edges into it, expected %08h or %08h",
                       rdata, offset, old_value, value));
      model.dark_offset = rdata[15:0];
      model.pixel_shift = rdata[19:16];
      wait_flags_idle(20000.0);  // STATUS and the counters settle once the image in flight is out
      read_all_registers();
      #1200.0;
      stream_segment(0, 0);
    end
    wait_flags_idle(20000.0);
    resync_counters();
  endtask

  task automatic test_sweep_ahb();
    logic [31:0] rdata;
    bit error;
    bit aborted;
    realtime address_time;
    int hclk_cycles;
    int core_cycles;
    power_on();
    case_load("reset_values");
    case_exec(STOP_MARK1);
    case_pristine = 0;

    // length of one PIXEL write, in both clocks
    ahb_transfer(1, REG_PIXEL, 32'h0000_0003, 3'd2, HTRANS_NONSEQ, rdata, error, aborted);
    model.ahb_write(REG_PIXEL, 32'h0000_0003);
    address_time = ahb_address_time;
    hclk_cycles = int'((ahb_done_time - address_time) / 20.0 + 0.5);
    core_cycles = int'((ahb_done_time - address_time) / period_ns) + 1;
    note($sformatf("a PIXEL write takes %0d hclk cycles, about %0d clk_core cycles", hclk_cycles, core_cycles));

    for (int offset = 0; offset <= hclk_cycles + 1; offset++)
      sweep_transfer_reset(0, offset, {12'b0, 4'(offset % 3), 16'(2 * offset + 1)});

    // the pixel settings also cross to the camera after the write, so the sweep runs past its end
    for (int offset = 0; offset <= core_cycles + 8; offset++)
      sweep_transfer_reset(1, offset, {12'b0, 4'(offset % 3), 16'(2 * offset + 1)});
    expect_counters();
  endtask

  // resets over each cycle of the camera crossing ---------------------------

  task automatic test_sweep_cam();
    logic [31:0] rdata;
    logic [31:0] value;
    bit error;
    bit aborted;
    int count;
    int phases;
    realtime okay_time;
    power_on();
    case_load("reset_values");
    case_exec(STOP_MARK1);
    case_pristine = 0;

    // the image's last beat on its way into the core
    for (int core = 0; core < 2; core++) begin
      for (int offset = 0; offset < (core ? 12 : 8); offset++) begin
        count = cam_grid_last_count;
        stream_segment(0, 0);
        wait (cam_grid_last_count == count + 1);
        repeat (offset)
          if (core)
            @(posedge clk_core);
          else
            @(posedge clk_cam);
        #0.35;
        fork
          if (core)
            core_reset_pulse(CORE_RESET_NS);
          else
            cam_reset_pulse(CAM_RESET_NS);
        join_none
        queue_after_ready_falls(0, 1, 0);
        wait (rst_core_n && rst_cam_n);
        if (core) begin
          wait_core_ahb_allowed();
          wait_flags_idle(20000.0);  // STATUS and the counters settle once the image in flight is out
          read_all_registers();
        end else begin
          ahb_read_model(REG_PIXEL);
        end
        wait_flags_idle(20000.0);
        resync_counters();
      end
    end

    // the pixel settings on their way to the camera side
    for (int offset = 0; offset < 16; offset++) begin
      value = {12'b0, 4'(offset % 2), 16'(3 * offset + 2)};
      phases = ahb_address_phases;
      fork
        ahb_transfer(1, REG_PIXEL, value, 3'd2, HTRANS_NONSEQ, rdata, error, aborted);
        begin
          wait (ahb_address_phases == phases + 1);
          repeat (offset)
            @(posedge clk_cam);
          #0.35;
          cam_reset_pulse(CAM_RESET_NS);
        end
      join
      if (aborted || error)
        fail($sformatf("PIXEL write during a camera reset got %s", aborted ? "cut" : "ERROR"));
      model.ahb_write(REG_PIXEL, value);
      okay_time = ahb_done_time;
      ahb_read_model(REG_PIXEL);
      wait_until(okay_time + 1200.0);
      wait_cam_ready();
      stream_segment(0, 0);
      wait_flags_idle(20000.0);
    end
    expect_counters();
  endtask

  // AHB map and responses ---------------------------------------------------

  task automatic expect_response(input bit write, input logic [15:0] address, input logic [31:0] data,
                                 input logic [2:0] size, input logic [1:0] trans);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    bit expect_error;
    expect_error = model.ahb_error(write, address, data, size);
    ahb_transfer(write, address, data, size, trans, rdata, error, aborted);
    if (aborted || error != expect_error)
      fail($sformatf("AHB %s of 0x%04h size %0d data %08h got %s, expected %s", write ? "write" : "read", address, size, data,
                     aborted ? "no response" : (error ? "ERROR" : "OKAY"), expect_error ? "ERROR" : "OKAY"));
    if (!error) begin
      if (write) begin
        model.ahb_write(address, data);
        if (address == REG_HIST_BASE || address == REG_HIST_SHIFT || address == REG_HIST_CLEAR)
          hist_clear_time = $realtime;
      end else begin
        check_read_data(address, rdata, 32'hFFFF_FFFF);
      end
    end
  endtask

  // A transfer that the slave must not take, because hsel, htrans or hready says so.
  task automatic expect_ignored(input logic [15:0] address, input logic [31:0] data, input bit select,
                                input logic [1:0] trans, input bit hready_low);
    @(posedge hclk);
    ahb_lock = 1;
    ahb_hsel <= #1.0 select;
    ahb_htrans <= #1.0 trans;
    ahb_haddr <= #1.0 address;
    ahb_hwrite <= #1.0 1'b1;
    ahb_hsize <= #1.0 3'd2;
    hready_forced <= #1.0 hready_low;
    @(posedge hclk);
    ahb_hsel <= #1.0 1'b0;
    ahb_htrans <= #1.0 HTRANS_IDLE;
    ahb_hwrite <= #1.0 1'b0;
    ahb_hwdata <= #1.0 data;
    hready_forced <= #1.0 1'b0;
    @(posedge hclk);
    if (!ahb_hreadyout || ahb_hresp)
      fail($sformatf("hsel %b htrans %0d hready %b at 0x%04h was answered with wait states or ERROR",
                     select, trans, !hready_low, address));
    ahb_lock = 0;
    ahb_read_model(address);
  endtask

  task automatic test_ahb_map();
    logic [31:0] rdata;
    logic [15:0] address;
    logic [31:0] data;
    logic [2:0] size;
    logic [15:0] unmapped [12] = '{16'h0034, 16'h0038, 16'h00FC, 16'h1000, 16'h1FFC, 16'h4400,
                                   16'h5000, 16'h7FFC, 16'h9000, 16'hA004, 16'hC000, 16'hFFFC};
    logic [15:0] sized [4] = '{16'h4010, 16'h2044, 16'h0008, 16'h8020};
    power_on();

    // every register at its reset value, then the tables written and read back
    wait_flags_idle(20000.0);  // STATUS and the counters settle once the image in flight is out
    read_all_registers();
    run_case("tables");
    run_case("threshold_edge");
    case_pristine = 0;

    // sizes and alignment, in every region
    for (int size_code = 0; size_code < 8; size_code++) begin
      if (size_code == 2)
        continue;
      foreach (sized[i]) begin
        expect_response(1, sized[i], 32'h0000_0004, 3'(size_code), HTRANS_NONSEQ);
        expect_response(0, sized[i], 0, 3'(size_code), HTRANS_NONSEQ);
        ahb_read_model(sized[i]);
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      expect_response(1, 16'h4020 + 16'(offset), 32'hFFFF_FFFF, 3'd2, HTRANS_NONSEQ);
      expect_response(0, 16'h2000 + 16'(offset), 0, 3'd2, HTRANS_NONSEQ);
      expect_response(1, REG_VALLEY_MIN + 16'(offset), 32'h55, 3'd2, HTRANS_NONSEQ);
      expect_response(0, 16'h8000 + 16'(offset), 0, 3'd2, HTRANS_NONSEQ);
    end
    ahb_read_model(16'h4020);
    ahb_read_model(REG_VALLEY_MIN);

    // outside the map
    foreach (unmapped[i]) begin
      expect_response(0, unmapped[i], 0, 3'd2, HTRANS_NONSEQ);
      expect_response(1, unmapped[i], 32'h1234_5678, 3'd2, HTRANS_NONSEQ);
    end

    // accesses the map does not allow
    expect_response(1, REG_ID, 32'h0, 3'd2, HTRANS_NONSEQ);
    expect_response(1, REG_STATUS, 32'h3, 3'd2, HTRANS_NONSEQ);
    expect_response(0, REG_HIST_CLEAR, 0, 3'd2, HTRANS_NONSEQ);
    expect_response(1, 16'h8000, 32'hFFFF_FFFF, 3'd2, HTRANS_NONSEQ);
    expect_response(1, 16'h8FFC, 32'hFFFF_FFFF, 3'd2, HTRANS_NONSEQ);
    ahb_read_model(REG_ID);
    ahb_read_model(16'h8000);
    ahb_read_model(16'h8FFC);

    // field ranges, each ERROR leaving the register as it was
    ahb_write_model(REG_GRID, 32'h0000_0A0C);
    for (int x = 0; x < 32; x++)
      expect_response(1, REG_GRID, {19'b0, 5'(x % 32), 3'b0, 5'(x)}, 3'd2, HTRANS_NONSEQ);
    ahb_read_model(REG_GRID);
    ahb_write_model(REG_PIXEL, 32'h0003_0100);
    for (int shift = 0; shift < 16; shift++)
      expect_response(1, REG_PIXEL, {12'b0, 4'(shift), 16'h0200}, 3'd2, HTRANS_NONSEQ);
    ahb_read_model(REG_PIXEL);
    for (int shift = 17; shift < 32; shift++) begin
      expect_response(1, REG_HIST_SHIFT, 32'(shift), 3'd2, HTRANS_NONSEQ);
      ahb_read_value(REG_STATUS, rdata);
      if (rdata[0])
        fail($sformatf("a HIST_SHIFT write of %0d got ERROR but started a clear", shift));
    end
    ahb_read_model(REG_HIST_SHIFT);

    // reserved bits are ignored, counters clear on any write
    ahb_write_model(REG_CTRL, 32'hFFFF_FFFE);
    ahb_write_model(REG_GRID, 32'hFFFF_E014 | 32'h0000_0500);
    ahb_write_model(REG_PIXEL, 32'hFFF2_1234);
    ahb_write_model(REG_HIST_BASE, 32'hFFFF_FFFF);
    ahb_write_model(REG_HIST_SHIFT, 32'hFFFF_FFE4);
    ahb_write_model(REG_VALLEY_MIN, 32'h1234_56C3);
    for (int address_index = 0; address_index < 4; address_index++)
      ahb_write_model(REG_IMAGES + 16'(4 * address_index), 32'hFFFF_FFFF);
    wait_flags_idle(20000.0);  // STATUS and the counters settle once the image in flight is out
    read_all_registers();

    // IDLE and BUSY get a zero-wait OKAY and write nothing, and neither does a transfer without hsel or hready
    expect_ignored(REG_CTRL, 32'h1, 1, HTRANS_IDLE, 0);
    expect_ignored(REG_VALLEY_MIN, 32'h77, 1, HTRANS_BUSY, 0);
    expect_ignored(REG_VALLEY_MIN, 32'h78, 0, HTRANS_NONSEQ, 0);
    expect_ignored(REG_VALLEY_MIN, 32'h79, 1, HTRANS_NONSEQ, 1);
    expect_response(1, REG_VALLEY_MIN, 32'h3C, 3'd2, HTRANS_SEQ);
    expect_response(0, REG_VALLEY_MIN, 0, 3'd2, HTRANS_SEQ);

    // random transfers over the whole map; the search stays off
    for (int i = 0; i < 600; i++) begin
      case (random_range(0, 5))
        0: address = 16'(4 * random_range(0, 15));
        1: address = 16'h2000 + 16'(4 * random_range(0, 2047));
        2: address = 16'h4000 + 16'(4 * random_range(0, 255));
        3: address = 16'h8000 + 16'(4 * random_range(0, 1023));
        4: address = 16'(random_range(0, 65535)) & 16'hFFFC;
        default: address = 16'(random_range(0, 65535));
      endcase
      data = random_next();
      if (address == REG_CTRL)
        data[0] = 0;
      size = (random_range(0, 9) == 0) ? 3'(random_range(0, 7)) : 3'd2;
      expect_response(random_range(0, 1), address, data, size, HTRANS_NONSEQ);
    end

    // a clear: busy for 512 clk_core cycles, then every bin reads zero
    ahb_write_model(REG_HIST_CLEAR, 32'h0);
    clear_timing_check();
    read_all_histograms();
  endtask

  // STATUS.hist_busy over a clear, and over a clear restarted while it runs
  task automatic clear_timing_check();
    logic [31:0] rdata;
    realtime okay_time;
    okay_time = ahb_done_time;
    ahb_read_value(REG_STATUS, rdata);
    if (!rdata[0])
      fail("STATUS.hist_busy low right after a clear was started");
    wait_until(okay_time + 3000.0);
    ahb_write_model(REG_HIST_CLEAR, 32'h0);
    okay_time = ahb_done_time;
    wait_until(okay_time + 512.0 * period_ns - 400.0);
    ahb_read_value(REG_STATUS, rdata);
    if (!rdata[0])
      fail("STATUS.hist_busy fell before 512 clk_core cycles of a restarted clear");
    wait_until(okay_time + 512.0 * period_ns + 600.0);
    ahb_read_value(REG_STATUS, rdata);
    if (rdata[0])
      fail("STATUS.hist_busy still high well after 512 clk_core cycles");
  endtask

  // flag back-pressure and overflow -----------------------------------------

  task automatic test_flag_pressure();
    int first_image;
    power_on();
    case_load("workload");
    case_exec(STOP_MARK1);
    case_pristine = 0;
    first_image = cam_images_started;

    // random flag_ready over the first two images
    flags_drops_allowed = 1;
    set_flag_ready(1);
    flag_ready_percent = 30;
    for (int segment = 0; segment < 4; segment++)
      stream_segment(segment, 0);
    wait_image_beat(first_image + 2, 150);
    flags_settle_drops(first_image + 1);

    // flag_ready low over the whole third image: four words stay, twelve are dropped
    flags_drops_allowed = 0;
    set_flag_ready(2);
    for (int i = 0; i < flags_expected.size(); i++)
      if (flags_expected[i].image_index == first_image + 2 && flags_expected[i].row >= 4)
        flags_expected[i].must_drop = 1;
    wait_image_beat(first_image + 3, 200);
    #5000.0;
    if (flag_valid !== 1'b1)
      fail("flag_valid low with four words held back");
    set_flag_ready(0);
    wait_flags_idle(30000.0);
    if (flags_dropped < 12)
      fail($sformatf("bench: %0d words dropped after the held image, expected at least 12", flags_dropped));

    // flag_ready low for long stretches, so that words drop at random
    flags_drops_allowed = 1;
    set_flag_ready(3);
    for (int segment = 0; segment < 4; segment++)
      stream_segment(segment, 0);
    wait_stream_done();
    #5000.0;
    set_flag_ready(0);
    wait_flags_idle(20000.0);
    note($sformatf("%0d flag words received, %0d dropped", flags_received, flags_dropped));
    if (flags_dropped <= 12)
      fail("bench: the stretches of low flag_ready dropped no word");
    expect_counters();
    read_all_histograms();
  endtask

  // same-word collisions and saturating counts --------------------------------

  bit          rewrite_on = 0;
  int          cam_row = 0;

  always @(posedge clk_cam)
    if (cam_valid && cam_ready)
      cam_row <= cam_sof ? (cam_eol ? 1 : 0) : (cam_eol ? cam_row + 1 : cam_row);

  // Rewrite the weights of the site row that the lanes are scoring, each with its own value.
  task automatic weight_rewriter();
    int site_row;
    logic [15:0] address;
    while (rewrite_on) begin
      site_row = (cam_row - int'(model.grid_y) - 4) / 4;
      if (site_row < 0 || site_row > 15)
        site_row = random_range(0, 15);
      address = 16'h2000 + 16'(32 * (16 * site_row + random_range(0, 15)) + 4 * random_range(0, 7));
      ahb_write_model(address, model.ahb_read(address));
      repeat (random_range(0, 2))
        @(posedge hclk);
    end
  endtask

  // Histogram reads during a stream, each matching a state the word held around that time.
  bit          hist_reader_on = 0;
  int          hist_reads = 0;

  task automatic histogram_reader();
    logic [31:0] rdata;
    logic [15:0] address;
    int s;
    int k;
    int current;
    bit found;
    while (hist_reader_on) begin
      s = (random_range(0, 3) == 0) ? random_range(0, 255) : random_range(224, 255);
      k = random_range(0, 3);
      address = 16'h8000 + 16'(16 * s + 4 * k);
      current = cam_images_started - 1 - history_base;
      ahb_read_value(address, rdata);
      found = 0;
      for (int image = current - 3; image <= current; image++)
        if (image >= 0 && image < 512)
          for (int side = 0; side < 2; side++)
            if (rdata == {history_counts[image][side][s][4*k+3], history_counts[image][side][s][4*k+2],
                          history_counts[image][side][s][4*k+1], history_counts[image][side][s][4*k]})
              found = 1;
      if (current < 0)
        found = 1;
      if (!found)
        fail($sformatf("histogram word %0d of site %0d read %08h during image %0d, a value it never held then",
                       k, s, rdata, current));
      hist_reads++;
    end
  endtask

  task automatic test_collisions();
    power_on();

    // the search has moved the thresholds; freeze the counts so that it keeps writing the same ones
    run_case("valley_drift");
    case_pristine = 0;
    for (int s = 0; s < 256; s++)
      ahb_write_model(16'h4000 + 16'(4 * s), model.site_word[s] & 32'h7FFF_FFFF);
    ahb_write_model(REG_CTRL, 32'h1);
    model.valley_settle();
    #60000.0;
    read_site_table();

    // decisions read the table while the search writes it, and lanes read weights while AHB writes them
    rewrite_on = 1;
    fork
      weight_rewriter();
    join_none
    for (int i = 0; i < 16; i++)
      stream_segment(i % case_segment_count, random_range(0, 40));
    wait_stream_done();
    wait_flags_idle(20000.0);
    rewrite_on = 0;
    wait (!ahb_lock);
    ahb_write_model(REG_CTRL, 32'h0);
    repeat (64)
      @(posedge clk_core);
    read_site_table();

    // counts of rows 14 and 15 saturate and halve while AHB reads them
    case_load("saturate");
    case_exec(STOP_MARK1);
    history_enabled = 1;
    history_base = cam_images_started;
    hist_reader_on = 1;
    fork
      histogram_reader();
    join_none
    case_exec(STOP_MARK2);
    hist_reader_on = 0;
    wait (!ahb_lock);
    note($sformatf("%0d histogram reads during the saturating stream", hist_reads));
    case_exec(STOP_END);
    $display("FIGURE flag_latency_cycles %0d", latency_max);

    // a saturating site halved while the search reads its bins
    valley_halving();
  endtask

  // closed images -----------------------------------------------------------

  task automatic test_closed_images();
    power_on();
    run_case("short_image");
    run_case("narrow_image");
    run_case("no_first");
    run_case("closed_hist");
    run_case("back_to_back");
    run_case("closed_count");
    drop_count_saturation();
    close_sweep();
    run_case("nofirst_closed");
  endtask

  // DROP_COUNT to its stop, with flag_ready held low over 4100 closed images
  task automatic drop_count_saturation();
    int kept;
    case_pristine = 0;
    set_flag_ready(2);
    for (int i = 0; i < 4100; i++)
      stream_segment(0, 0);
    wait_stream_done();
    #2000.0;
    kept = 0;
    for (int i = 0; i < flags_expected.size(); i++) begin
      if (kept < 4)
        kept++;
      else
        flags_expected[i].must_drop = 1;
    end
    if (flag_valid !== 1'b1)
      fail("flag_valid low with four words held back");
    set_flag_ready(0);
    wait_flags_idle(20000.0);
    if (model.drop_count != 16'hFFFF)
      fail($sformatf("bench: %0d words dropped, short of the DROP_COUNT stop", model.drop_count));
    ahb_read_model(REG_DROPS);
    ahb_read_model(REG_CLOSED);
    ahb_write_model(REG_DROPS, 32'h0000_5A5A);
    ahb_read_model(REG_DROPS);
    ahb_write_model(REG_CLOSED, 32'h0000_0001);
    ahb_read_model(REG_CLOSED);
  endtask

  // Closes over consecutive beats of a site row's last grid row, each image cut by the next one.
  task automatic close_sweep();
    image_record record;
    logic [83:0] beats [$];
    int cut;
    case_load("closed_hist");
    case_exec(STOP_MARK1);
    case_pristine = 0;
    for (int position = 0; position < 24; position++) begin
      cut = (position < 17) ? 36 * 17 + position : 37 * 17 + 3 * (position - 17);
      segment_beats(4 + position % 2, beats);
      beats[0][83:68] = 16'd0;
      while (beats.size() > cut)
        void'(beats.pop_back());
      record = new();
      record.has_vectors = 0;
      queue_image(beats, 0, record);
    end
    stream_segment(4, 0);
    stream_segment(5, 0);
    wait_flags_idle(20000.0);
    expect_counters();
  endtask

  // histogram clear and valley search ---------------------------------------

  task automatic test_valley();
    logic [31:0] saved_min;
    logic [31:0] saved_grid;
    logic [31:0] saved_pixel;
    power_on();
    case_load("valley_drift");
    case_exec(STOP_MARK1);

    // the case's clear leaves zeros, and a clear takes 512 cycles
    read_all_histograms();
    ahb_write_model(REG_HIST_CLEAR, 32'h0);
    clear_timing_check();

    // no threshold moves while the search is off, nor below valley_min
    case_exec(STOP_VALLEY_ON);
    read_site_table();
    saved_min = model.ahb_read(REG_VALLEY_MIN);
    ahb_write_model(REG_VALLEY_MIN, 32'hFF);
    ahb_write_model(REG_CTRL, 32'h1);
    #60000.0;
    read_site_table();
    ahb_write_model(REG_CTRL, 32'h0);
    repeat (64)
      @(posedge clk_core);
    ahb_write_model(REG_VALLEY_MIN, saved_min);
    read_site_table();

    // the search itself, from the vectors
    case_exec(STOP_END);

    // an out-of-range HIST_SHIFT starts no clear
    expect_response(1, REG_HIST_SHIFT, 32'd20, 3'd2, HTRANS_NONSEQ);
    read_all_histograms();

    // GRID and PIXEL written during an image leave it as its cam_sof found them
    case_pristine = 0;
    saved_grid = model.ahb_read(REG_GRID);
    saved_pixel = model.ahb_read(REG_PIXEL);
    stream_segment(0, 0);
    wait_image_beat(cam_images_started, 100);
    ahb_write_model(REG_GRID, 32'h0000_0304);
    ahb_write_model(REG_PIXEL, {12'b0, 4'd1, 16'd9});
    wait_flags_idle(20000.0);
    ahb_write_model(REG_GRID, saved_grid);
    ahb_write_model(REG_PIXEL, saved_pixel);
    #1200.0;

    // a clear inside an image drops the counts of the sites decided while it ran
    stream_segment(0, 0);
    stream_segment(1, 0);
    wait_image_beat(cam_images_started, 500);
    ahb_write_model(REG_HIST_CLEAR, 32'h0);
    model.clear_during_last_image();
    wait_flags_idle(20000.0);
    read_all_histograms();
    expect_counters();

    // upper peaks below bin 8, then histogram writes that meet the search
    case_load("valley_peaks");
    case_exec(STOP_MARK1);
    for (int s = 0; s < 256; s++)
      peaks_loaded[s] = model.site_word[s];
    peaks_base = model.hist_base;
    peaks_shift = model.hist_shift;
    case_exec(STOP_END);
    for (int s = 0; s < 256; s++)
      peaks_searched[s] = model.site_word[s];
    wait_flags_idle(20000.0);
    valley_writes_during_search();
    images_during_search();
    site_writes_during_search();
  endtask

  // histogram writes while the search runs ----------------------------------

  logic [31:0] peaks_loaded [256];
  logic [31:0] peaks_searched [256];
  logic [31:0] peaks_read [256];
  logic [20:0] peaks_base;
  logic [4:0]  peaks_shift;

  task automatic wait_hist_idle();
    logic [31:0] rdata;
    do
      ahb_read_value(REG_STATUS, rdata);
    while (rdata[0]);
  endtask

  // Every word is either as loaded or as the case's own search left it, with the counts and
  // the hist_base and hist_shift of valley_peaks. The search visits the sites in turn, so the
  // moved ones form a single run among the sites it moves, counted around from 255 to 0.
  task automatic read_peaks_table(output int moved);
    logic [31:0] rdata;
    int edges;
    int last;
    moved = 0;
    for (int s = 0; s < 256; s++) begin
      ahb_read_value(16'h4000 + 16'(4 * s), rdata);
      if (rdata != peaks_loaded[s] && rdata != peaks_searched[s])
        fail($sformatf("site %0d word %08h after a histogram write met the search, expected %08h or %08h",
                       s, rdata, peaks_loaded[s], peaks_searched[s]));
      if (rdata != peaks_loaded[s])
        moved++;
      peaks_read[s] = rdata;
      model.site_word[s] = rdata;
    end
    edges = 0;
    last = -1;
    for (int s = 0; s < 512; s++)
      if (peaks_searched[s % 256] != peaks_loaded[s % 256]) begin
        if (last >= 0 && (peaks_read[s % 256] == peaks_loaded[s % 256]) != (peaks_read[last] == peaks_loaded[last]))
          edges++;
        last = s % 256;
      end
    if (edges > 4)
      fail($sformatf("the moved thresholds are not one run of sites (%0d edges over two turns)", edges));
  endtask

  // search off, the loaded words of valley_peaks, and its hist_base and hist_shift from a clear
  task automatic peaks_restart();
    ahb_write_model(REG_CTRL, 32'h0);
    repeat (64)
      @(posedge clk_core);
    for (int s = 0; s < 256; s++)
      if (model.site_word[s] != peaks_loaded[s])
        ahb_write_model(16'h4000 + 16'(4 * s), peaks_loaded[s]);
    ahb_write_model(REG_HIST_BASE, 32'(peaks_base));
    ahb_write_model(REG_HIST_SHIFT, 32'(peaks_shift));
    wait_hist_idle();
  endtask

  task automatic valley_writes_during_search();
    logic [15:0] targets [3] = '{REG_HIST_CLEAR, REG_HIST_BASE, REG_HIST_SHIFT};
    logic [31:0] values [3] = '{32'h0, 32'h0000_3000, 32'd14};
    int delays [3] = '{2, 300, 2500};
    logic [31:0] rdata;
    int moved;
    int movable;
    int partial;
    partial = 0;
    movable = 0;
    for (int s = 0; s < 256; s++)
      if (peaks_searched[s] != peaks_loaded[s])
        movable++;
    case_pristine = 0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < 3; step++) begin
        // loaded thresholds and the case's counts again
        peaks_restart();
        for (int segment = 0; segment < 6; segment++)
          stream_segment(segment, 0);
        wait_flags_idle(20000.0);
        repeat (1000)
          @(posedge hclk);

        // the write, at a later point of the pass each time
        ahb_write_model(REG_CTRL, 32'h1);
        repeat (delays[step] + 7 * kind)
          @(posedge hclk);
        ahb_write_model(targets[kind], values[kind]);
        wait_hist_idle();
        repeat (100)
          @(posedge hclk);
        read_peaks_table(moved);
        if (moved > 0 && moved < movable)
          partial++;
        note($sformatf("write of 0x%04h %0d hclk cycles into the search: %0d thresholds moved",
                       targets[kind], delays[step] + 7 * kind, moved));

        // nothing moves on the cleared counts
        repeat (2000)
          @(posedge hclk);
        for (int s = 0; s < 256; s++) begin
          ahb_read_value(16'h4000 + 16'(4 * s), rdata);
          if (rdata != peaks_read[s])
            fail($sformatf("site %0d moved from %08h to %08h after the histograms were cleared", s, peaks_read[s], rdata));
        end
        read_all_histograms();
      end
    end
    ahb_write_model(REG_CTRL, 32'h0);
    repeat (64)
      @(posedge clk_core);
    if (partial == 0)
      fail("bench: no histogram write landed inside a pass of the search");
  endtask

  // images while the search runs --------------------------------------------

  // Stream the six images of valley_peaks with the search on, so that updates meet its bin reads.
  // The counts move no threshold before a site's sixth update, and the flags are exact.
  task automatic images_during_search();
    logic [31:0] rdata;
    logic [15:0] address;
    int site;
    int polls;
    int reads;
    for (int round = 0; round < 2; round++) begin
      peaks_restart();
      ahb_write_model(REG_CTRL, 32'h1);
      repeat (1 + 150 * round)
        @(posedge hclk);
      for (int segment = 0; segment < 6; segment++)
        stream_segment(segment, 0);

      // each word is the loaded one or the one the search gives on the final counts
      site = 0;
      reads = 0;
      while (cam_queue.size() > 0 || cam_presenting) begin
        address = 16'h4000 + 16'(4 * site);
        ahb_read_value(address, rdata);
        if (rdata != peaks_loaded[site] && rdata != peaks_searched[site])
          fail($sformatf("site %0d word %08h while images meet the search, expected %08h or %08h",
                         site, rdata, peaks_loaded[site], peaks_searched[site]));
        site = (site + 1) % 256;
        reads++;
      end
      wait_flags_idle(20000.0);

      // A site is visited again after its last update, so each word settles at the model's search.
      model.valley_settle();
      for (int s = 0; s < 256; s++) begin
        address = 16'h4000 + 16'(4 * s);
        polls = 0;
        forever begin
          ahb_read_value(address, rdata);
          if (rdata == model.site_word[s])
            break;
          if (rdata != peaks_loaded[s])
            fail($sformatf("site %0d word %08h after images met the search, expected %08h",
                           s, rdata, model.site_word[s]));
          polls++;
          if (polls > 4000)
            fail($sformatf("site %0d still %08h, %0d reads after the images, expected %08h",
                           s, rdata, polls, model.site_word[s]));
        end
      end
      read_site_table();
      read_all_histograms();
      note($sformatf("images met the search: %0d site reads during the stream", reads));
    end
  endtask

  // AHB writes of site words while the search runs --------------------------

  // T below hist_base (bin 0, which the search leaves alone), with enable clear unlike the loaded words
  function automatic logic [31:0] bin_zero_word(int site, int round);
    return {1'b0, 7'((site + 37 * round) % 128), 24'((13 * site + round) % int'(peaks_base))};
  endfunction

  // Every site moves on the valley_peaks counts, so the search writes each word on every pass
  // and a stale write of its own would land on top of the AHB one.
  task automatic site_writes_during_search();
    logic [31:0] rdata;
    logic [31:0] written [256];
    bit          done [256];
    logic [31:0] witness_word;
    logic [15:0] address;
    int order [256];
    int movable [$];
    int still [$];
    int witness;
    int polls;
    int swap;
    int spare;
    int late;
    int overwritten;
    int moved_threshold;
    for (int s = 0; s < 256; s++)
      if (peaks_searched[s] != peaks_loaded[s])
        movable.push_back(s);
      else
        still.push_back(s);
    moved_threshold = peaks_searched[movable[0]][23:0];
    ahb_write_model(REG_CTRL, 32'h1);
    for (int round = 0; round < 4; round++) begin
      for (int s = 0; s < 256; s++) begin
        ahb_write_model(16'h4000 + 16'(4 * s), peaks_loaded[s]);
        done[s] = 0;
        order[s] = s;
      end

      // Round 0 follows the search: once a site reads as moved, the next movable site is written,
      // so the write lands between the search's read of that site and its write.
      if (round == 0) begin
        late = 0;
        for (int index = 0; index + 1 < movable.size(); index += 2) begin
          address = 16'h4000 + 16'(4 * movable[index]);
          polls = 0;
          do begin
            ahb_read_value(address, rdata);
            polls++;
            if (polls > 4000)
              fail($sformatf("site %0d never moved by the search (%08h)", movable[index], rdata));
          end while (rdata == peaks_loaded[movable[index]]);
          if (polls == 1)
            late++;
          repeat (4 * ((index / 2) % 5))
            @(posedge hclk);
          written[movable[index + 1]] = bin_zero_word(movable[index + 1], round);
          done[movable[index + 1]] = 1;
          ahb_write_model(16'h4000 + 16'(4 * movable[index + 1]), written[movable[index + 1]]);
        end
        note($sformatf("search followed over %0d pairs of sites, %0d of them already passed", movable.size() / 2, late));
      end

      // rounds 1 to 3 write in order, in reverse and shuffled
      if (round == 2)
        for (int s = 0; s < 256; s++)
          order[s] = 255 - s;
      if (round == 3)
        for (int s = 255; s > 0; s--) begin
          spare = random_range(0, s);
          swap = order[s];
          order[s] = order[spare];
          order[spare] = swap;
        end
      for (int i = 0; i < 256; i++)
        if (!done[order[i]]) begin
          written[order[i]] = bin_zero_word(order[i], round);
          ahb_write_model(16'h4000 + 16'(4 * order[i]), written[order[i]]);
        end

      // A witness site is given a moving word twice and moves twice, which bounds a whole pass
      // that started after the last write.
      witness = still[round % still.size()];
      address = 16'h4000 + 16'(4 * witness);
      for (int visit = 0; visit < 2; visit++) begin
        witness_word = {1'b1, 7'(100 + 2 * round + visit), peaks_loaded[movable[0]][23:0]};
        ahb_write_model(address, witness_word);
        polls = 0;
        do begin
          ahb_read_value(address, rdata);
          polls++;
          if (polls > 4000)
            fail($sformatf("witness site %0d not moved by the search (%08h)", witness, rdata));
        end while (rdata != {witness_word[31:24], 24'(moved_threshold)});
        model.site_word[witness] = rdata;
      end

      // the AHB value stands at every other site
      overwritten = 0;
      for (int s = 0; s < 256; s++)
        if (s != witness) begin
          ahb_read_value(16'h4000 + 16'(4 * s), rdata);
          if (rdata != written[s]) begin
            if (overwritten < 4)
              note($sformatf("site %0d reads %08h after a pass of the search, AHB wrote %08h", s, rdata, written[s]));
            overwritten++;
          end
          model.site_word[s] = rdata;
        end
      if (overwritten > 0)
        fail($sformatf("%0d site words not as AHB wrote them while the search ran (round %0d)", overwritten, round));
    end
    ahb_write_model(REG_CTRL, 32'h0);
    repeat (64)
      @(posedge clk_core);
    read_site_table();
  endtask

  // halving between the search's bin reads ------------------------------------

  localparam int          HALVE_LOW_BIN    = 2;
  localparam int          HALVE_TOP_BIN    = 5;
  localparam logic [23:0] HALVE_SETTLED    = 24'd106496;
  localparam logic [23:0] HALVE_UNSETTLED  = 24'd139264;

  // Search timing on the RTL, in tenths of a clk_core cycle: a visit that writes, one that
  // stops at DECIDE, and the base lead. A trigger image is decided about one site row later
  // for each site row further down, and a little later for each column.
  localparam int HALVE_VISIT_WRITE  = 603;
  localparam int HALVE_VISIT_PLAIN  = 418;
  localparam int HALVE_LEAD_BASE    = -2430;
  localparam int HALVE_SITE_ROW     = 928;
  localparam int HALVE_SITE_COLUMN  = 16;

  int          halve_pool [$];
  bit          halve_in_pool [256];
  int          halve_light [256];

  // All 25 weights of a site at one value, no leakage, so the score is that value times the light.
  task automatic write_flat_weights(input int site, input int value);
    logic [31:0] word;
    for (int k = 0; k < 8; k++) begin
      word = (k < 6) ? {4{8'(value)}} : (k == 6) ? {24'd0, 8'(value)} : 32'd0;
      if (model.ahb_read(16'h2000 + 16'(32 * site + 4 * k)) != word)
        ahb_write_model(16'h2000 + 16'(32 * site + 4 * k), word);
    end
  endtask

  // the flat weight that puts a site's score in the middle of a bin
  function automatic int flat_weight(int site, int bin);
    return (int'(model.hist_base) + (bin << model.hist_shift) + (1 << (model.hist_shift - 1)) + halve_light[site] - 1)
           / halve_light[site];
  endfunction

  task automatic pool_images(input int bin, input int count);
    foreach (halve_pool[i])
      write_flat_weights(halve_pool[i], flat_weight(halve_pool[i], bin));
    for (int i = 0; i < count; i++)
      stream_segment(0, 0);
    wait_flags_idle(20000.0);
    foreach (halve_pool[i])
      if (model.update_bin[halve_pool[i]] != bin)
        fail($sformatf("bench: site %0d scored in bin %0d, meant for bin %0d", halve_pool[i], model.update_bin[halve_pool[i]], bin));
  endtask

  task automatic valley_halving();
    scl_model probe;
    logic [83:0] beats [$];
    logic [31:0] rdata;
    int target;
    int marker;
    int polls;
    int plain_sites;
    int pool_sites;
    int lead;
    int gap;
    case_load("saturate");
    case_exec(STOP_MARK1);
    case_pristine = 0;

    // light of each site in segment 0, from unit weights
    probe = new();
    probe.grid_x = model.grid_x;
    probe.grid_y = model.grid_y;
    probe.dark_offset = model.dark_offset;
    probe.pixel_shift = model.pixel_shift;
    for (int s = 0; s < 256; s++) begin
      for (int b = 0; b < 25; b++)
        probe.weight[s][b] = 8'd1;
      probe.site_word[s] = 32'd0;
    end
    segment_beats(0, beats);
    void'(probe.run_image(beats));
    halve_pool.delete();
    for (int s = 0; s < 256; s++) begin
      halve_light[s] = int'(probe.site_score[s]);
      halve_in_pool[s] = halve_light[s] >= 800 && halve_pool.size() < 48;
      if (halve_in_pool[s])
        halve_pool.push_back(s);
    end
    note($sformatf("%0d sites bright enough for bin %0d", halve_pool.size(), HALVE_TOP_BIN));

    // pool sites settle at T in bin 3, the others have T in bin 0 and are left alone
    ahb_write_model(REG_VALLEY_MIN, 32'd1);
    for (int s = 0; s < 256; s++)
      ahb_write_model(16'h4000 + 16'(4 * s), 32'd0);
    foreach (halve_pool[i])
      ahb_write_model(16'h4000 + 16'(4 * halve_pool[i]), {8'h80, HALVE_SETTLED});
    ahb_write_model(REG_CTRL, 32'h1);

    // counts 2, 1, 1 in bins 2 to 4, then bin 5 up to 255
    pool_images(HALVE_LOW_BIN, 2);
    pool_images(3, 1);
    pool_images(4, 1);
    pool_images(HALVE_TOP_BIN, 255);
    read_site_table();

    // one pool site enabled for each trigger image
    foreach (halve_pool[i])
      ahb_write_model(16'h4000 + 16'(4 * halve_pool[i]), {8'h00, HALVE_SETTLED});
    for (int trial = 0; trial < halve_pool.size(); trial++) begin
      target = halve_pool[trial];
      marker = -1;
      for (int back = 1; back < halve_pool.size() && marker < 0; back++)
        if ((target - halve_pool[(trial + halve_pool.size() - back) % halve_pool.size()] + 256) % 256 >= 32)
          marker = halve_pool[(trial + halve_pool.size() - back) % halve_pool.size()];
      plain_sites = 0;
      pool_sites = 0;
      for (int s = (marker + 1) % 256; s != target; s = (s + 1) % 256)
        if (halve_in_pool[s])
          pool_sites++;
        else
          plain_sites++;
      lead = HALVE_LEAD_BASE + HALVE_VISIT_PLAIN * plain_sites + HALVE_VISIT_WRITE * pool_sites
             - HALVE_SITE_ROW * (target / 16) - HALVE_SITE_COLUMN * (target % 16);
      gap = (3 * lead) / 40 + trial % 8 - 4;
      ahb_write_model(16'h4000 + 16'(4 * target), {8'h80, HALVE_SETTLED});
      ahb_write_model(16'h4000 + 16'(4 * marker), {8'h00, HALVE_UNSETTLED});
      polls = 0;
      do begin
        ahb_read_value(16'h4000 + 16'(4 * marker), rdata);
        polls++;
        if (polls > 4000)
          fail($sformatf("marker site %0d not moved by the search (%08h)", marker, rdata));
      end while (rdata[23:0] != HALVE_SETTLED);
      model.site_word[marker] = rdata;
      stream_segment(0, (gap > 0) ? gap : 0);
      wait_flags_idle(20000.0);

      // any snapshot of the bins, before or after the halving, keeps T in bin 3
      ahb_read_value(16'h4000 + 16'(4 * target), rdata);
      if (rdata != {8'h80, HALVE_SETTLED})
        fail($sformatf("site %0d word %08h after its bins were halved during the search, expected %08h",
                       target, rdata, {8'h80, HALVE_SETTLED}));
      ahb_write_model(16'h4000 + 16'(4 * target), {8'h00, HALVE_SETTLED});
      for (int k = 0; k < 4; k++)
        ahb_read_model(16'h8000 + 16'(16 * target + 4 * k));
    end
    read_site_table();
  endtask

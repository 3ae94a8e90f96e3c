// Verdict, random numbers and the checks that hold in every run

  int          bench_seed = 1;
  string       case_name = "";
  int unsigned random_state = 32'h2545_F491;

  function automatic void fail(string message);
    $display("[%0.1f ns] BENCH FAIL: %s", $realtime, message);
    $error("%s", message);
    $finish;
  endfunction

  function automatic void bench_pass();
    $display("[%0.1f ns] all checks passed", $realtime);
    $display("BENCH PASS");
    $finish;
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // xorshift, so that a seed gives the same run in every simulator
  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // The checks below start once every domain has been through a reset.
  bit          checks_armed = 0;

  // pin times, written by the tasks that drive the resets
  realtime     core_fall_time = -1.0;
  realtime     core_rise_time = -1.0;
  realtime     cam_rise_time = -1.0;
  realtime     ahb_rise_time = -1.0;

  // core reset as clk_core sees it; the logic leaves reset 9 edges after the rise
  bit          core_episode = 0;
  int          core_low_edges = 0;
  int          core_high_edges = 0;
  realtime     core_release_time = 1.0e15;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      if (!core_episode) begin
        core_episode = 1;
        core_low_edges = 0;
        core_release_time = 1.0e15;
      end
      core_low_edges++;
      core_high_edges = 0;
    end else if (core_episode) begin
      core_high_edges++;
      if (core_high_edges == 9) begin
        core_episode = 0;
        core_release_time = $realtime;
        core_reset_released();
      end
    end

    // flag buffer emptied while the core is in reset
    if (checks_armed && core_episode && core_low_edges >= 11 && flag_valid)
      fail($sformatf("flag_valid high at clk_core edge %0d after rst_core_n fell", core_low_edges));
  end

  // camera port: cam_ready low from the fifth clk_cam edge after either reset falls
  bit          cam_episode = 0;
  int          cam_low_edges = 0;
  int          cam_high_edges = 0;
  bit          cam_core_episode = 0;
  int          cam_core_edges = 0;

  always @(posedge clk_cam) begin
    bit closed_by_cam;
    bit closed_by_core;

    if (!rst_cam_n) begin
      if (!cam_episode) begin
        cam_episode = 1;
        cam_low_edges = 0;
      end
      cam_low_edges++;
      cam_high_edges = 0;
    end else if (cam_episode) begin
      cam_high_edges++;
    end
    closed_by_cam = cam_episode && cam_low_edges >= 5 && cam_high_edges <= 5;
    if (cam_episode && cam_high_edges > 5)
      cam_episode = 0;

    if (!rst_core_n && !cam_core_episode) begin
      cam_core_episode = 1;
      cam_core_edges = 0;
    end
    if (cam_core_episode)
      cam_core_edges++;
    closed_by_core = cam_core_episode && cam_core_edges >= 5 && $realtime <= core_release_time;
    if (cam_core_episode && rst_core_n && $realtime > core_release_time)
      cam_core_episode = 0;

    if (closed_by_cam && cam_ready)
      fail($sformatf("cam_ready high at clk_cam edge %0d after rst_cam_n fell (%0d after it rose)", cam_low_edges, cam_high_edges));
    if (closed_by_core && cam_ready)
      fail($sformatf("cam_ready high at clk_cam edge %0d after rst_core_n fell, before the core left reset", cam_core_edges));

    // back to high within 1 us of each rise
    if (checks_armed && rst_cam_n && rst_core_n && !cam_episode && !core_episode && !cam_ready
        && $realtime > cam_rise_time + 1000.0 && $realtime > core_rise_time + 1000.0)
      fail("cam_ready low more than 1 us after the last reset rose");
  end

  // AHB port: hreadyout high and hresp low while the slave is reset
  bit          ahb_episode = 0;
  int          ahb_low_edges = 0;
  int          ahb_high_edges = 0;
  int          ahb_core_edges = 0;
  bit          ahb_core_seen = 0;
  bit          ahb_core_low = 0;

  always @(posedge hclk) begin
    if (!hresetn) begin
      if (!ahb_episode) begin
        ahb_episode = 1;
        ahb_low_edges = 0;
      end
      ahb_low_edges++;
      ahb_high_edges = 0;
    end else if (ahb_episode) begin
      ahb_high_edges++;
      if (ahb_high_edges > 5)
        ahb_episode = 0;
    end
    if (ahb_episode && ahb_low_edges >= 6 && ahb_high_edges <= 5 && (!ahb_hreadyout || ahb_hresp))
      fail($sformatf("hreadyout %b hresp %b at hclk edge %0d after hresetn fell", ahb_hreadyout, ahb_hresp, ahb_low_edges));

    // hclk edges since rst_core_n was last seen falling
    if (!rst_core_n && !ahb_core_low) begin
      ahb_core_seen = 1;
      ahb_core_edges = 0;
    end
    ahb_core_low = !rst_core_n;
    if (ahb_core_seen)
      ahb_core_edges++;
  end

  function automatic bit reset_in_progress();
    return !rst_core_n || core_episode || !rst_cam_n || cam_episode;
  endfunction

  // a transfer that ends after the fourth hclk edge of a core reset, and began before the core left it
  function automatic bit ahb_okay_forbidden(realtime address_time);
    return ahb_core_seen && ahb_core_edges >= 5 && address_time <= core_release_time;
  endfunction

  // Idle outputs
  // Each block arms once its own reset has acted, because the power-up state is arbitrary.
  bit          flag_port_armed = 0;
  logic        flag_prev_valid;
  logic        flag_prev_ready;
  logic [63:0] flag_prev_data;
  logic [3:0]  flag_prev_row;
  logic        flag_prev_image;

  // flag port: changes only with a transfer, a rising flag_valid or a core reset
  always @(posedge clk_core) begin
    bit transfer;
    bit rising;
    bit reset_clear;

    if (flag_port_armed
        && {flag_image, flag_row, flag_data} !== {flag_prev_image, flag_prev_row, flag_prev_data}) begin
      transfer = flag_prev_valid && flag_prev_ready;
      rising = !flag_prev_valid && flag_valid;
      reset_clear = core_episode && !flag_valid && flag_row == 4'd0 && flag_image == 1'b0
                    && flag_data === flag_prev_data;
      if (!transfer && !rising && !reset_clear)
        fail($sformatf("flag port changed with no transfer: valid %b ready %b row %0d image %b data %016h became valid %b row %0d image %b data %016h",
                       flag_prev_valid, flag_prev_ready, flag_prev_row, flag_prev_image, flag_prev_data,
                       flag_valid, flag_row, flag_image, flag_data));
    end

    // reset values
    if (core_episode && core_low_edges >= 11) begin
      flag_port_armed = 1;
      if (flag_row !== 4'd0 || flag_image !== 1'b0)
        fail($sformatf("flag_row %0d flag_image %b at clk_core edge %0d after rst_core_n fell, expected 0",
                       flag_row, flag_image, core_low_edges));
    end

    flag_prev_valid = flag_valid;
    flag_prev_ready = flag_ready;
    flag_prev_data = flag_data;
    flag_prev_row = flag_row;
    flag_prev_image = flag_image;
  end

  // camera port: cam_ready falls only at the start of a reset
  int          cam_pin_high_edges = 0;
  logic        cam_prev_ready;

  always @(posedge clk_cam) begin
    if (!rst_cam_n || !rst_core_n)
      cam_pin_high_edges = 0;
    else
      cam_pin_high_edges++;
    if (checks_armed && cam_prev_ready && !cam_ready && cam_pin_high_edges > 4 && !core_episode)
      fail($sformatf("cam_ready fell with no reset, %0d clk_cam edges after the last reset pin was low",
                     cam_pin_high_edges));
    cam_prev_ready = cam_ready;
  end

  // AHB read data: changes only at the edge that ends a transfer with OKAY
  bit          hrdata_armed = 0;
  logic        ahb_prev_hreadyout;
  logic        ahb_prev_hresp;
  logic [31:0] ahb_prev_hrdata;

  always @(posedge hclk) begin
    if (hrdata_armed && ahb_hrdata !== ahb_prev_hrdata
        && !(!ahb_prev_hreadyout && !ahb_prev_hresp && ahb_hreadyout && !ahb_hresp))
      fail($sformatf("ahb_hrdata changed from %08h to %08h outside the end of an OKAY transfer (hreadyout %b>%b, hresp %b>%b)",
                     ahb_prev_hrdata, ahb_hrdata, ahb_prev_hreadyout, ahb_hreadyout, ahb_prev_hresp, ahb_hresp));
    if (ahb_episode && ahb_low_edges >= 6)
      hrdata_armed = 1;
    ahb_prev_hreadyout = ahb_hreadyout;
    ahb_prev_hresp = ahb_hresp;
    ahb_prev_hrdata = ahb_hrdata;
  end

// Port cases at chip level: the AHB port after core and AHB resets, and short images back to back
`timescale 1ns/1ps

module port_cases_tb;

  localparam logic [15:0] ID_ADDRESS            = 16'h0000;
  localparam logic [15:0] GRID_ADDRESS          = 16'h0008;
  localparam logic [15:0] VALLEY_MIN_ADDRESS    = 16'h001C;
  localparam logic [15:0] IMAGE_COUNT_ADDRESS   = 16'h0024;
  localparam logic [15:0] CLOSED_COUNT_ADDRESS  = 16'h0028;
  localparam logic [15:0] NOFIRST_COUNT_ADDRESS = 16'h002C;
  localparam logic [15:0] DROP_COUNT_ADDRESS    = 16'h0030;
  localparam logic [15:0] SITE_TABLE_BASE       = 16'h4000;
  localparam logic [15:0] HISTOGRAM_BASE        = 16'h8000;
  localparam logic [31:0] ID_VALUE              = 32'h53434C12;
  localparam logic [15:0] COUNTER_ADDRESSES[4] = '{IMAGE_COUNT_ADDRESS, CLOSED_COUNT_ADDRESS,
                                                   NOFIRST_COUNT_ADDRESS, DROP_COUNT_ADDRESS};

  // Enable set, guard 0 and a threshold above every score. The macros start
  // at zero here, so every score is 0 and a decided site's nibble is 0.
  localparam logic [31:0] SITE_WORD = 32'h8000_1000;
  localparam logic [63:0] CLOSED_WORD = 64'h2222_2222_2222_2222;

  // reset minimums and the first normal transfer after a core reset
  localparam realtime CORE_RESET_MIN = 200.0;
  localparam realtime AHB_RESET_MIN = 150.0;
  localparam realtime AHB_RESET_MAX = 400.0;
  localparam realtime CORE_SERVED_AFTER = 400.0;
  localparam realtime POWER_UP_RESET = 1000.0;

  // The crossing to clk_core and back takes some hclk cycles, which the
  // interface leaves open. We accept 4 to 10 for a transfer that the core
  // serves at once, so that an answer given in two cycles is caught.
  localparam int WAITS_MIN = 4;
  localparam int WAITS_MAX = 10;
  localparam int WAIT_LIMIT = 400;

  // core_reset: address phases from about 100 ns before the rise to 160 ns
  // after it, in hclk steps, at several phases of the rise
  localparam int CORE_OFFSETS = 13;
  localparam realtime CORE_FIRST_OFFSET = -101.0;
  localparam realtime CORE_PHASES[4] = '{0.7, 5.9, 11.3, 16.1};
  localparam realtime CORE_LENGTHS[2] = '{CORE_RESET_MIN, 300.0};

  // ahb_reset
  localparam int AHB_ROUNDS = 120;
  localparam int AHB_FIRST_WAITS = 9;
  localparam int AHB_LAST_WAITS = 13;
  localparam int AHB_ATTEMPTS = 4000;

  // image_bursts
  localparam int FULL_WIDTH_BEATS = 17;
  localparam int FULL_ROWS = 65;
  localparam realtime DRAIN_QUIET = 1000.0;

  localparam int SHOWN_ERRORS = 8;

  // clocks
  logic    clk_core = 1'b0;
  logic    clk_cam = 1'b0;
  logic    hclk = 1'b0;
  realtime hclk_edge_time = -1.0;

  initial begin
    #1.0;
    forever #6.0 clk_core = ~clk_core;
  end

  initial begin
    #3.5;
    forever #8.0 clk_cam = ~clk_cam;
  end

  initial begin
    #6.2;
    forever begin
      #10.0;
      hclk = ~hclk;
      if (hclk)
        hclk_edge_time = $realtime;
    end
  end

  // ports
  logic        rst_core_n = 1'b0;
  logic        rst_cam_n = 1'b0;
  logic        hresetn = 1'b0;

  logic        cam_valid = 1'b0;
  logic        cam_ready;
  logic [63:0] cam_data = '0;
  logic        cam_sof = 1'b0;
  logic        cam_eol = 1'b0;
  logic        cam_image = 1'b0;

  logic        flag_valid;
  logic        flag_ready = 1'b1;
  logic [63:0] flag_data;
  logic [3:0]  flag_row;
  logic        flag_image;

  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic [7:0]  scan_out;

  himalia_scl dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_cam       (clk_cam),
    .rst_cam_n     (rst_cam_n),
    .cam_valid     (cam_valid),
    .cam_ready     (cam_ready),
    .cam_data      (cam_data),
    .cam_sof       (cam_sof),
    .cam_eol       (cam_eol),
    .cam_image     (cam_image),
    .flag_valid    (flag_valid),
    .flag_ready    (flag_ready),
    .flag_data     (flag_data),
    .flag_row      (flag_row),
    .flag_image    (flag_image),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // Camera driver
  // Each queued beat carries the idle cycles to leave before it.
  typedef struct packed {
    logic [15:0] gap;
    logic        sof;
    logic        eol;
    logic        image;
    logic [63:0] data;
  } beat_t;

  beat_t       cam_queue [$];
  beat_t       cam_current;
  bit          cam_presenting = 1'b0;
  bit          cam_gap_loaded = 1'b0;
  int          cam_gap_left = 0;
  int unsigned cam_stalls = 0;
  realtime     cam_last_beat_time = 0.0;

  always @(posedge clk_cam) begin
    if (cam_presenting && cam_valid) begin
      if (cam_ready === 1'b1) begin
        cam_last_beat_time = $realtime;
        cam_presenting = 1'b0;
      end else begin
        cam_stalls++;
      end
    end
    if (!cam_presenting && cam_queue.size() > 0) begin
      if (!cam_gap_loaded) begin
        cam_gap_left = cam_queue[0].gap;
        cam_gap_loaded = 1'b1;
      end
      if (cam_gap_left > 0) begin
        cam_gap_left--;
      end else begin
        cam_current = cam_queue.pop_front();
        cam_gap_loaded = 1'b0;
        cam_presenting = 1'b1;
      end
    end
    cam_valid <= #1.0 cam_presenting;
    cam_data <= #1.0 cam_presenting ? cam_current.data : 64'd0;
    cam_sof <= #1.0 cam_presenting && cam_current.sof;
    cam_eol <= #1.0 cam_presenting && cam_current.eol;
    cam_image <= #1.0 cam_presenting && cam_current.image;
  end

  function automatic void queue_image(int width_beats, int rows, int gap, bit image);
    beat_t beat;
    for (int row = 0; row < rows; row++)
      for (int column = 0; column < width_beats; column++) begin
        beat.gap = (row == 0 && column == 0) ? 16'(gap) : 16'd0;
        beat.sof = row == 0 && column == 0;
        beat.eol = column == width_beats - 1;
        beat.image = image;
        beat.data = {16'(row * 96 + 4 * column + 3), 16'(row * 96 + 4 * column + 2),
                     16'(row * 96 + 4 * column + 1), 16'(row * 96 + 4 * column)};
        cam_queue.push_back(beat);
      end
  endfunction

  function automatic void queue_full_image(int gap);
    queue_image(FULL_WIDTH_BEATS, FULL_ROWS, gap, 1'b0);
  endfunction

  task automatic wait_camera_idle();
    while (cam_queue.size() > 0 || cam_presenting)
      @(posedge clk_cam);
  endtask

  // Flag monitor
  typedef struct packed {
    logic        image;
    logic [3:0]  row;
    logic [63:0] data;
  } word_t;

  word_t   flag_words [$];
  realtime flag_last_time = 0.0;

  always @(posedge clk_core)
    if (flag_valid === 1'b1 && flag_ready) begin
      flag_words.push_back('{flag_image, flag_row, flag_data});
      flag_last_time = $realtime;
    end

  // Camera idle, then no flag word for a while
  task automatic wait_flags_drained();
    wait_camera_idle();
    while ($realtime < cam_last_beat_time + DRAIN_QUIET || $realtime < flag_last_time + DRAIN_QUIET
           || flag_valid !== 1'b0)
      @(posedge clk_core);
  endtask

  // AHB-Lite master
  // One transfer at a time, with the bus idle for a cycle between two.
  typedef struct {
    bit          okay;
    bit          error;
    bit          aborted;
    bit          stuck;
    bit          bad_error;
    int          waits;
    logic [31:0] rdata;
    realtime     address_time;
  } ahb_result_t;

  realtime ahb_reset_rise_time = 0.0;
  int      register_waits_min = WAIT_LIMIT;
  int      register_waits_max = 0;
  int      register_transfers = 0;

  task automatic ahb_reset_pulse(realtime delay, realtime length);
    #(delay);
    hresetn = 1'b0;
    #(length);
    hresetn = 1'b1;
    ahb_reset_rise_time = $realtime;
  endtask

  // A reset_waits above zero pulls hresetn low reset_delay after the edge
  // that ends that many wait states, if the transfer is still waiting.
  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              output ahb_result_t result, input int reset_waits = 0,
                              input realtime reset_delay = 1.0, input realtime reset_length = AHB_RESET_MIN);
    bit error_started = 1'b0;
    result.okay = 1'b0;
    result.error = 1'b0;
    result.aborted = 1'b0;
    result.stuck = 1'b0;
    result.bad_error = 1'b0;
    result.waits = 0;
    result.rdata = 'x;
    if ($realtime != hclk_edge_time)
      @(posedge hclk);
    if (!hresetn) begin
      result.aborted = 1'b1;
      return;
    end
    ahb_hsel <= #1.0 1'b1;
    ahb_htrans <= #1.0 2'b10;
    ahb_haddr <= #1.0 address;
    ahb_hwrite <= #1.0 write;
    ahb_hsize <= #1.0 3'd2;

    // address phase
    do
      @(posedge hclk);
    while (hresetn && ahb_hreadyout !== 1'b1);
    result.address_time = $realtime;
    ahb_hsel <= #1.0 1'b0;
    ahb_htrans <= #1.0 2'b00;
    ahb_hwrite <= #1.0 1'b0;
    ahb_hwdata <= #1.0 wdata;
    if (!hresetn) begin
      result.aborted = 1'b1;
      return;
    end

    // data phase
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        result.aborted = 1'b1;
        return;
      end
      if (ahb_hreadyout === 1'b1)
        break;
      if (ahb_hresp === 1'b1)
        error_started = 1'b1;
      else if (error_started)
        result.bad_error = 1'b1;
      result.waits++;
      if (reset_waits > 0 && result.waits == reset_waits)
        fork
          ahb_reset_pulse(reset_delay, reset_length);
        join_none
      if (result.waits > WAIT_LIMIT) begin
        result.stuck = 1'b1;
        return;
      end
    end
    result.error = ahb_hresp === 1'b1;
    result.okay = ahb_hresp === 1'b0;
    if (result.error != error_started)
      result.bad_error = 1'b1;
    result.rdata = ahb_hrdata;
    if (result.okay && address < SITE_TABLE_BASE) begin
      register_transfers++;
      if (result.waits < register_waits_min)
        register_waits_min = result.waits;
      if (result.waits > register_waits_max)
        register_waits_max = result.waits;
    end
  endtask

  function automatic string describe(ahb_result_t result);
    if (result.aborted)
      return "cut by hresetn";
    if (result.stuck)
      return $sformatf("no answer after %0d wait states", result.waits);
    if (result.bad_error)
      return $sformatf("a malformed ERROR after %0d wait states", result.waits);
    if (result.error)
      return $sformatf("ERROR after %0d wait states", result.waits);
    return $sformatf("OKAY after %0d wait states, data %08h", result.waits, result.rdata);
  endfunction

  // A transfer that must be served normally: OKAY with the usual wait states
  // and, for a read, the expected data.
  function automatic bit served(ahb_result_t result, bit write, logic [31:0] expected);
    return result.okay && !result.bad_error && result.waits >= WAITS_MIN && result.waits <= WAITS_MAX
           && (write || result.rdata === expected);
  endfunction

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data, output bit ok);
    ahb_result_t result;
    ahb_transfer(1'b1, address, data, result);
    ok = result.okay && !result.bad_error;
    if (!ok)
      $display("port_cases: write of %08h to 0x%04h at %0.1f ns got %s", data, address, $realtime,
               describe(result));
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data, output bit ok);
    ahb_result_t result;
    ahb_transfer(1'b0, address, 32'd0, result);
    ok = result.okay && !result.bad_error;
    data = result.rdata;
    if (!ok)
      $display("port_cases: read of 0x%04h at %0.1f ns got %s", address, $realtime, describe(result));
  endtask

  // Called before a transfer, so that its address phase is the hclk edge at edge_time or the next one
  task automatic wait_edge_before(realtime edge_time);
    if ($realtime != hclk_edge_time)
      @(posedge hclk);
    while (hclk_edge_time + 20.0 < edge_time - 0.01)
      @(posedge hclk);
  endtask

  // first hclk edge at or after the given time
  function automatic realtime edge_from(realtime start_edge, realtime at);
    return start_edge + 20.0 * $ceil((at - start_edge - 0.001) / 20.0);
  endfunction

  // All three resets together, then the first transfer the interface allows
  task automatic reset_all();
    wait_camera_idle();
    rst_core_n = 1'b0;
    rst_cam_n = 1'b0;
    hresetn = 1'b0;
    #(POWER_UP_RESET);
    rst_core_n = 1'b1;
    rst_cam_n = 1'b1;
    hresetn = 1'b1;
    ahb_reset_rise_time = $realtime;
    #(CORE_SERVED_AFTER);
    while (cam_ready !== 1'b1)
      @(posedge clk_cam);
    @(posedge hclk);
  endtask

  // A short check that the port answers in step, for each case's details
  task automatic port_check(input logic [7:0] value, output bit ok);
    ahb_result_t write_result;
    ahb_result_t valley_result;
    ahb_result_t id_result;
    ahb_transfer(1'b1, VALLEY_MIN_ADDRESS, {24'd0, value}, write_result);
    ahb_transfer(1'b0, VALLEY_MIN_ADDRESS, 32'd0, valley_result);
    ahb_transfer(1'b0, ID_ADDRESS, 32'd0, id_result);
    ok = served(write_result, 1'b1, 32'd0) && served(valley_result, 1'b0, {24'd0, value})
         && served(id_result, 1'b0, ID_VALUE);
    if (!ok)
      $display("port_cases: port check at %0.1f ns: write %s, VALLEY_MIN %s, ID %s", $realtime,
               describe(write_result), describe(valley_result), describe(id_result));
  endtask

  // site table
  task automatic write_site_table(output bit ok);
    bit write_ok;
    ok = 1'b1;
    for (int site = 0; site < 256; site++) begin
      ahb_write(SITE_TABLE_BASE + 16'(4 * site), SITE_WORD, write_ok);
      ok &= write_ok;
    end
  endtask

  // Results
  int unsigned failed_cases = 0;
  bit          table_ok = 1'b0;

  function automatic void report(string name, string details, bit passed);
    $display("port_cases: %s, %s, %s", name, details, passed ? "PASS" : "FAIL");
    if (!passed) begin
      failed_cases++;
      $error("port_cases: %s failed", name);
    end
  endfunction

  // core_reset
  // A read of ID meets the rise of rst_core_n, then the first transfers
  // that must be served normally write VALLEY_MIN, read it and read ID.
  task automatic core_reset_case();
    bit          start_ok;
    int unsigned rounds = 0;
    int unsigned early_okay = 0;
    int unsigned early_error = 0;
    int unsigned early_failures = 0;
    int unsigned after_failures = 0;
    int          fewest_waits = WAIT_LIMIT;
    int          most_waits = 0;
    realtime     least_offset = 1.0e9;
    realtime     most_offset = -1.0e9;

    reset_all();
    port_check(8'h3C, start_ok);

    foreach (CORE_LENGTHS[l])
      foreach (CORE_PHASES[p])
        for (int k = 0; k < CORE_OFFSETS; k++) begin
          realtime     start;
          realtime     fall;
          realtime     rise;
          realtime     length;
          realtime     test_edge;
          realtime     fourth_edge;
          realtime     offset;
          ahb_result_t test_result;
          ahb_result_t write_result;
          ahb_result_t valley_result;
          ahb_result_t id_result;
          bit          bad;

          @(posedge hclk);
          start = $realtime;
          length = CORE_LENGTHS[l];
          fall = start + 100.0 + CORE_PHASES[p];
          rise = fall + length;
          test_edge = edge_from(start, rise + CORE_FIRST_OFFSET + 20.0 * k);
          fourth_edge = edge_from(start, fall) + 60.0;
          fork
            begin
              #(fall - $realtime);
              rst_core_n = 1'b0;
              #(length);
              rst_core_n = 1'b1;
            end
            begin
              wait_edge_before(test_edge);
              ahb_transfer(1'b0, ID_ADDRESS, 32'd0, test_result);
            end
          join
          offset = test_result.address_time - rise;
          if (offset < least_offset)
            least_offset = offset;
          if (offset > most_offset)
            most_offset = offset;

          // Either answer, but data that an OKAY carries must be right, and
          // a transfer wholly inside the reset gets ERROR.
          bad = test_result.stuck || test_result.bad_error || test_result.aborted
                || test_result.address_time != test_edge
                || (test_result.okay && test_result.rdata !== ID_VALUE)
                || (test_result.okay && test_result.address_time > fourth_edge
                    && test_result.address_time < rise);
          early_okay += test_result.okay;
          early_error += test_result.error;
          if (bad) begin
            early_failures++;
            if (early_failures <= SHOWN_ERRORS)
              $display("port_cases: core_reset read of ID with its address phase at %0.1f ns from the rise at %0.1f ns (%0.0f ns low) got %s",
                       offset, rise, length, describe(test_result));
          end

          wait_edge_before(edge_from(start, rise + CORE_SERVED_AFTER));
          ahb_transfer(1'b1, VALLEY_MIN_ADDRESS, 32'h0000_005A, write_result);
          ahb_transfer(1'b0, VALLEY_MIN_ADDRESS, 32'd0, valley_result);
          ahb_transfer(1'b0, ID_ADDRESS, 32'd0, id_result);
          if (!served(write_result, 1'b1, 32'd0) || !served(valley_result, 1'b0, 32'h0000_005A)
              || !served(id_result, 1'b0, ID_VALUE)) begin
            after_failures++;
            if (after_failures <= SHOWN_ERRORS)
              $display("port_cases: core_reset after the rise at %0.1f ns (%0.0f ns low, test read at %0.1f ns): write %s, VALLEY_MIN %s (expected 0000005a), ID %s",
                       rise, length, offset, describe(write_result), describe(valley_result), describe(id_result));
          end
          if (write_result.okay) begin
            fewest_waits = write_result.waits < fewest_waits ? write_result.waits : fewest_waits;
            most_waits = write_result.waits > most_waits ? write_result.waits : most_waits;
          end
          rounds++;
          repeat (5 + k)
            @(posedge hclk);
        end

    report("core_reset",
           $sformatf("%0d resets of %0.0f and %0.0f ns, reads of ID at %0.0f to %0.0f ns from the rise (%0d OKAY, %0d ERROR, %0d wrong), first transfers 400 ns after the rise wrong in %0d, writes in %0d to %0d wait states, start check %s",
                     rounds, CORE_LENGTHS[0], CORE_LENGTHS[1], least_offset, most_offset, early_okay, early_error, early_failures, after_failures,
                     fewest_waits, most_waits, start_ok ? "ok" : "wrong"),
           start_ok && early_failures == 0 && after_failures == 0 && rounds == $size(CORE_LENGTHS) * $size(CORE_PHASES) * CORE_OFFSETS);
  endtask

  // ahb_reset
  // Full images keep the histogram unit busy, so that histogram reads wait
  // in the core. hresetn falls while such a read waits, and the first
  // transfers after it write VALLEY_MIN, read it and read ID.
  bit stream_on = 1'b0;

  initial
    forever begin
      @(posedge clk_cam);
      if (stream_on && cam_queue.size() < FULL_WIDTH_BEATS * FULL_ROWS)
        queue_full_image(0);
    end

  task automatic ahb_reset_case();
    bit          start_ok;
    logic [7:0]  valley_value = 8'hAB;
    int unsigned resets = 0;
    int unsigned missed = 0;
    int unsigned after_failures = 0;
    int unsigned background_failures = 0;
    int unsigned histogram_reads = 0;
    int unsigned long_reads = 0;
    int unsigned stalls_before;
    int          most_waits = 0;
    realtime     shortest = 1.0e9;
    realtime     longest = 0.0;
    int          resets_at [AHB_LAST_WAITS + 1];

    reset_all();
    port_check(valley_value, start_ok);
    foreach (resets_at[i])
      resets_at[i] = 0;
    stalls_before = cam_stalls;
    stream_on = 1'b1;
    repeat (50)
      @(posedge hclk);

    for (int round = 0; round < AHB_ROUNDS; round++) begin
      int          target = AHB_FIRST_WAITS + round % (AHB_LAST_WAITS - AHB_FIRST_WAITS + 1);
      realtime     length = AHB_RESET_MIN + (AHB_RESET_MAX - AHB_RESET_MIN) * ((round * 7) % AHB_ROUNDS) / (AHB_ROUNDS - 1);
      realtime     delay = 0.5 + (round * 3.7 - 19.0 * $floor(round * 3.7 / 19.0));
      bit          hit = 1'b0;
      ahb_result_t write_result;
      ahb_result_t valley_result;
      ahb_result_t id_result;

      // reads back to back until a histogram read reaches the wait count
      for (int attempt = 0; attempt < AHB_ATTEMPTS && !hit; attempt++) begin
        ahb_result_t result;
        int          choice = $urandom_range(9);
        logic [15:0] address;
        logic [31:0] expected;
        bit          histogram = choice < 8;
        if (histogram)
          address = HISTOGRAM_BASE + 16'(16 * $urandom_range(255) + 4 * $urandom_range(3));
        else
          address = choice == 8 ? ID_ADDRESS : VALLEY_MIN_ADDRESS;
        expected = address == ID_ADDRESS ? ID_VALUE : {24'd0, valley_value};
        ahb_transfer(1'b0, address, 32'd0, result, histogram ? target : 0, delay, length);
        if (result.aborted) begin
          hit = 1'b1;
        end else if (!result.okay || result.bad_error || $isunknown(result.rdata)
                     || (!histogram && result.rdata !== expected)) begin
          background_failures++;
          if (background_failures <= SHOWN_ERRORS)
            $display("port_cases: ahb_reset read of 0x%04h at %0.1f ns got %s, expected OKAY%s", address,
                     result.address_time, describe(result), histogram ? "" : $sformatf(" with %08h", expected));
        end
        if (histogram && !result.aborted) begin
          histogram_reads++;
          if (result.waits > WAITS_MAX)
            long_reads++;
          if (result.waits > most_waits)
            most_waits = result.waits;
        end
      end
      if (!hit) begin
        missed++;
        continue;
      end
      resets++;
      resets_at[target]++;
      if (length < shortest)
        shortest = length;
      if (length > longest)
        longest = length;

      // first transfers from the fifth hclk edge after the rise
      wait (hresetn === 1'b1);
      repeat (4)
        @(posedge hclk);
      valley_value = valley_value + 8'h35;
      ahb_transfer(1'b1, VALLEY_MIN_ADDRESS, {24'd0, valley_value}, write_result);
      ahb_transfer(1'b0, VALLEY_MIN_ADDRESS, 32'd0, valley_result);
      ahb_transfer(1'b0, ID_ADDRESS, 32'd0, id_result);
      if (!served(write_result, 1'b1, 32'd0) || !served(valley_result, 1'b0, {24'd0, valley_value})
          || !served(id_result, 1'b0, ID_VALUE)) begin
        after_failures++;
        if (after_failures <= SHOWN_ERRORS)
          $display("port_cases: ahb_reset after hresetn rose at %0.1f ns (%0.1f ns low, read cut after %0d wait states): write of %02h %s, VALLEY_MIN %s, ID %s",
                   ahb_reset_rise_time, length, target, valley_value, describe(write_result),
                   describe(valley_result), describe(id_result));
      end
    end
    stream_on = 1'b0;
    wait_flags_drained();

    report("ahb_reset",
           $sformatf("%0d resets of %0.0f to %0.0f ns during histogram reads after 9 to 13 wait states (%0d, %0d, %0d, %0d, %0d), %0d rounds without such a read, first transfers wrong in %0d, background reads wrong in %0d, %0d of %0d histogram reads beyond %0d wait states (most %0d), %0d camera stalls, start check %s",
                     resets, shortest, longest, resets_at[9], resets_at[10], resets_at[11], resets_at[12], resets_at[13],
                     missed, after_failures, background_failures, long_reads, histogram_reads, WAITS_MAX, most_waits,
                     cam_stalls - stalls_before, start_ok && table_ok ? "ok" : "wrong"),
           start_ok && table_ok && missed == 0 && resets == AHB_ROUNDS && after_failures == 0 && background_failures == 0
           && cam_stalls == stalls_before);
  endtask

  // image_bursts
  // Each run clears the counters, sends its images with no idle cycle
  // unless asked, and waits for the flags to drain. Every image gives 16
  // words, sent or dropped, and the last 16 words are rows 0 to 15 of the
  // full image that ends the run.
  int unsigned burst_failures = 0;

  task automatic clear_counters(output bit ok);
    bit          step_ok;
    logic [31:0] value;
    ok = 1'b1;
    foreach (COUNTER_ADDRESSES[i]) begin
      ahb_write(COUNTER_ADDRESSES[i], 32'd0, step_ok);
      ok &= step_ok;
      ahb_read(COUNTER_ADDRESSES[i], value, step_ok);
      ok &= step_ok && value === 32'd0;
    end
  endtask

  task automatic read_counters(output logic [31:0] images, output logic [31:0] closed,
                               output logic [31:0] nofirst, output logic [31:0] drops, output bit ok);
    bit step_ok;
    ahb_read(IMAGE_COUNT_ADDRESS, images, ok);
    ahb_read(CLOSED_COUNT_ADDRESS, closed, step_ok);
    ok &= step_ok;
    ahb_read(NOFIRST_COUNT_ADDRESS, nofirst, step_ok);
    ok &= step_ok;
    ahb_read(DROP_COUNT_ADDRESS, drops, step_ok);
    ok &= step_ok;
  endtask

  // Rows rise within an image, so the words split into no more runs of
  // rising rows than there were images. With no drop they are rows 0 to 15
  // of every image in turn.
  function automatic int row_runs();
    int runs = 0;
    for (int i = 0; i < flag_words.size(); i++)
      if (i == 0 || flag_words[i].row <= flag_words[i - 1].row)
        runs++;
    return runs;
  endfunction

  function automatic bit rows_in_turn();
    for (int i = 0; i < flag_words.size(); i++)
      if (flag_words[i].row !== 4'(i % 16))
        return 1'b0;
    return 1'b1;
  endfunction

  // closed images of width_beats x rows with gap idle cycles before each,
  // then a full image after the same gap
  task automatic burst_run(string name, int closed_images, int width_beats, int rows, int gap);
    bit          counters_ok;
    bit          cleared_ok;
    logic [31:0] images;
    logic [31:0] closed;
    logic [31:0] nofirst;
    logic [31:0] drops;
    int          total = closed_images + 1;
    int          words;
    int          runs;
    int          bad_closed_words = 0;
    bit          rows_ok = 1'b1;
    bit          passed;
    int unsigned stalls_before;

    wait_flags_drained();
    clear_counters(cleared_ok);
    flag_words.delete();
    stalls_before = cam_stalls;
    @(posedge clk_cam);
    for (int i = 0; i < closed_images; i++)
      queue_image(width_beats, rows, gap, 1'b0);
    queue_full_image(gap);
    wait_flags_drained();
    read_counters(images, closed, nofirst, drops, counters_ok);

    // flags
    words = flag_words.size();
    runs = row_runs();
    if (words < 16) begin
      rows_ok = 1'b0;
    end else begin
      for (int r = 0; r < 16; r++) begin
        word_t word = flag_words[words - 16 + r];
        if (word.row !== 4'(r) || word.image !== 1'b0 || word.data !== 64'd0)
          rows_ok = 1'b0;
      end
      for (int i = 0; i < words - 16; i++)
        if (flag_words[i].image !== 1'b0 || flag_words[i].data !== CLOSED_WORD)
          bad_closed_words++;
    end

    passed = cleared_ok && counters_ok && images === 32'd1 && closed === 32'(closed_images) && nofirst === 32'd0
             && words + drops === 32'(16 * total) && runs <= total && (drops !== 32'd0 || rows_in_turn())
             && rows_ok && bad_closed_words == 0
             && cam_stalls == stalls_before;
    $display("port_cases:   run %s: %0d images of %0d x %0d and a full one, gap %0d; IMAGE_COUNT +%0d, CLOSED_COUNT +%0d, NOFIRST_COUNT +%0d, DROP_COUNT +%0d, %0d words in %0d row runs, full image rows %s, %0d closed-image words not 0x2222222222222222, %0d stalls%s; %s",
             name, closed_images, 4 * width_beats, rows, gap, images, closed, nofirst, drops, words, runs,
             rows_ok ? "0 to 15" : "wrong", bad_closed_words, cam_stalls - stalls_before,
             cleared_ok && counters_ok ? "" : ", counter access wrong", passed ? "ok" : "wrong");
    if (!passed)
      burst_failures++;
  endtask

  task automatic image_bursts_case();
    bit          start_ok;
    bit          grid_ok;
    int          runs = 0;
    int          widths[6] = '{4, 8, 16, 32, 48, 64};
    int          gaps[4] = '{1, 5, 10, 20};

    reset_all();
    port_check(8'h5A, start_ok);
    ahb_write(GRID_ADDRESS, 32'd0, grid_ok);

    // GRID is latched at cam_sof, 1 us after the write's OKAY
    #(1000.0);
    burst_failures = 0;
    burst_run("a", 5, 1, 1, 0);
    runs++;
    foreach (widths[i]) begin
      burst_run($sformatf("b%0d", widths[i]), 40, widths[i] / 4, 1, 0);
      runs++;
    end
    foreach (gaps[i]) begin
      burst_run($sformatf("c%0d", gaps[i]), 100, 1, 1, gaps[i]);
      runs++;
    end

    report("image_bursts",
           $sformatf("%0d runs of closed images and a full 68 x 65 image, %0d wrong, start check %s",
                     runs, burst_failures, start_ok && grid_ok && table_ok ? "ok" : "wrong"),
           start_ok && grid_ok && table_ok && burst_failures == 0);
  endtask

  initial begin
    $assertoff(0, dut);
    reset_all();
    $asserton(0, dut);
    write_site_table(table_ok);
    image_bursts_case();
    core_reset_case();
    ahb_reset_case();
    $display("port_cases: %0d register transfers ended OKAY in %0d to %0d wait states", register_transfers,
             register_waits_min, register_waits_max);
    $display("port_cases: %s", failed_cases == 0 ? "PASS" : "FAIL");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "port_cases: watchdog, the run did not finish");
  end

endmodule

// The macro model's phase bits and words have no reset, so in a four-state
// run every read returns X. They start at zero here, through each wrapper.
module port_cases_macro_start;

  initial begin
    u_macro.rise0 = 1'b0;
    u_macro.read0 = 1'b0;
    u_macro.rise1 = 1'b0;
    u_macro.read1 = 1'b0;
    for (int i = 0; i < $size(u_macro.mem); i++)
      u_macro.mem[i] = '0;
  end

endmodule

bind scl_sram_256x32 port_cases_macro_start u_port_cases_macro_start ();
bind scl_sram_512x32 port_cases_macro_start u_port_cases_macro_start ();

// Valley search with the histogram unit: STATUS.valley_busy, the stop time under load, and clears
`timescale 1ns/1ps

module valley_stop_tb;

  localparam int SITES = 256;
  localparam int QUEUE_LIMIT = 28;
  localparam int LOW_BIN = 3;
  localparam int HIGH_BIN = 11;
  localparam int SHOWN_ERRORS = 10;

  // Update rate. The shortest image that holds the grid is 68 x 65 pixels
  // (the width a multiple of four and at least grid_x + 65), 1,105 beats at
  // one beat per 16.0 ns clk_cam cycle with no gaps, or 17.68 us. That is
  // 1,473 clk_core cycles at 12.0 ns and 1,768 at the speed grade's 10.0 ns,
  // and each image brings at most 256 updates (Himalia-SCL interface, Camera
  // stream, Grid and sites, Valley search status), 0.174 a cycle at most. We send
  // 256 updates every 1,400 cycles (0.183), each image as one burst at up to
  // two a cycle. A closed image brings fewer updates for its beats.
  localparam int IMAGE_CYCLES = 1400;

  // Every site may halve once in 128 images (Valley search status). We halve every site in every
  // fourth image, which adds 1,024 word operations to that image.
  localparam int HALVING_EVERY = 4;

  // Stop bound, 5,000 cycles at the chip (Valley search status) less 10. The register file writes
  // valley_enable at the core edge that flips the acknowledge toggle, ahead
  // of the OKAY, and samples valley_busy for STATUS some cycles after the
  // read's address phase, so the AHB path only adds time at chip level. The
  // 10 cycles are kept for the two synchronizers and the register stage.
  localparam int STOP_BOUND = 4990;

  // A search write under way may land within 64 cycles of the OKAY, which
  // comes after valley_enable falls in the core (Where requests meet).
  localparam int LATE_WRITE_CYCLES = 64;

  // valley_busy leaves the unit from a register, one cycle behind valley_enable
  localparam int BUSY_SETTLE = 2;

  // The search must pick up its next site this soon after hist_busy falls
  localparam int RESTART_CYCLES = 16;

  localparam string STATES[9] = '{"IDLE", "READ_SITE", "READ_BINS", "THRESHOLD_BIN", "FIND_PEAKS",
                                  "DECIDE", "FIND_VALLEY", "WRITE", "NEXT"};

  // clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;
  int unsigned cycle = 0;

  initial begin
    #1.0;
    forever #6.0 clk = ~clk;
  end

  // register file outputs
  logic        valley_enable = 1'b0;
  logic [7:0]  valley_min = 8'd4;
  logic [20:0] hist_base = 21'd1000;
  logic [4:0]  hist_shift = 5'd6;
  logic        hist_clear = 1'b0;

  // histogram ports
  logic        hist_busy;
  logic [1:0]  hist_valid = 2'b00;
  logic [7:0]  hist_site0 = '0;
  logic [20:0] hist_score0 = '0;
  logic [7:0]  hist_site1 = '0;
  logic [20:0] hist_score1 = '0;
  logic        ahb_rd_req = 1'b0;
  logic [7:0]  ahb_rd_site = '0;
  logic [1:0]  ahb_rd_word = '0;
  logic        ahb_rd_ack;
  logic [31:0] ahb_rd_data;
  logic        vs_rd_req;
  logic [7:0]  vs_rd_site;
  logic [1:0]  vs_rd_word;
  logic        vs_rd_ack;
  logic [31:0] vs_rd_data;
  logic        touch_issue_valid;
  logic [7:0]  touch_issue_site;
  logic        touch_write_valid;
  logic [7:0]  touch_write_site;

  // site-table port
  logic        st_vs_req;
  logic        st_vs_write;
  logic [7:0]  st_vs_site;
  logic [31:0] st_vs_wdata;
  logic [3:0]  st_vs_mask;
  logic        st_vs_ack;
  logic [31:0] st_vs_rdata;
  logic        st_ahb_claim = 1'b0;
  logic        st_ahb_req = 1'b0;
  logic        st_ahb_write = 1'b0;
  logic [7:0]  st_ahb_site = '0;
  logic        st_ahb_ack;
  logic [31:0] st_ahb_rdata;

  logic        valley_busy;

  scl_histogram u_histogram (
    .clk               (clk),
    .rst               (rst),
    .test_enable       (1'b0),
    .hist_base         (hist_base),
    .hist_shift        (hist_shift),
    .hist_clear        (hist_clear),
    .hist_busy         (hist_busy),
    .hist_valid        (hist_valid),
    .hist_site0        (hist_site0),
    .hist_score0       (hist_score0),
    .hist_site1        (hist_site1),
    .hist_score1       (hist_score1),
    .ahb_rd_req        (ahb_rd_req),
    .ahb_rd_site       (ahb_rd_site),
    .ahb_rd_word       (ahb_rd_word),
    .ahb_rd_ack        (ahb_rd_ack),
    .ahb_rd_data       (ahb_rd_data),
    .vs_rd_req         (vs_rd_req),
    .vs_rd_site        (vs_rd_site),
    .vs_rd_word        (vs_rd_word),
    .vs_rd_ack         (vs_rd_ack),
    .vs_rd_data        (vs_rd_data),
    .touch_issue_valid (touch_issue_valid),
    .touch_issue_site  (touch_issue_site),
    .touch_write_valid (touch_write_valid),
    .touch_write_site  (touch_write_site)
  );

  scl_valley_search u_valley_search (
    .clk               (clk),
    .rst               (rst),
    .test_enable       (1'b0),
    .valley_enable     (valley_enable),
    .valley_min        (valley_min),
    .hist_base         (hist_base),
    .hist_shift        (hist_shift),
    .hist_clear        (hist_clear),
    .hist_busy         (hist_busy),
    .st_vs_req         (st_vs_req),
    .st_vs_write       (st_vs_write),
    .st_vs_site        (st_vs_site),
    .st_vs_wdata       (st_vs_wdata),
    .st_vs_mask        (st_vs_mask),
    .st_vs_ack         (st_vs_ack),
    .st_vs_rdata       (st_vs_rdata),
    .st_ahb_claim      (st_ahb_claim),
    .st_ahb_req        (st_ahb_req),
    .st_ahb_write      (st_ahb_write),
    .st_ahb_site       (st_ahb_site),
    .st_ahb_ack        (st_ahb_ack),
    .vs_rd_req         (vs_rd_req),
    .vs_rd_site        (vs_rd_site),
    .vs_rd_word        (vs_rd_word),
    .vs_rd_ack         (vs_rd_ack),
    .vs_rd_data        (vs_rd_data),
    .touch_issue_valid (touch_issue_valid),
    .touch_issue_site  (touch_issue_site),
    .touch_write_valid (touch_write_valid),
    .touch_write_site  (touch_write_site),
    .valley_busy       (valley_busy)
  );

  // The macro model's phase bits have no reset, so in a four-state run they
  // stay X and every read returns X. They are set once here instead.
  initial begin
    u_histogram.u_hist0.u_macro.rise0 = 1'b0;
    u_histogram.u_hist0.u_macro.read0 = 1'b0;
    u_histogram.u_hist0.u_macro.rise1 = 1'b0;
    u_histogram.u_hist0.u_macro.read1 = 1'b0;
    u_histogram.u_hist1.u_macro.rise0 = 1'b0;
    u_histogram.u_hist1.u_macro.read0 = 1'b0;
    u_histogram.u_hist1.u_macro.rise1 = 1'b0;
    u_histogram.u_hist1.u_macro.read1 = 1'b0;
  end

  function automatic string search_state();
    return u_valley_search.state.name();
  endfunction

  // Site table
  // The port follows the decision unit's: one access at a time, a write
  // acknowledged in the next cycle, a read three cycles after its grant, and
  // AHB ahead of the search. A search write may also be held for a cycle, as
  // the decision unit does when its own port reads the same word.
  logic [31:0] site_table [SITES];
  logic        port_busy;
  logic        read_countdown;
  logic        read_for_ahb;
  logic [31:0] read_word;
  logic        ack_is_read;
  logic        holds_on = 1'b0;
  logic        write_hold = 1'b0;
  logic        ahb_grant;
  logic        search_grant;

  assign ahb_grant = st_ahb_req && !port_busy && !st_ahb_ack && !st_vs_ack;
  assign search_grant = st_vs_req && !st_ahb_req && !port_busy && !st_ahb_ack && !st_vs_ack
                        && !(st_vs_write && write_hold);

  always @(negedge clk)
    write_hold <= holds_on && $urandom_range(3) == 0;

  always @(posedge clk) begin
    if (rst) begin
      port_busy <= 1'b0;
      read_countdown <= 1'b0;
      st_ahb_ack <= 1'b0;
      st_vs_ack <= 1'b0;
    end else begin
      st_ahb_ack <= 1'b0;
      st_vs_ack <= 1'b0;
      if (ahb_grant || (search_grant && !st_vs_write)) begin
        port_busy <= 1'b1;
        read_countdown <= 1'b1;
        read_for_ahb <= ahb_grant;
        read_word <= site_table[ahb_grant ? st_ahb_site : st_vs_site];
      end else if (search_grant) begin
        st_vs_ack <= 1'b1;
        ack_is_read <= 1'b0;
        for (int b = 0; b < 4; b++)
          if (st_vs_mask[b])
            site_table[st_vs_site][8*b +: 8] <= st_vs_wdata[8*b +: 8];
      end else if (port_busy) begin
        read_countdown <= 1'b0;
        if (!read_countdown) begin
          port_busy <= 1'b0;
          st_ahb_ack <= read_for_ahb;
          st_vs_ack <= !read_for_ahb;
          ack_is_read <= 1'b1;
          if (read_for_ahb)
            st_ahb_rdata <= read_word;
          else
            st_vs_rdata <= read_word;
        end
      end
    end
  end

  // Threshold in the middle of the two modes, enable set
  task automatic seed_table();
    for (int s = 0; s < SITES; s++)
      site_table[s] = {1'b1, 7'd5, 24'(hist_base + (7 << hist_shift) + $urandom_range((1 << hist_shift) - 1))};
  endtask

  // Histogram backdoor
  // Site (r, c) word k is at (r div 2) * 64 + 4c + k in macro r mod 2.
  function automatic void put_word(int site, int word, logic [31:0] data);
    logic [7:0] s = site;
    logic [8:0] address = {s[7:5], s[3:0], 2'(word)};
    if (s[4])
      u_histogram.u_hist1.u_macro.mem[address] = data;
    else
      u_histogram.u_hist0.u_macro.mem[address] = data;
  endfunction

  function automatic bit engine_op(logic valid, string op);
    return valid === 1'b1 && (op == "OP_UPDATE" || op == "OP_HALVE");
  endfunction

  // Nothing may be on its way to a histogram write
  task automatic wait_histogram_idle();
    do
      @(negedge clk);
    while (!(hist_valid == 2'b00 && u_histogram.score_valid == 2'b00 && u_histogram.queue_count == 0
             && u_histogram.mark_count == 0 && !touch_issue_valid
             && !engine_op(u_histogram.b_valid, u_histogram.b_op.name())
             && !engine_op(u_histogram.c_valid, u_histogram.c_op.name())
             && u_histogram.d_enable == 2'b00 && !hist_busy));
  endtask

  // Two modes around bins 3 and 11 with empty bins between them. With
  // saturated set, bin 11 is at 255 so that the next update there halves.
  task automatic fill_bins(bit saturated);
    logic [7:0] counts [16];
    wait_histogram_idle();
    for (int s = 0; s < SITES; s++) begin
      foreach (counts[k])
        counts[k] = 8'd0;
      for (int k = LOW_BIN - 1; k <= LOW_BIN + 1; k++)
        counts[k] = $urandom_range(30, 120);
      for (int k = HIGH_BIN - 1; k <= HIGH_BIN + 1; k++)
        counts[k] = $urandom_range(30, 120);
      if (saturated)
        counts[HIGH_BIN] = 8'd255;
      for (int w = 0; w < 4; w++)
        put_word(s, w, {counts[4*w + 3], counts[4*w + 2], counts[4*w + 1], counts[4*w]});
    end
  endtask

  // Images
  bit images_on = 1'b0;
  int unsigned images = 0;
  int unsigned halving_images = 0;
  int unsigned updates = 0;

  function automatic int unsigned score_in(int unsigned bin);
    return hist_base + (bin << hist_shift) + $urandom_range((1 << hist_shift) - 1);
  endfunction

  function automatic int unsigned mode_score(bit halve);
    if (halve)
      return score_in(HIGH_BIN);
    return $urandom_range(1) ? score_in($urandom_range(LOW_BIN - 1, LOW_BIN + 1))
                             : score_in($urandom_range(HIGH_BIN - 1, HIGH_BIN + 1));
  endfunction

  // The queue holds 32 entries and two more may be on their way into it
  task automatic send_image(bit halve);
    for (int s = 0; s < SITES; s += 2) begin
      while (u_histogram.queue_count > QUEUE_LIMIT)
        @(negedge clk);
      hist_valid = 2'b11;
      hist_site0 = s;
      hist_score0 = mode_score(halve);
      hist_site1 = s + 1;
      hist_score1 = mode_score(halve);
      updates += 2;
      @(negedge clk);
      hist_valid = 2'b00;
    end
  endtask

  initial begin
    int unsigned start;
    bit halve;
    forever begin
      while (!images_on)
        @(negedge clk);
      start = cycle;
      halve = images % HALVING_EVERY == HALVING_EVERY - 1;
      if (halve) begin
        fill_bins(1'b1);
        halving_images++;
      end
      send_image(halve);
      images++;
      while (images_on && cycle < start + IMAGE_CYCLES)
        @(negedge clk);
    end
  end

  // AHB histogram reads
  // The specification gives no shortest AHB transfer, so a read follows the
  // last answer by one to three cycles, faster than the clock crossing allows.
  bit hist_reads_on = 1'b0;
  int unsigned hist_reads = 0;

  initial begin
    forever begin
      while (!hist_reads_on)
        @(negedge clk);
      ahb_rd_site = $urandom_range(SITES - 1);
      ahb_rd_word = $urandom_range(3);
      ahb_rd_req = 1'b1;
      do
        @(negedge clk);
      while (ahb_rd_ack !== 1'b1);
      ahb_rd_req = 1'b0;
      hist_reads++;
      repeat ($urandom_range(1, 3))
        @(negedge clk);
    end
  end

  // AHB site-table reads
  // The register file drops st_ahb_req at the end of the acknowledge cycle
  // and needs at least two more cycles for the next request, without claim.
  bit table_reads_on = 1'b0;
  int unsigned table_reads = 0;

  initial begin
    forever begin
      while (!table_reads_on)
        @(negedge clk);
      st_ahb_site = $urandom_range(SITES - 1);
      st_ahb_write = 1'b0;
      st_ahb_req = 1'b1;
      do
        @(negedge clk);
      while (st_ahb_ack !== 1'b1);
      st_ahb_req = 1'b0;
      table_reads++;
      repeat ($urandom_range(3, 5))
        @(negedge clk);
    end
  end

  // Monitors
  // Everything below samples at the rising edge, where the values are those
  // of the cycle that the edge ends.
  logic        enable_last = 1'b0;
  int unsigned enable_rise_cycle = 0;
  int unsigned enable_fall_cycle = 0;
  bit          fallen_once = 1'b0;
  bit          busy_fallen = 1'b0;
  int unsigned busy_errors = 0;
  int unsigned busy_cycles = 0;
  int unsigned late_writes = 0;
  int unsigned latest_write = 0;

  task automatic busy_error(string what);
    busy_errors++;
    if (busy_errors <= SHOWN_ERRORS)
      $display("valley_stop: busy %s, cycle %0d, state %s, valley_enable %b, valley_busy %b, st_vs_req %b, st_vs_write %b, site %0d",
               what, cycle, search_state(), valley_enable, valley_busy, st_vs_req, st_vs_write, st_vs_site);
  endtask

  // stop times
  bit          stop_pending = 1'b0;
  string       stop_state;
  int unsigned stops = 0;
  int unsigned loaded_stops = 0;
  int unsigned longest_stop = 0;
  string       longest_state = "none";
  int unsigned longest_loaded_stop = 0;
  string       longest_loaded_state = "none";
  int unsigned stop_errors = 0;
  int unsigned stops_in[string];
  bit          under_load = 1'b0;

  // clears
  bit          clear_pending = 1'b0;
  bit          clear_over = 1'b0;
  int unsigned clear_cycle;
  int unsigned clear_over_cycle;
  string       clear_state;
  logic [7:0]  clear_site;
  int unsigned clear_errors = 0;
  int unsigned clears = 0;
  int unsigned clears_in[string];
  logic        read_req_last = 1'b0;

  task automatic clear_error(string what);
    clear_errors++;
    if (clear_errors <= SHOWN_ERRORS)
      $display("valley_stop: clear %s, cycle %0d (clear at %0d in %s, site %0d), state %s, site %0d, hist_busy %b",
               what, cycle, clear_cycle, clear_state, clear_site, search_state(), st_vs_site, hist_busy);
  endtask

  // written thresholds
  // A write of hist_base or hist_shift may meet a search write that was
  // decided a cycle earlier, so the scale of the last cycle is also taken.
  logic [31:0] read_site_word;
  logic [20:0] base_last = '0;
  logic [4:0]  shift_last = '0;
  int          expected_before;
  logic [7:0]  read_bins [16];
  int unsigned writes = 0;
  int unsigned write_errors = 0;

  function automatic int unsigned bin_of(int unsigned value, int unsigned base, int unsigned shift);
    int unsigned scaled;
    if (value < base)
      return 0;
    scaled = (value - base) >> shift;
    return scaled > 15 ? 15 : scaled;
  endfunction

  // The new threshold by the search's rule, or -1 where the site is left
  function automatic int expected_threshold(int unsigned threshold, int unsigned base, int unsigned shift);
    int unsigned t = bin_of(threshold, base, shift);
    int unsigned low = 0;
    int unsigned high = t;
    int unsigned valley;
    longint unsigned value;
    if (t == 0)
      return -1;
    for (int k = 1; k < t; k++)
      if (read_bins[k] > read_bins[low])
        low = k;
    for (int k = t + 1; k < 16; k++)
      if (read_bins[k] > read_bins[high])
        high = k;
    if (read_bins[low] < valley_min || read_bins[high] < valley_min || high - low < 2)
      return -1;
    valley = low + 1;
    for (int k = low + 2; k < high; k++)
      if (read_bins[k] < read_bins[valley])
        valley = k;
    value = longint'(base) + (longint'(valley) << shift);
    return value > 24'hffffff ? 24'hffffff : int'(value);
  endfunction

  int unsigned time_taken;
  int          expected;

  always @(posedge clk) begin
    if (!rst) begin
      cycle++;

      // busy while enabled
      if (valley_enable && !enable_last) begin
        enable_rise_cycle = cycle;
        busy_fallen = 1'b0;
      end
      if (!valley_enable && enable_last) begin
        enable_fall_cycle = cycle;
        fallen_once = 1'b1;
        stop_pending = 1'b1;
        stop_state = search_state();
      end
      if (valley_enable) begin
        if (cycle - enable_rise_cycle >= BUSY_SETTLE) begin
          busy_cycles++;
          if (valley_busy !== 1'b1)
            busy_error("low while valley_enable is set");
        end
      end else if (fallen_once) begin
        if (valley_busy !== 1'b1 && !(search_state() == "IDLE" && st_vs_req === 1'b0 && vs_rd_req === 1'b0))
          busy_error("low before the search stopped");
        if (valley_busy === 1'b0)
          busy_fallen = 1'b1;
        else if (busy_fallen)
          busy_error("high again with valley_enable clear");
        if (st_vs_req === 1'b1 && st_vs_write === 1'b1) begin
          if (busy_fallen)
            busy_error("low with a search write requested");
          if (search_grant) begin
            late_writes++;
            if (cycle - enable_fall_cycle > latest_write)
              latest_write = cycle - enable_fall_cycle;
            if (cycle - enable_fall_cycle > LATE_WRITE_CYCLES)
              busy_error("high for a search write too long after the clear of valley_enable");
          end
        end
      end
      enable_last = valley_enable;

      // stop time
      if (stop_pending && valley_busy !== 1'b1) begin
        time_taken = cycle - enable_fall_cycle;
        stop_pending = 1'b0;
        stops++;
        stops_in[stop_state]++;
        if (!under_load && time_taken > longest_stop) begin
          longest_stop = time_taken;
          longest_state = stop_state;
        end
        if (under_load) begin
          loaded_stops++;
          if (time_taken > longest_loaded_stop) begin
            longest_loaded_stop = time_taken;
            longest_loaded_state = stop_state;
          end
        end
        if (time_taken > STOP_BOUND) begin
          stop_errors++;
          $display("valley_stop: stop took %0d cycles from %s, cycle %0d", time_taken, stop_state, cycle);
        end
      end
      if (stop_pending && cycle - enable_fall_cycle == STOP_BOUND + 1) begin
        stop_errors++;
        $display("valley_stop: stop beyond %0d cycles from %s, cycle %0d, state %s, site %0d",
                 STOP_BOUND, stop_state, cycle, search_state(), st_vs_site);
      end

      // clears
      if (clear_pending) begin
        if (!clear_over && hist_busy === 1'b0 && cycle > clear_cycle) begin
          clear_over = 1'b1;
          clear_over_cycle = cycle;
        end
        if (search_grant && st_vs_write === 1'b1)
          clear_error("followed by a search write before the next site");
        if (st_vs_req === 1'b1 && st_vs_write === 1'b0 && !read_req_last) begin
          if (!clear_over && cycle > clear_cycle + 1) begin
            clear_error("running while the search started a site");
          end else if (clear_over) begin
            if (st_vs_site != clear_site + 8'd1 && !(clear_state == "IDLE" && st_vs_site == clear_site))
              clear_error("followed by the wrong site");
            clear_pending = 1'b0;
          end
        end
        if (clear_pending && clear_over && cycle - clear_over_cycle > RESTART_CYCLES) begin
          clear_error("over without the search going on");
          clear_pending = 1'b0;
        end
      end
      if (hist_clear === 1'b1) begin
        clears++;
        clear_cycle = cycle;
        clear_over = 1'b0;
        if (!clear_pending) begin
          clear_state = search_state();
          clear_site = st_vs_site;
          clears_in[clear_state]++;
        end
        clear_pending = valley_enable;
      end
      read_req_last = st_vs_req === 1'b1 && st_vs_write === 1'b0;

      // written thresholds
      if (st_vs_ack === 1'b1 && ack_is_read)
        read_site_word = st_vs_rdata;
      if (vs_rd_ack === 1'b1)
        for (int b = 0; b < 4; b++)
          read_bins[4*vs_rd_word + b] = vs_rd_data[8*b +: 8];
      if (search_grant && st_vs_write === 1'b1) begin
        expected = expected_threshold(read_site_word[23:0], hist_base, hist_shift);
        expected_before = expected_threshold(read_site_word[23:0], base_last, shift_last);
        if (expected < 0 || st_vs_wdata[23:0] != expected)
          expected = expected_before;
        writes++;
        if (expected < 0 || st_vs_wdata[23:0] != expected || st_vs_mask != 4'b0111) begin
          write_errors++;
          if (write_errors <= SHOWN_ERRORS)
            $display("valley_stop: write of site %0d, cycle %0d: 0x%06h mask %b, expected %s (T 0x%06h, hist_base %0d, hist_shift %0d, bins %p)",
                     st_vs_site, cycle, st_vs_wdata[23:0], st_vs_mask,
                     expected < 0 ? "none" : $sformatf("0x%06h mask 0111", expected), read_site_word[23:0],
                     hist_base, hist_shift, read_bins);
        end
      end
      base_last = hist_base;
      shift_last = hist_shift;
    end
  end

  // Sequences
  int unsigned missed_states = 0;

  task automatic idle(int unsigned cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic start_search();
    valley_enable = 1'b1;
    idle(BUSY_SETTLE + 1);
  endtask

  function automatic bit in_state(string name);
    return search_state() == name;
  endfunction

  task automatic wait_state(string name, output bit found);
    int unsigned waited = 0;
    found = 1'b0;
    while (waited < 20000) begin
      if (in_state(name) && (name != "IDLE" || !hist_busy)) begin
        found = 1'b1;
        return;
      end
      @(negedge clk);
      waited++;
    end
    missed_states++;
    $display("valley_stop: state %s not reached in %0d cycles, cycle %0d", name, waited, cycle);
  endtask

  // valley_enable is cleared in the cycle where the search is in the given
  // state, or at a random point when none is given
  task automatic stop(string name = "");
    bit found = 1'b1;
    int unsigned waited = 0;
    if (name == "")
      idle($urandom_range(1, 3000));
    else
      wait_state(name, found);
    valley_enable = 1'b0;
    while (valley_busy !== 1'b0 && waited < 2 * STOP_BOUND) begin
      @(negedge clk);
      waited++;
    end
    idle($urandom_range(2, 40));
    start_search();
  endtask

  task automatic stop_in_each_state(int unsigned rounds);
    repeat (rounds)
      foreach (STATES[i]) begin
        idle($urandom_range(0, 700));
        stop(STATES[i]);
      end
  endtask

  task automatic random_stops(int unsigned count);
    repeat (count)
      stop();
  endtask

  // A clear is started in the cycle where the search is in the given state,
  // with hist_base and hist_shift written at the same edge where asked, as a
  // write of HIST_BASE or HIST_SHIFT does.
  task automatic clear_in(string name, bit new_scale);
    bit found;
    fill_bins(1'b0);
    idle($urandom_range(0, 300));
    wait_state(name, found);
    hist_clear = 1'b1;
    if (new_scale) begin
      hist_base = $urandom_range(21'h0fffff);
      hist_shift = $urandom_range(2, 12);
    end
    @(negedge clk);
    hist_clear = 1'b0;
    if (new_scale)
      seed_table();
    while (hist_busy !== 1'b0)
      @(negedge clk);
    idle(RESTART_CYCLES + 4);
  endtask

  // A second clear while the first runs, with the search held in IDLE
  task automatic clear_twice();
    bit found;
    fill_bins(1'b0);
    wait_state("FIND_PEAKS", found);
    hist_clear = 1'b1;
    @(negedge clk);
    hist_clear = 1'b0;
    idle($urandom_range(20, 400));
    hist_clear = 1'b1;
    @(negedge clk);
    hist_clear = 1'b0;
    while (hist_busy !== 1'b0)
      @(negedge clk);
    idle(RESTART_CYCLES + 4);
  endtask

  bit passed;
  bit busy_passed;
  bit stop_passed;
  bit clear_passed;
  bit write_passed;
  int unsigned load_cycles;
  int unsigned load_updates;
  real rate;

  initial begin
    seed_table();
    repeat (6) @(negedge clk);
    rst = 1'b0;
    idle(4);

    hist_clear = 1'b1;
    @(negedge clk);
    hist_clear = 1'b0;
    fill_bins(1'b0);
    start_search();

    // no load
    stop_in_each_state(1);
    random_stops(20);

    // images and histogram reads
    under_load = 1'b1;
    load_cycles = cycle;
    load_updates = updates;
    images_on = 1'b1;
    hist_reads_on = 1'b1;
    holds_on = 1'b1;
    stop_in_each_state(3);
    random_stops(120);

    // AHB site-table reads as well
    table_reads_on = 1'b1;
    stop_in_each_state(2);
    random_stops(60);
    table_reads_on = 1'b0;
    holds_on = 1'b0;
    rate = real'(updates - load_updates) / real'(cycle - load_cycles);

    // clears in every state, under load
    foreach (STATES[i])
      clear_in(STATES[i], 1'b0);
    foreach (STATES[i])
      clear_in(STATES[i], 1'b1);
    clear_twice();
    images_on = 1'b0;
    hist_reads_on = 1'b0;

    valley_enable = 1'b0;
    idle(2000);
    under_load = 1'b0;

    busy_passed = busy_errors == 0 && busy_cycles != 0;
    stop_passed = stop_errors == 0 && missed_states == 0 && !stop_pending;
    foreach (STATES[i])
      if (!stops_in.exists(STATES[i]))
        stop_passed = 1'b0;
    clear_passed = clear_errors == 0 && missed_states == 0;
    foreach (STATES[i])
      if (!clears_in.exists(STATES[i]))
        clear_passed = 1'b0;
    write_passed = write_errors == 0 && writes >= 100;
    passed = busy_passed && stop_passed && clear_passed && write_passed;

    $display("valley_stop: busy, %0d cycles enabled, %0d stops, %0d search writes after the clear of valley_enable (latest %0d cycles), %0d errors, %s",
             busy_cycles, stops, late_writes, latest_write, busy_errors, busy_passed ? "PASS" : "FAIL");
    $display("valley_stop: stop time, %0d stops under load, longest %0d cycles from %s (%0d from %s with no load), bound %0d, %0d images (%0d halving), %.3f updates a cycle, %0d histogram and %0d table reads, %s",
             loaded_stops, longest_loaded_stop, longest_loaded_state, longest_stop, longest_state, STOP_BOUND,
             images, halving_images, rate, hist_reads, table_reads, stop_passed ? "PASS" : "FAIL");
    $display("valley_stop: clears, %0d clears in %0d states, %0d errors, %s",
             clears, clears_in.num(), clear_errors, clear_passed ? "PASS" : "FAIL");
    $display("valley_stop: writes, %0d search writes checked against the valley rule, %0d errors, %s",
             writes, write_errors, write_passed ? "PASS" : "FAIL");
    foreach (STATES[i])
      $display("valley_stop: %s, %0d stops, %0d clears", STATES[i],
               stops_in.exists(STATES[i]) ? stops_in[STATES[i]] : 0,
               clears_in.exists(STATES[i]) ? clears_in[STATES[i]] : 0);
    if (!passed)
      $fatal(1, "valley_stop: FAIL");
    $display("valley_stop: PASS");
    $finish;
  end

  initial begin
    #100ms;
    $fatal(1, "valley_stop: watchdog, the run did not finish");
  end

endmodule

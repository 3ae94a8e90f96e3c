// Histogram unit alone: back-to-back updates of one site, and updates behind a halving
`timescale 1ns/1ps

module hist_block_tb;

  localparam int SITES = 256;
  localparam int BINS = 16;
  localparam int QUEUE_LIMIT = 28;
  localparam int QUIET_CYCLES = 16;
  localparam int SHOWN_MISMATCHES = 20;

  // clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;

  initial begin
    #1.0;
    forever #6.0 clk = ~clk;
  end

  // unit ports
  logic [20:0] hist_base = '0;
  logic [4:0]  hist_shift = '0;
  logic        hist_clear = 1'b0;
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
  logic        vs_rd_ack;
  logic [31:0] vs_rd_data;
  logic        touch_issue_valid;
  logic [7:0]  touch_issue_site;
  logic        touch_write_valid;
  logic [7:0]  touch_write_site;

  scl_histogram dut (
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
    .vs_rd_req         (1'b0),
    .vs_rd_site        (8'd0),
    .vs_rd_word        (2'd0),
    .vs_rd_ack         (vs_rd_ack),
    .vs_rd_data        (vs_rd_data),
    .touch_issue_valid (touch_issue_valid),
    .touch_issue_site  (touch_issue_site),
    .touch_write_valid (touch_write_valid),
    .touch_write_site  (touch_write_site)
  );

  // The macro model's phase bits have no reset, so in a four-state run they
  // stay X and every read returns X. They are set once here instead.
  initial begin
    dut.u_hist0.u_macro.rise0 = 1'b0;
    dut.u_hist0.u_macro.read0 = 1'b0;
    dut.u_hist0.u_macro.rise1 = 1'b0;
    dut.u_hist0.u_macro.read1 = 1'b0;
    dut.u_hist1.u_macro.rise0 = 1'b0;
    dut.u_hist1.u_macro.read0 = 1'b0;
    dut.u_hist1.u_macro.rise1 = 1'b0;
    dut.u_hist1.u_macro.read1 = 1'b0;
  end

  // expected bins
  int unsigned expected[SITES][BINS];
  int unsigned halvings[SITES];
  int unsigned total_halvings = 0;
  int unsigned base_value;
  int unsigned shift_value;

  function automatic int unsigned bin_of(int unsigned score);
    int unsigned scaled;
    if (score < base_value)
      return 0;
    scaled = (score - base_value) >> shift_value;
    return scaled > 15 ? 15 : scaled;
  endfunction

  // An update that finds 255 keeps it, and the whole site is halved before its next update.
  function automatic void count(int unsigned site, int unsigned score);
    int unsigned bin = bin_of(score);
    if (expected[site][bin] == 255) begin
      halvings[site]++;
      total_halvings++;
      for (int k = 0; k < BINS; k++)
        expected[site][k] = expected[site][k] >> 1;
    end else begin
      expected[site][bin]++;
    end
  endfunction

  // A random score in one bin. Bins 0 and 15 also get scores below hist_base
  // and far above the top bin.
  function automatic int unsigned score_in(int unsigned bin);
    int unsigned width = 1 << shift_value;
    if (bin == 0 && base_value != 0 && $urandom_range(1))
      return $urandom_range(base_value - 1);
    if (bin == 15 && $urandom_range(1))
      return $urandom_range(21'h1fffff, base_value + 15 * width);
    return base_value + bin * width + $urandom_range(width - 1);
  endfunction

  function automatic int unsigned any_score();
    case ($urandom_range(3))
      0: return $urandom_range(21'h1fffff);
      default: return score_in($urandom_range(15));
    endcase
  endfunction

  // Two updates of one site in one cycle leave the same counts in either
  // order unless one of them finds its bin at 255. Those pairs are sent with
  // one score, so that the result does not depend on the lane order.
  function automatic bit order_free(int unsigned site, int unsigned score0, int unsigned score1);
    int unsigned bin0 = bin_of(score0);
    int unsigned bin1 = bin_of(score1);
    return bin0 == bin1 || (expected[site][bin0] != 255 && expected[site][bin1] != 255);
  endfunction

  // blocked cycles
  int unsigned blocked_cycles = 0;
  int unsigned blocked_idle_cycles = 0;
  int unsigned behind_halving_cycles = 0;

  function automatic bit halving_of(bit valid, string op, logic [7:0] site);
    return valid === 1'b1 && op == "OP_HALVE" && site === dut.candidate_site;
  endfunction

  // The speed grade keeps the queue head in a register, which still holds the
  // last popped entry when the queue is empty, so the block can be raised with
  // no update waiting. Only cycles with an update waiting are counted.
  always @(negedge clk) begin
    if (!rst && dut.candidate_blocked === 1'b1) begin
      if (dut.engine_candidate === 1'b1)
        blocked_cycles++;
      else
        blocked_idle_cycles++;
      if (halving_of(dut.a_valid, dut.a_op.name(), dut.a_site)
          || halving_of(dut.b_valid, dut.b_op.name(), dut.b_site)
          || halving_of(dut.c_valid, dut.c_op.name(), dut.c_site))
        behind_halving_cycles++;
    end
  end

  // stimulus
  int unsigned updates = 0;

  // The queue holds 32 entries and two more may be on their way into it, so a
  // cycle of scores waits until the queue is down to QUEUE_LIMIT.
  task automatic send(bit valid0, int unsigned site0, int unsigned score0,
                      bit valid1, int unsigned site1, int unsigned score1);
    while (dut.queue_count > QUEUE_LIMIT)
      @(negedge clk);
    if (valid0 && valid1 && site0 == site1 && !order_free(site0, score0, score1))
      score1 = score0;
    hist_valid = {valid1, valid0};
    hist_site0 = site0;
    hist_score0 = score0;
    hist_site1 = site1;
    hist_score1 = score1;
    if (valid0)
      count(site0, score0);
    if (valid1)
      count(site1, score1);
    updates += valid0 + valid1;
    @(negedge clk);
    hist_valid = 2'b00;
  endtask

  task automatic idle(int unsigned cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Quiet means no update or halving issued or written for QUIET_CYCLES cycles.
  task automatic drain();
    int unsigned quiet = 0;
    while (quiet < QUIET_CYCLES) begin
      @(negedge clk);
      if (touch_issue_valid === 1'b1 || touch_write_valid === 1'b1)
        quiet = 0;
      else
        quiet++;
    end
  endtask

  // The speed grade copies hist_base and hist_shift a cycle late, so the
  // clear is started two cycles after they change.
  task automatic restart(int unsigned base, int unsigned shift);
    base_value = base;
    shift_value = shift;
    hist_base = base;
    hist_shift = shift;
    idle(2);
    hist_clear = 1'b1;
    @(negedge clk);
    hist_clear = 1'b0;
    while (hist_busy !== 1'b0)
      @(negedge clk);
    for (int s = 0; s < SITES; s++) begin
      halvings[s] = 0;
      for (int k = 0; k < BINS; k++)
        expected[s][k] = 0;
    end
  endtask

  // Hot sites share columns and rows across both macros
  int unsigned hot[6] = '{8'h25, 8'h35, 8'h45, 8'h26, 8'h24, 8'h5a};

  task automatic repeats();
    int unsigned site;

    // one site in consecutive cycles, one lane
    foreach (hot[i])
      repeat (6) send(1, hot[i], any_score(), 0, 0, 0);

    // one site in both lanes, same word and other words
    foreach (hot[i]) begin
      repeat (4) send(1, hot[i], any_score(), 1, hot[i], any_score());
      send(1, hot[i], score_in(5), 1, hot[i], score_in(5));
      send(1, hot[i], score_in(4), 1, hot[i], score_in(6));
    end

    // alternating sites, each back within two or three cycles
    repeat (40) begin
      site = hot[$urandom_range(2)];
      send(1, site, any_score(), 1, hot[$urandom_range(5)], any_score());
      send(1, hot[$urandom_range(5)], any_score(), $urandom_range(1), site, any_score());
      if ($urandom_range(3) == 0)
        idle($urandom_range(4));
    end
  endtask

  // random sites, hot ones half the time
  task automatic mixed(int unsigned cycles);
    int unsigned site0;
    int unsigned site1;
    repeat (cycles) begin
      site0 = $urandom_range(1) ? hot[$urandom_range(5)] : $urandom_range(SITES - 1);
      case ($urandom_range(3))
        0: site1 = site0;
        1: site1 = hot[$urandom_range(5)];
        default: site1 = $urandom_range(SITES - 1);
      endcase
      send($urandom_range(3) != 0, site0, any_score(), $urandom_range(3) != 0, site1, any_score());
      if ($urandom_range(7) == 0)
        idle($urandom_range(6));
    end
  endtask

  // One bin of a site is driven past 255 twice. Its neighbours get counts
  // first, so that the halvings show in every word of the site.
  task automatic saturate(int unsigned site, int unsigned bin);
    int unsigned target = halvings[site] + 2;
    for (int k = 0; k < BINS; k++)
      repeat ($urandom_range(1, 9)) send(1, site, score_in(k), 0, 0, 0);
    while (halvings[site] < target) begin
      if ($urandom_range(15) == 0)
        send(1, site, score_in($urandom_range(BINS - 1)), 1, hot[$urandom_range(4)], any_score());
      else
        send(1, site, score_in(bin), $urandom_range(3) != 0, site, score_in(bin));
    end
    repeat (8)
      send(1, site, score_in(bin), 1, site, score_in(bin));
  endtask

  // read back and compare
  int unsigned sites_compared = 0;
  int unsigned words_compared = 0;
  int unsigned mismatches = 0;

  task automatic read_word(int unsigned site, int unsigned word, output logic [31:0] data);
    ahb_rd_site = site;
    ahb_rd_word = word;
    ahb_rd_req = 1'b1;
    do
      @(negedge clk);
    while (ahb_rd_ack !== 1'b1);
    data = ahb_rd_data;
    ahb_rd_req = 1'b0;
  endtask

  task automatic compare_all(string label);
    logic [31:0] data;
    logic [31:0] wanted;
    for (int s = 0; s < SITES; s++) begin
      for (int w = 0; w < 4; w++) begin
        for (int b = 0; b < 4; b++)
          wanted[8*b +: 8] = expected[s][4*w + b];
        read_word(s, w, data);
        words_compared++;
        if (data !== wanted) begin
          mismatches++;
          if (mismatches <= SHOWN_MISMATCHES)
            $display("hist_block: mismatch %s site 0x%02h word %0d: read 0x%08h, expected 0x%08h",
                     label, s, w, data, wanted);
        end
      end
      sites_compared++;
    end
  endtask

  // sequence
  task automatic round(string label, int unsigned base, int unsigned shift);
    restart(base, shift);
    repeats();
    mixed(300);
    saturate(8'h5a, 7);
    mixed(60);
    saturate(8'h35, 0);
    repeats();
    drain();
    compare_all(label);
    $display("hist_block: %s, hist_base %0d, hist_shift %0d, %0d updates and %0d halvings sent so far",
             label, base, shift, updates, total_halvings);
  endtask

  bit passed;

  initial begin
    repeat (6) @(negedge clk);
    rst = 1'b0;
    idle(4);

    round("round 1", 1000, 6);
    round("round 2", 21'h0f0000, 12);
    round("round 3", 0, 0);

    passed = mismatches == 0 && blocked_cycles != 0 && behind_halving_cycles != 0;
    $display("hist_block: %0d sites, %0d words compared, %0d mismatches, %0d blocked cycles (%0d behind a halving), %s",
             sites_compared, words_compared, mismatches, blocked_cycles, behind_halving_cycles,
             passed ? "PASS" : "FAIL");
    if (blocked_idle_cycles != 0)
      $display("hist_block: %0d more cycles blocked with no update waiting, not counted", blocked_idle_cycles);
    if (blocked_cycles == 0)
      $display("hist_block: no update was ever held by the same-site block");
    else if (behind_halving_cycles == 0)
      $display("hist_block: no update was ever held behind a halving");
    if (!passed)
      $fatal(1, "hist_block: FAIL");
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "hist_block: watchdog, the run did not finish");
  end

endmodule

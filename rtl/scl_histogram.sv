// Per-site histograms, 16 bins of 8 bits, in two 512 x 32 macros.
// Scores arrive up to two per cycle, become bin numbers and wait in a
// 32-entry queue. One read-modify-write pipeline serves the queue, the
// halving of saturated sites, the AHB reads and the valley-search reads on
// port 1, and writes back through port 0. A clear writes zeros into both
// macros, one word each per cycle, and throws away every pending update.
module scl_histogram (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  input  logic [20:0] hist_base,
  input  logic [4:0]  hist_shift,
  input  logic        hist_clear,
  output logic        hist_busy,

  input  logic [1:0]  hist_valid,
  input  logic [7:0]  hist_site0,
  input  logic [20:0] hist_score0,
  input  logic [7:0]  hist_site1,
  input  logic [20:0] hist_score1,

  input  logic        ahb_rd_req,
  input  logic [7:0]  ahb_rd_site,
  input  logic [1:0]  ahb_rd_word,
  output logic        ahb_rd_ack,
  output logic [31:0] ahb_rd_data,

  input  logic        vs_rd_req,
  input  logic [7:0]  vs_rd_site,
  input  logic [1:0]  vs_rd_word,
  output logic        vs_rd_ack,
  output logic [31:0] vs_rd_data,

  output logic        touch_issue_valid,
  output logic [7:0]  touch_issue_site,
  output logic        touch_write_valid,
  output logic [7:0]  touch_write_site
);

  typedef enum logic [1:0] {
    OP_UPDATE,
    OP_HALVE,
    OP_AHB,
    OP_SEARCH
  } op_t;

  logic        gated_clk;
  logic        gate_enable;

  // Score to bin, first half. These registers and the clear request run on
  // the free clock, so that no arriving score or clear is missed.
  logic [1:0]  score_valid;
  logic [7:0]  score_site [2];
  logic        score_below [2];
  logic [20:0] score_excess [2];
  logic        clear_request;
  logic        clear_running;
  logic [8:0]  clear_address;
  logic        discard;

  assign discard = hist_clear || clear_request || clear_running;

  always_ff @(posedge clk) begin
    if (rst) begin
      score_valid <= '0;
      clear_request <= 1'b0;
    end else begin
      score_valid <= hist_valid & {2{!discard}};
      clear_request <= hist_clear;
    end
  end

  always_ff @(posedge clk) begin
    score_site[0] <= hist_site0;
    score_site[1] <= hist_site1;
    score_below[0] <= hist_score0 < hist_base;
    score_below[1] <= hist_score1 < hist_base;
    score_excess[0] <= hist_score0 - hist_base;
    score_excess[1] <= hist_score1 - hist_base;
  end

  assign hist_busy = clear_request || clear_running;

  // Clock gate
  logic        queue_busy;
  logic        pipe_busy;
  logic [2:0]  mark_count;

  always_ff @(posedge clk) begin
    gate_enable <= rst || hist_valid != 2'd0 || score_valid != 2'd0 || hist_clear || hist_busy
                   || queue_busy || pipe_busy || mark_count != 3'd0 || ahb_rd_req || vs_rd_req;
  end

  scl_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Score to bin, second half
  logic [3:0]  score_bin [2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [20:0] scaled;
      scaled = score_excess[k] >> hist_shift;
      if (score_below[k])
        score_bin[k] = 4'd0;
      else if (scaled[20:4] != 17'd0)
        score_bin[k] = 4'd15;
      else
        score_bin[k] = scaled[3:0];
    end
  end

  // Update queue
  logic [11:0] queue_entry [32];
  logic [4:0]  queue_head;
  logic [4:0]  queue_tail;
  logic [5:0]  queue_count;
  logic [1:0]  queue_push;
  logic        queue_pop;
  logic [11:0] queue_first;
  logic [1:0]  push_count;
  logic [5:0]  queue_room;

  assign queue_busy = queue_count != 6'd0;
  assign queue_first = queue_entry[queue_head];
  assign queue_room = 6'd32 - queue_count + {5'd0, queue_pop};
  assign queue_push = clear_request ? 2'd0 : score_valid;
  assign push_count = {1'b0, queue_push[0]} + {1'b0, queue_push[1]};

  always_ff @(posedge gated_clk) begin
    if (queue_push[0])
      queue_entry[queue_tail] <= {score_site[0], score_bin[0]};
    if (queue_push[1])
      queue_entry[queue_tail + {4'd0, queue_push[0]}] <= {score_site[1], score_bin[1]};
  end

  always_ff @(posedge gated_clk) begin
    if (rst || clear_request) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      queue_head <= queue_head + {4'd0, queue_pop};
      queue_tail <= queue_tail + {3'd0, push_count};
      queue_count <= queue_count + {4'd0, push_count} - {5'd0, queue_pop};
    end
  end

  queue_never_overflows: assert property (@(posedge gated_clk)
    (rst === 1'b0 && {4'd0, push_count} > queue_room) !== 1'b1);

  // Pipeline stages A (issue), B (macro read), C (read data), D (write)
  logic        a_valid;
  logic [1:0]  a_read;
  op_t         a_op;
  logic        a_macro;
  logic [8:0]  a_address;
  logic [7:0]  a_site;
  logic [1:0]  a_byte;
  logic        b_valid;
  op_t         b_op;
  logic        b_macro;
  logic [8:0]  b_address;
  logic [7:0]  b_site;
  logic [1:0]  b_byte;
  logic        c_valid;
  op_t         c_op;
  logic        c_macro;
  logic [8:0]  c_address;
  logic [7:0]  c_site;
  logic [1:0]  c_byte;
  logic [31:0] c_data;
  logic [1:0]  d_enable;
  logic        d_engine;
  logic [7:0]  d_site;
  logic [3:0]  d_mask;
  logic [8:0]  d_address;
  logic [31:0] d_data;

  logic [1:0]  p1_ready;
  logic [31:0] unused_p0_rdata [2];
  logic [31:0] p1_rdata [2];
  logic        a_held;

  assign pipe_busy = a_valid || b_valid || c_valid || d_enable != 2'd0;

  // A port-1 read of the word written on port 0 in the same cycle is held
  assign a_held = (a_read[0] && !p1_ready[0]) || (a_read[1] && !p1_ready[1]);

  // Halving marks
  logic [7:0]  mark_site [4];
  logic [1:0]  mark_head;
  logic [1:0]  mark_tail;
  logic        mark_push;
  logic        mark_pop;
  logic [1:0]  halve_word;

  // Issue
  logic        engine_candidate;
  op_t         candidate_op;
  logic        candidate_macro;
  logic [8:0]  candidate_address;
  logic [7:0]  candidate_site;
  logic [1:0]  candidate_byte;
  logic        candidate_blocked;
  logic        issue_engine;
  logic        issue_ahb;
  logic        issue_search;
  logic        issue_macro;
  logic        ahb_in_flight;
  logic        search_in_flight;

  // Site (r, c) word k is at (r div 2) * 64 + 4c + k in macro r mod 2
  function automatic logic [8:0] word_address(input logic [2:0] row_pair, input logic [3:0] column, input logic [1:0] word);
    word_address = {row_pair, column, word};
  endfunction

  always_comb begin
    engine_candidate = 1'b0;
    candidate_op = OP_UPDATE;
    candidate_site = queue_first[11:4];
    candidate_byte = queue_first[1:0];
    candidate_macro = queue_first[8];
    candidate_address = word_address(queue_first[11:9], queue_first[7:4], queue_first[3:2]);
    if (mark_count != 3'd0) begin
      engine_candidate = 1'b1;
      candidate_op = OP_HALVE;
      candidate_site = mark_site[mark_head];
      candidate_byte = 2'd0;
      candidate_macro = mark_site[mark_head][4];
      candidate_address = word_address(mark_site[mark_head][7:5], mark_site[mark_head][3:0], halve_word);
    end else if (queue_busy) begin
      engine_candidate = 1'b1;
    end
  end

  // An update waits while any op of its site is still before D. That keeps
  // the read after the write of the same word, and a later update of a site
  // that saturates behind its halving.
  assign candidate_blocked = candidate_op == OP_UPDATE && (
      (a_valid && (a_op == OP_UPDATE || a_op == OP_HALVE) && a_site == candidate_site)
   || (b_valid && (b_op == OP_UPDATE || b_op == OP_HALVE) && b_site == candidate_site)
   || (c_valid && (c_op == OP_UPDATE || c_op == OP_HALVE) && c_site == candidate_site));

  assign issue_engine = !a_held && !clear_request && engine_candidate && !candidate_blocked;
  assign issue_ahb = !a_held && !issue_engine && ahb_rd_req && !ahb_in_flight;
  assign issue_search = !a_held && !issue_engine && !issue_ahb && vs_rd_req && !search_in_flight;

  always_comb begin
    if (issue_engine)
      issue_macro = candidate_macro;
    else if (issue_ahb)
      issue_macro = ahb_rd_site[4];
    else
      issue_macro = vs_rd_site[4];
  end

  assign queue_pop = issue_engine && candidate_op == OP_UPDATE;
  assign mark_pop = issue_engine && candidate_op == OP_HALVE && halve_word == 2'd3;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      a_valid <= 1'b0;
      a_read <= '0;
      halve_word <= '0;
      ahb_in_flight <= 1'b0;
      search_in_flight <= 1'b0;
    end else begin
      if (!a_held) begin
        a_valid <= issue_engine || issue_ahb || issue_search;
        a_read[0] <= (issue_engine || issue_ahb || issue_search) && !issue_macro;
        a_read[1] <= (issue_engine || issue_ahb || issue_search) && issue_macro;
      end else if (clear_request && (a_op == OP_UPDATE || a_op == OP_HALVE)) begin
        a_valid <= 1'b0;
        a_read <= '0;
      end
      if (clear_request)
        halve_word <= '0;
      else if (issue_engine && candidate_op == OP_HALVE)
        halve_word <= halve_word + 1'b1;
      if (issue_ahb)
        ahb_in_flight <= 1'b1;
      else if (ahb_rd_ack)
        ahb_in_flight <= 1'b0;
      if (issue_search)
        search_in_flight <= 1'b1;
      else if (vs_rd_ack)
        search_in_flight <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      a_op <= OP_UPDATE;
      a_macro <= 1'b0;
      a_address <= '0;
      a_site <= '0;
      a_byte <= '0;
    end else if (!a_held) begin
      if (issue_engine) begin
        a_op <= candidate_op;
        a_macro <= candidate_macro;
        a_address <= candidate_address;
        a_site <= candidate_site;
        a_byte <= candidate_byte;
      end else if (issue_ahb) begin
        a_op <= OP_AHB;
        a_macro <= ahb_rd_site[4];
        a_address <= word_address(ahb_rd_site[7:5], ahb_rd_site[3:0], ahb_rd_word);
        a_site <= ahb_rd_site;
        a_byte <= '0;
      end else if (issue_search) begin
        a_op <= OP_SEARCH;
        a_macro <= vs_rd_site[4];
        a_address <= word_address(vs_rd_site[7:5], vs_rd_site[3:0], vs_rd_word);
        a_site <= vs_rd_site;
        a_byte <= '0;
      end
    end
  end

  // A clear cancels the updates and halvings in flight but lets reads finish
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      b_valid <= 1'b0;
      c_valid <= 1'b0;
    end else begin
      b_valid <= a_valid && !a_held && !(clear_request && (a_op == OP_UPDATE || a_op == OP_HALVE));
      c_valid <= b_valid && !(clear_request && (b_op == OP_UPDATE || b_op == OP_HALVE));
    end
  end

  always_ff @(posedge gated_clk) begin
    b_op <= a_op;
    b_macro <= a_macro;
    b_address <= a_address;
    b_site <= a_site;
    b_byte <= a_byte;
    c_op <= b_op;
    c_macro <= b_macro;
    c_address <= b_address;
    c_site <= b_site;
    c_byte <= b_byte;
  end

  always_ff @(posedge gated_clk) begin
    if (b_valid)
      c_data <= p1_rdata[b_macro];
  end

  // Increment or halve
  logic [7:0]  c_bin;
  logic        c_saturated;
  logic        c_update;
  logic        c_halve;
  logic [31:0] c_halved;

  assign c_bin = c_data[8*c_byte +: 8];
  assign c_saturated = c_bin == 8'hff;
  assign c_update = c_valid && c_op == OP_UPDATE && !clear_request;
  assign c_halve = c_valid && c_op == OP_HALVE && !clear_request;
  assign mark_push = c_update && c_saturated;

  always_comb begin
    for (int k = 0; k < 4; k++)
      c_halved[8*k +: 8] = {1'b0, c_data[8*k+1 +: 7]};
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      d_enable <= '0;
      d_engine <= 1'b0;
      clear_running <= 1'b0;
      clear_address <= '0;
    end else if (clear_request || clear_running) begin
      d_enable <= 2'b11;
      d_engine <= 1'b0;
      clear_running <= clear_request || clear_address != 9'd511;
      clear_address <= clear_request ? 9'd1 : clear_address + 1'b1;
    end else begin
      d_enable <= {2{(c_update && !c_saturated) || c_halve}} & {c_macro, !c_macro};
      d_engine <= (c_update && !c_saturated) || c_halve;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      d_mask <= '0;
      d_address <= '0;
      d_data <= '0;
    end else if (clear_request || clear_running) begin
      d_mask <= 4'hf;
      d_address <= clear_request ? 9'd0 : clear_address;
      d_data <= '0;
    end else if (c_halve) begin
      d_mask <= 4'hf;
      d_address <= c_address;
      d_data <= c_halved;
    end else begin
      d_mask <= 4'b0001 << c_byte;
      d_address <= c_address;
      d_data <= {4{c_bin + 8'd1}};
    end
  end

  always_ff @(posedge gated_clk) begin
    d_site <= c_site;
  end

  // Mark list
  always_ff @(posedge gated_clk) begin
    if (mark_push)
      mark_site[mark_tail] <= c_site;
  end

  always_ff @(posedge gated_clk) begin
    if (rst || clear_request) begin
      mark_head <= '0;
      mark_tail <= '0;
      mark_count <= '0;
    end else begin
      mark_head <= mark_head + {1'b0, mark_pop};
      mark_tail <= mark_tail + {1'b0, mark_push};
      mark_count <= mark_count + {2'd0, mark_push} - {2'd0, mark_pop};
    end
  end

  mark_list_never_overflows: assert property (@(posedge gated_clk)
    (rst === 1'b0 && mark_push && !mark_pop && mark_count == 3'd4) !== 1'b1);

  // Read answers and change reports
  assign ahb_rd_ack = c_valid && c_op == OP_AHB;
  assign ahb_rd_data = c_data;
  assign vs_rd_ack = c_valid && c_op == OP_SEARCH;
  assign vs_rd_data = c_data;
  assign touch_issue_valid = a_valid && (a_op == OP_UPDATE || a_op == OP_HALVE);
  assign touch_issue_site = a_site;
  assign touch_write_valid = d_engine;
  assign touch_write_site = d_site;

  // Even site rows in u_hist0, odd rows in u_hist1
  scl_sram_512x32 u_hist0 (
    .clk      (gated_clk),
    .p0_en    (d_enable[0]),
    .p0_write (1'b1),
    .p0_mask  (d_mask),
    .p0_addr  (d_address),
    .p0_wdata (d_data),
    .p0_rdata (unused_p0_rdata[0]),
    .p1_en    (a_read[0]),
    .p1_addr  (a_address),
    .p1_ready (p1_ready[0]),
    .p1_rdata (p1_rdata[0])
  );

  scl_sram_512x32 u_hist1 (
    .clk      (gated_clk),
    .p0_en    (d_enable[1]),
    .p0_write (1'b1),
    .p0_mask  (d_mask),
    .p0_addr  (d_address),
    .p0_wdata (d_data),
    .p0_rdata (unused_p0_rdata[1]),
    .p1_en    (a_read[1]),
    .p1_addr  (a_address),
    .p1_ready (p1_ready[1]),
    .p1_rdata (p1_rdata[1])
  );

endmodule

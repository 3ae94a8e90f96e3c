// Leak correction, score(r,c) = max(0, raw(r,c) - (sum of the four neighbour terms >> 8)).
// Raw scores arrive in site order, at most one per cycle, and each arrival forms the four products
// whose later factor it is: its own north and west terms, the east term of its west neighbour and
// the south term of its north neighbour. A site's partial sum waits in a row of column entries
// until its last term is in, and in the last row two sites become final with each arrival.
module scl_correction #(
  parameter int NUM_LANES = 4
) (
  input  logic                   clk,
  input  logic                   flush,
  input  logic                   test_enable,
  input  logic                   lanes_active,
  input  logic [NUM_LANES-1:0]   score_valid,
  input  logic [NUM_LANES*21-1:0] score_raw,
  input  logic [NUM_LANES*8-1:0] score_site,
  input  logic [NUM_LANES*32-1:0] score_leak,
  input  logic                   event_valid,
  input  logic                   event_close,
  input  logic                   event_image,
  output logic                   st_read_en,
  output logic [7:0]             st_read_site,
  input  logic [31:0]            st_rdata,
  output logic [1:0]             final_valid,
  output logic [15:0]            final_site,
  output logic [41:0]            final_score,
  output logic [63:0]            final_word,
  output logic                   final_event_valid,
  output logic                   final_event_close,
  output logic                   final_event_image
);

  function automatic logic [30:0] csa_sum(input logic [30:0] a, input logic [30:0] b, input logic [30:0] c);
    csa_sum = a ^ b ^ c;
  endfunction

  function automatic logic [30:0] csa_carry(input logic [30:0] a, input logic [30:0] b, input logic [30:0] c);
    csa_carry = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  function automatic logic [28:0] csa_carry29(input logic [28:0] a, input logic [28:0] b, input logic [28:0] c);
    csa_carry29 = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // 21x8 product as a carry-save pair {carry[28:5], sum[27:0]}. No row reaches bit 28 and the
  // low columns run out of rows early, so the other bits of the last pair are always zero.
  function automatic logic [51:0] product_carry_save(input logic [20:0] raw, input logic [7:0] leak);
    logic [28:0] row [8];
    logic [28:0] s1a, c1a, s1b, c1b;
    logic [28:0] s2a, c2a, s2b;
    logic [27:0] c2b;
    logic [27:0] s3, c3;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      row[bit_index] = leak[bit_index] ? (29'(raw) << bit_index) : 29'd0;
    end
    s1a = row[0] ^ row[1] ^ row[2];
    c1a = csa_carry29(row[0], row[1], row[2]);
    s1b = row[3] ^ row[4] ^ row[5];
    c1b = csa_carry29(row[3], row[4], row[5]);
    s2a = s1a ^ c1a ^ s1b;
    c2a = csa_carry29(s1a, c1a, s1b);
    s2b = c1b ^ row[6] ^ row[7];
    c2b = 28'(csa_carry29(c1b, row[6], row[7]));
    s3 = 28'(s2a ^ c2a ^ s2b);
    c3 = 28'(csa_carry29(s2a, c2a, s2b));
    product_carry_save = {(s3[27:4] & c3[27:4]) | (s3[27:4] & c2b[27:4]) | (c3[27:4] & c2b[27:4]), s3 ^ c3 ^ c2b};
  endfunction

  function automatic logic [20:0] corrected(input logic [20:0] raw, input logic [22:0] leak);
    corrected = ({2'b00, raw} < leak) ? 21'd0 : raw - leak[20:0];
  endfunction

  logic gated_clk;
  logic gate_enable;

  // Arrival select (lanes finish in site order, so at most one is valid)
  logic        arrive;
  logic [20:0] arrive_raw;
  logic [7:0]  arrive_site;
  logic [31:0] arrive_leak;

  always_comb begin
    arrive = 1'b0;
    arrive_raw = 21'd0;
    arrive_site = 8'd0;
    arrive_leak = 32'd0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (score_valid[lane]) begin
        arrive = 1'b1;
        arrive_raw = arrive_raw | score_raw[21*lane +: 21];
        arrive_site = arrive_site | score_site[8*lane +: 8];
        arrive_leak = arrive_leak | score_leak[32*lane +: 32];
      end
    end
  end

  one_score_per_cycle: assert property (@(posedge clk) disable iff (flush) $onehot0(score_valid) && !(arrive && event_valid));

  // Row of sites waiting for their south term, one entry per column
  logic [20:0] entry_raw [16];
  logic [7:0]  entry_south [16];
  logic [30:0] entry_partial [16];
  logic [31:0] entry_word [16];

  // Stage A: arrival with its north neighbour's entry
  logic        a_valid;
  logic        a_event;
  logic        a_event_close;
  logic        a_event_image;
  logic [20:0] a_raw;
  logic [7:0]  a_site;
  logic [31:0] a_leak;
  logic [20:0] a_north_raw;
  logic [7:0]  a_north_south;
  logic [30:0] a_north_partial;

  // East coefficient of the previous arrival, the west neighbour. Its raw score is still in
  // stage B, which holds the last arrival until the next one.
  logic [7:0]  west_east;

  // Stage B: products in carry-save form
  logic        b_valid;
  logic        b_event;
  logic        b_event_close;
  logic        b_event_image;
  logic [7:0]  b_site;
  logic [20:0] b_raw;
  logic [7:0]  b_south;
  logic [20:0] b_north_raw;
  logic [30:0] b_north_partial;
  logic [27:0] b_product_sum [4];
  logic [28:5] b_product_carry [4];
  logic [30:0] product_sum [4];
  logic [30:0] product_carry [4];

  // Stage C: partial and final sums
  logic        c_valid;
  logic        c_event;
  logic        c_event_close;
  logic        c_event_image;
  logic [7:0]  c_site;
  logic        c_final_valid [2];
  logic [7:0]  c_final_site [2];
  logic [20:0] c_final_raw [2];
  logic [22:0] c_final_leak [2];
  logic        late_valid;
  logic [20:0] late_raw;
  logic [22:0] late_leak;

  // Pending west site: own terms in, east term still to come
  logic [20:0] pending_raw;
  logic [7:0]  pending_south;
  logic [30:0] pending_partial;

  logic        d_event;
  logic        d_event_close;
  logic        d_event_image;

  // Clock gate
  always_ff @(posedge clk) begin
    gate_enable <= flush | lanes_active | arrive | event_valid | a_valid | a_event | b_valid | b_event
                   | c_valid | c_event | c_final_valid[0] | c_final_valid[1] | late_valid
                   | d_event | final_valid[0] | final_valid[1] | final_event_valid;
  end

  scl_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Stage A
  always_ff @(posedge gated_clk) begin
    if (flush) begin
      a_valid <= 1'b0;
      a_event <= 1'b0;
    end else begin
      a_valid <= arrive;
      a_event <= event_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (event_valid) begin
      a_event_close <= event_close;
      a_event_image <= event_image;
    end
    if (arrive) begin
      a_raw <= arrive_raw;
      a_site <= arrive_site;
      a_leak <= arrive_leak;
      a_north_raw <= entry_raw[arrive_site[3:0]];
      a_north_south <= entry_south[arrive_site[3:0]];
      a_north_partial <= entry_partial[arrive_site[3:0]];
    end
    if (a_valid) begin
      west_east <= a_leak[15:8];
    end
  end

  assign st_read_en = a_valid;
  assign st_read_site = a_site;

  // Stage B
  logic       a_has_north;
  logic       a_has_west;
  logic [7:0] factor_north;
  logic [7:0] factor_west;
  logic [7:0] factor_east;
  logic [7:0] factor_south;

  assign a_has_north = a_site[7:4] != 4'd0;
  assign a_has_west = a_site[3:0] != 4'd0;
  assign factor_north = a_has_north ? a_leak[7:0] : 8'd0;
  assign factor_west = a_has_west ? a_leak[31:24] : 8'd0;
  assign factor_east = a_has_west ? west_east : 8'd0;
  assign factor_south = a_has_north ? a_north_south : 8'd0;

  always_ff @(posedge gated_clk) begin
    if (flush) begin
      b_valid <= 1'b0;
      b_event <= 1'b0;
    end else begin
      b_valid <= a_valid;
      b_event <= a_event;
    end
  end

  always_ff @(posedge gated_clk) begin
    b_event_close <= a_event_close;
    b_event_image <= a_event_image;
    if (a_valid) begin
      b_site <= a_site;
      b_raw <= a_raw;
      b_south <= a_leak[23:16];
      b_north_raw <= a_north_raw;
      b_north_partial <= a_north_partial;
      {b_product_carry[0], b_product_sum[0]} <= product_carry_save(a_north_raw, factor_north);
      {b_product_carry[1], b_product_sum[1]} <= product_carry_save(b_raw, factor_west);
      {b_product_carry[2], b_product_sum[2]} <= product_carry_save(a_raw, factor_east);
      {b_product_carry[3], b_product_sum[3]} <= product_carry_save(a_raw, factor_south);
    end
  end

  // Stage C
  logic [3:0]  b_row;
  logic [3:0]  b_column;
  logic [30:0] own_partial;
  logic [30:0] west_sum;
  logic [22:0] north_leak;

  always_comb begin
    for (int term = 0; term < 4; term++) begin
      product_sum[term] = 31'(b_product_sum[term]);
      product_carry[term] = 31'({b_product_carry[term], 5'd0});
    end
  end

  assign b_row = b_site[7:4];
  assign b_column = b_site[3:0];

  always_comb begin
    logic [30:0] own_s;
    logic [30:0] own_c;
    own_s = csa_sum(product_sum[0], product_carry[0], product_sum[1]);
    own_c = csa_carry(product_sum[0], product_carry[0], product_sum[1]);
    own_partial = csa_sum(own_s, own_c, product_carry[1]) + csa_carry(own_s, own_c, product_carry[1]);
    west_sum = csa_sum(pending_partial, product_sum[2], product_carry[2])
               + csa_carry(pending_partial, product_sum[2], product_carry[2]);
    north_leak = 23'((csa_sum(b_north_partial, product_sum[3], product_carry[3])
                      + csa_carry(b_north_partial, product_sum[3], product_carry[3])) >> 8);
  end

  always_ff @(posedge gated_clk) begin
    if (flush) begin
      c_valid <= 1'b0;
      c_event <= 1'b0;
      c_final_valid[0] <= 1'b0;
      c_final_valid[1] <= 1'b0;
    end else begin
      c_valid <= b_valid;
      c_event <= b_event;
      c_final_valid[0] <= b_valid && b_row != 4'd0;
      c_final_valid[1] <= b_valid && b_row == 4'd15 && b_column != 4'd0;
    end
  end

  always_ff @(posedge gated_clk) begin
    c_event_close <= b_event_close;
    c_event_image <= b_event_image;
    if (b_valid) begin
      c_site <= b_site;
      c_final_raw[0] <= b_north_raw;
      c_final_leak[0] <= north_leak;
      c_final_raw[1] <= pending_raw;
      c_final_leak[1] <= west_sum[30:8];
    end
  end

  // Pending west site, and the column entries it completes except for the south term
  always_ff @(posedge gated_clk) begin
    if (b_valid && b_column != 4'd15) begin
      pending_raw <= b_raw;
      pending_south <= b_south;
      pending_partial <= own_partial;
    end
    if (b_valid && b_column != 4'd0 && b_row != 4'd15) begin
      entry_raw[b_column - 4'd1] <= pending_raw;
      entry_south[b_column - 4'd1] <= pending_south;
      entry_partial[b_column - 4'd1] <= west_sum;
    end
    if (b_valid && b_column == 4'd15 && b_row != 4'd15) begin
      entry_raw[15] <= b_raw;
      entry_south[15] <= b_south;
      entry_partial[15] <= own_partial;
    end
  end

  // Site (15,15) has no east or south term, so it is final at once. Its final waits one
  // cycle for port 1, which carries (15,14) in the cycle that (15,15) arrives.
  always_ff @(posedge gated_clk) begin
    if (flush) begin
      late_valid <= 1'b0;
    end else if (b_valid && b_site == 8'hFF) begin
      late_valid <= 1'b1;
    end else if (!c_final_valid[1]) begin
      late_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (b_valid && b_site == 8'hFF) begin
      late_raw <= b_raw;
      late_leak <= own_partial[30:8];
    end
  end

  // Site-table words arrive three edges after the arrival, in step with stage C.
  always_ff @(posedge gated_clk) begin
    if (c_valid) begin
      entry_word[c_site[3:0]] <= st_rdata;
    end
  end

  // Stage D: subtract and clamp, with the site-table word of each final site
  logic        port1_late;
  logic [3:0]  final_column [2];

  assign c_final_site[0] = c_site - 8'd16;
  assign c_final_site[1] = c_site - 8'd1;
  assign port1_late = !c_final_valid[1] && late_valid;
  assign final_column[0] = c_final_site[0][3:0];
  assign final_column[1] = port1_late ? 4'd15 : c_final_site[1][3:0];

  always_ff @(posedge gated_clk) begin
    if (flush) begin
      final_valid <= 2'b00;
      d_event <= 1'b0;
      final_event_valid <= 1'b0;
    end else begin
      final_valid <= {c_final_valid[1] || late_valid, c_final_valid[0]};
      d_event <= c_event;
      final_event_valid <= d_event;
    end
  end

  always_ff @(posedge gated_clk) begin
    d_event_close <= c_event_close;
    d_event_image <= c_event_image;
    final_event_close <= d_event_close;
    final_event_image <= d_event_image;
    if (c_final_valid[0]) begin
      final_site[7:0] <= c_final_site[0];
      final_score[20:0] <= corrected(c_final_raw[0], c_final_leak[0]);
      final_word[31:0] <= entry_word[final_column[0]];
    end
    if (c_final_valid[1] || late_valid) begin
      final_site[15:8] <= port1_late ? 8'hFF : c_final_site[1];
      final_score[41:21] <= port1_late ? corrected(late_raw, late_leak) : corrected(c_final_raw[1], c_final_leak[1]);
      final_word[63:32] <= entry_word[final_column[1]];
    end
  end

endmodule

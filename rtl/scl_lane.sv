// One scoring lane: five pixel-weight products per cycle summed over a site's five window columns.
// Columns enter an input register, the five 8x8 products are reduced to carry-save form, and
// the carry-save accumulator adds them column by column. After the site's last column the
// accumulator is resolved into the 21-bit raw score, which leaves with the site and its leak bytes.
module scl_lane (
  input  logic        clk,
  input  logic        flush,
  input  logic        test_enable,
  input  logic        lanes_active,
  input  logic        col_valid,
  input  logic        col_first,
  input  logic        col_last,
  input  logic [39:0] col_pixels,
  input  logic [39:0] col_weights,
  input  logic [7:0]  col_site,
  input  logic [31:0] col_leak,
  output logic        score_valid,
  output logic [20:0] score_raw,
  output logic [7:0]  score_site,
  output logic [31:0] score_leak
);

  // 3:2 compressors: 21-bit vectors modulo 2^21 for the accumulator (the score never needs
  // bit 21), 16-bit vectors for the products
  function automatic logic [20:0] csa_sum(input logic [20:0] a, input logic [20:0] b, input logic [20:0] c);
    csa_sum = a ^ b ^ c;
  endfunction

  function automatic logic [20:0] csa_carry(input logic [20:0] a, input logic [20:0] b, input logic [20:0] c);
    csa_carry = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  function automatic logic [15:0] csa_carry16(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c);
    csa_carry16 = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // 8x8 product as a carry-save pair {carry[15:5], sum[14:0]}. No row reaches bit 15 and the
  // low columns run out of rows early, so the other bits of the last pair are always zero.
  function automatic logic [25:0] product_carry_save(input logic [7:0] weight, input logic [7:0] pixel);
    logic [15:0] row [8];
    logic [15:0] s1a, c1a, s1b, c1b;
    logic [15:0] s2a, c2a, s2b;
    logic [14:0] c2b;
    logic [14:0] s3, c3;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      row[bit_index] = pixel[bit_index] ? (16'(weight) << bit_index) : 16'd0;
    end
    s1a = row[0] ^ row[1] ^ row[2];
    c1a = csa_carry16(row[0], row[1], row[2]);
    s1b = row[3] ^ row[4] ^ row[5];
    c1b = csa_carry16(row[3], row[4], row[5]);
    s2a = s1a ^ c1a ^ s1b;
    c2a = csa_carry16(s1a, c1a, s1b);
    s2b = c1b ^ row[6] ^ row[7];
    c2b = 15'(csa_carry16(c1b, row[6], row[7]));
    s3 = 15'(s2a ^ c2a ^ s2b);
    c3 = 15'(csa_carry16(s2a, c2a, s2b));
    product_carry_save = {(s3[14:4] & c3[14:4]) | (s3[14:4] & c2b[14:4]) | (c3[14:4] & c2b[14:4]), s3 ^ c3 ^ c2b};
  endfunction

  logic gated_clk;
  logic gate_enable;

  logic        in_valid;
  logic        in_first;
  logic        in_last;
  logic [39:0] in_pixels;
  logic [39:0] in_weights;

  logic        product_valid;
  logic        product_first;
  logic        product_last;
  logic [14:0] product_sum [5];
  logic [15:5] product_carry [5];

  logic        accumulator_done;
  logic [20:0] accumulator_sum;
  logic [20:2] accumulator_carry;

  logic [20:0] tree_sum;
  logic [20:2] tree_carry;

  // Clock gate
  // The enable runs one cycle ahead of the input register, so the line buffer raises
  // lanes_active before the first column of a row and holds it while scores drain.
  always_ff @(posedge clk) begin
    gate_enable <= flush | lanes_active | col_valid | in_valid | product_valid | accumulator_done | score_valid;
  end

  scl_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Input register
  always_ff @(posedge gated_clk) begin
    if (flush) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= col_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (col_valid) begin
      in_first <= col_first;
      in_last <= col_last;
      in_pixels <= col_pixels;
      in_weights <= col_weights;
    end
  end

  // Site and leak bytes stay put until the next site's last column, which is at least
  // five cycles later, so they need no copy alongside the score register.
  always_ff @(posedge gated_clk) begin
    if (col_valid && col_last) begin
      score_site <= col_site;
      score_leak <= col_leak;
    end
  end

  // Products in carry-save form
  always_ff @(posedge gated_clk) begin
    if (flush) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= in_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (in_valid) begin
      product_first <= in_first;
      product_last <= in_last;
      for (int row = 0; row < 5; row++) begin
        {product_carry[row], product_sum[row]} <= product_carry_save(in_weights[8*row +: 8], in_pixels[8*row +: 8]);
      end
    end
  end

  // Adder tree and accumulator, twelve vectors down to two
  always_comb begin
    logic [20:0] vector [12];
    logic [20:0] level1 [8];
    logic [20:0] level2 [6];
    logic [20:0] level3 [4];
    logic [20:0] level4 [3];
    for (int row = 0; row < 5; row++) begin
      vector[2*row] = 21'(product_sum[row]);
      vector[2*row+1] = 21'({product_carry[row], 5'd0});
    end
    vector[10] = product_first ? 21'd0 : accumulator_sum;
    vector[11] = product_first ? 21'd0 : {accumulator_carry, 2'd0};
    for (int group = 0; group < 4; group++) begin
      level1[2*group] = csa_sum(vector[3*group], vector[3*group+1], vector[3*group+2]);
      level1[2*group+1] = csa_carry(vector[3*group], vector[3*group+1], vector[3*group+2]);
    end
    for (int group = 0; group < 2; group++) begin
      level2[2*group] = csa_sum(level1[3*group], level1[3*group+1], level1[3*group+2]);
      level2[2*group+1] = csa_carry(level1[3*group], level1[3*group+1], level1[3*group+2]);
    end
    level2[4] = level1[6];
    level2[5] = level1[7];
    for (int group = 0; group < 2; group++) begin
      level3[2*group] = csa_sum(level2[3*group], level2[3*group+1], level2[3*group+2]);
      level3[2*group+1] = csa_carry(level2[3*group], level2[3*group+1], level2[3*group+2]);
    end
    level4[0] = csa_sum(level3[0], level3[1], level3[2]);
    level4[1] = csa_carry(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    tree_sum = csa_sum(level4[0], level4[1], level4[2]);
    tree_carry = (level4[0][19:1] & level4[1][19:1]) | (level4[0][19:1] & level4[2][19:1]) | (level4[1][19:1] & level4[2][19:1]);
  end

  always_ff @(posedge gated_clk) begin
    if (flush) begin
      accumulator_done <= 1'b0;
    end else begin
      accumulator_done <= product_valid && product_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (product_valid) begin
      accumulator_sum <= tree_sum;
      accumulator_carry <= tree_carry;
    end
  end

  // Score register
  always_ff @(posedge gated_clk) begin
    if (flush) begin
      score_valid <= 1'b0;
    end else begin
      score_valid <= accumulator_done;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (accumulator_done) begin
      score_raw <= accumulator_sum + {accumulator_carry, 2'd0};
    end
  end

endmodule

// Weight banks and the per-lane weight fetch.
// Site (r,c) keeps its eight words in bank c mod 4 at (4r + c div 4)*8 + k. Each lane holds one
// eight-word buffer, and a word is fetched for the lane's next site as soon as the current site
// has issued the last column that reads it. With four lanes lane k reads only bank k, other lane
// counts share the banks by fixed priority, and AHB takes port 0 of a bank when no lane needs it.
module scl_weight_store #(
  parameter int NUM_LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    flush,
  input  logic                    event_valid,
  input  logic                    event_close,
  input  logic [NUM_LANES-1:0]    col_valid,
  input  logic [NUM_LANES-1:0]    col_last,
  output logic [NUM_LANES-1:0]    lane_ready,
  output logic [NUM_LANES*8-1:0]  lane_site,
  output logic [NUM_LANES*40-1:0] col_weights,
  output logic [NUM_LANES*32-1:0] col_leak,
  input  logic                    wt_req,
  input  logic                    wt_write,
  input  logic [7:0]              wt_site,
  input  logic [2:0]              wt_word,
  input  logic [31:0]             wt_wdata,
  output logic                    wt_ack,
  output logic [31:0]             wt_rdata
);

  localparam bit DIRECT = NUM_LANES == 4;
  localparam int LANE_BITS = $clog2(NUM_LANES);
  localparam int STEP_BITS = $clog2((16 + NUM_LANES - 1) / NUM_LANES);

  typedef logic [LANE_BITS-1:0] lane_t;
  typedef logic [STEP_BITS-1:0] step_t;

  // Words that column j reads
  function automatic logic [7:0] column_words(input logic [2:0] column);
    case (column)
      3'd0: column_words = 8'b0000_0011;
      3'd1: column_words = 8'b0000_0110;
      3'd2: column_words = 8'b0000_1100;
      3'd3: column_words = 8'b0001_1000;
      default: column_words = 8'b1110_0000;
    endcase
  endfunction

  // Words 0 to n-1 are no longer read once column j has issued
  function automatic logic [3:0] released_words(input logic [2:0] column);
    case (column)
      3'd0: released_words = 4'd0;
      3'd1: released_words = 4'd1;
      3'd2: released_words = 4'd2;
      3'd3: released_words = 4'd3;
      default: released_words = 4'd5;
    endcase
  endfunction

  // Lane k takes sites k, k + NUM_LANES, ... of each row, so its column is kept as a step count.
  function automatic logic [3:0] column_of(input logic [3:0] lane, input step_t step);
    column_of = lane + 4'(NUM_LANES) * 4'(step);
  endfunction

  logic image_start;

  assign image_start = event_valid && !event_close;

  // Lane state. The fetch site is the current site or, when ahead, the one after it.
  logic        lane_active [NUM_LANES];
  logic [3:0]  current_row [NUM_LANES];
  step_t       current_step [NUM_LANES];
  logic [2:0]  current_column [NUM_LANES];
  logic        current_parity [NUM_LANES];
  logic [7:0]  present_current [NUM_LANES];
  logic [7:0]  present_next [NUM_LANES];
  logic [4:0]  fetch_row [NUM_LANES];
  step_t       fetch_step [NUM_LANES];
  logic [3:0]  fetch_column [NUM_LANES];
  logic        fetch_row_end [NUM_LANES];
  logic [3:0]  fetch_asked [NUM_LANES];
  logic        fetch_ahead [NUM_LANES];
  logic        fetch_done [NUM_LANES];
  logic [3:0]  fetch_limit [NUM_LANES];
  logic [1:0]  fetch_bank [NUM_LANES];
  logic [31:0] weight_word [NUM_LANES][7];
  logic [7:0]  weight_west [NUM_LANES];
  logic [231:0] weight_bytes [NUM_LANES];
  logic [319:0] column_bytes [NUM_LANES];
  logic [7:0]  needed [NUM_LANES];
  logic        advance [NUM_LANES];
  logic [7:0]  returned [NUM_LANES][2];

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      fetch_column[lane] = column_of(4'(lane), fetch_step[lane]);
      fetch_row_end[lane] = 5'(fetch_column[lane]) + 5'(NUM_LANES) > 5'd15;
      fetch_bank[lane] = fetch_column[lane][1:0];
      fetch_limit[lane] = fetch_ahead[lane] ? released_words(current_column[lane]) : 4'd8;
      needed[lane] = column_words(current_column[lane]);
      advance[lane] = col_valid[lane] && col_last[lane];
      weight_bytes[lane] = {weight_west[lane], weight_word[lane][6], weight_word[lane][5], weight_word[lane][4],
                            weight_word[lane][3], weight_word[lane][2], weight_word[lane][1], weight_word[lane][0]};
      lane_ready[lane] = lane_active[lane] && (present_current[lane] & needed[lane]) == needed[lane];
      lane_site[8*lane +: 8] = {current_row[lane], column_of(4'(lane), current_step[lane])};
      // Padded to eight columns so that every column index selects defined bits.
      column_bytes[lane] = {88'd0, weight_bytes[lane]};
      col_weights[40*lane +: 40] = column_bytes[lane][40*current_column[lane] +: 40];
      col_leak[32*lane +: 32] = weight_bytes[lane][200 +: 32];
    end
  end

  // Bank arbitration. Even words use port 1 and odd words port 0, so every buffer word has one
  // source. Lanes go in index order and take one or two words in sequence, and AHB takes a free
  // port 0.
  logic        grant [NUM_LANES][2];
  logic        port_taken [4][2];
  logic [8:0]  port_addr [4][2];
  lane_t       port_lane [4][2];
  logic [2:1]  port_word [4][2];
  logic        port_parity [4][2];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int port = 0; port < 2; port++) begin
        port_taken[bank][port] = 1'b0;
        port_addr[bank][port] = 9'd0;
        port_lane[bank][port] = lane_t'(0);
        port_word[bank][port] = 2'd0;
        port_parity[bank][port] = 1'b0;
      end
    end
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      logic [2:0] word;
      logic       port;
      grant[lane][0] = 1'b0;
      grant[lane][1] = 1'b0;
      for (int step = 0; step < 2; step++) begin
        word = fetch_asked[lane][2:0] + 3'(step);
        port = !word[0];
        if (lane_active[lane] && !fetch_done[lane] && fetch_asked[lane] + 4'(step) < fetch_limit[lane]
            && (step == 0 || grant[lane][0]) && !port_taken[fetch_bank[lane]][port]) begin
          grant[lane][step] = 1'b1;
          port_taken[fetch_bank[lane]][port] = 1'b1;
          port_lane[fetch_bank[lane]][port] = lane_t'(lane);
          port_word[fetch_bank[lane]][port] = word[2:1];
          port_parity[fetch_bank[lane]][port] = current_parity[lane] ^ fetch_ahead[lane];
          port_addr[fetch_bank[lane]][port] = {fetch_row[lane][3:0], fetch_column[lane][3:2], word};
        end
      end
    end
  end

  // AHB access
  logic [1:0] ahb_bank;
  logic [8:0] ahb_addr;
  logic       ahb_busy;
  logic       ahb_grant;

  assign ahb_bank = wt_site[1:0];
  assign ahb_addr = {wt_site[7:4], wt_site[3:2], wt_word};

  // A write is held back while port 1 of its bank reads the same word, because the macro
  // would return undefined data on that read.
  assign ahb_grant = wt_req && !ahb_busy && !wt_ack && !port_taken[ahb_bank][0]
                     && !(wt_write && port_taken[ahb_bank][1] && port_addr[ahb_bank][1] == ahb_addr);

  // Bank ports and read tags
  logic        bank_p0_en [4];
  logic        bank_p0_write [4];
  logic [8:0]  bank_p0_addr [4];
  logic [31:0] bank_p0_wdata [4];
  logic [31:0] bank_p0_rdata [4];
  logic        bank_p1_en [4];
  logic [8:1]  bank_p1_addr [4];
  logic        bank_p1_ready [4];
  logic [31:0] bank_p1_rdata [4];

  logic        tag_valid [4][2];
  logic [2:1]  tag_word [4][2];
  logic        tag_parity [4][2];
  logic        return_valid [4][2];
  logic [2:1]  return_word [4][2];
  logic        return_here [NUM_LANES][4][2];
  logic        return_parity [4][2];
  logic        ahb_read_tag;
  logic        ahb_read_return;
  logic [1:0]  ahb_tag_bank;
  logic [1:0]  ahb_return_bank;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (rst) begin
        bank_p0_en[bank] <= 1'b0;
        bank_p0_write[bank] <= 1'b0;
        bank_p0_addr[bank] <= 9'd0;
        bank_p0_wdata[bank] <= 32'd0;
        bank_p1_en[bank] <= 1'b0;
        bank_p1_addr[bank] <= 8'd0;
      end else begin
        bank_p0_en[bank] <= port_taken[bank][0] || (ahb_grant && ahb_bank == 2'(bank));
        bank_p0_write[bank] <= !port_taken[bank][0] && ahb_grant && ahb_bank == 2'(bank) && wt_write;
        if (port_taken[bank][0]) begin
          bank_p0_addr[bank] <= port_addr[bank][0];
        end else if (ahb_grant && ahb_bank == 2'(bank)) begin
          bank_p0_addr[bank] <= ahb_addr;
          bank_p0_wdata[bank] <= wt_wdata;
        end
        bank_p1_en[bank] <= port_taken[bank][1];
        if (port_taken[bank][1]) begin
          bank_p1_addr[bank] <= port_addr[bank][1][8:1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (flush || image_start) begin
        tag_valid[bank][0] <= 1'b0;
        tag_valid[bank][1] <= 1'b0;
        return_valid[bank][0] <= 1'b0;
        return_valid[bank][1] <= 1'b0;
      end else begin
        tag_valid[bank][0] <= port_taken[bank][0];
        tag_valid[bank][1] <= port_taken[bank][1];
        return_valid[bank][0] <= tag_valid[bank][0];
        return_valid[bank][1] <= tag_valid[bank][1];
      end
      for (int port = 0; port < 2; port++) begin
        tag_word[bank][port] <= port_word[bank][port];
        tag_parity[bank][port] <= port_parity[bank][port];
      end
      for (int port = 0; port < 2; port++) begin
        return_word[bank][port] <= tag_word[bank][port];
        return_parity[bank][port] <= tag_parity[bank][port];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ahb_busy <= 1'b0;
      ahb_read_tag <= 1'b0;
      ahb_read_return <= 1'b0;
      wt_ack <= 1'b0;
    end else begin
      ahb_busy <= (ahb_grant && !wt_write) || (ahb_busy && !ahb_read_return);
      ahb_read_tag <= ahb_grant && !wt_write;
      ahb_read_return <= ahb_read_tag;
      wt_ack <= (ahb_grant && wt_write) || ahb_read_return;
    end
  end

  always_ff @(posedge clk) begin
    ahb_tag_bank <= ahb_bank;
    ahb_return_bank <= ahb_tag_bank;
    if (ahb_read_return) begin
      wt_rdata <= bank_p0_rdata[ahb_return_bank];
    end
  end

  scl_sram_512x32 u_bank0 (
    .clk      (clk),
    .p0_en    (bank_p0_en[0]),
    .p0_write (bank_p0_write[0]),
    .p0_mask  (4'hF),
    .p0_addr  (bank_p0_addr[0]),
    .p0_wdata (bank_p0_wdata[0]),
    .p0_rdata (bank_p0_rdata[0]),
    .p1_en    (bank_p1_en[0]),
    .p1_addr  ({bank_p1_addr[0], 1'b0}),
    .p1_ready (bank_p1_ready[0]),
    .p1_rdata (bank_p1_rdata[0])
  );

  scl_sram_512x32 u_bank1 (
    .clk      (clk),
    .p0_en    (bank_p0_en[1]),
    .p0_write (bank_p0_write[1]),
    .p0_mask  (4'hF),
    .p0_addr  (bank_p0_addr[1]),
    .p0_wdata (bank_p0_wdata[1]),
    .p0_rdata (bank_p0_rdata[1]),
    .p1_en    (bank_p1_en[1]),
    .p1_addr  ({bank_p1_addr[1], 1'b0}),
    .p1_ready (bank_p1_ready[1]),
    .p1_rdata (bank_p1_rdata[1])
  );

  scl_sram_512x32 u_bank2 (
    .clk      (clk),
    .p0_en    (bank_p0_en[2]),
    .p0_write (bank_p0_write[2]),
    .p0_mask  (4'hF),
    .p0_addr  (bank_p0_addr[2]),
    .p0_wdata (bank_p0_wdata[2]),
    .p0_rdata (bank_p0_rdata[2]),
    .p1_en    (bank_p1_en[2]),
    .p1_addr  ({bank_p1_addr[2], 1'b0}),
    .p1_ready (bank_p1_ready[2]),
    .p1_rdata (bank_p1_rdata[2])
  );

  scl_sram_512x32 u_bank3 (
    .clk      (clk),
    .p0_en    (bank_p0_en[3]),
    .p0_write (bank_p0_write[3]),
    .p0_mask  (4'hF),
    .p0_addr  (bank_p0_addr[3]),
    .p0_wdata (bank_p0_wdata[3]),
    .p0_rdata (bank_p0_rdata[3]),
    .p1_en    (bank_p1_en[3]),
    .p1_addr  ({bank_p1_addr[3], 1'b0}),
    .p1_ready (bank_p1_ready[3]),
    .p1_rdata (bank_p1_rdata[3])
  );

  // AHB writes avoid the lane's port-1 word, so the hold never triggers.
  port1_never_held: assert property (@(posedge clk) disable iff (rst)
    (bank_p1_en[0] -> bank_p1_ready[0]) && (bank_p1_en[1] -> bank_p1_ready[1])
    && (bank_p1_en[2] -> bank_p1_ready[2]) && (bank_p1_en[3] -> bank_p1_ready[3]));

  // Owner of each returned word. With four lanes a bank only ever serves its own lane, so no
  // lane tag is kept; otherwise the lane travels with the read.
  if (DIRECT) begin : gen_own_bank
    always_comb begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        for (int bank = 0; bank < 4; bank++) begin
          for (int port = 0; port < 2; port++) begin
            return_here[lane][bank][port] = return_valid[bank][port] && bank == lane;
          end
        end
      end
    end

    own_bank_only: assert property (@(posedge clk) disable iff (rst)
      (port_taken[0][0] -> port_lane[0][0] == lane_t'(0)) && (port_taken[0][1] -> port_lane[0][1] == lane_t'(0))
      && (port_taken[1][0] -> port_lane[1][0] == lane_t'(1)) && (port_taken[1][1] -> port_lane[1][1] == lane_t'(1))
      && (port_taken[2][0] -> port_lane[2][0] == lane_t'(2)) && (port_taken[2][1] -> port_lane[2][1] == lane_t'(2))
      && (port_taken[3][0] -> port_lane[3][0] == lane_t'(3)) && (port_taken[3][1] -> port_lane[3][1] == lane_t'(3)));
  end else begin : gen_shared_banks
    lane_t tag_lane [4][2];
    lane_t return_lane [4][2];

    always_ff @(posedge clk) begin
      tag_lane <= port_lane;
      return_lane <= tag_lane;
    end

    always_comb begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        for (int bank = 0; bank < 4; bank++) begin
          for (int port = 0; port < 2; port++) begin
            return_here[lane][bank][port] = return_valid[bank][port] && return_lane[bank][port] == lane_t'(lane);
          end
        end
      end
    end
  end

  // Returned words, split by the site they belong to
  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      returned[lane][0] = 8'd0;
      returned[lane][1] = 8'd0;
      for (int bank = 0; bank < 4; bank++) begin
        for (int port = 0; port < 2; port++) begin
          if (return_here[lane][bank][port]) begin
            returned[lane][return_parity[bank][port]][{return_word[bank][port], port == 0}] = 1'b1;
          end
        end
      end
    end
  end

  // Fetch and issue progress
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (flush) begin
        lane_active[lane] <= 1'b0;
      end else if (image_start) begin
        lane_active[lane] <= 1'b1;
        current_row[lane] <= 4'd0;
        current_step[lane] <= step_t'(0);
        current_column[lane] <= 3'd0;
        current_parity[lane] <= 1'b0;
        present_current[lane] <= 8'd0;
        present_next[lane] <= 8'd0;
        fetch_row[lane] <= 5'd0;
        fetch_step[lane] <= step_t'(0);
        fetch_asked[lane] <= 4'd0;
        fetch_ahead[lane] <= 1'b0;
        fetch_done[lane] <= 1'b0;
      end else begin
        if (advance[lane]) begin
          current_row[lane] <= fetch_row[lane][3:0];
          current_step[lane] <= fetch_step[lane];
          current_column[lane] <= 3'd0;
          current_parity[lane] <= !current_parity[lane];
          present_current[lane] <= present_next[lane] | returned[lane][!current_parity[lane]];
          present_next[lane] <= 8'd0;
          lane_active[lane] <= fetch_ahead[lane];
        end else begin
          if (col_valid[lane]) begin
            current_column[lane] <= current_column[lane] + 3'd1;
          end
          present_current[lane] <= present_current[lane] | returned[lane][current_parity[lane]];
          present_next[lane] <= present_next[lane] | returned[lane][!current_parity[lane]];
        end

        // The fetch moves to the next site once every word of the current one is asked for.
        if (fetch_asked[lane] + 4'(grant[lane][0]) + 4'(grant[lane][1]) == 4'd8 && !fetch_ahead[lane]) begin
          fetch_asked[lane] <= 4'd0;
          fetch_ahead[lane] <= !(fetch_row_end[lane] && fetch_row[lane] == 5'd15);
          if (fetch_row_end[lane]) begin
            fetch_row[lane] <= fetch_row[lane] + 5'd1;
            fetch_step[lane] <= step_t'(0);
            fetch_done[lane] <= fetch_row[lane] == 5'd15;
          end else begin
            fetch_step[lane] <= fetch_step[lane] + step_t'(1);
          end
        end else begin
          fetch_asked[lane] <= fetch_asked[lane] + 4'(grant[lane][0]) + 4'(grant[lane][1]);
          if (advance[lane]) begin
            fetch_ahead[lane] <= 1'b0;
          end
        end
      end
    end
  end

  // Returned words go straight into the buffer flops, each word from its one port.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      for (int bank = 0; bank < 4; bank++) begin
        for (int word = 0; word < 7; word++) begin
          if (return_here[lane][bank][word % 2 == 0] && return_word[bank][word % 2 == 0] == 2'(word / 2)) begin
            weight_word[lane][word] <= (word % 2 == 0) ? bank_p1_rdata[bank] : bank_p0_rdata[bank];
          end
        end
        if (return_here[lane][bank][0] && return_word[bank][0] == 2'd3) begin
          weight_west[lane] <= bank_p0_rdata[bank][7:0];
        end
      end
    end
  end

endmodule

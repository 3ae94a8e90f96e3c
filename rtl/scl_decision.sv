// Site decisions, first-image memory, row words and the site table.
// Each final score is compared with its site-table word to give the site's nibble, and the
// nibbles collect in two row buffers (row parity) until a row is complete and leaves as one word.
// A close fills every undecided site of the remaining rows with the erasure nibble. Port 1 of the
// site table serves the correction's reads, port 0 serves AHB first and the valley search second.
module scl_decision (
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,
  input  logic        st_read_en,
  input  logic [7:0]  st_read_site,
  output logic [31:0] st_rdata,
  input  logic [1:0]  final_valid,
  input  logic [15:0] final_site,
  input  logic [41:0] final_score,
  input  logic [63:0] final_word,
  input  logic        final_event_valid,
  input  logic        final_event_close,
  input  logic        final_event_image,
  input  logic        st_ahb_req,
  input  logic        st_ahb_write,
  input  logic [7:0]  st_ahb_site,
  input  logic [31:0] st_ahb_wdata,
  output logic        st_ahb_ack,
  output logic [31:0] st_ahb_rdata,
  input  logic        st_vs_req,
  input  logic        st_vs_write,
  input  logic [7:0]  st_vs_site,
  input  logic [31:0] st_vs_wdata,
  input  logic [3:0]  st_vs_mask,
  output logic        st_vs_ack,
  output logic [31:0] st_vs_rdata,
  output logic [1:0]  hist_valid,
  output logic [7:0]  hist_site0,
  output logic [20:0] hist_score0,
  output logic [7:0]  hist_site1,
  output logic [20:0] hist_score1,
  output logic        stat_image_done,
  output logic        stat_closed,
  output logic        stat_nofirst,
  output logic        stat_first_valid,
  output logic        row_valid,
  output logic [63:0] row_data,
  output logic [3:0]  row_index,
  output logic        row_image
);

  localparam logic [3:0] ERASURE = 4'b0010;

  // Site table
  logic        table_p0_en;
  logic        table_p0_write;
  logic [3:0]  table_p0_mask;
  logic [7:0]  table_p0_addr;
  logic [31:0] table_p0_wdata;
  logic [31:0] table_p0_rdata;
  logic        table_p1_en;
  logic [7:0]  table_p1_addr;
  logic        table_p1_ready;

  logic        port0_busy;
  logic        ahb_grant;
  logic        vs_grant;
  logic        read_tag;
  logic        read_return;
  logic        read_for_ahb;
  logic        return_for_ahb;

  // A write is held back in the cycle when port 1 reads the same word.
  assign ahb_grant = st_ahb_req && !port0_busy && !st_ahb_ack && !st_vs_ack
                     && !(st_ahb_write && st_read_en && st_read_site == st_ahb_site);
  assign vs_grant = st_vs_req && !st_ahb_req && !port0_busy && !st_ahb_ack && !st_vs_ack
                    && !(st_vs_write && st_read_en && st_read_site == st_vs_site);

  always_ff @(posedge clk) begin
    if (rst) begin
      table_p0_en <= 1'b0;
      table_p0_write <= 1'b0;
      table_p0_mask <= 4'd0;
      table_p0_addr <= 8'd0;
      table_p0_wdata <= 32'd0;
      table_p1_en <= 1'b0;
      table_p1_addr <= 8'd0;
    end else begin
      table_p0_en <= ahb_grant || vs_grant;
      table_p0_write <= ahb_grant ? st_ahb_write : vs_grant && st_vs_write;
      if (ahb_grant) begin
        table_p0_mask <= 4'hF;
        table_p0_addr <= st_ahb_site;
        table_p0_wdata <= st_ahb_wdata;
      end else if (vs_grant) begin
        table_p0_mask <= st_vs_mask;
        table_p0_addr <= st_vs_site;
        table_p0_wdata <= st_vs_wdata;
      end
      table_p1_en <= st_read_en;
      table_p1_addr <= st_read_site;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port0_busy <= 1'b0;
      read_tag <= 1'b0;
      read_return <= 1'b0;
      st_ahb_ack <= 1'b0;
      st_vs_ack <= 1'b0;
    end else begin
      port0_busy <= (ahb_grant && !st_ahb_write) || (vs_grant && !st_vs_write) || (port0_busy && !read_return);
      read_tag <= (ahb_grant && !st_ahb_write) || (vs_grant && !st_vs_write);
      read_return <= read_tag;
      st_ahb_ack <= (ahb_grant && st_ahb_write) || (read_return && return_for_ahb);
      st_vs_ack <= (vs_grant && st_vs_write) || (read_return && !return_for_ahb);
    end
  end

  always_ff @(posedge clk) begin
    if (ahb_grant || vs_grant) begin
      read_for_ahb <= ahb_grant;
    end
    return_for_ahb <= read_for_ahb;
    if (read_return && return_for_ahb) begin
      st_ahb_rdata <= table_p0_rdata;
    end
    if (read_return && !return_for_ahb) begin
      st_vs_rdata <= table_p0_rdata;
    end
  end

  scl_sram_256x32 u_site_table (
    .clk      (clk),
    .p0_en    (table_p0_en),
    .p0_write (table_p0_write),
    .p0_mask  (table_p0_mask),
    .p0_addr  (table_p0_addr),
    .p0_wdata (table_p0_wdata),
    .p0_rdata (table_p0_rdata),
    .p1_en    (table_p1_en),
    .p1_addr  (table_p1_addr),
    .p1_ready (table_p1_ready),
    .p1_rdata (st_rdata)
  );

  // The arbiter keeps port-0 writes off the word that port 1 reads.
  port1_never_held: assert property (@(posedge clk) disable iff (rst) table_p1_en -> table_p1_ready);

  // Image state
  logic       image_second;
  logic       image_nofirst;
  logic       first_valid;
  logic [255:0] first_occupied;
  logic       closing;
  logic [4:0] next_row;

  assign stat_first_valid = first_valid;

  // Nibbles
  logic        e_valid [2];
  logic [7:0]  e_site [2];
  logic [3:0]  e_nibble [2];
  logic        e_event;
  logic        e_event_close;
  logic        e_event_image;

  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      logic [7:0]  site;
      logic [20:0] score;
      logic [30:0] word;
      logic [24:0] threshold;
      logic [24:0] guard;
      logic        occupied;
      logic        erasure;
      logic        loaded;
      site = final_site[8*port +: 8];
      score = final_score[21*port +: 21];
      word = final_word[32*port +: 31];
      threshold = {1'b0, word[23:0]};
      guard = 25'({word[30:24], 9'd0});
      occupied = 25'(score) >= threshold;
      erasure = 25'(score) + guard >= threshold && 25'(score) < threshold + guard;
      loaded = first_occupied[site];
      if (flush) begin
        e_valid[port] <= 1'b0;
      end else begin
        e_valid[port] <= final_valid[port];
      end
      e_site[port] <= site;
      if (!image_second) begin
        e_nibble[port] <= {2'b00, erasure, occupied};
      end else if (image_nofirst) begin
        e_nibble[port] <= {2'b00, 1'b1, occupied};
      end else begin
        e_nibble[port] <= {loaded, loaded && occupied, erasure, occupied};
      end
    end
  end

  // Histogram updates, enabled sites only
  always_ff @(posedge clk) begin
    if (flush) begin
      hist_valid <= 2'b00;
    end else begin
      hist_valid <= final_valid & {final_word[63], final_word[31]};
    end
    hist_score0 <= final_score[20:0];
    hist_score1 <= final_score[41:21];
  end

  assign hist_site0 = e_site[0];
  assign hist_site1 = e_site[1];

  always_ff @(posedge clk) begin
    if (flush) begin
      e_event <= 1'b0;
    end else begin
      e_event <= final_event_valid;
    end
    e_event_close <= final_event_close;
    e_event_image <= final_event_image;
  end

  // First-image occupancy
  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      if (e_valid[port] && !image_second) begin
        first_occupied[e_site[port]] <= e_nibble[port][0];
      end
    end
  end

  // Row buffers by row parity
  logic [63:0] buffer_data [2];
  logic [15:0] buffer_mask [2];
  logic [63:0] merged_data [2];
  logic [15:0] merged_mask [2];
  logic        row_parity;
  logic        emit;
  logic [63:0] emit_data;

  assign row_parity = next_row[0];

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      merged_data[parity] = buffer_data[parity];
      merged_mask[parity] = buffer_mask[parity];
      // Nibbles go in through a compare on each column, because the reference reader turns a
      // part-select written at a variable offset into a shift that the simulator gets wrong.
      for (int column = 0; column < 16; column++) begin
        for (int port = 0; port < 2; port++) begin
          if (e_valid[port] && e_site[port][4] == parity[0] && e_site[port][3:0] == 4'(column)) begin
            merged_data[parity][4*column +: 4] = e_nibble[port];
            merged_mask[parity][column] = 1'b1;
          end
        end
      end
    end
    for (int column = 0; column < 16; column++) begin
      emit_data[4*column +: 4] = merged_mask[row_parity][column] ? merged_data[row_parity][4*column +: 4] : ERASURE;
    end
    emit = next_row != 5'd16 && (closing || merged_mask[row_parity] == 16'hFFFF);
  end

  always_ff @(posedge clk) begin
    for (int parity = 0; parity < 2; parity++) begin
      if (flush || (e_event && !e_event_close)) begin
        buffer_mask[parity] <= 16'd0;
      end else if (emit && row_parity == parity[0]) begin
        buffer_mask[parity] <= 16'd0;
      end else begin
        buffer_mask[parity] <= merged_mask[parity];
      end
      buffer_data[parity] <= merged_data[parity];
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= emit;
    end
    row_data <= emit_data;
    row_index <= next_row[3:0];
    row_image <= image_second;
  end

  // Image events and counters
  always_ff @(posedge clk) begin
    if (flush) begin
      first_valid <= 1'b0;
      closing <= 1'b0;
      next_row <= 5'd16;
      stat_image_done <= 1'b0;
      stat_closed <= 1'b0;
      stat_nofirst <= 1'b0;
    end else begin
      stat_image_done <= emit && !closing && next_row == 5'd15;
      stat_closed <= e_event && e_event_close;
      stat_nofirst <= e_event && !e_event_close && e_event_image && !first_valid;
      if (e_event && !e_event_close) begin
        image_second <= e_event_image;
        image_nofirst <= e_event_image && !first_valid;
        next_row <= 5'd0;
        closing <= 1'b0;
        if (!e_event_image) begin
          first_valid <= 1'b0;
        end
      end else begin
        if (e_event && e_event_close) begin
          closing <= 1'b1;
          first_valid <= 1'b0;
        end
        if (emit) begin
          next_row <= next_row + 5'd1;
          if (!closing && next_row == 5'd15 && !image_second) begin
            first_valid <= 1'b1;
          end
        end
      end
    end
  end

endmodule

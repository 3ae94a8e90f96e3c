// Background threshold search over the site histograms.
// Sites are visited in turn: the site-table word and the four histogram
// words are read, the bin t of the current threshold is found, and the peaks
// are taken below t and from t up. If both peaks are high enough and a bin
// lies between them, the threshold moves to the lowest bin of the valley.
module scl_valley_search (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  input  logic        valley_enable,
  input  logic [7:0]  valley_min,
  input  logic [20:0] hist_base,
  input  logic [4:0]  hist_shift,
  input  logic        hist_clear,
  input  logic        hist_busy,

  output logic        st_vs_req,
  output logic        st_vs_write,
  output logic [7:0]  st_vs_site,
  output logic [31:0] st_vs_wdata,
  output logic [3:0]  st_vs_mask,
  input  logic        st_vs_ack,
  input  logic [31:0] st_vs_rdata,

  input  logic        st_ahb_claim,
  input  logic        st_ahb_req,
  input  logic        st_ahb_write,
  input  logic [7:0]  st_ahb_site,
  input  logic        st_ahb_ack,

  output logic        vs_rd_req,
  output logic [7:0]  vs_rd_site,
  output logic [1:0]  vs_rd_word,
  input  logic        vs_rd_ack,
  input  logic [31:0] vs_rd_data,

  input  logic        touch_issue_valid,
  input  logic [7:0]  touch_issue_site,
  input  logic        touch_write_valid,
  input  logic [7:0]  touch_write_site
);

  typedef enum logic [3:0] {
    IDLE,
    READ_SITE,
    READ_BINS,
    THRESHOLD_BIN,
    FIND_PEAKS,
    DECIDE,
    FIND_VALLEY,
    WRITE,
    NEXT
  } state_t;

  logic        gated_clk;
  logic        gate_enable;
  state_t      state;

  always_ff @(posedge clk) begin
    gate_enable <= rst || valley_enable || state != IDLE;
  end

  scl_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  logic [7:0]  site;
  logic [23:0] threshold;
  logic [7:0]  bin_count [16];
  logic [3:0]  scan;
  logic [7:0]  scan_count;
  logic [3:0]  threshold_bin;
  logic [3:0]  low_peak;
  logic [7:0]  low_count;
  logic [3:0]  high_peak;
  logic [7:0]  high_count;
  logic [3:0]  valley;
  logic [8:0]  valley_count;
  logic        changed;
  logic        change_now;
  logic        ahb_wrote;
  logic        abandon;
  logic        worth_writing;
  logic        write_allowed;

  logic        below_base;
  logic [23:0] excess;
  logic [23:0] scaled;
  logic [23:0] new_threshold;

  assign scan_count = bin_count[scan];

  // Threshold to bin, by the histogram rule
  assign below_base = threshold < {3'd0, hist_base};
  assign excess = threshold - {3'd0, hist_base};
  assign scaled = excess >> hist_shift;

  // Both terms are below 2^21, so the sum never reaches the 24-bit limit
  assign new_threshold = {3'd0, hist_base} + ({20'd0, valley} << hist_shift);

  assign change_now = (touch_issue_valid && touch_issue_site == site) || (touch_write_valid && touch_write_site == site);

  assign worth_writing = threshold_bin != 4'd0 && low_count >= valley_min && high_count >= valley_min
                         && high_peak - low_peak >= 4'd2;

  assign write_allowed = valley_enable && !abandon && !hist_clear && !hist_busy && !ahb_wrote
                         && !(st_ahb_claim && st_ahb_site == site);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      state <= IDLE;
      site <= '0;
      st_vs_req <= 1'b0;
      vs_rd_req <= 1'b0;
      abandon <= 1'b0;
    end else begin
      if (hist_clear && state != IDLE)
        abandon <= 1'b1;

      case (state)
        IDLE: begin
          abandon <= 1'b0;
          if (valley_enable && !hist_busy) begin
            state <= READ_SITE;
            st_vs_req <= 1'b1;
          end
        end
        READ_SITE: begin
          if (st_vs_ack) begin
            st_vs_req <= 1'b0;
            if (abandon || hist_clear) begin
              state <= NEXT;
            end else begin
              state <= READ_BINS;
              vs_rd_req <= 1'b1;
            end
          end
        end
        // The bins are read again if the histogram unit touched this site
        // while any of the four reads was outstanding.
        READ_BINS: begin
          if (vs_rd_ack && vs_rd_word == 2'd3) begin
            if (abandon || hist_clear) begin
              state <= NEXT;
              vs_rd_req <= 1'b0;
            end else if (!(changed || change_now)) begin
              state <= THRESHOLD_BIN;
              vs_rd_req <= 1'b0;
            end
          end
        end
        THRESHOLD_BIN: begin
          state <= abandon ? NEXT : FIND_PEAKS;
        end
        FIND_PEAKS: begin
          if (scan == 4'd15)
            state <= DECIDE;
        end
        DECIDE: begin
          state <= abandon || !worth_writing ? NEXT : FIND_VALLEY;
        end
        FIND_VALLEY: begin
          if (scan == 4'd15) begin
            if (write_allowed) begin
              state <= WRITE;
              st_vs_req <= 1'b1;
            end else begin
              state <= NEXT;
            end
          end
        end
        WRITE: begin
          if (st_vs_ack) begin
            state <= NEXT;
            st_vs_req <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
          site <= site + 1'b1;
        end
      endcase
    end
  end

  // Site-table requests
  logic [23:0] write_threshold;

  always_ff @(posedge gated_clk) begin
    if (state == IDLE)
      st_vs_write <= 1'b0;
    else if (state == FIND_VALLEY)
      st_vs_write <= 1'b1;
  end

  always_ff @(posedge gated_clk) begin
    if (state == FIND_VALLEY)
      write_threshold <= new_threshold;
  end

  assign st_vs_wdata = {8'd0, write_threshold};
  assign st_vs_mask = {1'b0, {3{st_vs_write}}};
  assign st_vs_site = site;
  assign vs_rd_site = site;

  always_ff @(posedge gated_clk) begin
    if (state == READ_SITE && st_vs_ack)
      threshold <= st_vs_rdata[23:0];
  end

  // An AHB write after our read of the site word wins over ours
  always_ff @(posedge gated_clk) begin
    if (state == READ_SITE)
      ahb_wrote <= 1'b0;
    else if (st_ahb_req && st_ahb_write && st_ahb_ack && st_ahb_site == site)
      ahb_wrote <= 1'b1;
  end

  // Bin reads
  always_ff @(posedge gated_clk) begin
    if (state == READ_SITE) begin
      vs_rd_word <= 2'd0;
      changed <= 1'b0;
    end else if (state == READ_BINS && vs_rd_ack) begin
      vs_rd_word <= vs_rd_word + 1'b1;
      if (vs_rd_word == 2'd3)
        changed <= 1'b0;
      else if (change_now)
        changed <= 1'b1;
    end else if (change_now) begin
      changed <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (state == READ_BINS && vs_rd_ack) begin
      for (int k = 0; k < 4; k++)
        bin_count[{vs_rd_word, 2'(k)}] <= vs_rd_data[8*k +: 8];
    end
  end

  // Peaks, then valley, one bin a cycle
  always_ff @(posedge gated_clk) begin
    if (state == THRESHOLD_BIN) begin
      if (below_base)
        threshold_bin <= 4'd0;
      else if (scaled[23:4] != 20'd0)
        threshold_bin <= 4'd15;
      else
        threshold_bin <= scaled[3:0];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (state == THRESHOLD_BIN || state == DECIDE)
      scan <= 4'd0;
    else if (state == FIND_PEAKS || state == FIND_VALLEY)
      scan <= scan + 1'b1;
  end

  always_ff @(posedge gated_clk) begin
    if (state == THRESHOLD_BIN) begin
      low_peak <= 4'd0;
      low_count <= 8'd0;
      high_count <= 8'd0;
    end else if (state == FIND_PEAKS) begin
      if (scan < threshold_bin) begin
        if (scan_count > low_count) begin
          low_peak <= scan;
          low_count <= scan_count;
        end
      end else if (scan == threshold_bin || scan_count > high_count) begin
        high_peak <= scan;
        high_count <= scan_count;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (state == DECIDE) begin
      valley <= 4'd0;
      valley_count <= 9'h100;
    end else if (state == FIND_VALLEY && scan > low_peak && scan < high_peak && {1'b0, scan_count} < valley_count) begin
      valley <= scan;
      valley_count <= {1'b0, scan_count};
    end
  end

endmodule

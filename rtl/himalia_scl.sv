// Himalia-SCL fluorescence site classifier, top level.
// The camera path runs in clk_cam up to the crossing FIFO, the AHB slave in
// hclk, and everything else in clk_core. Each reset pin has its own
// synchronizer, and each domain sees the other domains' resets through two
// synchronizers of its own, one for the pin and one for the internal reset.
module himalia_scl #(
  parameter int NUM_LANES = 4
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_cam,
  input  logic        rst_cam_n,
  input  logic        cam_valid,
  output logic        cam_ready,
  input  logic [63:0] cam_data,
  input  logic        cam_sof,
  input  logic        cam_eol,
  input  logic        cam_image,
  output logic        flag_valid,
  input  logic        flag_ready,
  output logic [63:0] flag_data,
  output logic [3:0]  flag_row,
  output logic        flag_image,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Scan chains are stitched in the layout
  assign scan_out = 8'd0;

  logic test_enable;

  assign test_enable = scan_en || scan_mode;

  // Resets
  logic core_reset_request;
  logic core_reset;
  logic cam_reset_request;
  logic cam_reset;
  logic unused_ahb_reset_request;
  logic ahb_reset;

  scl_reset_sync #(
    .STAGES (9)
  ) u_core_reset (
    .clk           (clk_core),
    .reset_n_pin   (rst_core_n),
    .reset_request (core_reset_request),
    .reset         (core_reset)
  );

  scl_reset_sync #(
    .STAGES (5)
  ) u_cam_reset (
    .clk           (clk_cam),
    .reset_n_pin   (rst_cam_n),
    .reset_request (cam_reset_request),
    .reset         (cam_reset)
  );

  scl_reset_sync #(
    .STAGES (4)
  ) u_ahb_reset (
    .clk           (hclk),
    .reset_n_pin   (hresetn),
    .reset_request (unused_ahb_reset_request),
    .reset         (ahb_reset)
  );

  // Reset views
  logic core_sees_cam_pin;
  logic core_sees_cam_reset;
  logic core_sees_ahb_pin;
  logic core_sees_ahb_reset;
  logic cam_sees_core_pin;
  logic cam_sees_core_reset;
  logic ahb_sees_core_pin;
  logic ahb_sees_core_reset;
  logic cam_reset_view;
  logic ahb_reset_view;
  logic core_reset_view_cam;
  logic core_reset_view_ahb;

  scl_sync u_core_sees_cam_pin (
    .clk (clk_core),
    .d   (rst_cam_n),
    .q   (core_sees_cam_pin)
  );

  scl_sync u_core_sees_cam_reset (
    .clk (clk_core),
    .d   (cam_reset),
    .q   (core_sees_cam_reset)
  );

  scl_sync u_core_sees_ahb_pin (
    .clk (clk_core),
    .d   (hresetn),
    .q   (core_sees_ahb_pin)
  );

  scl_sync u_core_sees_ahb_reset (
    .clk (clk_core),
    .d   (ahb_reset),
    .q   (core_sees_ahb_reset)
  );

  scl_sync u_cam_sees_core_pin (
    .clk (clk_cam),
    .d   (rst_core_n),
    .q   (cam_sees_core_pin)
  );

  scl_sync u_cam_sees_core_reset (
    .clk (clk_cam),
    .d   (core_reset),
    .q   (cam_sees_core_reset)
  );

  scl_sync u_ahb_sees_core_pin (
    .clk (hclk),
    .d   (rst_core_n),
    .q   (ahb_sees_core_pin)
  );

  scl_sync u_ahb_sees_core_reset (
    .clk (hclk),
    .d   (core_reset),
    .q   (ahb_sees_core_reset)
  );

  assign cam_reset_view = !core_sees_cam_pin || core_sees_cam_reset;
  assign ahb_reset_view = !core_sees_ahb_pin || core_sees_ahb_reset;
  assign core_reset_view_cam = !cam_sees_core_pin || cam_sees_core_reset;
  assign core_reset_view_ahb = !ahb_sees_core_pin || ahb_sees_core_reset;

  logic rst;
  logic flush;

  assign rst = core_reset;
  assign flush = core_reset || cam_reset_view;

  // Camera input and crossing FIFO
  logic        copy_toggle;
  logic [19:0] copy_data;
  logic        copy_ack;
  logic        cam_fifo_flush;
  logic        cam_fifo_valid;
  logic [34:0] cam_fifo_data;
  logic        in_valid;
  logic [31:0] in_data;
  logic        in_sof;
  logic        in_eol;
  logic        in_image;

  scl_cam_in u_cam_in (
    .clk             (clk_cam),
    .reset_request   (cam_reset_request),
    .reset           (cam_reset),
    .core_reset_view (core_reset_view_cam),
    .cam_valid       (cam_valid),
    .cam_ready       (cam_ready),
    .cam_data        (cam_data),
    .cam_sof         (cam_sof),
    .cam_eol         (cam_eol),
    .cam_image       (cam_image),
    .copy_toggle     (copy_toggle),
    .copy_data       (copy_data),
    .copy_ack        (copy_ack),
    .fifo_flush      (cam_fifo_flush),
    .fifo_valid      (cam_fifo_valid),
    .fifo_data       (cam_fifo_data)
  );

  // The read side stops as soon as the core sees its own pin, because the
  // camera side may flush its pointer before our internal reset acts.
  scl_async_fifo u_cam_fifo (
    .wr_clk   (clk_cam),
    .wr_flush (cam_fifo_flush),
    .wr_valid (cam_fifo_valid),
    .wr_data  (cam_fifo_data),
    .rd_clk   (clk_core),
    .rd_flush (core_reset_request || core_reset || cam_reset_view),
    .rd_valid (in_valid),
    .rd_data  ({in_image, in_eol, in_sof, in_data})
  );

  // Registers and AHB
  logic        req_toggle;
  logic        req_write;
  logic [1:0]  req_target;
  logic [10:0] req_index;
  logic [31:0] req_wdata;
  logic        ack_toggle;
  logic [31:0] rsp_rdata;

  logic [4:0]  grid_x;
  logic [4:0]  grid_y;
  logic        valley_enable;
  logic [7:0]  valley_min;
  logic [20:0] hist_base;
  logic [4:0]  hist_shift;
  logic        hist_clear;
  logic        hist_busy;

  logic        wt_req;
  logic        wt_write;
  logic [7:0]  wt_site;
  logic [2:0]  wt_word;
  logic [31:0] wt_wdata;
  logic        wt_ack;
  logic [31:0] wt_rdata;

  logic        st_ahb_req;
  logic        st_ahb_write;
  logic [7:0]  st_ahb_site;
  logic [31:0] st_ahb_wdata;
  logic        st_ahb_claim;
  logic        st_ahb_ack;
  logic [31:0] st_ahb_rdata;
  logic        st_vs_req;
  logic        st_vs_write;
  logic [7:0]  st_vs_site;
  logic [31:0] st_vs_wdata;
  logic [3:0]  st_vs_mask;
  logic        st_vs_ack;
  logic [31:0] st_vs_rdata;

  logic        hist_rd_req;
  logic [7:0]  hist_rd_site;
  logic [1:0]  hist_rd_word;
  logic        hist_rd_ack;
  logic [31:0] hist_rd_data;

  logic        stat_image_done;
  logic        stat_closed;
  logic        stat_nofirst;
  logic        stat_drop;
  logic        stat_first_valid;

  scl_ahb_slave u_ahb_slave (
    .clk             (hclk),
    .reset           (ahb_reset),
    .core_reset_view (core_reset_view_ahb),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .req_toggle      (req_toggle),
    .req_write       (req_write),
    .req_target      (req_target),
    .req_index       (req_index),
    .req_wdata       (req_wdata),
    .ack_toggle      (ack_toggle),
    .rsp_rdata       (rsp_rdata)
  );

  scl_regs u_regs (
    .clk              (clk_core),
    .rst              (rst),
    .ahb_reset_view   (ahb_reset_view),
    .cam_reset_view   (cam_reset_view),
    .req_toggle       (req_toggle),
    .req_write        (req_write),
    .req_target       (req_target),
    .req_index        (req_index),
    .req_wdata        (req_wdata),
    .ack_toggle       (ack_toggle),
    .rsp_rdata        (rsp_rdata),
    .copy_toggle      (copy_toggle),
    .copy_data        (copy_data),
    .copy_ack         (copy_ack),
    .grid_x           (grid_x),
    .grid_y           (grid_y),
    .valley_enable    (valley_enable),
    .valley_min       (valley_min),
    .hist_base        (hist_base),
    .hist_shift       (hist_shift),
    .hist_clear       (hist_clear),
    .wt_req           (wt_req),
    .wt_write         (wt_write),
    .wt_site          (wt_site),
    .wt_word          (wt_word),
    .wt_wdata         (wt_wdata),
    .wt_ack           (wt_ack),
    .wt_rdata         (wt_rdata),
    .st_ahb_req       (st_ahb_req),
    .st_ahb_write     (st_ahb_write),
    .st_ahb_site      (st_ahb_site),
    .st_ahb_wdata     (st_ahb_wdata),
    .st_ahb_claim     (st_ahb_claim),
    .st_ahb_ack       (st_ahb_ack),
    .st_ahb_rdata     (st_ahb_rdata),
    .st_vs_req        (st_vs_req),
    .st_vs_write      (st_vs_write),
    .st_vs_site       (st_vs_site),
    .hist_rd_req      (hist_rd_req),
    .hist_rd_site     (hist_rd_site),
    .hist_rd_word     (hist_rd_word),
    .hist_rd_ack      (hist_rd_ack),
    .hist_rd_data     (hist_rd_data),
    .stat_image_done  (stat_image_done),
    .stat_closed      (stat_closed),
    .stat_nofirst     (stat_nofirst),
    .stat_drop        (stat_drop),
    .stat_first_valid (stat_first_valid),
    .hist_busy        (hist_busy)
  );

  // Line buffer and lanes
  logic [NUM_LANES-1:0]    lane_ready;
  logic [NUM_LANES*8-1:0]  lane_site;
  logic [NUM_LANES-1:0]    col_valid;
  logic [NUM_LANES-1:0]    col_first;
  logic [NUM_LANES-1:0]    col_last;
  logic [NUM_LANES*40-1:0] col_pixels;
  logic [NUM_LANES*40-1:0] col_weights;
  logic [NUM_LANES*32-1:0] col_leak;
  logic                    lanes_active;
  logic                    event_valid;
  logic                    event_close;
  logic                    event_image;
  logic [NUM_LANES-1:0]    score_valid;
  logic [NUM_LANES*21-1:0] score_raw;
  logic [NUM_LANES*8-1:0]  score_site;
  logic [NUM_LANES*32-1:0] score_leak;

  scl_line_buffer #(
    .NUM_LANES (NUM_LANES)
  ) u_line_buffer (
    .clk          (clk_core),
    .flush        (flush),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .in_sof       (in_sof),
    .in_eol       (in_eol),
    .in_image     (in_image),
    .grid_x       (grid_x),
    .grid_y       (grid_y),
    .lane_ready   (lane_ready),
    .lane_site    (lane_site),
    .col_valid    (col_valid),
    .col_first    (col_first),
    .col_last     (col_last),
    .col_pixels   (col_pixels),
    .lanes_active (lanes_active),
    .event_valid  (event_valid),
    .event_close  (event_close),
    .event_image  (event_image)
  );

  scl_weight_store #(
    .NUM_LANES (NUM_LANES)
  ) u_weight_store (
    .clk         (clk_core),
    .rst         (rst),
    .flush       (flush),
    .event_valid (event_valid),
    .event_close (event_close),
    .col_valid   (col_valid),
    .col_last    (col_last),
    .lane_ready  (lane_ready),
    .lane_site   (lane_site),
    .col_weights (col_weights),
    .col_leak    (col_leak),
    .wt_req      (wt_req),
    .wt_write    (wt_write),
    .wt_site     (wt_site),
    .wt_word     (wt_word),
    .wt_wdata    (wt_wdata),
    .wt_ack      (wt_ack),
    .wt_rdata    (wt_rdata)
  );

  for (genvar k = 0; k < NUM_LANES; k++) begin : gen_lane
    scl_lane u_lane (
      .clk          (clk_core),
      .flush        (flush),
      .test_enable  (test_enable),
      .lanes_active (lanes_active),
      .col_valid    (col_valid[k]),
      .col_first    (col_first[k]),
      .col_last     (col_last[k]),
      .col_pixels   (col_pixels[k*40 +: 40]),
      .col_weights  (col_weights[k*40 +: 40]),
      .col_site     (lane_site[k*8 +: 8]),
      .col_leak     (col_leak[k*32 +: 32]),
      .score_valid  (score_valid[k]),
      .score_raw    (score_raw[k*21 +: 21]),
      .score_site   (score_site[k*8 +: 8]),
      .score_leak   (score_leak[k*32 +: 32])
    );
  end

  // Correction, decision and flags
  logic        st_read_en;
  logic [7:0]  st_read_site;
  logic [31:0] st_rdata;
  logic [1:0]  final_valid;
  logic [15:0] final_site;
  logic [41:0] final_score;
  logic [63:0] final_word;
  logic        final_event_valid;
  logic        final_event_close;
  logic        final_event_image;
  logic [1:0]  hist_valid;
  logic [7:0]  hist_site0;
  logic [20:0] hist_score0;
  logic [7:0]  hist_site1;
  logic [20:0] hist_score1;
  logic        row_valid;
  logic [63:0] row_data;
  logic [3:0]  row_index;
  logic        row_image;

  scl_correction #(
    .NUM_LANES (NUM_LANES)
  ) u_correction (
    .clk               (clk_core),
    .flush             (flush),
    .test_enable       (test_enable),
    .lanes_active      (lanes_active),
    .score_valid       (score_valid),
    .score_raw         (score_raw),
    .score_site        (score_site),
    .score_leak        (score_leak),
    .event_valid       (event_valid),
    .event_close       (event_close),
    .event_image       (event_image),
    .st_read_en        (st_read_en),
    .st_read_site      (st_read_site),
    .st_rdata          (st_rdata),
    .final_valid       (final_valid),
    .final_site        (final_site),
    .final_score       (final_score),
    .final_word        (final_word),
    .final_event_valid (final_event_valid),
    .final_event_close (final_event_close),
    .final_event_image (final_event_image)
  );

  scl_decision u_decision (
    .clk               (clk_core),
    .rst               (rst),
    .flush             (flush),
    .st_read_en        (st_read_en),
    .st_read_site      (st_read_site),
    .st_rdata          (st_rdata),
    .final_valid       (final_valid),
    .final_site        (final_site),
    .final_score       (final_score),
    .final_word        (final_word),
    .final_event_valid (final_event_valid),
    .final_event_close (final_event_close),
    .final_event_image (final_event_image),
    .st_ahb_req        (st_ahb_req),
    .st_ahb_write      (st_ahb_write),
    .st_ahb_site       (st_ahb_site),
    .st_ahb_wdata      (st_ahb_wdata),
    .st_ahb_ack        (st_ahb_ack),
    .st_ahb_rdata      (st_ahb_rdata),
    .st_vs_req         (st_vs_req),
    .st_vs_write       (st_vs_write),
    .st_vs_site        (st_vs_site),
    .st_vs_wdata       (st_vs_wdata),
    .st_vs_mask        (st_vs_mask),
    .st_vs_ack         (st_vs_ack),
    .st_vs_rdata       (st_vs_rdata),
    .hist_valid        (hist_valid),
    .hist_site0        (hist_site0),
    .hist_score0       (hist_score0),
    .hist_site1        (hist_site1),
    .hist_score1       (hist_score1),
    .stat_image_done   (stat_image_done),
    .stat_closed       (stat_closed),
    .stat_nofirst      (stat_nofirst),
    .stat_first_valid  (stat_first_valid),
    .row_valid         (row_valid),
    .row_data          (row_data),
    .row_index         (row_index),
    .row_image         (row_image)
  );

  scl_flag_out u_flag_out (
    .clk        (clk_core),
    .rst        (rst),
    .row_valid  (row_valid),
    .row_data   (row_data),
    .row_index  (row_index),
    .row_image  (row_image),
    .flag_valid (flag_valid),
    .flag_data  (flag_data),
    .flag_row   (flag_row),
    .flag_image (flag_image),
    .flag_ready (flag_ready),
    .stat_drop  (stat_drop)
  );

  // Histograms and valley search
  logic        touch_issue_valid;
  logic [7:0]  touch_issue_site;
  logic        touch_write_valid;
  logic [7:0]  touch_write_site;
  logic        vs_rd_req;
  logic [7:0]  vs_rd_site;
  logic [1:0]  vs_rd_word;
  logic        vs_rd_ack;
  logic [31:0] vs_rd_data;

  scl_histogram u_histogram (
    .clk               (clk_core),
    .rst               (rst),
    .test_enable       (test_enable),
    .hist_base         (hist_base),
    .hist_shift        (hist_shift),
    .hist_clear        (hist_clear),
    .hist_busy         (hist_busy),
    .hist_valid        (hist_valid),
    .hist_site0        (hist_site0),
    .hist_score0       (hist_score0),
    .hist_site1        (hist_site1),
    .hist_score1       (hist_score1),
    .ahb_rd_req        (hist_rd_req),
    .ahb_rd_site       (hist_rd_site),
    .ahb_rd_word       (hist_rd_word),
    .ahb_rd_ack        (hist_rd_ack),
    .ahb_rd_data       (hist_rd_data),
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
    .clk               (clk_core),
    .rst               (rst),
    .test_enable       (test_enable),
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
    .touch_write_site  (touch_write_site)
  );

endmodule

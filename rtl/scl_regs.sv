// Core side of the AHB crossing, the register file and the status counters.
// A request from the AHB slave is taken when its toggle changes, its fields
// are registered, and it is carried out on a register, the weight port, the
// site-table port or the histogram read port. The read data is held and the
// acknowledge toggle flips. The PIXEL register is copied to the camera side
// over a second toggle handshake that runs whenever neither side is in reset.
module scl_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        ahb_reset_view,
  input  logic        cam_reset_view,

  input  logic        req_toggle,
  input  logic        req_write,
  input  logic [1:0]  req_target,
  input  logic [10:0] req_index,
  input  logic [31:0] req_wdata,
  output logic        ack_toggle,
  output logic [31:0] rsp_rdata,

  output logic        copy_toggle,
  output logic [19:0] copy_data,
  input  logic        copy_ack,

  output logic [4:0]  grid_x,
  output logic [4:0]  grid_y,
  output logic        valley_enable,
  output logic [7:0]  valley_min,
  output logic [20:0] hist_base,
  output logic [4:0]  hist_shift,
  output logic        hist_clear,

  output logic        wt_req,
  output logic        wt_write,
  output logic [7:0]  wt_site,
  output logic [2:0]  wt_word,
  output logic [31:0] wt_wdata,
  input  logic        wt_ack,
  input  logic [31:0] wt_rdata,

  output logic        st_ahb_req,
  output logic        st_ahb_write,
  output logic [7:0]  st_ahb_site,
  output logic [31:0] st_ahb_wdata,
  output logic        st_ahb_claim,
  input  logic        st_ahb_ack,
  input  logic [31:0] st_ahb_rdata,
  input  logic        st_vs_req,
  input  logic        st_vs_write,
  input  logic [7:0]  st_vs_site,

  output logic        hist_rd_req,
  output logic [7:0]  hist_rd_site,
  output logic [1:0]  hist_rd_word,
  input  logic        hist_rd_ack,
  input  logic [31:0] hist_rd_data,

  input  logic        stat_image_done,
  input  logic        stat_closed,
  input  logic        stat_nofirst,
  input  logic        stat_drop,
  input  logic        stat_first_valid,
  input  logic        hist_busy
);

  localparam logic [1:0] TARGET_REGISTER = 2'd0;
  localparam logic [1:0] TARGET_WEIGHT = 2'd1;
  localparam logic [1:0] TARGET_SITE = 2'd2;

  localparam logic [3:0] REG_ID = 4'h0;
  localparam logic [3:0] REG_CTRL = 4'h1;
  localparam logic [3:0] REG_GRID = 4'h2;
  localparam logic [3:0] REG_PIXEL = 4'h3;
  localparam logic [3:0] REG_HIST_BASE = 4'h4;
  localparam logic [3:0] REG_HIST_SHIFT = 4'h5;
  localparam logic [3:0] REG_HIST_CLEAR = 4'h6;
  localparam logic [3:0] REG_VALLEY_MIN = 4'h7;
  localparam logic [3:0] REG_STATUS = 4'h8;
  localparam logic [3:0] REG_IMAGE_COUNT = 4'h9;
  localparam logic [3:0] REG_CLOSED_COUNT = 4'ha;
  localparam logic [3:0] REG_NOFIRST_COUNT = 4'hb;
  localparam logic [3:0] REG_DROP_COUNT = 4'hc;

  localparam logic [31:0] BLOCK_ID = 32'h53434c01;

  typedef enum logic [2:0] {
    IDLE,
    REGISTER,
    WEIGHT,
    SITE_CLAIM,
    SITE,
    HISTOGRAM
  } state_t;

  state_t      state;
  logic        req_sync;
  logic        req_seen;
  logic        req_new;
  logic        write;
  logic [10:0] index;
  logic [31:0] wdata;
  logic [3:0]  register_index;
  logic        register_write;
  logic        finish;
  logic [31:0] finish_data;
  logic [31:0] register_value;

  logic [15:0] dark_offset;
  logic [3:0]  pixel_shift;
  logic [15:0] image_count;
  logic [15:0] closed_count;
  logic [15:0] nofirst_count;
  logic [15:0] drop_count;

  logic        copy_ack_sync;
  logic [2:0]  copy_holdoff;

  // Request from the AHB slave
  scl_sync u_req_sync (
    .clk (clk),
    .d   (req_toggle),
    .q   (req_sync)
  );

  assign req_new = req_sync != req_seen;

  // The slave's toggle is adopted while either side is in reset, so no
  // request from before the reset is carried out afterwards.
  always_ff @(posedge clk) begin
    if (rst || ahb_reset_view || (state == IDLE && req_new))
      req_seen <= req_sync;
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && req_new) begin
      write <= req_write;
      index <= req_index;
      wdata <= req_wdata;
    end
  end

  assign register_index = index[3:0];
  assign register_write = state == REGISTER && write;

  // Request sequence
  always_comb begin
    finish = 1'b0;
    finish_data = register_value;
    case (state)
      REGISTER: begin
        finish = 1'b1;
      end
      WEIGHT: begin
        finish = wt_ack;
        finish_data = wt_rdata;
      end
      SITE: begin
        finish = st_ahb_ack;
        finish_data = st_ahb_rdata;
      end
      HISTOGRAM: begin
        finish = hist_rd_ack;
        finish_data = hist_rd_data;
      end
      default: begin
        finish = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      ack_toggle <= 1'b0;
      wt_req <= 1'b0;
      st_ahb_req <= 1'b0;
      st_ahb_claim <= 1'b0;
      hist_rd_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (req_new && !ahb_reset_view) begin
            case (req_target)
              TARGET_REGISTER: begin
                state <= REGISTER;
              end
              TARGET_WEIGHT: begin
                state <= WEIGHT;
                wt_req <= 1'b1;
              end
              TARGET_SITE: begin
                state <= SITE_CLAIM;
                st_ahb_claim <= req_write;
              end
              default: begin
                state <= HISTOGRAM;
                hist_rd_req <= 1'b1;
              end
            endcase
          end
        end
        // A site-table write waits for a valley-search write of the same
        // site that is already pending, so that the AHB write lands last.
        SITE_CLAIM: begin
          if (!(write && st_vs_req && st_vs_write && st_vs_site == index[7:0])) begin
            state <= SITE;
            st_ahb_req <= 1'b1;
          end
        end
        default: begin
          if (finish) begin
            state <= IDLE;
            ack_toggle <= !ack_toggle;
            wt_req <= 1'b0;
            st_ahb_req <= 1'b0;
            st_ahb_claim <= 1'b0;
            hist_rd_req <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (finish)
      rsp_rdata <= finish_data;
  end

  assign wt_write = write;
  assign wt_site = index[10:3];
  assign wt_word = index[2:0];
  assign wt_wdata = wdata;
  assign st_ahb_write = write;
  assign st_ahb_site = index[7:0];
  assign st_ahb_wdata = wdata;
  assign hist_rd_site = index[9:2];
  assign hist_rd_word = index[1:0];

  // Register file
  always_ff @(posedge clk) begin
    if (rst) begin
      valley_enable <= 1'b0;
      grid_x <= '0;
      grid_y <= '0;
      dark_offset <= '0;
      pixel_shift <= '0;
      hist_base <= '0;
      hist_shift <= '0;
      valley_min <= '0;
    end else if (register_write) begin
      case (register_index)
        REG_CTRL: begin
          valley_enable <= wdata[0];
        end
        REG_GRID: begin
          grid_x <= wdata[4:0];
          grid_y <= wdata[12:8];
        end
        REG_PIXEL: begin
          dark_offset <= wdata[15:0];
          pixel_shift <= wdata[19:16];
        end
        REG_HIST_BASE: begin
          hist_base <= wdata[20:0];
        end
        REG_HIST_SHIFT: begin
          hist_shift <= wdata[4:0];
        end
        REG_VALLEY_MIN: begin
          valley_min <= wdata[7:0];
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      hist_clear <= 1'b0;
    else
      hist_clear <= register_write && (register_index == REG_HIST_BASE || register_index == REG_HIST_SHIFT || register_index == REG_HIST_CLEAR);
  end

  // Status counters
  always_ff @(posedge clk) begin
    if (rst) begin
      image_count <= '0;
      closed_count <= '0;
      nofirst_count <= '0;
      drop_count <= '0;
    end else begin
      if (register_write && register_index == REG_IMAGE_COUNT)
        image_count <= '0;
      else if (stat_image_done && image_count != 16'hffff)
        image_count <= image_count + 1'b1;
      if (register_write && register_index == REG_CLOSED_COUNT)
        closed_count <= '0;
      else if (stat_closed && closed_count != 16'hffff)
        closed_count <= closed_count + 1'b1;
      if (register_write && register_index == REG_NOFIRST_COUNT)
        nofirst_count <= '0;
      else if (stat_nofirst && nofirst_count != 16'hffff)
        nofirst_count <= nofirst_count + 1'b1;
      if (register_write && register_index == REG_DROP_COUNT)
        drop_count <= '0;
      else if (stat_drop && drop_count != 16'hffff)
        drop_count <= drop_count + 1'b1;
    end
  end

  always_comb begin
    case (register_index)
      REG_ID: register_value = BLOCK_ID;
      REG_CTRL: register_value = {31'd0, valley_enable};
      REG_GRID: register_value = {19'd0, grid_y, 3'd0, grid_x};
      REG_PIXEL: register_value = {12'd0, pixel_shift, dark_offset};
      REG_HIST_BASE: register_value = {11'd0, hist_base};
      REG_HIST_SHIFT: register_value = {27'd0, hist_shift};
      REG_VALLEY_MIN: register_value = {24'd0, valley_min};
      REG_STATUS: register_value = {30'd0, stat_first_valid, hist_busy};
      REG_IMAGE_COUNT: register_value = {16'd0, image_count};
      REG_CLOSED_COUNT: register_value = {16'd0, closed_count};
      REG_NOFIRST_COUNT: register_value = {16'd0, nofirst_count};
      REG_DROP_COUNT: register_value = {16'd0, drop_count};
      default: register_value = 32'd0;
    endcase
  end

  // Shadow copy of PIXEL to the camera side
  scl_sync u_copy_ack_sync (
    .clk (clk),
    .d   (copy_ack),
    .q   (copy_ack_sync)
  );

  // After a reset the first copy waits seven cycles. The camera side adopts
  // our toggle until it sees us out of reset, which takes up to three of its
  // cycles, and a copy sent before then would only be adopted, not taken.
  // Our own reset sets the toggle, and only a camera reset makes us adopt
  // theirs, so the two sides never just copy each other.
  always_ff @(posedge clk) begin
    if (rst) begin
      copy_toggle <= 1'b0;
      copy_holdoff <= 3'd7;
    end else if (cam_reset_view) begin
      copy_toggle <= copy_ack_sync;
      copy_holdoff <= 3'd7;
    end else if (copy_holdoff != 3'd0) begin
      copy_holdoff <= copy_holdoff - 1'b1;
    end else if (copy_ack_sync == copy_toggle) begin
      copy_toggle <= !copy_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && !cam_reset_view && copy_holdoff == 3'd0 && copy_ack_sync == copy_toggle)
      copy_data <= {pixel_shift, dark_offset};
  end

endmodule

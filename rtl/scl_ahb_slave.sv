// AHB-Lite slave in hclk.
// Each transfer is checked here against size, alignment, the address map,
// the access rights and the write ranges, and against the core's reset as
// seen in hclk. A transfer that passes is handed to the core as held fields
// and a request toggle, and the slave inserts wait states until the
// acknowledge toggle returns with the read data. Failures end with the
// two-cycle ERROR response.
module scl_ahb_slave (
  input  logic        clk,
  input  logic        reset,
  input  logic        core_reset_view,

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

  output logic        req_toggle,
  output logic        req_write,
  output logic [1:0]  req_target,
  output logic [10:0] req_index,
  output logic [31:0] req_wdata,
  input  logic        ack_toggle,
  input  logic [31:0] rsp_rdata
);

  localparam logic [1:0] TARGET_REGISTER = 2'd0;
  localparam logic [1:0] TARGET_WEIGHT = 2'd1;
  localparam logic [1:0] TARGET_SITE = 2'd2;
  localparam logic [1:0] TARGET_HISTOGRAM = 2'd3;

  localparam logic [3:0] REG_ID = 4'h0;
  localparam logic [3:0] REG_GRID = 4'h2;
  localparam logic [3:0] REG_PIXEL = 4'h3;
  localparam logic [3:0] REG_HIST_SHIFT = 4'h5;
  localparam logic [3:0] REG_HIST_CLEAR = 4'h6;
  localparam logic [3:0] REG_STATUS = 4'h8;
  localparam logic [3:0] REG_LAST = 4'hc;

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    WAIT,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t      state;
  logic        start;
  logic        ack_sync;
  logic        ack_seen;
  logic        ack_new;

  logic [15:0] address;
  logic        write;
  logic [2:0]  size;

  logic        mapped;
  logic        allowed;
  logic        in_range;
  logic [1:0]  target;
  logic [3:0]  register_index;
  logic        refused;

  assign start = ahb_hsel && ahb_hready && (ahb_htrans == 2'b10 || ahb_htrans == 2'b11);

  scl_sync u_ack_sync (
    .clk (clk),
    .d   (ack_toggle),
    .q   (ack_sync)
  );

  assign ack_new = ack_sync != ack_seen;

  // Address phase
  always_ff @(posedge clk) begin
    if (start && (state == IDLE || state == ERROR_SECOND)) begin
      address <= ahb_haddr;
      write <= ahb_hwrite;
      size <= ahb_hsize;
    end
  end

  // Decode
  assign register_index = address[5:2];

  always_comb begin
    target = TARGET_REGISTER;
    mapped = 1'b0;
    allowed = 1'b1;
    in_range = 1'b1;
    if (address[15:6] == 10'd0 && register_index <= REG_LAST) begin
      mapped = 1'b1;
      if (write) begin
        allowed = register_index != REG_ID && register_index != REG_STATUS;
        case (register_index)
          REG_GRID:
            in_range = ahb_hwdata[4:0] <= 5'd28 && ahb_hwdata[1:0] == 2'd0;
          REG_PIXEL:
            in_range = ahb_hwdata[19:16] <= 4'd8;
          REG_HIST_SHIFT:
            in_range = ahb_hwdata[4:0] <= 5'd16;
          default:
            in_range = 1'b1;
        endcase
      end else begin
        allowed = register_index != REG_HIST_CLEAR;
      end
    end else if (address[15:13] == 3'b001) begin
      target = TARGET_WEIGHT;
      mapped = 1'b1;
    end else if (address[15:10] == 6'b010000) begin
      target = TARGET_SITE;
      mapped = 1'b1;
    end else if (address[15:12] == 4'b1000) begin
      target = TARGET_HISTOGRAM;
      mapped = 1'b1;
      allowed = !write;
    end
  end

  assign refused = size != 3'd2 || address[1:0] != 2'd0 || !mapped || !allowed || !in_range;

  // Transfer state
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      req_toggle <= 1'b0;
    end else begin
      case (state)
        IDLE, ERROR_SECOND: begin
          ahb_hresp <= 1'b0;
          if (start) begin
            state <= CHECK;
            ahb_hreadyout <= 1'b0;
          end else begin
            state <= IDLE;
          end
        end
        CHECK: begin
          if (refused) begin
            state <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else begin
            state <= WAIT;
            req_toggle <= !req_toggle;
          end
        end
        WAIT: begin
          if (core_reset_view) begin
            state <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (ack_new) begin
            state <= IDLE;
            ahb_hreadyout <= 1'b1;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_SECOND;
          ahb_hreadyout <= 1'b1;
        end
        default: begin
          state <= IDLE;
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
        end
      endcase
    end
  end

  // The core's acknowledge is adopted while either side is in reset, so a
  // transfer cut short by a reset never completes a later one.
  always_ff @(posedge clk) begin
    if (reset || core_reset_view || (state == WAIT && ack_new))
      ack_seen <= ack_sync;
  end

  // Request fields, held until the acknowledge
  always_ff @(posedge clk) begin
    if (state == CHECK) begin
      req_write <= write;
      req_target <= target;
      req_index <= address[12:2];
      req_wdata <= ahb_hwdata;
    end
  end

  always_ff @(posedge clk) begin
    if (state == WAIT && ack_new)
      ahb_hrdata <= rsp_rdata;
  end

endmodule

// Camera port and pixel conditioning in the camera clock.
// Each accepted beat is registered, and its four pixels are reduced to
// 8 bits with the dark offset and pixel shift that were active at the image's
// cam_sof, then written into the crossing FIFO. The core copies its PIXEL
// register here continuously over a toggle handshake. cam_ready is held low
// around any reset until a fresh copy has landed.
module scl_cam_in (
  input  logic        clk,
  input  logic        reset_request,
  input  logic        reset,
  input  logic        core_reset_view,

  input  logic        cam_valid,
  output logic        cam_ready,
  input  logic [63:0] cam_data,
  input  logic        cam_sof,
  input  logic        cam_eol,
  input  logic        cam_image,

  input  logic        copy_toggle,
  input  logic [19:0] copy_data,
  output logic        copy_ack,

  output logic        fifo_flush,
  output logic        fifo_valid,
  output logic [34:0] fifo_data
);

  logic        stop;
  logic        copy_toggle_sync;
  logic        copy_new;
  logic        copy_landed;
  logic        beat_taken;

  logic [15:0] received_offset;
  logic [3:0]  received_shift;
  logic [15:0] active_offset;
  logic [3:0]  active_shift;

  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_sof;
  logic        beat_eol;
  logic        beat_image;
  logic [31:0] pixels;

  assign stop = reset_request || reset || core_reset_view;

  // Shadow copy from the core
  scl_sync u_copy_sync (
    .clk (clk),
    .d   (copy_toggle),
    .q   (copy_toggle_sync)
  );

  assign copy_new = copy_toggle_sync != copy_ack;

  // While we or the core are in reset we adopt the core's toggle, so that no
  // copy taken before the reset is counted as fresh afterwards.
  always_ff @(posedge clk) begin
    if (stop) begin
      copy_ack <= copy_toggle_sync;
      copy_landed <= 1'b0;
      cam_ready <= 1'b0;
    end else begin
      if (copy_new) begin
        copy_ack <= copy_toggle_sync;
        copy_landed <= 1'b1;
      end
      cam_ready <= copy_landed || copy_new;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      received_offset <= '0;
      received_shift <= '0;
    end else if (copy_new && !stop) begin
      received_offset <= copy_data[15:0];
      received_shift <= copy_data[19:16];
    end
  end

  // Beat capture
  assign beat_taken = cam_valid && cam_ready && !stop;

  always_ff @(posedge clk) begin
    if (reset) begin
      active_offset <= '0;
      active_shift <= '0;
    end else if (beat_taken && cam_sof) begin
      active_offset <= received_offset;
      active_shift <= received_shift;
    end
  end

  always_ff @(posedge clk) begin
    if (stop)
      beat_valid <= 1'b0;
    else
      beat_valid <= beat_taken;
  end

  always_ff @(posedge clk) begin
    if (beat_taken) begin
      beat_data <= cam_data;
      beat_sof <= cam_sof;
      beat_eol <= cam_eol;
      beat_image <= cam_image;
    end
  end

  // Pixel conditioning
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [15:0] pixel;
      logic [15:0] above_dark;
      logic [15:0] scaled;
      pixel = beat_data[16*k +: 16];
      above_dark = pixel > active_offset ? pixel - active_offset : 16'd0;
      scaled = above_dark >> active_shift;
      pixels[8*k +: 8] = scaled[15:8] != 8'd0 ? 8'hff : scaled[7:0];
    end
  end

  assign fifo_flush = stop;
  assign fifo_valid = beat_valid;
  assign fifo_data = {beat_image, beat_eol, beat_sof, pixels};

endmodule

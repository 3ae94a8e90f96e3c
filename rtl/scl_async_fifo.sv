// Camera-to-core word FIFO.
// Words are written in the write clock and read in the read clock through a
// Gray-coded write pointer and a two-flop synchronizer. The read side takes a
// word in every cycle in which one is there, and the read clock is faster than
// the write clock, so the FIFO never holds more than a few words. For that
// reason the read pointer does not cross back and there is no full flag.
module scl_async_fifo #(
  parameter int WIDTH = 35,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic             wr_clk,
  input  logic             wr_flush,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  input  logic             rd_clk,
  input  logic             rd_flush,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0]      entry [DEPTH];
  logic [DEPTH_LOG2-1:0] wr_pointer;
  logic [DEPTH_LOG2-1:0] wr_gray;
  logic [DEPTH_LOG2-1:0] wr_gray_sync;
  logic [DEPTH_LOG2-1:0] rd_pointer;
  logic [DEPTH_LOG2-1:0] rd_gray;
  logic                  rd_take;

  // Write side
  always_ff @(posedge wr_clk) begin
    if (wr_valid && !wr_flush)
      entry[wr_pointer] <= wr_data;
  end

  always_ff @(posedge wr_clk) begin
    if (wr_flush) begin
      wr_pointer <= '0;
      wr_gray <= '0;
    end else if (wr_valid) begin
      wr_pointer <= wr_pointer + 1'b1;
      wr_gray <= (wr_pointer + 1'b1) ^ ((wr_pointer + 1'b1) >> 1);
    end
  end

  scl_sync #(
    .WIDTH (DEPTH_LOG2)
  ) u_wr_gray_sync (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (wr_gray_sync)
  );

  // Read side
  assign rd_gray = rd_pointer ^ (rd_pointer >> 1);
  assign rd_take = !rd_flush && rd_gray != wr_gray_sync;

  always_ff @(posedge rd_clk) begin
    if (rd_flush) begin
      rd_pointer <= '0;
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= rd_take;
      if (rd_take)
        rd_pointer <= rd_pointer + 1'b1;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_take)
      rd_data <= entry[rd_pointer];
  end

endmodule

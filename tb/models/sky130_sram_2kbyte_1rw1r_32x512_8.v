// Simulation model of the kit's 512 x 32 1rw1r SRAM macro
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [8:0]  addr0,
  input  wire [31:0] din0,
  output reg  [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [8:0]  addr1,
  output reg  [31:0] dout1
);

  reg [31:0] mem [0:512-1];

  reg        csb0_q;
  reg        web0_q;
  reg [3:0]  wmask0_q;
  reg [8:0]  addr0_q;
  reg [31:0] din0_q;
  reg        csb1_q;
  reg [8:0]  addr1_q;

  integer byte_index;

  // Port 0: inputs on the rising edge, write or read on the falling edge.
  // Read data is undefined from the next rising edge, as in the macro.
  always @(posedge clk0 or negedge clk0) begin
    if (clk0) begin
      csb0_q <= csb0;
      web0_q <= web0;
      wmask0_q <= wmask0;
      addr0_q <= addr0;
      din0_q <= din0;
      dout0 <= 32'bx;
    end else if (!csb0_q) begin
      if (!web0_q) begin
        for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1) begin
          if (wmask0_q[byte_index])
            mem[addr0_q][8*byte_index +: 8] <= din0_q[8*byte_index +: 8];
        end
      end else begin
        dout0 <= mem[addr0_q];
      end
    end
  end

  // Port 1: read only; a read of the word port 0 writes returns X
  always @(posedge clk1 or negedge clk1) begin
    if (clk1) begin
      csb1_q <= csb1;
      addr1_q <= addr1;
      dout1 <= 32'bx;
    end else if (!csb1_q) begin
      if (!csb0_q && !web0_q && addr0_q == addr1_q)
        dout1 <= 32'bx;
      else
        dout1 <= mem[addr1_q];
    end
  end

endmodule

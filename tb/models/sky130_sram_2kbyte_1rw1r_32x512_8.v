// Simulation model of the kit's 512 x 32 1rw1r SRAM macro
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [8:0]  addr0,
  input  wire [31:0] din0,
  output wire [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [8:0]  addr1,
  output wire [31:0] dout1
);

  reg [31:0] mem [0:512-1];

  reg        csb0_q;
  reg        web0_q;
  reg [3:0]  wmask0_q;
  reg [8:0]  addr0_q;
  reg [31:0] din0_q;
  reg        csb1_q;
  reg [8:0]  addr1_q;

  // Each rising edge flips a phase bit, and a read on the falling edge copies it, so the read
  // data is defined only from that falling edge to the next rising edge, as in the macro.
  reg        rise0;
  reg        rise1;
  reg        read0;
  reg        read1;
  reg [31:0] data0;
  reg [31:0] data1;

  integer byte_index;

  // Port 0 inputs on the rising edge
  always @(posedge clk0) begin
    csb0_q <= csb0;
    web0_q <= web0;
    wmask0_q <= wmask0;
    addr0_q <= addr0;
    din0_q <= din0;
    rise0 <= !rise0;
  end

  // Port 0 write or read on the falling edge
  always @(negedge clk0) begin
    if (!csb0_q && !web0_q) begin
      for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1) begin
        if (wmask0_q[byte_index])
          mem[addr0_q][8*byte_index +: 8] <= din0_q[8*byte_index +: 8];
      end
    end
    if (!csb0_q && web0_q) begin
      data0 <= mem[addr0_q];
      read0 <= rise0;
    end
  end

  assign dout0 = (read0 == rise0) ? data0 : 32'bx;

  // Port 1 inputs on the rising edge
  always @(posedge clk1) begin
    csb1_q <= csb1;
    addr1_q <= addr1;
    rise1 <= !rise1;
  end

  // Port 1 read on the falling edge; a read of the word that port 0 writes returns X
  always @(negedge clk1) begin
    if (!csb1_q) begin
      if (!csb0_q && !web0_q && addr0_q == addr1_q)
        data1 <= 32'bx;
      else
        data1 <= mem[addr1_q];
      read1 <= rise1;
    end
  end

  assign dout1 = (read1 == rise1) ? data1 : 32'bx;

endmodule

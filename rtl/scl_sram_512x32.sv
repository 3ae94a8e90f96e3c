// 512 x 32 dual-port SRAM with a same-word hold on port 1
module scl_sram_512x32 (
  input  logic        clk,
  input  logic        p0_en,
  input  logic        p0_write,
  input  logic [3:0]  p0_mask,
  input  logic [8:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,
  input  logic        p1_en,
  input  logic [8:0]  p1_addr,
  output logic        p1_ready,
  output logic [31:0] p1_rdata
);

  logic macro_csb0;
  logic macro_web0;
  logic macro_csb1;

  // The macro returns undefined data when port 1 reads the word that port 0
  // writes, so such a read is held and the requester retries next cycle.
  assign p1_ready = !(p0_en && p0_write && p0_addr == p1_addr);

  assign macro_csb0 = !p0_en;
  assign macro_web0 = !p0_write;
  assign macro_csb1 = !(p1_en && p1_ready);

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (macro_csb0),
    .web0   (macro_web0),
    .wmask0 (p0_mask),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (p0_rdata),
    .clk1   (clk),
    .csb1   (macro_csb1),
    .addr1  (p1_addr),
    .dout1  (p1_rdata)
  );

  // Same-word write and read never reach the macro
  same_word_collision: assert property (@(posedge clk)
    (!macro_csb0 && !macro_web0 && !macro_csb1 && p0_addr == p1_addr) !== 1'b1);

endmodule

// Bad case: an inferred clock gate whose test enable is driven by logic instead of a tie-low net
module himalia_scl(clk_core, scan_en, scan_mode, d, q);
  input clk_core;
  input scan_en;
  input scan_mode;
  input d;
  output q;
  wire test_enable;
  wire gated_clk;
  sky130_fd_sc_hd__or2_1 _1_ (
    .A(scan_en),
    .B(scan_mode),
    .X(test_enable)
  );
  sky130_fd_sc_hd__sdlclkp_4 clockgate$_1 (
    .CLK(clk_core),
    .GATE(d),
    .GCLK(gated_clk),
    .SCE(test_enable)
  );
  sky130_fd_sc_hd__dfxtp_1 \q$_DFFE_PP_  (
    .CLK(gated_clk),
    .D(d),
    .Q(q)
  );
endmodule

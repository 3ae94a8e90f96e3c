// SRAM port activity on a bench run, bound into every SRAM wrapper

module sram_duty_monitor #(
  parameter int WORDS = 0
) (
  input logic clk,
  input logic p0_en,
  input logic p1_en,
  input logic macro_clk,
  input logic core_clk
);

  longint unsigned core_cycles = 0;
  longint unsigned clk_edges = 0;
  longint unsigned macro_edges = 0;
  longint unsigned enabled = 0;
  longint unsigned p0_cycles = 0;
  longint unsigned p1_cycles = 0;
  realtime         first_core_edge;
  realtime         last_core_edge;

  // The macro model's phase bits have no reset, so in a four-state run they stay X and every read
  // returns X. They are set once here, through the wrapper, where a two-state run starts them at random.
  initial begin
    u_macro.rise0 = 1'b0;
    u_macro.read0 = 1'b0;
    u_macro.rise1 = 1'b0;
    u_macro.read1 = 1'b0;
  end

  always @(posedge core_clk) begin
    if (core_cycles == 0)
      first_core_edge = $realtime;
    last_core_edge = $realtime;
    core_cycles++;
  end

  // Enables are sampled as the macro sees them, before the edge's own updates. An X counts as idle.
  always @(posedge clk) begin
    clk_edges++;
    if (p0_en === 1'b1 || p1_en === 1'b1)
      enabled++;
    if (p0_en === 1'b1)
      p0_cycles++;
    if (p1_en === 1'b1)
      p1_cycles++;
  end

  always @(posedge macro_clk)
    macro_edges++;

  final begin
    $display("sram_duty: %m words %0d core_cycles %0d clk_edges %0d macro_edges %0d enabled %0d p0 %0d p1 %0d period_ns %0.4f",
             WORDS, core_cycles, clk_edges, macro_edges, enabled, p0_cycles, p1_cycles,
             core_cycles > 1 ? (last_core_edge - first_core_edge) / (core_cycles - 1) : 0.0);
  end

endmodule

// The top-level clk_core is reached upwards by the design's module name, so that the bench is not named.
bind scl_sram_512x32 sram_duty_monitor #(.WORDS(512)) u_sram_duty (
  .clk       (clk),
  .p0_en     (p0_en),
  .p1_en     (p1_en),
  .macro_clk (u_macro.clk0),
  .core_clk  (himalia_scl.clk_core)
);

bind scl_sram_256x32 sram_duty_monitor #(.WORDS(256)) u_sram_duty (
  .clk       (clk),
  .p0_en     (p0_en),
  .p1_en     (p1_en),
  .macro_clk (u_macro.clk0),
  .core_clk  (himalia_scl.clk_core)
);

// The design's assertions are off until its three resets are known. In a four-state run the
// registers start at X, and the port-1 assertions fail at the first clk_core edges, before any reset.
module sram_duty_power_up (
  input logic core_reset,
  input logic cam_reset,
  input logic ahb_reset
);

  initial begin
    $assertoff(0, himalia_scl);
    wait (!$isunknown({core_reset, cam_reset, ahb_reset}));
    $asserton(0, himalia_scl);
    $display("sram_duty: design assertions on at %0.1f ns", $realtime);
  end

endmodule

bind himalia_scl sram_duty_power_up u_sram_duty_power_up (
  .core_reset (core_reset),
  .cam_reset  (cam_reset),
  .ahb_reset  (ahb_reset)
);

// Scan shift through every chain of the routed netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam time PERIOD = 40ns;
  localparam int MAX_REPORTED = 5;

  // The tester drives all three clock ports from one source during shift.
  logic       clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  himalia_scl dut (
    .clk_core   (clock),
    .clk_cam    (clock),
    .hclk       (clock),
    .rst_core_n (1'b1),
    .rst_cam_n  (1'b1),
    .hresetn    (1'b1),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(PERIOD / 2) clock = ~clock;

  int length [CHAINS];
  int longest;
  bit pattern [CHAINS][];
  int checked [CHAINS];
  int wrong [CHAINS];

  initial begin
    int cycles;
    int total_checked;
    int total_wrong;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "scan shift: no length for chain %0d", chain);
      end
      if (length[chain] > longest) longest = length[chain];
    end

    // Two lengths of the longest chain: the first fills every chain with known bits, the second
    // brings them all out.
    cycles = 2 * longest + 8;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[cycles];
      for (int cycle = 0; cycle < cycles; cycle++) pattern[chain][cycle] = $urandom_range(0, 1);
    end

    // Inputs change and outputs are read at the falling edge, half a period away from the capture.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== pattern[chain][cycle - length[chain]]) begin
            wrong[chain]++;
            if (wrong[chain] <= MAX_REPORTED) begin
              $display("chain %0d: bit %0d came out as %b, %b was shifted in", chain,
                       cycle - length[chain], scan_out[chain], pattern[chain][cycle - length[chain]]);
            end
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    total_checked = 0;
    total_wrong = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", chain, length[chain], checked[chain], wrong[chain]);
      if (wrong[chain] > 0) $display("chain %0d came out wrong", chain);
      total_checked += checked[chain];
      total_wrong += wrong[chain];
    end
    $display("scan shift: %0d chains, %0d bits checked, %0d wrong", CHAINS, total_checked, total_wrong);
    if (total_wrong > 0) $error("scan shift failed");
    $finish;
  end

endmodule

// Four-state check of the control outputs after the minimum resets
`timescale 1ns/1ps

module xcheck_tb;

  // reset lengths and judging window
  int unsigned core_reset_ns = 200;
  int unsigned cam_reset_ns = 150;
  int unsigned ahb_reset_ns = 150;
  int unsigned settle_ns = 2000;
  int unsigned check_cycles = 500;

  // clocks
  // The start offsets keep every clock edge clear of the reset releases at whole 50 ns steps.
  logic clk_core = 1'b0;
  logic clk_cam = 1'b0;
  logic hclk = 1'b0;

  initial begin
    #1.0;
    forever #6.0 clk_core = ~clk_core;
  end

  initial begin
    #3.5;
    forever #8.0 clk_cam = ~clk_cam;
  end

  initial begin
    #6.2;
    forever #10.0 hclk = ~hclk;
  end

  // resets, asserted from power-up
  logic rst_core_n = 1'b0;
  logic rst_cam_n = 1'b0;
  logic hresetn = 1'b0;

  // idle stimulus
  logic        cam_valid = 1'b0;
  logic        cam_ready;
  logic [63:0] cam_data = '0;
  logic        cam_sof = 1'b0;
  logic        cam_eol = 1'b0;
  logic        cam_image = 1'b0;
  logic        flag_valid;
  logic        flag_ready = 1'b1;
  logic [63:0] flag_data;
  logic [3:0]  flag_row;
  logic        flag_image;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  himalia_scl dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_cam       (clk_cam),
    .rst_cam_n     (rst_cam_n),
    .cam_valid     (cam_valid),
    .cam_ready     (cam_ready),
    .cam_data      (cam_data),
    .cam_sof       (cam_sof),
    .cam_eol       (cam_eol),
    .cam_image     (cam_image),
    .flag_valid    (flag_valid),
    .flag_ready    (flag_ready),
    .flag_data     (flag_data),
    .flag_row      (flag_row),
    .flag_image    (flag_image),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // checks
  // +scan_out_free leaves scan_out unjudged, for a netlist with its scan chains: there scan_out is the
  // last flop of each chain, a datapath register without reset, where the RTL ties it low.
  bit          scan_out_free = $test$plusargs("scan_out_free");
  bit          judging = 1'b0;
  int unsigned samples = 0;
  int unsigned unknown[string];

  function automatic void sample(string name, bit is_unknown, string value);
    samples++;
    if (!is_unknown)
      return;
    if (!unknown.exists(name)) begin
      unknown[name] = 0;
      $display("xcheck: %s is unknown (%s) at %0.1f ns", name, value, $realtime);
    end
    unknown[name]++;
  endfunction

  always @(posedge clk_core) begin
    if (judging) begin
      sample("flag_valid", $isunknown(flag_valid), $sformatf("%b", flag_valid));
      sample("flag_row", $isunknown(flag_row), $sformatf("%b", flag_row));
      sample("flag_image", $isunknown(flag_image), $sformatf("%b", flag_image));
      if (!scan_out_free)
        sample("scan_out", $isunknown(scan_out), $sformatf("%b", scan_out));
      if (flag_valid === 1'b1)
        sample("flag_data", $isunknown(flag_data), $sformatf("%h", flag_data));
    end
  end

  always @(posedge clk_cam) begin
    if (judging)
      sample("cam_ready", $isunknown(cam_ready), $sformatf("%b", cam_ready));
  end

  always @(posedge hclk) begin
    if (judging) begin
      sample("ahb_hreadyout", $isunknown(ahb_hreadyout), $sformatf("%b", ahb_hreadyout));
      sample("ahb_hresp", $isunknown(ahb_hresp), $sformatf("%b", ahb_hresp));
    end
  end

  // sequence
  initial begin
    void'($value$plusargs("core_reset_ns=%d", core_reset_ns));
    void'($value$plusargs("cam_reset_ns=%d", cam_reset_ns));
    void'($value$plusargs("ahb_reset_ns=%d", ahb_reset_ns));
    void'($value$plusargs("settle_ns=%d", settle_ns));
    void'($value$plusargs("check_cycles=%d", check_cycles));
    $display("xcheck: rst_core_n %0d ns, rst_cam_n %0d ns, hresetn %0d ns, judged from %0d ns after the last release",
             core_reset_ns, cam_reset_ns, ahb_reset_ns, settle_ns);
    if (scan_out_free)
      $display("xcheck: scan_out not judged (+scan_out_free)");

    // The RTL's assertions see X until the reset synchronizers have filled, so they stay off until
    // every reset pin is released.
    $assertoff;
    fork
      #(core_reset_ns * 1ns) rst_core_n = 1'b1;
      #(cam_reset_ns * 1ns) rst_cam_n = 1'b1;
      #(ahb_reset_ns * 1ns) hresetn = 1'b1;
    join
    $asserton;

    #(settle_ns * 1ns);
    judging = 1'b1;
    repeat (check_cycles) @(negedge clk_core);
    judging = 1'b0;

    foreach (unknown[name])
      $display("xcheck: %s unknown in %0d samples", name, unknown[name]);
    if (unknown.size() != 0)
      $error("xcheck: %0d outputs unknown after reset, %0d samples taken", unknown.size(), samples);
    else
      $display("xcheck: passed, %0d samples over %0d clk_core cycles, no X or Z", samples, check_cycles);
    $finish;
  end

  initial begin
    #1ms;
    $error("xcheck: watchdog, the run did not finish");
    $finish;
  end

endmodule

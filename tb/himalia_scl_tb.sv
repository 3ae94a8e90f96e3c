// Top-level testbench of himalia_scl
`timescale 1ns/1ps

module himalia_scl_tb;

  `include "scl_model.svh"

  // clocks
  real         period_ns = 12.0;
  realtime     hclk_edge_time = -1.0;
  logic        clk_core = 1'b0;
  logic        clk_cam = 1'b0;
  logic        hclk = 1'b0;

  // Start offsets keep the three clocks' edges apart at the stated periods.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #1.0;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #3.5;
    forever #8.0 clk_cam = ~clk_cam;
  end

  initial begin
    #6.2;
    forever begin
      #10.0;
      hclk = ~hclk;
      if (hclk)
        hclk_edge_time = $realtime;
    end
  end

  // resets start released: the power-up state has seen no reset
  logic        rst_core_n = 1'b1;
  logic        rst_cam_n = 1'b1;
  logic        hresetn = 1'b1;

  // camera stream
  logic        cam_valid = 1'b0;
  logic        cam_ready;
  logic [63:0] cam_data = '0;
  logic        cam_sof = 1'b0;
  logic        cam_eol = 1'b0;
  logic        cam_image = 1'b0;

  // flags
  logic        flag_valid;
  logic        flag_ready = 1'b1;
  logic [63:0] flag_data;
  logic [3:0]  flag_row;
  logic        flag_image;

  // AHB-Lite
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  // hready follows the slave, except when a test plays another slave's wait state
  logic        hready_forced = 1'b0;
  assign ahb_hready = hready_forced ? 1'b0 : ahb_hreadyout;

  // scan, off in functional operation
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

  scl_model    model;

  `include "bench_checks.svh"
  `include "bench_flags.svh"
  `include "bench_camera.svh"
  `include "bench_ahb.svh"
  `include "bench_cases.svh"
  `include "bench_tests.svh"

  // test selection
  // Each run is its own initial block, so the simulator compiles the tests apart.
  string test_name;
  bit    test_chosen;

  initial begin
    model = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", bench_seed))
      random_state = 32'h9E37_79B9 ^ (bench_seed * 32'h85EB_CA6B);
    $display("himalia_scl_tb: test %s, seed %0d, clk_core %0.2f ns", test_name, bench_seed, period_ns);
    test_chosen = 1'b1;
  end

  initial begin
    wait (test_chosen);
    if (test_name == "workload") begin
      test_workload();
      bench_pass();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "reset_core") begin
      test_reset_core();
      bench_pass();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "reset_cam") begin
      test_reset_cam();
      bench_pass();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "reset_ahb") begin
      test_reset_ahb();
      bench_pass();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "reset_min") begin
      test_reset_min();
      bench_pass();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "sweep_ahb") begin
      test_sweep_ahb();
      bench_pass();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "sweep_cam") begin
      test_sweep_cam();
      bench_pass();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "ahb_map") begin
      test_ahb_map();
      bench_pass();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "flag_pressure") begin
      test_flag_pressure();
      bench_pass();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "collisions") begin
      test_collisions();
      bench_pass();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "closed_images") begin
      test_closed_images();
      bench_pass();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "valley") begin
      test_valley();
      bench_pass();
    end
  end

  initial begin
    wait (test_chosen);
    if (!(test_name inside {"workload", "reset_core", "reset_cam", "reset_ahb", "reset_min", "sweep_ahb", "sweep_cam", "ahb_map", "flag_pressure", "collisions", "closed_images", "valley"}))
      fail({"unknown test ", test_name});
  end

  // watchdog on simulated time; the longest run (collisions) needs about 18 ms
  initial begin
    #30.0e6;
    fail("watchdog: the run did not finish within 30 ms of simulated time");
  end

endmodule

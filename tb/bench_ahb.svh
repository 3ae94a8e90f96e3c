// AHB-Lite master, protocol checks and access helpers

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  bit          ahb_lock = 0;
  int          ahb_transfers = 0;
  int          ahb_address_phases = 0;
  realtime     ahb_address_time = 0.0;
  realtime     ahb_done_time = 0.0;
  int          ahb_wait_limit = 2000;

  // The caller may be anywhere; the address is driven right after an hclk edge.
  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, input logic [1:0] trans,
                              output logic [31:0] rdata, output bit error, output bit aborted);
    int waits;
    while (ahb_lock)
      @(posedge hclk);
    ahb_lock = 1;
    if ($realtime != hclk_edge_time)
      @(posedge hclk);
    aborted = !hresetn;
    error = 0;
    rdata = '0;
    if (!aborted) begin
      ahb_hsel <= #1.0 1'b1;
      ahb_htrans <= #1.0 trans;
      ahb_haddr <= #1.0 address;
      ahb_hwrite <= #1.0 write;
      ahb_hsize <= #1.0 size;

      // address phase
      do begin
        @(posedge hclk);
        if (!hresetn)
          aborted = 1;
      end while (!aborted && !ahb_hready);
      ahb_address_time = $realtime;
      ahb_address_phases++;

      // data phase
      if (!aborted) begin
        ahb_hsel <= #1.0 1'b0;
        ahb_htrans <= #1.0 HTRANS_IDLE;
        ahb_hwrite <= #1.0 1'b0;
        ahb_hwdata <= #1.0 wdata;
        waits = 0;
        forever begin
          @(posedge hclk);
          if (!hresetn) begin
            aborted = 1;
            break;
          end
          if (ahb_hreadyout)
            break;
          waits++;
          if (waits > ahb_wait_limit)
            fail($sformatf("AHB %s of 0x%04h still waiting after %0d hclk cycles", write ? "write" : "read", address, waits));
        end
        error = ahb_hresp;
        rdata = ahb_hrdata;
      end
    end
    ahb_hsel <= #1.0 1'b0;
    ahb_htrans <= #1.0 HTRANS_IDLE;
    ahb_hwrite <= #1.0 1'b0;
    ahb_done_time = $realtime;
    ahb_transfers++;
    ahb_lock = 0;
  endtask

  // protocol: two-cycle ERROR, zero-wait OKAY outside a transfer, and no OKAY during a core reset
  bit          ahb_in_data_phase = 0;
  bit          ahb_error_started = 0;
  realtime     ahb_phase_address_time = 0.0;
  logic [15:0] ahb_phase_address;

  always @(posedge hclk) begin
    // A master may start on the fifth hclk edge after hresetn rises, so the monitor looks from the fourth.
    if (!hresetn || (ahb_episode && ahb_high_edges < 4) || !checks_armed) begin
      ahb_in_data_phase = 0;
      ahb_error_started = 0;
    end else begin
      if (ahb_in_data_phase) begin
        if (ahb_error_started) begin
          if (!(ahb_hresp && ahb_hreadyout))
            fail($sformatf("ERROR response to 0x%04h is not two cycles: hresp %b hreadyout %b in its second cycle",
                           ahb_phase_address, ahb_hresp, ahb_hreadyout));
          ahb_in_data_phase = 0;
        end else if (ahb_hreadyout) begin
          if (ahb_hresp)
            fail($sformatf("ERROR response to 0x%04h with hreadyout high in its first cycle", ahb_phase_address));
          if (ahb_okay_forbidden(ahb_phase_address_time))
            fail($sformatf("AHB transfer to 0x%04h got OKAY %0d hclk edges after rst_core_n fell, before the core left reset",
                           ahb_phase_address, ahb_core_edges));
          ahb_in_data_phase = 0;
        end else if (ahb_hresp) begin
          ahb_error_started = 1;
        end
      end else if (!ahb_hreadyout || ahb_hresp) begin
        fail($sformatf("hreadyout %b hresp %b with no transfer in its data phase", ahb_hreadyout, ahb_hresp));
      end
      if (ahb_hsel && ahb_hready && ahb_htrans[1]) begin
        ahb_in_data_phase = 1;
        ahb_error_started = 0;
        ahb_phase_address_time = $realtime;
        ahb_phase_address = ahb_haddr;
      end
    end
  end

  // A master may start a transfer from the fifth hclk edge after hresetn rises.
  task automatic wait_ahb_reset_done();
    while (!hresetn)
      @(posedge hclk);
    repeat (4)
      @(posedge hclk);
  endtask

  // A core reset around the transfer allows ERROR.
  function automatic bit ahb_error_allowed(realtime address_time);
    if (core_fall_time < 0.0 || ahb_done_time < core_fall_time)
      return 0;
    return !rst_core_n || address_time < core_rise_time + 400.0;
  endfunction

  function automatic bit is_histogram(logic [15:0] address);
    return address >= 16'h8000 && address < 16'h9000;
  endfunction

  // write, with the response the model predicts
  task automatic ahb_write_model(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    bit expect_error;
    expect_error = model.ahb_error(1, address, data, 3'd2);
    ahb_transfer(1, address, data, 3'd2, HTRANS_NONSEQ, rdata, error, aborted);
    if (aborted)
      fail($sformatf("AHB write of 0x%04h cut by hresetn", address));
    if (error != expect_error)
      fail($sformatf("AHB write of %08h to 0x%04h got %s, expected %s", data, address,
                     error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
    if (!error)
      model.ahb_write(address, data);
  endtask

  // Check read data against the model, or against either histogram candidate.
  function automatic void check_read_data(logic [15:0] address, logic [31:0] rdata, logic [31:0] mask);
    logic [31:0] expected;
    int s;
    expected = model.ahb_read(address);
    if (is_histogram(address)) begin
      s = (address - 16'h8000) / 16;
      if (model.unknown[s])
        return;
      if (model.alt_valid[s] && ((rdata ^ model.alt_read(address)) & mask) == 0)
        return;
    end
    if (address == 16'h0020)
      mask = mask & 32'hFFFF_FFFE;
    if (cam_images_started - 1 > last_finished_image && address >= 16'h0020 && address <= 16'h002C
        && ((rdata ^ model.read_before_image(address)) & mask) == 0)
      return;
    if (model.resolve_count(address, rdata & mask))
      return;
    if (((rdata ^ expected) & mask) != 0)
      fail($sformatf("AHB read of 0x%04h returned %08h, expected %08h (mask %08h)", address, rdata, expected, mask));
  endfunction

  task automatic ahb_read_model(input logic [15:0] address, input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    bit expect_error;
    expect_error = model.ahb_error(0, address, 0, 3'd2);
    ahb_transfer(0, address, 0, 3'd2, HTRANS_NONSEQ, rdata, error, aborted);
    if (aborted)
      fail($sformatf("AHB read of 0x%04h cut by hresetn", address));
    if (error != expect_error)
      fail($sformatf("AHB read of 0x%04h got %s, expected %s", address, error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
    if (!error)
      check_read_data(address, rdata, mask);
  endtask

  task automatic ahb_read_value(input logic [15:0] address, output logic [31:0] rdata);
    bit error;
    bit aborted;
    ahb_transfer(0, address, 0, 3'd2, HTRANS_NONSEQ, rdata, error, aborted);
    if (aborted || error)
      fail($sformatf("AHB read of 0x%04h got %s", address, aborted ? "cut by hresetn" : "ERROR"));
  endtask

  task automatic read_all_registers();
    for (int address = 0; address < 16'h0034; address += 4)
      if (address != 16'h0018)
        ahb_read_model(address[15:0]);
  endtask

  task automatic read_all_histograms();
    for (int address = 16'h8000; address < 16'h9000; address += 4)
      ahb_read_model(address[15:0]);
  endtask

  task automatic read_site_table();
    for (int address = 16'h4000; address < 16'h4400; address += 4)
      ahb_read_model(address[15:0]);
  endtask

  // Background traffic for the reset runs: reads, and weight writes that keep each word's value.
  bit          traffic_on = 0;
  int          traffic_errors = 0;

  task automatic ahb_traffic();
    logic [15:0] address;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit write;
    bit error;
    bit aborted;
    while (traffic_on) begin
      if (!hresetn) begin
        wait_ahb_reset_done();
        continue;
      end
      case (random_range(0, 4))
        0: address = 16'h0000;
        1: address = 16'h4000 + 4 * random_range(0, 255);
        2: address = 16'h0008;
        default: address = 16'h2000 + 4 * random_range(0, 2047);
      endcase
      write = (address >= 16'h2000 && address < 16'h4000) && random_range(0, 1) == 1;
      wdata = model.ahb_read(address);
      ahb_transfer(write, address, wdata, 3'd2, HTRANS_NONSEQ, rdata, error, aborted);
      if (!aborted) begin
        if (error) begin
          traffic_errors++;
          if (!ahb_error_allowed(ahb_address_time))
            fail($sformatf("background AHB %s of 0x%04h got ERROR outside a core reset", write ? "write" : "read", address));
        end else if (!write) begin
          check_read_data(address, rdata, 32'hFFFF_FFFF);
        end
      end
      repeat (random_range(0, 3))
        @(posedge hclk);
    end
  endtask

// Load enables of the register groups that may take a clock gate, counted over a bench run

module gating_enable_count #(
  parameter string GROUP = "",
  parameter int    COUNT = 1
) (
  input logic             clk,
  input logic [COUNT-1:0] enable
);

  longint cycles = 0;
  longint on [COUNT];

  initial begin
    for (int index = 0; index < COUNT; index++) begin
      on[index] = 0;
    end
  end

  // An unknown enable counts as on, as a gate would pass it.
  always @(posedge clk) begin
    cycles++;
    for (int index = 0; index < COUNT; index++) begin
      if (enable[index] !== 1'b0) begin
        on[index]++;
      end
    end
  end

  // One line for each enable: "gating_activity: GROUP INDEX on N of M cycles"
  final begin
    for (int index = 0; index < COUNT; index++) begin
      $display("gating_activity: %s %0d on %0d of %0d cycles", GROUP, index, on[index], cycles);
    end
  end

endmodule

// Line buffer
module gating_line_buffer (
  input logic       clk,
  input logic       flush,
  input logic       in_valid,
  input logic       grid_word,
  input logic       pop,
  input logic       arrival,
  input logic [1:0] arrival_slot,
  input logic [4:0] head_group,
  input logic [1:0] head_lane,
  input logic [1:0] previous_lane,
  input logic       return_valid [2][2],
  input logic [1:0] return_slot [2][2],
  input logic [1:0] return_row [2][2],
  input logic       write_now [2],
  input logic       issue_port0 [2],
  input logic       issue_port1 [2]
);

  logic [19:0] slot_word_load;
  logic [3:0]  window_word_load;
  logic [3:0]  fifth_column_load;
  logic [1:0]  ram_p0_wdata_load;
  logic [1:0]  ram_p0_addr_load;
  logic [1:0]  ram_p1_addr_load;

  // Enable k of slot_word is slot k / 5, row k % 5.
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      for (int row = 0; row < 4; row++) begin
        slot_word_load[5*slot + row] = 1'b0;
        for (int port = 0; port < 2; port++) begin
          if (return_valid[(row + slot) % 2][port] && return_slot[(row + slot) % 2][port] == 2'(slot)
              && return_row[(row + slot) % 2][port] == 2'(row)) begin
            slot_word_load[5*slot + row] = 1'b1;
          end
        end
      end
      slot_word_load[5*slot + 4] = arrival && arrival_slot == 2'(slot);
    end
    for (int lane = 0; lane < 4; lane++) begin
      window_word_load[lane] = pop && head_group != 5'd16 && head_lane == 2'(lane);
      fifth_column_load[lane] = pop && head_group != 5'd0 && previous_lane == 2'(lane);
    end
    for (int macro = 0; macro < 2; macro++) begin
      ram_p0_wdata_load[macro] = flush || write_now[macro];
      ram_p0_addr_load[macro] = flush || write_now[macro] || issue_port0[macro];
      ram_p1_addr_load[macro] = flush || issue_port1[macro];
    end
  end

  gating_enable_count #(.GROUP("u_line_buffer.word_data"), .COUNT(1)) u_word_data (
    .clk (clk), .enable (in_valid));
  gating_enable_count #(.GROUP("u_line_buffer.written_row"), .COUNT(1)) u_written_row (
    .clk (clk), .enable (grid_word));
  gating_enable_count #(.GROUP("u_line_buffer.slot_word"), .COUNT(20)) u_slot_word (
    .clk (clk), .enable (slot_word_load));
  gating_enable_count #(.GROUP("u_line_buffer.window_word"), .COUNT(4)) u_window_word (
    .clk (clk), .enable (window_word_load));
  gating_enable_count #(.GROUP("u_line_buffer.fifth_column"), .COUNT(4)) u_fifth_column (
    .clk (clk), .enable (fifth_column_load));
  gating_enable_count #(.GROUP("u_line_buffer.ram_p0_wdata"), .COUNT(2)) u_ram_p0_wdata (
    .clk (clk), .enable (ram_p0_wdata_load));
  gating_enable_count #(.GROUP("u_line_buffer.ram_p0_addr"), .COUNT(2)) u_ram_p0_addr (
    .clk (clk), .enable (ram_p0_addr_load));
  gating_enable_count #(.GROUP("u_line_buffer.ram_p1_addr"), .COUNT(2)) u_ram_p1_addr (
    .clk (clk), .enable (ram_p1_addr_load));

endmodule

// Weight store, four lanes: lane k reads bank k only
module gating_weight_store (
  input logic       clk,
  input logic       rst,
  input logic       return_valid [4][2],
  input logic [2:1] return_word [4][2],
  input logic       port_taken [4][2],
  input logic       ahb_read_return
);

  logic [27:0] weight_word_load;
  logic [3:0]  weight_west_load;
  logic [3:0]  bank_p1_addr_load;

  // Enable k of weight_word is lane k / 7, word k % 7; even words come from port 1.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int word = 0; word < 7; word++) begin
        weight_word_load[7*lane + word] = return_valid[lane][word % 2 == 0]
                                          && return_word[lane][word % 2 == 0] == 2'(word / 2);
      end
      weight_west_load[lane] = return_valid[lane][0] && return_word[lane][0] == 2'd3;
      bank_p1_addr_load[lane] = rst || port_taken[lane][1];
    end
  end

  gating_enable_count #(.GROUP("u_weight_store.weight_word"), .COUNT(28)) u_weight_word (
    .clk (clk), .enable (weight_word_load));
  gating_enable_count #(.GROUP("u_weight_store.weight_west"), .COUNT(4)) u_weight_west (
    .clk (clk), .enable (weight_west_load));
  gating_enable_count #(.GROUP("u_weight_store.bank_p1_addr"), .COUNT(4)) u_bank_p1_addr (
    .clk (clk), .enable (bank_p1_addr_load));
  gating_enable_count #(.GROUP("u_weight_store.wt_rdata"), .COUNT(1)) u_wt_rdata (
    .clk (clk), .enable (ahb_read_return));

endmodule

// Decision
module gating_decision (
  input logic clk,
  input logic rst,
  input logic ahb_grant,
  input logic vs_grant,
  input logic read_return,
  input logic return_for_ahb,
  input logic e_valid [2],
  input logic image_second
);

  gating_enable_count #(.GROUP("u_decision.table_p0_wdata"), .COUNT(1)) u_table_p0 (
    .clk (clk), .enable (rst || ahb_grant || vs_grant));
  gating_enable_count #(.GROUP("u_decision.st_ahb_rdata"), .COUNT(1)) u_st_ahb_rdata (
    .clk (clk), .enable (read_return && return_for_ahb));
  gating_enable_count #(.GROUP("u_decision.st_vs_rdata"), .COUNT(1)) u_st_vs_rdata (
    .clk (clk), .enable (read_return && !return_for_ahb));
  gating_enable_count #(.GROUP("u_decision.first_occupied"), .COUNT(1)) u_first_occupied (
    .clk (clk), .enable ((e_valid[0] || e_valid[1]) && !image_second));

endmodule

// Register file, core side
module gating_regs (
  input logic       clk,
  input logic       rst,
  input logic [2:0] state,
  input logic       req_new,
  input logic       finish,
  input logic       register_write,
  input logic       count_valid,
  input logic       count_done,
  input logic       cam_reset_view,
  input logic [2:0] copy_holdoff,
  input logic       copy_ack_sync,
  input logic       copy_toggle,
  input logic       stat_image_done,
  input logic       stat_closed,
  input logic       stat_nofirst,
  input logic       stat_drop
);

  gating_enable_count #(.GROUP("u_regs.wdata"), .COUNT(1)) u_wdata (
    .clk (clk), .enable (state == 3'd0 && req_new));
  gating_enable_count #(.GROUP("u_regs.rsp_rdata"), .COUNT(1)) u_rsp_rdata (
    .clk (clk), .enable (finish));
  gating_enable_count #(.GROUP("u_regs.register_file"), .COUNT(1)) u_register_file (
    .clk (clk), .enable (rst || register_write));
  gating_enable_count #(.GROUP("u_regs.status_counts"), .COUNT(1)) u_status_counts (
    .clk (clk), .enable (rst || register_write || stat_image_done || stat_closed || stat_nofirst || stat_drop));
  gating_enable_count #(.GROUP("u_regs.image_occupied"), .COUNT(1)) u_image_occupied (
    .clk (clk), .enable (rst || count_valid));
  gating_enable_count #(.GROUP("u_regs.last_occupied"), .COUNT(1)) u_last_occupied (
    .clk (clk), .enable (rst || (count_valid && count_done)));
  gating_enable_count #(.GROUP("u_regs.copy_data"), .COUNT(1)) u_copy_data (
    .clk (clk), .enable (!rst && !cam_reset_view && copy_holdoff == 3'd0 && copy_ack_sync == copy_toggle));

endmodule

// Camera FIFO: the read side in clk_core, the write side in clk_cam
module gating_cam_fifo (
  input logic       rd_clk,
  input logic       rd_take,
  input logic       wr_clk,
  input logic       wr_valid,
  input logic       wr_flush,
  input logic [3:0] wr_pointer
);

  logic [15:0] entry_load;

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      entry_load[index] = wr_valid && !wr_flush && wr_pointer == 4'(index);
    end
  end

  gating_enable_count #(.GROUP("u_cam_fifo.rd_data"), .COUNT(1)) u_rd_data (
    .clk (rd_clk), .enable (rd_take));
  gating_enable_count #(.GROUP("u_cam_fifo.entry"), .COUNT(16)) u_entry (
    .clk (wr_clk), .enable (entry_load));

endmodule

// Bound by type, so that neither the bench nor the RTL changes
bind scl_line_buffer gating_line_buffer u_gating_activity (.*);
bind scl_weight_store gating_weight_store u_gating_activity (.*);
bind scl_decision gating_decision u_gating_activity (.*);
bind scl_regs gating_regs u_gating_activity (.*);
bind scl_async_fifo gating_cam_fifo u_gating_activity (.*);

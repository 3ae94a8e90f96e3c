// Framing, line buffer and column dispatch for the scoring lanes.
// Grid words go into a ring of eight grid rows in two macros, group g of grid row y in macro
// (y+g) mod 2 at address {y mod 8, g}. While grid row 4r+4 arrives, a prefetch queue reads rows
// 4r to 4r+3 ahead of the stream, and each arriving word completes its group's five pixel rows.
// A complete group fills the window of site g's lane and the fifth column of site g-1, and sites
// finish in site order, so raw scores leave the lanes in order and one per cycle at most.
module scl_line_buffer #(
  parameter int NUM_LANES = 4
) (
  input  logic                    clk,
  input  logic                    flush,
  input  logic                    in_valid,
  input  logic [31:0]             in_data,
  input  logic                    in_sof,
  input  logic                    in_eol,
  input  logic                    in_image,
  input  logic [4:0]              grid_x,
  input  logic [4:0]              grid_y,
  input  logic [NUM_LANES-1:0]    lane_ready,
  input  logic [NUM_LANES*8-1:0]  lane_site,
  output logic [NUM_LANES-1:0]    col_valid,
  output logic [NUM_LANES-1:0]    col_first,
  output logic [NUM_LANES-1:0]    col_last,
  output logic [NUM_LANES*40-1:0] col_pixels,
  output logic                    lanes_active,
  output logic                    event_valid,
  output logic                    event_close,
  output logic                    event_image
);

  // Three lanes fall a few groups behind the stream by the end of a row, so they get a
  // deeper queue. The depth must stay even: slot parity then equals group parity.
  localparam int QUEUE_DEPTH = (NUM_LANES < 4) ? 6 : 4;
  localparam int SLOT_BITS = $clog2(QUEUE_DEPTH);
  localparam int LANE_BITS = $clog2(NUM_LANES);
  localparam int IMAGE_DEPTH = 4;
  localparam int CLOSE_GAP = 17;

  typedef logic [SLOT_BITS-1:0] slot_t;
  typedef logic [LANE_BITS-1:0] lane_t;

  // Group g lives in queue slot g mod QUEUE_DEPTH
  function automatic slot_t slot_of(input logic [4:0] group);
    slot_of = slot_t'(group % 5'(QUEUE_DEPTH));
  endfunction

  function automatic lane_t next_lane(input lane_t lane);
    next_lane = (lane == lane_t'(NUM_LANES - 1)) ? lane_t'(0) : lane + lane_t'(1);
  endfunction

  // Input word and its position
  logic        word_valid;
  logic [31:0] word_data;
  logic        word_sof;
  logic        word_eol;
  logic        word_image;
  logic [6:0]  word_row;
  logic [4:0]  word_column;
  logic [2:0]  grid_word_offset;
  logic [4:0]  grid_row_offset;

  always_ff @(posedge clk) begin
    if (flush) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      word_data <= in_data;
      word_sof <= in_sof;
      word_eol <= in_eol;
      word_image <= in_image;
      if (in_sof) begin
        word_row <= 7'd0;
        word_column <= 5'd0;
        grid_word_offset <= grid_x[4:2];
        grid_row_offset <= grid_y;
      end else if (word_eol) begin
        word_row <= word_row + 7'd1;
        word_column <= 5'd0;
      end else begin
        word_column <= word_column + 5'd1;
      end
    end
  end

  // Framing
  logic       image_open;
  logic       open_now;
  logic [6:0] grid_row;
  logic [4:0] grid_group;
  logic       grid_word;
  logic       last_pixel;
  logic       narrow;

  logic [IMAGE_DEPTH-1:0] entry_image;
  logic [IMAGE_DEPTH-1:0] entry_ended;
  logic [IMAGE_DEPTH-1:0] entry_closed;
  logic [1:0]             image_head;
  logic [2:0]             image_count;
  logic [1:0]             image_tail;
  logic                   image_full;
  logic                   head_started;

  assign image_full = image_count == 3'(IMAGE_DEPTH);
  assign image_tail = image_head + image_count[1:0] - 2'd1;

  // An image that finds the image list full is ignored up to the next cam_sof.
  assign open_now = word_sof ? !image_full : image_open;
  assign grid_row = word_row - 7'(grid_row_offset);
  assign grid_group = word_column - 5'(grid_word_offset);
  assign grid_word = word_valid && open_now && word_row >= 7'(grid_row_offset) && grid_row <= 7'd64
                     && word_column >= 5'(grid_word_offset) && grid_group <= 5'd16;
  assign last_pixel = grid_word && grid_row == 7'd64 && grid_group == 5'd16;
  assign narrow = word_valid && open_now && word_eol && word_row == 7'd0 && word_column < 5'(grid_word_offset) + 5'd16;

  // The register file refuses a grid_x that is no multiple of four.
  grid_x_aligned: assert property (@(posedge clk) disable iff (flush) in_valid && in_sof |-> grid_x[1:0] == 2'b00);

  always_ff @(posedge clk) begin
    if (flush) begin
      image_open <= 1'b0;
    end else if (word_valid) begin
      image_open <= open_now && !last_pixel && !narrow;
    end
  end

  // Write progress, for prefetch of rows already stored
  logic       written_any;
  logic [6:0] written_row;
  logic [4:0] written_group;

  always_ff @(posedge clk) begin
    if (flush) begin
      written_any <= 1'b0;
    end else if (word_valid && word_sof) begin
      written_any <= grid_word;
    end else if (grid_word) begin
      written_any <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (grid_word) begin
      written_row <= grid_row;
      written_group <= grid_group;
    end
  end

  // Dispatch context of the head image
  logic        head_ended;
  logic        head_closed;
  logic        live;
  logic [4:0]  dispatch_row;
  logic [4:0]  finished;
  logic [4:0]  head_group;
  slot_t       head_slot;
  lane_t       head_lane;
  lane_t       previous_lane;
  logic [4:0]  arrived_groups;
  logic [4:0]  ready_groups;
  logic [4:0]  limit_groups;
  logic [6:0]  last_stored_row;
  logic        dispatch_reset;
  logic        row_done;

  assign head_slot = slot_of(head_group);
  assign head_ended = entry_ended[image_head];
  assign head_closed = entry_closed[image_head];
  assign live = image_count != 3'd0 && head_started && !head_ended;
  assign previous_lane = (head_lane == lane_t'(0)) ? lane_t'(NUM_LANES - 1) : head_lane - lane_t'(1);
  assign last_stored_row = {dispatch_row, 2'b11};

  always_comb begin
    if (!written_any || written_row < last_stored_row) begin
      ready_groups = 5'd0;
    end else if (written_row == last_stored_row) begin
      ready_groups = written_group + 5'd1;
    end else begin
      ready_groups = 5'd17;
    end
  end

  assign limit_groups = (live && ready_groups > arrived_groups) ? ready_groups : arrived_groups;

  // Streaming-row arrival
  logic  arrival;
  slot_t arrival_slot;

  assign arrival = grid_word && live && grid_row[1:0] == 2'b00 && grid_row[6:2] == dispatch_row + 5'd1;
  assign arrival_slot = slot_of(grid_group);

  // Prefetch queue
  logic [31:0] slot_word [QUEUE_DEPTH][5];
  logic [4:0]  slot_full [QUEUE_DEPTH];
  logic        slot_arrived;

  // Line-buffer ports, one set per macro
  logic        ram_p0_en [2];
  logic        ram_p0_write [2];
  logic [7:0]  ram_p0_addr [2];
  logic [31:0] ram_p0_wdata [2];
  logic [31:0] ram_p0_rdata [2];
  logic        ram_p1_en [2];
  logic [7:0]  ram_p1_addr [2];
  logic        ram_p1_ready [2];
  logic [31:0] ram_p1_rdata [2];

  logic [4:0]  read_group [2];
  logic        read_which [2];

  logic        return_valid [2][2];
  slot_t       return_slot [2][2];
  logic [1:0]  return_row [2][2];

  logic        write_now [2];
  logic        issue_port1 [2];
  logic        issue_port0 [2];
  logic [4:0]  second_group [2];
  logic        second_which [2];
  logic        reads_pending;

  // Read sequence per macro: two reads per group, rows 4r+i with (i+g) mod 2 equal to the
  // macro, lower row first. Port 1 takes the first read and port 0 the second unless it writes.
  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      write_now[macro] = grid_word && (grid_row[0] ^ grid_group[0]) == macro[0];
      second_which[macro] = !read_which[macro];
      second_group[macro] = read_which[macro] ? read_group[macro] + 5'd1 : read_group[macro];
      issue_port1[macro] = head_started && dispatch_row != 5'd16 && read_group[macro] < limit_groups
                           && 6'(read_group[macro]) < 6'(head_group) + 6'(QUEUE_DEPTH);
      issue_port0[macro] = issue_port1[macro] && !write_now[macro] && second_group[macro] < limit_groups
                           && 6'(second_group[macro]) < 6'(head_group) + 6'(QUEUE_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 2; macro++) begin
      if (flush || dispatch_reset || row_done) begin
        read_group[macro] <= 5'd0;
        read_which[macro] <= 1'b0;
      end else if (issue_port0[macro]) begin
        read_group[macro] <= read_group[macro] + 5'd1;
      end else if (issue_port1[macro]) begin
        read_group[macro] <= second_group[macro];
        read_which[macro] <= second_which[macro];
      end
    end
  end

  // Macro ports (every pin from a flop)
  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 2; macro++) begin
      if (flush) begin
        ram_p0_en[macro] <= 1'b0;
        ram_p0_write[macro] <= 1'b0;
        ram_p0_addr[macro] <= 8'd0;
        ram_p0_wdata[macro] <= 32'd0;
        ram_p1_en[macro] <= 1'b0;
        ram_p1_addr[macro] <= 8'd0;
      end else begin
        ram_p0_en[macro] <= write_now[macro] || issue_port0[macro];
        ram_p0_write[macro] <= write_now[macro];
        if (write_now[macro]) begin
          ram_p0_addr[macro] <= {grid_row[2:0], grid_group};
          ram_p0_wdata[macro] <= word_data;
        end else if (issue_port0[macro]) begin
          ram_p0_addr[macro] <= {dispatch_row[0], second_which[macro], macro[0] ^ second_group[macro][0], second_group[macro]};
        end
        ram_p1_en[macro] <= issue_port1[macro];
        if (issue_port1[macro]) begin
          ram_p1_addr[macro] <= {dispatch_row[0], read_which[macro], macro[0] ^ read_group[macro][0], read_group[macro]};
        end
      end
    end
  end

  scl_sram_256x32 u_ram0 (
    .clk      (clk),
    .p0_en    (ram_p0_en[0]),
    .p0_write (ram_p0_write[0]),
    .p0_mask  (4'hF),
    .p0_addr  (ram_p0_addr[0]),
    .p0_wdata (ram_p0_wdata[0]),
    .p0_rdata (ram_p0_rdata[0]),
    .p1_en    (ram_p1_en[0]),
    .p1_addr  (ram_p1_addr[0]),
    .p1_ready (ram_p1_ready[0]),
    .p1_rdata (ram_p1_rdata[0])
  );

  scl_sram_256x32 u_ram1 (
    .clk      (clk),
    .p0_en    (ram_p0_en[1]),
    .p0_write (ram_p0_write[1]),
    .p0_mask  (4'hF),
    .p0_addr  (ram_p0_addr[1]),
    .p0_wdata (ram_p0_wdata[1]),
    .p0_rdata (ram_p0_rdata[1]),
    .p1_en    (ram_p1_en[1]),
    .p1_addr  (ram_p1_addr[1]),
    .p1_ready (ram_p1_ready[1]),
    .p1_rdata (ram_p1_rdata[1])
  );

  // Prefetch reads only rows written in an earlier cycle, so port 1 is never held.
  port1_never_held: assert property (@(posedge clk) disable iff (flush)
    (ram_p1_en[0] -> ram_p1_ready[0]) && (ram_p1_en[1] -> ram_p1_ready[1]));

  // Read tags, aligned with the data two edges later. The port flops already hold the row and
  // group of each read, so only the returning stage has registers of its own.
  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 2; macro++) begin
      if (flush) begin
        return_valid[macro][0] <= 1'b0;
        return_valid[macro][1] <= 1'b0;
      end else begin
        return_valid[macro][0] <= ram_p0_en[macro] && !ram_p0_write[macro];
        return_valid[macro][1] <= ram_p1_en[macro];
      end
      return_slot[macro][0] <= slot_of(ram_p0_addr[macro][4:0]);
      return_row[macro][0] <= ram_p0_addr[macro][6:5];
      return_slot[macro][1] <= slot_of(ram_p1_addr[macro][4:0]);
      return_row[macro][1] <= ram_p1_addr[macro][6:5];
    end
  end

  assign reads_pending = (ram_p0_en[0] && !ram_p0_write[0]) || ram_p1_en[0]
                         || (ram_p0_en[1] && !ram_p0_write[1]) || ram_p1_en[1] || return_valid[0][0] || return_valid[0][1] || return_valid[1][0] || return_valid[1][1];

  // Lane windows
  logic [31:0] window_word [NUM_LANES][5];
  logic [39:0] fifth_column [NUM_LANES];
  logic        window_full [NUM_LANES];
  logic        fifth_full [NUM_LANES];
  logic [2:0]  lane_column [NUM_LANES];
  logic        issue [NUM_LANES];
  logic        issue_raw [NUM_LANES];
  logic        waiting_weights [NUM_LANES];
  logic        window_free [NUM_LANES];
  logic        fifth_free [NUM_LANES];
  logic        issue_allowed;
  logic        lanes_active_previous;
  logic        window_any;
  logic        pop;
  logic        finish_now;
  logic        idle;
  logic [2:0]  in_flight;

  assign issue_allowed = lanes_active_previous;

  always_comb begin
    finish_now = 1'b0;
    window_any = 1'b0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (lane_column[lane] == 3'd4) begin
        issue_raw[lane] = lane_ready[lane] && fifth_full[lane] && finished == {1'b0, lane_site[8*lane +: 4]};
      end else begin
        issue_raw[lane] = lane_ready[lane] && window_full[lane];
      end
      issue[lane] = issue_raw[lane] && issue_allowed;
      waiting_weights[lane] = !lane_ready[lane] && (window_full[lane] || fifth_full[lane]);
      window_free[lane] = !window_full[lane] || (issue[lane] && lane_column[lane] == 3'd3);
      fifth_free[lane] = !fifth_full[lane] || (issue[lane] && lane_column[lane] == 3'd4);
      finish_now = finish_now || (issue[lane] && lane_column[lane] == 3'd4);
      window_any = window_any || window_full[lane] || fifth_full[lane];
      col_valid[lane] = issue[lane];
      col_first[lane] = lane_column[lane] == 3'd0;
      col_last[lane] = lane_column[lane] == 3'd4;
    end
  end

  // Column pixels: pixel row i of column j is byte j of word i
  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (lane_column[lane] == 3'd4) begin
        col_pixels[40*lane +: 40] = fifth_column[lane];
      end else begin
        for (int row = 0; row < 5; row++) begin
          col_pixels[40*lane + 8*row +: 8] = window_word[lane][row][8*lane_column[lane][1:0] +: 8];
        end
      end
    end
  end

  // Group formation
  assign pop = head_group <= 5'd16 && slot_full[head_slot] == 5'h1F
               && (head_group == 5'd16 || window_free[head_lane])
               && (head_group == 5'd0 || fifth_free[previous_lane]);

  assign row_done = finish_now && finished == 5'd15;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (flush || dispatch_reset) begin
        window_full[lane] <= 1'b0;
        fifth_full[lane] <= 1'b0;
        lane_column[lane] <= 3'd0;
      end else begin
        if (pop && head_group != 5'd16 && head_lane == lane_t'(lane)) begin
          window_full[lane] <= 1'b1;
        end else if (issue[lane] && lane_column[lane] == 3'd3) begin
          window_full[lane] <= 1'b0;
        end
        if (pop && head_group != 5'd0 && previous_lane == lane_t'(lane)) begin
          fifth_full[lane] <= 1'b1;
        end else if (issue[lane] && lane_column[lane] == 3'd4) begin
          fifth_full[lane] <= 1'b0;
        end
        if (issue[lane]) begin
          lane_column[lane] <= (lane_column[lane] == 3'd4) ? 3'd0 : lane_column[lane] + 3'd1;
        end
      end
      if (pop && head_group != 5'd16 && head_lane == lane_t'(lane)) begin
        for (int row = 0; row < 5; row++) begin
          window_word[lane][row] <= slot_word[head_slot][row];
        end
      end
      if (pop && head_group != 5'd0 && previous_lane == lane_t'(lane)) begin
        for (int row = 0; row < 5; row++) begin
          fifth_column[lane][8*row +: 8] <= slot_word[head_slot][row][7:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush || dispatch_reset) begin
      dispatch_row <= 5'd0;
      finished <= 5'd0;
      head_group <= 5'd0;
      head_lane <= lane_t'(0);
      arrived_groups <= 5'd0;
    end else begin
      if (row_done) begin
        dispatch_row <= dispatch_row + 5'd1;
        finished <= 5'd0;
        head_group <= 5'd0;
        head_lane <= lane_t'(0);
        arrived_groups <= 5'd0;
      end else begin
        if (finish_now) begin
          finished <= finished + 5'd1;
        end
        if (pop) begin
          head_group <= head_group + 5'd1;
          head_lane <= next_lane(head_lane);
        end
        if (arrival) begin
          arrived_groups <= grid_group + 5'd1;
        end
      end
    end
  end

  // Queue slots
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      for (int row = 0; row < 4; row++) begin
        // Slot parity equals group parity, so each slot row has one source macro.
        if (flush || dispatch_reset || (pop && head_slot == slot_t'(slot))) begin
          slot_full[slot][row] <= 1'b0;
        end else if ((return_valid[(row + slot) % 2][0] && return_slot[(row + slot) % 2][0] == slot_t'(slot)
                      && return_row[(row + slot) % 2][0] == 2'(row))
                     || (return_valid[(row + slot) % 2][1] && return_slot[(row + slot) % 2][1] == slot_t'(slot)
                         && return_row[(row + slot) % 2][1] == 2'(row))) begin
          slot_full[slot][row] <= 1'b1;
        end
        if (return_valid[(row + slot) % 2][0] && return_slot[(row + slot) % 2][0] == slot_t'(slot)
            && return_row[(row + slot) % 2][0] == 2'(row)) begin
          slot_word[slot][row] <= ram_p0_rdata[(row + slot) % 2];
        end else if (return_valid[(row + slot) % 2][1] && return_slot[(row + slot) % 2][1] == slot_t'(slot)
                     && return_row[(row + slot) % 2][1] == 2'(row)) begin
          slot_word[slot][row] <= ram_p1_rdata[(row + slot) % 2];
        end
      end
      if (flush || dispatch_reset) begin
        slot_full[slot][4] <= 1'b0;
      end else if (arrival && arrival_slot == slot_t'(slot)) begin
        slot_full[slot][4] <= 1'b1;
      end else if (pop && head_slot == slot_t'(slot)) begin
        slot_full[slot][4] <= 1'b0;
      end
      if (arrival && arrival_slot == slot_t'(slot)) begin
        slot_word[slot][4] <= word_data;
      end
    end
  end

  // An arriving word always finds its slot free.
  arrival_has_slot: assert property (@(posedge clk) disable iff (flush)
    arrival |-> 6'(grid_group) < 6'(head_group) + 6'(QUEUE_DEPTH) + 6'(pop));

  always_comb begin
    slot_arrived = 1'b0;
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      slot_arrived = slot_arrived || slot_full[slot][4];
    end
  end

  // Idle when nothing can move any more (a closed image may leave sites that never complete)
  always_comb begin
    idle = !pop && !issue_port1[0] && !issue_port1[1] && !reads_pending;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      idle = idle && !issue_raw[lane] && !waiting_weights[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      in_flight <= 3'd0;
    end else if (col_valid != '0) begin
      in_flight <= 3'd5;
    end else if (in_flight != 3'd0) begin
      in_flight <= in_flight - 3'd1;
    end
  end

  // Image list and events
  logic       event_pending;
  logic       start_event;
  logic       end_event;
  logic [4:0] close_gap;

  assign event_pending = image_count != 3'd0 && (!head_started || head_ended);
  assign start_event = image_count != 3'd0 && !head_started && in_flight == 3'd0 && issue_allowed && close_gap == 5'd0;
  assign end_event = image_count != 3'd0 && head_started && head_ended && idle && in_flight == 3'd0
                     && issue_allowed && close_gap == 5'd0;
  assign dispatch_reset = start_event;

  always_ff @(posedge clk) begin
    if (flush) begin
      image_count <= 3'd0;
      image_head <= 2'd0;
      head_started <= 1'b0;
    end else begin
      if (end_event) begin
        image_head <= image_head + 2'd1;
        head_started <= 1'b0;
      end else if (start_event) begin
        head_started <= 1'b1;
      end
      if (word_valid && word_sof && !image_full) begin
        image_count <= image_count + 3'd1 - 3'(end_event);
      end else begin
        image_count <= image_count - 3'(end_event);
      end
    end
  end

  // The open image is always the last entry. A cam_sof closes it and adds the new image
  // behind it, which may itself end at once when its first row is a single word.
  always_ff @(posedge clk) begin
    if (word_valid && image_open && (word_sof || last_pixel || narrow)) begin
      entry_ended[image_tail] <= 1'b1;
      entry_closed[image_tail] <= !last_pixel;
    end
    if (word_valid && word_sof && !image_full) begin
      entry_image[image_tail + 2'd1] <= word_image;
      entry_ended[image_tail + 2'd1] <= narrow;
      entry_closed[image_tail + 2'd1] <= narrow;
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      close_gap <= 5'd0;
    end else if (end_event && head_closed) begin
      close_gap <= 5'(CLOSE_GAP);
    end else if (close_gap != 5'd0) begin
      close_gap <= close_gap - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= start_event || (end_event && head_closed);
    end
  end

  always_ff @(posedge clk) begin
    if (start_event || end_event) begin
      event_close <= end_event;
      event_image <= entry_image[image_head];
    end
  end

  // Clock-gate hint
  always_ff @(posedge clk) begin
    if (flush) begin
      lanes_active <= 1'b0;
      lanes_active_previous <= 1'b0;
    end else begin
      lanes_active <= arrival || slot_arrived || window_any || in_flight != 3'd0 || event_pending;
      lanes_active_previous <= lanes_active;
    end
  end

endmodule

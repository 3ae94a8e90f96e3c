// Flag monitor and flag_ready control

  typedef struct {
    int          image_index;
    logic        image;
    logic [3:0]  row;
    logic [63:0] data;
    bit          optional;
    bit          must_drop;
  } flag_entry_t;

  flag_entry_t flags_expected [$];
  longint      core_edge_count = 0;
  int          flags_received = 0;
  int          flags_dropped = 0;
  int          case_flags_received = 0;
  int          last_finished_image = -1;
  bit          flags_armed = 0;
  bit          flags_drops_allowed = 0;

  // flag_ready: 0 held high, 1 random, 2 held low, 3 long low stretches
  int          flag_ready_mode = 0;
  int          flag_ready_percent = 50;
  int          flag_stretch_left = 0;
  bit          flag_stretch_high = 0;

  // row 15 latency, from the clk_core edge count when the grid's last pixel was taken
  longint      grid_last_edge [int];
  int          latency_limit = 40;
  int          latency_max = 0;
  int          latency_images = 0;

  bit          flag_hold_pending = 0;
  logic [63:0] flag_held_data;
  logic [3:0]  flag_held_row;
  logic        flag_held_image;

  always @(posedge clk_core) begin
    core_edge_count++;
    if (flags_armed) begin
      if (flag_hold_pending && !core_episode) begin
        if (!flag_valid || flag_data !== flag_held_data || flag_row !== flag_held_row || flag_image !== flag_held_image)
          fail($sformatf("flag word changed while flag_ready was low: row %0d data %016h became valid %b row %0d data %016h",
                         flag_held_row, flag_held_data, flag_valid, flag_row, flag_data));
      end
      if (flag_valid && flag_ready)
        flag_word_received(flag_row, flag_image, flag_data);
      flag_hold_pending = flag_valid && !flag_ready;
      flag_held_data = flag_data;
      flag_held_row = flag_row;
      flag_held_image = flag_image;
    end
    case (flag_ready_mode)
      0: flag_ready <= #1.0 1'b1;
      1: flag_ready <= #1.0 (random_range(0, 99) < flag_ready_percent);
      2: flag_ready <= #1.0 1'b0;
      default: begin
        if (flag_stretch_left == 0) begin
          flag_stretch_high = !flag_stretch_high;
          flag_stretch_left = flag_stretch_high ? random_range(1, 20) : random_range(100, 1500);
        end
        flag_stretch_left--;
        flag_ready <= #1.0 flag_stretch_high;
      end
    endcase
  end

  // Remove what is left of one image's words, after a reset cut it.
  function automatic void flags_discard_image(int image_index);
    int kept;
    flag_entry_t remaining [$];
    kept = 0;
    foreach (flags_expected[i]) begin
      if (flags_expected[i].image_index == image_index)
        kept++;
      else
        remaining.push_back(flags_expected[i]);
    end
    flags_expected = remaining;
    if (kept > 0 && image_index > last_finished_image)
      last_finished_image = image_index;
  endfunction

  function automatic void flag_word_dropped(flag_entry_t expected);
    flags_dropped++;
    model.drop_count = model.bump(model.drop_count);
    if (expected.row == 4'd15 && expected.image_index > last_finished_image)
      last_finished_image = expected.image_index;
  endfunction

  function automatic void flag_word_received(logic [3:0] row, logic image, logic [63:0] data);
    flag_entry_t expected;
    forever begin
      while (flags_expected.size() > 0 && flags_expected[0].must_drop)
        flag_word_dropped(flags_expected.pop_front());
      if (flags_expected.size() == 0)
        fail($sformatf("flag word not expected: row %0d image %0d data %016h", row, image, data));
      expected = flags_expected[0];
      if (expected.row == row && expected.image == image && expected.data === data) begin
        void'(flags_expected.pop_front());
        flags_received++;
        case_flags_received++;
        if (row == 4'd15) begin
          if (expected.image_index > last_finished_image)
            last_finished_image = expected.image_index;
          if (grid_last_edge.exists(expected.image_index)) begin
            int latency;
            latency = int'(core_edge_count - grid_last_edge[expected.image_index]);
            grid_last_edge.delete(expected.image_index);
            begin
              latency_images++;
              if (latency > latency_max)
                latency_max = latency;
              if (latency > latency_limit)
                fail($sformatf("row 15 of image %0d left %0d clk_core edges after the grid's last pixel, limit %0d",
                               expected.image_index, latency, latency_limit));
            end
          end
        end
        return;
      end
      if (expected.optional) begin
        flags_discard_image(expected.image_index);
        continue;
      end
      if (flags_drops_allowed) begin
        flag_word_dropped(flags_expected.pop_front());
        case_flags_received++;
        continue;
      end
      fail($sformatf("flag word mismatch in image %0d: got row %0d image %0d data %016h, expected row %0d image %0d data %016h",
                     expected.image_index, row, image, data, expected.row, expected.image, expected.data));
    end
  endfunction

  // The row 15 latency counts only for words that flag_ready never held back.
  function automatic void set_flag_ready(int mode);
    if (mode != 0)
      grid_last_edge.delete();
    flag_ready_mode = mode;
  endfunction

  // Words of earlier images that have not arrived by now were dropped.
  function automatic void flags_settle_drops(int last_image);
    while (flags_expected.size() > 0 && flags_expected[0].image_index <= last_image)
      flag_word_dropped(flags_expected.pop_front());
  endfunction

  // Every word still expected may be lost to a reset; those that arrive must still be right.
  function automatic void flags_make_optional();
    foreach (flags_expected[i])
      flags_expected[i].optional = 1;
  endfunction

  // Wait until every expected word has arrived, or was lost where losing it is allowed.
  task automatic wait_flags_idle(input realtime quiet_ns);
    realtime last_change;
    int last_size;
    // Images still queued for the camera have no expected words yet.
    wait_stream_done();
    last_change = $realtime;
    last_size = flags_expected.size();
    while (flags_expected.size() > 0) begin
      if (flags_expected[0].must_drop) begin
        flag_word_dropped(flags_expected.pop_front());
        continue;
      end
      if (flags_expected.size() != last_size) begin
        last_size = flags_expected.size();
        last_change = $realtime;
      end
      if ($realtime - last_change > quiet_ns) begin
        if (flags_expected[0].optional) begin
          flags_discard_image(flags_expected[0].image_index);
          continue;
        end
        if (flags_drops_allowed) begin
          flag_word_dropped(flags_expected.pop_front());
          continue;
        end
        fail($sformatf("timed out waiting for flag words: %0d still expected, next row %0d of image %0d",
                       flags_expected.size(), flags_expected[0].row, flags_expected[0].image_index));
      end
      @(posedge clk_core);
    end
  endtask

  // Wait until this case has received a number of words.
  task automatic wait_case_flags(input int count);
    realtime last_change;
    int last_count;
    last_change = $realtime;
    last_count = case_flags_received;
    while (case_flags_received < count) begin
      if (case_flags_received != last_count) begin
        last_count = case_flags_received;
        last_change = $realtime;
      end
      if ($realtime - last_change > 200000.0)
        fail($sformatf("timed out waiting for flag words: %0d of %0d received in case %s", case_flags_received, count, case_name));
      @(posedge clk_core);
    end
  endtask

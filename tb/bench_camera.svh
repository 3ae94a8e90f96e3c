// Camera driver and beat monitor

  // One image as queued for the driver; its flags are predicted when its cam_sof is taken.
  class image_record;
    logic [83:0] beats [$];
    bit          has_vectors;
    logic [63:0] vector_words [16];
    logic        vector_image;
    int          case_image;
  endclass

  logic [83:0] cam_queue [$];
  image_record image_records [$];
  logic [83:0] cam_current;
  bit          cam_presenting = 0;
  bit          cam_gap_loaded = 0;
  int          cam_gap_left = 0;
  bit          cam_flush_request = 0;

  int          cam_images_started = 0;
  int          cam_current_image = -1;
  int          cam_beat_index = 0;
  int          cam_current_grid_last = -1;
  int          cam_grid_last_count = 0;

  bit          stall_count_enable = 0;
  bit          stall_counting = 0;
  longint      cam_stall_cycles = 0;

  // histogram states before and after each image, kept for reads during a stream
  bit          history_enabled = 0;
  int          history_base = 0;
  logic [7:0]  history_counts [0:511][0:1][0:255][0:15];

  // returns the index of the beat that carries the grid's last pixel, or -1
  function automatic int image_started(image_record record, int image_index);
    flag_entry_t entry;
    int grid_last;
    int slot;
    slot = image_index - history_base;
    if (history_enabled && slot >= 0 && slot < 512)
      for (int s = 0; s < 256; s++)
        for (int b = 0; b < 16; b++)
          history_counts[slot][0][s][b] = model.counts[s][b][7:0];
    grid_last = model.run_image(record.beats);
    if (reset_in_progress())
      model.last_image_uncertain();
    if (history_enabled && slot >= 0 && slot < 512)
      for (int s = 0; s < 256; s++)
        for (int b = 0; b < 16; b++)
          history_counts[slot][1][s][b] = model.counts[s][b][7:0];
    for (int r = 0; r < 16; r++) begin
      entry.image_index = image_index;
      entry.image = model.word_image;
      entry.row = r[3:0];
      entry.data = model.words[r];
      entry.optional = reset_in_progress();
      entry.must_drop = 0;
      if (record.has_vectors && (record.vector_words[r] !== model.words[r] || record.vector_image !== model.word_image))
        fail($sformatf("bench model and vectors disagree: case %s image %0d row %0d: vectors %016h, model %016h",
                       case_name, record.case_image, r, record.vector_words[r], model.words[r]));
      flags_expected.push_back(entry);
    end
    return grid_last;
  endfunction

  function automatic void cam_beat_accepted(logic [83:0] beat);
    if (beat[64]) begin
      image_record record;
      if (image_records.size() == 0)
        fail("bench: a cam_sof was taken with no image queued for it");
      record = image_records.pop_front();
      cam_current_image = cam_images_started;
      cam_images_started++;
      cam_beat_index = 0;
      cam_current_grid_last = image_started(record, cam_current_image);
    end else begin
      cam_beat_index++;
    end
    if (cam_current_image >= 0 && cam_beat_index == cam_current_grid_last) begin
      if (flag_ready_mode == 0)
        grid_last_edge[cam_current_image] = core_edge_count;
      cam_grid_last_count++;
    end
  endfunction

  // A beat is held until it is taken; the gap field gives idle cycles before it.
  always @(posedge clk_cam) begin
    if (stall_counting && cam_valid && !cam_ready)
      cam_stall_cycles++;
    if (cam_valid && cam_ready && cam_presenting) begin
      cam_beat_accepted(cam_current);
      cam_presenting = 0;
    end
    if (cam_flush_request) begin
      cam_queue.delete();
      image_records.delete();
      cam_presenting = 0;
      cam_gap_loaded = 0;
      cam_flush_request = 0;
    end
    if (!cam_presenting && cam_queue.size() > 0) begin
      if (!cam_gap_loaded) begin
        cam_gap_left = int'(cam_queue[0][83:68]);
        cam_gap_loaded = 1;
      end
      if (cam_gap_left > 0) begin
        cam_gap_left--;
      end else begin
        cam_current = cam_queue.pop_front();
        cam_gap_loaded = 0;
        cam_presenting = 1;
      end
    end
    if (cam_presenting) begin
      cam_valid <= #1.0 1'b1;
      cam_data <= #1.0 cam_current[63:0];
      cam_sof <= #1.0 cam_current[64];
      cam_eol <= #1.0 cam_current[65];
      cam_image <= #1.0 cam_current[66];
      if (cam_current[64] && stall_count_enable)
        stall_counting = 1;
    end else begin
      cam_valid <= #1.0 1'b0;
      cam_sof <= #1.0 1'b0;
      cam_eol <= #1.0 1'b0;
    end
  end

  // Queue one image; extra_gap adds idle cycles before its cam_sof.
  function automatic void queue_image(logic [83:0] beats [$], int extra_gap, image_record record);
    int gap;
    gap = int'(beats[0][83:68]) + extra_gap;
    beats[0][83:68] = (gap > 16'hFFFF) ? 16'hFFFF : gap[15:0];
    record.beats = beats;
    image_records.push_back(record);
    foreach (beats[i])
      cam_queue.push_back(beats[i]);
  endfunction

  task automatic wait_stream_done();
    while (cam_queue.size() > 0 || cam_presenting)
      @(posedge clk_cam);
  endtask

  // Drop what the driver still holds; takes effect at the next clk_cam edge.
  task automatic cam_flush();
    cam_flush_request = 1;
    @(posedge clk_cam);
    #0.1;
  endtask

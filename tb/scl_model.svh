// Bench model of the registers, tables, flags and histograms

class scl_model;

  // tables
  logic [7:0]  weight [256][32];
  logic [31:0] site_word [256];

  // registers
  logic        valley_enable;
  logic [4:0]  grid_x;
  logic [4:0]  grid_y;
  logic [15:0] dark_offset;
  logic [3:0]  pixel_shift;
  logic [20:0] hist_base;
  logic [4:0]  hist_shift;
  logic [7:0]  valley_min;
  int          image_count;
  int          closed_count;
  int          nofirst_count;
  int          drop_count;
  int          pixel_writes;

  // after a reset cut an image, each counter may be one short of the model
  int          counts_uncertain [3];

  // first-image register
  bit          first_valid;
  bit          first_occupied [256];

  // histograms, with one alternative per site after an uncertain event
  int          counts [256][16];
  int          alt_counts [256][16];
  bit          alt_valid [256];
  bit          unknown [256];
  int          counts_before_image [256][16];

  // image-level state before the last image, which the block shows until it finishes that image
  int          image_count_before;
  int          closed_count_before;
  int          nofirst_count_before;
  bit          first_valid_before;

  // results of the last image
  logic [63:0] words [16];
  logic        word_image;
  bit          closed;
  int          grid_last_beat;
  int          update_bin [256];
  longint      site_score [256];

  function new();
    for (int s = 0; s < 256; s++) begin
      for (int b = 0; b < 32; b++)
        weight[s][b] = 0;
      site_word[s] = 0;
      first_occupied[s] = 0;
    end
    clear_hist();
    reset_core();
  endfunction

  function automatic void reset_core();
    valley_enable = 0;
    grid_x = 0;
    grid_y = 0;
    dark_offset = 0;
    pixel_shift = 0;
    hist_base = 0;
    hist_shift = 0;
    valley_min = 0;
    image_count = 0;
    closed_count = 0;
    nofirst_count = 0;
    drop_count = 0;
    pixel_writes = 0;
    first_valid = 0;
    for (int i = 0; i < 3; i++)
      counts_uncertain[i] = 0;
  endfunction

  function automatic void reset_cam();
    first_valid = 0;
    pixel_writes = 0;
  endfunction

  // Take a counter value that resets may have left short, by at most one for each image they cut.
  function automatic bit resolve_count(logic [15:0] address, logic [31:0] value);
    int index;
    int current;
    index = (address - 16'h0024) / 4;
    if (index < 0 || index > 2 || counts_uncertain[index] == 0)
      return 0;
    current = (index == 0) ? image_count : (index == 1) ? closed_count : nofirst_count;
    if (int'(value) >= current || int'(value) < current - counts_uncertain[index]) begin
      if (int'(value) == current)
        counts_uncertain[index] = 0;
      return 0;
    end
    if (index == 0)
      image_count = int'(value);
    else if (index == 1)
      closed_count = int'(value);
    else
      nofirst_count = int'(value);
    counts_uncertain[index] = 0;
    return 1;
  endfunction

  function automatic void clear_hist();
    for (int s = 0; s < 256; s++) begin
      for (int b = 0; b < 16; b++) begin
        counts[s][b] = 0;
        alt_counts[s][b] = 0;
      end
      alt_valid[s] = 0;
      unknown[s] = 0;
    end
  endfunction

  // count saturating at 0xFFFF
  function automatic int bump(int value);
    return (value < 16'hFFFF) ? value + 1 : value;
  endfunction

  // AHB responses
  function automatic bit ahb_error(bit write, logic [15:0] address, logic [31:0] data, logic [2:0] size);
    if (size != 3'd2 || address[1:0] != 2'b00)
      return 1;
    if (address < 16'h0034) begin
      case (address)
        16'h0000: return write;
        16'h0008: return write && (data[4:0] > 5'd28 || data[1:0] != 2'b00);
        16'h000C: return write && data[19:16] > 4'd8;
        16'h0014: return write && data[4:0] > 5'd16;
        16'h0018: return !write;
        16'h0020: return write;
        default: return 0;
      endcase
    end
    if (address >= 16'h2000 && address < 16'h4400)
      return 0;
    if (address >= 16'h8000 && address < 16'h9000)
      return write;
    return 1;
  endfunction

  function automatic logic [31:0] ahb_read(logic [15:0] address);
    int s;
    int k;
    if (address >= 16'h2000 && address < 16'h4000) begin
      s = (address - 16'h2000) / 32;
      k = ((address - 16'h2000) % 32) / 4;
      return {weight[s][4*k+3], weight[s][4*k+2], weight[s][4*k+1], weight[s][4*k]};
    end
    if (address >= 16'h4000 && address < 16'h4400)
      return site_word[(address - 16'h4000) / 4];
    if (address >= 16'h8000 && address < 16'h9000) begin
      s = (address - 16'h8000) / 16;
      k = ((address - 16'h8000) % 16) / 4;
      return {counts[s][4*k+3][7:0], counts[s][4*k+2][7:0], counts[s][4*k+1][7:0], counts[s][4*k][7:0]};
    end
    case (address)
      16'h0000: return 32'h53434C01;
      16'h0004: return {31'b0, valley_enable};
      16'h0008: return {19'b0, grid_y, 3'b0, grid_x};
      16'h000C: return {12'b0, pixel_shift, dark_offset};
      16'h0010: return {11'b0, hist_base};
      16'h0014: return {27'b0, hist_shift};
      16'h001C: return {24'b0, valley_min};
      16'h0020: return {30'b0, first_valid, 1'b0};
      16'h0024: return image_count;
      16'h0028: return closed_count;
      16'h002C: return nofirst_count;
      16'h0030: return drop_count;
      default: return 0;
    endcase
  endfunction

  // counters and STATUS as they were before the last image
  function automatic logic [31:0] read_before_image(logic [15:0] address);
    case (address)
      16'h0020: return {30'b0, first_valid_before, 1'b0};
      16'h0024: return image_count_before;
      16'h0028: return closed_count_before;
      16'h002C: return nofirst_count_before;
      default: return ahb_read(address);
    endcase
  endfunction

  // alternative histogram word of a site, when it has one
  function automatic logic [31:0] alt_read(logic [15:0] address);
    int s;
    int k;
    s = (address - 16'h8000) / 16;
    k = ((address - 16'h8000) % 16) / 4;
    return {alt_counts[s][4*k+3][7:0], alt_counts[s][4*k+2][7:0], alt_counts[s][4*k+1][7:0], alt_counts[s][4*k][7:0]};
  endfunction

  function automatic void ahb_write(logic [15:0] address, logic [31:0] data);
    int s;
    int k;
    if (address >= 16'h2000 && address < 16'h4000) begin
      s = (address - 16'h2000) / 32;
      k = ((address - 16'h2000) % 32) / 4;
      for (int b = 0; b < 4; b++)
        weight[s][4*k+b] = data[8*b +: 8];
      return;
    end
    if (address >= 16'h4000 && address < 16'h4400) begin
      site_word[(address - 16'h4000) / 4] = data;
      return;
    end
    case (address)
      16'h0004: valley_enable = data[0];
      16'h0008: begin
        grid_x = data[4:0];
        grid_y = data[12:8];
      end
      16'h000C: begin
        dark_offset = data[15:0];
        pixel_shift = data[19:16];
        pixel_writes++;
      end
      16'h0010: begin
        hist_base = data[20:0];
        clear_hist();
      end
      16'h0014: begin
        hist_shift = data[4:0];
        clear_hist();
      end
      16'h0018: clear_hist();
      16'h001C: valley_min = data[7:0];
      16'h0024: begin
        image_count = 0;
        counts_uncertain[0] = 0;
      end
      16'h0028: begin
        closed_count = 0;
        counts_uncertain[1] = 0;
      end
      16'h002C: begin
        nofirst_count = 0;
        counts_uncertain[2] = 0;
      end
      16'h0030: drop_count = 0;
      default: ;
    endcase
  endfunction

  // histogram bin of a score or threshold
  function automatic int bin_of(longint value);
    longint b;
    if (value < longint'(hist_base))
      return 0;
    b = (value - longint'(hist_base)) >>> hist_shift;
    return (b > 15) ? 15 : int'(b);
  endfunction

  // A bin at 255 stays there and the site's bins are halved before its next update.
  function automatic void add_count(int s, int b, bit alternative);
    if (alternative) begin
      if (alt_counts[s][b] == 255) begin
        for (int i = 0; i < 16; i++)
          alt_counts[s][i] = alt_counts[s][i] >> 1;
        return;
      end
      alt_counts[s][b] = alt_counts[s][b] + 1;
      return;
    end
    if (counts[s][b] == 255) begin
      for (int i = 0; i < 16; i++)
        counts[s][i] = counts[s][i] >> 1;
      return;
    end
    counts[s][b] = counts[s][b] + 1;
  endfunction

  function automatic bit site_changed(int s);
    for (int b = 0; b < 16; b++)
      if (counts_before_image[s][b] != counts[s][b])
        return 1;
    return 0;
  endfunction


  // Score one image given as its camera beats, from its cam_sof on; returns grid_last_beat.
  function automatic int run_image(input logic [83:0] beats [$]);
    int gx;
    int gy;
    int dark;
    int shift;
    int q [65][65];
    bit got [65][65];
    bit raw_ok [16][16];
    longint raw [16][16];
    int row;
    int beat_in_row;
    int width;
    bit narrow;
    bit done;
    bit second;
    bit use_first;
    bit occupied [256];

    gx = grid_x;
    gy = grid_y;
    dark = dark_offset;
    shift = pixel_shift;
    image_count_before = image_count;
    closed_count_before = closed_count;
    nofirst_count_before = nofirst_count;
    first_valid_before = first_valid;
    second = beats[0][66];
    word_image = second;
    grid_last_beat = -1;
    for (int y = 0; y < 65; y++)
      for (int x = 0; x < 65; x++)
        got[y][x] = 0;

    // first image clears the valid bit at its cam_sof
    if (!second)
      first_valid = 0;

    // pixels of the grid, up to a close or the grid's last pixel
    row = 0;
    beat_in_row = 0;
    width = -1;
    narrow = 0;
    done = 0;
    for (int i = 0; i < beats.size(); i++) begin
      if (narrow || done)
        break;
      for (int p = 0; p < 4; p++) begin
        int x;
        int pixel;
        int value;
        x = 4 * beat_in_row + p;
        if (row >= gy && row <= gy + 64 && x >= gx && x <= gx + 64) begin
          pixel = int'(beats[i][16*p +: 16]);
          value = (pixel > dark) ? ((pixel - dark) >> shift) : 0;
          q[row-gy][x-gx] = (value > 255) ? 255 : value;
          got[row-gy][x-gx] = 1;
          if (row - gy == 64 && x - gx == 64) begin
            done = 1;
            grid_last_beat = i;
          end
        end
      end
      if (beats[i][65]) begin
        if (width < 0) begin
          width = 4 * (beat_in_row + 1);
          if (width < gx + 65)
            narrow = 1;
        end
        row++;
        beat_in_row = 0;
      end else begin
        beat_in_row++;
      end
    end
    closed = !done;

    // raw scores of the sites whose pixels all arrived
    for (int r = 0; r < 16; r++) begin
      for (int c = 0; c < 16; c++) begin
        int s;
        s = 16 * r + c;
        raw_ok[r][c] = !narrow;
        raw[r][c] = 0;
        for (int i = 0; i < 5; i++)
          for (int j = 0; j < 5; j++)
            if (!got[4*r+i][4*c+j])
              raw_ok[r][c] = 0;
        if (raw_ok[r][c])
          for (int i = 0; i < 5; i++)
            for (int j = 0; j < 5; j++)
              raw[r][c] += longint'(weight[s][5*j+i]) * longint'(q[4*r+i][4*c+j]);
      end
    end

    // decisions
    use_first = second && first_valid;
    for (int s = 0; s < 256; s++)
      for (int b = 0; b < 16; b++)
        counts_before_image[s][b] = counts[s][b];
    for (int r = 0; r < 16; r++) begin
      logic [63:0] word;
      word = 0;
      for (int c = 0; c < 16; c++) begin
        int s;
        bit final_site;
        logic [3:0] nibble;
        s = 16 * r + c;
        update_bin[s] = -1;
        site_score[s] = -1;
        occupied[s] = 0;
        final_site = raw_ok[r][c] && (r == 0 || raw_ok[r-1][c]) && (r == 15 || raw_ok[r+1][c])
                     && (c == 0 || raw_ok[r][c-1]) && (c == 15 || raw_ok[r][c+1]);
        if (!final_site) begin
          nibble = 4'b0010;
        end else begin
          longint leak;
          longint score;
          longint threshold;
          longint guard;
          leak = 0;
          if (r > 0)
            leak += longint'(weight[s][25]) * raw[r-1][c];
          if (c < 15)
            leak += longint'(weight[s][26]) * raw[r][c+1];
          if (r < 15)
            leak += longint'(weight[s][27]) * raw[r+1][c];
          if (c > 0)
            leak += longint'(weight[s][28]) * raw[r][c-1];
          leak = leak >>> 8;
          score = (raw[r][c] > leak) ? raw[r][c] - leak : 0;
          site_score[s] = score;
          threshold = longint'(site_word[s][23:0]);
          guard = 512 * longint'(site_word[s][30:24]);
          occupied[s] = (score >= threshold);
          nibble[0] = occupied[s];
          nibble[1] = (score >= threshold - guard) && (score < threshold + guard);
          nibble[2] = 0;
          nibble[3] = 0;
          if (second) begin
            if (use_first) begin
              nibble[3] = first_occupied[s];
              nibble[2] = occupied[s] && first_occupied[s];
            end else begin
              nibble[1] = 1;
            end
          end
          if (site_word[s][31]) begin
            update_bin[s] = bin_of(score);
            add_count(s, update_bin[s], 0);
            if (alt_valid[s])
              add_count(s, update_bin[s], 1);
          end
        end
        word[4*c +: 4] = nibble;
      end
      words[r] = word;
    end

    // image-level state; a second without a valid first counts as it starts, closed or not
    if (second && !use_first)
      nofirst_count = bump(nofirst_count);
    if (closed) begin
      closed_count = bump(closed_count);
      first_valid = 0;
    end else begin
      image_count = bump(image_count);
      if (!second) begin
        for (int s = 0; s < 256; s++)
          first_occupied[s] = occupied[s];
        first_valid = 1;
      end
    end
    return grid_last_beat;
  endfunction

  // The last image may have been cut, so each of its sites has either count.
  function automatic void last_image_uncertain();
    for (int i = 0; i < 3; i++)
      counts_uncertain[i]++;
    for (int s = 0; s < 256; s++) begin
      if (site_changed(s)) begin
        if (alt_valid[s]) begin
          unknown[s] = 1;
        end else begin
          for (int b = 0; b < 16; b++)
            alt_counts[s][b] = counts_before_image[s][b];
          alt_valid[s] = 1;
        end
      end
    end
  endfunction

  // A clear that ran while the last image was decided keeps that image's count or not.
  function automatic void clear_during_last_image();
    clear_hist();
    for (int s = 0; s < 256; s++) begin
      if (update_bin[s] >= 0) begin
        alt_counts[s][update_bin[s]] = 1;
        alt_valid[s] = 1;
      end
    end
  endfunction

  // valley search on one site; returns 1 when it writes
  function automatic bit valley_site(int s, output logic [23:0] threshold);
    int t;
    int lower;
    int upper;
    int valley;
    longint value;
    threshold = site_word[s][23:0];
    t = bin_of(longint'(site_word[s][23:0]));
    if (t == 0)
      return 0;
    lower = 0;
    for (int b = 1; b < t; b++)
      if (counts[s][b] > counts[s][lower])
        lower = b;
    upper = t;
    for (int b = t + 1; b < 16; b++)
      if (counts[s][b] > counts[s][upper])
        upper = b;
    if (counts[s][lower] < int'(valley_min) || counts[s][upper] < int'(valley_min))
      return 0;
    if (upper - lower < 2)
      return 0;
    valley = lower + 1;
    for (int b = lower + 2; b < upper; b++)
      if (counts[s][b] < counts[s][valley])
        valley = b;
    value = longint'(hist_base) + (longint'(valley) << hist_shift);
    threshold = (value > 64'hFFFFFF) ? 24'hFFFFFF : value[23:0];
    return 1;
  endfunction

  // passes of the search until no threshold moves
  function automatic void valley_settle();
    bit moved;
    logic [23:0] threshold;
    for (int pass = 0; pass < 32; pass++) begin
      moved = 0;
      for (int s = 0; s < 256; s++) begin
        if (valley_site(s, threshold) && threshold != site_word[s][23:0]) begin
          site_word[s][23:0] = threshold;
          moved = 1;
        end
      end
      if (!moved)
        break;
    end
  endfunction

endclass

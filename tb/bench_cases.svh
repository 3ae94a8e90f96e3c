// Vector cases from tests/cases: loading, a zero-time check against the bench model, and the script

  localparam int OP_END         = 8'h00;
  localparam int OP_WRITE       = 8'h01;
  localparam int OP_WRITE_ERROR = 8'h02;
  localparam int OP_READ        = 8'h03;
  localparam int OP_READ_ERROR  = 8'h04;
  localparam int OP_POLL        = 8'h05;
  localparam int OP_WAIT        = 8'h06;
  localparam int OP_STREAM      = 8'h07;
  localparam int OP_WAIT_FLAGS  = 8'h08;
  localparam int OP_WAIT_STREAM = 8'h09;
  localparam int OP_MARK        = 8'h0A;

  // where case_exec stops
  localparam int STOP_END       = 0;
  localparam int STOP_MARK1     = 1;
  localparam int STOP_MARK2     = 2;
  localparam int STOP_VALLEY_ON = 3;

  logic [31:0] case_meta [0:4];
  logic [83:0] case_beats [0:16383];
  logic [87:0] case_flags [0:8191];
  logic [87:0] case_script [0:8191];
  int          case_segment_start [0:63];
  int          case_segment_length [0:63];
  int          case_segment_count = 0;
  int          case_pc = 0;
  int          case_images_queued = 0;
  bit          case_pristine = 0;
  bit          weights_loaded = 0;
  realtime     hist_clear_time = -1.0e9;

  function automatic void case_load(string name);
    string path;
    int line_count;
    case_name = name;
    path = {"tests/cases/", name, "/"};
    for (int i = 0; i < 5; i++)
      case_meta[i] = 0;
    $readmemh({path, "meta.hex"}, case_meta);
    if (case_meta[2] == 0 || case_meta[0] > 16384 || case_meta[1] > 8192 || case_meta[2] > 8192 || case_meta[3] > 64)
      fail($sformatf("case %s: meta.hex missing or out of range (%0d beats, %0d flags, %0d script lines, %0d segments)",
                     name, case_meta[0], case_meta[1], case_meta[2], case_meta[3]));
    if (case_meta[0] > 0)
      $readmemh({path, "beats.hex"}, case_beats, 0, case_meta[0] - 1);
    if (case_meta[1] > 0)
      $readmemh({path, "flags.hex"}, case_flags, 0, case_meta[1] - 1);
    $readmemh({path, "script.hex"}, case_script, 0, case_meta[2] - 1);

    // segments end at C bit 3
    case_segment_count = 0;
    line_count = 0;
    for (int i = 0; i < int'(case_meta[0]); i++) begin
      if (line_count == 0) begin
        if (!case_beats[i][64])
          fail($sformatf("case %s: segment %0d does not begin with cam_sof", name, case_segment_count));
        case_segment_start[case_segment_count] = i;
      end
      line_count++;
      if (case_beats[i][67]) begin
        case_segment_length[case_segment_count] = line_count;
        case_segment_count++;
        line_count = 0;
      end
    end
    if (line_count != 0 || case_segment_count != int'(case_meta[3]))
      fail($sformatf("case %s: %0d segments in beats.hex, meta.hex says %0d", name, case_segment_count, case_meta[3]));

    // sixteen words per image, rows in order
    if (case_meta[1] != 16 * case_meta[4])
      fail($sformatf("case %s: %0d flag words for %0d images", name, case_meta[1], case_meta[4]));
    for (int i = 0; i < int'(case_meta[1]); i++)
      if (int'(case_flags[i][87:72]) != i / 16 || int'(case_flags[i][67:64]) != i % 16)
        fail($sformatf("case %s: flags.hex line %0d is image %0d row %0d", name, i, case_flags[i][87:72], case_flags[i][67:64]));

    case_dry_run();
    case_pc = 0;
    case_images_queued = 0;
    case_flags_received = 0;
    case_pristine = 1;
    note($sformatf("case %s: %0d images, %0d flag words, %0d script lines", name, case_meta[4], case_meta[1], case_meta[2]));
  endfunction

  function automatic void segment_beats(int segment, output logic [83:0] beats [$]);
    beats.delete();
    for (int i = 0; i < case_segment_length[segment]; i++)
      beats.push_back(case_beats[case_segment_start[segment] + i]);
  endfunction

  // The bench model must give what the vectors give before the block is asked for it.
  function automatic void case_dry_run();
    scl_model dry;
    int image;
    logic [7:0] op;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    logic [83:0] beats [$];
    // from the reset state, since a case writes all it depends on and the rest is at reset values
    dry = new();
    image = 0;
    for (int pc = 0; pc < int'(case_meta[2]); pc++) begin
      op = case_script[pc][87:80];
      address = case_script[pc][79:64];
      data = case_script[pc][63:32];
      mask = case_script[pc][31:0];
      case (op)
        OP_END:
          break;
        OP_WRITE: begin
          if (dry.ahb_error(1, address, data, 3'd2))
            fail($sformatf("case %s line %0d: WRITE %08h to 0x%04h, which the bench model answers with ERROR", case_name, pc, data, address));
          dry.ahb_write(address, data);
        end
        OP_WRITE_ERROR:
          if (!dry.ahb_error(1, address, data, 3'd2))
            fail($sformatf("case %s line %0d: WRITE_ERROR to 0x%04h, which the bench model answers with OKAY", case_name, pc, address));
        OP_READ, OP_POLL: begin
          if (dry.ahb_error(0, address, 0, 3'd2))
            fail($sformatf("case %s line %0d: read of 0x%04h, which the bench model answers with ERROR", case_name, pc, address));
          if (dry.valley_enable)
            dry.valley_settle();
          if (((dry.ahb_read(address) ^ data) & mask) != 0)
            fail($sformatf("case %s line %0d: read of 0x%04h expects %08h (mask %08h), the bench model gives %08h",
                           case_name, pc, address, data, mask, dry.ahb_read(address)));
        end
        OP_READ_ERROR:
          if (!dry.ahb_error(0, address, 0, 3'd2))
            fail($sformatf("case %s line %0d: READ_ERROR of 0x%04h, which the bench model answers with OKAY", case_name, pc, address));
        OP_STREAM:
          for (int repeat_index = 0; repeat_index < int'(data[31:16]); repeat_index++) begin
            for (int segment = int'(address); segment < int'(address) + int'(data[15:0]); segment++) begin
              segment_beats(segment, beats);
              void'(dry.run_image(beats));
              for (int r = 0; r < 16; r++)
                if (case_flags[16*image+r][63:0] !== dry.words[r] || case_flags[16*image+r][68] !== dry.word_image)
                  fail($sformatf("case %s image %0d row %0d: vectors %016h image %0d, bench model %016h image %0d",
                                 case_name, image, r, case_flags[16*image+r][63:0], case_flags[16*image+r][68],
                                 dry.words[r], dry.word_image));
              image++;
            end
          end
        OP_WAIT_FLAGS:
          if (int'(data) > 16 * image)
            fail($sformatf("case %s line %0d: waits for %0d flag words after %0d images", case_name, pc, data, image));
        default: ;
      endcase
    end
    if (image != int'(case_meta[4]))
      fail($sformatf("case %s: the script sends %0d images, meta.hex says %0d", case_name, image, case_meta[4]));
  endfunction

  // Queue one segment; its flags come from the vectors while the case runs untouched.
  function automatic void stream_segment(int segment, int extra_gap);
    image_record record;
    logic [83:0] beats [$];
    record = new();
    record.case_image = case_images_queued;
    record.has_vectors = case_pristine && 16 * case_images_queued + 15 < int'(case_meta[1]);
    if (record.has_vectors) begin
      for (int r = 0; r < 16; r++)
        record.vector_words[r] = case_flags[16*case_images_queued+r][63:0];
      record.vector_image = case_flags[16*case_images_queued][68];
    end
    case_images_queued++;
    segment_beats(segment, beats);
    queue_image(beats, extra_gap, record);
  endfunction

  task automatic case_read(input logic [15:0] address, input logic [31:0] data, input logic [31:0] mask);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    if (model.valley_enable)
      model.valley_settle();
    ahb_transfer(0, address, 0, 3'd2, HTRANS_NONSEQ, rdata, error, aborted);
    if (aborted || error)
      fail($sformatf("case %s line %0d: read of 0x%04h got %s", case_name, case_pc - 1, address, aborted ? "cut by hresetn" : "ERROR"));
    if (case_pristine) begin
      if (((rdata ^ data) & mask) != 0)
        fail($sformatf("case %s line %0d: read of 0x%04h returned %08h, vectors expect %08h (mask %08h)",
                       case_name, case_pc - 1, address, rdata, data, mask));
    end else begin
      check_read_data(address, rdata, mask);
    end
  endtask

  task automatic case_poll(input logic [15:0] address, input logic [31:0] data, input logic [31:0] mask);
    logic [31:0] rdata;
    logic [31:0] target;
    bit error;
    bit aborted;
    int polls;
    if (model.valley_enable)
      model.valley_settle();
    target = case_pristine ? data : model.ahb_read(address);
    polls = 0;
    forever begin
      ahb_transfer(0, address, 0, 3'd2, HTRANS_NONSEQ, rdata, error, aborted);
      if (aborted || error)
        fail($sformatf("case %s line %0d: poll of 0x%04h got %s", case_name, case_pc - 1, address, aborted ? "cut by hresetn" : "ERROR"));
      if (((rdata ^ target) & mask) == 0)
        break;
      polls++;
      if (polls > 50000)
        fail($sformatf("case %s line %0d: 0x%04h still %08h after 50000 polls, waiting for %08h (mask %08h)",
                       case_name, case_pc - 1, address, rdata, target, mask));
    end
  endtask

  task automatic case_write(input logic [15:0] address, input logic [31:0] data, input bit expect_error);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    ahb_transfer(1, address, data, 3'd2, HTRANS_NONSEQ, rdata, error, aborted);
    if (aborted || error != expect_error)
      fail($sformatf("case %s line %0d: write of %08h to 0x%04h got %s, expected %s", case_name, case_pc - 1, data, address,
                     aborted ? "cut by hresetn" : (error ? "ERROR" : "OKAY"), expect_error ? "ERROR" : "OKAY"));
    if (!error) begin
      model.ahb_write(address, data);
      if (address == 16'h0010 || address == 16'h0014 || address == 16'h0018)
        hist_clear_time = $realtime;
    end
  endtask

  // Run the script from where it stands to the given stop.
  task automatic case_exec(input int stop);
    logic [7:0] op;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    forever begin
      if (case_pc >= int'(case_meta[2]))
        fail($sformatf("case %s: script ran past its end", case_name));
      op = case_script[case_pc][87:80];
      address = case_script[case_pc][79:64];
      data = case_script[case_pc][63:32];
      mask = case_script[case_pc][31:0];
      if (stop == STOP_VALLEY_ON && op == OP_WRITE && address == 16'h0004 && data[0])
        return;
      case_pc++;
      case (op)
        OP_END: begin
          if (stop != STOP_END)
            fail($sformatf("case %s: script ended before its mark %0d", case_name, stop));
          return;
        end
        OP_WRITE:
          if (!(weights_loaded && address >= 16'h2000 && address < 16'h4000 && model.ahb_read(address) == data))
            case_write(address, data, 0);
        OP_WRITE_ERROR:
          case_write(address, data, 1);
        OP_READ:
          case_read(address, data, mask);
        OP_READ_ERROR: begin
          logic [31:0] rdata;
          bit error;
          bit aborted;
          ahb_transfer(0, address, 0, 3'd2, HTRANS_NONSEQ, rdata, error, aborted);
          if (aborted || !error)
            fail($sformatf("case %s line %0d: read of 0x%04h got OKAY, expected ERROR", case_name, case_pc - 1, address));
        end
        OP_POLL:
          case_poll(address, data, mask);
        OP_WAIT:
          repeat (int'(data))
            @(posedge hclk);
        OP_STREAM:
          for (int repeat_index = 0; repeat_index < int'(data[31:16]); repeat_index++)
            for (int segment = int'(address); segment < int'(address) + int'(data[15:0]); segment++)
              stream_segment(segment, 0);
        OP_WAIT_FLAGS:
          wait_case_flags(int'(data));
        OP_WAIT_STREAM:
          wait_stream_done();
        OP_MARK: begin
          if (data == 1)
            weights_loaded = 1;
          if (stop == int'(data))
            return;
        end
        default:
          fail($sformatf("case %s line %0d: unknown op %02h", case_name, case_pc - 1, op));
      endcase
    end
  endtask

  // A whole case from its first line
  task automatic run_case(input string name);
    case_load(name);
    case_exec(STOP_END);
    wait_flags_idle(20000.0);
  endtask

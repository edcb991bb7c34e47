// Foresail-FGE top-level testbench

module fge_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Case sizes
  localparam int StimLimit = 1 << 20;
  localparam int DenoisedLimit = 1 << 20;
  localparam int RecordLimit = 1 << 16;

  // Run control
  localparam int ErrorLimit = 10;
  localparam int InitialReset = 8;
  localparam int MinimumReset = 4;
  localparam int TailClocks = 4000;
  localparam int WatchdogClocks = 250000;

  // Flow-control limits
  // A drain ends at the first clock with smp_tready high after it has been low. If smp_tready does not fall within
  // DrainGrace clocks of the plane's last beat, the drain is taken as zero.
  localparam int DrainGrace = 4;
  localparam int LumaDrainLimit = 2400;
  localparam int ChromaDrainLimit = 1300;
  localparam int LastBeatWaitLimit = 1;
  localparam int SustainedMinimum = 16384;

  // Region (0, 0) is complete with the last sample of tile (1, 7), beat 1151 of a luma plane.
  localparam int FirstCommitBeat = 1151;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [15:0] scan_out;
  logic [31:0] smp_tdata = '0;
  logic        smp_tvalid = 1'b0;
  logic        smp_tready;
  logic [3:0]  smp_tuser = '0;
  logic        smp_tlast = 1'b0;
  logic [15:0] dn_tdata;
  logic        dn_tvalid;
  logic        dn_tready = 1'b1;
  logic [3:0]  dn_tuser;
  logic        dn_tlast;
  logic [63:0] rec_tdata;
  logic        rec_tvalid;
  logic        rec_tready = 1'b1;
  logic [3:0]  rec_tuser;
  logic        rec_tlast;

  fge dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (16'h0000),
    .scan_out   (scan_out),
    .smp_tdata  (smp_tdata),
    .smp_tvalid (smp_tvalid),
    .smp_tready (smp_tready),
    .smp_tuser  (smp_tuser),
    .smp_tlast  (smp_tlast),
    .dn_tdata   (dn_tdata),
    .dn_tvalid  (dn_tvalid),
    .dn_tready  (dn_tready),
    .dn_tuser   (dn_tuser),
    .dn_tlast   (dn_tlast),
    .rec_tdata  (rec_tdata),
    .rec_tvalid (rec_tvalid),
    .rec_tready (rec_tready),
    .rec_tuser  (rec_tuser),
    .rec_tlast  (rec_tlast)
  );

  // Clock
  real period_ns = 0.941;
  real high_ns = 0.470;
  real low_ns = 0.471;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // Case contents
  logic [63:0]  stim_words [StimLimit];
  logic [23:0]  dn_words [DenoisedLimit];
  logic [135:0] rec1_words [RecordLimit];
  logic [135:0] rec2_words [RecordLimit];
  logic [135:0] rec3_words [RecordLimit];
  logic [135:0] rec4_words [RecordLimit];
  logic [31:0]  count_words [6];
  int unsigned  stim_count = 0;
  int unsigned  dn_count = 0;
  int unsigned  rec_count [1:4] = '{0, 0, 0, 0};

  string test_name = "";
  string cases_dir = "tests/cases";
  string case_dir = "";

  // Run state
  longint slot = 0;
  int     errors = 0;
  bit     armed = 1'b0;
  bit     design_in_reset = 1'b0;
  logic [2:0] rst_past = 3'b111;
  bit     in_tail = 1'b0;
  int     tail_left = 0;
  longint idle_clocks = 0;
  longint watchdog_limit = WatchdogClocks;
  longint clock_limit = 0;
  bit     is_workload = 1'b0;

  // Stimulus driver
  typedef enum logic [2:0] {ItemNext, ItemGap, ItemOffer, ItemReset, ItemDone} item_state_t;
  item_state_t item_state = ItemReset;
  int unsigned item_index = 0;
  int unsigned item_wait = 0;
  logic [63:0] item_word = '0;
  bit case_dn_ready = 1'b1;
  bit case_rec_ready = 1'b1;
  bit startup = 1'b1;

  // Output patterns
  bit          dn_pattern_on = 1'b0;
  bit          rec_pattern_on = 1'b0;
  int unsigned random_state = 32'h2545_f491;
  bit          dn_pattern_level = 1'b1;
  int unsigned dn_pattern_left = 0;
  bit          rec_pattern_level = 1'b1;
  int unsigned rec_pattern_left = 0;

  // Input model
  int unsigned shadow_height = 2160;
  int unsigned shadow_stripes = 15;
  int unsigned active_height = 2160;
  int unsigned active_stripes = 15;
  bit          frame_open = 1'b0;
  bit          frame_seen = 1'b0;
  int unsigned frame_number = 0;
  int unsigned frame_planes = 0;
  int unsigned next_plane = 0;
  int unsigned stripe = 0;
  longint      frame_last_slot [int];

  bit          plane_open = 1'b0;
  int unsigned plane_code = 0;
  int unsigned plane_beats = 0;
  int unsigned plane_size = 0;
  int unsigned plane_stalls = 0;
  int unsigned pending_low = 0;
  int unsigned pending_wait = 0;
  bit          plane_dn_high = 1'b1;
  string       plane_text = "";
  int unsigned planes_closed = 0;

  bit          drain_active = 1'b0;
  bit          drain_low_seen = 1'b0;
  bit          drain_dn_high = 1'b1;
  longint      drain_start = 0;
  int unsigned drain_code = 0;
  string       drain_text = "";
  int          worst_luma_drain = -1;
  int          worst_chroma_drain = -1;
  int unsigned drains_unjudged = 0;

  bit          sustained_open = 1'b0;
  bit          sustained_done = 1'b0;
  int unsigned sustained_samples = 0;
  int unsigned sustained_stalls = 0;
  int unsigned sustained_pending = 0;

  // Output tracking
  int unsigned dn_index = 0;
  int unsigned dn_plane_beats = 0;
  int unsigned dn_planes = 0;
  bit          commit_seen = 1'b0;
  longint      commit_slot = 0;

  bit          record_open = 1'b0;
  int unsigned record_kind = 0;
  int unsigned record_beat = 0;
  int unsigned record_frame = 0;
  int unsigned rec_index [1:4] = '{0, 0, 0, 0};
  int unsigned rec_records [1:4] = '{0, 0, 0, 0};
  bit          totals_reported = 1'b0;
  bit          order_strict = 1'b0;
  bit          status_sent [int];
  bit          followers_sent [int];

  // Report an error
  function automatic void fail(string text);
    errors++;
    if (errors <= ErrorLimit)
      $display("ERROR clock %0d: %s", slot, text);
  endfunction

  function automatic string plane_name(int unsigned code);
    case (code)
      0: return "Y";
      1: return "Cb";
      2: return "Cr";
      default: return "code3";
    endcase
  endfunction

  function automatic string record_name(int unsigned kind);
    case (kind)
      1: return "STATUS";
      2: return "HISTOGRAM";
      3: return "TOTALS";
      4: return "READBACK";
      default: return "UNKNOWN";
    endcase
  endfunction

  function automatic int unsigned record_length(int unsigned kind);
    case (kind)
      1: return 3;
      2: return 17;
      3: return 326;
      4: return 2;
      default: return 0;
    endcase
  endfunction

  function automatic logic [135:0] expected_record(int unsigned kind, int unsigned index);
    case (kind)
      1: return rec1_words[index];
      2: return rec2_words[index];
      3: return rec3_words[index];
      default: return rec4_words[index];
    endcase
  endfunction

  // Step a xorshift generator, independent of $urandom seeding
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Stop the run. $finish takes effect only after this time step, so every caller returns at once.
  bit stopped = 1'b0;

  task automatic stop_run(string reason);
    if (!stopped)
      $display("BENCH FAIL %s", reason);
    stopped = 1'b1;
    $finish;
  endtask

  // Check one case file line by line
  function automatic bit is_hex(byte character);
    return (character >= "0" && character <= "9") || (character >= "a" && character <= "f")
        || (character >= "A" && character <= "F");
  endfunction

  task automatic check_file(input string path, input int shortest, input int longest, input int unsigned lines_expected);
    int    file;
    int    length;
    int    unsigned lines;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    lines = 0;
    while ($fgets(line, file) > 0) begin
      lines++;
      length = line.len();
      if (line[length - 1] == "\n")
        length--;
      if (length < shortest || length > longest) begin
        fail($sformatf("%s line %0d: %0d characters, expected %0d%s hex digits", path, lines, length, longest,
                       (shortest == longest) ? "" : " at most"));
        break;
      end
      for (int i = 0; i < length; i++) begin
        if (!is_hex(line[i])) begin
          fail($sformatf("%s line %0d: not a hex value", path, lines));
          break;
        end
      end
    end
    $fclose(file);
    if (errors == 0 && lines != lines_expected)
      fail($sformatf("%s has %0d lines, counts.hex says %0d", path, lines, lines_expected));
  endtask

  // Load and check the case
  task automatic load_case();
    string path;
    longint total_gap;

    case_dir = {cases_dir, "/", test_name};
    path = {case_dir, "/counts.hex"};
    check_file(path, 1, 8, 6);
    if (errors != 0) begin
      stop_run("case counts unreadable");
      return;
    end
    $readmemh(path, count_words);
    stim_count = count_words[0];
    dn_count = count_words[1];
    for (int kind = 1; kind <= 4; kind++)
      rec_count[kind] = count_words[kind + 1];
    if (stim_count > StimLimit || dn_count > DenoisedLimit || rec_count[1] > RecordLimit || rec_count[2] > RecordLimit
        || rec_count[3] > RecordLimit || rec_count[4] > RecordLimit) begin
      stop_run("case larger than the bench's arrays");
      return;
    end

    // Read the stimulus and expected beats
    check_file({case_dir, "/stim.hex"}, 16, 16, stim_count);
    check_file({case_dir, "/dn.hex"}, 6, 6, dn_count);
    for (int kind = 1; kind <= 4; kind++)
      check_file({case_dir, $sformatf("/rec%0d.hex", kind)}, 34, 34, rec_count[kind]);
    if (errors != 0) begin
      stop_run("case files unreadable");
      return;
    end
    if (stim_count != 0)
      $readmemh({case_dir, "/stim.hex"}, stim_words, 0, stim_count - 1);
    if (dn_count != 0)
      $readmemh({case_dir, "/dn.hex"}, dn_words, 0, dn_count - 1);
    if (rec_count[1] != 0)
      $readmemh({case_dir, "/rec1.hex"}, rec1_words, 0, rec_count[1] - 1);
    if (rec_count[2] != 0)
      $readmemh({case_dir, "/rec2.hex"}, rec2_words, 0, rec_count[2] - 1);
    if (rec_count[3] != 0)
      $readmemh({case_dir, "/rec3.hex"}, rec3_words, 0, rec_count[3] - 1);
    if (rec_count[4] != 0)
      $readmemh({case_dir, "/rec4.hex"}, rec4_words, 0, rec_count[4] - 1);

    // Check the reserved fields
    total_gap = 0;
    for (int unsigned i = 0; i < stim_count; i++) begin
      if (stim_words[i][44:40] != 0 || stim_words[i][34:32] != 0 || $countones(stim_words[i][47:45]) > 1)
        fail($sformatf("stim.hex line %0d: reserved bits set or two item kinds", i + 1));
      if (stim_words[i][47] && stim_words[i][63:48] < MinimumReset)
        fail($sformatf("stim.hex line %0d: reset shorter than %0d clocks", i + 1, MinimumReset));
      total_gap += stim_words[i][63:48];
    end
    for (int unsigned i = 0; i < dn_count; i++) begin
      if (dn_words[i][23:21] != 0)
        fail($sformatf("dn.hex line %0d: reserved bits set", i + 1));
    end
    for (int kind = 1; kind <= 4; kind++) begin
      for (int unsigned i = 0; i < rec_count[kind]; i++) begin
        if (expected_record(kind, i)[71:65] != 0)
          fail($sformatf("rec%0d.hex line %0d: reserved bits set", kind, i + 1));
      end
    end
    if (errors != 0) begin
      stop_run("case files malformed");
      return;
    end

    // Bound the whole run from the case size
    clock_limit = 1000000 + 4 * (total_gap + stim_count) + 8 * (dn_count + rec_count[1] + rec_count[2] + rec_count[3] + rec_count[4]);
    $display("case %s: %0d stimulus items, %0d denoised beats, records %0d/%0d/%0d/%0d beats", case_dir, stim_count, dn_count,
             rec_count[1], rec_count[2], rec_count[3], rec_count[4]);
  endtask

  // Follow frames and planes as the specification defines them
  function automatic int unsigned height_of(int unsigned value);
    int unsigned height;
    height = value & 32'hff8;
    return (height < 16) ? 16 : height;
  endfunction

  function automatic int unsigned stripes_of(int unsigned value);
    return ((value & 32'h1f) == 0) ? 1 : (value & 32'h1f);
  endfunction

  function automatic void start_drain(longint from);
    if (drain_active) begin
      $display("plane %s: drain cut short by the next plane end", drain_text);
      drains_unjudged++;
    end
    drain_active = 1'b1;
    drain_low_seen = 1'b0;
    drain_dn_high = plane_dn_high;
    drain_start = from;
    drain_code = plane_code;
    drain_text = plane_text;
  endfunction

  function automatic void end_drain(int clocks);
    int limit;
    limit = (drain_code == 0) ? LumaDrainLimit : ChromaDrainLimit;
    drain_active = 1'b0;
    if (!drain_dn_high) begin
      drains_unjudged++;
      $display("plane %s, drain %0d clocks under dn backpressure", drain_text, clocks);
      return;
    end
    $display("plane %s, drain %0d clocks", drain_text, clocks);
    if (drain_code == 0 && clocks > worst_luma_drain)
      worst_luma_drain = clocks;
    if (drain_code != 0 && clocks > worst_chroma_drain)
      worst_chroma_drain = clocks;
    if (clocks > limit)
      fail($sformatf("drain of %0d clocks after plane %s exceeds %0d", clocks, drain_text, limit));
  endfunction

  function automatic void close_frame(string reason);
    frame_open = 1'b0;
    $display("frame %0d input %s after %0d planes at clock %0d", frame_number, reason, frame_planes, slot);
  endfunction

  // End the open plane, whose drain counts from the clock after from_slot. A plane ended by a frame start or a wrong
  // plane code drains from that beat, because the design cannot see the end earlier. Stalls and drains are judged
  // only where dn_tready stayed high over the whole plane, because a freeze delays the pipeline until the plane ends.
  function automatic void close_plane(string how, longint from_slot);
    plane_open = 1'b0;
    planes_closed++;
    plane_text = $sformatf("%s frame %0d stripe %0d: %0d of %0d beats%s", plane_name(plane_code), frame_number, stripe,
                           plane_beats, plane_size, how);
    if (plane_dn_high && plane_stalls != 0)
      fail($sformatf("smp_tready fell for %0d clocks inside plane %s", plane_stalls, plane_text));
    else if (plane_stalls != 0)
      plane_text = {plane_text, $sformatf(", %0d clocks not ready under dn backpressure", plane_stalls)};
    if (sustained_open) begin
      sustained_open = 1'b0;
      sustained_done = 1'b1;
      sustained_samples = plane_beats;
    end
    start_drain(from_slot + 1);
  endfunction

  function automatic void open_plane(int unsigned code);
    plane_open = 1'b1;
    plane_code = code;
    plane_beats = 0;
    plane_size = (code == 0) ? 256 * active_height : 64 * active_height;
    plane_stalls = 0;
    pending_low = 0;
    pending_wait = 0;
    plane_dn_high = dn_tready;
    frame_planes++;
    if (is_workload && code == 0 && !sustained_done) begin
      sustained_open = 1'b1;
      sustained_stalls = 0;
      sustained_pending = 0;
    end
  endfunction

  // Count stalls up to the second to last beat of a full plane. From there smp_tready alternates until the
  // last beat arrives, so the last beat is only held to a wait limit.
  function automatic void count_plane_beat(logic last);
    plane_beats++;
    if (plane_beats < plane_size)
      plane_stalls += pending_low;
    else if (plane_dn_high && pending_wait > LastBeatWaitLimit)
      fail($sformatf("last beat of plane %s frame %0d stripe %0d waited %0d clocks", plane_name(plane_code), frame_number,
                     stripe, pending_wait));
    pending_low = 0;
    pending_wait = 0;
    if (sustained_open) begin
      sustained_stalls += sustained_pending;
      sustained_pending = 0;
    end
    frame_last_slot[frame_number] = slot;
    if (plane_beats == plane_size) begin
      close_plane("", slot);
      next_plane = (plane_code + 1) % 3;
      if (plane_code == 2)
        stripe++;
      if (plane_code == 2 && stripe == active_stripes)
        close_frame("complete");
    end else if (last) begin
      close_plane(", ended by an early tlast", slot);
      close_frame("ended by a short plane");
    end
  endfunction

  function automatic void start_frame();
    if (frame_open && plane_open)
      close_plane(", ended by a frame start", slot);
    if (frame_open)
      close_frame("ended by a frame start");
    active_height = height_of(shadow_height);
    active_stripes = stripes_of(shadow_stripes);
    frame_number = frame_seen ? ((frame_number + 1) & 32'hffff) : 0;
    frame_seen = 1'b1;
    frame_open = 1'b1;
    frame_planes = 0;
    next_plane = 0;
    stripe = 0;
    $display("frame %0d starts at clock %0d: height %0d, %0d stripes", frame_number, slot, active_height, active_stripes);
  endfunction

  function automatic void accept_input(logic [31:0] data, logic [3:0] user, logic last);
    int unsigned code;
    if (user[0]) begin
      if (data[31:24] == 8'h00)
        shadow_height = data[11:0];
      if (data[31:24] == 8'h01)
        shadow_stripes = data[4:0];
      return;
    end
    code = user[3:2];
    if (user[1]) begin
      start_frame();
      if (code != 0) begin
        $display("NOTE frame start with plane code %0d: the plane checks skip this frame", code);
        frame_open = 1'b0;
        return;
      end
      open_plane(code);
      count_plane_beat(last);
      return;
    end
    if (!frame_open)
      return;
    if (plane_open && code != plane_code) begin
      close_plane($sformatf(", ended by plane code %0d", code), slot);
      close_frame("ended by a wrong plane code");
      return;
    end
    if (!plane_open && code != next_plane) begin
      close_frame($sformatf("ended by plane code %0d", code));
      return;
    end
    if (!plane_open)
      open_plane(code);
    count_plane_beat(last);
  endfunction

  // Forget the input side at a reset item
  function automatic void reset_model();
    if (drain_active) begin
      $display("plane %s, drain cut by reset", drain_text);
      drains_unjudged++;
    end
    if (plane_open)
      $display("plane %s frame %0d cut by reset after %0d beats", plane_name(plane_code), frame_number, plane_beats);
    drain_active = 1'b0;
    plane_open = 1'b0;
    sustained_open = 1'b0;
    frame_open = 1'b0;
    frame_seen = 1'b0;
    shadow_height = 2160;
    shadow_stripes = 15;
  endfunction

  // Drive the sample stream and rst_n for one clock
  function automatic bit drive_stimulus();
    forever begin
      case (item_state)
        ItemNext: begin
          if (item_index >= stim_count) begin
            item_state = ItemDone;
            continue;
          end
          item_word = stim_words[item_index];
          item_wait = item_word[63:48];
          if (item_word[47]) begin
            item_state = ItemReset;
            $display("reset for %0d clocks at clock %0d", item_wait, slot);
            reset_model();
          end else begin
            item_state = ItemGap;
          end
        end
        ItemGap: begin
          if (item_wait != 0) begin
            item_wait--;
            smp_tvalid = 1'b0;
            return 1'b1;
          end
          if (item_word[46] || item_word[45]) begin
            if (item_word[46])
              case_rec_ready = item_word[0];
            if (item_word[45])
              case_dn_ready = item_word[0];
            item_index++;
            item_state = ItemNext;
            continue;
          end
          smp_tdata = item_word[31:0];
          smp_tuser = item_word[38:35];
          smp_tlast = item_word[39];
          smp_tvalid = 1'b1;
          item_state = ItemOffer;
          return 1'b1;
        end
        ItemOffer: begin
          return 1'b0;
        end
        ItemReset: begin
          if (item_wait != 0) begin
            item_wait--;
            rst_n = 1'b0;
            smp_tvalid = 1'b0;
            return 1'b1;
          end
          rst_n = 1'b1;
          if (!startup)
            item_index++;
          startup = 1'b0;
          item_state = ItemNext;
        end
        default: begin
          smp_tvalid = 1'b0;
          return 1'b0;
        end
      endcase
    end
  endfunction

  // Drive the ready inputs for one clock
  function automatic void drive_readies();
    if (dn_pattern_left == 0) begin
      case (next_random() % 100)
        0, 1: begin
          dn_pattern_level = 1'b0;
          dn_pattern_left = 256 + next_random() % 1024;
        end
        default: begin
          if (dn_pattern_level) begin
            dn_pattern_level = 1'b0;
            dn_pattern_left = 1 + next_random() % 8;
          end else begin
            dn_pattern_level = 1'b1;
            dn_pattern_left = (next_random() % 5 == 0) ? 64 + next_random() % 1024 : 1 + next_random() % 32;
          end
        end
      endcase
    end
    dn_pattern_left--;
    if (rec_pattern_left == 0) begin
      if (next_random() % 100 == 0) begin
        rec_pattern_level = 1'b0;
        rec_pattern_left = 128 + next_random() % 512;
      end else begin
        rec_pattern_level = !rec_pattern_level;
        rec_pattern_left = rec_pattern_level ? 1 + next_random() % 32 : 1 + next_random() % 16;
      end
    end
    rec_pattern_left--;
    dn_tready = in_tail || (case_dn_ready && (!dn_pattern_on || dn_pattern_level));
    rec_tready = in_tail || (case_rec_ready && (!rec_pattern_on || rec_pattern_level));
  endfunction

  // Check one denoised beat
  function automatic void check_denoised();
    logic [20:0] seen;
    logic [20:0] wanted;
    seen = {dn_tlast, dn_tuser, dn_tdata};
    if (dn_index >= dn_count) begin
      fail($sformatf("extra denoised beat %0d: tdata %h tuser %h tlast %0d", dn_index, dn_tdata, dn_tuser, dn_tlast));
    end else begin
      wanted = dn_words[dn_index][20:0];
      if (seen != wanted)
        fail($sformatf("denoised beat %0d (plane beat %0d): got tdata %h tuser %h tlast %0d, expected tdata %h tuser %h tlast %0d",
                       dn_index, dn_plane_beats, seen[15:0], seen[19:16], seen[20], wanted[15:0], wanted[19:16], wanted[20]));
    end
    if (!commit_seen && dn_tuser[3:2] == 2'd0 && dn_plane_beats == FirstCommitBeat) begin
      commit_seen = 1'b1;
      commit_slot = slot;
    end
    dn_index++;
    dn_plane_beats++;
    if (dn_tlast) begin
      $display("dn plane %s done: %0d beats at clock %0d (%0d of %0d expected beats)", plane_name(dn_tuser[3:2]), dn_plane_beats,
               slot, dn_index, dn_count);
      dn_planes++;
      dn_plane_beats = 0;
    end
  endfunction

  // Print the region figures that the ports show
  function automatic void report_totals(int unsigned frame, int unsigned regions);
    totals_reported = 1'b1;
    $display("INFO totals_regions_fitted %0d", regions);
    if (frame_last_slot.exists(frame))
      $display("INFO totals_after_last_beat %0d", slot - frame_last_slot[frame]);
    if (commit_seen && regions != 0)
      $display("INFO region_period_at_most %0d", (slot - commit_slot) / regions);
  endfunction

  // Check a frame's STATUS against its HISTOGRAM and TOTALS
  // The three become ready at the same frame end or later, and STATUS ranks above both, so a frame's STATUS
  // never follows them. A STATUS dropped by a full queue never comes at all, which only the strict runs forbid.
  function automatic void check_order(int unsigned kind, int unsigned frame);
    if (kind == 1) begin
      if (followers_sent.exists(frame))
        fail($sformatf("STATUS of frame %0d after its HISTOGRAM or TOTALS", frame));
      status_sent[frame] = 1'b1;
    end else if (kind == 2 || kind == 3) begin
      if (order_strict && !status_sent.exists(frame))
        fail($sformatf("%s of frame %0d before its STATUS", record_name(kind), frame));
      followers_sent[frame] = 1'b1;
    end
  endfunction

  // Check one record beat
  function automatic void check_record();
    logic [135:0] wanted;
    logic [63:0]  mask;
    int unsigned  kind;
    int unsigned  index;

    // Open a record at its header
    if (!record_open) begin
      record_open = 1'b1;
      record_kind = rec_tuser;
      record_beat = 0;
      record_frame = rec_tdata[63:48];
      if (record_length(record_kind) == 0)
        fail($sformatf("record with unknown type %0d", record_kind));
      else if (rec_tdata[47:40] != record_kind)
        fail($sformatf("%s header carries type %0d", record_name(record_kind), rec_tdata[47:40]));
      check_order(record_kind, record_frame);
    end else if (rec_tuser != record_kind) begin
      fail($sformatf("rec_tuser changed from %0d to %0d in beat %0d of a record", record_kind, rec_tuser, record_beat));
    end
    kind = record_kind;

    // Compare with the expected beats of its type
    if (record_length(kind) != 0) begin
      index = rec_index[kind];
      if (index >= rec_count[kind]) begin
        fail($sformatf("extra %s beat: %h", record_name(kind), rec_tdata));
      end else begin
        wanted = expected_record(kind, index);
        mask = wanted[135:72];
        if (((rec_tdata ^ wanted[63:0]) & mask) != 0 || rec_tlast != wanted[64])
          fail($sformatf("%s line %0d (record beat %0d): got %h tlast %0d, expected %h tlast %0d under mask %h", record_name(kind),
                         index + 1, record_beat, rec_tdata, rec_tlast, wanted[63:0], wanted[64], mask));
      end
      rec_index[kind]++;
      if (rec_tlast != (record_beat == record_length(kind) - 1))
        fail($sformatf("%s record: rec_tlast %0d on beat %0d of %0d", record_name(kind), rec_tlast, record_beat,
                       record_length(kind)));
      if (kind == 3 && record_beat == 0 && is_workload && !totals_reported)
        report_totals(rec_tdata[63:48], rec_tdata[15:0]);
    end

    // Close it at rec_tlast
    record_beat++;
    if (rec_tlast) begin
      record_open = 1'b0;
      if (record_length(kind) != 0)
        rec_records[kind]++;
      if (kind != 4)
        $display("record %s frame %0d done at clock %0d", record_name(kind), record_frame, slot);
    end
  endfunction

  // Print the run's figures and verdict
  task automatic finish_run();
    if (record_open)
      fail($sformatf("%s record left open after %0d beats", record_name(record_kind), record_beat));
    if (drain_active)
      fail($sformatf("smp_tready did not rise after plane %s", drain_text));
    if (worst_luma_drain >= 0)
      $display("INFO worst_drain_luma %0d", worst_luma_drain);
    if (worst_chroma_drain >= 0)
      $display("INFO worst_drain_chroma %0d", worst_chroma_drain);
    if (drains_unjudged != 0)
      $display("INFO drains_not_judged %0d", drains_unjudged);
    $display("records received: %0d status, %0d histogram, %0d totals, %0d read-back", rec_records[1], rec_records[2],
             rec_records[3], rec_records[4]);
    if (is_workload) begin
      if (!sustained_done)
        fail("the workload has no complete luma plane");
      if (!totals_reported)
        $display("INFO no TOTALS record, so no region figures");
      $display("FIGURE sustained_samples %0d", sustained_samples);
      $display("FIGURE sustained_stalls %0d", sustained_stalls);
      if (sustained_stalls > 0)
        fail($sformatf("%0d stall clocks in the sustained window", sustained_stalls));
      if (sustained_samples < SustainedMinimum)
        fail($sformatf("%0d samples in the sustained window, fewer than %0d", sustained_samples, SustainedMinimum));
    end
    if (errors != 0) begin
      stop_run($sformatf("%0d errors in run %s", errors, test_name));
      return;
    end
    $display("run %s passed at clock %0d", test_name, slot);
    $display("BENCH PASS");
    stopped = 1'b1;
    $finish;
  endtask

  // One clock, evaluated at the falling edge for the next rising edge
  task automatic step();
    bit progressed;
    bit smp_fire;
    bit dn_fire;
    bit rec_fire;
    bit was_in_reset;

    if (stopped)
      return;
    slot++;

    // Follow the design's reset, which acts two clocks after rst_n is sampled
    was_in_reset = design_in_reset;
    design_in_reset = !rst_past[2];
    if (design_in_reset)
      armed = 1'b1;
    if (design_in_reset && !was_in_reset && record_open) begin
      $display("NOTE %s record cut by reset after %0d beats", record_name(record_kind), record_beat);
      record_open = 1'b0;
    end
    if (design_in_reset) begin
      status_sent.delete();
      followers_sent.delete();
    end
    if (design_in_reset)
      dn_plane_beats = 0;

    // Drive this clock
    progressed = drive_stimulus();
    drive_readies();
    rst_past = {rst_past[1:0], rst_n};
    smp_fire = smp_tvalid && smp_tready;
    dn_fire = armed && dn_tvalid && dn_tready;
    rec_fire = armed && rec_tvalid && rec_tready;

    // Measure drains and stalls
    if (drain_active && slot >= drain_start) begin
      drain_dn_high &= dn_tready;
      if (!smp_tready)
        drain_low_seen = 1'b1;
      else if (drain_low_seen)
        end_drain(slot - drain_start);
      else if (slot - drain_start >= DrainGrace)
        end_drain(0);
    end
    if (plane_open) begin
      plane_dn_high &= dn_tready;
      if (!drain_active && !smp_tready)
        pending_low++;
      if (!drain_active && smp_tvalid && !smp_tready)
        pending_wait++;
    end
    if (sustained_open && smp_tvalid && !smp_tready)
      sustained_pending++;

    // Take the transfers of the coming rising edge
    if (smp_fire) begin
      accept_input(smp_tdata, smp_tuser, smp_tlast);
      item_index++;
      item_state = ItemNext;
    end
    if (dn_fire)
      check_denoised();
    if (rec_fire)
      check_record();
    if (errors >= ErrorLimit) begin
      stop_run($sformatf("%0d errors, stopped early", errors));
      return;
    end

    // Watch for a hang
    if (progressed || smp_fire || dn_fire || rec_fire)
      idle_clocks = 0;
    else
      idle_clocks++;
    if (idle_clocks > watchdog_limit || slot > clock_limit) begin
      stop_run($sformatf("time-out at clock %0d: stimulus item %0d of %0d, denoised %0d of %0d, records %0d/%0d %0d/%0d %0d/%0d %0d/%0d",
                         slot, item_index, stim_count, dn_index, dn_count, rec_index[1], rec_count[1], rec_index[2], rec_count[2],
                         rec_index[3], rec_count[3], rec_index[4], rec_count[4]));
      return;
    end

    // Watch for extra beats after the last expected one
    if (!in_tail && item_state == ItemDone && dn_index >= dn_count && rec_index[1] >= rec_count[1] && rec_index[2] >= rec_count[2]
        && rec_index[3] >= rec_count[3] && rec_index[4] >= rec_count[4]) begin
      in_tail = 1'b1;
      tail_left = TailClocks;
      $display("all expected beats received at clock %0d, watching %0d more clocks", slot, TailClocks);
    end else if (in_tail) begin
      tail_left--;
      if (tail_left == 0)
        finish_run();
    end
  endtask

  // Set up the run and load its case
  task automatic start_run();
    if (!$value$plusargs("test=%s", test_name)) begin
      stop_run("no +test=NAME given");
      return;
    end
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("watchdog=%d", watchdog_limit));
    case (test_name)
      "workload", "config", "planes", "dn_backpressure", "rec_backpressure", "queue_full", "edges", "reset",
      "short_planes", "input_pauses", "saturation", "record_order": ;
      default: begin
        stop_run({"unknown test ", test_name});
        return;
      end
    endcase
    is_workload = (test_name == "workload");
    dn_pattern_on = (test_name == "dn_backpressure");
    rec_pattern_on = (test_name == "rec_backpressure");
    order_strict = (test_name == "record_order");
    if (dn_pattern_on)
      random_state = 32'h6b8b_4567;
    if (rec_pattern_on)
      random_state = 32'h327b_23c6;
    void'($value$plusargs("seed=%d", random_state));
    if (random_state == 0)
      random_state = 1;
    void'($value$plusargs("period_ns=%f", period_ns));
    $display("test %s, clock period %0.3f ns", test_name, period_ns);
    if (dn_pattern_on || rec_pattern_on)
      $display("ready pattern seed %0d", random_state);
    load_case();
    if (stopped)
      return;

    // Hold reset for the first clocks, the first of them from time zero
    startup = 1'b1;
    item_state = ItemReset;
    item_wait = InitialReset - 1;
    item_index = 0;
    rst_n = 1'b0;
    slot = 1;
    rst_past = {rst_past[1:0], 1'b0};
  endtask

  // Run
  initial begin
    start_run();
    while (!stopped) begin
      @(negedge clk);
      step();
    end
  end

  // Stream rules
  assert property (@(posedge clk) armed && dn_tvalid && !dn_tready
                   |=> design_in_reset || (dn_tvalid && $stable({dn_tdata, dn_tuser, dn_tlast})))
    else fail("dn stream changed while dn_tvalid was high and dn_tready low");

  assert property (@(posedge clk) armed && rec_tvalid && !rec_tready
                   |=> design_in_reset || (rec_tvalid && $stable({rec_tdata, rec_tuser, rec_tlast})))
    else fail("rec stream changed while rec_tvalid was high and rec_tready low");

  assert property (@(posedge clk) armed && smp_tvalid && !smp_tready
                   |=> smp_tvalid && $stable({smp_tdata, smp_tuser, smp_tlast}))
    else fail("the bench changed the sample stream while it was stalled");

  assert property (@(posedge clk) design_in_reset |-> !smp_tready && !dn_tvalid && !rec_tvalid)
    else fail("a stream is active while the design is in reset");

endmodule

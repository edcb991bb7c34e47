// Covariance fitter and frame totals

module fge_covar #(
  parameter int LANES = 6
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  test_mode,

  // queue head
  input  logic                  head_waiting,
  input  logic                  head_committed,
  input  logic [2:0]            head_slot,
  input  logic [15:0]           head_frame,
  output logic                  fit_start,
  output logic                  fit_release,
  output logic [3:0]            fit_read,
  output logic [3:0][6:0]       fit_read_address,
  input  logic [3:0][3:0][10:0] fit_read_residual,

  // frame ends
  input  logic                  frame_end,
  input  logic [15:0]           frame_end_number,

  // totals read-out
  output logic                  totals_ready,
  output logic [15:0]           totals_frame,
  output logic [15:0]           totals_regions,
  input  logic                  totals_start,
  output logic                  totals_valid,
  output logic [41:0]           totals_data,
  input  logic                  totals_take
);

  localparam int Terms = 325;
  localparam int Groups = (Terms + LANES - 1) / LANES;
  localparam logic [6:0] LastGroup = 7'(Groups - 1);
  localparam logic [6:0] LastWord = 7'd108;
  localparam logic [3:0] LaneCount = 4'(LANES);
  localparam logic [6:0] WordStep = 7'(LANES / 3);
  localparam logic [2:0] FieldStep = 3'(LANES % 3);
  localparam logic [3:0] LastCount = 4'(Terms - (Groups - 1) * LANES);
  localparam int UpdateWidth = $clog2(LANES + 1);

  // Sequencer
  logic        row_active;
  logic [2:0]  row;
  logic [4:0]  step;
  logic [6:0]  group;
  logic [6:0]  group_word;
  logic [1:0]  group_field;
  logic        fit_valid;
  logic [2:0]  fit_slot;
  logic [15:0] fit_frame;
  logic        next_valid;
  logic [2:0]  next_slot;
  logic [15:0] next_frame;

  logic        last_group;
  logic        row_end;
  logic        region_row;
  logic        next_real;
  logic        load_window;
  logic        group_load;
  logic        parked;
  logic        position_first;
  logic        position_last;
  logic [2:0]  next_row;
  logic [2:0]  field_sum;

  // Bank ownership
  logic [1:0]       owner_valid;
  logic [1:0][15:0] owner_frame;
  logic [1:0][15:0] bank_regions;
  logic             head_bank;
  logic             bank_free;

  // Window
  logic [3:0][43:0]       macro_word;
  logic [3:0][1:0]        current_macro;
  logic [3:0][1:0]        next_macro;
  logic [3:0][43:0]       next_word;
  logic [3:0][10:0]       feed;
  logic [3:0][10:0]       upper_column;
  logic [3:0][10:0]       centre_column;
  logic [1:0]             row_macro;
  logic [1:0]             next_row_macro;
  logic [1:0]             step_column;
  logic [1:0]             upper_field;
  logic [1:0]             centre_field;
  logic [24:0][10:0]      element;
  logic [24:0][10:0]      element_shift;
  logic [24:0][10:0]      element_load;
  logic [2:0][3:0][10:0]  shadow;
  logic [2:0][3:0][10:0]  start_shadow;
  logic                   window_clock;
  logic                   shadow_clock;
  logic                   start_shadow_clock;
  logic                   shift_window;
  logic                   shadow_load;
  logic                   start_shadow_load;

  // Queue reads
  logic [3:0]       read_request;
  logic [3:0][6:0]  read_address;

  // Term walker and lane selects
  logic [4:0]             walker_a;
  logic [4:0]             walker_b;
  logic                   walker_done;
  logic                   walker_wrap;
  logic [3:0]             fill_count;
  logic                   fill;
  logic [1:0]             fill_shared;
  logic [4:0]             fill_a;
  logic [1:0]             shift_shared;
  logic [2:0][4:0]        next_shared_a;
  logic [LANES-1:0][1:0]  next_select_shared;
  logic [LANES-1:0][4:0]  next_select_b;
  logic [2:0][4:0]        shared_a;
  logic [LANES-1:0][1:0]  select_shared;
  logic [LANES-1:0][4:0]  select_b;
  logic [2:0][10:0]       shared_element;

  // Lane pipeline
  logic                   valid1;
  logic                   first1;
  logic                   last1;
  logic                   valid2;
  logic                   first2;
  logic                   last2;
  logic                   group_done;
  logic                   pipeline_clock;
  logic                   hold_clock;
  logic                   hold_shift;
  logic [LANES-1:0][39:0] lane_sum;
  logic [LANES-1:0][39:0] hold;

  // Read-modify-write of the totals
  logic        update_busy;
  logic        update_running;
  logic [2:0]  update_phase;
  logic [UpdateWidth-1:0] update_left;
  logic [6:0]  update_word;
  logic [1:0]  update_field;
  logic        update_bank;
  logic [15:0] update_frame;
  logic [41:0] update_total;
  logic [41:0] update_sum;

  // Totals macro port
  logic         totals_enable;
  logic         totals_write;
  logic         totals_merge;
  logic [7:0]   totals_address;
  logic [125:0] totals_write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] totals_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         port_read;
  logic         port_write;
  logic         port_merge;
  logic [7:0]   port_address;

  // Read-out
  logic         clear_done;
  logic         clear_bank;
  logic [6:0]   clear_word;
  logic [15:0]  readout_count;
  logic [15:0]  readout_frame;
  logic         readout_bank;
  logic         readout_owned;
  logic         readout_owned_now;
  logic         readout_blocked;
  logic         readout_streaming;
  logic [6:0]   readout_word;
  logic [1:0]   readout_field;
  logic         readout_full;
  logic         readout_finished;
  logic         readout_clear_pending;
  logic [2:0]   readout_read_pipe;
  logic         readout_read;
  logic         readout_clear;
  logic         readout_done;
  logic         readout_word_end;
  logic         buffer_load;

  // Sequencer decode
  assign last_group = group == LastGroup;
  assign row_end = step == 5'd25;
  assign region_row = row == 3'd7 && last_group;
  assign next_real = !region_row || next_valid;
  assign load_window = row_end && next_real;
  assign group_load = load_window && row == 3'd7;
  assign next_row = row == 3'd7 ? 3'd3 : row + 3'd1;
  assign position_first = row_active && row == 3'd3 && step == 5'd0;
  assign position_last = row_active && row == 3'd7 && row_end;

  // Decide the next region at step 17 of the last row of a region. While
  // idle, the sequencer waits at that step of a spare last row, so that a new
  // region always starts with the reads of its first rows.
  assign head_bank = head_frame[0];
  assign bank_free = !owner_valid[head_bank] || owner_frame[head_bank] == head_frame;
  assign fit_start = region_row && step == 5'd17 && head_waiting && head_committed && bank_free && clear_done;
  assign parked = !row_active && step == 5'd17 && !fit_start;
  assign fit_release = position_last && last_group;

  always_ff @(posedge clk) begin
    if (reset) begin
      row_active <= 1'b0;
      row <= 3'd7;
      step <= 5'd17;
      group <= LastGroup;
      fit_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (fit_start) begin
        next_valid <= 1'b1;
      end
      if (!parked) begin
        step <= row_end ? 5'd0 : step + 5'd1;
      end
      if (row_end) begin
        if (row != 3'd7) begin
          row <= row + 3'd1;
        end else if (!last_group) begin
          row <= 3'd3;
          group <= group + 7'd1;
        end else if (next_valid) begin
          row <= 3'd3;
          group <= 7'd0;
          row_active <= 1'b1;
          fit_valid <= 1'b1;
          next_valid <= 1'b0;
        end else begin
          row_active <= 1'b0;
          fit_valid <= 1'b0;
          step <= 5'd17;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fit_start) begin
      next_slot <= head_slot;
      next_frame <= head_frame;
    end
    if (group_load && region_row) begin
      fit_slot <= next_slot;
      fit_frame <= next_frame;
    end
  end

  // Track the first term of the group as totals word and field
  assign field_sum = {1'b0, group_field} + FieldStep;

  always_ff @(posedge clk) begin
    if (reset) begin
      group_word <= 7'd0;
      group_field <= 2'd0;
    end else if (group_load) begin
      if (region_row) begin
        group_word <= 7'd0;
        group_field <= 2'd0;
      end else if (field_sum >= 3'd3) begin
        group_word <= group_word + WordStep + 7'd1;
        group_field <= 2'(field_sum - 3'd3);
      end else begin
        group_word <= group_word + WordStep;
        group_field <= field_sum[1:0];
      end
    end
  end

  // Claim a bank at region start and free it after its read-out
  always_ff @(posedge clk) begin
    if (reset) begin
      owner_valid <= 2'b00;
    end else begin
      if (fit_start) begin
        owner_valid[head_bank] <= 1'b1;
      end
      if (readout_done && readout_owned) begin
        owner_valid[readout_bank] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fit_start) begin
      owner_frame[head_bank] <= head_frame;
      bank_regions[head_bank] <= owner_valid[head_bank] ? bank_regions[head_bank] + 16'd1 : 16'd1;
    end
  end

  // Map window rows to macros, row y in Q(y mod 4)
  assign macro_word = fit_read_residual;
  assign row_macro = row[1:0];
  assign next_row_macro = next_row[1:0];
  assign step_column = step[1:0];
  assign upper_field = step_column + 2'd3;
  assign centre_field = step_column;

  // Bring in column x + 3 above the centre row and column x in it
  generate
    for (genvar m = 0; m < 4; m++) begin : g_macro_column
      assign upper_column[m] = macro_word[m][11*upper_field +: 11];
      assign centre_column[m] = macro_word[m][11*centre_field +: 11];
    end

    for (genvar k = 0; k < 4; k++) begin : g_window_row
      assign current_macro[k] = row_macro + 2'(k + 1);
      assign next_macro[k] = next_row_macro + 2'(k + 1);
      assign next_word[k] = macro_word[next_macro[k]];
      if (k < 3) begin : g_upper
        assign feed[k] = upper_column[current_macro[k]];
      end else begin : g_centre
        assign feed[k] = centre_column[current_macro[k]];
      end
    end
  endgenerate

  // Schedule the queue reads. Each macro read is presented one clock after
  // the request and its data is used from two clocks after that. Rows above
  // the centre take words 2 to 7 as columns 8 to 31 shift in, the centre row
  // words 1 to 7, and steps 22 to 24 fetch the words the next row starts with.
  generate
    for (genvar m = 0; m < 4; m++) begin : g_read
      logic       request;
      logic [6:0] address;

      always_comb begin
        request = 1'b0;
        address = {fit_slot, 3'(m + 4) <= row, 3'd0};
        if (row_active) begin
          if (row_macro == 2'(m)) begin
            if (step_column == 2'd1 && step <= 5'd21) begin
              request = 1'b1;
              address[2:0] = 3'((step + 5'd7) >> 2);
            end
          end else begin
            if (step_column == 2'd2 && step <= 5'd18) begin
              request = 1'b1;
              address[2:0] = 3'((step + 5'd10) >> 2);
            end
          end
        end
        if (m < 3 && region_row && next_valid && step == 5'd18) begin
          request = 1'b1;
          address = {next_slot, 4'd0};
        end
        if (next_real && step >= 5'd22 && step <= 5'd24) begin
          address[6:3] = {region_row ? next_slot : fit_slot, 3'(m + 4) <= next_row};
          if (next_row_macro == 2'(m)) begin
            request = step != 5'd24;
            address[2:0] = step == 5'd22 ? 3'd0 : 3'd1;
          end else begin
            request = step != 5'd23;
            address[2:0] = step == 5'd22 ? 3'd1 : 3'd2;
          end
        end
      end

      assign read_request[m] = request;
      assign read_address[m] = address;
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (reset) begin
      fit_read <= 4'd0;
    end else begin
      fit_read <= read_request;
    end
  end

  always_ff @(posedge clk) begin
    fit_read_address <= read_address;
  end

  // Slide the window one column a clock, or load the next row at the row end
  generate
    for (genvar k = 0; k < 3; k++) begin : g_upper_row
      for (genvar j = 0; j < 6; j++) begin : g_shift
        assign element_shift[7*k+j] = element[7*k+j+1];
      end
      assign element_shift[7*k+6] = feed[k];
      for (genvar j = 0; j < 4; j++) begin : g_shadow
        assign element_load[7*k+j] = shadow[k][j];
      end
      for (genvar j = 0; j < 3; j++) begin : g_word
        assign element_load[7*k+4+j] = next_word[k][11*j +: 11];
      end
    end
  endgenerate

  assign element_shift[23:21] = element[24:22];
  assign element_shift[24] = feed[3];
  assign element_load[24:21] = next_word[3];

  assign shift_window = row_active && !row_end;

  fge_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (load_window | shift_window),
    .test_enable (scan_en),
    .gated_clk   (window_clock)
  );

  always_ff @(posedge window_clock) begin
    if (row_end) begin
      element <= element_load;
    end else begin
      element <= element_shift;
    end
  end

  // Keep columns 0 to 3 of the upper rows for the next row start
  assign shadow_load = load_window | (row == 3'd7 && step == 5'd23);

  fge_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (shadow_load),
    .test_enable (scan_en),
    .gated_clk   (shadow_clock)
  );

  always_ff @(posedge shadow_clock) begin
    if (row_end) begin
      shadow <= {next_word[3], shadow[2:1]};
    end else begin
      shadow <= start_shadow;
    end
  end

  // Keep rows 0 to 2 of the region for every group start. They are read
  // during the last group, which uses only the centre row, so Q0 to Q2 are free.
  assign start_shadow_load = region_row && next_valid && step == 5'd22;

  fge_clock_gate u_start_shadow_gate (
    .clk         (clk),
    .enable      (start_shadow_load),
    .test_enable (scan_en),
    .gated_clk   (start_shadow_clock)
  );

  always_ff @(posedge start_shadow_clock) begin
    start_shadow <= fit_read_residual[2:0];
  end

  // Walk the terms of the next group, one a clock. Lanes past term 324 get
  // term 324 again, and their sums are never added.
  assign fill = fill_count != LaneCount;
  assign walker_wrap = fill_count == LaneCount - 4'd1 && (walker_done || walker_a == 5'd24);

  always_ff @(posedge clk) begin
    if (reset) begin
      walker_a <= 5'd0;
      walker_b <= 5'd0;
      walker_done <= 1'b0;
      fill_count <= 4'd0;
    end else begin
      if (group_load) begin
        fill_count <= 4'd0;
      end else if (fill) begin
        fill_count <= fill_count + 4'd1;
      end
      if (fill && !group_load) begin
        if (walker_wrap) begin
          walker_a <= 5'd0;
          walker_b <= 5'd0;
          walker_done <= 1'b0;
        end else if (walker_b != 5'd24) begin
          walker_b <= walker_b + 5'd1;
        end else if (walker_a != 5'd24) begin
          walker_a <= walker_a + 5'd1;
          walker_b <= walker_a + 5'd1;
        end else begin
          walker_done <= 1'b1;
        end
      end
    end
  end

  // Share the first element among the lanes. Terms run a-major, so the
  // lanes of a group need at most three different first elements.
  assign shift_shared = fill_count == 4'd0 ? 2'd0
                      : walker_a != fill_a ? fill_shared + 2'd1
                      : fill_shared;

  always_ff @(posedge clk) begin
    if (fill && !group_load) begin
      fill_shared <= shift_shared;
      fill_a <= walker_a;
      next_shared_a[shift_shared] <= walker_a;
      next_select_shared <= {shift_shared, next_select_shared[LANES-1:1]};
      next_select_b <= {walker_b, next_select_b[LANES-1:1]};
    end
    if (group_load) begin
      shared_a <= next_shared_a;
      select_shared <= next_select_shared;
      select_b <= next_select_b;
    end
  end

  generate
    for (genvar k = 0; k < 3; k++) begin : g_shared
      assign shared_element[k] = element[shared_a[k]];
    end
  endgenerate

  // Lane pipeline control
  always_ff @(posedge clk) begin
    if (reset) begin
      valid1 <= 1'b0;
      first1 <= 1'b0;
      last1 <= 1'b0;
      valid2 <= 1'b0;
      first2 <= 1'b0;
      last2 <= 1'b0;
      group_done <= 1'b0;
    end else begin
      valid1 <= row_active;
      first1 <= position_first;
      last1 <= position_last;
      valid2 <= valid1;
      first2 <= first1;
      last2 <= last1;
      group_done <= last2;
    end
  end

  fge_clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (row_active | valid1 | valid2),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clock)
  );

  // Lanes
  generate
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      fge_covar_lane u_lane (
        .pipeline_clock (pipeline_clock),
        .element        (element),
        .shared_element (shared_element),
        .select_shared  (select_shared[l]),
        .select_b       (select_b[l]),
        .first          (first2),
        .sum            (lane_sum[l])
      );
    end
  endgenerate

  // Hold the group sums and shift them out one term at a time
  assign hold_shift = update_running && update_phase == 3'd3;

  fge_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (last2 | hold_shift),
    .test_enable (scan_en),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    if (last2) begin
      hold <= lane_sum;
    end else begin
      hold[LANES-2:0] <= hold[LANES-1:1];
    end
  end

  // Add each term into the bank of its frame by read-modify-write. A term
  // takes six clocks: read request, two clocks of read latency, add, write
  // request and write.
  always_ff @(posedge clk) begin
    if (reset) begin
      update_busy <= 1'b0;
      update_running <= 1'b0;
      update_phase <= 3'd0;
    end else begin
      if (position_last) begin
        update_busy <= 1'b1;
      end
      if (group_done) begin
        update_running <= 1'b1;
        update_phase <= 3'd0;
      end else if (update_running) begin
        update_phase <= update_phase == 3'd5 ? 3'd0 : update_phase + 3'd1;
        if (update_phase == 3'd5 && update_left == UpdateWidth'(1)) begin
          update_running <= 1'b0;
          update_busy <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (position_last) begin
      update_word <= group_word;
      update_field <= group_field;
      update_left <= last_group ? UpdateWidth'(LastCount) : UpdateWidth'(LANES);
      update_bank <= fit_frame[0];
      update_frame <= fit_frame;
    end else if (update_running && update_phase == 3'd5) begin
      update_left <= update_left - UpdateWidth'(1);
      if (update_field == 2'd2) begin
        update_word <= update_word + 7'd1;
        update_field <= 2'd0;
      end else begin
        update_field <= update_field + 2'd1;
      end
    end
  end

  assign update_total = totals_read_data[42*update_field +: 42];

  always_ff @(posedge clk) begin
    if (hold_shift) begin
      update_sum <= update_total + {{2{hold[0][39]}}, hold[0]};
    end
  end

  // Clear both banks after reset through the read-out clear path
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_done <= 1'b0;
      clear_bank <= 1'b0;
      clear_word <= 7'd0;
    end else if (!clear_done) begin
      if (clear_word != LastWord) begin
        clear_word <= clear_word + 7'd1;
      end else begin
        clear_word <= 7'd0;
        clear_bank <= 1'b1;
        clear_done <= clear_bank;
      end
    end
  end

  // Give the port to the group update for its whole run
  assign readout_read = readout_streaming && readout_owned && !readout_full && !readout_finished
                     && readout_read_pipe == 3'd0 && !readout_clear_pending && !update_running;
  assign readout_clear = readout_clear_pending && !update_running;

  always_comb begin
    port_read = 1'b0;
    port_write = 1'b0;
    port_merge = 1'b0;
    port_address = {readout_bank, readout_word};
    if (!clear_done) begin
      port_write = 1'b1;
      port_address = {clear_bank, clear_word};
    end else if (update_running) begin
      port_read = update_phase == 3'd0;
      port_write = update_phase == 3'd4;
      port_merge = 1'b1;
      port_address = {update_bank, update_word};
    end else begin
      port_read = readout_read;
      port_write = readout_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      totals_enable <= 1'b0;
      totals_write <= 1'b0;
      totals_merge <= 1'b0;
    end else begin
      totals_enable <= port_read | port_write;
      totals_write <= port_write;
      totals_merge <= port_merge;
    end
  end

  always_ff @(posedge clk) begin
    totals_address <= port_address;
  end

  // Write the word back with the updated field, or zeros to clear it. The
  // read data stays in place because the update holds the port until it ends.
  generate
    for (genvar f = 0; f < 3; f++) begin : g_merge
      assign totals_write_data[42*f +: 42] = !totals_merge ? 42'd0
                                           : update_field == 2'(f) ? update_sum
                                           : totals_read_data[42*f +: 42];
    end
  endgenerate

  fge_sram_sp #(
    .Words (256),
    .Bits  (128)
  ) u_ft (
    .clk        (clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .enable     (totals_enable),
    .write      (totals_write),
    .address    (totals_address),
    .write_data ({2'b00, totals_write_data}),
    .read_data  (totals_read_data)
  );

  // Queue the ended frames and read them out in frame order. Frame numbers
  // of successive frame ends are consecutive, so the oldest number and a
  // count are enough.
  assign readout_bank = readout_frame[0];
  assign readout_owned_now = owner_valid[readout_bank] && owner_frame[readout_bank] == readout_frame;
  assign readout_blocked = head_waiting && head_frame == readout_frame
                        || fit_valid && fit_frame == readout_frame
                        || next_valid && next_frame == readout_frame
                        || update_busy && update_frame == readout_frame;
  assign totals_ready = clear_done && !readout_streaming && readout_count != 16'd0 && !readout_blocked;
  assign totals_frame = readout_frame;
  assign totals_regions = readout_owned_now ? bank_regions[readout_bank] : 16'd0;
  assign readout_done = readout_streaming && readout_finished;

  always_ff @(posedge clk) begin
    if (reset) begin
      readout_count <= 16'd0;
      readout_frame <= 16'd0;
    end else begin
      readout_count <= readout_count + 16'(frame_end) - 16'(readout_done);
      if (frame_end && readout_count == 16'(readout_done)) begin
        readout_frame <= frame_end_number;
      end else if (readout_done) begin
        readout_frame <= readout_frame + 16'd1;
      end
    end
  end

  // Read one term at a time. The last term of a word is offered only after
  // the word has been cleared, so that the clear address is still current.
  assign readout_word_end = readout_field == 2'd2 || readout_word == LastWord;

  always_ff @(posedge clk) begin
    if (reset) begin
      readout_streaming <= 1'b0;
      readout_owned <= 1'b0;
      readout_word <= 7'd0;
      readout_field <= 2'd0;
      readout_full <= 1'b0;
      readout_finished <= 1'b0;
      readout_clear_pending <= 1'b0;
      readout_read_pipe <= 3'd0;
    end else begin
      readout_read_pipe <= {readout_read_pipe[1:0], readout_read};
      if (totals_start) begin
        readout_streaming <= 1'b1;
        readout_owned <= readout_owned_now;
        readout_word <= 7'd0;
        readout_field <= 2'd0;
        readout_full <= 1'b0;
        readout_finished <= 1'b0;
      end
      if (readout_streaming && !readout_owned && !readout_full && !readout_finished) begin
        readout_full <= 1'b1;
      end
      if (readout_read_pipe[2]) begin
        readout_full <= !readout_word_end;
        readout_clear_pending <= readout_word_end;
      end
      if (readout_clear) begin
        readout_full <= 1'b1;
        readout_clear_pending <= 1'b0;
      end
      if (totals_take) begin
        readout_full <= 1'b0;
        if (!readout_word_end) begin
          readout_field <= readout_field + 2'd1;
        end else if (readout_word != LastWord) begin
          readout_word <= readout_word + 7'd1;
          readout_field <= 2'd0;
        end else begin
          readout_finished <= 1'b1;
        end
      end
      if (readout_done) begin
        readout_streaming <= 1'b0;
      end
    end
  end

  assign buffer_load = readout_read_pipe[2] || readout_streaming && !readout_owned && !readout_full && !readout_finished;

  always_ff @(posedge clk) begin
    if (buffer_load) begin
      totals_data <= readout_owned ? totals_read_data[42*readout_field +: 42] : 42'd0;
    end
  end

  assign totals_valid = readout_full;

  // Check that the last group uses only the centre row and that the
  // group update ends within a group
  always @(posedge clk) begin
    if (!reset) begin
      assert (int'(LastGroup) * LANES >= 315);
      assert (!totals_take || totals_valid);
      assert (!group_done || !update_running);
      assert (!fill || group_load || shift_shared != 2'd3);
    end
  end

endmodule

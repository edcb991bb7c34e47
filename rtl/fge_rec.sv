// Records stream

module fge_rec (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,
  /* verilator lint_on UNUSEDSIGNAL */

  // records port
  output logic [63:0] rec_tdata,
  output logic        rec_tvalid,
  output logic [3:0]  rec_tuser,
  output logic        rec_tlast,
  input  logic        rec_tready,

  // read-back commands
  input  logic        readback_valid,
  input  logic [7:0]  readback_address,
  input  logic [23:0] readback_shadow,
  input  logic [23:0] readback_active,
  input  logic [15:0] current_frame,

  // frame ends
  input  logic        frame_end,
  input  logic [15:0] frame_end_number,

  // histogram shadow
  input  logic        histogram_ready,
  input  logic [15:0] histogram_frame,
  output logic [3:0]  histogram_index,
  input  logic [23:0] histogram_count,
  input  logic [35:0] histogram_energy,
  output logic        histogram_release,

  // status events
  input  logic        region_skip,
  input  logic        region_take,
  input  logic        histogram_dropped,
  input  logic        plane_short,

  // totals read-out
  input  logic        totals_ready,
  input  logic [15:0] totals_frame,
  input  logic [15:0] totals_regions,
  output logic        totals_start,
  input  logic        totals_valid,
  input  logic [41:0] totals_data,
  output logic        totals_take
);

  localparam logic [3:0] TypeIdle = 4'd0;
  localparam logic [3:0] TypeStatus = 4'd1;
  localparam logic [3:0] TypeHistogram = 4'd2;
  localparam logic [3:0] TypeTotals = 4'd3;
  localparam logic [3:0] TypeReadback = 4'd4;

  typedef struct packed {
    logic [15:0] frame;
    logic [7:0]  address;
    logic [23:0] active;
    logic [23:0] shadow;
  } readback_entry_t;

  typedef struct packed {
    logic [15:0] frame;
    logic [15:0] skipped;
    logic [15:0] flat;
    logic [15:0] histograms_dropped;
    logic [15:0] planes_short;
    logic [15:0] readbacks_dropped;
  } status_entry_t;

  // Record sequencer
  logic [3:0]  record_type;
  logic [8:0]  beat;
  logic        beat_ready;
  logic        beat_last;
  logic        load;
  logic [63:0] beat_data;
  logic [63:0] readback_header;
  logic [63:0] readback_values;
  logic [63:0] status_header;
  logic [63:0] status_counts;
  logic [63:0] status_drops;
  logic [63:0] histogram_header;
  logic [63:0] histogram_bin;
  logic [63:0] totals_header;
  logic [63:0] totals_term;
  logic        totals_sign;
  logic        data_clock;

  // Status counters
  logic [15:0] skipped;
  logic [15:0] flat;
  logic [15:0] histograms_dropped;
  logic [15:0] planes_short;
  logic [15:0] readbacks_dropped;
  logic [1:0]  snapshot_delay;
  logic [15:0] snapshot_frame;
  logic        snapshot;
  logic        snapshot_pending;

  // Read-back queue
  logic                  readback_empty;
  logic                  readback_full;
  logic                  readback_push;
  logic                  readback_pop;
  readback_entry_t       readback_head;

  // Status queue
  logic                  status_empty;
  logic                  status_full;
  logic                  status_push;
  logic                  status_pop;
  status_entry_t         status_head;

  // Count status events
  always_ff @(posedge clk) begin
    if (reset) begin
      skipped <= 16'd0;
      flat <= 16'd0;
      histograms_dropped <= 16'd0;
      planes_short <= 16'd0;
      readbacks_dropped <= 16'd0;
    end else begin
      skipped <= skipped + 16'(region_skip);
      flat <= flat + 16'(region_take | region_skip);
      histograms_dropped <= histograms_dropped + 16'(histogram_dropped);
      planes_short <= planes_short + 16'(plane_short);
      readbacks_dropped <= readbacks_dropped + 16'(readback_valid && readback_full);
    end
  end

  // Take the snapshot two clocks after the frame end, so that a histogram drop
  // signalled with the same frame end is counted in it
  always_ff @(posedge clk) begin
    if (reset) begin
      snapshot_delay <= 2'd0;
    end else begin
      snapshot_delay <= {snapshot_delay[0], frame_end};
    end
  end

  always_ff @(posedge clk) begin
    if (frame_end) begin
      snapshot_frame <= frame_end_number;
    end
  end

  assign snapshot = snapshot_delay[1];

  // A frame end's status snapshot is queued (or dropped) two clocks after the
  // frame end, and its histogram and totals can be ready before that. Until
  // then only a read-back, which ranks above STATUS, may be chosen.
  assign snapshot_pending = frame_end || snapshot_delay != 2'd0;

  // Queue read-back commands, dropping those that find the queue full
  assign readback_push = readback_valid && !readback_full;
  assign readback_pop = load && beat_last && record_type == TypeReadback;

  fge_record_queue #(
    .Width ($bits(readback_entry_t))
  ) u_readback_queue (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (readback_push),
    .push_data ({current_frame, readback_address, readback_active, readback_shadow}),
    .pop       (readback_pop),
    .head      (readback_head),
    .empty     (readback_empty),
    .full      (readback_full)
  );

  // Queue status snapshots. A snapshot that finds four records waiting is
  // dropped, because the sample path never waits for the records port.
  assign status_push = snapshot && !status_full;
  assign status_pop = load && beat_last && record_type == TypeStatus;

  fge_record_queue #(
    .Width ($bits(status_entry_t))
  ) u_status_queue (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (status_push),
    .push_data ({snapshot_frame, skipped, flat, histograms_dropped, planes_short, readbacks_dropped}),
    .pop       (status_pop),
    .head      (status_head),
    .empty     (status_empty),
    .full      (status_full)
  );

  // Choose the next record by fixed priority at each record boundary
  always_ff @(posedge clk) begin
    if (reset) begin
      record_type <= TypeIdle;
      beat <= 9'd0;
    end else if (record_type == TypeIdle) begin
      beat <= 9'd0;
      if (!readback_empty) begin
        record_type <= TypeReadback;
      end else if (!status_empty) begin
        record_type <= TypeStatus;
      end else if (snapshot_pending) begin
        record_type <= TypeIdle;
      end else if (histogram_ready && !histogram_release) begin
        record_type <= TypeHistogram;
      end else if (totals_ready) begin
        record_type <= TypeTotals;
      end
    end else if (load) begin
      if (beat_last) begin
        record_type <= TypeIdle;
      end
      beat <= beat + 9'd1;
    end
  end

  // Form the beat
  assign readback_header = {readback_head.frame, 4'd0, TypeReadback, readback_head.address, 32'd0};
  assign readback_values = {8'd0, readback_head.active, 8'd0, readback_head.shadow};
  assign status_header = {status_head.frame, 4'd0, TypeStatus, 40'd0};
  assign status_counts = {status_head.skipped, status_head.flat, status_head.histograms_dropped, status_head.planes_short};
  assign status_drops = {status_head.readbacks_dropped, 48'd0};
  assign histogram_header = {histogram_frame, 4'd0, TypeHistogram, 40'd0};
  assign histogram_bin = {histogram_count, 4'd0, histogram_energy};
  assign totals_header = {totals_frame, 4'd0, TypeTotals, 24'd0, totals_regions};
  assign totals_term = {{22{totals_sign}}, totals_data};
  assign totals_sign = totals_data[41];

  always_comb begin
    beat_ready = 1'b1;
    beat_last = 1'b0;
    beat_data = 64'd0;
    case (record_type)
      TypeReadback: begin
        beat_last = beat == 9'd1;
        beat_data = beat == 9'd0 ? readback_header : readback_values;
      end
      TypeStatus: begin
        beat_last = beat == 9'd2;
        if (beat == 9'd0) begin
          beat_data = status_header;
        end else if (beat == 9'd1) begin
          beat_data = status_counts;
        end else begin
          beat_data = status_drops;
        end
      end
      TypeHistogram: begin
        beat_last = beat == 9'd16;
        beat_data = beat == 9'd0 ? histogram_header : histogram_bin;
      end
      TypeTotals: begin
        beat_last = beat == 9'd325;
        beat_ready = beat == 9'd0 || totals_valid;
        beat_data = beat == 9'd0 ? totals_header : totals_term;
      end
      default: begin
        beat_ready = 1'b0;
      end
    endcase
  end

  assign histogram_index = 4'(beat - 9'd1);
  assign totals_start = load && record_type == TypeTotals && beat == 9'd0;
  assign totals_take = load && record_type == TypeTotals && beat != 9'd0;

  // Load a beat only while the port register is empty. Only the valid flag
  // sees rec_tready, so each beat takes at least two clocks.
  assign load = !rec_tvalid && beat_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      rec_tvalid <= 1'b0;
    end else if (rec_tvalid) begin
      rec_tvalid <= !rec_tready;
    end else begin
      rec_tvalid <= beat_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rec_tuser <= TypeIdle;
      rec_tlast <= 1'b0;
      histogram_release <= 1'b0;
    end else begin
      if (load) begin
        rec_tuser <= record_type;
        rec_tlast <= beat_last;
      end
      histogram_release <= load && beat_last && record_type == TypeHistogram;
    end
  end

  fge_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    rec_tdata <= beat_data;
  end

endmodule

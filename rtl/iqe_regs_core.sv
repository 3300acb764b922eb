// ============================================================================
// iqe_regs_core.sv : core-side counters, status and block records
// ============================================================================

module iqe_regs_core (
  input  logic                  clk,
  input  logic                  rst_sync_n,
  input  logic                  scan_en,
  input  logic                  axi_rst_sync_n,

  input  logic [6:0]            read_word,
  input  logic                  snapshot_toggle,
  input  logic                  clear_toggle,
  input  logic [6:0]            clear_mask,
  output logic [31:0]           read_data,
  output logic                  read_mapped,

  input  logic                  solver_en,

  input  logic                  ev_first_beat,
  input  logic                  ev_burst_drop,
  input  logic                  ev_burst_abort,
  input  logic                  ev_burst_accept,
  input  logic                  ev_first_read,
  input  logic                  ev_last_read,
  input  logic                  ev_acc_close,
  input  logic                  ev_window_close,
  input  logic                  window_full,
  input  logic [23:0][37:0]     window_sum,
  input  logic [2:0]            running_k,
  input  logic                  window_restart,

  input  logic                  solver_busy,
  input  logic [3:0][23:0]      estimate_x,
  input  logic [3:0][23:0]      estimate_y,
  input  logic [127:0]          staged_matrix,
  input  logic                  pivot_fail_x,
  input  logic                  pivot_fail_y,
  input  logic                  overflow_x,
  input  logic                  overflow_y,
  input  logic                  release_pending,
  input  logic                  ev_update,
  input  logic                  ev_update_drop,
  input  logic [127:0]          corr_data_reg
);

  // ==========================================================================
  // Word addresses (byte address / 4)
  // ==========================================================================

  localparam logic [6:0] WORD_STATUS           = 7'd8;
  localparam logic [6:0] WORD_ERRORS           = 7'd9;
  localparam logic [6:0] WORD_ACCEPTED         = 7'd10;
  localparam logic [6:0] WORD_DROPPED          = 7'd11;
  localparam logic [6:0] WORD_ABORTED          = 7'd12;
  localparam logic [6:0] WORD_CYCLE            = 7'd13;
  localparam logic [6:0] WORD_REC_SEQ          = 7'd16;
  localparam logic [6:0] WORD_REC_FIRST_BEAT   = 7'd17;
  localparam logic [6:0] WORD_REC_FIRST_READ   = 7'd18;
  localparam logic [6:0] WORD_REC_LAST_READ    = 7'd19;
  localparam logic [6:0] WORD_REC_ACC_CLOSE    = 7'd20;
  localparam logic [6:0] WORD_REC_WINDOW_CLOSE = 7'd21;
  localparam logic [6:0] WORD_REC_UPDATE       = 7'd22;
  localparam logic [6:0] WORD_REC_EST          = 7'd24;
  localparam logic [6:0] WORD_REC_MATRIX       = 7'd32;
  localparam logic [6:0] WORD_EST              = 7'd36;
  localparam logic [6:0] WORD_MATRIX           = 7'd44;
  localparam logic [6:0] WORD_WSUM             = 7'd64;
  localparam int         WSUM_WORDS            = 48;

  typedef struct packed {
    logic [31:0] first_beat;
    logic [31:0] first_read;
    logic [31:0] last_read;
    logic [31:0] acc_close;
    logic [31:0] window_close;
  } stamps_t;

  typedef struct packed {
    logic [7:0][23:0] estimate;
    logic [127:0]     matrix;
  } results_t;

  typedef struct packed {
    stamps_t     stamps;
    results_t    results;
    logic [31:0] update;
  } record_t;

  // ==========================================================================
  // Cycle counter and burst counters
  // ==========================================================================

  // The capture events are decoded straight from the tap ports, so they are
  // registered here before they reach any counter or stamp.
  logic        first_beat_q;
  logic        burst_drop_q;
  logic        burst_abort_q;
  logic        burst_accept_q;
  logic [31:0] cycle_count;
  logic [31:0] accepted_count;
  logic [31:0] dropped_count;
  logic [31:0] aborted_count;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      first_beat_q   <= 1'b0;
      burst_drop_q   <= 1'b0;
      burst_abort_q  <= 1'b0;
      burst_accept_q <= 1'b0;
    end else begin
      first_beat_q   <= ev_first_beat;
      burst_drop_q   <= ev_burst_drop;
      burst_abort_q  <= ev_burst_abort;
      burst_accept_q <= ev_burst_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      cycle_count    <= '0;
      accepted_count <= '0;
      dropped_count  <= '0;
      aborted_count  <= '0;
    end else begin
      cycle_count <= cycle_count + 32'd1;
      if (burst_accept_q) begin
        accepted_count <= accepted_count + 32'd1;
      end
      if (burst_drop_q) begin
        dropped_count <= dropped_count + 32'd1;
      end
      if (burst_abort_q) begin
        aborted_count <= aborted_count + 32'd1;
      end
    end
  end

  // ==========================================================================
  // Requests from the AXI side
  // ==========================================================================

  // The seen copies follow the toggles through every reset, so a reset of
  // either domain alone never looks like a request. Requests are ignored
  // while the AXI side is in reset, where its toggles return to zero.
  logic snapshot_seen;
  logic clear_seen;
  logic snapshot_request;
  logic clear_request;

  always_ff @(posedge clk) begin
    snapshot_seen <= snapshot_toggle;
    clear_seen    <= clear_toggle;
  end

  assign snapshot_request = (snapshot_toggle ^ snapshot_seen) & axi_rst_sync_n;
  assign clear_request    = (clear_toggle ^ clear_seen) & axi_rst_sync_n;

  // ==========================================================================
  // Sticky errors and status
  // ==========================================================================

  logic [6:0] errors;
  logic [6:0] error_events;
  logic       window_full_held;

  assign error_events = {ev_update_drop, burst_abort_q, burst_drop_q,
                         overflow_y, overflow_x, pivot_fail_y, pivot_fail_x};

  // An event in the clearing cycle wins over the clear
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      errors <= '0;
    end else begin
      errors <= (errors & ~(clear_request ? clear_mask : 7'd0)) | error_events;
    end
  end

  // The bit clears at the restart edge itself, with the running k, the
  // block count and the window sums. A restart never falls on a window close.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      window_full_held <= 1'b0;
    end else if (ev_window_close) begin
      window_full_held <= window_full;
    end else if (window_restart) begin
      window_full_held <= 1'b0;
    end
  end

  // ==========================================================================
  // Live record
  // ==========================================================================

  // Each block's stamps advance through three stages, so the next burst's
  // first beat or first read never overwrites a block that has not closed.
  logic [31:0] beat_stamp;
  logic [31:0] reading_first_beat;
  logic [31:0] reading_first_read;
  stamps_t     closing;
  logic [31:0] sequence_count;
  logic        solver_start;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      beat_stamp         <= '0;
      reading_first_beat <= '0;
      reading_first_read <= '0;
      closing            <= '0;
    end else begin
      if (first_beat_q) begin
        beat_stamp <= cycle_count - 32'd1;
      end
      if (ev_first_read) begin
        reading_first_beat <= beat_stamp;
        reading_first_read <= cycle_count;
      end
      if (ev_last_read) begin
        closing.first_beat <= reading_first_beat;
        closing.first_read <= reading_first_read;
        closing.last_read  <= cycle_count;
      end
      if (ev_acc_close) begin
        closing.acc_close <= cycle_count;
      end
    end
  end

  assign solver_start = ev_window_close & window_full & solver_en;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      sequence_count <= '0;
    end else if (solver_start) begin
      sequence_count <= sequence_count + 32'd1;
    end
  end

  // ==========================================================================
  // Pending, shadow and snapshot copies
  // ==========================================================================

  logic        pending_stamps_clk;
  logic        shadow_clk;
  logic        snapshot_clk;
  logic [31:0] pending_sequence;
  stamps_t     pending_stamps;
  results_t    run_results;
  logic [31:0] shadow_sequence;
  record_t     shadow;
  record_t     snapshot;

  iqe_clock_gate u_pending_stamps_gate (
    .clk       (clk),
    .enable    (solver_start | ~rst_sync_n),
    .scan_en   (scan_en),
    .gated_clk (pending_stamps_clk)
  );

  iqe_clock_gate u_shadow_gate (
    .clk       (clk),
    .enable    (ev_update | ~rst_sync_n),
    .scan_en   (scan_en),
    .gated_clk (shadow_clk)
  );

  iqe_clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (snapshot_request | ~rst_sync_n),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  // Window close at a solver start
  always_ff @(posedge pending_stamps_clk) begin
    if (!rst_sync_n) begin
      pending_sequence <= '0;
      pending_stamps   <= '0;
    end else begin
      pending_sequence            <= sequence_count + 32'd1;
      pending_stamps              <= closing;
      pending_stamps.window_close <= cycle_count;
    end
  end

  // The estimates and the staged matrix hold the run's results from its end
  // until the next run writes, which always comes after the release, so the
  // shadow takes them straight from the solver.
  assign run_results.estimate = {estimate_y, estimate_x};
  assign run_results.matrix   = staged_matrix;

  // Release
  always_ff @(posedge shadow_clk) begin
    if (!rst_sync_n) begin
      shadow_sequence <= '0;
      shadow          <= '0;
    end else begin
      shadow_sequence <= pending_sequence;
      shadow.stamps   <= pending_stamps;
      shadow.results  <= run_results;
      shadow.update   <= cycle_count;
    end
  end

  // REC_SEQ read
  always_ff @(posedge snapshot_clk) begin
    if (!rst_sync_n) begin
      snapshot <= '0;
    end else begin
      snapshot <= shadow;
    end
  end

  // ==========================================================================
  // Read multiplexer
  // ==========================================================================

  logic [7:0][23:0]   live_estimate;
  logic [127:0][31:0] word_value;
  logic [127:0]       word_mapped;
  logic [31:0]        read_value;
  logic               read_hit;

  assign live_estimate = {estimate_y, estimate_x};

  // Word table
  always_comb begin
    word_value                        = '0;
    word_value[WORD_STATUS]           = {25'd0, running_k, 1'b0, release_pending, solver_busy, window_full_held};
    word_value[WORD_ERRORS]           = {25'd0, errors};
    word_value[WORD_ACCEPTED]         = accepted_count;
    word_value[WORD_DROPPED]          = dropped_count;
    word_value[WORD_ABORTED]          = aborted_count;
    word_value[WORD_CYCLE]            = cycle_count;
    word_value[WORD_REC_SEQ]          = shadow_sequence;
    word_value[WORD_REC_FIRST_BEAT]   = snapshot.stamps.first_beat;
    word_value[WORD_REC_FIRST_READ]   = snapshot.stamps.first_read;
    word_value[WORD_REC_LAST_READ]    = snapshot.stamps.last_read;
    word_value[WORD_REC_ACC_CLOSE]    = snapshot.stamps.acc_close;
    word_value[WORD_REC_WINDOW_CLOSE] = snapshot.stamps.window_close;
    word_value[WORD_REC_UPDATE]       = snapshot.update;
    for (int i = 0; i < 8; i++) begin
      word_value[WORD_REC_EST + 7'(i)] = 32'(signed'(snapshot.results.estimate[i]));
      word_value[WORD_EST + 7'(i)]     = 32'(signed'(live_estimate[i]));
    end
    for (int i = 0; i < 4; i++) begin
      word_value[WORD_REC_MATRIX + 7'(i)] = snapshot.results.matrix[32 * i +: 32];
      word_value[WORD_MATRIX + 7'(i)]     = corr_data_reg[32 * i +: 32];
    end
    for (int i = 0; i < WSUM_WORDS / 2; i++) begin
      word_value[WORD_WSUM + 7'(2 * i)]     = window_sum[i][31:0];
      word_value[WORD_WSUM + 7'(2 * i + 1)] = 32'(signed'(window_sum[i][37:32]));
    end
  end

  // Mapped words
  always_comb begin
    word_mapped = '0;
    for (int word = int'(WORD_STATUS); word <= int'(WORD_CYCLE); word++) begin
      word_mapped[word] = 1'b1;
    end
    for (int word = int'(WORD_REC_SEQ); word <= int'(WORD_REC_UPDATE); word++) begin
      word_mapped[word] = 1'b1;
    end
    for (int word = int'(WORD_REC_EST); word < int'(WORD_MATRIX) + 4; word++) begin
      word_mapped[word] = 1'b1;
    end
    for (int word = int'(WORD_WSUM); word < int'(WORD_WSUM) + WSUM_WORDS; word++) begin
      word_mapped[word] = 1'b1;
    end
  end

  // The word address indexes one flat table rather than a chain of range
  // compares, so that it passes through as few gates as a 128-way select
  // allows on its way across from axi_clk.
  // REC_SEQ returns the shadow's number. The snapshot is copied on the same
  // edge, so that number is the one its other words belong to.
  assign read_value = word_value[read_word];
  assign read_hit   = word_mapped[read_word];

  // Read data register, sampled by the AXI side one clk cycle later
  always_ff @(posedge clk) begin
    read_data   <= read_value;
    read_mapped <= read_hit;
  end

endmodule

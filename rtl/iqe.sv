// ============================================================================
// iqe.sv : IQ-imbalance estimator top level
// ============================================================================

// The lane count comes from the project define IQE_LANES, which every tool
// that reads the RTL gets from the build's LANES setting: 1 for the block,
// 2 for the two-lane derivative iqe_l2. Without the define the block is
// built at one lane.
`ifndef IQE_LANES
`define IQE_LANES 1
`endif

// The metal revision that ID[7:0] reads, from the project define
// IQE_REVISION, which the build's REVISION setting gives. It is 1 at release.
`ifndef IQE_REVISION
`define IQE_REVISION 1
`endif

// The window history's macro count, from the project define
// IQE_HISTORY_MACROS: three 64x256 macros, or one 256x256 at the cost-down
// derivative iqe_h1. Without the define the block has three.
`ifndef IQE_HISTORY_MACROS
`define IQE_HISTORY_MACROS 3
`endif

module iqe #(
  parameter int LANES          = `IQE_LANES,
  parameter int REVISION       = `IQE_REVISION,
  parameter int HISTORY_MACROS = `IQE_HISTORY_MACROS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_clk,
  input  logic         axi_rst_n,

  input  logic         sym_valid,
  input  logic         sym_first,
  input  logic [127:0] sym_data,
  output logic         corr_strobe,
  output logic [127:0] corr_data,

  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ==========================================================================
  // Built sizes
  // ==========================================================================

  // The moment array's lane groups split a buffer word into halves or
  // quarters, so three lanes have no layout. Any value but 1 or 2 stops
  // elaboration rather than building a wrong gearbox.
  if (LANES != 1 && LANES != 2) begin : g_lanes_unbuilt
    $error("iqe: LANES = %0d is not built, only 1 and 2", LANES);
  end

  if (REVISION < 0 || REVISION > 255) begin : g_revision_unbuilt
    $error("iqe: REVISION = %0d does not fit the eight revision cells", REVISION);
  end

  // The single history macro writes the new block over three cycles after
  // the window close, so it needs the one-lane holding register behind the
  // accumulators.
  if (HISTORY_MACROS != 3 && HISTORY_MACROS != 1) begin : g_history_unbuilt
    $error("iqe: HISTORY_MACROS = %0d is not built, only 3 and 1", HISTORY_MACROS);
  end

  if (HISTORY_MACROS == 1 && LANES != 1) begin : g_history_lanes_unbuilt
    $error("iqe: HISTORY_MACROS = 1 is built at one lane only");
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_async_n;
  logic core_rst_sync_n;
  logic axi_rst_async_n;
  logic axi_rst_sync_n;

  iqe_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .rst_async_n (core_rst_async_n),
    .rst_sync_n  (core_rst_sync_n)
  );

  iqe_reset_sync u_axi_reset (
    .clk         (axi_clk),
    .rst_n       (axi_rst_n),
    .scan_mode   (scan_mode),
    .rst_async_n (axi_rst_async_n),
    .rst_sync_n  (axi_rst_sync_n)
  );

  // ==========================================================================
  // Boundary signals
  // ==========================================================================

  logic                         capture_en;
  logic                         solver_en;
  logic                         update_hold;
  logic [2:0]                   window_k;
  logic [23:0]                  threshold;
  logic [23:0]                  scale2;
  logic [23:0]                  scale4;
  logic [23:0]                  kappa;

  logic [63:0]                  read_word_x;
  logic [63:0]                  read_word_y;
  logic                         read_valid;
  logic [1:0]                   read_group;
  logic                         read_first;
  logic                         read_last;
  logic [LANES-1:0][23:0][19:0] lane_moment;
  logic                         moment_valid;
  logic                         moment_first;
  logic                         moment_last;
  logic                         close_ahead;
  logic [23:0][31:0]            block_sum;

  logic                         ev_first_beat;
  logic                         ev_burst_drop;
  logic                         ev_burst_abort;
  logic                         ev_burst_accept;
  logic                         ev_first_read;
  logic                         ev_last_read;
  logic                         ev_acc_close;
  logic                         ev_window_close;
  logic                         window_full;
  logic                         window_busy;
  logic [23:0][37:0]            window_sum;
  logic [2:0]                   running_k;
  logic                         window_restart;

  logic                         solver_busy;
  logic [3:0][23:0]             estimate_x;
  logic [3:0][23:0]             estimate_y;
  logic [127:0]                 staged_matrix;
  logic                         pivot_fail_x;
  logic                         pivot_fail_y;
  logic                         overflow_x;
  logic                         overflow_y;
  logic                         release_pending;
  logic                         ev_update;
  logic                         ev_update_drop;
  logic [127:0]                 corr_data_reg;
  logic                         corr_strobe_reg;

  // ==========================================================================
  // Capture, moments, accumulators and window
  // ==========================================================================

  iqe_capture #(
    .LANES (LANES)
  ) u_capture (
    .clk             (clk),
    .rst_sync_n      (core_rst_sync_n),
    .scan_en         (scan_en),
    .sym_valid       (sym_valid),
    .sym_first       (sym_first),
    .sym_data        (sym_data),
    .capture_en      (capture_en),
    .read_word_x     (read_word_x),
    .read_word_y     (read_word_y),
    .read_valid      (read_valid),
    .read_group      (read_group),
    .read_first      (read_first),
    .read_last       (read_last),
    .ev_first_beat   (ev_first_beat),
    .ev_burst_drop   (ev_burst_drop),
    .ev_burst_abort  (ev_burst_abort),
    .ev_burst_accept (ev_burst_accept),
    .ev_first_read   (ev_first_read),
    .ev_last_read    (ev_last_read)
  );

  iqe_moment_array #(
    .LANES       (LANES),
    .CLOSE_AHEAD (HISTORY_MACROS == 1)
  ) u_moment_array (
    .clk          (clk),
    .rst_sync_n   (core_rst_sync_n),
    .scan_en      (scan_en),
    .read_word_x  (read_word_x),
    .read_word_y  (read_word_y),
    .read_valid   (read_valid),
    .read_group   (read_group),
    .read_first   (read_first),
    .read_last    (read_last),
    .lane_moment  (lane_moment),
    .moment_valid (moment_valid),
    .moment_first (moment_first),
    .moment_last  (moment_last),
    .close_ahead  (close_ahead)
  );

  iqe_accum #(
    .LANES (LANES)
  ) u_accum (
    .clk          (clk),
    .rst_sync_n   (core_rst_sync_n),
    .scan_en      (scan_en),
    .lane_moment  (lane_moment),
    .moment_valid (moment_valid),
    .moment_first (moment_first),
    .moment_last  (moment_last),
    .block_sum    (block_sum),
    .ev_acc_close (ev_acc_close)
  );

  iqe_window #(
    .HISTORY_MACROS (HISTORY_MACROS)
  ) u_window (
    .clk             (clk),
    .rst_sync_n      (core_rst_sync_n),
    .scan_en         (scan_en),
    .block_sum       (block_sum),
    .ev_acc_close    (ev_acc_close),
    .close_ahead     (close_ahead),
    .window_k        (window_k),
    .solver_busy     (solver_busy),
    .window_sum      (window_sum),
    .running_k       (running_k),
    .window_full     (window_full),
    .window_busy     (window_busy),
    .window_restart  (window_restart),
    .ev_window_close (ev_window_close)
  );

  // ==========================================================================
  // Solver and correction output
  // ==========================================================================

  iqe_solver u_solver (
    .clk             (clk),
    .rst_sync_n      (core_rst_sync_n),
    .scan_en         (scan_en),
    .ev_window_close (ev_window_close),
    .window_full     (window_full),
    .window_sum      (window_sum),
    .running_k       (running_k),
    .solver_en       (solver_en),
    .update_hold     (update_hold),
    .threshold       (threshold),
    .scale2          (scale2),
    .scale4          (scale4),
    .kappa           (kappa),
    .solver_busy     (solver_busy),
    .solver_done     (),
    .estimate_x      (estimate_x),
    .estimate_y      (estimate_y),
    .staged_matrix   (staged_matrix),
    .pivot_fail_x    (pivot_fail_x),
    .pivot_fail_y    (pivot_fail_y),
    .overflow_x      (overflow_x),
    .overflow_y      (overflow_y),
    .release_pending (release_pending),
    .ev_update       (ev_update),
    .ev_update_drop  (ev_update_drop),
    .corr_data_reg   (corr_data_reg),
    .corr_strobe_reg (corr_strobe_reg)
  );

  // The strobe falls as soon as the core reset asserts
  assign corr_strobe = corr_strobe_reg & core_rst_async_n;
  assign corr_data   = corr_data_reg;

  // ==========================================================================
  // Register file
  // ==========================================================================

  iqe_regs #(
    .REVISION        (8'(REVISION))
  ) u_regs (
    .axi_clk         (axi_clk),
    .axi_rst_async_n (axi_rst_async_n),
    .axi_rst_sync_n  (axi_rst_sync_n),
    .clk             (clk),
    .core_rst_sync_n (core_rst_sync_n),
    .scan_en         (scan_en),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .capture_en      (capture_en),
    .solver_en       (solver_en),
    .update_hold     (update_hold),
    .window_k        (window_k),
    .threshold       (threshold),
    .scale2          (scale2),
    .scale4          (scale4),
    .kappa           (kappa),
    .ev_first_beat   (ev_first_beat),
    .ev_burst_drop   (ev_burst_drop),
    .ev_burst_abort  (ev_burst_abort),
    .ev_burst_accept (ev_burst_accept),
    .ev_first_read   (ev_first_read),
    .ev_last_read    (ev_last_read),
    .ev_acc_close    (ev_acc_close),
    .ev_window_close (ev_window_close),
    .window_full     (window_full),
    .window_sum      (window_sum),
    .running_k       (running_k),
    .window_restart  (window_restart),
    .solver_busy     (solver_busy),
    .estimate_x      (estimate_x),
    .estimate_y      (estimate_y),
    .staged_matrix   (staged_matrix),
    .pivot_fail_x    (pivot_fail_x),
    .pivot_fail_y    (pivot_fail_y),
    .overflow_x      (overflow_x),
    .overflow_y      (overflow_y),
    .release_pending (release_pending),
    .ev_update       (ev_update),
    .ev_update_drop  (ev_update_drop),
    .corr_data_reg   (corr_data_reg)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched into the netlist after placement
  assign scan_out = '0;

endmodule

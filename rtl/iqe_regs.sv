// ============================================================================
// iqe_regs.sv : register file across the AXI and core clocks
// ============================================================================

module iqe_regs #(
  parameter logic [7:0]     REVISION = 8'd1
) (
  input  logic              axi_clk,
  input  logic              axi_rst_async_n,
  input  logic              axi_rst_sync_n,
  input  logic              clk,
  input  logic              core_rst_sync_n,
  input  logic              scan_en,

  input  logic [11:0]       s_axi_awaddr,
  input  logic              s_axi_awvalid,
  output logic              s_axi_awready,
  input  logic [31:0]       s_axi_wdata,
  input  logic [3:0]        s_axi_wstrb,
  input  logic              s_axi_wvalid,
  output logic              s_axi_wready,
  output logic [1:0]        s_axi_bresp,
  output logic              s_axi_bvalid,
  input  logic              s_axi_bready,
  input  logic [11:0]       s_axi_araddr,
  input  logic              s_axi_arvalid,
  output logic              s_axi_arready,
  output logic [31:0]       s_axi_rdata,
  output logic [1:0]        s_axi_rresp,
  output logic              s_axi_rvalid,
  input  logic              s_axi_rready,

  output logic              capture_en,
  output logic              solver_en,
  output logic              update_hold,
  output logic [2:0]        window_k,
  output logic [23:0]       threshold,
  output logic [23:0]       scale2,
  output logic [23:0]       scale4,
  output logic [23:0]       kappa,

  input  logic              ev_first_beat,
  input  logic              ev_burst_drop,
  input  logic              ev_burst_abort,
  input  logic              ev_burst_accept,
  input  logic              ev_first_read,
  input  logic              ev_last_read,
  input  logic              ev_acc_close,
  input  logic              ev_window_close,
  input  logic              window_full,
  input  logic [23:0][37:0] window_sum,
  input  logic [2:0]        running_k,
  input  logic              window_restart,

  input  logic              solver_busy,
  input  logic [3:0][23:0]  estimate_x,
  input  logic [3:0][23:0]  estimate_y,
  input  logic [127:0]      staged_matrix,
  input  logic              pivot_fail_x,
  input  logic              pivot_fail_y,
  input  logic              overflow_x,
  input  logic              overflow_y,
  input  logic              release_pending,
  input  logic              ev_update,
  input  logic              ev_update_drop,
  input  logic [127:0]      corr_data_reg
);

  logic [6:0]  read_word;
  logic        snapshot_toggle;
  logic        clear_toggle;
  logic [6:0]  clear_mask;
  logic [31:0] core_read_data;
  logic        core_read_mapped;
  logic [7:0]  revision;

  // ==========================================================================
  // Revision cells
  // ==========================================================================

  iqe_revision #(
    .REVISION (REVISION)
  ) u_revision (
    .revision (revision)
  );

  // ==========================================================================
  // AXI clock side
  // ==========================================================================

  iqe_regs_axi u_axi (
    .axi_clk          (axi_clk),
    .rst_async_n      (axi_rst_async_n),
    .rst_sync_n       (axi_rst_sync_n),
    .scan_en          (scan_en),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .capture_en       (capture_en),
    .solver_en        (solver_en),
    .update_hold      (update_hold),
    .window_k         (window_k),
    .threshold        (threshold),
    .scale2           (scale2),
    .scale4           (scale4),
    .kappa            (kappa),
    .core_rst_sync_n  (core_rst_sync_n),
    .read_word        (read_word),
    .snapshot_toggle  (snapshot_toggle),
    .clear_toggle     (clear_toggle),
    .clear_mask       (clear_mask),
    .core_read_data   (core_read_data),
    .core_read_mapped (core_read_mapped),
    .revision         (revision)
  );

  // ==========================================================================
  // Core clock side
  // ==========================================================================

  iqe_regs_core u_core (
    .clk              (clk),
    .rst_sync_n       (core_rst_sync_n),
    .scan_en          (scan_en),
    .axi_rst_sync_n   (axi_rst_sync_n),
    .read_word        (read_word),
    .snapshot_toggle  (snapshot_toggle),
    .clear_toggle     (clear_toggle),
    .clear_mask       (clear_mask),
    .read_data        (core_read_data),
    .read_mapped      (core_read_mapped),
    .solver_en        (solver_en),
    .ev_first_beat    (ev_first_beat),
    .ev_burst_drop    (ev_burst_drop),
    .ev_burst_abort   (ev_burst_abort),
    .ev_burst_accept  (ev_burst_accept),
    .ev_first_read    (ev_first_read),
    .ev_last_read     (ev_last_read),
    .ev_acc_close     (ev_acc_close),
    .ev_window_close  (ev_window_close),
    .window_full      (window_full),
    .window_sum       (window_sum),
    .running_k        (running_k),
    .window_restart   (window_restart),
    .solver_busy      (solver_busy),
    .estimate_x       (estimate_x),
    .estimate_y       (estimate_y),
    .staged_matrix    (staged_matrix),
    .pivot_fail_x     (pivot_fail_x),
    .pivot_fail_y     (pivot_fail_y),
    .overflow_x       (overflow_x),
    .overflow_y       (overflow_y),
    .release_pending  (release_pending),
    .ev_update        (ev_update),
    .ev_update_drop   (ev_update_drop),
    .corr_data_reg    (corr_data_reg)
  );

endmodule

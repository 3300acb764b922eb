// ============================================================================
// iqe_window.sv : block history and sliding window sums
// ============================================================================

module iqe_window (
  input  logic                clk,
  input  logic                rst_sync_n,
  input  logic                scan_en,

  input  logic [23:0][31:0]   block_sum,
  input  logic                ev_acc_close,
  input  logic [2:0]          window_k,
  input  logic                solver_busy,

  output logic [23:0][37:0]   window_sum,
  output logic [2:0]          running_k,
  output logic                window_full,
  output logic                window_busy,
  output logic                ev_window_close
);

  // ==========================================================================
  // Update sequence
  // ==========================================================================

  // The leaving block is read in the cycle after the accumulator close and
  // the new block is written in the next, which is the window close.
  logic       read_phase;
  logic       write_phase;
  logic       old_read;
  logic [5:0] block_index;
  logic [6:0] blocks_held;
  logic [7:0] window_length;
  logic       old_valid;
  logic       restart;

  assign window_length = 8'd1 << running_k;
  assign old_valid     = {1'b0, blocks_held} >= window_length;
  assign window_full   = {1'b0, blocks_held} >= window_length - 8'd1;

  assign ev_window_close = write_phase;
  assign window_busy     = ev_acc_close || read_phase || write_phase;

  // A change of k waits until no update is in flight and the solver is idle,
  // because either would otherwise see a half-cleared window.
  assign restart = (window_k != running_k) && !window_busy && !solver_busy;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      read_phase  <= 1'b0;
      write_phase <= 1'b0;
    end else begin
      read_phase  <= ev_acc_close;
      write_phase <= read_phase;
    end
  end

  always_ff @(posedge clk) begin
    old_read <= read_phase && old_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      block_index <= '0;
      blocks_held <= '0;
      running_k   <= 3'd6;
    end else if (restart) begin
      block_index <= '0;
      blocks_held <= '0;
      running_k   <= window_k;
    end else if (write_phase) begin
      block_index <= block_index + 6'd1;
      if (blocks_held != 7'd64) begin
        blocks_held <= blocks_held + 7'd1;
      end
    end
  end

  // ==========================================================================
  // History macros
  // ==========================================================================

  logic         history_ce;
  logic [5:0]   history_address;
  logic [767:0] history_rdata;

  // Enable and address are registered a cycle ahead of the access, so that
  // the gate and the macros take them straight from a flop. The gate's own
  // clock arrives well ahead of the registers', and the enable had too
  // little of the cycle left at 833 ps. Closes are a block apart, so the
  // count, k and index are settled by the cycle before each access.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      history_ce <= 1'b0;
    end else begin
      history_ce <= (ev_acc_close && old_valid) || read_phase;
    end
  end

  always_ff @(posedge clk) begin
    history_address <= read_phase ? block_index : block_index - window_length[5:0];
  end

  // The history column is clocked only in its two access cycles of each
  // window close, the read of the leaving block and the write of the new one.
  logic history_clk;

  iqe_clock_gate u_history_gate (
    .clk       (clk),
    .enable    (history_ce),
    .scan_en   (scan_en),
    .gated_clk (history_clk)
  );

  for (genvar bank = 0; bank < 3; bank++) begin : g_history
    iqe_sram_64x256 u_history (
      .clk   (history_clk),
      .ce    (history_ce),
      .we    (write_phase),
      .addr  (history_address),
      .wdata (block_sum[8*bank +: 8]),
      .rdata (history_rdata[256*bank +: 256])
    );
  end

  // ==========================================================================
  // Window sums
  // ==========================================================================

  logic sum_enable;
  logic sum_clk;

  assign sum_enable = write_phase || restart || !rst_sync_n;

  iqe_clock_gate u_gate (
    .clk       (clk),
    .enable    (sum_enable),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  // The gate carries the update enable. Old is zero until the window holds
  // 2^k blocks.
  always_ff @(posedge sum_clk) begin
    if (!rst_sync_n || restart) begin
      window_sum <= '0;
    end else begin
      for (int index = 0; index < 24; index++) begin
        logic [31:0] leaving;
        leaving           = old_read ? history_rdata[32*index +: 32] : 32'd0;
        window_sum[index] <= window_sum[index] + 38'($signed(block_sum[index])) - 38'($signed(leaving));
      end
    end
  end

endmodule

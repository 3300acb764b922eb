// ============================================================================
// iqe_window.sv : block history and sliding window sums
// ============================================================================

module iqe_window #(
  parameter int HISTORY_MACROS = 3
) (
  input  logic                clk,
  input  logic                rst_sync_n,
  input  logic                scan_en,

  input  logic [23:0][31:0]   block_sum,
  input  logic                ev_acc_close,
  input  logic                close_ahead,
  input  logic [2:0]          window_k,
  input  logic                solver_busy,

  output logic [23:0][37:0]   window_sum,
  output logic [2:0]          running_k,
  output logic                window_full,
  output logic                window_busy,
  output logic                window_restart,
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
  assign window_restart = restart;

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

  localparam int ADDRESS_BITS = HISTORY_MACROS == 1 ? 8 : 6;

  logic                    history_ce;
  logic [ADDRESS_BITS-1:0] history_address;
  logic [767:0]            history_rdata;

  // Enable and address are registered a cycle ahead of the access, so that
  // the gate and the macros take them straight from a flop. The gate's own
  // clock arrives well ahead of the registers', and the enable had too
  // little of the cycle left at 833 ps. Closes are a block apart, so the
  // count, k and index are settled by the cycle before each access.
  logic       history_we;
  logic [2:0] read_ahead;
  logic       write_trail;
  logic [5:0] old_block;
  logic       ahead_request;
  logic       staged_valid;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      history_ce <= 1'b0;
    end else if (HISTORY_MACROS == 3) begin
      history_ce <= (ev_acc_close && old_valid) || read_phase;
    end else begin
      history_ce <= ahead_request || read_ahead[0] || (ev_acc_close && old_valid) ||
                    read_phase || write_phase || write_trail;
    end
  end

  // The single macro holds block n's slice s at word 3 (n mod 64) + s. Each
  // access's address is set in the cycle before it. The two trailing writes
  // step on from the first one's address, because a restart may clear the
  // block index once the window close has passed.
  always_ff @(posedge clk) begin
    if (HISTORY_MACROS == 3) begin
      history_address <= read_phase ? block_index : block_index - window_length[5:0];
    end else if (close_ahead) begin
      history_address <= ADDRESS_BITS'(3 * old_block);
    end else if (ev_acc_close) begin
      history_address <= ADDRESS_BITS'(3 * old_block + 2);
    end else if (read_phase) begin
      history_address <= ADDRESS_BITS'(3 * block_index);
    end else if (read_ahead[0] || write_phase || write_trail) begin
      history_address <= history_address + 1'b1;
    end
  end

  // The history column is clocked only in its two access cycles of each
  // window close, the read of the leaving block and the write of the new one,
  // and the single macro in its six.
  logic history_clk;

  iqe_clock_gate u_history_gate (
    .clk       (clk),
    .enable    (history_ce),
    .scan_en   (scan_en),
    .gated_clk (history_clk)
  );

  for (genvar bank = 0; bank < (HISTORY_MACROS == 3 ? 3 : 0); bank++) begin : g_history
    iqe_sram_64x256 u_history (
      .clk   (history_clk),
      .ce    (history_ce),
      .we    (write_phase),
      .addr  (history_address),
      .wdata (block_sum[8*bank +: 8]),
      .rdata (history_rdata[256*bank +: 256])
    );
  end

  // --------------------------------------------------------------------------
  // Single macro, read ahead
  // --------------------------------------------------------------------------

  // The leaving block's first two slices are read in the two cycles after
  // close_ahead, four and three cycles before the accumulator close, and
  // staged. The third is read after the close as with three macros, and
  // the new block's slices are written in the window close and the two
  // cycles after it. A restart or a core reset between the read-ahead and
  // the close clears staged_valid, since the window then starts empty and
  // takes the leaving block as zero.
  if (HISTORY_MACROS == 1) begin : g_history_deep
    logic [1:0]        stage_ce;
    logic [1:0][255:0] staged;
    logic [255:0]      history_word;
    logic [255:0]      write_word;

    assign old_block     = block_index - window_length[5:0];
    assign ahead_request = close_ahead && old_valid && !restart;

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        read_ahead   <= '0;
        write_trail  <= 1'b0;
        history_we   <= 1'b0;
        stage_ce     <= '0;
        staged_valid <= 1'b0;
      end else begin
        read_ahead   <= {read_ahead[1] && !restart, read_ahead[0] && !restart, ahead_request};
        write_trail  <= write_phase;
        history_we   <= read_phase || write_phase || write_trail;
        stage_ce     <= read_ahead[1:0];
        staged_valid <= !restart && (read_ahead[2] || staged_valid);
      end
    end

    assign write_word = write_phase ? block_sum[0 +: 8] :
                        write_trail ? block_sum[8 +: 8] : block_sum[16 +: 8];

    iqe_sram_256x256 u_history (
      .clk   (history_clk),
      .ce    (history_ce),
      .we    (history_we),
      .addr  (history_address),
      .wdata (write_word),
      .rdata (history_word)
    );

    // Each staged slice has a gate of its own and loads straight from the
    // macro, so that no slice shifts through the other on a path with no
    // logic between two flops.
    for (genvar slice = 0; slice < 2; slice++) begin : g_stage
      logic stage_clk;

      iqe_clock_gate u_stage_gate (
        .clk       (clk),
        .enable    (stage_ce[slice]),
        .scan_en   (scan_en),
        .gated_clk (stage_clk)
      );

      always_ff @(posedge stage_clk) begin
        staged[slice] <= history_word;
      end
    end

    assign history_rdata = {history_word, staged[1], staged[0]};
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
        if (HISTORY_MACROS == 1 && index < 16) begin
          leaving = staged_valid ? history_rdata[32*index +: 32] : 32'd0;
        end else begin
          leaving = old_read ? history_rdata[32*index +: 32] : 32'd0;
        end
        window_sum[index] <= window_sum[index] + 38'($signed(block_sum[index])) - 38'($signed(leaving));
      end
    end
  end

endmodule

// ============================================================================
// iqe_accum.sv : lane sums and 32-bit block accumulators
// ============================================================================

module iqe_accum #(
  parameter int LANES = 2
) (
  input  logic                           clk,
  input  logic                           rst_sync_n,
  input  logic                           scan_en,

  input  logic [LANES-1:0][23:0][19:0]   lane_moment,
  input  logic                           moment_valid,
  input  logic                           moment_first,
  input  logic                           moment_last,

  output logic [23:0][31:0]              block_sum,
  output logic                           ev_acc_close
);

  // ==========================================================================
  // Stage flags
  // ==========================================================================

  logic sum_valid;
  logic sum_first;
  logic sum_last;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= moment_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_first <= moment_first;
    sum_last  <= moment_last;
  end

  assign ev_acc_close = sum_valid && sum_last;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The gates carry the load enables, so the registers behind them need no
  // hold multiplexer.
  logic total_clk;
  logic accum_clk;

  iqe_clock_gate u_total_gate (
    .clk       (clk),
    .enable    (moment_valid || !rst_sync_n),
    .scan_en   (scan_en),
    .gated_clk (total_clk)
  );

  iqe_clock_gate u_accum_gate (
    .clk       (clk),
    .enable    (sum_valid || !rst_sync_n),
    .scan_en   (scan_en),
    .gated_clk (accum_clk)
  );

  // ==========================================================================
  // Stages 7 and 8, lane sum and block accumulate
  // ==========================================================================

  // The first word of a block loads instead of adding, so no clear cycle
  // is needed between blocks.
  logic [23:0][31:0] accumulator;

  for (genvar index = 0; index < 24; index++) begin : g_moment
    localparam int WIDTH      = (index < 16 && index % 8 < 3) ? 10 : 20;
    localparam int TOTAL_BITS = WIDTH + $clog2(LANES);

    logic [TOTAL_BITS-1:0] lane_total;

    always_ff @(posedge total_clk) begin
      logic [TOTAL_BITS-1:0] total;
      total = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        total = total + TOTAL_BITS'($signed(lane_moment[lane][index][WIDTH-1:0]));
      end
      lane_total <= total;
    end

    always_ff @(posedge accum_clk) begin
      if (!rst_sync_n) begin
        accumulator[index] <= '0;
      end else begin
        accumulator[index] <= (sum_first ? 32'd0 : accumulator[index]) + 32'($signed(lane_total));
      end
    end
  end

  // ==========================================================================
  // Block sums
  // ==========================================================================

  // With one lane the next block can load the accumulators in the cycle
  // after the close, so the window takes the sums from a copy.
  if (LANES == 1) begin : g_hold
    logic              hold_load;
    logic              hold_clk;
    logic [23:0][31:0] held_sum;

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        hold_load <= 1'b0;
      end else begin
        hold_load <= ev_acc_close;
      end
    end

    iqe_clock_gate u_hold_gate (
      .clk       (clk),
      .enable    (hold_load || !rst_sync_n),
      .scan_en   (scan_en),
      .gated_clk (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      if (!rst_sync_n) begin
        held_sum <= '0;
      end else begin
        held_sum <= accumulator;
      end
    end

    assign block_sum = held_sum;
  end else begin : g_direct
    assign block_sum = accumulator;
  end

endmodule

// ============================================================================
// iqe_moment_array.sv : lane gearbox and moment lanes
// ============================================================================

module iqe_moment_array #(
  parameter int LANES       = 2,
  parameter bit CLOSE_AHEAD = 0
) (
  input  logic                           clk,
  input  logic                           rst_sync_n,
  input  logic                           scan_en,

  input  logic [63:0]                    read_word_x,
  input  logic [63:0]                    read_word_y,
  input  logic                           read_valid,
  input  logic [1:0]                     read_group,
  input  logic                           read_first,
  input  logic                           read_last,

  output logic [LANES-1:0][23:0][19:0]   lane_moment,
  output logic                           moment_valid,
  output logic                           moment_first,
  output logic                           moment_last,
  output logic                           close_ahead
);

  if (LANES != 1 && LANES != 2) begin : g_lanes_unbuilt
    $error("iqe_moment_array: LANES = %0d is not built, only 1 and 2", LANES);
  end

  // ==========================================================================
  // Stage flags, stages 2 to 6
  // ==========================================================================

  logic [6:2] stage_valid;
  logic [6:2] stage_first;
  logic [6:2] stage_last;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[5:2], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_first <= {stage_first[5:2], read_first};
    stage_last  <= {stage_last[5:2], read_last};
  end

  assign moment_valid = stage_valid[6];
  assign moment_first = stage_first[6];
  assign moment_last  = stage_last[6];

  // The accumulators close four cycles after the last word leaves stage 3,
  // unless a reset clears the stage flags on the way. The single history
  // macro reads ahead on it; with three macros the output is tied low.
  assign close_ahead = CLOSE_AHEAD ? stage_valid[3] && stage_last[3] : 1'b0;

  // ==========================================================================
  // Lanes
  // ==========================================================================

  // The lane registers load while any word is in flight between stages 2
  // and 6.
  logic lane_enable;

  assign lane_enable = read_valid || (|stage_valid[5:2]);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [1:0]  slot;
    logic [15:0] symbol_x;
    logic [15:0] symbol_y;

    // slot LANES * group + lane of the word
    assign slot     = 2'(LANES * read_group + lane);
    assign symbol_x = read_word_x[16*slot +: 16];
    assign symbol_y = read_word_y[16*slot +: 16];

    iqe_moment_lane u_lane (
      .clk        (clk),
      .rst_sync_n (rst_sync_n),
      .scan_en    (scan_en),
      .enable     (lane_enable),
      .symbol_x   (symbol_x),
      .symbol_y   (symbol_y),
      .moment     (lane_moment[lane])
    );
  end

endmodule

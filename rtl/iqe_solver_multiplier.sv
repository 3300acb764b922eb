// ============================================================================
// iqe_solver_multiplier.sv : two-stage 24x24 signed multiplier
// ============================================================================

module iqe_solver_multiplier (
  input  logic        clk,
  input  logic [23:0] multiplicand,
  input  logic [23:0] multiplier,
  output logic [47:0] product
);

  // --------------------------------------------------------------------------
  // Reduction tree shape
  // --------------------------------------------------------------------------

  localparam int ROWS   = 24;
  localparam int WIDTH  = 48;
  localparam int LEVELS = 7;

  // Row count after each level of 3:2 compressors: 24 16 11 8 6 4 3 2
  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  // --------------------------------------------------------------------------
  // Stage 1: partial products
  // --------------------------------------------------------------------------

  // The sign row and column are inverted (Baugh-Wooley) and the constant
  // 2^47 + 2^24 fills free upper bits of row 0, so no row is sign extended.
  logic [WIDTH-1:0] partial [ROWS];

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      partial[row] = '0;
    end

    for (int row = 0; row < ROWS - 1; row++) begin
      for (int column = 0; column < ROWS - 1; column++) begin
        partial[row][row + column] = multiplicand[column] & multiplier[row];
      end
      partial[row][row + ROWS - 1] = ~(multiplicand[ROWS-1] & multiplier[row]);
    end

    for (int column = 0; column < ROWS - 1; column++) begin
      partial[ROWS-1][ROWS - 1 + column] = ~(multiplicand[column] & multiplier[ROWS-1]);
    end
    partial[ROWS-1][2*ROWS - 2] = multiplicand[ROWS-1] & multiplier[ROWS-1];

    partial[0][ROWS]      = 1'b1;
    partial[0][WIDTH - 1] = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Stage 1: carry-save reduction
  // --------------------------------------------------------------------------

  // Each level compresses groups of three rows into a sum row and a carry row
  // and passes the leftover rows through.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int IN_ROWS  = rows_at(level);
    localparam int OUT_ROWS = rows_at(level + 1);
    localparam int GROUPS   = IN_ROWS / 3;

    logic [WIDTH-1:0] rows_in  [IN_ROWS];
    logic [WIDTH-1:0] rows_out [OUT_ROWS];

    if (level == 0) begin : g_first
      assign rows_in = partial;
    end else begin : g_next
      assign rows_in = g_level[level-1].rows_out;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;

      assign first  = rows_in[3*group];
      assign second = rows_in[3*group + 1];
      assign third  = rows_in[3*group + 2];

      assign rows_out[2*group]     = first ^ second ^ third;
      assign rows_out[2*group + 1] = ((first & second) | (first & third) | (second & third)) << 1;
    end

    for (genvar row = 3 * GROUPS; row < IN_ROWS; row++) begin : g_pass
      assign rows_out[row - GROUPS] = rows_in[row];
    end
  end

  logic [WIDTH-1:0] sum_row;
  logic [WIDTH-1:0] carry_row;

  always_ff @(posedge clk) begin
    sum_row   <= g_level[LEVELS-1].rows_out[0];
    carry_row <= g_level[LEVELS-1].rows_out[1];
  end

  // --------------------------------------------------------------------------
  // Stage 2: carry-propagate add
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    product <= sum_row + carry_row;
  end

endmodule

// ============================================================================
// iqe_moment_lane.sv : moments of one X and one Y symbol
// ============================================================================

module iqe_moment_lane (
  input  logic                clk,
  input  logic                rst_sync_n,
  input  logic                scan_en,
  input  logic                enable,
  input  logic [15:0]         symbol_x,
  input  logic [15:0]         symbol_y,
  output logic [23:0][19:0]   moment
);

  // ==========================================================================
  // Operand map
  // ==========================================================================

  // Rounded values are numbered 3 p + q for polarization p and q = a, b, c.
  // Fourth-order moment k of the eighteen is the product of operands
  // first_operand(k) and second_operand(k), stored at moment_index(k).
  function automatic int moment_index(input int k);
    return (k < 5) ? k + 3 : k + 6;
  endfunction

  function automatic int first_operand(input int k);
    case (k)
      0, 2, 3:        return 0;
      1, 4:           return 1;
      5, 7, 8:        return 3;
      6, 9:           return 4;
      10, 11, 16:     return 0;
      12, 13, 17:     return 1;
      default:        return 2;
    endcase
  endfunction

  function automatic int second_operand(input int k);
    case (k)
      0:              return 0;
      1, 2:           return 1;
      3, 4:           return 2;
      5:              return 3;
      6, 7:           return 4;
      8, 9:           return 5;
      10, 12, 14:     return 3;
      11, 13, 15:     return 4;
      default:        return 5;
    endcase
  endfunction

  // ==========================================================================
  // Lane clock
  // ==========================================================================

  logic lane_clk;

  iqe_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable || !rst_sync_n),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  // ==========================================================================
  // Stage 2, lane symbol
  // ==========================================================================

  logic signed [1:0][7:0] in_phase;
  logic signed [1:0][7:0] quadrature;

  always_ff @(posedge lane_clk) begin
    in_phase[0]   <= symbol_x[15:8];
    quadrature[0] <= symbol_x[7:0];
    in_phase[1]   <= symbol_y[15:8];
    quadrature[1] <= symbol_y[7:0];
  end

  // ==========================================================================
  // Stage 3, second-order products
  // ==========================================================================

  logic [5:0][15:0] product;

  always_ff @(posedge lane_clk) begin
    for (int p = 0; p < 2; p++) begin
      product[3*p]   <= 16'($signed(in_phase[p]) * $signed(in_phase[p]));
      product[3*p+1] <= 16'($signed(quadrature[p]) * $signed(quadrature[p]));
      product[3*p+2] <= 16'($signed(in_phase[p]) * $signed(quadrature[p]));
    end
  end

  // ==========================================================================
  // Stage 4, rounding to 10 bits
  // ==========================================================================

  // Adding 31 instead of 32 below zero turns the arithmetic shift into
  // rounding half away from zero. This register feeds every fourth-order
  // multiplier of the lane and is kept as one copy.
  logic [5:0][9:0]  rounded;
  logic [5:0][15:0] biased;

  always_comb begin
    for (int q = 0; q < 6; q++) begin
      biased[q] = product[q] + (product[q][15] ? 16'd31 : 16'd32);
    end
  end

  always_ff @(posedge lane_clk) begin
    for (int q = 0; q < 6; q++) begin
      rounded[q] <= biased[q][15:6];
    end
  end

  // ==========================================================================
  // Stage 5, partial products to carry-save
  // ==========================================================================

  logic [17:0][19:0] fourth_sum;
  logic [17:0][19:0] fourth_carry;
  logic [5:0][9:0]   second_delayed;

  for (genvar k = 0; k < 18; k++) begin : g_product
    logic [19:0] tree_sum;
    logic [19:0] tree_carry;

    iqe_moment_multiplier u_multiplier (
      .multiplicand (rounded[first_operand(k)]),
      .multiplier   (rounded[second_operand(k)]),
      .sum          (tree_sum),
      .carry        (tree_carry)
    );

    always_ff @(posedge lane_clk) begin
      fourth_sum[k]   <= tree_sum;
      fourth_carry[k] <= tree_carry;
    end
  end

  always_ff @(posedge lane_clk) begin
    second_delayed <= rounded;
  end

  // ==========================================================================
  // Stage 6, carry-propagate add
  // ==========================================================================

  always_ff @(posedge lane_clk) begin
    for (int k = 0; k < 18; k++) begin
      moment[moment_index(k)] <= fourth_sum[k] + fourth_carry[k];
    end
    for (int p = 0; p < 2; p++) begin
      for (int q = 0; q < 3; q++) begin
        moment[8*p+q] <= 20'($signed(second_delayed[3*p+q]));
      end
    end
  end

endmodule

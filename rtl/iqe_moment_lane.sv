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

  logic [1:0][7:0] in_phase;
  logic [1:0][7:0] quadrature;

  always_ff @(posedge lane_clk) begin
    in_phase[0]   <= symbol_x[15:8];
    quadrature[0] <= symbol_x[7:0];
    in_phase[1]   <= symbol_y[15:8];
    quadrature[1] <= symbol_y[7:0];
  end

  // ==========================================================================
  // Stage 3, second-order products
  // ==========================================================================

  // A square is at most 2^14, so bits 14 to 5 carry all that its rounding
  // needs.
  logic [1:0][9:0]  square_i;
  logic [1:0][9:0]  square_q;
  logic [1:0][15:0] product_iq;

  always_ff @(posedge lane_clk) begin
    for (int p = 0; p < 2; p++) begin
      logic [15:0] full_i;
      logic [15:0] full_q;
      full_i        = 16'($signed(in_phase[p]) * $signed(in_phase[p]));
      full_q        = 16'($signed(quadrature[p]) * $signed(quadrature[p]));
      square_i[p]   <= full_i[14:5];
      square_q[p]   <= full_q[14:5];
      product_iq[p] <= 16'($signed(in_phase[p]) * $signed(quadrature[p]));
    end
  end

  // ==========================================================================
  // Stage 4, rounding to 10 bits
  // ==========================================================================

  // The I times Q product adds 31 instead of 32 below zero, which turns the
  // arithmetic shift into rounding half away from zero. This register feeds
  // every fourth-order multiplier of the lane and is kept as one copy.
  logic [5:0][9:0] rounded;

  always_ff @(posedge lane_clk) begin
    for (int p = 0; p < 2; p++) begin
      logic [10:0] biased_i;
      logic [10:0] biased_q;
      logic [15:0] biased_iq;
      biased_i       = {1'b0, square_i[p]} + 11'd1;
      biased_q       = {1'b0, square_q[p]} + 11'd1;
      biased_iq      = product_iq[p] + (product_iq[p][15] ? 16'd31 : 16'd32);
      rounded[3*p]   <= biased_i[10:1];
      rounded[3*p+1] <= biased_q[10:1];
      rounded[3*p+2] <= biased_iq[15:6];
    end
  end

  // ==========================================================================
  // Stage 5, partial products to carry-save
  // ==========================================================================

  logic [17:0][18:0] fourth_sum;
  logic [17:0][18:6] fourth_carry;
  logic [5:0][9:0]   second_delayed;

  for (genvar k = 0; k < 18; k++) begin : g_product
    logic [18:0] tree_sum;
    logic [18:6] tree_carry;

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

  // The constant adds the Baugh-Wooley correction ones.
  localparam logic [19:0] CORRECTION = 20'h80400;

  logic [17:0][19:0] fourth_moment;
  logic [5:0][9:0]   second_moment;

  always_ff @(posedge lane_clk) begin
    for (int k = 0; k < 18; k++) begin
      fourth_moment[k] <= {1'b0, fourth_sum[k]} + {1'b0, fourth_carry[k], 6'd0} + CORRECTION;
    end
    second_moment <= second_delayed;
  end

  always_comb begin
    for (int k = 0; k < 18; k++) begin
      moment[moment_index(k)] = fourth_moment[k];
    end
    for (int p = 0; p < 2; p++) begin
      for (int q = 0; q < 3; q++) begin
        moment[8*p+q] = 20'($signed(second_moment[3*p+q]));
      end
    end
  end

endmodule

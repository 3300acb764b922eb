// ============================================================================
// iqe_solver_divider.sv : bit-serial pivot reciprocal
// ============================================================================

module iqe_solver_divider (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        start,
  input  logic [23:0] divisor,
  input  logic [5:0]  address,
  output logic [63:0] write_select,
  output logic [23:0] reciprocal
);

  // --------------------------------------------------------------------------
  // Schedule
  // --------------------------------------------------------------------------

  // The divisor is taken one cycle after issue, so the 25 quotient steps run
  // in issue cycles 2 to 26, rounding in 27 and the write in 28.
  localparam int QUOTIENT_BITS = 25;
  localparam int ROUND_STEP    = QUOTIENT_BITS;

  localparam logic [22:0] RECIPROCAL_MAX = 23'h7FFFFF;

  logic                     active;
  logic [4:0]               step;
  logic                     negative;
  logic                     saturate;
  logic                     zero;
  logic [5:0]               target;
  logic [23:0]              magnitude;
  logic [24:0]              remainder;
  logic [QUOTIENT_BITS-1:0] quotient;

  // --------------------------------------------------------------------------
  // Operand capture
  // --------------------------------------------------------------------------

  logic        divisor_negative;
  logic [23:0] divisor_magnitude;

  assign divisor_negative  = divisor[23];
  assign divisor_magnitude = divisor_negative ? 24'(-divisor) : divisor;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      active <= 1'b0;
      step   <= '0;
    end else if (start) begin
      active <= 1'b1;
      step   <= '0;
    end else if (active) begin
      active <= (step != 5'(ROUND_STEP));
      step   <= step + 5'd1;
    end
  end

  // A divisor of 2^16 or less gives a reciprocal of 2^24 or more, which
  // saturates, so the 25 quotient bits never overflow.
  always_ff @(posedge clk) begin
    if (start) begin
      negative  <= divisor_negative;
      zero      <= (divisor == '0);
      saturate  <= (divisor_magnitude <= 24'h010000);
      target    <= address;
      magnitude <= divisor_magnitude;
      remainder <= 25'h0010000;
      quotient  <= '0;
    end else if (active && step < 5'(QUOTIENT_BITS)) begin
      remainder <= (remainder << 1) >= {1'b0, magnitude} ? (remainder << 1) - {1'b0, magnitude} : remainder << 1;
      quotient  <= {quotient[QUOTIENT_BITS-2:0], (remainder << 1) >= {1'b0, magnitude}};
    end
  end

  // --------------------------------------------------------------------------
  // Rounding and write
  // --------------------------------------------------------------------------

  // The quotient holds 2^41 / divisor, so one more halving step rounds the
  // reciprocal 2^40 / divisor half away from zero.
  logic [24:0] rounded;
  logic [22:0] limited;
  logic [22:0] result_magnitude;

  assign rounded = (25'(quotient) + 25'd1) >> 1;
  assign limited = (saturate || rounded > 25'(RECIPROCAL_MAX)) ? RECIPROCAL_MAX : rounded[22:0];

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      write_select <= '0;
    end else begin
      write_select <= '0;
      if (active && step == 5'(ROUND_STEP)) begin
        write_select[target] <= 1'b1;
      end
    end
  end

  // The sign is applied in the write cycle, which has time to spare.
  always_ff @(posedge clk) begin
    if (active && step == 5'(ROUND_STEP)) begin
      result_magnitude <= zero ? '0 : limited;
    end
  end

  assign reciprocal = negative ? -{1'b0, result_magnitude} : {1'b0, result_magnitude};

endmodule

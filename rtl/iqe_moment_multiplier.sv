// ============================================================================
// iqe_moment_multiplier.sv : 10x10 signed product in carry-save form
// ============================================================================

module iqe_moment_multiplier (
  input  logic [9:0]  multiplicand,
  input  logic [9:0]  multiplier,
  output logic [18:0] sum,
  output logic [18:6] carry
);

  // ==========================================================================
  // Partial products
  // ==========================================================================

  // Modified Baugh-Wooley rows. The terms that pair one sign bit with a
  // magnitude bit are inverted. The correction ones at bits 10 and 19 are
  // left to the carry-propagate stage, so that no register of the carry-save
  // pair holds a constant.
  logic [9:0][19:0] row;

  always_comb begin
    for (int j = 0; j < 10; j++) begin
      row[j] = '0;
      for (int i = 0; i < 10; i++) begin
        row[j][i+j] = (multiplicand[i] && multiplier[j]) ^ ((i == 9) != (j == 9));
      end
    end
  end

  // ==========================================================================
  // Carry-save reduction, ten rows to two
  // ==========================================================================

  function automatic logic [39:0] compress(input logic [19:0] x, input logic [19:0] y, input logic [19:0] z);
    logic [19:0] partial_sum;
    logic [19:0] partial_carry;
    partial_sum   = x ^ y ^ z;
    partial_carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {partial_carry, partial_sum};
  endfunction

  // level 1, ten rows to seven
  logic [19:0] sum_1a;
  logic [19:0] carry_1a;
  logic [19:0] sum_1b;
  logic [19:0] carry_1b;
  logic [19:0] sum_1c;
  logic [19:0] carry_1c;

  assign {carry_1a, sum_1a} = compress(row[0], row[1], row[2]);
  assign {carry_1b, sum_1b} = compress(row[3], row[4], row[5]);
  assign {carry_1c, sum_1c} = compress(row[6], row[7], row[8]);

  // level 2, seven rows to five
  logic [19:0] sum_2a;
  logic [19:0] carry_2a;
  logic [19:0] sum_2b;
  logic [19:0] carry_2b;

  assign {carry_2a, sum_2a} = compress(sum_1a, carry_1a, sum_1b);
  assign {carry_2b, sum_2b} = compress(carry_1b, sum_1c, carry_1c);

  // level 3, five rows to four
  logic [19:0] sum_3;
  logic [19:0] carry_3;

  assign {carry_3, sum_3} = compress(sum_2a, carry_2a, sum_2b);

  // level 4, four rows to three
  logic [19:0] sum_4;
  logic [19:0] carry_4;

  assign {carry_4, sum_4} = compress(sum_3, carry_3, carry_2b);

  // level 5, three rows to two
  logic [19:0] sum_5;
  logic [19:0] carry_5;

  assign {carry_5, sum_5} = compress(sum_4, carry_4, row[9]);

  // Bit 19 of both and bits 5 to 0 of the carry are zero for every input.
  assign sum   = sum_5[18:0];
  assign carry = carry_5[18:6];

endmodule

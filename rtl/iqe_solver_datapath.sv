// ============================================================================
// iqe_solver_datapath.sv : one polarization's solver datapath
// ============================================================================

module iqe_solver_datapath (
  input  logic             clk,
  input  logic             rst_sync_n,
  input  logic             scan_en,
  input  logic             busy,
  input  logic             run_start,
  input  logic [40:0]      next_instruction,
  input  logic [23:0]      constant_operand,
  input  logic [7:0][37:0] features,
  input  logic [2:0]       running_k,
  input  logic [23:0]      threshold,
  output logic [3:0][23:0] estimate,
  output logic             out_valid,
  output logic [1:0]       out_entry,
  output logic [15:0]      out_value,
  output logic             pivot_fail,
  output logic             overflow
);

  // --------------------------------------------------------------------------
  // Instruction set
  // --------------------------------------------------------------------------

  localparam logic [3:0] OP_MAC    = 4'd1;
  localparam logic [3:0] OP_LOADF  = 4'd2;
  localparam logic [3:0] OP_DIV    = 4'd3;
  localparam logic [3:0] OP_COMMIT = 4'd4;
  localparam logic [3:0] OP_OUT    = 4'd5;
  localparam logic [3:0] OP_CLRF   = 4'd6;

  localparam int WORDS = 64;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  logic gated_clk;

  iqe_clock_gate u_gate (
    .clk       (clk),
    .enable    (busy | ~rst_sync_n),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Instruction register
  // --------------------------------------------------------------------------

  logic [3:0]       issue_op;
  logic             issue_bconst;
  logic [1:0]       issue_acc;
  logic             issue_wb;
  logic [5:0]       issue_wa;
  logic             issue_mean;
  logic             issue_chk;
  logic [WORDS-1:0] select_a;
  logic [WORDS-1:0] select_b;
  logic [7:0]       select_feature;

  // Register file reads use one-hot selects decoded a cycle early, so every
  // select flop drives one bit slice of the read mux instead of the whole
  // array.
  always_ff @(posedge gated_clk) begin
    if (!rst_sync_n) begin
      issue_op <= '0;
    end else begin
      issue_op <= next_instruction[3:0];
    end
  end

  always_ff @(posedge gated_clk) begin
    issue_bconst   <= next_instruction[10];
    issue_acc      <= next_instruction[18:17];
    issue_wb       <= next_instruction[19];
    issue_wa       <= next_instruction[25:20];
    issue_mean     <= next_instruction[26];
    issue_chk      <= next_instruction[27];
    select_a       <= WORDS'(1) << next_instruction[9:4];
    select_b       <= WORDS'(1) << next_instruction[16:11];
    select_feature <= 8'(1) << next_instruction[30:28];
  end

  logic issue_mac;
  logic issue_loadf;
  logic issue_div;
  logic issue_commit;
  logic issue_out;
  logic issue_clrf;

  assign issue_mac    = (issue_op == OP_MAC);
  assign issue_loadf  = (issue_op == OP_LOADF);
  assign issue_div    = (issue_op == OP_DIV);
  assign issue_commit = (issue_op == OP_COMMIT);
  assign issue_out    = (issue_op == OP_OUT);
  assign issue_clrf   = (issue_op == OP_CLRF);

  // --------------------------------------------------------------------------
  // Register file reads
  // --------------------------------------------------------------------------

  logic [23:0] registers [WORDS];
  logic [23:0] read_a;
  logic [23:0] read_b;
  logic [37:0] read_feature;

  always_comb begin
    read_a = '0;
    read_b = '0;
    for (int word = 0; word < WORDS; word++) begin
      read_a = read_a | ({24{select_a[word]}} & registers[word]);
      read_b = read_b | ({24{select_b[word]}} & registers[word]);
    end
  end

  always_comb begin
    read_feature = '0;
    for (int index = 0; index < 8; index++) begin
      read_feature = read_feature | ({38{select_feature[index]}} & features[index]);
    end
  end

  assign estimate = {registers[3], registers[2], registers[1], registers[0]};

  // --------------------------------------------------------------------------
  // Saturation
  // --------------------------------------------------------------------------

  function automatic logic [23:0] saturate_24(logic signed [44:0] value);
    if (value > 45'sh7FFFFF) begin
      return 24'h7FFFFF;
    end else if (value < -45'sh800000) begin
      return 24'h800000;
    end
    return value[23:0];
  endfunction

  function automatic logic signed [15:0] saturate_16(logic signed [44:0] value);
    if (value > 45'sh7FFF) begin
      return 16'sh7FFF;
    end else if (value < -45'sh8000) begin
      return -16'sh8000;
    end
    return value[15:0];
  endfunction

  // --------------------------------------------------------------------------
  // Pivot check
  // --------------------------------------------------------------------------

  // Two compares run side by side and the operand's sign picks one, which
  // keeps an absolute value off the read path. A positive pivot is small
  // when a - T < 0, a negative one when a + T > 0.
  logic signed [25:0] pivot;
  logic signed [25:0] limit;
  logic               pivot_small;
  logic               fail_flag;

  assign pivot       = 26'(signed'(read_a));
  assign limit       = 26'(threshold);
  assign pivot_small = read_a[23] ? (pivot + limit > 26'sd0) : (pivot - limit < 26'sd0);

  always_ff @(posedge gated_clk) begin
    if (!rst_sync_n) begin
      fail_flag  <= 1'b0;
      pivot_fail <= 1'b0;
    end else begin
      pivot_fail <= issue_div && issue_chk && pivot_small;
      if (run_start || issue_clrf) begin
        fail_flag <= 1'b0;
      end else if (issue_div && issue_chk && pivot_small) begin
        fail_flag <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Operand registers
  // --------------------------------------------------------------------------

  logic [23:0] operand_a;
  logic [23:0] operand_b;
  logic [37:0] feature;
  logic [3:0]  feature_shift;

  always_ff @(posedge gated_clk) begin
    operand_a     <= read_a;
    operand_b     <= issue_bconst ? constant_operand : read_b;
    feature       <= read_feature;
    feature_shift <= 4'd10 - 4'(running_k) - ((|select_feature[7:3]) ? 4'd8 : 4'd4);
  end

  // --------------------------------------------------------------------------
  // Pipeline control
  // --------------------------------------------------------------------------

  logic [3:1] mac_stage;
  logic [3:1] write_stage;
  logic [4:1] out_stage;
  logic [1:0] acc_stage     [1:3];
  logic [5:0] address_stage [1:4];
  logic [4:1] wb_stage;
  logic [4:1] mean_stage;
  logic       loadf_1;
  logic       constant_1;
  logic       commit_1;
  logic       commit_fail_1;
  logic       div_1;

  always_ff @(posedge gated_clk) begin
    if (!rst_sync_n) begin
      mac_stage   <= '0;
      write_stage <= '0;
      out_stage   <= '0;
      loadf_1     <= 1'b0;
      commit_1    <= 1'b0;
      div_1       <= 1'b0;
    end else begin
      mac_stage   <= {mac_stage[2:1], issue_mac};
      write_stage <= {write_stage[2:1], issue_loadf | issue_commit | (issue_mac & issue_wb)};
      out_stage   <= {out_stage[3:1], issue_out};
      loadf_1     <= issue_loadf;
      commit_1    <= issue_commit;
      div_1       <= issue_div;
    end
  end

  always_ff @(posedge gated_clk) begin
    constant_1       <= issue_bconst;
    commit_fail_1    <= fail_flag;
    acc_stage[1]     <= issue_acc;
    acc_stage[2]     <= acc_stage[1];
    acc_stage[3]     <= acc_stage[2];
    address_stage[1] <= issue_wa;
    address_stage[2] <= address_stage[1];
    address_stage[3] <= address_stage[2];
    address_stage[4] <= address_stage[3];
    wb_stage         <= {wb_stage[3:1], issue_wb & issue_mac};
    mean_stage       <= {mean_stage[3:1], issue_mean};
  end

  // --------------------------------------------------------------------------
  // Multiplier
  // --------------------------------------------------------------------------

  logic [47:0] product;

  iqe_solver_multiplier u_multiplier (
    .clk          (gated_clk),
    .multiplicand (operand_a),
    .multiplier   (operand_b),
    .product      (product)
  );

  // --------------------------------------------------------------------------
  // Direct values
  // --------------------------------------------------------------------------

  // LOADF, COMMIT and OUT results are shifted in the cycle after issue,
  // rounded and saturated in the next, then delayed to the write-back slot.
  logic signed [44:0] direct_scaled;
  logic               direct_round_up;
  logic signed [44:0] scaled_stage;
  logic               round_stage;
  logic               narrow_stage;
  logic signed [44:0] scaled_rounded;
  logic [23:0]        value_stage [3:4];

  // Window sums are scaled by 2^(10 - k - e), with e = 4 for second-order
  // and 8 for fourth-order sums, so the shift runs from 4 right to 6 left.
  always_comb begin
    logic [3:0]  right;
    logic [37:0] below_guard;

    right       = 4'(-signed'(feature_shift));
    below_guard = feature & ((38'd1 << (right - 4'd1)) - 38'd1);

    direct_scaled   = 45'(signed'(operand_a));
    direct_round_up = 1'b0;
    if (loadf_1 && constant_1) begin
      direct_scaled = 45'(signed'(operand_b));
    end else if (loadf_1 && feature_shift[3]) begin
      direct_scaled   = 45'(signed'(feature)) >>> right;
      direct_round_up = feature[6'(right - 4'd1)] && (below_guard != '0 || !feature[37]);
    end else if (loadf_1) begin
      direct_scaled = 45'(signed'(feature)) <<< feature_shift;
    end else if (commit_1 && commit_fail_1) begin
      direct_scaled = '0;
    end else if (out_stage[1]) begin
      direct_scaled   = 45'(signed'(operand_a)) >>> 6;
      direct_round_up = operand_a[5] && (operand_a[4:0] != '0 || !operand_a[23]);
    end
  end

  always_ff @(posedge gated_clk) begin
    scaled_stage <= direct_scaled;
    round_stage  <= direct_round_up;
    narrow_stage <= out_stage[1];
  end

  // OUT values saturate to Q2.14, all others to Q3.20.
  assign scaled_rounded = scaled_stage + (round_stage ? 45'sd1 : 45'sd0);

  always_ff @(posedge gated_clk) begin
    if (narrow_stage) begin
      value_stage[3] <= 24'(saturate_16(scaled_rounded));
    end else begin
      value_stage[3] <= saturate_24(scaled_rounded);
    end
    value_stage[4] <= value_stage[3];
  end

  // --------------------------------------------------------------------------
  // Accumulator
  // --------------------------------------------------------------------------

  // The product is rounded to Q9.37 by truncation plus a carry-in, so the
  // accumulate loop holds a single 49-bit adder. Subtraction inverts the
  // truncated product and the carry-in together.
  logic [47:0] accumulator;
  logic [44:0] truncated;
  logic        round_up;
  logic        negate;
  logic        keep;
  logic [48:0] addend;
  logic [48:0] base;
  logic        carry_in;
  logic [48:0] sum;
  logic        saturated;

  assign truncated = product[47:3];
  assign round_up  = product[2] && (product[1:0] != '0 || !product[47]);
  assign negate    = acc_stage[3][0];
  assign keep      = acc_stage[3][1];
  assign addend    = negate ? ~49'(signed'(truncated)) : 49'(signed'(truncated));
  assign carry_in  = negate ^ round_up;
  assign base      = keep ? 49'(signed'(accumulator)) : '0;
  assign sum       = base + addend + 49'(carry_in);
  assign saturated = sum[48] ^ sum[47];

  always_ff @(posedge gated_clk) begin
    if (mac_stage[3]) begin
      if (saturated) begin
        accumulator <= sum[48] ? 48'h800000000000 : 48'h7FFFFFFFFFFF;
      end else begin
        accumulator <= sum[47:0];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_sync_n) begin
      overflow <= 1'b0;
    end else begin
      overflow <= mac_stage[3] && saturated;
    end
  end

  // --------------------------------------------------------------------------
  // Write-back
  // --------------------------------------------------------------------------

  logic [WORDS-1:0] write_select;

  always_ff @(posedge gated_clk) begin
    if (!rst_sync_n) begin
      write_select <= '0;
    end else begin
      write_select <= WORDS'(write_stage[3]) << address_stage[3];
    end
  end

  logic signed [30:0] accumulator_shifted;
  logic               accumulator_guard;
  logic               accumulator_sticky;
  logic signed [31:0] accumulator_round_up;
  logic signed [31:0] accumulator_rounded;
  logic [23:0]        result;

  always_comb begin
    if (mean_stage[4]) begin
      accumulator_shifted = 31'(signed'(accumulator[47:20]));
      accumulator_guard   = accumulator[19];
      accumulator_sticky  = accumulator[18:0] != '0;
    end else begin
      accumulator_shifted = signed'(accumulator[47:17]);
      accumulator_guard   = accumulator[16];
      accumulator_sticky  = accumulator[15:0] != '0;
    end
    accumulator_round_up = (accumulator_guard && (accumulator_sticky || !accumulator[47])) ? 32'sd1 : 32'sd0;
    accumulator_rounded  = 32'(accumulator_shifted) + accumulator_round_up;
  end

  assign result = wb_stage[4] ? saturate_24(45'(accumulator_rounded)) : value_stage[4];

  // --------------------------------------------------------------------------
  // Divider
  // --------------------------------------------------------------------------

  logic [WORDS-1:0] reciprocal_select;
  logic [23:0]      reciprocal;

  iqe_solver_divider u_divider (
    .clk          (gated_clk),
    .rst_sync_n   (rst_sync_n),
    .start        (div_1),
    .divisor      (operand_a),
    .address      (address_stage[1]),
    .write_select (reciprocal_select),
    .reciprocal   (reciprocal)
  );

  // --------------------------------------------------------------------------
  // Register file
  // --------------------------------------------------------------------------

  // The file is clocked only in cycles that write one of its words, which
  // are few even while the solver runs. Its gate hangs on clk beside the
  // datapath's own, so its enable also carries busy.
  logic file_clk;

  iqe_clock_gate u_file_gate (
    .clk       (clk),
    .enable    ((busy & ((|write_select) | (|reciprocal_select))) | ~rst_sync_n),
    .scan_en   (scan_en),
    .gated_clk (file_clk)
  );

  // Words 0 to 3 hold the estimates and keep them between runs, so only they
  // are reset. The program writes every scratch word before reading it.
  for (genvar word = 0; word < WORDS; word++) begin : g_word
    always_ff @(posedge file_clk) begin
      if (word < 4 && !rst_sync_n) begin
        registers[word] <= '0;
      end else if (write_select[word]) begin
        registers[word] <= result;
      end else if (reciprocal_select[word]) begin
        registers[word] <= reciprocal;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Staging output
  // --------------------------------------------------------------------------

  assign out_valid = out_stage[4];
  assign out_entry = address_stage[4][1:0];
  assign out_value = value_stage[4][15:0];

endmodule

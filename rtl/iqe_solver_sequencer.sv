// ============================================================================
// iqe_solver_sequencer.sv : program counter and run control
// ============================================================================

module iqe_solver_sequencer (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        start,
  input  logic [3:0]  fetched_op,
  input  logic [9:0]  fetched_target,
  output logic [9:0]  fetch_address,
  output logic        fetch_valid,
  output logic        busy,
  output logic        run_start,
  output logic        done
);

  localparam logic [3:0] OP_LOOP = 4'd7;
  localparam logic [3:0] OP_END  = 4'd8;

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------

  logic       first_fetch;
  logic       issuing;
  logic [9:0] next_sequential;
  logic       issue_loop;
  logic       issue_end;
  logic [9:0] issue_target;
  logic       loop_taken;
  logic [4:0] end_stage;

  // The first instruction issues in the second cycle after the start edge.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      busy        <= 1'b0;
      first_fetch <= 1'b0;
    end else begin
      first_fetch <= start && !busy;
      if (start && !busy) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Fetch
  // --------------------------------------------------------------------------

  // The fetch address feeds the program store in the same cycle, so the
  // branch decode and the incremented address are registered beforehand.
  // A LOOP runs its body twice: the first pass jumps back, the second falls
  // through and clears the pass flag for the next loop.
  always_comb begin
    fetch_valid = first_fetch || (issuing && !issue_end);
    if (first_fetch) begin
      fetch_address = '0;
    end else if (issue_loop && !loop_taken) begin
      fetch_address = issue_target;
    end else begin
      fetch_address = next_sequential;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      issuing    <= 1'b0;
      issue_loop <= 1'b0;
      issue_end  <= 1'b0;
      loop_taken <= 1'b0;
    end else begin
      issuing    <= fetch_valid;
      issue_loop <= fetch_valid && fetched_op == OP_LOOP;
      issue_end  <= fetch_valid && fetched_op == OP_END;
      if (first_fetch) begin
        loop_taken <= 1'b0;
      end else if (issue_loop) begin
        loop_taken <= !loop_taken;
      end
    end
  end

  always_ff @(posedge clk) begin
    next_sequential <= fetch_address + 10'd1;
    issue_target    <= fetched_target;
  end

  // --------------------------------------------------------------------------
  // Completion
  // --------------------------------------------------------------------------

  // The last write of a run lands four cycles after END, and done follows.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      end_stage <= '0;
    end else begin
      end_stage <= {end_stage[3:0], issue_end};
    end
  end

  assign done      = end_stage[4];
  assign run_start = first_fetch;

endmodule

// ============================================================================
// iqe_correction.sv : correction matrix staging and timed release
// ============================================================================

module iqe_correction (
  input  logic             clk,
  input  logic             rst_sync_n,
  input  logic             scan_en,
  input  logic             start,
  input  logic             update_hold,
  input  logic [1:0]       out_valid,
  input  logic [1:0][1:0]  out_entry,
  input  logic [1:0][15:0] out_value,
  output logic [127:0]     staged_matrix,
  output logic             release_pending,
  output logic             ev_update,
  output logic             ev_update_drop,
  output logic [127:0]     corr_data_reg,
  output logic             corr_strobe_reg
);

  // Entry e of polarization p sits at [32e + 16p +: 16], so the identity has
  // 1.0 in Q2.14 at entries 0 and 3 of both polarizations.
  localparam logic [127:0] IDENTITY = {32'h4000_4000, 32'h0000_0000, 32'h0000_0000, 32'h4000_4000};

  localparam logic [9:0] RELEASE_LAST = 10'd1023;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  // The staged and released matrices change only when the solver writes an
  // entry and at the update, once in each 1,024 cycles.
  logic matrix_clk;

  iqe_clock_gate u_gate (
    .clk       (clk),
    .enable    ((|out_valid) | ev_update | ~rst_sync_n),
    .scan_en   (scan_en),
    .gated_clk (matrix_clk)
  );

  // --------------------------------------------------------------------------
  // Staging
  // --------------------------------------------------------------------------

  always_ff @(posedge matrix_clk) begin
    if (!rst_sync_n) begin
      staged_matrix <= IDENTITY;
    end else begin
      // Each entry compares its own index, so that no slice position depends
      // on a signal. A variable slice written back as Verilog was read as
      // zero by the mutation flow's simulator, although synthesis got it right.
      for (int polarization = 0; polarization < 2; polarization++) begin
        for (int entry = 0; entry < 4; entry++) begin
          if (out_valid[polarization] && out_entry[polarization] == 2'(entry)) begin
            staged_matrix[32*entry + 16*polarization +: 16] <= out_value[polarization];
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Release counter
  // --------------------------------------------------------------------------

  // The count starts at the window close edge and fires in the cycle that
  // ends with the 1,024th edge after it.
  logic [9:0] release_count;
  logic       release_fire;

  assign release_fire   = release_pending && release_count == RELEASE_LAST;
  assign ev_update      = release_fire && !update_hold;
  assign ev_update_drop = release_fire && update_hold;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      release_pending <= 1'b0;
      release_count   <= '0;
    end else if (start) begin
      release_pending <= 1'b1;
      release_count   <= '0;
    end else if (release_pending) begin
      release_pending <= !release_fire;
      release_count   <= release_count + 10'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      corr_strobe_reg <= 1'b0;
    end else begin
      corr_strobe_reg <= ev_update;
    end
  end

  always_ff @(posedge matrix_clk) begin
    if (!rst_sync_n) begin
      corr_data_reg <= IDENTITY;
    end else if (ev_update) begin
      corr_data_reg <= staged_matrix;
    end
  end

endmodule

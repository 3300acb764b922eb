// ============================================================================
// iqe_reset_sync.sv : reset synchronizer with scan bypass
// ============================================================================

module iqe_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_async_n,
  output logic rst_sync_n
);

  logic       meta_n;
  logic       stable_n;
  logic [1:0] retimed_n;

  // Synchronizer stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_n   <= 1'b0;
      stable_n <= 1'b0;
    end else begin
      meta_n   <= 1'b1;
      stable_n <= meta_n;
    end
  end

  // Test mode takes the raw reset so that scan patterns control it.
  assign rst_async_n = scan_mode ? rst_n : stable_n;

  // Retiming stages
  always_ff @(posedge clk) begin
    retimed_n <= {retimed_n[0], rst_async_n};
  end

  assign rst_sync_n = retimed_n[1];

endmodule

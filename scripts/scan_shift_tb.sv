// ============================================================================
// scan_shift_tb.sv : pattern flush through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam real PERIOD = 5.0;

  logic          clk = 1'b0;
  logic          axi_clk = 1'b0;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;
  logic          corr_strobe;
  logic [127:0]  corr_data;
  logic          s_axi_awready;
  logic          s_axi_wready;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_bvalid;
  logic          s_axi_arready;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;
  logic          s_axi_rvalid;

  // Shift mode: both clock pins at the tester's period, enables high,
  // resets held inactive.
  iqe dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .axi_clk       (axi_clk),
    .axi_rst_n     (1'b1),
    .sym_valid     (1'b0),
    .sym_first     (1'b0),
    .sym_data      ('0),
    .corr_strobe   (corr_strobe),
    .corr_data     (corr_data),
    .s_axi_awaddr  ('0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  ('0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) axi_clk = ~axi_clk;

  // ----------------------------------------------------------------------------
  // Flush
  // ----------------------------------------------------------------------------

  // The bit driven before rising edge k leaves chain c before edge
  // k + CHAIN_LENGTH[c], inverted where the chain holds an odd number of
  // inversions.
  int longest;
  int cycles;
  int checked [CHAINS];
  int errors;
  bit sent [CHAINS][$];

  initial begin
    longest = 0;
    foreach (CHAIN_LENGTH[c]) begin
      longest = (CHAIN_LENGTH[c] > longest) ? CHAIN_LENGTH[c] : longest;
      checked[c] = 0;
    end
    cycles = longest + 256;
    errors = 0;

    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (k >= CHAIN_LENGTH[c]) begin
          if (scan_out[c] !== (sent[c][k - CHAIN_LENGTH[c]] ^ CHAIN_INVERTS[c])) begin
            errors++;
            if (errors <= 10) begin
              $display("chain %0d cycle %0d: got %b, expected %b", c, k, scan_out[c],
                       sent[c][k - CHAIN_LENGTH[c]] ^ CHAIN_INVERTS[c]);
            end
          end
          checked[c]++;
        end
      end
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = $urandom_range(1);
        sent[c].push_back(scan_in[c]);
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %2d: %4d flops, %0d bits checked", c, CHAIN_LENGTH[c], checked[c]);
    end
    if (errors != 0) begin
      $error("scan shift: %0d bits wrong", errors);
    end else begin
      $display("scan shift: every chain passed");
    end
    $finish;
  end

endmodule

// ============================================================================
// reset_outputs_tb.sv : control outputs known after reset, four-state
// ============================================================================

`timescale 1ps/1ps

module reset_outputs_tb;

  localparam int CORE_PERIOD  = 941;
  localparam int RESET_CYCLES = 16;
  localparam int WATCH_CYCLES = 400;

  logic          clk = 1'b0;
  logic          axi_clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          axi_rst_n = 1'b0;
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

  // Every input is held at a known idle value, so an unknown output can
  // only come from state that the resets leave unknown.
  iqe dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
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
    .s_axi_bready  (1'b1),
    .s_axi_araddr  ('0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // axi_clk rises with every other clk edge
  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(CORE_PERIOD) axi_clk = ~axi_clk;

  wire [8:0] control = {corr_strobe, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
                        s_axi_arready, s_axi_rvalid, s_axi_rresp[1]};

  // ----------------------------------------------------------------------------
  // Reset and watch
  // ----------------------------------------------------------------------------

  // +skip_reset never asserts the resets, which must make the check fail.
  int unknown;

  initial begin
    unknown = 0;
    if ($test$plusargs("skip_reset")) begin
      rst_n = 1'b1;
      axi_rst_n = 1'b1;
    end
    repeat (RESET_CYCLES) @(posedge axi_clk);
    @(negedge axi_clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;

    repeat (WATCH_CYCLES) begin
      @(negedge clk);
      if ($isunknown(control) || $isunknown(s_axi_rresp)) begin
        unknown++;
        if (unknown <= 5) begin
          $display("%0t ps: control outputs %b, rresp %b", $time, control, s_axi_rresp);
        end
      end
    end

    if (unknown != 0) begin
      $error("reset outputs: unknown in %0d of %0d cycles after reset", unknown, WATCH_CYCLES);
    end else begin
      $display("reset outputs: every control output known for %0d cycles after reset", WATCH_CYCLES);
    end
    $finish;
  end

endmodule

// ============================================================================
// iqe_pair.sv : block and cost-down derivative in lockstep
// ============================================================================

`timescale 1ns/1ps

// The derivative's history macro count, from the project define. The block
// beside it is always built with three.
`ifndef IQE_HISTORY_MACROS
`define IQE_HISTORY_MACROS 1
`endif

module iqe_pair (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_clk,
  input  logic         axi_rst_n,

  input  logic         sym_valid,
  input  logic         sym_first,
  input  logic [127:0] sym_data,
  output logic         corr_strobe,
  output logic [127:0] corr_data,

  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int DERIVATIVE_MACROS = `IQE_HISTORY_MACROS;
  localparam int REPORTED          = 20;

  // ==========================================================================
  // Instances
  // ==========================================================================

  logic         reference_corr_strobe;
  logic [127:0] reference_corr_data;
  logic         reference_awready;
  logic         reference_wready;
  logic [1:0]   reference_bresp;
  logic         reference_bvalid;
  logic         reference_arready;
  logic [31:0]  reference_rdata;
  logic [1:0]   reference_rresp;
  logic         reference_rvalid;
  logic [15:0]  reference_scan_out;

  logic         derivative_corr_strobe;
  logic [127:0] derivative_corr_data;
  logic         derivative_awready;
  logic         derivative_wready;
  logic [1:0]   derivative_bresp;
  logic         derivative_bvalid;
  logic         derivative_arready;
  logic [31:0]  derivative_rdata;
  logic [1:0]   derivative_rresp;
  logic         derivative_rvalid;
  logic [15:0]  derivative_scan_out;

  iqe_core #(
    .HISTORY_MACROS (3)
  ) u_reference (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .sym_valid     (sym_valid),
    .sym_first     (sym_first),
    .sym_data      (sym_data),
    .corr_strobe   (reference_corr_strobe),
    .corr_data     (reference_corr_data),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (reference_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (reference_wready),
    .s_axi_bresp   (reference_bresp),
    .s_axi_bvalid  (reference_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (reference_arready),
    .s_axi_rdata   (reference_rdata),
    .s_axi_rresp   (reference_rresp),
    .s_axi_rvalid  (reference_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (reference_scan_out)
  );

  iqe_core #(
    .HISTORY_MACROS (DERIVATIVE_MACROS)
  ) u_derivative (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .sym_valid     (sym_valid),
    .sym_first     (sym_first),
    .sym_data      (sym_data),
    .corr_strobe   (derivative_corr_strobe),
    .corr_data     (derivative_corr_data),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (derivative_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (derivative_wready),
    .s_axi_bresp   (derivative_bresp),
    .s_axi_bvalid  (derivative_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (derivative_arready),
    .s_axi_rdata   (derivative_rdata),
    .s_axi_rresp   (derivative_rresp),
    .s_axi_rvalid  (derivative_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (derivative_scan_out)
  );

  // The testbench sees the block
  assign corr_strobe   = reference_corr_strobe;
  assign corr_data     = reference_corr_data;
  assign s_axi_awready = reference_awready;
  assign s_axi_wready  = reference_wready;
  assign s_axi_bresp   = reference_bresp;
  assign s_axi_bvalid  = reference_bvalid;
  assign s_axi_arready = reference_arready;
  assign s_axi_rdata   = reference_rdata;
  assign s_axi_rresp   = reference_rresp;
  assign s_axi_rvalid  = reference_rvalid;
  assign scan_out      = reference_scan_out;

  // ==========================================================================
  // Comparison
  // ==========================================================================

  int      difference_count = 0;
  longint  comparison_count = 0;
  realtime first_difference;

  initial begin
    $display("lockstep: reference HISTORY_MACROS 3, derivative HISTORY_MACROS %0d", DERIVATIVE_MACROS);
  end

  function automatic void compare(input string sample, input string port, input logic [127:0] reference_value,
                                  input logic [127:0] derivative_value);
    if (reference_value !== derivative_value) begin
      if (difference_count == 0) begin
        first_difference = $realtime;
      end
      difference_count++;
      if (difference_count <= REPORTED) begin
        $display("lockstep: difference at %0.3f ns, %s, %s: reference %0h, derivative %0h", $realtime, sample,
                 port, reference_value, derivative_value);
      end
    end
  endfunction

  function automatic void compare_core(input string sample);
    comparison_count++;
    compare(sample, "corr_strobe", 128'(reference_corr_strobe), 128'(derivative_corr_strobe));
    compare(sample, "corr_data", reference_corr_data, derivative_corr_data);
    compare(sample, "scan_out", 128'(reference_scan_out), 128'(derivative_scan_out));
  endfunction

  function automatic void compare_axi(input string sample);
    comparison_count++;
    compare(sample, "s_axi_awready", 128'(reference_awready), 128'(derivative_awready));
    compare(sample, "s_axi_wready", 128'(reference_wready), 128'(derivative_wready));
    compare(sample, "s_axi_bresp", 128'(reference_bresp), 128'(derivative_bresp));
    compare(sample, "s_axi_bvalid", 128'(reference_bvalid), 128'(derivative_bvalid));
    compare(sample, "s_axi_arready", 128'(reference_arready), 128'(derivative_arready));
    compare(sample, "s_axi_rdata", 128'(reference_rdata), 128'(derivative_rdata));
    compare(sample, "s_axi_rresp", 128'(reference_rresp), 128'(derivative_rresp));
    compare(sample, "s_axi_rvalid", 128'(reference_rvalid), 128'(derivative_rvalid));
  endfunction

  // Each clock's outputs at its own rising edge, and every output again
  // halfway through each clk cycle, where the reset gating of the ready,
  // valid and strobe outputs shows between edges.
  always @(posedge clk) begin
    compare_core("posedge clk");
  end

  always @(posedge axi_clk) begin
    compare_axi("posedge axi_clk");
  end

  always @(negedge clk) begin
    compare_core("negedge clk");
    compare_axi("negedge clk");
  end

  final begin
    if (difference_count == 0) begin
      $display("LOCKSTEP PASS: 0 differences in %0d comparisons", comparison_count);
    end else begin
      $display("LOCKSTEP FAIL: %0d differences in %0d comparisons, the first at %0.3f ns", difference_count,
               comparison_count, first_difference);
      $error("lockstep: the derivative's ports differ from the block's");
    end
  end

endmodule

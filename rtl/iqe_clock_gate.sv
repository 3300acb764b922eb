// ============================================================================
// iqe_clock_gate.sv : integrated clock gate behind one wrapper
// ============================================================================

module iqe_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // The clock tree is buffered after the gate, so the x4 drive only has to
  // carry the root of a few hundred sinks.
  ICGx4_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule

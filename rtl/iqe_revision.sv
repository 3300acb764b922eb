// ============================================================================
// iqe_revision.sv : metal-programmable revision cells
// ============================================================================

module iqe_revision #(
  parameter logic [7:0] REVISION = 8'd1
) (
  output logic [7:0] revision
);

  // Each bit has a tie-high and a tie-low cell side by side, and its net is
  // taken from one of them. Both cells and both nets are kept, so that a
  // later revision moves the bit's net to the other cell in metal alone.
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    (* keep *) logic high;
    (* keep *) logic low;

    (* keep *) TIEHIx1_ASAP7_75t_L u_high (
      .H (high)
    );

    (* keep *) TIELOx1_ASAP7_75t_L u_low (
      .L (low)
    );

    if (REVISION[bit_index]) begin : g_one
      assign revision[bit_index] = high;
    end else begin : g_zero
      assign revision[bit_index] = low;
    end
  end

endmodule

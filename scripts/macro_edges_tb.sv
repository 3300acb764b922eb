// ============================================================================
// macro_edges_tb.sv : macro clock edges against ce_in over the workload
// ============================================================================

`timescale 1ns/1ps

module macro_edges_tb;

  iqe_tb bench ();

  // rst_sync_n rises on the fourth clk edge after rst_n, through two
  // synchronizer stages and two retiming stages.
  localparam int SYNC_EDGES = 4;

  logic wide_enable_late = 1'b0;

  `include "macro_pins.svh"

  // ----------------------------------------------------------------------------
  // Planted faults
  // ----------------------------------------------------------------------------

  string fault;

  initial begin
    if (!$value$plusargs("macro_fault=%s", fault)) begin
      fault = "none";
    end
    case (fault)
      "none": ;
      "open": begin
        plant_open_gate();
        $display("macro edges: planted fault open, %s with ENA held high", OPEN_GATE);
      end
      "wide": begin
        plant_wide_enable();
        $display("macro edges: planted fault wide, %s with ENA one cycle longer", WIDE_GATE);
      end
      default: $fatal(1, "macro edges: unknown fault %s", fault);
    endcase
  end

  always @(posedge bench.clk) begin
    wide_enable_late <= wide_enable;
  end

  // ----------------------------------------------------------------------------
  // Reset window
  // ----------------------------------------------------------------------------

  int released = 0;

  always @(posedge bench.clk or negedge bench.rst_n) begin
    if (bench.rst_n !== 1'b1) begin
      released <= 0;
    end else if (released <= SYNC_EDGES) begin
      released <= released + 1;
    end
  end

  // ----------------------------------------------------------------------------
  // Edge count
  // ----------------------------------------------------------------------------

  int          pending [MACROS];
  logic        ce_sample [MACROS];
  longint      edges [MACROS];
  longint      high_edges [MACROS];
  longint      low_edges [MACROS];
  longint      reset_edges [MACROS];
  longint      reset_cycles = 0;
  longint      judged_cycles = 0;
  bit          sampled = 1'b0;
  bit          in_reset;
  int          reports = 0;

  initial begin
    for (int m = 0; m < MACROS; m++) begin
      pending[m]     = 0;
      ce_sample[m]   = 1'b0;
      edges[m]       = 0;
      high_edges[m]  = 0;
      low_edges[m]   = 0;
      reset_edges[m] = 0;
    end
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    always @(posedge macro_clk[m]) begin
      if (macro_clk[m] === 1'b1) begin
        pending[m]++;
      end
    end
  end

  // Each cycle runs from one falling edge of clk to the next. The macro
  // edges in it are judged against ce_in as sampled at its start, where
  // nothing in the netlist moves, so that no edge races its own enable.
  // An unknown ce_in counts as low.
  always @(negedge bench.clk) begin
    in_reset = !sampled || released <= SYNC_EDGES || bench.rst_n !== 1'b1;
    if (in_reset) begin
      reset_cycles++;
    end else begin
      judged_cycles++;
    end
    for (int m = 0; m < MACROS; m++) begin
      edges[m] += pending[m];
      if (in_reset) begin
        reset_edges[m] += pending[m];
      end else if (ce_sample[m] === 1'b1) begin
        high_edges[m] += pending[m];
      end else if (pending[m] != 0) begin
        low_edges[m] += pending[m];
        reports++;
        if (reports <= 10) begin
          $display("macro edges: %s clocked with ce_in %b in cycle %0d", MACRO_NAME[m], ce_sample[m], bench.cycle);
        end
      end
      pending[m]   = 0;
      ce_sample[m] = macro_ce[m];
    end
    sampled = 1'b1;
  end

  // ----------------------------------------------------------------------------
  // Report
  // ----------------------------------------------------------------------------

  final begin
    longint faults;
    longint counted;
    faults  = 0;
    counted = 0;
    for (int m = 0; m < MACROS; m++) begin
      $display("macro %s edges %0d ce_in high %0d ce_in low %0d in reset %0d reset cycles %0d cycles judged %0d",
               MACRO_NAME[m], edges[m], high_edges[m], low_edges[m], reset_edges[m], reset_cycles, judged_cycles);
      faults += low_edges[m];
      counted += (edges[m] != 0);
    end
    if (faults != 0) begin
      $display("macro edges: FAIL, %0d edges with ce_in low outside reset", faults);
    end else if (counted != MACROS || judged_cycles == 0 || bench.error_count != 0) begin
      $display("macro edges: FAIL, %0d of %0d macros clocked, %0d cycles judged, %0d testbench errors",
               counted, MACROS, judged_cycles, bench.error_count);
    end else begin
      $display("macro edges: PASS, %0d cycles judged and %0d in reset", judged_cycles, reset_cycles);
    end
  end

endmodule

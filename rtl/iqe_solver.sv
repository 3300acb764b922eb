// ============================================================================
// iqe_solver.sv : Gauss-Newton solver and correction output
// ============================================================================

module iqe_solver
  import iqe_solver_program_pkg::*;
(
  input  logic              clk,
  input  logic              rst_sync_n,
  input  logic              scan_en,
  input  logic              ev_window_close,
  input  logic              window_full,
  input  logic [23:0][37:0] window_sum,
  input  logic [2:0]        running_k,
  input  logic              solver_en,
  input  logic              update_hold,
  input  logic [23:0]       threshold,
  input  logic [23:0]       scale2,
  input  logic [23:0]       scale4,
  input  logic [23:0]       kappa,
  output logic              solver_busy,
  output logic              solver_done,
  output logic [3:0][23:0]  estimate_x,
  output logic [3:0][23:0]  estimate_y,
  output logic [127:0]      staged_matrix,
  output logic              pivot_fail_x,
  output logic              pivot_fail_y,
  output logic              overflow_x,
  output logic              overflow_y,
  output logic              release_pending,
  output logic              ev_update,
  output logic              ev_update_drop,
  output logic [127:0]      corr_data_reg,
  output logic              corr_strobe_reg
);

  // --------------------------------------------------------------------------
  // Start
  // --------------------------------------------------------------------------

  logic start;

  assign start = ev_window_close && window_full && solver_en;

  // --------------------------------------------------------------------------
  // Sequencer and program store
  // --------------------------------------------------------------------------

  logic [9:0]  fetch_address;
  logic        fetch_valid;
  logic        run_start;
  logic [40:0] next_instruction;

  localparam int STORE_BITS = $clog2(PROGRAM_LENGTH);

  logic [STORE_BITS-1:0] store_address;
  logic                  store_hit;

  assign store_address = fetch_address[STORE_BITS-1:0];
  assign store_hit     = fetch_address < 10'(PROGRAM_LENGTH);

  function automatic logic [40:0] program_word(logic [STORE_BITS-1:0] address);
    return PROGRAM[address];
  endfunction

  assign next_instruction = (fetch_valid && store_hit) ? program_word(store_address) : '0;

  iqe_solver_sequencer u_sequencer (
    .clk                 (clk),
    .rst_sync_n          (rst_sync_n),
    .start               (start),
    .fetched_op          (next_instruction[3:0]),
    .fetched_target      (next_instruction[40:31]),
    .fetch_address       (fetch_address),
    .fetch_valid         (fetch_valid),
    .busy                (solver_busy),
    .run_start           (run_start),
    .done                (solver_done)
  );

  // --------------------------------------------------------------------------
  // Constant table
  // --------------------------------------------------------------------------

  // Both polarizations read the same constant, so one register serves both.
  // It is loaded with the constant of the instruction about to issue. The
  // fixed entries are looked up per program address at elaboration, which
  // keeps a second table lookup off the fetch path.
  localparam int CONSTANT_FIRST_REGISTER = 60;

  typedef logic [23:0] constant_store_t [PROGRAM_LENGTH];

  function automatic constant_store_t build_constant_store();
    constant_store_t store;
    for (int address = 0; address < PROGRAM_LENGTH; address++) begin
      if (PROGRAM[address][16:11] < 6'(CONSTANT_FIRST_REGISTER)) begin
        store[address] = CONSTANTS[PROGRAM[address][16:11]];
      end else begin
        store[address] = '0;
      end
    end
    return store;
  endfunction

  localparam constant_store_t CONSTANT_STORE = build_constant_store();

  logic [23:0] constant_fixed;
  logic [23:0] constant_operand;

  assign constant_fixed = store_hit ? CONSTANT_STORE[store_address] : '0;

  always_ff @(posedge clk) begin
    if (solver_busy) begin
      case (next_instruction[16:11])
        6'd60:   constant_operand <= scale2;
        6'd61:   constant_operand <= scale4;
        6'd62:   constant_operand <= kappa;
        6'd63:   constant_operand <= threshold;
        default: constant_operand <= constant_fixed;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Datapaths
  // --------------------------------------------------------------------------

  logic [1:0]       out_valid;
  logic [1:0][1:0]  out_entry;
  logic [1:0][15:0] out_value;

  iqe_solver_datapath u_datapath_x (
    .clk              (clk),
    .rst_sync_n       (rst_sync_n),
    .scan_en          (scan_en),
    .busy             (solver_busy),
    .run_start        (run_start),
    .next_instruction (next_instruction),
    .constant_operand (constant_operand),
    .features         (window_sum[7:0]),
    .running_k        (running_k),
    .threshold        (threshold),
    .estimate         (estimate_x),
    .out_valid        (out_valid[0]),
    .out_entry        (out_entry[0]),
    .out_value        (out_value[0]),
    .pivot_fail       (pivot_fail_x),
    .overflow         (overflow_x)
  );

  iqe_solver_datapath u_datapath_y (
    .clk              (clk),
    .rst_sync_n       (rst_sync_n),
    .scan_en          (scan_en),
    .busy             (solver_busy),
    .run_start        (run_start),
    .next_instruction (next_instruction),
    .constant_operand (constant_operand),
    .features         (window_sum[15:8]),
    .running_k        (running_k),
    .threshold        (threshold),
    .estimate         (estimate_y),
    .out_valid        (out_valid[1]),
    .out_entry        (out_entry[1]),
    .out_value        (out_value[1]),
    .pivot_fail       (pivot_fail_y),
    .overflow         (overflow_y)
  );

  // --------------------------------------------------------------------------
  // Correction output
  // --------------------------------------------------------------------------

  iqe_correction u_correction (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .scan_en         (scan_en),
    .start           (start),
    .update_hold     (update_hold),
    .out_valid       (out_valid),
    .out_entry       (out_entry),
    .out_value       (out_value),
    .staged_matrix   (staged_matrix),
    .release_pending (release_pending),
    .ev_update       (ev_update),
    .ev_update_drop  (ev_update_drop),
    .corr_data_reg   (corr_data_reg),
    .corr_strobe_reg (corr_strobe_reg)
  );

endmodule

// ============================================================================
// iqe_capture.sv : symbol tap capture into the ping-pong buffers
// ============================================================================

module iqe_capture #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         scan_en,

  input  logic         sym_valid,
  input  logic         sym_first,
  input  logic [127:0] sym_data,
  input  logic         capture_en,

  output logic [63:0]  read_word_x,
  output logic [63:0]  read_word_y,
  output logic         read_valid,
  output logic [1:0]   read_group,
  output logic         read_first,
  output logic         read_last,

  output logic         ev_first_beat,
  output logic         ev_burst_drop,
  output logic         ev_burst_abort,
  output logic         ev_burst_accept,
  output logic         ev_first_read,
  output logic         ev_last_read
);

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int GROUP_BITS   = (LANES == 1) ? 2 : 1;
  localparam int COUNT_BITS   = 8 + GROUP_BITS;
  localparam int SPACING      = 1024;
  localparam int SPACING_BITS = 11;

  // ==========================================================================
  // Burst acceptance at the port
  // ==========================================================================

  logic                    filling;
  logic [7:0]              beat_count;
  logic                    fill_index;
  logic [SPACING_BITS-1:0] since_first;

  logic burst_start;
  logic burst_abort;
  logic burst_continue;
  logic burst_complete;
  logic burst_accept;
  logic spacing_met;

  // A buffer is always free when the spacing is met. A block is read out
  // within 1,282 cycles of its first beat, and its buffer is filled again
  // no earlier than 2,048 cycles after it, so acceptance needs no check.
  assign spacing_met    = since_first[SPACING_BITS-1];
  assign burst_start    = sym_valid && sym_first;
  assign burst_abort    = filling && (!sym_valid || sym_first);
  assign burst_continue = filling && sym_valid && !sym_first;
  assign burst_complete = burst_continue && (beat_count == 8'd255);
  assign burst_accept   = burst_start && capture_en && spacing_met;

  assign ev_first_beat   = burst_accept;
  assign ev_burst_drop   = burst_start && !burst_accept;
  assign ev_burst_abort  = burst_abort;
  assign ev_burst_accept = burst_complete;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      filling    <= 1'b0;
      fill_index <= 1'b0;
    end else if (burst_accept) begin
      filling    <= 1'b1;
    end else if (burst_complete) begin
      filling    <= 1'b0;
      fill_index <= !fill_index;
    end else if (burst_abort) begin
      filling    <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (burst_accept) begin
      beat_count <= 8'd1;
    end else if (burst_continue) begin
      beat_count <= beat_count + 8'd1;
    end
  end

  // Cycles since the last accepted first beat, held at the limit. Reset
  // starts at the limit so that the first burst after reset is accepted.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      since_first <= SPACING_BITS'(SPACING);
    end else if (burst_accept) begin
      since_first <= SPACING_BITS'(1);
    end else if (!spacing_met) begin
      since_first <= since_first + SPACING_BITS'(1);
    end
  end

  // ==========================================================================
  // Port registers and buffer write
  // ==========================================================================

  logic         write_enable;
  logic [7:0]   write_address;
  logic         write_index;
  logic [127:0] write_data;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= burst_accept || burst_continue;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= burst_accept ? 8'd0 : beat_count;
    write_index   <= fill_index;
    write_data    <= sym_data;
  end

  // ==========================================================================
  // Buffer queue
  // ==========================================================================

  // A buffer becomes full with the write of its last word, so that its read
  // can never start before the burst is in the macro.
  logic [1:0]            buffer_full;
  logic                  reading;
  logic [COUNT_BITS-1:0] read_count;
  logic                  read_index;
  logic                  read_end;
  logic                  write_end;

  assign write_end = write_enable && (write_address == 8'd255);
  assign read_end  = reading && (read_count == '1);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      buffer_full <= 2'b00;
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (write_end && (write_index == 1'(index))) begin
          buffer_full[index] <= 1'b1;
        end else if (read_end && (read_index == 1'(index))) begin
          buffer_full[index] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Read sequencer
  // ==========================================================================

  // Blocks are read back to back when the other buffer is already full,
  // which LANES = 1 needs to keep the cadence.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      reading    <= 1'b0;
      read_count <= '0;
      read_index <= 1'b0;
    end else if (read_end) begin
      reading    <= buffer_full[!read_index];
      read_count <= '0;
      read_index <= !read_index;
    end else if (reading) begin
      read_count <= read_count + COUNT_BITS'(1);
    end else if (buffer_full[read_index]) begin
      reading    <= 1'b1;
    end
  end

  assign ev_first_read = reading && (read_count == '0);
  assign ev_last_read  = read_end;

  // ==========================================================================
  // Buffer macros
  // ==========================================================================

  logic [3:0]       macro_ce;
  logic [3:0]       macro_we;
  logic [3:0][7:0]  macro_address;
  logic [3:0][63:0] macro_rdata;

  // Buffer b holds polarization b / 2 at ping-pong index b % 2. The write
  // and the read never meet on one macro because a full buffer is never
  // filled.
  always_comb begin
    for (int buffer = 0; buffer < 4; buffer++) begin
      macro_we[buffer]      = write_enable && (write_index == buffer[0]);
      macro_ce[buffer]      = macro_we[buffer] || (reading && (read_index == buffer[0]));
      macro_address[buffer] = macro_we[buffer] ? write_address : read_count[COUNT_BITS-1 -: 8];
    end
  end

  // One clock gate for each ping-pong index, enabled by that index's own
  // access. The two buffers of an index share enable, write and address,
  // so each edge that the gate passes is one that both macros use. The
  // macros' own views charge their clock pin on every edge whatever ce_in
  // says, and each index is idle 38% of the time at one lane and 62% at two.
  logic [1:0] index_clk;

  for (genvar index = 0; index < 2; index++) begin : g_index
    iqe_clock_gate u_gate (
      .clk       (clk),
      .enable    (macro_ce[index]),
      .scan_en   (scan_en),
      .gated_clk (index_clk[index])
    );
  end

  for (genvar buffer = 0; buffer < 4; buffer++) begin : g_buffer
    logic [63:0] buffer_wdata;

    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      assign buffer_wdata[16*slot +: 16] = write_data[32*slot + 16*(buffer/2) +: 16];
    end

    iqe_sram_256x64 u_buffer (
      .clk   (index_clk[buffer % 2]),
      .ce    (macro_ce[buffer]),
      .we    (macro_we[buffer]),
      .addr  (macro_address[buffer]),
      .wdata (buffer_wdata),
      .rdata (macro_rdata[buffer])
    );
  end

  // ==========================================================================
  // Read data, stage 1
  // ==========================================================================

  logic                  macro_valid;
  logic                  macro_index;
  logic [GROUP_BITS-1:0] macro_group;
  logic                  macro_first;
  logic                  macro_last;
  logic [GROUP_BITS-1:0] slot_group;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      macro_valid <= 1'b0;
      read_valid  <= 1'b0;
    end else begin
      macro_valid <= reading;
      read_valid  <= macro_valid;
    end
  end

  always_ff @(posedge clk) begin
    macro_index <= read_index;
    macro_group <= read_count[GROUP_BITS-1:0];
    macro_first <= ev_first_read;
    macro_last  <= read_end;
  end

  always_ff @(posedge clk) begin
    read_word_x <= macro_rdata[{1'b0, macro_index}];
    read_word_y <= macro_rdata[{1'b1, macro_index}];
    slot_group  <= macro_group;
    read_first  <= macro_first;
    read_last   <= macro_last;
  end

  assign read_group = 2'(slot_group);

endmodule

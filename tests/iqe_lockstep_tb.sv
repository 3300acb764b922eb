// ============================================================================
// iqe_lockstep_tb.sv : restarts and resets around the accumulator close
// ============================================================================

`timescale 1ns/1ps

module iqe_lockstep_tb;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_WINDOW      = 12'h008;
  localparam logic [11:0] ADDR_STATUS      = 12'h020;
  localparam logic [11:0] ADDR_WSUM        = 12'h100;

  localparam logic [31:0] CTRL_RESET       = 32'h0000_0003;
  localparam logic [31:0] CTRL_SOLVER_OFF  = 32'h0000_0001;
  localparam logic [1:0]  OKAY             = 2'b00;

  localparam int          BLOCK_SPACING    = 1024;
  localparam int          BURST_BEATS      = 256;
  localparam int          WSUM_WORDS       = 48;

  localparam int          KIND_WRITE       = 0;
  localparam int          KIND_AXI         = 1;
  localparam int          KIND_CORE        = 2;
  localparam int          FILL_FULL        = 0;
  localparam int          FILL_NEW         = 1;
  localparam int          FILL_PARTIAL     = 2;
  localparam int          FIRST_OFFSET     = -3;
  localparam int          LAST_OFFSET      = 4;
  localparam int          OFFSETS          = LAST_OFFSET - FIRST_OFFSET + 1;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Both clocks toggle in one statement group, as in the block's testbench,
  // so that neither domain races the other at a shared edge.
  localparam real HIGH_NS = 0.470;
  localparam real LOW_NS  = 0.471;

  logic   clk     = 1'b0;
  logic   axi_clk = 1'b0;
  longint cycle   = 0;

  initial begin
    forever begin
      #(LOW_NS);
      clk     = 1'b1;
      axi_clk = ~axi_clk;
      #(HIGH_NS);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Block and derivative
  // ==========================================================================

  logic         rst_n;
  logic         axi_rst_n;
  logic         sym_valid;
  logic         sym_first;
  logic [127:0] sym_data;
  logic         corr_strobe;
  logic [127:0] corr_data;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  iqe_pair u_pair (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .sym_valid     (sym_valid),
    .sym_first     (sym_first),
    .sym_data      (sym_data),
    .corr_strobe   (corr_strobe),
    .corr_data     (corr_data),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Aim points in the block
  // ==========================================================================

  // C is the cycle in which ev_acc_close is high. An event lands in the
  // first cycle whose closing edge acts on it: the core first sees the new
  // k or the AXI reset values, or the synchronized core reset is first low.
  // Events are placed by latencies measured at start-up, and every case
  // confirms its landing from these signals.
  wire       acc_close     = u_pair.u_reference.ev_acc_close;
  wire [2:0] core_window_k = u_pair.u_reference.window_k;
  wire       core_solver   = u_pair.u_reference.solver_en;
  wire       core_reset_n  = u_pair.u_reference.core_rst_sync_n;
  wire [2:0] running_k     = u_pair.u_reference.running_k;
  wire       solver_busy   = u_pair.u_reference.solver_busy;
  wire [6:0] blocks_held   = u_pair.u_reference.u_window.blocks_held;
  wire       restart       = u_pair.u_reference.u_window.restart;

  longint     last_close      = -1;
  longint     last_restart    = -1;
  longint     window_k_change = -1;
  longint     solver_enabled  = -1;
  longint     core_reset_fall = -1;
  logic [2:0] previous_k      = 3'd6;
  logic       previous_solver = 1'b1;
  logic       previous_reset  = 1'b0;

  always @(negedge clk) begin
    if (acc_close === 1'b1) begin
      last_close = cycle;
    end
    if (restart === 1'b1 && core_reset_n === 1'b1) begin
      last_restart = cycle;
    end
    if (core_window_k !== previous_k) begin
      window_k_change = cycle;
    end
    if (core_solver === 1'b1 && previous_solver !== 1'b1) begin
      solver_enabled = cycle;
    end
    if (core_reset_n === 1'b0 && previous_reset === 1'b1) begin
      core_reset_fall = cycle;
    end
    previous_k      = core_window_k;
    previous_solver = core_solver;
    previous_reset  = core_reset_n;
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  int bench_errors = 0;

  task automatic bench_error(input string message);
    bench_errors++;
    $display("lockstep bench error at cycle %0d: %s", cycle, message);
  endtask

  task automatic wait_cycle(input longint target);
    if (cycle > target) begin
      bench_error($sformatf("cycle %0d passed before its step", target));
    end
    while (cycle < target) begin
      @(negedge clk);
    end
  endtask

  // ==========================================================================
  // Symbol tap
  // ==========================================================================

  // 16-QAM from the xorshift generator, with a mild transmit and receive
  // imbalance on both polarizations so that the solver has work.
  localparam int MIX [2][4] = '{'{3700, 250, -180, 3450}, '{3550, -300, 120, 3800}};

  logic [31:0] symbol_state = 32'h1234_5678;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic int qam_level(input logic [1:0] index);
    case (index)
      2'd0:    return -3;
      2'd1:    return -1;
      2'd2:    return 1;
      default: return 3;
    endcase
  endfunction

  function automatic logic [7:0] mix(input int coefficient_i, input int coefficient_q, input int symbol_i,
                                     input int symbol_q);
    int sum;
    int magnitude;
    sum       = coefficient_i * symbol_i + coefficient_q * symbol_q;
    magnitude = ((sum < 0 ? -sum : sum) + 128) >>> 8;
    if (sum < 0) begin
      magnitude = -magnitude;
    end
    if (magnitude > 127) begin
      magnitude = 127;
    end
    if (magnitude < -128) begin
      magnitude = -128;
    end
    return 8'(magnitude);
  endfunction

  task automatic next_beat(output logic [127:0] beat);
    int symbol_i;
    int symbol_q;
    for (int slot = 0; slot < 4; slot++) begin
      symbol_state = xorshift(symbol_state);
      for (int pol = 0; pol < 2; pol++) begin
        symbol_i = qam_level(symbol_state[8 * pol +: 2]);
        symbol_q = qam_level(symbol_state[8 * pol + 2 +: 2]);
        beat[32 * slot + 16 * pol + 8 +: 8] = mix(MIX[pol][0], MIX[pol][1], symbol_i, symbol_q);
        beat[32 * slot + 16 * pol +: 8]     = mix(MIX[pol][2], MIX[pol][3], symbol_i, symbol_q);
      end
    end
  endtask

  task automatic drive_idle();
    sym_valid = 1'b0;
    sym_first = 1'b0;
    sym_data  = '0;
  endtask

  // Inputs change at the falling edge of clk. The first beat is driven in
  // cycle start and sampled by the edge that ends it.
  task automatic send_block(input longint start);
    logic [127:0] beat;
    wait_cycle(start);
    for (int index = 0; index < BURST_BEATS; index++) begin
      next_beat(beat);
      sym_valid = 1'b1;
      sym_first = (index == 0);
      sym_data  = beat;
      @(negedge clk);
    end
    drive_idle();
  endtask

  task automatic send_blocks(input longint start, input int count);
    for (int block = 0; block < count; block++) begin
      send_block(start + longint'(block) * BLOCK_SPACING);
    end
  endtask

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  // A drive point follows a rising edge of axi_clk and a sample point comes
  // just before one.
  task automatic next_drive_point();
    do begin
      @(negedge clk);
    end while (axi_clk !== 1'b1);
  endtask

  task automatic next_sample_point();
    do begin
      @(negedge clk);
    end while (axi_clk !== 1'b0);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    bit request_done;
    bit response_done;
    int waited;
    request_done  = 1'b0;
    response_done = 1'b0;
    waited        = 0;
    response      = 2'bxx;
    if (axi_clk !== 1'b1) begin
      next_drive_point();
    end
    s_axi_awaddr  = address;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = 1'b1;
    while (!response_done && waited < 64) begin
      next_sample_point();
      if (s_axi_awvalid && s_axi_awready && s_axi_wready) begin
        request_done = 1'b1;
      end
      if (s_axi_bready && s_axi_bvalid) begin
        response      = s_axi_bresp;
        response_done = 1'b1;
      end
      next_drive_point();
      waited++;
      if (request_done) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    if (!response_done) begin
      bench_error($sformatf("write of %03h never answered", address));
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit request_done;
    bit response_done;
    int waited;
    request_done  = 1'b0;
    response_done = 1'b0;
    waited        = 0;
    data          = 'x;
    response      = 2'bxx;
    if (axi_clk !== 1'b1) begin
      next_drive_point();
    end
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b1;
    while (!response_done && waited < 64) begin
      next_sample_point();
      if (s_axi_arvalid && s_axi_arready) begin
        request_done = 1'b1;
      end
      if (s_axi_rready && s_axi_rvalid) begin
        data          = s_axi_rdata;
        response      = s_axi_rresp;
        response_done = 1'b1;
      end
      next_drive_point();
      waited++;
      if (request_done) begin
        s_axi_arvalid = 1'b0;
      end
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
    if (!response_done) begin
      bench_error($sformatf("read of %03h never answered", address));
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, response);
    if (response !== OKAY) begin
      bench_error($sformatf("write of %08h to %03h answered %b", data, address, response));
    end
  endtask

  // The window sums and the status are read after every close that a case
  // looks at. The pair compares the read data, so no value is expected here.
  task automatic read_window();
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(ADDR_STATUS, data, response);
    for (int index = 0; index < WSUM_WORDS; index++) begin
      axi_read(ADDR_WSUM + 12'(4 * index), data, response);
    end
  endtask

  // Core registers answer SLVERR until the AXI side sees the core running
  task automatic wait_core_ready();
    logic [31:0] data;
    logic [1:0]  response;
    int          tries;
    tries = 0;
    do begin
      axi_read(ADDR_STATUS, data, response);
      tries++;
    end while (response !== OKAY && tries < 20);
    if (response !== OKAY) begin
      bench_error("core registers still refused after the core reset");
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic drop_master_valids();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_rready  = 1'b0;
  endtask

  // Minimum lengths, 8 cycles of each reset's own clock
  task automatic pulse_core_reset();
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic pulse_axi_reset();
    axi_rst_n = 1'b0;
    drop_master_valids();
    repeat (8) @(posedge axi_clk);
    @(negedge clk);
    axi_rst_n = 1'b1;
  endtask

  task automatic pulse_both_resets();
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    drop_master_valids();
    repeat (8) @(posedge axi_clk);
    @(negedge clk);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    repeat (12) @(negedge clk);
    wait_core_ready();
  endtask

  // ==========================================================================
  // Calibration
  // ==========================================================================

  longint close_latency;
  longint write_latency;
  longint axi_latency;
  longint core_latency;
  int     drive_parity;

  task automatic calibrate();
    longint start;
    longint event_cycle;

    // First beat to accumulator close
    start = cycle + 40;
    send_block(start);
    wait_cycle(start + 2 * BLOCK_SPACING);
    close_latency = last_close - start;

    // A WINDOW write from a drive point to the cycle in which the core first
    // acts on the new k
    next_drive_point();
    drive_parity = int'(cycle % 2);
    event_cycle  = cycle;
    write_register(ADDR_WINDOW, 32'd5);
    repeat (20) @(negedge clk);
    write_latency = window_k_change - event_cycle;
    write_register(ADDR_WINDOW, 32'd6);

    // An AXI reset from a drive point to the cycle in which the core first
    // sees the configuration's reset values
    write_register(ADDR_CTRL, CTRL_SOLVER_OFF);
    repeat (20) @(negedge clk);
    next_drive_point();
    event_cycle = cycle;
    pulse_axi_reset();
    repeat (20) @(negedge clk);
    axi_latency = solver_enabled - event_cycle;

    // rst_n to the first cycle of the synchronized core reset
    repeat (7) @(negedge clk);
    event_cycle = cycle;
    pulse_core_reset();
    repeat (12) @(negedge clk);
    core_latency = core_reset_fall - event_cycle;
    wait_core_ready();

    $display("lockstep calibration: close %0d cycles after the first beat", close_latency);
    $display("lockstep calibration: landing %0d cycles after a WINDOW write, %0d after axi_rst_n, %0d after rst_n",
             write_latency, axi_latency, core_latency);
    if (close_latency < 1024 || write_latency < 1 || axi_latency < 1 || core_latency < 1) begin
      bench_error("calibration found no landing");
    end
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  int case_count   = 0;
  int failed_cases = 0;
  int spread [3][OFFSETS];

  function automatic string fill_name(input int fill);
    case (fill)
      FILL_FULL: return "full";
      FILL_NEW:  return "newly full";
      default:   return "filling";
    endcase
  endfunction

  function automatic string kind_name(input int kind);
    case (kind)
      KIND_WRITE: return "WINDOW write";
      KIND_AXI:   return "axi_rst_n";
      default:    return "rst_n";
    endcase
  endfunction

  // A case starts from a reset of both domains and builds a window at
  // k_from. A full window has closed once with a leaving block before the
  // close under test, a newly full one takes its first leaving block there,
  // and a filling one takes none. The event lands at the given offset from
  // that close, and enough blocks follow for every block written around it
  // to leave the window again.
  task automatic run_case(input int kind, input int k_from, input int fill, input int offset);
    int         k_after;
    int         blocks_before;
    int         blocks_after;
    int         count;
    int         differences_before;
    int         differences;
    int         landed;
    longint     start;
    longint     close;
    longint     event_cycle;
    longint     latency;
    longint     landing;
    logic [2:0] k_seen;
    logic [6:0] held_seen;
    logic       busy_seen;
    string      name;
    string      restart_note;

    case (kind)
      KIND_WRITE: k_after = (k_from == 6) ? 0 : 6;
      KIND_AXI:   k_after = 6;
      default:    k_after = k_from;
    endcase
    case (fill)
      FILL_FULL: blocks_before = (1 << k_from) + 1;
      FILL_NEW:  blocks_before = 1 << k_from;
      default:   blocks_before = (k_from == 0) ? 0 : 2;
    endcase
    blocks_after = (k_after == 6) ? 66 : 3;
    count        = blocks_before + 1 + blocks_after;
    name = $sformatf("%s, k %0d to %0d, %s, C%s%0d", kind_name(kind), k_from, k_after, fill_name(fill),
                     (offset < 0) ? "" : "+", offset);

    pulse_both_resets();
    if (k_from != 6) begin
      write_register(ADDR_WINDOW, 32'(k_from));
    end
    repeat (8) @(negedge clk);
    restart_note = "no restart by C+40";
    differences_before = u_pair.difference_count;

    // The blocks move by a cycle where needed, so that a WINDOW write or an
    // AXI reset starts just after a rising edge of axi_clk.
    latency = (kind == KIND_WRITE) ? write_latency : ((kind == KIND_AXI) ? axi_latency : core_latency);
    start   = cycle + 40;
    close   = start + longint'(blocks_before) * BLOCK_SPACING + close_latency;
    if (kind != KIND_CORE && int'((close + offset - latency) % 2) != drive_parity) begin
      start++;
      close++;
    end
    event_cycle = close + offset - latency;

    fork
      send_blocks(start, count);
      begin
        for (int block = 0; block < count; block++) begin
          longint block_close;
          block_close = start + longint'(block) * BLOCK_SPACING + close_latency;
          if (block == blocks_before) begin

            // The solver is off for this close, so that a restart after it
            // is not held back by a run.
            wait_cycle(block_close - 200);
            write_register(ADDR_CTRL, CTRL_SOLVER_OFF);

            // Window state, then the event
            wait_cycle(event_cycle);
            k_seen    = running_k;
            held_seen = blocks_held;
            busy_seen = solver_busy;
            case (kind)
              KIND_WRITE: write_register(ADDR_WINDOW, 32'(k_after));
              KIND_AXI:   pulse_axi_reset();
              default:    pulse_core_reset();
            endcase
            wait_cycle(block_close + 40);
            case (kind)
              KIND_WRITE: landing = window_k_change;
              KIND_AXI:   landing = solver_enabled;
              default:    landing = core_reset_fall;
            endcase
            if (kind == KIND_CORE) begin
              wait_core_ready();
            end
            write_register(ADDR_CTRL, CTRL_RESET);
            read_window();

            if (last_restart >= event_cycle) begin
              restart_note = $sformatf("restart at C%s%0d", (last_restart < block_close) ? "" : "+",
                                       last_restart - block_close);
            end

            // Landing check
            landed = int'(landing - block_close);
            if (landing < event_cycle || landed < FIRST_OFFSET || landed > LAST_OFFSET) begin
              bench_error($sformatf("%s landed %0d cycles from C", name, landed));
            end else begin
              spread[kind][landed - FIRST_OFFSET]++;
              if (landed != offset) begin
                bench_error($sformatf("%s landed %0d cycles from C", name, landed));
              end
            end
            if ((kind != KIND_CORE || offset >= 0) && last_close != block_close) begin
              bench_error($sformatf("%s: the accumulators closed at %0d, expected %0d", name, last_close,
                                    block_close));
            end
            if (k_seen !== 3'(k_from) || busy_seen !== 1'b0
                || (held_seen >= (7'd1 << k_from)) != (fill != FILL_PARTIAL)) begin
              bench_error($sformatf("%s: k %0d, %0d blocks held and solver busy %b before the event", name,
                                    k_seen, held_seen, busy_seen));
            end
          end else if (block == blocks_before - 1 || block > blocks_before) begin
            wait_cycle(block_close + 4);
            read_window();
          end
        end
      end
    join

    // The last release comes a spacing after the last window close
    wait_cycle(start + longint'(count) * BLOCK_SPACING + close_latency + 40);
    differences = u_pair.difference_count - differences_before;
    case_count++;
    if (differences != 0) begin
      failed_cases++;
    end
    $display("lockstep case %0d: %s, %0d blocks, landed at C%s%0d, %s, %0d differences", case_count, name,
             count, (landed < 0) ? "" : "+", landed, restart_note, differences);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    string kinds;
    if (!$value$plusargs("kind=%s", kinds)) begin
      kinds = "all";
    end

    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    scan_en   = 1'b0;
    scan_mode = 1'b0;
    scan_in   = '0;
    drive_idle();
    s_axi_awaddr = '0;
    s_axi_wdata  = '0;
    s_axi_wstrb  = '0;
    s_axi_araddr = '0;
    drop_master_valids();
    foreach (spread[kind, offset]) begin
      spread[kind][offset] = 0;
    end
    repeat (10) @(posedge clk);
    @(negedge clk);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    repeat (12) @(negedge clk);
    wait_core_ready();
    calibrate();

    for (int kind = KIND_WRITE; kind <= KIND_CORE; kind++) begin
      string selected;
      selected = (kind == KIND_WRITE) ? "write" : ((kind == KIND_AXI) ? "axi" : "core");
      if (kinds != "all" && kinds != selected) begin
        continue;
      end
      for (int from = 0; from < 2; from++) begin
        for (int fill = FILL_FULL; fill <= FILL_PARTIAL; fill++) begin
          for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
            run_case(kind, (from == 0) ? 6 : 0, fill, offset);
          end
        end
      end
    end

    for (int kind = KIND_WRITE; kind <= KIND_CORE; kind++) begin
      string line;
      int    total;
      line  = "";
      total = 0;
      for (int offset = 0; offset < OFFSETS; offset++) begin
        total += spread[kind][offset];
      end
      if (total == 0) begin
        continue;
      end
      for (int offset = 0; offset < OFFSETS; offset++) begin
        line = {line, $sformatf(" C%s%0d:%0d", (offset + FIRST_OFFSET < 0) ? "" : "+", offset + FIRST_OFFSET,
                                spread[kind][offset])};
      end
      $display("lockstep spread, %s:%s", kind_name(kind), line);
    end
    $display("lockstep cases: %0d run, %0d with differences, %0d bench errors, %0d differences in all",
             case_count, failed_cases, bench_errors, u_pair.difference_count);
    if (case_count == 0 || failed_cases != 0 || bench_errors != 0) begin
      $display("LOCKSTEP CASES FAIL");
      $error("lockstep: %0d of %0d cases differ, %0d bench errors", failed_cases, case_count, bench_errors);
    end else begin
      $display("LOCKSTEP CASES PASS");
    end
    $finish(0);
  end

endmodule

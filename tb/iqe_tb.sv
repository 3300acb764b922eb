// ============================================================================
// iqe_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

// The metal revision in ID[7:0] follows the same define as the RTL
`ifndef IQE_REVISION
`define IQE_REVISION 1
`endif

module iqe_tb;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CTRL         = 12'h004;
  localparam logic [11:0] ADDR_WINDOW       = 12'h008;
  localparam logic [11:0] ADDR_THRESHOLD    = 12'h00C;
  localparam logic [11:0] ADDR_SCALE2       = 12'h010;
  localparam logic [11:0] ADDR_SCALE4       = 12'h014;
  localparam logic [11:0] ADDR_KAPPA        = 12'h018;
  localparam logic [11:0] ADDR_CORE_STATE   = 12'h01C;
  localparam logic [11:0] ADDR_STATUS       = 12'h020;
  localparam logic [11:0] ADDR_ERRORS       = 12'h024;
  localparam logic [11:0] ADDR_ACCEPTED     = 12'h028;
  localparam logic [11:0] ADDR_DROPPED      = 12'h02C;
  localparam logic [11:0] ADDR_ABORTED      = 12'h030;
  localparam logic [11:0] ADDR_CYCLE        = 12'h034;
  localparam logic [11:0] ADDR_REC_SEQ      = 12'h040;
  localparam logic [11:0] ADDR_REC_FIRST    = 12'h044;
  localparam logic [11:0] ADDR_REC_READ0    = 12'h048;
  localparam logic [11:0] ADDR_REC_READ1    = 12'h04C;
  localparam logic [11:0] ADDR_REC_ACC      = 12'h050;
  localparam logic [11:0] ADDR_REC_WINDOW   = 12'h054;
  localparam logic [11:0] ADDR_REC_UPDATE   = 12'h058;
  localparam logic [11:0] ADDR_REC_EST      = 12'h060;
  localparam logic [11:0] ADDR_REC_MATRIX   = 12'h080;
  localparam logic [11:0] ADDR_EST          = 12'h090;
  localparam logic [11:0] ADDR_MATRIX       = 12'h0B0;
  localparam logic [11:0] ADDR_WSUM         = 12'h100;

  localparam logic [31:0] ID_VALUE          = {24'h49_5145, 8'(`IQE_REVISION)};
  localparam logic [31:0] CTRL_RESET        = 32'h0000_0003;
  localparam logic [31:0] WINDOW_RESET      = 32'h0000_0006;
  localparam logic [31:0] THRESHOLD_RESET   = 32'h0002_0000;
  localparam logic [31:0] SCALE_RESET       = 32'h0010_0000;
  localparam logic [31:0] KAPPA_RESET       = 32'h001A_3D71;
  localparam logic [31:0] IDENTITY_WORD     = 32'h4000_4000;

  localparam logic [1:0]  OKAY              = 2'b00;
  localparam logic [1:0]  SLVERR            = 2'b10;

  localparam int ERR_PIVOT_X     = 0;
  localparam int ERR_PIVOT_Y     = 1;
  localparam int ERR_OVERFLOW_X  = 2;
  localparam int ERR_OVERFLOW_Y  = 3;
  localparam int ERR_DROPPED     = 4;
  localparam int ERR_ABORTED     = 5;
  localparam int ERR_UPDATE_DROP = 6;

  // ==========================================================================
  // Expected-result file layout (word addresses)
  // ==========================================================================

  localparam int CASE_WORDS      = 4096;
  localparam int CASE_SEED       = 'h000;
  localparam int CASE_PROFILES   = 'h001;
  localparam int CASE_UPDATES    = 'h002;
  localparam int CASE_WSUMS      = 'h003;
  localparam int PROFILE_BASE    = 'h010;
  localparam int UPDATE_BASE     = 'h100;
  localparam int WSUM_BASE       = 'hB00;
  localparam int UPDATE_WORDS    = 16;
  localparam int WSUM_WORDS      = 64;
  localparam int BLOCK_SPACING   = 1024;
  localparam int BURST_BEATS     = 256;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real    period_ns;
  real    high_ns;
  real    low_ns;
  int     period_ps;
  logic   clk     = 1'b0;
  logic   axi_clk = 1'b0;
  longint cycle   = 0;

  // The AXI clock toggles in the same statement group as the core clock, so
  // both edges land before any flop updates and neither domain races the other.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    period_ps = int'(period_ns * 1000.0);
    high_ns   = real'(period_ps / 2) / 1000.0;
    low_ns    = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns);
      clk     = 1'b1;
      axi_clk = ~axi_clk;
      #(high_ns);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Design under test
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

  iqe dut (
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
  // Verdict
  // ==========================================================================

  string  test_name;
  int     error_count     = 0;
  longint watchdog_cycles = 20000;

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in %s", error_count, test_name);
    end
    $finish(0);
  endtask

  task automatic fail(input string message);
    error_count++;
    $display("BENCH FAIL cycle %0d %s: %s", cycle, test_name, message);
    if (error_count >= 10) begin
      finish_run();
    end
  endtask

  task automatic expect_word(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) begin
      fail($sformatf("%s read %08h, expected %08h", what, seen, expected));
    end
  endtask

  always @(negedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail("watchdog expired");
      finish_run();
    end
  end

  // ==========================================================================
  // Expected results
  // ==========================================================================

  logic [31:0] case_data [CASE_WORDS];

  function automatic int update_word(input int index, input int word);
    return int'(case_data[UPDATE_BASE + index * UPDATE_WORDS + word]);
  endfunction

  function automatic int update_count();
    return int'(case_data[CASE_UPDATES]);
  endfunction

  function automatic logic [127:0] expected_matrix(input int index);
    logic [127:0] matrix;
    for (int word = 0; word < 4; word++) begin
      matrix[32 * word +: 32] = case_data[UPDATE_BASE + index * UPDATE_WORDS + word];
    end
    return matrix;
  endfunction

  // ==========================================================================
  // Symbol generator
  // ==========================================================================

  logic [31:0] main_state;
  logic [31:0] junk_state;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state;
    next = next ^ (next << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic int level(input int constellation, input int index);
    if (constellation == 0) begin
      return (index[0]) ? 1 : -1;
    end
    case (index)
      0:       return -3;
      1:       return -1;
      2:       return 1;
      default: return 3;
    endcase
  endfunction

  function automatic logic [7:0] mix_component(input int coefficient0, input int coefficient1,
                                                input int symbol_i, input int symbol_q);
    int sum;
    int magnitude;
    int rounded;
    sum       = coefficient0 * symbol_i + coefficient1 * symbol_q;
    magnitude = (sum < 0) ? -sum : sum;
    rounded   = (magnitude + 128) >>> 8;
    if (sum < 0) begin
      rounded = -rounded;
    end
    if (rounded > 127) begin
      rounded = 127;
    end
    if (rounded < -128) begin
      rounded = -128;
    end
    return 8'(rounded);
  endfunction

  function automatic int profile_word(input int profile, input int word);
    return int'(case_data[PROFILE_BASE + 16 * profile + word]);
  endfunction

  // Beat from the four generator states that follow the given one
  function automatic logic [127:0] make_beat(input logic [31:0] state, input int profile);
    logic [127:0] beat;
    logic [31:0]  step;
    int           constellation;
    int           symbol_i;
    int           symbol_q;
    int           base;
    constellation = profile_word(profile, 0);
    step          = state;
    for (int slot = 0; slot < 4; slot++) begin
      step = xorshift(step);
      for (int pol = 0; pol < 2; pol++) begin
        symbol_i = level(constellation, int'((step >> (8 * pol)) & 32'd3));
        symbol_q = level(constellation, int'((step >> (8 * pol + 2)) & 32'd3));
        base     = 1 + 4 * pol;
        beat[32 * slot + 16 * pol + 8 +: 8] = mix_component(profile_word(profile, base),
                                                            profile_word(profile, base + 1),
                                                            symbol_i, symbol_q);
        beat[32 * slot + 16 * pol +: 8]     = mix_component(profile_word(profile, base + 2),
                                                            profile_word(profile, base + 3),
                                                            symbol_i, symbol_q);
      end
    end
    return beat;
  endfunction

  function automatic logic [31:0] advance_beat(input logic [31:0] state);
    logic [31:0] step;
    step = state;
    for (int slot = 0; slot < 4; slot++) begin
      step = xorshift(step);
    end
    return step;
  endfunction

  // ==========================================================================
  // Symbol tap driver
  // ==========================================================================

  // Inputs change at the falling edge of clk, half a cycle from every
  // sampling edge, so that netlists with clock buffers see no race.
  longint block_edge [$];

  task automatic wait_drive_edge(input longint edge_number);
    while (cycle < edge_number - 1) begin
      @(negedge clk);
    end
  endtask

  task automatic drive_idle();
    sym_valid = 1'b0;
    sym_first = 1'b0;
    sym_data  = '0;
  endtask

  task automatic drive_beats(input int profile, input int count, input bit junk, input bit first);
    for (int beat = 0; beat < count; beat++) begin
      sym_valid = 1'b1;
      sym_first = first && (beat == 0);
      if (junk) begin
        sym_data   = make_beat(junk_state, profile);
        junk_state = advance_beat(junk_state);
      end else begin
        sym_data   = make_beat(main_state, profile);
        main_state = advance_beat(main_state);
      end
      @(negedge clk);
    end
    drive_idle();
  endtask

  // A full block from the main stream, sampled from edge start_edge on
  task automatic send_block(input longint start_edge, input int profile);
    if (cycle >= start_edge) begin
      fail($sformatf("block for edge %0d sent late", start_edge));
    end
    wait_drive_edge(start_edge);
    block_edge.push_back(cycle + 1);
    drive_beats(profile, BURST_BEATS, 1'b0, 1'b1);
  endtask

  // A burst that the design must not take into the window
  task automatic send_junk(input longint start_edge, input int beats, input bit first);
    wait_drive_edge(start_edge);
    drive_beats(0, beats, 1'b1, first);
  endtask

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  bit write_busy      = 1'b0;
  bit read_busy       = 1'b0;
  int aw_delay        = 0;
  int w_delay         = 0;
  int bready_delay    = 0;
  int rready_delay    = 0;
  bit last_aborted;

  task automatic axi_drive_point();
    do begin
      @(negedge clk);
    end while (axi_clk !== 1'b1);
  endtask

  task automatic axi_sample_point();
    do begin
      @(negedge clk);
    end while (axi_clk !== 1'b0);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    bit aw_done;
    bit w_done;
    bit b_done;
    int waited;
    while (write_busy) begin
      @(negedge clk);
    end
    write_busy   = 1'b1;
    aw_done      = 1'b0;
    w_done       = 1'b0;
    b_done       = 1'b0;
    waited       = 0;
    response     = 2'bxx;
    last_aborted = 1'b0;
    if (axi_clk !== 1'b1) begin
      axi_drive_point();
    end
    s_axi_awaddr  = address;
    s_axi_wdata   = data;
    s_axi_wstrb   = strobe;
    s_axi_awvalid = (aw_delay == 0);
    s_axi_wvalid  = (w_delay == 0);
    s_axi_bready  = (bready_delay == 0);
    while (!b_done) begin
      axi_sample_point();
      if (!axi_rst_n) begin
        last_aborted = 1'b1;
        break;
      end
      if (s_axi_awvalid && s_axi_awready) begin
        aw_done = 1'b1;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        w_done = 1'b1;
      end
      if (s_axi_bready && s_axi_bvalid) begin
        if (!(aw_done && w_done)) begin
          fail($sformatf("write response to %03h before its address and data", address));
        end
        response = s_axi_bresp;
        b_done   = 1'b1;
      end
      axi_drive_point();
      waited++;

      // A master may change the payload once its handshake is done
      if (aw_done) begin
        s_axi_awaddr = 12'hFFC;
      end
      if (w_done) begin
        s_axi_wdata = ~data;
        s_axi_wstrb = 4'h0;
      end
      s_axi_awvalid = !aw_done && (waited >= aw_delay);
      s_axi_wvalid  = !w_done && (waited >= w_delay);
      s_axi_bready  = !b_done && (waited >= bready_delay);
      if (!axi_rst_n) begin
        last_aborted = 1'b1;
        break;
      end
      if (waited > 200) begin
        fail($sformatf("write to %03h never completed", address));
        break;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    write_busy    = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit ar_done;
    bit r_done;
    int waited;
    while (read_busy) begin
      @(negedge clk);
    end
    read_busy    = 1'b1;
    ar_done      = 1'b0;
    r_done       = 1'b0;
    waited       = 0;
    data         = 'x;
    response     = 2'bxx;
    last_aborted = 1'b0;
    if (axi_clk !== 1'b1) begin
      axi_drive_point();
    end
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = (rready_delay == 0);
    while (!r_done) begin
      axi_sample_point();
      if (!axi_rst_n) begin
        last_aborted = 1'b1;
        break;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        ar_done = 1'b1;
      end
      if (s_axi_rready && s_axi_rvalid) begin
        if (!ar_done) begin
          fail($sformatf("read data from %03h before its address", address));
        end
        data     = s_axi_rdata;
        response = s_axi_rresp;
        r_done   = 1'b1;
      end
      axi_drive_point();
      waited++;
      if (ar_done) begin
        s_axi_araddr = 12'hFFC;
      end
      s_axi_arvalid = !ar_done;
      s_axi_rready  = !r_done && (waited >= rready_delay);
      if (!axi_rst_n) begin
        last_aborted = 1'b1;
        break;
      end
      if (waited > 200) begin
        fail($sformatf("read of %03h never completed", address));
        break;
      end
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
    read_busy     = 1'b0;
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected);
    logic [1:0] response;
    axi_write(address, data, 4'hF, response);
    if (response !== expected) begin
      fail($sformatf("write %08h to %03h answered %b, expected %b", data, address, response, expected));
    end
  endtask

  task automatic write_strobe_expect(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                     input logic [1:0] expected);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    if (response !== expected) begin
      fail($sformatf("write %08h strobe %h to %03h answered %b, expected %b", data, strobe, address, response,
                     expected));
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    if (response !== OKAY) begin
      fail($sformatf("read of %03h answered %b", address, response));
    end else begin
      expect_word($sformatf("register %03h", address), data, expected);
    end
  endtask

  task automatic read_error(input logic [11:0] address, input bit zero_data);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    if (response !== SLVERR) begin
      fail($sformatf("read of %03h answered %b, expected SLVERR", address, response));
    end
    if (zero_data && data !== 32'h0) begin
      fail($sformatf("failed read of %03h returned %08h", address, data));
    end
  endtask

  task automatic read_word(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== OKAY) begin
      fail($sformatf("read of %03h answered %b", address, response));
    end
  endtask

  // Requests placed by the clk edge at which the core samples them. A
  // request driven just after edge E - 9 has its edge 0 at E - 7, and the
  // core samples it at E, midway between its edges 3 and 4. axi_clk rises
  // at the odd edges of the count, so E must be even.
  task automatic wait_core_edge(input longint core_edge, input string what);
    if (cycle > core_edge - 9 || core_edge % 2 != 0) begin
      fail($sformatf("%s cannot reach the core at edge %0d", what, core_edge));
    end
    wait_drive_edge(core_edge - 8);
    if (cycle != core_edge - 9 || axi_clk !== 1'b1) begin
      fail($sformatf("%s for core edge %0d driven at edge %0d", what, core_edge, cycle));
    end
  endtask

  task automatic read_at(input logic [11:0] address, input longint core_edge, output logic [31:0] data);
    logic [1:0] response;
    wait_core_edge(core_edge, $sformatf("read of %03h", address));
    axi_read(address, data, response);
    if (response !== OKAY) begin
      fail($sformatf("read of %03h answered %b", address, response));
    end
  endtask

  task automatic write_at(input logic [11:0] address, input logic [31:0] data, input longint core_edge);
    wait_core_edge(core_edge, $sformatf("write to %03h", address));
    write_expect(address, data, OKAY);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  bit     core_in_reset = 1'b1;
  int     core_reset_edges;
  longint core_release;

  task automatic drop_master_valids();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_rready  = 1'b0;
  endtask

  task automatic check_axi_outputs_low(input string when);
    if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_bvalid !== 1'b0
        || s_axi_arready !== 1'b0 || s_axi_rvalid !== 1'b0) begin
      fail($sformatf("AXI ready or valid output high %s", when));
    end
  endtask

  // Both reset tasks assert at the present time, which need not be an edge
  task automatic assert_core_reset();
    rst_n         = 1'b0;
    core_in_reset = 1'b1;
    #0.001;
    if (corr_strobe !== 1'b0) begin
      fail("corr_strobe high as rst_n falls");
    end
  endtask

  task automatic assert_axi_reset();
    axi_rst_n = 1'b0;
    drop_master_valids();
    #0.001;
    check_axi_outputs_low("as axi_rst_n falls");
  endtask

  task automatic release_core_reset();
    rst_n         = 1'b1;
    core_in_reset = 1'b0;
    core_release  = cycle;
  endtask

  task automatic release_axi_reset();
    axi_rst_n = 1'b1;
  endtask

  // Holds the given reset for its specified minimum from now on
  task automatic pulse_resets(input bit core, input bit axi);
    if (core) begin
      assert_core_reset();
    end
    if (axi) begin
      assert_axi_reset();
    end
    if (axi) begin
      repeat (8) @(posedge axi_clk);
    end else begin
      repeat (8) @(posedge clk);
    end
    @(negedge clk);
    if (axi) begin
      check_axi_outputs_low("during axi_rst_n");
    end
    if (core) begin
      release_core_reset();
    end
    if (axi) begin
      release_axi_reset();
    end
  endtask

  // ==========================================================================
  // Correction output monitor
  // ==========================================================================

  bit           check_updates    = 1'b1;
  int           expected_index   = 0;
  int           strobe_count     = 0;
  longint       strobe_edges [$];
  logic [127:0] strobe_matrix [$];
  int           strobe_update [$];
  logic [127:0] last_corr_data;
  bit           identity_held    = 1'b1;

  localparam logic [127:0] IDENTITY = {IDENTITY_WORD, 32'h0, 32'h0, IDENTITY_WORD};

  // Counted on the rising edge, because the tests assert rst_n at falling ones
  always @(posedge clk) begin
    if (!rst_n) begin
      core_reset_edges <= core_reset_edges + 1;
    end else begin
      core_reset_edges <= 0;
    end
  end

  always @(negedge clk) begin
    if (!rst_n) begin
      if (corr_strobe !== 1'b0) begin
        fail("corr_strobe high during core reset");
      end
      if (core_reset_edges >= 3 && corr_data !== IDENTITY) begin
        fail($sformatf("corr_data %032h during core reset", corr_data));
      end
      identity_held = 1'b1;
    end else if (corr_strobe === 1'b1) begin
      strobe_count++;
      strobe_edges.push_back(cycle);
      strobe_matrix.push_back(corr_data);
      strobe_update.push_back(expected_index);
      identity_held = 1'b0;
      if (check_updates) begin
        if (expected_index >= update_count()) begin
          fail($sformatf("update %0d not expected", expected_index));
        end else if (corr_data !== expected_matrix(expected_index)) begin
          fail($sformatf("update %0d corr_data %032h, expected %032h", expected_index, corr_data,
                         expected_matrix(expected_index)));
        end
      end
      expected_index++;
    end else if (rst_n === 1'b1 && cycle > 4) begin
      if (corr_strobe !== 1'b0) begin
        fail("corr_strobe unknown");
      end
      if (corr_data !== last_corr_data && core_reset_edges == 0 && !(identity_held && corr_data === IDENTITY)) begin
        fail($sformatf("corr_data changed to %032h without a strobe", corr_data));
      end
      if (identity_held && corr_data !== IDENTITY) begin
        fail($sformatf("corr_data %032h after reset, expected the identity", corr_data));
      end
    end
    last_corr_data = corr_data;
  end

  // An update that the test knows was not released
  task automatic skip_update();
    expected_index++;
  endtask

  task automatic wait_strobes(input int count, input longint limit);
    longint deadline;
    deadline = cycle + limit;
    while (strobe_count < count && cycle < deadline) begin
      @(negedge clk);
    end
    if (strobe_count < count) begin
      fail($sformatf("%0d updates seen, %0d expected", strobe_count, count));
    end
  endtask

  // Blocks of the update hold and REC_SEQ trials start whole spacings
  // apart, enough for the release and the short checks after it.
  function automatic longint trial_spacing(input longint latency);
    return longint'(BLOCK_SPACING) * ((latency + 200) / BLOCK_SPACING + 1);
  endfunction

  // The next block of a reset trial: the first whole block spacing from
  // origin that lies after the checks that have just ended, so that the
  // spacing follows from the length of those checks.
  function automatic longint next_trial_edge(input longint origin);
    return origin + longint'(BLOCK_SPACING) * ((cycle + 1 - origin) / BLOCK_SPACING + 1);
  endfunction

  // ==========================================================================
  // Records and figures
  // ==========================================================================

  function automatic longint difference(input logic [31:0] later, input logic [31:0] earlier);
    return longint'($signed(later - earlier));
  endfunction

  bit     check_records   = 1'b0;
  int     records_checked = 0;
  longint block_cycles_max;
  longint moment_latency_max;
  longint update_latency_min;
  longint update_latency_max;
  longint update_interval_max;
  int     records_seen    = 0;
  int     previous_block  = -2;
  int     previous_read   = 0;
  int     back_to_back    = 0;

  task automatic check_record(input int strobe_number);
    logic [31:0] seq;
    logic [31:0] first_beat;
    logic [31:0] first_read;
    logic [31:0] last_read;
    logic [31:0] acc_close;
    logic [31:0] window_close;
    logic [31:0] update;
    logic [31:0] word;
    int          index;
    int          block;
    longint      block_cycles;
    longint      moment_latency;
    longint      update_latency;

    index = strobe_update[strobe_number];
    read_word(ADDR_REC_SEQ, seq);
    read_word(ADDR_REC_FIRST, first_beat);
    read_word(ADDR_REC_READ0, first_read);
    read_word(ADDR_REC_READ1, last_read);
    read_word(ADDR_REC_ACC, acc_close);
    read_word(ADDR_REC_WINDOW, window_close);
    read_word(ADDR_REC_UPDATE, update);

    expect_word($sformatf("REC_SEQ of update %0d", index), seq, update_word(index, 13));
    for (int entry = 0; entry < 8; entry++) begin
      read_word(ADDR_REC_EST + 12'(4 * entry), word);
      expect_word($sformatf("REC_EST[%0d] of update %0d", entry, index), word, update_word(index, 4 + entry));
    end
    for (int entry = 0; entry < 4; entry++) begin
      read_word(ADDR_REC_MATRIX + 12'(4 * entry), word);
      expect_word($sformatf("REC_MATRIX[%0d] of update %0d", entry, index), word,
                  strobe_matrix[strobe_number][32 * entry +: 32]);
    end

    block_cycles   = difference(last_read, first_read) + 1;
    moment_latency = difference(acc_close, last_read);
    update_latency = difference(update, window_close);
    if (block_cycles > block_cycles_max) begin
      block_cycles_max = block_cycles;
    end
    if (moment_latency > moment_latency_max) begin
      moment_latency_max = moment_latency;
    end
    if (records_seen == 0 || update_latency < update_latency_min) begin
      update_latency_min = update_latency;
    end
    if (records_seen == 0 || update_latency > update_latency_max) begin
      update_latency_max = update_latency;
    end
    records_seen++;

    if (update_latency != 1024) begin
      fail($sformatf("update %0d left %0d cycles after its window close", index, update_latency));
    end
    if (moment_latency < 1 || moment_latency > 8) begin
      fail($sformatf("update %0d moment latency %0d cycles", index, moment_latency));
    end
    if (block_cycles < 1 || block_cycles > 1024) begin
      fail($sformatf("update %0d block took %0d cycles", index, block_cycles));
    end
    if (difference(first_read, first_beat) < 256) begin
      fail($sformatf("update %0d block read %0d cycles after its first beat", index,
                     difference(first_read, first_beat)));
    end
    if (difference(window_close, acc_close) < 1 || difference(window_close, acc_close) > 16) begin
      fail($sformatf("update %0d window closed %0d cycles after the accumulators", index,
                     difference(window_close, acc_close)));
    end

    // The record and the ports must place the update equally far from the
    // first beat. CYCLE reads 0 in the cycle that ends with the fifth edge
    // after rst_n rises, so the first beat's stamp is known exactly.
    block = update_word(index, 14);
    if (block < block_edge.size()) begin
      if (longint'(first_beat) != block_edge[block] - core_release - 5) begin
        fail($sformatf("update %0d first beat stamped %0d, %0d cycles after rst_n rose", index, first_beat,
                       block_edge[block] - core_release));
      end
      if (difference(update, first_beat) != strobe_edges[strobe_number] - block_edge[block]) begin
        fail($sformatf("update %0d recorded %0d cycles after its first beat, %0d seen at the ports", index,
                       difference(update, first_beat), strobe_edges[strobe_number] - block_edge[block]));
      end
    end else begin
      fail($sformatf("update %0d names block %0d, which was not sent", index, block));
    end

    // Reads of successive blocks never overlap, and abut when a block takes
    // the whole spacing, as one lane needs
    if (block == previous_block + 1) begin
      if (difference(first_read, previous_read) < 1) begin
        fail($sformatf("block %0d read before block %0d ended", block, previous_block));
      end else if (difference(first_read, previous_read) == 1) begin
        back_to_back++;
      end else if (block_cycles == BLOCK_SPACING) begin
        fail($sformatf("block %0d read %0d cycles after block %0d", block,
                       difference(first_read, previous_read), previous_block));
      end
    end
    previous_block     = block;
    previous_read      = last_read;
  endtask

  initial begin
    forever begin
      @(negedge clk);
      if (check_records && records_checked < strobe_count) begin
        check_record(records_checked);
        records_checked++;
      end else if (!check_records) begin
        records_checked = strobe_count;
      end
    end
  end

  task automatic note_intervals(input int first_strobe);
    for (int index = first_strobe + 1; index < strobe_edges.size(); index++) begin
      if (strobe_edges[index] - strobe_edges[index - 1] > update_interval_max) begin
        update_interval_max = strobe_edges[index] - strobe_edges[index - 1];
      end
    end
  endtask

  // ==========================================================================
  // Register checks
  // ==========================================================================

  task automatic check_config_reset();
    read_expect(ADDR_ID, ID_VALUE);
    read_expect(ADDR_CTRL, CTRL_RESET);
    read_expect(ADDR_WINDOW, WINDOW_RESET);
    read_expect(ADDR_THRESHOLD, THRESHOLD_RESET);
    read_expect(ADDR_SCALE2, SCALE_RESET);
    read_expect(ADDR_SCALE4, SCALE_RESET);
    read_expect(ADDR_KAPPA, KAPPA_RESET);
  endtask

  task automatic check_core_reset_values(input logic [31:0] status);
    logic [31:0] data;
    read_expect(ADDR_CORE_STATE, 32'h0);
    read_expect(ADDR_STATUS, status);
    read_word(ADDR_CYCLE, data);
    if (longint'(data) > cycle - core_release) begin
      fail($sformatf("CYCLE read %0d, %0d cycles after the core reset", data, cycle - core_release));
    end
    read_expect(ADDR_ERRORS, 32'h0);
    read_expect(ADDR_ACCEPTED, 32'h0);
    read_expect(ADDR_DROPPED, 32'h0);
    read_expect(ADDR_ABORTED, 32'h0);
    for (logic [11:0] address = ADDR_REC_SEQ; address <= ADDR_REC_UPDATE; address += 4) begin
      read_expect(address, 32'h0);
    end
    for (int entry = 0; entry < 8; entry++) begin
      read_expect(ADDR_REC_EST + 12'(4 * entry), 32'h0);
      read_expect(ADDR_EST + 12'(4 * entry), 32'h0);
    end
    for (int entry = 0; entry < 4; entry++) begin
      read_expect(ADDR_REC_MATRIX + 12'(4 * entry), 32'h0);
      read_expect(ADDR_MATRIX + 12'(4 * entry), IDENTITY[32 * entry +: 32]);
    end
    for (int index = 0; index < 48; index++) begin
      read_expect(ADDR_WSUM + 12'(4 * index), 32'h0);
    end
  endtask

  task automatic check_wsum(input int check);
    logic [31:0] word;
    for (int index = 0; index < 48; index++) begin
      read_word(ADDR_WSUM + 12'(4 * index), word);
      expect_word($sformatf("WSUM word %0d of check %0d", index, check), word,
                  case_data[WSUM_BASE + check * WSUM_WORDS + index]);
    end
  endtask

  task automatic check_counters(input int accepted, input int dropped, input int aborted);
    read_expect(ADDR_ACCEPTED, 32'(accepted));
    read_expect(ADDR_DROPPED, 32'(dropped));
    read_expect(ADDR_ABORTED, 32'(aborted));
  endtask

  task automatic check_errors(input logic [31:0] expected);
    read_expect(ADDR_ERRORS, expected);
  endtask

  task automatic set_window(input int k);
    write_expect(ADDR_WINDOW, 32'(k), OKAY);
  endtask

  // ==========================================================================
  // Start-up
  // ==========================================================================

  task automatic start_up();
    string file_name;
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
    core_in_reset      = 1'b1;
    core_reset_edges   = 0;
    block_cycles_max   = 0;
    moment_latency_max = 0;
    update_latency_min = 0;
    update_latency_max = 0;
    update_interval_max = 0;
    last_corr_data     = IDENTITY;

    for (int index = 0; index < CASE_WORDS; index++) begin
      case_data[index] = 32'h0;
    end
    file_name = $sformatf("tests/cases/%s.hex", test_name);
    $readmemh(file_name, case_data);
    if (case_data[CASE_SEED] == 32'h0) begin
      fail($sformatf("no stimulus seed in %s", file_name));
      finish_run();
    end
    main_state = case_data[CASE_SEED];
    junk_state = 32'h9E37_79B9;

    repeat (10) @(posedge clk);
    @(negedge clk);
    release_core_reset();
    release_axi_reset();
    repeat (12) @(negedge clk);
  endtask

  // ==========================================================================
  // Workload
  // ==========================================================================

  // Bursts every 1,024 cycles through a full 64-block window and on
  task automatic run_workload();
    int     blocks;
    longint start;
    blocks          = int'(case_data['h004]);
    watchdog_cycles = longint'(blocks + 4) * BLOCK_SPACING + 4000;
    check_records   = 1'b1;
    start           = cycle + 40;

    for (int block = 0; block < blocks; block++) begin
      send_block(start + longint'(block) * BLOCK_SPACING, 0);
    end
    wait_strobes(update_count(), 4000);
    while (records_checked < strobe_count) begin
      @(negedge clk);
    end

    note_intervals(0);
    if (update_interval_max > 1024) begin
      fail($sformatf("updates %0d cycles apart", update_interval_max));
    end
    if (expected_index != update_count()) begin
      fail($sformatf("%0d updates seen, %0d expected", expected_index, update_count()));
    end
    check_errors(32'h0);
    check_counters(blocks, 0, 0);

    $display("blocks read back to back: %0d", back_to_back);
    $display("FIGURE block_cycles %0d", block_cycles_max);
    $display("FIGURE moment_latency_cycles %0d", moment_latency_max);
    $display("FIGURE update_latency_min_cycles %0d", update_latency_min);
    $display("FIGURE update_latency_max_cycles %0d", update_latency_max);
    $display("FIGURE update_interval_max_cycles %0d", update_interval_max);
  endtask

  // ==========================================================================
  // Window length
  // ==========================================================================

  // The window closes at most 1,291 cycles after a block's first beat (one
  // lane) and the next block, a spacing later, closes at least 1,631 cycles
  // after it (three lanes). Window checks and changes wait this long, so
  // they fall between two closes at every lane count.
  localparam int SETTLE = 1300;

  // The first block of the new window goes out while k is written
  task automatic send_block_after_change(input longint start_edge, input int k);
    longint change_edge;
    change_edge = block_edge[block_edge.size() - 1] + SETTLE;
    fork
      send_block(start_edge, 0);
      begin
        wait_drive_edge(change_edge);
        set_window(k);
      end
    join
  endtask

  task automatic run_window();
    int     prologue;
    int     k;
    int     blocks;
    int     tail_blocks;
    int     block;
    longint start;
    logic [31:0] status;

    prologue        = int'(case_data['h004]);
    k               = int'(case_data['h005]);
    blocks          = int'(case_data['h006]);
    tail_blocks     = int'(case_data['h007]);
    watchdog_cycles = longint'(prologue + blocks + 2 * tail_blocks + 8) * BLOCK_SPACING + 8000;
    start           = cycle + 40;
    block           = 0;

    // Stale history from a longer window
    for (int index = 0; index < prologue; index++) begin
      send_block(start + longint'(block) * BLOCK_SPACING, 0);
      block++;
    end

    // Window under test
    send_block_after_change(start + longint'(block) * BLOCK_SPACING, k);
    block++;
    for (int index = 1; index < blocks; index++) begin
      send_block(start + longint'(block) * BLOCK_SPACING, 0);
      block++;
    end

    if (tail_blocks > 0) begin
      // Change in mid-stream while the solver runs
      send_block_after_change(start + longint'(block) * BLOCK_SPACING, 0);
      block++;
      for (int index = 1; index < tail_blocks; index++) begin
        send_block(start + longint'(block) * BLOCK_SPACING, 0);
        block++;
      end

      // Two changes, then an AXI reset alone returns the window to 64 blocks
      fork
        send_block(start + longint'(block) * BLOCK_SPACING, 0);
        begin
          wait_drive_edge(block_edge[block - 1] + SETTLE);
          set_window(3);
          set_window(4);
          pulse_resets(1'b0, 1'b1);
          read_expect(ADDR_WINDOW, WINDOW_RESET);
        end
      join
      block++;
      send_block(start + longint'(block) * BLOCK_SPACING, 0);
      block++;
      wait_drive_edge(block_edge[block - 1] + SETTLE);
      check_wsum(0);
      read_word(ADDR_STATUS, status);
      expect_word("STATUS after the AXI reset", status & 32'h71, 32'h60);
    end

    wait_strobes(update_count(), 4000);
    repeat (2 * BLOCK_SPACING) @(negedge clk);
    if (expected_index != update_count()) begin
      fail($sformatf("%0d updates seen, %0d expected", expected_index, update_count()));
    end
    check_errors(32'h0);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // An access left in flight when a reset arrives
  task automatic access_in_flight(input int kind);
    logic [31:0] data;
    logic [1:0]  response;
    case (kind % 4)
      0:       axi_write(ADDR_CTRL, 32'h0000_0007, 4'hF, response);
      1:       axi_read(ADDR_THRESHOLD, data, response);
      2:       axi_write(ADDR_ERRORS, 32'h0000_007F, 4'hF, response);
      default: axi_read(ADDR_ACCEPTED, data, response);
    endcase
  endtask

  // Core registers answer SLVERR until the core leaves reset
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
      fail("core registers still refused after the core reset");
    end
  endtask

  task automatic reset_sweep(input bit core, input bit axi);
    logic [31:0] data;
    logic [1:0]  response;
    for (int delay = 0; delay < 14; delay++) begin
      write_expect(ADDR_CTRL, CTRL_RESET, OKAY);
      axi_drive_point();
      fork
        access_in_flight(delay);
        begin
          repeat (delay) @(negedge clk);
          #(0.1 + 0.03 * delay);
          pulse_resets(core, axi);
        end
      join

      // Access in the first cycle after the reset
      if (axi) begin
        axi_read(ADDR_ID, data, response);
        if (response !== OKAY || data !== ID_VALUE) begin
          fail($sformatf("first read after axi_rst_n gave %08h, %b", data, response));
        end
        read_expect(ADDR_CTRL, CTRL_RESET);
        read_expect(ADDR_WINDOW, WINDOW_RESET);
      end else begin
        axi_read(ADDR_ACCEPTED, data, response);
        if (response === OKAY && data !== 32'h0) begin
          fail($sformatf("first read after rst_n gave ACCEPTED %08h", data));
        end
      end
      wait_core_ready();
    end
  endtask

  task automatic check_axi_release(input int expected_edge);
    logic [31:0] data;
    int          ready_edge;
    while (read_busy) begin
      @(negedge clk);
    end
    read_busy = 1'b1;
    assert_axi_reset();
    repeat (8) @(posedge axi_clk);
    s_axi_araddr  = ADDR_ID;
    s_axi_arvalid = 1'b1;
    @(negedge clk);
    release_axi_reset();
    ready_edge = 0;
    for (int edge_number = 1; edge_number <= 8 && ready_edge == 0; edge_number++) begin
      @(posedge axi_clk);
      @(negedge clk);
      if (s_axi_arready === 1'b1) begin
        ready_edge = edge_number;
      end
    end
    if (ready_edge != expected_edge) begin
      fail($sformatf("read held through the AXI reset taken at edge %0d after its release, expected %0d",
                     ready_edge, expected_edge));
    end

    // Finish the read and check its data
    @(posedge axi_clk);
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = 12'hFFC;
    s_axi_rready  = 1'b1;
    for (int wait_edge = 0; wait_edge < 8 && s_axi_rvalid !== 1'b1; wait_edge++) begin
      @(posedge axi_clk);
      @(negedge clk);
    end
    data = s_axi_rdata;
    @(posedge axi_clk);
    @(negedge clk);
    s_axi_rready = 1'b0;
    read_busy    = 1'b0;
    if (data !== ID_VALUE) begin
      fail($sformatf("read held through the AXI reset returned %08h", data));
    end
  endtask

  // CYCLE read a fixed time after a core reset, from the same clock phase
  task automatic cycle_after_core_reset(output logic [31:0] count);
    axi_drive_point();
    pulse_resets(1'b1, 1'b0);
    repeat (40) @(negedge clk);
    read_word(ADDR_CYCLE, count);
  endtask

  // Results, record and flags after a core reset that met a release, read
  // before the next update can land
  task automatic check_results_cleared();
    read_expect(ADDR_REC_SEQ, 32'h0);
    read_expect(ADDR_REC_UPDATE, 32'h0);
    for (int entry = 0; entry < 4; entry++) begin
      read_expect(ADDR_REC_MATRIX + 12'(4 * entry), 32'h0);
      read_expect(ADDR_MATRIX + 12'(4 * entry), IDENTITY[32 * entry +: 32]);
    end
    for (int entry = 0; entry < 8; entry++) begin
      read_expect(ADDR_EST + 12'(4 * entry), 32'h0);
    end
    read_expect(ADDR_ERRORS, 32'h0);
  endtask

  // scan_mode takes both synchronizers out of the reset paths, which leaves
  // the two plain stages, so each domain leaves its reset two edges sooner.
  task automatic check_scan_bypass();
    logic [31:0] func_count;
    logic [31:0] scan_count;
    cycle_after_core_reset(func_count);
    scan_mode = 1'b1;
    check_axi_release(3);
    cycle_after_core_reset(scan_count);
    scan_mode = 1'b0;
    if (difference(scan_count, func_count) != 2) begin
      fail($sformatf("CYCLE read %0d after a core reset in test mode and %0d in functional mode", scan_count,
                     func_count));
    end
    read_expect(ADDR_CORE_STATE, 32'h0);
    check_config_reset();
  endtask

  task automatic run_resets();
    logic [31:0] data;
    logic [1:0]  response;
    longint      start;
    longint      predicted;
    longint      latency;
    longint      spacing;
    longint      spacing_min;
    longint      spacing_max;
    longint      next_edge;
    longint      check_span;
    longint      check_span_max;
    int          block;
    int          seen;
    int          offsets [4];

    watchdog_cycles = 80000;

    // Reset values
    check_config_reset();
    check_core_reset_values(32'h0000_0060);
    if (corr_data !== IDENTITY) begin
      fail("corr_data is not the identity after reset");
    end

    // Each reset alone and both, in every cycle of an access
    reset_sweep(1'b1, 1'b0);
    reset_sweep(1'b0, 1'b1);
    reset_sweep(1'b1, 1'b1);

    // A read held through an AXI reset is taken at the fifth edge after
    // axi_rst_n rises, the first after rst_sync_n does
    check_axi_release(5);

    // Synchronizer bypass in test mode
    check_scan_bypass();

    // Core registers refuse access during a core reset
    assert_core_reset();
    repeat (12) @(negedge clk);
    axi_read(ADDR_STATUS, data, response);
    if (response !== SLVERR) begin
      fail("STATUS read during the core reset was accepted");
    end
    write_expect(ADDR_ERRORS, 32'h0000_007F, SLVERR);
    read_expect(ADDR_CORE_STATE, 32'h1);
    write_expect(ADDR_CTRL, CTRL_RESET, OKAY);
    release_core_reset();
    wait_core_ready();
    read_expect(ADDR_CORE_STATE, 32'h0);

    // Full window of 8 blocks, then a core reset in mid-burst
    set_window(3);
    start = cycle + 40;
    block = 0;
    for (int index = 0; index < 9; index++) begin
      send_block(start + longint'(index) * BLOCK_SPACING, 0);
      block++;
    end

    // The reset comes after the update of the eighth block, while the
    // solver runs on the ninth
    wait_strobes(1, 3 * BLOCK_SPACING);
    start = start + 9 * BLOCK_SPACING;
    if (start < cycle + 20) begin
      start = cycle + 20;
    end
    fork
      send_junk(start, BURST_BEATS, 1'b1);
      begin
        wait_drive_edge(start + 100);
        pulse_resets(1'b1, 1'b0);
      end
    join
    if (strobe_count != 1) begin
      fail($sformatf("%0d updates before the core reset, 1 expected", strobe_count));
    end
    skip_update();
    read_expect(ADDR_WINDOW, 32'h3);
    wait_core_ready();
    check_core_reset_values(32'h0000_0030);

    // Fresh window after the reset, checked before a second block arrives
    start = cycle + 200;
    send_block(start, 0);
    block++;
    wait_drive_edge(start + SETTLE);
    check_wsum(0);
    for (int index = 1; index < 9; index++) begin
      send_block(start + longint'(index + 1) * BLOCK_SPACING, 0);
      block++;
    end
    wait_strobes(3, 3 * BLOCK_SPACING);
    repeat (BLOCK_SPACING) @(negedge clk);

    // Resets around the release, one block each, two blocks apart
    set_window(0);
    start   = cycle + 100;
    send_block(start, 0);
    block++;
    wait_strobes(4, 3 * BLOCK_SPACING);
    latency = strobe_edges[3] - block_edge[block - 1];
    offsets = '{-2, -1, 0, 1};
    spacing_min = 0;
    spacing_max = 0;
    check_span_max = 0;
    next_edge   = next_trial_edge(start);
    for (int trial = 0; trial < 7; trial++) begin
      bit core;
      bit axi;
      int offset;
      core   = (trial < 4) || (trial == 6);
      axi    = (trial >= 4);
      offset = (trial < 4) ? offsets[trial] : ((trial == 4) ? -1 : 0);
      spacing = next_edge - block_edge[block - 1];
      if (trial == 1 || (trial > 1 && spacing < spacing_min)) begin
        spacing_min = spacing;
      end
      if (trial > 0 && spacing > spacing_max) begin
        spacing_max = spacing;
      end
      send_block(next_edge, 0);
      block++;
      predicted = block_edge[block - 1] + latency;
      seen      = strobe_count;
      wait_drive_edge(predicted + offset);
      #0.2;
      pulse_resets(core, axi);
      repeat (8) @(negedge clk);
      if (core && offset <= 0 && strobe_count != seen) begin
        fail($sformatf("update released although rst_n fell %0d cycles before it", -offset));
      end
      if (!core && strobe_count != seen + 1) begin
        fail("an AXI reset alone stopped an update");
      end
      if (strobe_count == seen) begin
        skip_update();
      end else if (strobe_edges[strobe_edges.size() - 1] != predicted) begin
        fail("update moved by a reset");
      end
      if (core) begin
        wait_core_ready();
        check_results_cleared();
      end
      if (axi) begin
        set_window(0);
      end
      check_span = cycle - predicted - offset;
      if (check_span > check_span_max) begin
        check_span_max = check_span;
      end
      next_edge = next_trial_edge(next_edge);
    end
    $display("resets: trial blocks %0d to %0d cycles apart, checks after a reset up to %0d cycles",
             spacing_min, spacing_max, check_span_max);
    send_block(next_edge, 0);
    block++;
    repeat (3 * BLOCK_SPACING) @(negedge clk);
    if (expected_index != update_count()) begin
      fail($sformatf("%0d updates accounted, %0d expected", expected_index, update_count()));
    end
  endtask

  // ==========================================================================
  // Bursts
  // ==========================================================================

  task automatic run_bursts();
    longint start;
    int     accepted;
    int     dropped;
    int     aborted;
    accepted        = 0;
    dropped         = 0;
    aborted         = 0;
    watchdog_cycles = 20000;

    // Stray beats outside a burst
    start = cycle + 40;
    send_junk(start, 10, 1'b0);
    check_counters(0, 0, 0);

    // One cycle short of the spacing, then exactly on it
    start = cycle + 40;
    send_block(start, 0);
    accepted++;
    send_junk(start + 1023, 1, 1'b1);
    dropped++;
    send_block(start + 1024, 0);
    accepted++;
    check_counters(accepted, dropped, aborted);
    check_errors(32'h1 << ERR_DROPPED);

    // First beats in seven successive cycles, on both phases of axi_clk
    start = block_edge[1];
    send_junk(start + 300, 1, 1'b1);
    for (int index = 1; index < 7; index++) begin
      send_junk(start + 300 + index, 1, 1'b1);
    end
    dropped += 7;
    check_counters(accepted, dropped, aborted);

    // Capture disabled before a burst, and during one
    write_expect(ADDR_CTRL, 32'h0000_0002, OKAY);
    send_junk(start + 1024, BURST_BEATS, 1'b1);
    dropped++;
    write_expect(ADDR_CTRL, CTRL_RESET, OKAY);
    check_counters(accepted, dropped, aborted);
    start = start + 2048;
    fork
      send_block(start, 0);
      begin
        wait_drive_edge(start + 40);
        write_expect(ADDR_CTRL, 32'h0000_0002, OKAY);
      end
    join
    accepted++;
    write_expect(ADDR_CTRL, CTRL_RESET, OKAY);
    check_counters(accepted, dropped, aborted);
    write_expect(ADDR_ERRORS, 32'h1 << ERR_DROPPED, OKAY);
    check_errors(32'h0);

    // Abort by a gap at beat 101, later beats ignored
    start = start + 1024;
    send_junk(start, 101, 1'b1);
    send_junk(start + 102, 150, 1'b0);
    aborted++;
    check_counters(accepted, dropped, aborted);
    check_errors(32'h1 << ERR_ABORTED);

    // Abort by a new first beat at beat 200, which is itself too early
    start = start + 1024;
    send_junk(start, 200, 1'b1);
    send_junk(start + 200, 50, 1'b1);
    aborted++;
    dropped++;
    check_counters(accepted, dropped, aborted);

    // Abort at the last beat, on the other phase
    start = start + 1025;
    send_junk(start, 255, 1'b1);
    aborted++;
    check_counters(accepted, dropped, aborted);

    // Abort by a new first beat in place of the last beat
    start = start + 1024;
    send_junk(start, 255, 1'b1);
    send_junk(start + 255, 1, 1'b1);
    aborted++;
    dropped++;
    check_counters(accepted, dropped, aborted);

    // Abort at the second beat
    start = start + 1024;
    send_junk(start, 1, 1'b1);
    aborted++;

    // Complete block, then a first beat right after its last beat
    start = start + 1024;
    send_block(start, 0);
    accepted++;
    send_junk(start + 256, 1, 1'b1);
    dropped++;
    check_counters(accepted, dropped, aborted);
    check_errors((32'h1 << ERR_DROPPED) | (32'h1 << ERR_ABORTED));
    write_expect(ADDR_ERRORS, 32'h0, OKAY);
    check_errors((32'h1 << ERR_DROPPED) | (32'h1 << ERR_ABORTED));
    write_expect(ADDR_ERRORS, 32'hFFFF_FFFF, OKAY);
    check_errors(32'h0);

    // Only complete blocks reach the window
    start = start + 1024;
    send_block(start, 0);
    accepted++;
    wait_drive_edge(start + SETTLE);
    check_wsum(0);
    check_counters(accepted, dropped, aborted);
  endtask

  // ==========================================================================
  // AXI
  // ==========================================================================

  task automatic check_read_only(input logic [11:0] address);
    logic [31:0] previous;
    logic [31:0] current;
    read_word(address, previous);
    write_expect(address, ~previous, SLVERR);
    read_word(address, current);
    if (address != ADDR_CYCLE && current !== previous) begin
      fail($sformatf("write to read-only %03h changed it to %08h", address, current));
    end
  endtask

  task automatic check_rejected(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] previous;
    read_word(address, previous);
    write_expect(address, data, SLVERR);
    read_expect(address, previous);
  endtask

  task automatic check_accepted(input logic [11:0] address, input logic [31:0] data);
    write_expect(address, data, OKAY);
    read_expect(address, data);
  endtask

  // Read and write of one register issued in the same cycle
  task automatic read_write_meet(input logic [11:0] address, input logic [31:0] old_value,
                                 input logic [31:0] new_value);
    logic [31:0] data;
    logic [1:0]  read_response;
    logic [1:0]  write_response;
    axi_drive_point();
    fork
      axi_write(address, new_value, 4'hF, write_response);
      axi_read(address, data, read_response);
    join
    if (write_response !== OKAY || read_response !== OKAY) begin
      fail($sformatf("meeting accesses to %03h answered %b and %b", address, write_response, read_response));
    end
    if (data !== old_value && data !== new_value) begin
      fail($sformatf("read meeting a write of %03h returned %08h", address, data));
    end
    read_expect(address, new_value);
  endtask

  // Snapshot words behind REC_SEQ
  localparam int RECORD_WORDS = 18;

  function automatic logic [11:0] record_address(input int index);
    if (index < 6) begin
      return ADDR_REC_FIRST + 12'(4 * index);
    end
    if (index < 14) begin
      return ADDR_REC_EST + 12'(4 * (index - 6));
    end
    return ADDR_REC_MATRIX + 12'(4 * (index - 14));
  endfunction

  logic [31:0] held_record [RECORD_WORDS];

  task automatic take_record();
    for (int index = 0; index < RECORD_WORDS; index++) begin
      read_word(record_address(index), held_record[index]);
    end
  endtask

  // One failure per changed snapshot, so that later cases still run
  task automatic check_record_held(input string after);
    logic [31:0] word;
    int          changed;
    int          first;
    logic [31:0] first_word;
    changed = 0;
    first   = 0;
    for (int index = 0; index < RECORD_WORDS; index++) begin
      read_word(record_address(index), word);
      if (word !== held_record[index]) begin
        if (changed == 0) begin
          first      = index;
          first_word = word;
        end
        changed++;
      end
    end
    if (changed > 0) begin
      fail($sformatf("snapshot changed after %s: %0d words differ, %03h read %08h, expected %08h", after, changed,
                     record_address(first), first_word, held_record[first]));
    end
  endtask

  // Refused requests at REC_SEQ take no snapshot. Each case holds the
  // snapshot of one update across the next, and a REC_SEQ read then
  // moves it on.
  task automatic snapshot_refusals();
    logic [31:0] seq;
    logic [31:0] first_beat;
    logic [11:0] aliases [4];
    longint      start;
    int          seen;

    check_updates = 1'b0;
    pulse_resets(1'b1, 1'b0);
    wait_core_ready();
    aliases = '{12'h240, 12'h440, 12'h840, 12'hC40};
    seen    = strobe_count;
    send_block(cycle + 40, 0);
    wait_strobes(seen + 1, 3 * BLOCK_SPACING);
    read_expect(ADDR_REC_SEQ, 32'd1);
    take_record();

    for (int trial = 0; trial < 4; trial++) begin
      start = cycle + 40;
      send_block(start, 0);
      wait_strobes(seen + trial + 2, 3 * BLOCK_SPACING);
      if (trial < 3) begin
        read_error(ADDR_REC_SEQ + 12'(trial + 1), 1'b1);
        check_record_held($sformatf("a read of %03h", ADDR_REC_SEQ + 12'(trial + 1)));
      end else begin
        foreach (aliases[entry]) begin
          read_error(aliases[entry], 1'b1);
        end
        check_record_held("reads of its aliases");
        write_expect(ADDR_REC_SEQ, 32'h0000_0001, SLVERR);
        check_record_held("a write to REC_SEQ");
      end
      read_word(ADDR_REC_SEQ, seq);
      expect_word($sformatf("REC_SEQ after update %0d", trial + 2), seq, 32'(trial + 2));
      first_beat = held_record[0];
      take_record();
      if (difference(held_record[0], first_beat) != start - block_edge[block_edge.size() - 2]) begin
        fail($sformatf("REC_SEQ read %0d moved the first beat stamp by %0d cycles, blocks were %0d apart", seq,
                       difference(held_record[0], first_beat), start - block_edge[block_edge.size() - 2]));
      end
    end
  endtask

  task automatic run_axi();
    logic [31:0] data;
    logic [31:0] seq;
    logic [31:0] word;
    logic [1:0]  response;
    longint      start;
    longint      predicted;
    longint      latency;
    longint      spacing;
    int          block;
    int          seen;
    int          pattern;
    int          flips;
    int          index;
    int          newer;
    int          older;
    logic [11:0] unmapped [8];
    logic [11:0] unaligned [6];

    watchdog_cycles = 120000;

    // Reset values and unmapped addresses
    check_config_reset();
    check_core_reset_values(32'h0000_0060);
    unmapped = '{12'h038, 12'h03C, 12'h05C, 12'h0C0, 12'h0FC, 12'h1C0, 12'h800, 12'hFFC};
    foreach (unmapped[entry]) begin
      read_error(unmapped[entry], 1'b1);
      write_expect(unmapped[entry], 32'h0000_0001, SLVERR);
    end

    // Unaligned addresses, on both clock domains
    unaligned = '{12'h001, 12'h006, 12'h00B, 12'h012, 12'h023, 12'h107};
    foreach (unaligned[entry]) begin
      read_error(unaligned[entry], 1'b1);
      write_expect(unaligned[entry], 32'h0000_0001, SLVERR);
    end
    check_config_reset();
    read_expect(ADDR_ERRORS, 32'h0);

    // Legal and illegal values
    check_accepted(ADDR_CTRL, 32'h0000_0007);
    check_accepted(ADDR_CTRL, CTRL_RESET);
    check_rejected(ADDR_WINDOW, 32'h0000_0007);
    check_rejected(ADDR_WINDOW, 32'h0000_0008);
    check_rejected(ADDR_WINDOW, 32'h8000_0002);
    check_accepted(ADDR_THRESHOLD, 32'h0002_0000);
    check_accepted(ADDR_THRESHOLD, 32'h007F_FFFF);
    check_rejected(ADDR_THRESHOLD, 32'h0001_FFFF);
    check_rejected(ADDR_THRESHOLD, 32'h0080_0000);
    check_rejected(ADDR_THRESHOLD, 32'hFFFF_FFFF);
    check_accepted(ADDR_THRESHOLD, THRESHOLD_RESET);
    check_accepted(ADDR_SCALE2, 32'hFF80_0000);
    check_accepted(ADDR_SCALE2, 32'h007F_FFFF);
    check_rejected(ADDR_SCALE2, 32'h0080_0000);
    check_rejected(ADDR_SCALE2, 32'h0100_0000);
    check_accepted(ADDR_SCALE2, SCALE_RESET);
    check_rejected(ADDR_SCALE4, 32'hFE7F_FFFF);
    check_accepted(ADDR_SCALE4, 32'hFFFF_FFFF);
    check_accepted(ADDR_SCALE4, SCALE_RESET);
    check_rejected(ADDR_KAPPA, 32'h7F00_0000);
    check_accepted(ADDR_KAPPA, 32'h0030_0000);
    check_accepted(ADDR_KAPPA, KAPPA_RESET);

    // Partial strobes
    write_strobe_expect(ADDR_CTRL, 32'h0000_0004, 4'h1, SLVERR);
    write_strobe_expect(ADDR_CTRL, 32'h0000_0004, 4'h7, SLVERR);
    write_strobe_expect(ADDR_WINDOW, 32'h0000_0001, 4'hE, SLVERR);
    write_strobe_expect(ADDR_ERRORS, 32'h0000_007F, 4'h0, SLVERR);
    read_expect(ADDR_CTRL, CTRL_RESET);
    read_expect(ADDR_WINDOW, WINDOW_RESET);

    // Read-only registers
    check_read_only(ADDR_ID);
    check_read_only(ADDR_CORE_STATE);
    check_read_only(ADDR_STATUS);
    check_read_only(ADDR_ACCEPTED);
    check_read_only(ADDR_DROPPED);
    check_read_only(ADDR_ABORTED);
    check_read_only(ADDR_CYCLE);
    check_read_only(ADDR_REC_SEQ);
    check_read_only(ADDR_REC_UPDATE);
    check_read_only(ADDR_REC_EST + 12'h1C);
    check_read_only(ADDR_REC_MATRIX);
    check_read_only(ADDR_EST);
    check_read_only(ADDR_MATRIX + 12'hC);
    check_read_only(ADDR_WSUM);
    check_read_only(ADDR_WSUM + 12'hBC);

    // Channel ordering and back-pressure
    aw_delay = 3;
    check_accepted(ADDR_THRESHOLD, 32'h0003_0000);
    aw_delay = 0;
    w_delay  = 4;
    check_accepted(ADDR_THRESHOLD, 32'h0004_0000);
    w_delay      = 0;
    bready_delay = 5;
    check_accepted(ADDR_THRESHOLD, THRESHOLD_RESET);
    bready_delay = 0;
    rready_delay = 5;
    read_expect(ADDR_ID, ID_VALUE);
    read_expect(ADDR_KAPPA, KAPPA_RESET);
    rready_delay = 0;

    // Free-running cycle counter
    read_word(ADDR_CYCLE, data);
    start = cycle;
    repeat (100) @(negedge clk);
    read_word(ADDR_CYCLE, word);
    if (difference(word, data) < 100 || difference(word, data) > 140) begin
      fail($sformatf("CYCLE advanced %0d in about %0d cycles", difference(word, data), cycle - start));
    end

    // Read and write of one register in the same cycle
    read_write_meet(ADDR_CTRL, CTRL_RESET, 32'h0000_0007);
    read_write_meet(ADDR_CTRL, 32'h0000_0007, CTRL_RESET);
    read_write_meet(ADDR_WINDOW, WINDOW_RESET, 32'h0000_0005);
    read_write_meet(ADDR_WINDOW, 32'h0000_0005, WINDOW_RESET);
    read_write_meet(ADDR_SCALE4, SCALE_RESET, 32'h0012_3456);
    read_write_meet(ADDR_SCALE4, 32'h0012_3456, SCALE_RESET);

    // A drop event set against its own W1C clear. A clear that lands before
    // the event leaves the bit set and one after it clears the bit, so the
    // outcomes over the sweep must change from set to clear exactly once.
    write_expect(ADDR_CTRL, 32'h0000_0002, OKAY);
    write_expect(ADDR_ERRORS, 32'h7F, OKAY);
    pattern = 0;
    for (int offset = 0; offset < 16; offset++) begin
      longint event_edge;
      event_edge = cycle + 40;
      fork
        send_junk(event_edge, 1, 1'b1);
        begin
          wait_drive_edge(event_edge - 30 + 3 * offset);
          write_expect(ADDR_ERRORS, 32'h1 << ERR_DROPPED, OKAY);
        end
      join
      repeat (8) @(negedge clk);
      read_word(ADDR_ERRORS, data);
      pattern = pattern | (int'(data[ERR_DROPPED]) << offset);
      write_expect(ADDR_ERRORS, 32'h1 << ERR_DROPPED, OKAY);
    end
    write_expect(ADDR_CTRL, CTRL_RESET, OKAY);
    read_expect(ADDR_DROPPED, 32'd16);
    flips = 0;
    for (int offset = 1; offset < 16; offset++) begin
      if (pattern[offset] != pattern[offset - 1]) begin
        flips++;
      end
    end
    if (flips != 1 || pattern[0] != 1'b1) begin
      fail($sformatf("set against clear gave pattern %04h", pattern));
    end

    // Window length written while a block is read
    start = cycle + 40;
    block = 0;
    send_block(start, 0);
    block++;
    wait_drive_edge(start + 400);
    set_window(0);
    wait_strobes(1, 3 * BLOCK_SPACING);
    latency = strobe_edges[0] - block_edge[block - 1];
    spacing = trial_spacing(latency);
    check_wsum(0);

    // Update hold written around the release
    start = cycle + 40;
    for (int trial = 0; trial < 7; trial++) begin
      int offset;
      offset = 2 * trial - 6;
      send_block(start + longint'(trial) * spacing, 0);
      block++;
      predicted = block_edge[block - 1] + latency;
      seen      = strobe_count;
      wait_drive_edge(predicted + offset - 2);
      write_expect(ADDR_CTRL, 32'h0000_0007, OKAY);
      wait_drive_edge(predicted + 40);
      read_word(ADDR_ERRORS, data);
      if (strobe_count == seen) begin
        skip_update();
        if (!data[ERR_UPDATE_DROP]) begin
          fail("update held without UPDATE_DROPPED");
        end
      end else begin
        if (strobe_edges[strobe_edges.size() - 1] != predicted) begin
          fail("update released late against the hold");
        end
        if (data[ERR_UPDATE_DROP]) begin
          fail("update released and counted as dropped");
        end
      end
      write_expect(ADDR_ERRORS, 32'h1 << ERR_UPDATE_DROP, OKAY);
      write_expect(ADDR_CTRL, CTRL_RESET, OKAY);
    end

    // REC_SEQ read around a release takes one whole record
    newer = 0;
    older = 0;
    start = start + 7 * spacing;
    for (int trial = 0; trial < 12; trial++) begin
      int offset;
      offset = 2 * trial - 16;
      send_block(start + longint'(trial) * spacing, 0);
      block++;
      predicted = block_edge[block - 1] + latency;
      seen      = strobe_count;
      wait_drive_edge(predicted + offset - 2);
      read_word(ADDR_REC_SEQ, seq);
      index = -1;
      for (int entry = 0; entry < update_count(); entry++) begin
        if (update_word(entry, 13) == int'(seq)) begin
          index = entry;
        end
      end
      if (index < 0) begin
        fail($sformatf("REC_SEQ %0d names no solver run", seq));
        continue;
      end
      if (strobe_count > seen && index == strobe_update[seen]) begin
        newer++;
      end else begin
        older++;
      end
      for (int entry = 0; entry < 8; entry++) begin
        read_word(ADDR_REC_EST + 12'(4 * entry), word);
        expect_word($sformatf("REC_EST[%0d] of snapshot %0d", entry, seq), word, update_word(index, 4 + entry));
      end
      for (int entry = 0; entry < 4; entry++) begin
        read_word(ADDR_REC_MATRIX + 12'(4 * entry), word);
        expect_word($sformatf("REC_MATRIX[%0d] of snapshot %0d", entry, seq), word,
                    case_data[UPDATE_BASE + index * UPDATE_WORDS + entry]);
      end
    end
    if (newer == 0 || older == 0) begin
      fail($sformatf("snapshot sweep saw %0d older and %0d newer records", older, newer));
    end

    repeat (2 * BLOCK_SPACING) @(negedge clk);
    if (expected_index != update_count()) begin
      fail($sformatf("%0d updates accounted, %0d expected", expected_index, update_count()));
    end

    // Updates beyond the expected results, after a core reset
    snapshot_refusals();
  endtask

  // ==========================================================================
  // Window restart
  // ==========================================================================

  // Edge count minus CYCLE, and first beat to accumulator and window close
  longint stamp_offset;
  longint accumulate_delay;
  longint close_delay;

  // A CYCLE read at a known core edge ties the stamps to the edge count,
  // and the record of one block gives its delays
  task automatic measure_close();
    logic [31:0] count;
    logic [31:0] seq;
    logic [31:0] first_beat;
    logic [31:0] acc_close;
    logic [31:0] window_close;
    longint      sample_edge;
    int          seen;
    seen = strobe_count;
    send_block(cycle + 40, 0);
    wait_strobes(seen + 1, 3 * BLOCK_SPACING);
    read_word(ADDR_REC_SEQ, seq);
    read_word(ADDR_REC_FIRST, first_beat);
    read_word(ADDR_REC_ACC, acc_close);
    read_word(ADDR_REC_WINDOW, window_close);
    sample_edge = cycle + 20 + cycle % 2;
    read_at(ADDR_CYCLE, sample_edge, count);
    stamp_offset     = sample_edge - longint'(count);
    accumulate_delay = difference(acc_close, first_beat);
    close_delay      = difference(window_close, first_beat);
    if (longint'(first_beat) + stamp_offset != block_edge[block_edge.size() - 1]) begin
      fail($sformatf("first beat stamped %0d, CYCLE read %0d at edge %0d, beat at edge %0d", first_beat, count,
                     sample_edge, block_edge[block_edge.size() - 1]));
    end
  endtask

  // First start edge after the checks that puts the given event of the
  // block on an edge of the given parity
  function automatic longint trial_start(input longint delay, input int parity);
    longint start;
    start = cycle + 40;
    if (start < block_edge[block_edge.size() - 1] + BLOCK_SPACING) begin
      start = block_edge[block_edge.size() - 1] + BLOCK_SPACING;
    end
    if ((start + delay) % 2 != parity) begin
      start++;
    end
    return start;
  endfunction

  task automatic expect_at(input logic [11:0] address, input longint close, input int offset,
                           input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] data;
    read_at(address, close + offset, data);
    expect_word($sformatf("%03h sampled %0d edges after the window close", address, offset), data & mask, expected);
  endtask

  // The block closes a full window at k = 0 and starts a run, during which
  // WINDOW = k is written. The restart waits for the first edge after the
  // run, close + 692, so reads sampled up to close + 691 see the old window
  // and reads from close + 693 on see the new one.
  task automatic restart_after_run(input int k, input int trial);
    logic [31:0] data;
    logic [31:0] seq;
    logic [31:0] window_close;
    logic [31:0] restarted;
    longint      start;
    longint      close;
    int          seen;
    seen      = strobe_count;
    restarted = 32'(k << 4) | 32'h4;
    start     = trial_start(close_delay, 1);
    close     = start + close_delay;
    send_block(start, 0);
    wait_drive_edge(close + 100);
    set_window(k);

    case (trial)
      0: begin
        expect_at(ADDR_STATUS, close, 681, '1, 32'h07);
        expect_at(ADDR_STATUS, close, 693, '1, restarted);
        expect_at(ADDR_WSUM, close, 705, '1, 32'h0);
      end
      1: begin
        // Word 0 sums squares, so a block leaves it nonzero
        read_at(ADDR_WSUM, close + 681, data);
        if (data == 32'h0) begin
          fail("WSUM word 0 zero before the restart");
        end
        expect_at(ADDR_WSUM, close, 693, '1, 32'h0);
        expect_at(ADDR_WSUM + 12'h4, close, 705, '1, 32'h0);
      end
      2: begin
        // Last cycle of the run
        expect_at(ADDR_STATUS, close, 691, '1, 32'h07);
        expect_at(ADDR_STATUS, close, 703, '1, restarted);
      end
      default: begin
        expect_at(ADDR_STATUS, close, 681, '1, 32'h07);
        expect_at(ADDR_STATUS, close, 693, '1, restarted);
      end
    endcase

    // The record places the close where the reads assumed it
    wait_strobes(seen + 1, 2 * BLOCK_SPACING);
    read_word(ADDR_REC_SEQ, seq);
    read_word(ADDR_REC_WINDOW, window_close);
    if (longint'(window_close) + stamp_offset != close) begin
      fail($sformatf("window close of run %0d at edge %0d, predicted %0d", seq,
                     longint'(window_close) + stamp_offset, close));
    end
    set_window(0);
  endtask

  // With the solver off, WINDOW = k reaches the core at the accumulator
  // close. The window update in progress defers the restart to the edge
  // after the window close.
  task automatic restart_after_close(input int k);
    longint start;
    longint close;
    start = trial_start(accumulate_delay, 0);
    close = start + close_delay;
    send_block(start, 0);
    fork
      write_at(ADDR_WINDOW, 32'(k), start + accumulate_delay);
      begin
        expect_at(ADDR_STATUS, close, 2, '1, 32'(k << 4));
        expect_at(ADDR_WSUM, close, 14, '1, 32'h0);
      end
    join
    set_window(0);
  endtask

  // Restarts placed by their cycle, beyond the expected results
  task automatic window_restarts();
    check_updates = 1'b0;
    write_expect(ADDR_CTRL, CTRL_RESET, OKAY);
    write_expect(ADDR_THRESHOLD, THRESHOLD_RESET, OKAY);
    write_expect(ADDR_SCALE2, SCALE_RESET, OKAY);
    write_expect(ADDR_SCALE4, SCALE_RESET, OKAY);
    write_expect(ADDR_KAPPA, KAPPA_RESET, OKAY);
    measure_close();
    for (int trial = 0; trial < 3; trial++) begin
      restart_after_run(2, trial);
    end
    restart_after_run(1, 3);
    write_expect(ADDR_CTRL, 32'h0000_0001, OKAY);
    restart_after_close(3);
    restart_after_close(4);
    write_expect(ADDR_CTRL, CTRL_RESET, OKAY);
  endtask

  // ==========================================================================
  // Solver
  // ==========================================================================

  // Each step is one configuration and one stimulus profile for some blocks.
  // Blocks are two spacings apart, so every run finishes before the flags
  // of the next can rise.
  task automatic run_solver();
    int          steps;
    int          base;
    int          profile;
    int          count;
    int          update;
    int          wsum_check;
    longint      start;
    longint      busy_first;
    longint      busy_last;
    logic [31:0] data;
    logic [31:0] flags;

    steps           = int'(case_data['h004]);
    watchdog_cycles = 200000;
    update          = 0;
    wsum_check      = 0;
    set_window(0);
    start           = cycle + 40;

    for (int step = 0; step < steps; step++) begin
      base    = 'hD00 + 16 * step;
      profile = int'(case_data[base]);
      count   = int'(case_data[base + 1]);
      write_expect(ADDR_CTRL, case_data[base + 2], OKAY);
      write_expect(ADDR_THRESHOLD, case_data[base + 3], OKAY);
      write_expect(ADDR_SCALE2, case_data[base + 4], OKAY);
      write_expect(ADDR_SCALE4, case_data[base + 5], OKAY);
      write_expect(ADDR_KAPPA, case_data[base + 6], OKAY);
      for (int index = 0; index < count; index++) begin
        if (start < cycle + 20) begin
          start = cycle + 20;
        end
        send_block(start, profile);
        busy_first = 0;
        busy_last  = 0;

        // Solver busy span, polled until it ends
        while (cycle < block_edge[block_edge.size() - 1] + SETTLE + 1000) begin
          read_word(ADDR_STATUS, data);
          if (data[1]) begin
            if (busy_first == 0) begin
              busy_first = cycle;
            end
            busy_last = cycle;
          end else if (busy_first != 0) begin
            break;
          end
        end

        if (case_data[base + 2][1]) begin
          if (busy_first == 0) begin
            fail("solver never busy");
          end else if (busy_last - busy_first > 900) begin
            fail($sformatf("solver busy for %0d cycles", busy_last - busy_first));
          end
          flags = 32'(update_word(update, 12));
          update++;
          wait_strobes(update, 2 * BLOCK_SPACING);
          read_word(ADDR_ERRORS, data);
          expect_word($sformatf("ERRORS after update %0d", update - 1), data & 32'h4F, flags);
          write_expect(ADDR_ERRORS, 32'h7F, OKAY);
          for (int entry = 0; entry < 8; entry++) begin
            read_expect(ADDR_EST + 12'(4 * entry), case_data[UPDATE_BASE + (update - 1) * UPDATE_WORDS + 4 + entry]);
          end
        end else begin
          read_word(ADDR_ERRORS, data);
          expect_word("ERRORS with the solver off", data & 32'h4F, 32'h0);
        end

        // Full-scale taps reach the top bits of every moment product
        if (case_data[base + 7] != 0) begin
          check_wsum(wsum_check);
          wsum_check++;
        end
        start = start + 2 * BLOCK_SPACING;
      end
    end

    if (strobe_count != update) begin
      fail($sformatf("%0d updates seen, %0d expected", strobe_count, update));
    end
    if (update != update_count()) begin
      fail($sformatf("%0d solver runs checked, %0d expected", update, update_count()));
    end

    window_restarts();
  endtask

  // ==========================================================================
  // Test selection
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    start_up();
    case (test_name)
      "workload":  run_workload();
      "window_k3": run_window();
      "window_k0": run_window();
      "resets":    run_resets();
      "bursts":    run_bursts();
      "axi":       run_axi();
      "solver":    run_solver();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (20) @(negedge clk);
    finish_run();
  end

endmodule

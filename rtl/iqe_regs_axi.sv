// ============================================================================
// iqe_regs_axi.sv : AXI4-Lite slave and configuration registers
// ============================================================================

module iqe_regs_axi (
  input  logic        axi_clk,
  input  logic        rst_async_n,
  input  logic        rst_sync_n,
  input  logic        scan_en,

  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        capture_en,
  output logic        solver_en,
  output logic        update_hold,
  output logic [2:0]  window_k,
  output logic [23:0] threshold,
  output logic [23:0] scale2,
  output logic [23:0] scale4,
  output logic [23:0] kappa,

  input  logic        core_rst_sync_n,
  output logic [6:0]  read_word,
  output logic        snapshot_toggle,
  output logic        clear_toggle,
  output logic [6:0]  clear_mask,
  input  logic [31:0] core_read_data,
  input  logic        core_read_mapped,
  input  logic [7:0]  revision
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [9:0]  WORD_ID         = 10'h000;
  localparam logic [9:0]  WORD_CTRL       = 10'h001;
  localparam logic [9:0]  WORD_WINDOW     = 10'h002;
  localparam logic [9:0]  WORD_THRESHOLD  = 10'h003;
  localparam logic [9:0]  WORD_SCALE2     = 10'h004;
  localparam logic [9:0]  WORD_SCALE4     = 10'h005;
  localparam logic [9:0]  WORD_KAPPA      = 10'h006;
  localparam logic [9:0]  WORD_CORE_STATE = 10'h007;
  localparam logic [9:0]  WORD_ERRORS     = 10'h009;
  localparam logic [9:0]  WORD_REC_SEQ    = 10'h010;

  localparam logic [23:0] ID_PREFIX       = 24'h49_5145;
  localparam logic [2:0]  CTRL_RESET      = 3'b011;
  localparam logic [2:0]  WINDOW_RESET    = 3'd6;
  localparam logic [23:0] THRESHOLD_RESET = 24'h02_0000;
  localparam logic [23:0] SCALE_RESET     = 24'h10_0000;
  localparam logic [23:0] KAPPA_RESET     = 24'h1A_3D71;

  localparam logic [1:0]  RESPONSE_OKAY   = 2'b00;
  localparam logic [1:0]  RESPONSE_SLVERR = 2'b10;

  // ==========================================================================
  // Port input registers
  // ==========================================================================

  logic [11:0] awaddr_q;
  logic        awvalid_q;
  logic [31:0] wdata_q;
  logic [3:0]  wstrb_q;
  logic        wvalid_q;
  logic [11:0] araddr_q;
  logic        arvalid_q;
  logic        core_in_reset;

  always_ff @(posedge axi_clk) begin
    awaddr_q      <= s_axi_awaddr;
    awvalid_q     <= s_axi_awvalid;
    wdata_q       <= s_axi_wdata;
    wstrb_q       <= s_axi_wstrb;
    wvalid_q      <= s_axi_wvalid;
    araddr_q      <= s_axi_araddr;
    arvalid_q     <= s_axi_arvalid;
    core_in_reset <= ~core_rst_sync_n;
  end

  // ==========================================================================
  // Write channel
  // ==========================================================================

  typedef enum logic [2:0] {
    WRITE_IDLE,
    WRITE_ACCEPT,
    WRITE_DECODE,
    WRITE_COMMIT,
    WRITE_RESPONSE
  } write_state_t;

  write_state_t write_state;
  logic         awready_q;
  logic         wready_q;
  logic         bvalid_q;
  logic [1:0]   bresp_q;

  logic [9:0]   write_word;
  logic         window_legal;
  logic         threshold_legal;
  logic         signed_legal;
  logic         write_legal;
  logic         write_done;

  assign write_word      = awaddr_q[11:2];
  assign window_legal    = (wdata_q[31:3] == '0) && (wdata_q[2:0] != 3'd7);
  assign threshold_legal = (wdata_q[31:23] == '0) && (wdata_q[22:17] != '0);
  assign signed_legal    = wdata_q[31:24] == {8{wdata_q[23]}};

  // Legal writes
  always_comb begin
    unique case (write_word)
      WORD_CTRL:      write_legal = 1'b1;
      WORD_WINDOW:    write_legal = window_legal;
      WORD_THRESHOLD: write_legal = threshold_legal;
      WORD_SCALE2:    write_legal = signed_legal;
      WORD_SCALE4:    write_legal = signed_legal;
      WORD_KAPPA:     write_legal = signed_legal;
      WORD_ERRORS:    write_legal = ~core_in_reset;
      default:        write_legal = 1'b0;
    endcase
    if ((wstrb_q != 4'hF) || (awaddr_q[1:0] != 2'b00)) begin
      write_legal = 1'b0;
    end
  end

  assign write_done = (write_state == WRITE_DECODE) && write_legal;

  // Handshake sequence
  always_ff @(posedge axi_clk) begin
    if (!rst_sync_n) begin
      write_state <= WRITE_IDLE;
      awready_q   <= 1'b0;
      wready_q    <= 1'b0;
      bresp_q     <= RESPONSE_OKAY;
    end else begin
      unique case (write_state)
        WRITE_IDLE: begin
          if (awvalid_q && wvalid_q) begin
            awready_q   <= 1'b1;
            wready_q    <= 1'b1;
            write_state <= WRITE_ACCEPT;
          end
        end
        WRITE_ACCEPT: begin
          awready_q   <= 1'b0;
          wready_q    <= 1'b0;
          write_state <= WRITE_DECODE;
        end
        WRITE_DECODE: begin
          bresp_q     <= write_legal ? RESPONSE_OKAY : RESPONSE_SLVERR;
          write_state <= WRITE_COMMIT;
        end
        WRITE_COMMIT: begin
          write_state <= WRITE_RESPONSE;
        end
        WRITE_RESPONSE: begin
          if (!bvalid_q) begin
            write_state <= WRITE_IDLE;
          end
        end
      endcase
    end
  end

  // The response waits one cycle so that an ERRORS clear reaches the core
  // first. BREADY reaches this register through one gate: the valid must
  // fall on the edge that completes the handshake, and a registered ready
  // would accept a second response.
  always_ff @(posedge axi_clk) begin
    if (!rst_sync_n) begin
      bvalid_q <= 1'b0;
    end else if (write_state == WRITE_COMMIT) begin
      bvalid_q <= 1'b1;
    end else if (s_axi_bready) begin
      bvalid_q <= 1'b0;
    end
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  logic        config_clk;
  logic [2:0]  control_q;
  logic [2:0]  window_q;
  logic [23:0] threshold_q;
  logic [23:0] scale2_q;
  logic [23:0] scale4_q;
  logic [23:0] kappa_q;
  logic        clear_toggle_q;
  logic [6:0]  clear_mask_q;

  iqe_clock_gate u_config_gate (
    .clk       (axi_clk),
    .enable    (write_done | ~rst_sync_n),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_sync_n) begin
      control_q      <= CTRL_RESET;
      window_q       <= WINDOW_RESET;
      threshold_q    <= THRESHOLD_RESET;
      scale2_q       <= SCALE_RESET;
      scale4_q       <= SCALE_RESET;
      kappa_q        <= KAPPA_RESET;
      clear_toggle_q <= 1'b0;
      clear_mask_q   <= '0;
    end else begin
      if (write_word == WORD_CTRL) begin
        control_q <= wdata_q[2:0];
      end
      if (write_word == WORD_WINDOW) begin
        window_q <= wdata_q[2:0];
      end
      if (write_word == WORD_THRESHOLD) begin
        threshold_q <= wdata_q[23:0];
      end
      if (write_word == WORD_SCALE2) begin
        scale2_q <= wdata_q[23:0];
      end
      if (write_word == WORD_SCALE4) begin
        scale4_q <= wdata_q[23:0];
      end
      if (write_word == WORD_KAPPA) begin
        kappa_q <= wdata_q[23:0];
      end
      if (write_word == WORD_ERRORS) begin
        clear_toggle_q <= ~clear_toggle_q;
        clear_mask_q   <= wdata_q[6:0];
      end
    end
  end

  assign capture_en   = control_q[0];
  assign solver_en    = control_q[1];
  assign update_hold  = control_q[2];
  assign window_k     = window_q;
  assign threshold    = threshold_q;
  assign scale2       = scale2_q;
  assign scale4       = scale4_q;
  assign kappa        = kappa_q;
  assign clear_toggle = clear_toggle_q;
  assign clear_mask   = clear_mask_q;

  // ==========================================================================
  // Read channel
  // ==========================================================================

  typedef enum logic [2:0] {
    READ_IDLE,
    READ_ACCEPT,
    READ_DECODE,
    READ_FETCH,
    READ_RESPONSE
  } read_state_t;

  read_state_t read_state;
  logic        arready_q;
  logic        rvalid_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;
  logic [6:0]  read_word_q;
  logic        read_outside_q;
  logic        read_core_q;
  logic        read_blocked_q;
  logic        snapshot_toggle_q;

  logic [31:0] local_data;
  logic        read_error;

  // Local words
  always_comb begin
    unique case (read_word_q)
      WORD_ID[6:0]:         local_data = {ID_PREFIX, revision};
      WORD_CTRL[6:0]:       local_data = {29'd0, control_q};
      WORD_WINDOW[6:0]:     local_data = {29'd0, window_q};
      WORD_THRESHOLD[6:0]:  local_data = {8'd0, threshold_q};
      WORD_SCALE2[6:0]:     local_data = {{8{scale2_q[23]}}, scale2_q};
      WORD_SCALE4[6:0]:     local_data = {{8{scale4_q[23]}}, scale4_q};
      WORD_KAPPA[6:0]:      local_data = {{8{kappa_q[23]}}, kappa_q};
      WORD_CORE_STATE[6:0]: local_data = {31'd0, core_in_reset};
      default:              local_data = '0;
    endcase
  end

  // The core side registers its word on the clk edge midway through the
  // fetch cycle, so both reset checks bracket the sample.
  assign read_error = read_outside_q
                    | (read_core_q & (read_blocked_q | core_in_reset | ~core_read_mapped));

  // Handshake sequence
  always_ff @(posedge axi_clk) begin
    if (!rst_sync_n) begin
      read_state        <= READ_IDLE;
      arready_q         <= 1'b0;
      rresp_q           <= RESPONSE_OKAY;
      rdata_q           <= '0;
      read_word_q       <= '0;
      read_outside_q    <= 1'b0;
      read_core_q       <= 1'b0;
      read_blocked_q    <= 1'b0;
      snapshot_toggle_q <= 1'b0;
    end else begin
      unique case (read_state)
        READ_IDLE: begin
          if (arvalid_q) begin
            arready_q  <= 1'b1;
            read_state <= READ_ACCEPT;
          end
        end
        READ_ACCEPT: begin
          arready_q  <= 1'b0;
          read_state <= READ_DECODE;
        end
        READ_DECODE: begin
          read_word_q    <= araddr_q[8:2];
          read_outside_q <= (araddr_q[11:9] != '0) || (araddr_q[1:0] != 2'b00);
          read_core_q    <= araddr_q[11:2] >= 10'h008;
          read_blocked_q <= core_in_reset;
          // Only the mapped REC_SEQ word takes the snapshot: the byte offset
          // that makes a read unmapped also keeps it from taking one.
          if ((araddr_q[11:2] == WORD_REC_SEQ) && (araddr_q[1:0] == 2'b00) && !core_in_reset) begin
            snapshot_toggle_q <= ~snapshot_toggle_q;
          end
          read_state <= READ_FETCH;
        end
        READ_FETCH: begin
          rresp_q    <= read_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
          rdata_q    <= read_error ? '0 : (read_core_q ? core_read_data : local_data);
          read_state <= READ_RESPONSE;
        end
        READ_RESPONSE: begin
          if (!rvalid_q) begin
            read_state <= READ_IDLE;
          end
        end
      endcase
    end
  end

  // RREADY reaches this register through one gate, as BREADY does above
  always_ff @(posedge axi_clk) begin
    if (!rst_sync_n) begin
      rvalid_q <= 1'b0;
    end else if (read_state == READ_FETCH) begin
      rvalid_q <= 1'b1;
    end else if (s_axi_rready) begin
      rvalid_q <= 1'b0;
    end
  end

  assign read_word       = read_word_q;
  assign snapshot_toggle = snapshot_toggle_q;

  // ==========================================================================
  // Port outputs
  // ==========================================================================

  // Handshake outputs fall as soon as the reset asserts
  assign s_axi_awready = awready_q & rst_async_n;
  assign s_axi_wready  = wready_q  & rst_async_n;
  assign s_axi_bvalid  = bvalid_q  & rst_async_n;
  assign s_axi_arready = arready_q & rst_async_n;
  assign s_axi_rvalid  = rvalid_q  & rst_async_n;
  assign s_axi_bresp   = bresp_q;
  assign s_axi_rresp   = rresp_q;
  assign s_axi_rdata   = rdata_q;

endmodule

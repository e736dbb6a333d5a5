// ============================================================================
// sdram_phy.sv : SDRAM pins on the returned clock
// ============================================================================

module sdram_phy #(
  parameter int CAS_LATENCY = 3
) (
  // command stream, clk_sdram
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cke,
  input  logic [2:0]  cmd,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [1:0]  dqm,
  input  logic [15:0] dq_out,
  input  logic        dq_oe,

  // controller reset, status and read words, clk_sdram
  output logic        core_rst_n,
  output logic        started,
  output logic        word_valid,
  output logic [15:0] word_data,

  // pads
  output logic        sdram_clk,
  input  logic        sdram_clk_fb,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [1:0]  sdram_dqm,
  inout  wire  [15:0] sdram_dq
);

  localparam int WORD_BITS   = 38;
  localparam int START_DELAY = 15;

  // {CKE, RAS#, CAS#, WE#, BA, A, DQM, DQ, DQ enable}
  localparam logic [WORD_BITS-1:0] IDLE_WORD = {1'b0, 3'b111, 2'b00, 13'h0000, 2'b11, 16'h0000, 1'b0};

  logic clk_fb;
  logic run_fb;

  assign clk_fb = sdram_clk_fb;

  // --------------------------------------------------------------------------
  // Returned clock monitor
  // --------------------------------------------------------------------------
  // The top bit of the divider changes every two returned cycles, so clk_sdram
  // sees a change at least every three cycles while the clock runs, a
  // metastable sample included. The divider is cleared by rst_n alone and
  // keeps running while the controller is held for a lost clock, so that the
  // returning clock is seen.
  localparam int LOST_CYCLES    = 6;
  localparam int FIRST_CYCLES   = 15;
  localparam int RESTART_CYCLES = 16;

  logic       divider_rst_n;
  logic [1:0] divider_q;
  logic       slip_q;
  logic       slip_at_clk;
  logic       toggle_at_clk;
  logic       toggle_last_q;
  logic       toggle_seen_q;
  logic [3:0] silence_q;
  logic       timeout;
  logic [4:0] steady_q;
  logic       lost_q;
  logic       deselect_q;
  logic       deselect_pin_q;

  reset_sync u_divider_reset (.clk(clk_fb), .arst_n(rst_n), .rst_n(divider_rst_n));

  always_ff @(posedge clk_fb or negedge divider_rst_n) begin
    if (!divider_rst_n) divider_q <= '0;
    else                divider_q <= divider_q + 2'd1;
  end

  sync_level u_alive_sync (.clk(clk), .rst_n(rst_n), .d(divider_q[1]), .q(toggle_at_clk));
  sync_level u_slip_sync  (.clk(clk), .rst_n(rst_n), .d(slip_q),       .q(slip_at_clk));

  // The clock is lost after LOST_CYCLES without a change, or when the
  // returned side reports a slip. The controller is then held in reset
  // until the clock has run again for RESTART_CYCLES and the returned side
  // is seen stopped, so that its read side is placed anew. The monitor
  // starts with the clock taken as lost, which also covers a reset given
  // while the returned side was frozen in its run state. Until the first
  // change after rst_n it waits FIRST_CYCLES, because the divider leaves
  // its own reset two returned edges late.
  assign timeout = toggle_seen_q ? (silence_q >= 4'(LOST_CYCLES)) : (silence_q == 4'(FIRST_CYCLES));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_last_q <= 1'b0;
      toggle_seen_q <= 1'b0;
      silence_q     <= '0;
      steady_q      <= '0;
      lost_q        <= 1'b1;
      deselect_q    <= 1'b0;
    end else begin
      toggle_last_q <= toggle_at_clk;

      if (toggle_at_clk != toggle_last_q) begin
        silence_q     <= '0;
        toggle_seen_q <= 1'b1;
      end else if (silence_q != 4'(FIRST_CYCLES)) begin
        silence_q <= silence_q + 4'd1;
      end

      if (timeout) begin
        lost_q     <= 1'b1;
        deselect_q <= 1'b1;
        steady_q   <= '0;
      end else if (slip_at_clk) begin
        lost_q     <= 1'b1;
        steady_q   <= '0;
      end else if (lost_q) begin
        if (steady_q != 5'(RESTART_CYCLES)) begin
          steady_q <= steady_q + 5'd1;
        end else if (!started) begin
          lost_q     <= 1'b0;
          deselect_q <= 1'b0;
        end
      end
    end
  end

  // The preset of CS# is taken from a falling edge, so that it reaches the
  // pin about half a period away from the SDRAM's clock edge.
  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) deselect_pin_q <= 1'b0;
    else        deselect_pin_q <= deselect_q;
  end

  reset_sync u_core_reset (.clk(clk), .arst_n(rst_n & !lost_q), .rst_n(core_rst_n));

  // --------------------------------------------------------------------------
  // Command ring, written in clk_sdram
  // --------------------------------------------------------------------------
  // Both clocks run at exactly the same rate, so the pointers never slip once
  // the read side has been placed about half a ring behind. The
  // SDRAM then sees the command stream cycle for cycle, a fixed number of
  // cycles late. The write index keeps running while the controller is held
  // in reset, so every slot soon holds the reset state of the pins.
  (* ram_style = "distributed" *) logic [WORD_BITS-1:0] ring [8];

  logic [2:0] write_index_q;
  logic [2:0] write_gray_q;
  logic [2:0] write_index_next;

  assign write_index_next = write_index_q + 1'b1;

  always_ff @(posedge clk)
    ring[write_index_q] <= {cke, cmd, ba, a, dqm, dq_out, dq_oe};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index_q <= '0;
      write_gray_q  <= '0;
    end else begin
      write_index_q <= write_index_next;
      write_gray_q  <= write_index_next ^ (write_index_next >> 1);
    end
  end

  // --------------------------------------------------------------------------
  // Returned clock domain
  // --------------------------------------------------------------------------
  // The reset of this domain is synchronous on both edges, so that the pins
  // never change between two SDRAM clock edges. It takes effect two or three
  // cycles after core_rst_n falls.
  sync_level u_run_sync (.clk(clk_fb), .rst_n(1'b1), .d(core_rst_n), .q(run_fb));

`ifndef SYNTHESIS
  // Configuration clears the run synchronizer, so the pins stay in reset
  // until core_rst_n has crossed. A run from random start values gets the
  // same start, as no reset can act before the first returned edge.
  initial begin
    u_run_sync.sync_meta_q = 1'b0;
    u_run_sync.sync_hold_q = 1'b0;
  end
`endif

  logic [2:0] write_gray_at_fb;
  logic [2:0] write_index_at_fb;

  sync_level #(.WIDTH(3)) u_index_sync (
    .clk   (clk_fb),
    .rst_n (1'b1),
    .d     (write_gray_q),
    .q     (write_gray_at_fb)
  );

  always_comb
    for (int i = 0; i < 3; i++) write_index_at_fb[i] = ^(write_gray_at_fb >> i);

  // The read side starts once every slot has been written, three slots
  // behind the synchronized write index, which is itself one to three slots
  // old.
  logic [3:0]           start_count_q;
  logic                 running_q;
  logic [2:0]           read_index_q;
  logic [WORD_BITS-1:0] fetch_data_q;
  logic [2:0]           read_lead;
  logic                 pins_run;

  // The write index leads the read index by 4 slots when running, give or
  // take one for the synchronizer. Any other lead means that returned edges
  // were missed, so the pins are reset at once and the controller restarts.
  assign read_lead = write_index_at_fb - read_index_q;
  assign pins_run  = run_fb && !slip_q;

  always_ff @(posedge clk_fb) begin
    if (!run_fb) begin
      start_count_q <= '0;
      running_q     <= 1'b0;
      read_index_q  <= '0;
      fetch_data_q  <= IDLE_WORD;
      slip_q        <= 1'b0;
    end else if (!running_q) begin
      start_count_q <= start_count_q + 1'b1;
      if (start_count_q == 4'(START_DELAY)) begin
        running_q    <= 1'b1;
        read_index_q <= write_index_at_fb - 3'd3;
      end
    end else begin
      read_index_q <= read_index_q + 1'b1;
      fetch_data_q <= ring[read_index_q];
      if (read_lead < 3'd3 || read_lead > 3'd5) slip_q <= 1'b1;
    end
  end

  sync_level u_started_sync (.clk(clk), .rst_n(rst_n), .d(running_q), .q(started));

  // --------------------------------------------------------------------------
  // I/O cells
  // --------------------------------------------------------------------------
  logic        pin_cke;
  logic [2:0]  pin_cmd;
  logic [1:0]  pin_ba;
  logic [12:0] pin_a;
  logic [1:0]  pin_dqm;
  logic [15:0] pin_dq_out;
  logic        pin_dq_oe;
  logic [15:0] dq_in;

  assign {pin_cke, pin_cmd, pin_ba, pin_a, pin_dqm, pin_dq_out, pin_dq_oe} = fetch_data_q;

  sdram_pads u_pads (
    .clk          (clk),
    .clk_fb       (clk_fb),
    .run_fb       (pins_run),
    .deselect     (deselect_pin_q),
    .cke          (pin_cke),
    .cmd          (pin_cmd),
    .ba           (pin_ba),
    .a            (pin_a),
    .dqm          (pin_dqm),
    .dq_out       (pin_dq_out),
    .dq_oe        (pin_dq_oe),
    .dq_in        (dq_in),
    .sdram_clk    (sdram_clk),
    .sdram_cke    (sdram_cke),
    .sdram_cs_n   (sdram_cs_n),
    .sdram_ras_n  (sdram_ras_n),
    .sdram_cas_n  (sdram_cas_n),
    .sdram_we_n   (sdram_we_n),
    .sdram_ba     (sdram_ba),
    .sdram_a      (sdram_a),
    .sdram_dqm    (sdram_dqm),
    .sdram_dq     (sdram_dq)
  );

  // --------------------------------------------------------------------------
  // Read capture
  // --------------------------------------------------------------------------
  // A READ leaves its I/O register on one edge, the SDRAM takes it on the
  // next and drives word 0 for the edge CAS_LATENCY after that, where the
  // input register takes it. The four words of the burst follow.
  localparam int CAPTURE_DELAY = CAS_LATENCY + 1;

  logic [CAPTURE_DELAY+3:0] read_mark_q;
  logic                     capture_valid;

  // Only the simulation check reads them
  /* verilator lint_off UNUSEDSIGNAL */
  logic                     return_ready;
  logic                     return_active;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk_fb) begin
    if (!run_fb) read_mark_q <= '0;
    else         read_mark_q <= {read_mark_q[CAPTURE_DELAY+2:0], pin_cke && pin_cmd == 3'b101};
  end

  assign capture_valid = read_mark_q[CAPTURE_DELAY+3:CAPTURE_DELAY] != '0;

  // The read side takes a word every cycle, so the FIFO never fills
  cdc_async_fifo #(
    .WIDTH     (16),
    .ADDR_BITS (4),
    .BLOCK_RAM (1'b0)
  ) u_return_fifo (
    .wr_clk    (clk_fb),
    .wr_rst_n  (run_fb),
    .wr_valid  (capture_valid),
    .wr_data   (dq_in),
    .wr_ready  (return_ready),
    .wr_active (return_active),
    .wr_level  (),
    .rd_clk    (clk),
    .rd_rst_n  (core_rst_n),
    .rd_valid  (word_valid),
    .rd_data   (word_data),
    .rd_ready  (1'b1),
    .rd_active ()
  );

`ifndef SYNTHESIS
  // The check waits for a returned edge with run_fb low, because the flops
  // of this side keep their random start values until one.
  bit reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk_fb) if (!run_fb) reset_seen <= 1'b1;

  always @(posedge clk_fb)
    if (reset_seen && return_active && capture_valid && !return_ready)
      $error("sdram_phy: read word lost at a full return FIFO");
`endif

endmodule

// ============================================================================
// mdio_master.sv : PHY set-up writes and link status poll
// ============================================================================

module mdio_master #(
  parameter int          PORTS        = 8,
  parameter logic [4:0]  ADDRESS_BASE = 5'd0,
  parameter int          HALF_PERIOD  = 25,
  parameter int          WAIT_FRAMES  = 4,
  parameter int          ATTEMPTS     = 3
) (
  input  logic             clk,
  input  logic             rst_n,

  // pads
  output logic             mdc,
  output logic             mdio_out,
  output logic             mdio_drive,
  input  logic             mdio_in,

  // cfg bus, page 0x03
  input  logic [15:0]      cfg_addr,
  input  logic             cfg_wr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             cfg_rd,
  output logic [31:0]      cfg_rdata,

  output logic [PORTS-1:0] phy_link
);

  // --------------------------------------------------------------------------
  // cfg bus stage
  // --------------------------------------------------------------------------
  // The bus comes from the register file's first stage, which may be across
  // the die, and lands here in flops with no logic before them. Each block
  // has its own copy, kept apart so that it is placed by the block. The
  // register file allows for this stage in its read pipeline.
  logic [15:0]  cfg_addr_q;
  logic         cfg_wr_q;
  logic         cfg_rd_q;
  logic [15:0]  cfg_wdata_q;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_wr_q <= 1'b0;
      cfg_rd_q <= 1'b0;
    end else begin
      cfg_wr_q <= cfg_wr;
      cfg_rd_q <= cfg_rd;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    cfg_addr_q  <= cfg_addr;
    cfg_wdata_q <= cfg_wdata[15:0];
  end

  // Clause 22 read of the basic status register (1), whose bit 2 is the link
  // status. The bit latches low, so a link drop between two polls is seen.
  localparam logic [4:0] STATUS_REGISTER = 5'd1;
  localparam int         STATUS_LINK_BIT = 2;
  localparam int         FRAME_BITS      = 64;
  localparam int         DRIVEN_BITS     = 46;
  localparam int         PORT_BITS       = $clog2(PORTS);
  localparam int         PHASE_BITS      = $clog2(2 * HALF_PERIOD);
  localparam int         WAIT_BITS       = $clog2(WAIT_FRAMES + 1);
  localparam int         ATTEMPT_BITS    = $clog2(ATTEMPTS + 1);

  // Set-up register defaults: fast link-down on with no delay
  localparam logic [4:0]  SETUP_REGISTER_RESET = 5'd26;
  localparam logic [15:0] SETUP_VALUE_RESET    = 16'h0200;
  localparam logic [15:0] SETUP_MASK_RESET     = 16'h0E00;

  typedef enum logic [1:0] {
    FRAME_WAIT,
    FRAME_WRITE,
    FRAME_CHECK,
    FRAME_POLL
  } frame_t;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  localparam logic [7:0] REG_PAGE            = 8'h03;
  localparam logic [7:0] REG_SETUP_REGISTER  = 8'h00;
  localparam logic [7:0] REG_SETUP_VALUE     = 8'h01;
  localparam logic [7:0] REG_SETUP_MASK      = 8'h02;
  localparam logic [7:0] REG_SETUP_START     = 8'h03;
  localparam logic [7:0] REG_PHY_STATUS      = 8'h04;
  localparam logic [7:0] REG_READBACK_ERRORS = 8'h05;

  logic [4:0]       setup_register_q;
  logic [15:0]      setup_value_q;
  logic [15:0]      setup_mask_q;
  logic [4:0]       pass_register_q;
  logic [15:0]      pass_value_q;
  logic [15:0]      pass_mask_q;
  logic             start_pending_q;
  logic             start_taken;
  logic [PORTS-1:0] setup_done_q;
  logic [PORTS-1:0] setup_failed_q;
  logic [31:0]      mismatches_q;
  frame_t           kind_q;
  logic             page_hit;

  assign page_hit = cfg_addr_q[15:8] == REG_PAGE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_register_q <= SETUP_REGISTER_RESET;
      setup_value_q    <= SETUP_VALUE_RESET;
      setup_mask_q     <= SETUP_MASK_RESET;
      start_pending_q  <= 1'b0;
    end else begin
      if (start_taken) start_pending_q <= 1'b0;
      if (cfg_wr_q && page_hit) begin
        case (cfg_addr_q[7:0])
          REG_SETUP_REGISTER:  setup_register_q <= cfg_wdata_q[4:0];
          REG_SETUP_VALUE:     setup_value_q    <= cfg_wdata_q[15:0];
          REG_SETUP_MASK:      setup_mask_q     <= cfg_wdata_q[15:0];
          REG_SETUP_START:     if (cfg_wdata_q[0]) start_pending_q <= 1'b1;
          default: ;
        endcase
      end
    end
  end

  // Reads, two cycles after cfg_rd_q
  logic        read_q;
  logic [31:0] read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q    <= 1'b0;
      read_data <= '0;
      cfg_rdata <= '0;
    end else begin
      read_q    <= cfg_rd_q && page_hit;
      read_data <= '0;
      case (cfg_addr_q[7:0])
        REG_SETUP_REGISTER:  read_data <= 32'(setup_register_q);
        REG_SETUP_VALUE:     read_data <= 32'(setup_value_q);
        REG_SETUP_MASK:      read_data <= 32'(setup_mask_q);
        REG_PHY_STATUS:      read_data <= {7'd0, kind_q != FRAME_POLL, 8'(phy_link),
                                           8'(setup_failed_q), 8'(setup_done_q)};
        REG_READBACK_ERRORS: read_data <= mismatches_q;
        default: ;
      endcase
      cfg_rdata <= read_q ? read_data : '0;
    end
  end

  // --------------------------------------------------------------------------
  // MDC
  // --------------------------------------------------------------------------
  // MDC falls at phase 0, where MDIO changes, and rises at HALF_PERIOD, where
  // the PHY samples. Read data is taken one cycle before the rising edge,
  // which leaves the PHY almost a whole MDC period after its own rising edge.
  // The last phase of a bit is flagged a cycle ahead, so that frame ends
  // are decoded from registers.
  logic [PHASE_BITS-1:0] phase_q;
  logic                  bit_start;
  logic                  sample_point;
  logic                  bit_end_q;

  assign bit_start    = phase_q == '0;
  assign sample_point = phase_q == PHASE_BITS'(HALF_PERIOD - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q   <= '0;
      bit_end_q <= 1'b0;
      mdc       <= 1'b0;
    end else begin
      phase_q   <= bit_end_q ? '0 : phase_q + 1'b1;
      bit_end_q <= !bit_end_q && phase_q == PHASE_BITS'(2 * HALF_PERIOD - 2);
      if (bit_start)                                       mdc <= 1'b0;
      else if (phase_q == PHASE_BITS'(HALF_PERIOD))        mdc <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Frames, one PHY after the other
  // --------------------------------------------------------------------------
  logic [5:0]              bit_q;
  logic [PORT_BITS-1:0]    port_q;
  logic [WAIT_BITS-1:0]    wait_q;
  logic [ATTEMPT_BITS-1:0] attempt_q;
  logic [4:0]              phy_address;
  logic [31:0]             command;
  logic [6:0]              driven_bits;
  logic                    mdio_at_clk;
  logic                    turnaround_low_q;
  logic [15:0]             status_q;
  logic                    last_bit_q;
  logic                    frame_end;
  logic                    readback_good_q;
  logic                    pass_start;

  assign phy_address = ADDRESS_BASE + 5'(port_q);
  assign frame_end   = bit_end_q && last_bit_q;

  // Bits 32 to 63 of a frame, after the 32 preamble ones. A 64-bit frame
  // word made ABC abort in the whole-device synthesis, so it is kept short.
  always_comb begin
    case (kind_q)
      FRAME_WRITE: command = {2'b01, 2'b01, phy_address, pass_register_q, 2'b10, pass_value_q};
      FRAME_CHECK: command = {2'b01, 2'b10, phy_address, pass_register_q, 18'h3FFFF};
      default:     command = {2'b01, 2'b10, phy_address, STATUS_REGISTER, 18'h3FFFF};
    endcase
    case (kind_q)
      FRAME_WAIT:  driven_bits = 7'd0;
      FRAME_WRITE: driven_bits = 7'(FRAME_BITS);
      default:     driven_bits = 7'(DRIVEN_BITS);
    endcase
  end

  assign start_taken   = frame_end && start_pending_q;
  assign pass_start    = frame_end && (start_pending_q || (kind_q == FRAME_WAIT && wait_q == '0));

  sync_level u_mdio_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mdio_in),
    .q     (mdio_at_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_q            <= '0;
      port_q           <= '0;
      kind_q           <= FRAME_WAIT;
      wait_q           <= WAIT_BITS'(WAIT_FRAMES - 1);
      pass_register_q  <= SETUP_REGISTER_RESET;
      pass_value_q     <= SETUP_VALUE_RESET;
      pass_mask_q      <= SETUP_MASK_RESET;
      attempt_q        <= '0;
      setup_done_q     <= '0;
      setup_failed_q   <= '0;
      mismatches_q     <= '0;
      mdio_out         <= 1'b1;
      mdio_drive       <= 1'b0;
      turnaround_low_q <= 1'b0;
      status_q         <= '0;
      last_bit_q       <= 1'b0;
      readback_good_q  <= 1'b0;
      phy_link         <= '0;
    end else begin
      if (bit_start) begin
        mdio_drive <= 7'(bit_q) < driven_bits;
        mdio_out   <= bit_q[5] && 7'(bit_q) < driven_bits ? command[~bit_q[4:0]] : 1'b1;
      end

      if (sample_point) begin
        // the second turnaround bit is driven low by a PHY that is present
        if (bit_q == 6'(DRIVEN_BITS + 1)) turnaround_low_q <= !mdio_at_clk;
        if (bit_q >= 6'(DRIVEN_BITS + 2)) status_q <= {status_q[14:0], mdio_at_clk};
      end

      if (bit_end_q) bit_q <= bit_q + 6'd1;

      // The status is complete half a bit before the frame ends, so the
      // frame-end decisions take both flags from registers.
      last_bit_q      <= bit_q == 6'(FRAME_BITS - 1);
      readback_good_q <= turnaround_low_q && ((status_q ^ pass_value_q) & pass_mask_q) == 16'h0000;

      // Every frame of a pass uses the settings held at its start
      if (pass_start) begin
        pass_register_q <= setup_register_q;
        pass_value_q    <= setup_value_q;
        pass_mask_q     <= setup_mask_q;
      end

      if (frame_end) begin
        case (kind_q)
          FRAME_WAIT: begin
            if (wait_q != '0) wait_q <= wait_q - 1'b1;
            else              kind_q <= FRAME_WRITE;
          end

          FRAME_WRITE: kind_q <= FRAME_CHECK;

          // A PHY whose read-back differs is written again, up to ATTEMPTS
          // times, and is then left on its own settings and reported.
          FRAME_CHECK: begin
            if (!readback_good_q) mismatches_q <= mismatches_q + 32'd1;
            if (readback_good_q || attempt_q == ATTEMPT_BITS'(ATTEMPTS - 1)) begin
              setup_done_q[port_q]   <= readback_good_q;
              setup_failed_q[port_q] <= !readback_good_q;
              attempt_q              <= '0;
              port_q                 <= (port_q == PORT_BITS'(PORTS - 1)) ? '0 : port_q + 1'b1;
              if (port_q == PORT_BITS'(PORTS - 1)) kind_q <= FRAME_POLL;
              else                                 kind_q <= FRAME_WRITE;
            end else begin
              attempt_q <= attempt_q + 1'b1;
              kind_q    <= FRAME_WRITE;
            end
          end

          default: begin
            phy_link[port_q] <= turnaround_low_q && status_q[STATUS_LINK_BIT];
            port_q           <= (port_q == PORT_BITS'(PORTS - 1)) ? '0 : port_q + 1'b1;
          end
        endcase

        // A host start begins a new pass at PHY 0. The link levels keep their
        // last polled values until the poll resumes.
        if (start_pending_q) begin
          kind_q         <= FRAME_WRITE;
          port_q         <= '0;
          attempt_q      <= '0;
          setup_done_q   <= '0;
          setup_failed_q <= '0;
        end
      end
    end
  end

endmodule

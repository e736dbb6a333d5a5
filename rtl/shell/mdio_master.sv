// ============================================================================
// mdio_master.sv : MDIO poll of the PHY link status bits
// ============================================================================

module mdio_master #(
  parameter int          PORTS        = 8,
  parameter logic [4:0]  ADDRESS_BASE = 5'd0,
  parameter int          HALF_PERIOD  = 25
) (
  input  logic             clk,
  input  logic             rst_n,

  // pads
  output logic             mdc,
  output logic             mdio_out,
  output logic             mdio_drive,
  input  logic             mdio_in,

  output logic [PORTS-1:0] phy_link
);

  // Clause 22 read of the basic status register (1), whose bit 2 is the link
  // status. The bit latches low, so a link drop between two polls is seen.
  localparam logic [4:0] STATUS_REGISTER = 5'd1;
  localparam int         STATUS_LINK_BIT = 2;
  localparam int         FRAME_BITS      = 64;
  localparam int         DRIVEN_BITS     = 46;
  localparam int         PORT_BITS       = $clog2(PORTS);
  localparam int         PHASE_BITS      = $clog2(2 * HALF_PERIOD);

  // --------------------------------------------------------------------------
  // MDC
  // --------------------------------------------------------------------------
  // MDC falls at phase 0, where MDIO changes, and rises at HALF_PERIOD, where
  // the PHY samples. Read data is taken one cycle before the rising edge,
  // which leaves the PHY almost a whole MDC period after its own rising edge.
  logic [PHASE_BITS-1:0] phase_q;
  logic                  bit_start;
  logic                  sample_point;

  assign bit_start    = phase_q == '0;
  assign sample_point = phase_q == PHASE_BITS'(HALF_PERIOD - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= '0;
      mdc     <= 1'b0;
    end else begin
      phase_q <= (phase_q == PHASE_BITS'(2 * HALF_PERIOD - 1)) ? '0 : phase_q + 1'b1;
      if (bit_start)                                       mdc <= 1'b0;
      else if (phase_q == PHASE_BITS'(HALF_PERIOD))        mdc <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Read frames, one PHY after the other
  // --------------------------------------------------------------------------
  logic [5:0]            bit_q;
  logic [PORT_BITS-1:0]  port_q;
  logic [DRIVEN_BITS-1:0] command;
  logic                  mdio_at_clk;
  logic                  turnaround_low_q;
  logic [15:0]           status_q;

  assign command = {32'hFFFF_FFFF, 2'b01, 2'b10, ADDRESS_BASE + 5'(port_q), STATUS_REGISTER};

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
      mdio_out         <= 1'b1;
      mdio_drive       <= 1'b0;
      turnaround_low_q <= 1'b0;
      status_q         <= '0;
      phy_link         <= '0;
    end else begin
      if (bit_start) begin
        mdio_drive <= bit_q < 6'(DRIVEN_BITS);
        mdio_out   <= bit_q < 6'(DRIVEN_BITS) ? command[6'(DRIVEN_BITS - 1) - bit_q] : 1'b1;
      end

      if (sample_point) begin
        // the second turnaround bit is driven low by a PHY that is present
        if (bit_q == 6'(DRIVEN_BITS + 1)) turnaround_low_q <= !mdio_at_clk;
        if (bit_q >= 6'(DRIVEN_BITS + 2)) status_q <= {status_q[14:0], mdio_at_clk};
      end

      if (phase_q == PHASE_BITS'(2 * HALF_PERIOD - 1)) begin
        bit_q <= bit_q + 6'd1;
        if (bit_q == 6'(FRAME_BITS - 1)) begin
          phy_link[port_q] <= turnaround_low_q && status_q[STATUS_LINK_BIT];
          port_q           <= (port_q == PORT_BITS'(PORTS - 1)) ? '0 : port_q + 1'b1;
        end
      end
    end
  end

endmodule

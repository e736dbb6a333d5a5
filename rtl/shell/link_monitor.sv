// ============================================================================
// link_monitor.sv : port-up levels from enable, clock and link
// ============================================================================

module link_monitor #(
  parameter int PORTS       = 8,
  parameter int HOLD_CYCLES = 256
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [PORTS-1:0] port_enable,
  input  logic [PORTS-1:0] rx_clock_alive,
  input  logic [PORTS-1:0] link_ready,
  input  logic [PORTS-1:0] phy_link,
  output logic [PORTS-1:0] port_up
);

  // --------------------------------------------------------------------------
  // Link levels from the receive domains
  // --------------------------------------------------------------------------
  logic [PORTS-1:0] link_at_sys;

  sync_level #(.WIDTH(PORTS)) u_link_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (link_ready),
    .q     (link_at_sys)
  );

  // --------------------------------------------------------------------------
  // Port up
  // --------------------------------------------------------------------------
  // Every port stays down for HOLD_CYCLES after a reset, so that even a short
  // clk_sys reset reaches the engine as every port going down.
  localparam int HOLD_BITS = $clog2(HOLD_CYCLES + 1);

  logic [HOLD_BITS-1:0] hold_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_q  <= HOLD_BITS'(HOLD_CYCLES);
      port_up <= '0;
    end else begin
      if (hold_q != '0) hold_q <= hold_q - 1'b1;
      port_up <= (hold_q == '0) ? (port_enable & rx_clock_alive & link_at_sys & phy_link) : '0;
    end
  end

endmodule

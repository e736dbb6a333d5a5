// ============================================================================
// rgmii_io.sv : RGMII DDR input and output cells
// ============================================================================

module rgmii_io #(
  parameter int RX_DELAY_TAPS = 39
) (
  // pins
  input  logic       rgmii_rxc,
  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,
  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd,

  // receive, rx_clk domain
  output logic       rx_clk,
  output logic [7:0] rx_data,
  output logic       rx_dv,
  output logic       rx_er,

  // transmit, clk_sys domain
  input  logic       clk_sys,
  input  logic       clk_tx90,
  input  logic [7:0] tx_data,
  input  logic       tx_en
);

  assign rx_clk = rgmii_rxc;

  // --------------------------------------------------------------------------
  // Receive
  // --------------------------------------------------------------------------
  // The PHY centres RXC in the data eye. The input delay matches the clock
  // tree insertion delay, so the centring survives the trip to the cells.
  // The delay is given in taps, 39 being the SCLK_CENTERED preset, because
  // nextpnr lets a DEL_VALUE from synthesis replace the preset of DEL_MODE,
  // and read_slang always passes one.
  logic [4:0] rx_pins;
  logic [4:0] rx_delayed;
  logic [4:0] rx_rise;
  logic [4:0] rx_fall;

  assign rx_pins = {rgmii_rx_ctl, rgmii_rxd};

  for (genvar i = 0; i < 5; i++) begin : g_rx
    DELAYG #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (RX_DELAY_TAPS)
    ) u_delay (
      .A (rx_pins[i]),
      .Z (rx_delayed[i])
    );

    IDDRX1F u_iddr (
      .D    (rx_delayed[i]),
      .SCLK (rx_clk),
      .RST  (1'b0),
      .Q0   (rx_rise[i]),
      .Q1   (rx_fall[i])
    );
  end

  // RX_CTL carries DV on the rising edge and DV xor ER on the falling edge
  always_ff @(posedge rx_clk) begin
    rx_data <= {rx_fall[3:0], rx_rise[3:0]};
    rx_dv   <= rx_rise[4];
    rx_er   <= rx_rise[4] ^ rx_fall[4];
  end

  // --------------------------------------------------------------------------
  // Transmit
  // --------------------------------------------------------------------------
  logic [4:0] tx_rise;
  logic [4:0] tx_fall;
  logic [4:0] tx_pins;

  assign tx_rise = {tx_en, tx_data[3:0]};
  assign tx_fall = {tx_en, tx_data[7:4]};

  for (genvar i = 0; i < 5; i++) begin : g_tx
    ODDRX1F u_oddr (
      .SCLK (clk_sys),
      .RST  (1'b0),
      .D0   (tx_rise[i]),
      .D1   (tx_fall[i]),
      .Q    (tx_pins[i])
    );
  end

  assign {rgmii_tx_ctl, rgmii_txd} = tx_pins;

  // TXC runs 2 ns behind the data, so the PHY must not add its own delay
  ODDRX1F u_txc (
    .SCLK (clk_tx90),
    .RST  (1'b0),
    .D0   (1'b1),
    .D1   (1'b0),
    .Q    (rgmii_txc)
  );

endmodule

// ============================================================================
// usb_io.sv : USB bridge pads, input delays and I/O registers
// ============================================================================

module usb_io #(
  parameter int DELAY_TAPS = 120
) (
  input  logic       clk,
  input  logic       rst_n,

  // pins
  inout  wire  [7:0] usb_data,
  input  logic       usb_rxf_n,
  input  logic       usb_txe_n,
  output logic       usb_rd_n,
  output logic       usb_wr_n,
  output logic       usb_oe_n,

  // next values of the port's bus flops, registered here on clk
  input  logic [7:0] data_out,
  input  logic [7:0] data_off,
  input  logic       rd_n,
  input  logic       wr_n,
  input  logic       oe_n,

  // registered, clk
  output logic [7:0] data_q,
  output logic       rxf_n_q,
  output logic       txe_n_q
);

  // Output registers
  // Every output leaves an I/O register, so its clock-to-out does not depend
  // on the placement (I/O budget, section 5). Each register resets as the
  // port's flop whose next value it takes: the data to 0, the enables, RD#,
  // WR# and OE# to 1. Like those flops, they load on every edge, so their
  // clock enables are tied high.
  logic [7:0] out_q;
  logic [7:0] off_q;

  for (genvar i = 0; i < 8; i++) begin : g_out
    OFS1P3DX #(.GSR("DISABLED")) u_out (.CD(~rst_n), .D(data_out[i]), .SP(1'b1), .SCLK(clk), .Q(out_q[i]));
    OFS1P3BX #(.GSR("DISABLED")) u_off (.PD(~rst_n), .D(data_off[i]), .SP(1'b1), .SCLK(clk), .Q(off_q[i]));
  end

  OFS1P3BX #(.GSR("DISABLED")) u_rd_register (.PD(~rst_n), .D(rd_n), .SP(1'b1), .SCLK(clk), .Q(usb_rd_n));
  OFS1P3BX #(.GSR("DISABLED")) u_wr_register (.PD(~rst_n), .D(wr_n), .SP(1'b1), .SCLK(clk), .Q(usb_wr_n));
  OFS1P3BX #(.GSR("DISABLED")) u_oe_register (.PD(~rst_n), .D(oe_n), .SP(1'b1), .SCLK(clk), .Q(usb_oe_n));

  // Data pads
  // The pads are placed here rather than inferred from a tristate assign,
  // because the packer then puts an inverter LUT in front of every T input.
  logic [7:0] data_in;

  for (genvar i = 0; i < 8; i++) begin : g_pad
    BB u_pad (.I(out_q[i]), .T(off_q[i]), .O(data_in[i]), .B(usb_data[i]));
  end

  // The delay holds the data past the clock insertion of the I/O register,
  // whose hold time the bridge's earliest output would otherwise miss.
  logic [9:0] pins;
  logic [9:0] delayed;

  assign pins = {usb_txe_n, usb_rxf_n, data_in};

  for (genvar i = 0; i < 10; i++) begin : g_delay
    DELAYG #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (DELAY_TAPS)
    ) u_delay (
      .A (pins[i]),
      .Z (delayed[i])
    );
  end

  // data clears to 0, the active-low flags to 1
  for (genvar i = 0; i < 8; i++) begin : g_data
    IFS1P3DX #(.GSR("DISABLED")) u_register (
      .CD   (~rst_n),
      .D    (delayed[i]),
      .SP   (1'b1),
      .SCLK (clk),
      .Q    (data_q[i])
    );
  end

  IFS1P3BX #(.GSR("DISABLED")) u_rxf_register (
    .PD   (~rst_n),
    .D    (delayed[8]),
    .SP   (1'b1),
    .SCLK (clk),
    .Q    (rxf_n_q)
  );

  IFS1P3BX #(.GSR("DISABLED")) u_txe_register (
    .PD   (~rst_n),
    .D    (delayed[9]),
    .SP   (1'b1),
    .SCLK (clk),
    .Q    (txe_n_q)
  );

endmodule

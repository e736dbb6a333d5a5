// ============================================================================
// usb_pads_top.sv : USB port and its pads for the pad flop check
// ============================================================================

module usb_pads_top (
  input  logic       usb_clk,
  input  logic       usb_rst_n,
  inout  wire  [7:0] usb_data,
  input  logic       usb_rxf_n,
  input  logic       usb_txe_n,
  output logic       usb_rd_n,
  output logic       usb_wr_n,
  output logic       usb_oe_n,
  output logic       usb_siwu_n,
  input  logic       sys_clk,
  input  logic       sys_rst_n,
  output logic       rx_valid,
  output logic [7:0] rx_data,
  input  logic       rx_ready,
  input  logic       tx_valid,
  input  logic [7:0] tx_data,
  output logic       tx_ready,
  output logic       link_active
);

  logic [7:0] data_out;
  logic [7:0] data_off;
  logic       rd_n;
  logic       wr_n;
  logic       oe_n;
  logic [7:0] data_q;
  logic       rxf_n_q;
  logic       txe_n_q;

  usb_io u_usb_io (
    .clk      (usb_clk),
    .rst_n    (usb_rst_n),
    .usb_data,
    .usb_rxf_n,
    .usb_txe_n,
    .usb_rd_n,
    .usb_wr_n,
    .usb_oe_n,
    .data_out,
    .data_off,
    .rd_n,
    .wr_n,
    .oe_n,
    .data_q,
    .rxf_n_q,
    .txe_n_q
  );

  usb_fifo_port #(.IO_REGISTERS(1'b1)) u_usb (
    .usb_clk,
    .usb_rst_n,
    .usb_data_in  (data_q),
    .usb_data_out (data_out),
    .usb_data_off (data_off),
    .usb_rxf_n    (rxf_n_q),
    .usb_txe_n    (txe_n_q),
    .usb_rd_n     (rd_n),
    .usb_wr_n     (wr_n),
    .usb_oe_n     (oe_n),
    .usb_siwu_n,
    .sys_clk,
    .sys_rst_n,
    .rx_valid,
    .rx_data,
    .rx_ready,
    .tx_valid,
    .tx_data,
    .tx_ready,
    .link_active
  );

endmodule

// ============================================================================
// top_icarus_tb.sv : four-state run of the device top through reset
// ============================================================================

`timescale 1ps/1ps

module top_icarus_tb;

  // ==========================================================================
  // Device
  // ==========================================================================
  reg         osc_25m       = 1'b0;
  reg         rst_button_n  = 1'b0;
  reg         trace_trigger = 1'b0;
  wire [7:0]  led_link;
  wire [1:0]  led_status;
  reg  [7:0]  rgmii_rxc     = 8'h00;
  reg  [7:0]  rgmii_rx_ctl  = 8'h00;
  reg  [31:0] rgmii_rxd     = 32'hDDDD_DDDD;
  wire [7:0]  rgmii_txc;
  wire [7:0]  rgmii_tx_ctl;
  wire [31:0] rgmii_txd;
  wire        phy_mdc;
  wire        phy_mdio;
  wire        phy_reset_n;
  wire        sdram_clk;
  wire        sdram_cke;
  wire        sdram_cs_n;
  wire        sdram_ras_n;
  wire        sdram_cas_n;
  wire        sdram_we_n;
  wire [1:0]  sdram_ba;
  wire [12:0] sdram_a;
  wire [1:0]  sdram_dqm;
  wire [15:0] sdram_dq;
  reg         usb_clkout    = 1'b0;
  wire [7:0]  usb_data;
  wire        usb_rd_n;
  wire        usb_wr_n;
  wire        usb_oe_n;
  wire        usb_siwu_n;

  rpc_switch_top dut (
    .osc_25m, .rst_button_n, .trace_trigger, .led_link, .led_status,
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .phy_mdc, .phy_mdio, .phy_reset_n,
    .sdram_clk, .sdram_clk_fb (sdram_clk), .sdram_cke, .sdram_cs_n, .sdram_ras_n,
    .sdram_cas_n, .sdram_we_n, .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq,
    .usb_clkout, .usb_data, .usb_rxf_n (1'b1), .usb_txe_n (1'b1), .usb_rd_n, .usb_wr_n,
    .usb_oe_n, .usb_siwu_n
  );

  // The board pulls MDIO up, and the bridge releases its data bus while OE# is high.
  pullup (phy_mdio);

  // ==========================================================================
  // Clocks and idle PHYs
  // ==========================================================================
  always #20000 osc_25m = ~osc_25m;
  always #8333  usb_clkout = ~usb_clkout;

  genvar p;
  generate
    for (p = 0; p < 8; p = p + 1) begin : g_rxc
      always #(4000 + 7 * p) rgmii_rxc[p] = ~rgmii_rxc[p];
    end
  endgenerate

  // ==========================================================================
  // Control outputs
  // ==========================================================================
  // Data buses count only while their enables are on: TXD with TX_CTL,
  // MDIO while the device drives it, the USB data bus while OE# is high.
  integer errors = 0;
  integer checks = 0;
  integer p_index;

  task check_bits(input [255:0] name, input [31:0] value, input integer width);
    integer i;
    begin
      checks = checks + 1;
      for (i = 0; i < width; i = i + 1)
        if (value[i] === 1'bx || value[i] === 1'bz) begin
          if (errors < 20) $display("%t ERROR: %0s bit %0d is %b after the resets", $time, name, i, value[i]);
          errors = errors + 1;
        end
    end
  endtask

  task check_outputs;
    begin
      check_bits("led_link", led_link, 8);
      check_bits("led_status", led_status, 2);
      check_bits("rgmii_txc", rgmii_txc, 8);
      check_bits("rgmii_tx_ctl", rgmii_tx_ctl, 8);
      for (p_index = 0; p_index < 8; p_index = p_index + 1)
        if (rgmii_tx_ctl[p_index] === 1'b1)
          check_bits("rgmii_txd", rgmii_txd[4*p_index +: 4], 4);
      check_bits("phy_mdc", phy_mdc, 1);
      check_bits("phy_reset_n", phy_reset_n, 1);
      if (dut.mdio_drive !== 1'b0) check_bits("phy_mdio (driven)", phy_mdio, 1);
      check_bits("dut.mdio_drive", dut.mdio_drive, 1);
      check_bits("sdram_clk", sdram_clk, 1);
      check_bits("sdram_cke", sdram_cke, 1);
      check_bits("sdram_cs_n", sdram_cs_n, 1);
      check_bits("sdram_ras_n", sdram_ras_n, 1);
      check_bits("sdram_cas_n", sdram_cas_n, 1);
      check_bits("sdram_we_n", sdram_we_n, 1);
      check_bits("sdram_ba", sdram_ba, 2);
      check_bits("sdram_a", sdram_a, 13);
      check_bits("sdram_dqm", sdram_dqm, 2);
      check_bits("usb_rd_n", usb_rd_n, 1);
      check_bits("usb_wr_n", usb_wr_n, 1);
      check_bits("usb_oe_n", usb_oe_n, 1);
      check_bits("usb_siwu_n", usb_siwu_n, 1);
      check_bits("dut.usb_data_oe", dut.usb_data_oe, 8);
      if (usb_oe_n === 1'b1 && dut.usb_data_oe !== 8'h00) check_bits("usb_data (driven)", usb_data, 8);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  integer cycle;

  initial begin
    #2_000_000;
    rst_button_n = 1'b1;

    wait (dut.rst_sys_n === 1'b1 && dut.rst_engine_n === 1'b1 && dut.rst_usb_n === 1'b1
          && dut.rst_rx_n === 8'hFF);
    $display("%t resets released", $time);

    for (cycle = 0; cycle < 2500; cycle = cycle + 1) begin
      @(negedge dut.clk_sys);
      check_outputs;
    end

    $display("top_icarus_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0 && checks > 0) $display("top_icarus_tb: PASS");
    else                           $display("top_icarus_tb: FAIL");
    $finish;
  end

  initial begin
    #400_000_000;
    $display("top_icarus_tb: FAIL, resets not released within 400 us");
    $finish;
  end

endmodule

// ============================================================================
// top_tb.sv : device top level against the model, from the pins
// ============================================================================

`timescale 1ps/1ps

module top_tb;

  import rpc_pkg::*;
  import top_dpi_pkg::*;

  typedef byte unsigned bytes_t[$];

  // ==========================================================================
  // Run options
  // ==========================================================================
  string  scenario;
  bit     full_length;
  int     run_seed;
  int     max_errors;
  bit     verbose;
  longint time_limit_ps;

  initial begin
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "line_rate_64";
    full_length = $test$plusargs("full");
    if (!$value$plusargs("seed=%d", run_seed)) run_seed = 1;
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 30;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("time_limit_ms=%d", time_limit_ps)) time_limit_ps = 40;
    time_limit_ps = time_limit_ps * 64'd1_000_000_000;
    void'($urandom(run_seed));
  end

  // ==========================================================================
  // Errors
  // ==========================================================================
  int errors = 0;

  function automatic void tb_error(input string text);
    errors++;
    if (errors <= max_errors)
      $display("%t ERROR: %s", $time, text);
    else if (errors == max_errors + 1)
      $display("%t ERROR limit reached, further errors counted only", $time);
  endfunction

  function automatic void tb_note(input string text);
    if (verbose) $display("%t note: %s", $time, text);
  endfunction

  // ==========================================================================
  // Device pins
  // ==========================================================================
  logic        osc_25m       = 1'b0;
  logic        rst_button_n  = 1'b0;
  logic        trace_trigger = 1'b0;
  logic [7:0]  led_link;
  logic [1:0]  led_status;
  logic [7:0]  rgmii_rxc;
  logic [7:0]  rgmii_rx_ctl;
  logic [31:0] rgmii_rxd;
  logic [7:0]  rgmii_txc;
  logic [7:0]  rgmii_tx_ctl;
  logic [31:0] rgmii_txd;
  logic        phy_mdc;
  wire         phy_mdio;
  logic        phy_reset_n;
  logic        sdram_clk;
  logic        sdram_clk_fb;
  logic        sdram_cke;
  logic        sdram_cs_n;
  logic        sdram_ras_n;
  logic        sdram_cas_n;
  logic        sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [1:0]  sdram_dqm;
  wire  [15:0] sdram_dq;
  logic        usb_clkout;
  wire  [7:0]  usb_data;
  logic        usb_rxf_n;
  logic        usb_txe_n;
  logic        usb_rd_n;
  logic        usb_wr_n;
  logic        usb_oe_n;
  logic        usb_siwu_n;

  rpc_switch_top dut (
    .osc_25m, .rst_button_n, .trace_trigger, .led_link, .led_status,
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .phy_mdc, .phy_mdio, .phy_reset_n,
    .sdram_clk, .sdram_clk_fb, .sdram_cke, .sdram_cs_n, .sdram_ras_n,
    .sdram_cas_n, .sdram_we_n, .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq,
    .usb_clkout, .usb_data, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n,
    .usb_siwu_n
  );

  // ==========================================================================
  // Oscillator with a slow drift
  // ==========================================================================
  real osc_ppm = 0.0;

  initial begin
    realtime next_edge;
    next_edge = 0;
    forever begin
      next_edge += 20000.0 / (1.0 + osc_ppm * 1.0e-6);
      #(next_edge - $realtime);
      osc_25m = ~osc_25m;
      if (osc_25m && ($urandom % 64) == 0) begin
        osc_ppm += (real'($urandom % 3) - 1.0) * 0.5;
        if (osc_ppm > 50.0)  osc_ppm = 50.0;
        if (osc_ppm < -50.0) osc_ppm = -50.0;
      end
    end
  end

  // ==========================================================================
  // USB bridge
  // ==========================================================================
  logic [7:0] bridge_data;
  logic       bridge_drive;

  usb_bridge_model u_bridge (
    .clkout        (usb_clkout),
    .data_out      (bridge_data),
    .data_drive    (bridge_drive),
    .data_in       (usb_data),
    .data_in_drive (!(&dut.usb_data_off)),
    .rxf_n         (usb_rxf_n),
    .txe_n         (usb_txe_n),
    .rd_n          (usb_rd_n),
    .wr_n          (usb_wr_n),
    .oe_n          (usb_oe_n),
    .siwu_n        (usb_siwu_n)
  );

  assign usb_data = bridge_drive ? bridge_data : 8'hzz;

  initial u_bridge.drift_step_ppm = 0.01;

  // ==========================================================================
  // PHY models
  // ==========================================================================
  logic [PORTS-1:0] mdio_phy_out;
  logic [PORTS-1:0] mdio_phy_drive;

  for (genvar p = 0; p < PORTS; p++) begin : g_phy
    rgmii_phy_model #(.PORT(p)) u_phy (
      .rxc        (rgmii_rxc[p]),
      .rx_ctl     (rgmii_rx_ctl[p]),
      .rxd        (rgmii_rxd[4*p +: 4]),
      .txc        (rgmii_txc[p]),
      .tx_ctl     (rgmii_tx_ctl[p]),
      .txd        (rgmii_txd[4*p +: 4]),
      .mdc        (phy_mdc),
      .mdio_in    (phy_mdio),
      .mdio_out   (mdio_phy_out[p]),
      .mdio_drive (mdio_phy_drive[p])
    );

    initial begin
      int ignored_port;
      u_phy.offset_ppm     = real'(int'($urandom % 161) - 80);
      u_phy.drift_step_ppm = 0.5;
      u_phy.log_pause      = $test$plusargs("pause_log");
      void'($value$plusargs("restart_quiet=%d", u_phy.restart_quiet));
      if ($value$plusargs("phy_setup_ignored=%d", ignored_port)) u_phy.setup_ignored = ignored_port == p;
    end
  end

  assign phy_mdio = |mdio_phy_drive ? &(mdio_phy_out | ~mdio_phy_drive) : 1'bz;

  // Table SRAM contents start as zero codewords, as in the model.
  initial begin
    for (int r = 0; r < ROWS; r++) begin
      dut.u_engine.u_way0.mem[r] = '0;
      dut.u_engine.u_way1.mem[r] = '0;
    end
  end

  `include "top_tb_host.svh"
  `include "top_tb_sdram.svh"
  `include "top_tb_model.svh"
  `include "top_tb_frames.svh"
  `include "top_tb_traffic.svh"
  `include "top_tb_checks.svh"
  `include "top_tb_trace.svh"
  `include "top_tb_scenarios.svh"
  `include "top_tb_weights.svh"
  `include "top_tb_socket.svh"

  // ==========================================================================
  // Time limit
  // ==========================================================================
  initial begin
    #(time_limit_ps);
    tb_error($sformatf("time limit of %0d ms reached", time_limit_ps / 64'd1_000_000_000));
    finish_run();
  end

endmodule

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
  // Stimulus streams
  // ==========================================================================
  // Every source of stimulus draws from a generator of its own, seeded from
  // the run seed and its stream number. Verilator keeps one $urandom
  // generator for the whole model, and draws from it by processes that wake
  // in the same time step follow the scheduling order, which differs between
  // the plain and the coverage build.
  localparam int STREAM_CLOCK  = 0;
  localparam int STREAM_PHY    = 1;
  localparam int STREAM_CLIENT = STREAM_PHY + PORTS;
  localparam int STREAM_WORKER = STREAM_CLIENT + PORTS;
  localparam int STREAM_HOST   = STREAM_WORKER + PORTS;
  localparam int STREAMS       = STREAM_HOST + 1;

  longint unsigned stream_state [STREAMS];
  longint unsigned stream_digest [STREAMS];
  longint          stream_draws [STREAMS];
  bit              streams_seeded = 1'b0;

  function automatic longint unsigned mix64(input longint unsigned value);
    value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
    return value ^ (value >> 31);
  endfunction

  // Seeded on first use, because initial blocks that draw may run before
  // the one that reads the plusargs.
  function automatic void seed_streams();
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (int s = 0; s < STREAMS; s++) begin
      stream_state[s]  = mix64(64'(seed) * 64'h1_0000 + 64'(s));
      stream_digest[s] = 64'(s);
      stream_draws[s]  = 0;
    end
    streams_seeded = 1'b1;
  endfunction

  function automatic int unsigned draw(input int stream);
    longint unsigned value;
    if (!streams_seeded) seed_streams();
    stream_state[stream] += 64'h9E37_79B9_7F4A_7C15;
    value = mix64(stream_state[stream]);
    stream_digest[stream] = mix64(stream_digest[stream] ^ value);
    stream_draws[stream]++;
    return value[63:32];
  endfunction

  // Frames handed to each PHY, in their order
  longint unsigned queued_digest [PORTS];
  longint          queued_frames [PORTS];

  initial
    for (int p = 0; p < PORTS; p++) begin
      queued_digest[p] = 64'(p);
      queued_frames[p] = 0;
    end

  function automatic void digest_frame(input int port, input int id, input int kind, input bytes_t f);
    longint unsigned value;
    value = mix64(queued_digest[port] ^ (64'(id) << 8) ^ 64'(kind) ^ (64'(f.size()) << 40));
    foreach (f[i]) value = mix64(value ^ 64'(f[i]) ^ (64'(i) << 16));
    queued_digest[port] = value;
    queued_frames[port]++;
  endfunction

  // One line for the cross-build check, one with the parts for diagnosis
  function automatic void stimulus_report();
    longint unsigned total;
    longint unsigned group [4];
    int              part;
    longint          draws;
    longint          framed;
    if (!streams_seeded) seed_streams();
    group = '{default: 64'd0};
    draws = 0;
    framed = 0;
    for (int s = 0; s < STREAMS; s++) begin
      part = s == STREAM_CLOCK ? 0 : s < STREAM_CLIENT ? 1 : s < STREAM_WORKER ? 2 : 3;
      group[part] ^= mix64(stream_digest[s] + 64'(s));
      draws += stream_draws[s];
    end
    for (int p = 0; p < PORTS; p++) begin
      group[1] ^= mix64(64'(phy_drift_state(p)) + 64'(p));
      group[2] ^= mix64(queued_digest[p] + 64'(p));
      framed += queued_frames[p];
    end
    total = mix64(group[0] ^ mix64(group[1] ^ mix64(group[2] ^ mix64(group[3]))));
    $display("top_tb: stimulus digest %016h, %0d draws, %0d frames queued", total, draws, framed);
    $display("top_tb: stimulus parts clock %016h phys %016h clients %016h workers and host %016h", group[0],
             group[1], group[2], group[3]);
  endfunction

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
      if (osc_25m && (draw(STREAM_CLOCK) % 64) == 0) begin
        osc_ppm += (real'(draw(STREAM_CLOCK) % 3) - 1.0) * 0.5;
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
    .data_in_drive (!(&dut.u_usb_io.off_q)),
    .rxf_n         (usb_rxf_n),
    .txe_n         (usb_txe_n),
    .rd_n          (usb_rd_n),
    .wr_n          (usb_wr_n),
    .oe_n          (usb_oe_n),
    .siwu_n        (usb_siwu_n)
  );

  assign usb_data = bridge_drive ? bridge_data : 8'hzz;

  initial u_bridge.drift_step_ppm = 0.01;

  // The pads' output registers take the next values of the USB port's bus
  // flops on the same edge, so after the first reset they hold what those
  // flops hold at every edge.
  bit usb_reset_seen = 1'b0;

  always @(negedge usb_clkout) begin
    if (!dut.rst_usb_n) usb_reset_seen <= 1'b1;
    else if (usb_reset_seen &&
             {usb_rd_n, usb_wr_n, usb_oe_n, dut.u_usb_io.out_q, dut.u_usb_io.off_q} !==
             {dut.u_usb.rd_n_q, dut.u_usb.wr_n_q, dut.u_usb.oe_n_q, dut.u_usb.data_out_q,
              {8{dut.u_usb.data_off_q}}})
      tb_error($sformatf("USB pad registers RD# %b WR# %b OE# %b data %h off %h, port flops %b %b %b %h %b",
                         usb_rd_n, usb_wr_n, usb_oe_n, dut.u_usb_io.out_q, dut.u_usb_io.off_q,
                         dut.u_usb.rd_n_q, dut.u_usb.wr_n_q, dut.u_usb.oe_n_q, dut.u_usb.data_out_q,
                         dut.u_usb.data_off_q));
  end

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
      u_phy.offset_ppm     = real'(int'(draw(STREAM_PHY + p) % 161) - 80);
      u_phy.drift_state    = {draw(STREAM_PHY + p), draw(STREAM_PHY + p)};
      u_phy.drift_step_ppm = 0.5;
      u_phy.log_pause      = $test$plusargs("pause_log");
      void'($value$plusargs("restart_quiet=%d", u_phy.restart_quiet));
      if ($value$plusargs("phy_setup_ignored=%d", ignored_port)) u_phy.setup_ignored = ignored_port == p;
    end
  end

  assign phy_mdio = |mdio_phy_drive ? &(mdio_phy_out | ~mdio_phy_drive) : 1'bz;

  function automatic longint unsigned phy_drift_state(input int port);
    case (port)
      0: return g_phy[0].u_phy.drift_state;
      1: return g_phy[1].u_phy.drift_state;
      2: return g_phy[2].u_phy.drift_state;
      3: return g_phy[3].u_phy.drift_state;
      4: return g_phy[4].u_phy.drift_state;
      5: return g_phy[5].u_phy.drift_state;
      6: return g_phy[6].u_phy.drift_state;
      default: return g_phy[7].u_phy.drift_state;
    endcase
  endfunction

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
  `include "top_tb_holds.svh"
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

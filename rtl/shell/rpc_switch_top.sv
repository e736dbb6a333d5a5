// ============================================================================
// rpc_switch_top.sv : device top level of the RPC dispatch switch
// ============================================================================

module rpc_switch_top
  import rpc_pkg::*;
(
  // clock, reset, trigger and LEDs
  input  logic        osc_25m,
  input  logic        rst_button_n,
  input  logic        trace_trigger,
  output logic [7:0]  led_link,
  output logic [1:0]  led_status,

  // RGMII, four bits per port
  input  logic [7:0]  rgmii_rxc,
  input  logic [7:0]  rgmii_rx_ctl,
  input  logic [31:0] rgmii_rxd,
  output logic [7:0]  rgmii_txc,
  output logic [7:0]  rgmii_tx_ctl,
  output logic [31:0] rgmii_txd,

  // PHY management
  output logic        phy_mdc,
  inout  wire         phy_mdio,
  output logic        phy_reset_n,

  // SDRAM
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
  inout  wire  [15:0] sdram_dq,

  // USB FIFO bridge
  input  logic        usb_clkout,
  inout  wire  [7:0]  usb_data,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic             clk_sys;
  logic             clk_tx90;
  logic             clk_engine;
  logic             clk_sdram;
  logic             rst_sys_hard_n;
  logic             rst_sys_n;
  logic             rst_engine_hard_n;
  logic             rst_engine_n;
  logic             rst_engine_sys_n;
  logic             rst_sdram_n;
  logic             rst_sdram_phy_n;
  logic             rst_usb_n;
  logic [PORTS-1:0] rst_rx_n;
  logic [PORTS-1:0] rx_open;
  logic             pll_locked;
  logic [PORTS-1:0] rx_clock_alive;
  logic             usb_clock_alive;
  logic             engine_reset_seen;
  logic [PORTS-1:0] rx_clk;

  // Local copies of the clk_sys resets and the root of each (SYS_COPY_* and
  // sys_copy_roots in rpc_pkg)
  localparam logic [2*SYS_COPIES-1:0] SYS_ROOTS = sys_copy_roots();

  localparam int HARD_COPY_HOST    = 0;
  localparam int HARD_COPY_TRACE   = 1;
  localparam int HARD_COPY_SHARED  = 2;
  localparam int HARD_COPIES       = 3;

  logic [SYS_COPIES-1:0]  rst_sys_local_n;
  logic [HARD_COPIES-1:0] rst_sys_hard_local_n;
  logic                   rst_core_n;
  logic                   rst_counters_n;
  logic                   rst_shared_n;
  logic                   rst_host_n;
  logic                   rst_trace_sys_n;
  logic                   rst_hard_shared_n;

  assign rst_core_n        = rst_sys_local_n[SYS_COPY_CORE];
  assign rst_counters_n    = rst_sys_local_n[SYS_COPY_COUNTERS];
  assign rst_shared_n      = rst_sys_local_n[SYS_COPY_SHARED];
  assign rst_host_n        = rst_sys_hard_local_n[HARD_COPY_HOST];
  assign rst_trace_sys_n   = rst_sys_hard_local_n[HARD_COPY_TRACE];
  assign rst_hard_shared_n = rst_sys_hard_local_n[HARD_COPY_SHARED];

  logic             soft_reset_sys;
  logic             soft_reset_engine;
  logic             soft_reset_sdram;
  logic             soft_reset_usb;
  logic [PORTS-1:0] soft_reset_rx;

  clock_reset #(
    .PORTS          (PORTS),
    .SYS_COPIES     (SYS_COPIES),
    .SYS_COPY_ROOTS (SYS_ROOTS),
    .HARD_COPIES    (HARD_COPIES)
  ) u_clock_reset (
    .osc_25m,
    .rst_button_n,
    .rx_clk,
    .clk_usb           (usb_clkout),
    .clk_sys,
    .clk_tx90,
    .clk_engine,
    .clk_sdram,
    .soft_reset_sys,
    .soft_reset_engine,
    .soft_reset_sdram,
    .soft_reset_usb,
    .soft_reset_rx,
    .rst_sys_hard_n,
    .rst_sys_n,
    .rst_sys_local_n,
    .rst_sys_hard_local_n,
    .rst_engine_hard_n,
    .rst_engine_n,
    .rst_engine_sys_n,
    .rst_sdram_n,
    .rst_sdram_phy_n,
    .rst_usb_n,
    .rst_rx_n,
    .rx_open,
    .pll_locked,
    .rx_clock_alive,
    .usb_clock_alive,
    .engine_reset_seen
  );

  // ==========================================================================
  // Register bus and settings, clk_sys
  // ==========================================================================
  logic [15:0]    cfg_addr;
  logic           cfg_wr;
  logic [31:0]    cfg_wdata;
  logic           cfg_rd;
  logic [31:0]    cfg_rdata;
  logic [31:0]    core_cfg_rdata;
  logic [15:0]    rpc_udp_port;
  logic [47:0]    switch_mac;

  // counter events
  logic [PORTS-1:0]       rx_frames_add;
  logic [PORTS-1:0][10:0] rx_bytes_add;
  logic [PORTS-1:0]       rx_fcs_errors_add;
  logic [PORTS-1:0][1:0]  rx_runts_add;
  logic [PORTS-1:0][1:0]  rx_cut_add;
  logic [PORTS-1:0]       tx_frames_add;
  logic [PORTS-1:0][10:0] tx_bytes_add;
  logic [PORTS-1:0]       pause_sent_add;
  logic [PORTS-1:0]       pause_received_add;
  logic                   rx_counted;
  logic [2:0]             rx_counted_port;
  logic                   rx_counted_rpc;
  logic                   drop_counted;
  logic [2:0]             drop_counted_port;
  drop_cause_t            drop_counted_cause;

  // ==========================================================================
  // Ethernet ports
  // ==========================================================================
  logic [PORTS-1:0][8:0] rx_word;
  logic [PORTS-1:0]      rx_valid;
  logic [PORTS-1:0]      rx_ready;
  logic [PORTS-1:0][7:0] tx_data;
  logic [PORTS-1:0]      tx_valid;
  logic [PORTS-1:0]      tx_last;
  logic [PORTS-1:0]      tx_credit;
  logic [PORTS-1:0]      pause_xoff;
  logic [PORTS-1:0]      link_ready;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic        port_rst_n;
    logic        crossing_rst_n;
    logic [7:0]  rx_data;
    logic        rx_dv;
    logic        rx_er;
    logic [7:0]  gmii_data;
    logic        gmii_en;

    rgmii_io u_rgmii (
      .rgmii_rxc    (rgmii_rxc[p]),
      .rgmii_rx_ctl (rgmii_rx_ctl[p]),
      .rgmii_rxd    (rgmii_rxd[4*p +: 4]),
      .rgmii_txc    (rgmii_txc[p]),
      .rgmii_tx_ctl (rgmii_tx_ctl[p]),
      .rgmii_txd    (rgmii_txd[4*p +: 4]),
      .rx_clk       (rx_clk[p]),
      .rx_data,
      .rx_dv,
      .rx_er,
      .clk_sys,
      .clk_tx90,
      .tx_data      (gmii_data),
      .tx_en        (gmii_en)
    );

    assign port_rst_n = rst_sys_local_n[p];

    // The clk_sys sides of the receive crossings close on rx_open, a cycle
    // before the receive reset, because the port slice takes their outputs
    // as data.
    assign crossing_rst_n = port_rst_n & rx_open[p];

    // receive, rx_clk[p]
    logic        mac_valid;
    logic [8:0]  mac_word;
    logic        fifo_wr_ready;
    logic        fifo_wr_active;
    logic [11:0] fifo_level;
    logic        link_up;
    logic [1:0]  link_speed;
    logic        link_full_duplex;
    logic        runt_toggle;
    logic        cut_toggle;
    logic        frame_unwritten;
    logic        pause_valid;
    logic [15:0] pause_quanta;
    logic        pause_ready;
    logic        station_valid;
    logic [47:0] station_address;

    // switch MAC address to the receive domain
    // The address is sent again as soon as each transfer ends, so a write
    // reaches the port within a few transfers and a reset of either side
    // needs no request of its own.
    cdc_handshake #(.WIDTH(48)) u_station_crossing (
      .src_clk   (clk_sys),
      .src_rst_n (port_rst_n),
      .src_valid (1'b1),
      .src_data  (switch_mac),
      .src_ready (),
      .dst_clk   (rx_clk[p]),
      .dst_rst_n (rst_rx_n[p]),
      .dst_valid (station_valid),
      .dst_data  (station_address),
      .dst_ready (1'b1)
    );

    mac_rx #(.FIFO_ADDR_BITS(11)) u_mac_rx (
      .clk          (rx_clk[p]),
      .rst_n        (rst_rx_n[p]),
      .rx_data,
      .rx_dv,
      .rx_er,
      .fifo_valid   (mac_valid),
      .fifo_word    (mac_word),
      .fifo_active  (fifo_wr_active),
      .fifo_level,
      .link_up,
      .link_speed,
      .link_full_duplex,
      .link_ready   (link_ready[p]),
      .runt_toggle,
      .cut_toggle,
      .frame_unwritten,
      .station_valid,
      .station_address,
      .pause_valid,
      .pause_quanta,
      .pause_ready
    );

    // receive FIFO, 2048 x 9 in one DP16KD
    logic        fifo_rd_valid;
    logic [8:0]  fifo_rd_word;
    logic        fifo_rd_ready;
    logic        fifo_rd_active;

    cdc_async_fifo #(.WIDTH(9), .ADDR_BITS(11), .BLOCK_RAM(1'b1)) u_rx_fifo (
      .wr_clk    (rx_clk[p]),
      .wr_rst_n  (rst_rx_n[p]),
      .wr_valid  (mac_valid),
      .wr_data   (mac_word),
      .wr_ready  (fifo_wr_ready),
      .wr_active (fifo_wr_active),
      .wr_level  (fifo_level),
      .rd_clk    (clk_sys),
      .rd_rst_n  (crossing_rst_n),
      .rd_valid  (fifo_rd_valid),
      .rd_data   (fifo_rd_word),
      .rd_ready  (fifo_rd_ready),
      .rd_active (fifo_rd_active)
    );

    // received pause quanta to the transmit side
    logic        quanta_valid;
    logic [15:0] quanta;
    logic        quanta_ready;

    cdc_handshake #(.WIDTH(16)) u_pause_crossing (
      .src_clk   (rx_clk[p]),
      .src_rst_n (rst_rx_n[p]),
      .src_valid (pause_valid),
      .src_data  (pause_quanta),
      .src_ready (pause_ready),
      .dst_clk   (clk_sys),
      .dst_rst_n (crossing_rst_n),
      .dst_valid (quanta_valid),
      .dst_data  (quanta),
      .dst_ready (quanta_ready)
    );

    // transmit, clk_sys
    logic        frame_sent;
    logic [10:0] frame_bytes;
    logic        pause_sent;
    logic [7:0]  mac_tx_data;
    logic        mac_tx_valid;
    logic        mac_tx_last;
    logic        mac_tx_ready;
    logic        mac_pause_xoff;

    port_tx_fifo u_tx_fifo (
      .clk        (clk_sys),
      .rst_n      (port_rst_n),
      .in_data    (tx_data[p]),
      .in_valid   (tx_valid[p]),
      .in_last    (tx_last[p]),
      .credit     (tx_credit[p]),
      .pause_in   (pause_xoff[p]),
      .tx_data    (mac_tx_data),
      .tx_valid   (mac_tx_valid),
      .tx_last    (mac_tx_last),
      .tx_ready   (mac_tx_ready),
      .pause_xoff (mac_pause_xoff)
    );

    mac_tx u_mac_tx (
      .clk             (clk_sys),
      .rst_n           (port_rst_n),
      .tx_data         (mac_tx_data),
      .tx_valid        (mac_tx_valid),
      .tx_last         (mac_tx_last),
      .tx_ready        (mac_tx_ready),
      .pause_xoff      (mac_pause_xoff),
      .station_address (switch_mac),
      .quanta_valid,
      .quanta,
      .quanta_ready,
      .gmii_data,
      .gmii_en,
      .frame_sent,
      .frame_bytes,
      .pause_sent
    );

    // stream closing and counter events, clk_sys
    logic       closed_valid;
    logic [8:0] closed_word;
    logic       closed_ready;

    mac_counters u_mac_counters (
      .clk                (clk_sys),
      .rst_n              (port_rst_n),
      .fifo_valid         (fifo_rd_valid),
      .fifo_word          (fifo_rd_word),
      .fifo_ready         (fifo_rd_ready),
      .fifo_active        (fifo_rd_active),
      .clock_alive        (rx_clock_alive[p]),
      .rx_valid           (closed_valid),
      .rx_word            (closed_word),
      .rx_ready           (closed_ready),
      .runt_toggle,
      .cut_toggle,
      .frame_unwritten,
      .tx_frame_sent      (frame_sent),
      .tx_frame_bytes     (frame_bytes),
      .tx_pause_sent      (pause_sent),
      .rx_frames_add      (rx_frames_add[p]),
      .rx_bytes_add       (rx_bytes_add[p]),
      .rx_fcs_errors_add  (rx_fcs_errors_add[p]),
      .rx_runts_add       (rx_runts_add[p]),
      .rx_cut_add         (rx_cut_add[p]),
      .tx_frames_add      (tx_frames_add[p]),
      .tx_bytes_add       (tx_bytes_add[p]),
      .pause_sent_add     (pause_sent_add[p]),
      .pause_received_add (pause_received_add[p])
    );

    // The parser input may be placed well away from the port, so the stream
    // leaves the port slice from flops.
    skid_buffer #(.WIDTH(9)) u_rx_slice (
      .clk       (clk_sys),
      .rst_n     (port_rst_n),
      .clear     (1'b0),
      .in_valid  (closed_valid),
      .in_data   (closed_word),
      .in_ready  (closed_ready),
      .out_valid (rx_valid[p]),
      .out_data  (rx_word[p]),
      .out_ready (rx_ready[p])
    );
  end

  // ==========================================================================
  // Port up levels
  // ==========================================================================
  logic [PORTS-1:0] port_enable;
  logic [PORTS-1:0] phy_link;
  logic [PORTS-1:0] port_up;

  link_monitor #(.PORTS(PORTS)) u_link_monitor (
    .clk            (clk_sys),
    .rst_n          (rst_shared_n),
    .port_enable,
    .rx_clock_alive,
    .link_ready,
    .phy_link,
    .port_up
  );

  // ==========================================================================
  // Packet path, clk_sys
  // ==========================================================================
  logic             sys_op_valid;
  packet_op_t       sys_op;
  logic             sys_op_ready;
  logic             sys_dec_valid;
  decision_t        sys_dec;
  logic             sys_dec_ready;
  logic [PORTS-1:0] port_overload;

  switch_core u_switch_core (
    .clk               (clk_sys),
    .rst_n             (rst_core_n),
    .rst_unit_n        (rst_sys_local_n[SYS_COPY_UNITS +: CORE_RESETS]),
    .rx_valid,
    .rx_word,
    .rx_ready,
    .tx_data,
    .tx_valid,
    .tx_last,
    .tx_credit,
    .pause_xoff,
    .op_valid          (sys_op_valid),
    .op                (sys_op),
    .op_ready          (sys_op_ready),
    .dec_valid         (sys_dec_valid),
    .dec               (sys_dec),
    .dec_ready         (sys_dec_ready),
    .engine_reset_seen,
    .port_up,
    .port_overload,
    .port_enable,
    .cfg_addr,
    .cfg_wr,
    .cfg_wdata,
    .cfg_rd,
    .cfg_rdata         (core_cfg_rdata),
    .switch_mac,
    .rpc_udp_port,
    .rx_counted,
    .rx_counted_port,
    .rx_counted_rpc,
    .drop_counted,
    .drop_counted_port,
    .drop_counted_cause
  );

  // ==========================================================================
  // Engine crossings
  // ==========================================================================
  // Operations, clk_sys to clk_engine. The operation register of
  // switch_core and the FIFO's write side lie far apart, so a slice between
  // them leaves only flop-to-flop routing on either side. The slice is held
  // empty while the FIFO's write side is in reset, so that the operations in
  // it are flushed with the FIFO. The write side closes on rst_engine_sys_n,
  // a clk_sys flop, before the engine reset reaches the bridge, so the slice
  // takes its active flag on a clk_sys edge.
  logic       op_fifo_rst_n;
  logic       op_fifo_active;
  logic       slice_op_valid;
  packet_op_t slice_op;
  logic       slice_op_ready;
  logic       engine_op_valid;
  packet_op_t engine_op;
  logic       engine_op_ready;

  assign op_fifo_rst_n = rst_shared_n & rst_engine_sys_n;

  skid_buffer #(.WIDTH($bits(packet_op_t))) u_op_slice (
    .clk       (clk_sys),
    .rst_n     (rst_shared_n),
    .clear     (!op_fifo_active),
    .in_valid  (sys_op_valid),
    .in_data   (sys_op),
    .in_ready  (sys_op_ready),
    .out_valid (slice_op_valid),
    .out_data  (slice_op),
    .out_ready (slice_op_ready)
  );

  cdc_async_fifo #(.WIDTH($bits(packet_op_t)), .ADDR_BITS(4), .BLOCK_RAM(1'b0)) u_op_fifo (
    .wr_clk    (clk_sys),
    .wr_rst_n  (op_fifo_rst_n),
    .wr_valid  (slice_op_valid),
    .wr_data   (slice_op),
    .wr_ready  (slice_op_ready),
    .wr_active (op_fifo_active),
    .wr_level  (),
    .rd_clk    (clk_engine),
    .rd_rst_n  (rst_engine_n),
    .rd_valid  (engine_op_valid),
    .rd_data   (engine_op),
    .rd_ready  (engine_op_ready),
    .rd_active ()
  );

  // Decisions, clk_engine to clk_sys. The engine never waits, so it is told
  // to stop taking operations while fewer than 8 decisions would fit. Two more
  // slots cover the level and flag registers, and one the reset mark.
  // The write side is on the pin and lock reset, so the decisions written
  // before an engine soft reset are delivered. The mark follows them, in the
  // first cycle of the reset, and tells switch_core that the operations
  // still without a decision will never have one.
  localparam int DECISION_BITS = 5;

  logic                   engine_dec_valid;
  decision_t              engine_dec;
  logic [DECISION_BITS:0] decision_level;
  logic                   decision_space_q;
  logic                   engine_ran_q;
  logic                   reset_mark;
  decision_t              mark_dec;

  always_ff @(posedge clk_engine or negedge rst_engine_hard_n) begin
    if (!rst_engine_hard_n) engine_ran_q <= 1'b0;
    else                    engine_ran_q <= rst_engine_n;
  end

  assign reset_mark = engine_ran_q && !rst_engine_n;

  always_comb begin
    mark_dec        = '0;
    mark_dec.action = ACT_RESET;
  end

  cdc_async_fifo #(.WIDTH($bits(decision_t)), .ADDR_BITS(DECISION_BITS), .BLOCK_RAM(1'b0)) u_decision_fifo (
    .wr_clk    (clk_engine),
    .wr_rst_n  (rst_engine_hard_n),
    .wr_valid  (engine_dec_valid || reset_mark),
    .wr_data   (reset_mark ? mark_dec : engine_dec),
    .wr_ready  (),
    .wr_active (),
    .wr_level  (decision_level),
    .rd_clk    (clk_sys),
    .rd_rst_n  (rst_shared_n),
    .rd_valid  (sys_dec_valid),
    .rd_data   (sys_dec),
    .rd_ready  (sys_dec_ready),
    .rd_active ()
  );

  always_ff @(posedge clk_engine or negedge rst_engine_n) begin
    if (!rst_engine_n) decision_space_q <= 1'b0;
    else               decision_space_q <= decision_level <= (DECISION_BITS+1)'((1 << DECISION_BITS) - 8 - 3);
  end

  // Port levels, clk_sys to clk_engine
  logic [PORTS-1:0] engine_port_up;
  logic [PORTS-1:0] engine_port_overload;

  sync_level #(.WIDTH(2*PORTS)) u_level_sync (
    .clk   (clk_engine),
    .rst_n (rst_engine_n),
    .d     ({port_overload, port_up}),
    .q     ({engine_port_overload, engine_port_up})
  );

  // ==========================================================================
  // Dispatch engine, clk_engine
  // ==========================================================================
  logic          hreq_valid;
  host_req_t     hreq;
  logic          hreq_ready;
  logic          hrsp_valid;
  host_rsp_t     hrsp;
  logic          trace_valid;
  trace_record_t trace;
  logic          engine_running;

  dispatch_engine u_engine (
    .clk            (clk_engine),
    .rst_pin_n      (rst_engine_hard_n),
    .rst_n          (rst_engine_n),
    .op_valid       (engine_op_valid),
    .op             (engine_op),
    .op_ready       (engine_op_ready),
    .decision_space (decision_space_q),
    .dec_valid      (engine_dec_valid),
    .dec            (engine_dec),
    .port_up        (engine_port_up),
    .port_overload  (engine_port_overload),
    .hreq_valid,
    .hreq,
    .hreq_ready,
    .hrsp_valid,
    .hrsp,
    .trace_valid,
    .trace,
    .running        (engine_running)
  );

  // ==========================================================================
  // Host port
  // ==========================================================================
  // The host port runs on the clk_sys reset of the pin and lock only, so a
  // shell soft reset is answered and the host link survives it.
  logic [7:0] usb_data_out;
  logic [7:0] usb_data_off;
  logic       usb_rd_n_d;
  logic       usb_wr_n_d;
  logic       usb_oe_n_d;
  logic       host_rx_valid;
  logic [7:0] host_rx_data;
  logic       host_rx_ready;
  logic       host_tx_valid;
  logic [7:0] host_tx_data;
  logic       host_tx_ready;
  logic       host_link_active;

  logic [7:0] usb_data_q;
  logic       usb_rxf_n_q;
  logic       usb_txe_n_q;

  usb_io u_usb_io (
    .clk       (usb_clkout),
    .rst_n     (rst_usb_n),
    .usb_data,
    .usb_rxf_n,
    .usb_txe_n,
    .usb_rd_n,
    .usb_wr_n,
    .usb_oe_n,
    .data_out  (usb_data_out),
    .data_off  (usb_data_off),
    .rd_n      (usb_rd_n_d),
    .wr_n      (usb_wr_n_d),
    .oe_n      (usb_oe_n_d),
    .data_q    (usb_data_q),
    .rxf_n_q   (usb_rxf_n_q),
    .txe_n_q   (usb_txe_n_q)
  );

  usb_fifo_port #(.IO_REGISTERS(1'b1)) u_usb (
    .usb_clk      (usb_clkout),
    .usb_rst_n    (rst_usb_n),
    .usb_data_in  (usb_data_q),
    .usb_data_out,
    .usb_data_off,
    .usb_rxf_n    (usb_rxf_n_q),
    .usb_txe_n    (usb_txe_n_q),
    .usb_rd_n     (usb_rd_n_d),
    .usb_wr_n     (usb_wr_n_d),
    .usb_oe_n     (usb_oe_n_d),
    .usb_siwu_n,
    .sys_clk      (clk_sys),
    .sys_rst_n    (rst_host_n),
    .rx_valid     (host_rx_valid),
    .rx_data      (host_rx_data),
    .rx_ready     (host_rx_ready),
    .tx_valid     (host_tx_valid),
    .tx_data      (host_tx_data),
    .tx_ready     (host_tx_ready),
    .link_active  (host_link_active)
  );

  logic        reg_valid;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_done;
  logic [31:0] reg_rdata;
  logic        eng_req_valid;
  host_req_t   eng_req;
  logic        eng_req_ready;
  logic        eng_rsp_valid;
  host_rsp_t   eng_rsp;
  logic        eng_rsp_refused;
  logic        host_error;
  logic        host_timeout;
  logic        sys_engine_running;
  logic        counter_request;
  logic [6:0]  counter_index;
  logic        counter_done;
  logic [31:0] counter_data;
  logic        trace_request;
  logic        trace_write;
  logic [3:0]  trace_index;
  logic [31:0] trace_wdata;
  logic        trace_done;
  logic [31:0] trace_data;
  logic        trace_read_request;
  logic [31:0] trace_read_first;
  logic [31:0] trace_read_count;
  logic        trace_read_done;
  logic [7:0]  trace_read_status;
  logic        trace_record_valid;
  logic [63:0] trace_record;
  logic        trace_record_ready;
  logic        trace_cancel;

  host_bridge u_host_bridge (
    .clk             (clk_sys),
    .rst_n           (rst_host_n),
    .link_active     (host_link_active),
    .rx_valid        (host_rx_valid),
    .rx_data         (host_rx_data),
    .rx_ready        (host_rx_ready),
    .tx_valid        (host_tx_valid),
    .tx_data         (host_tx_data),
    .tx_ready        (host_tx_ready),
    .reg_valid,
    .reg_write,
    .reg_addr,
    .reg_wdata,
    .reg_done,
    .reg_rdata,
    .eng_req_valid,
    .eng_req,
    .eng_req_ready,
    .eng_rsp_valid,
    .eng_rsp,
    .eng_rsp_refused,
    .trace_present      (1'b1),
    .trace_read_request,
    .trace_read_first,
    .trace_read_count,
    .trace_read_done,
    .trace_read_status,
    .trace_record_valid,
    .trace_record,
    .trace_record_ready,
    .trace_cancel,
    .host_error,
    .host_timeout
  );

  engine_link u_engine_link (
    .sys_clk            (clk_sys),
    .sys_rst_n          (rst_host_n & rst_engine_sys_n),
    .sys_req_valid      (eng_req_valid),
    .sys_req            (eng_req),
    .sys_req_ready      (eng_req_ready),
    .sys_rsp_valid      (eng_rsp_valid),
    .sys_rsp            (eng_rsp),
    .sys_rsp_refused    (eng_rsp_refused),
    .sys_engine_running,
    .engine_clk         (clk_engine),
    .engine_rst_n       (rst_engine_n),
    .engine_running,
    .hreq_valid,
    .hreq,
    .hreq_ready,
    .hrsp_valid,
    .hrsp
  );

  register_file u_register_file (
    .clk               (clk_sys),
    .rst_n             (rst_host_n),
    .reg_valid,
    .reg_write,
    .reg_addr,
    .reg_wdata,
    .reg_done,
    .reg_rdata,
    .host_error,
    .host_timeout,
    .port_up,
    .pll_locked,
    .engine_running    (sys_engine_running),
    .rpc_udp_port,
    .switch_mac,
    .soft_reset_engine,
    .soft_reset_sdram,
    .soft_reset_usb,
    .soft_reset_rx,
    .soft_reset_sys,
    .cfg_addr,
    .cfg_wr,
    .cfg_wdata,
    .cfg_rd,
    .cfg_rdata,
    .counter_request,
    .counter_index,
    .counter_done,
    .counter_data,
    .trace_request,
    .trace_write,
    .trace_index,
    .trace_wdata,
    .trace_done,
    .trace_data
  );

  // The counters are cleared by the shell reset. The register file is not,
  // so a counter read it holds over that reset is answered after it.
  counter_bank u_counter_bank (
    .clk                (clk_sys),
    .rst_n              (rst_counters_n),
    .port_rst_n         (rst_sys_local_n[PORTS-1:0]),
    .rx_frames_add,
    .rx_bytes_add,
    .rx_fcs_errors_add,
    .rx_runts_add,
    .rx_cut_add,
    .tx_frames_add,
    .tx_bytes_add,
    .pause_sent_add,
    .pause_received_add,
    .rx_counted,
    .rx_counted_port,
    .rx_counted_rpc,
    .drop_counted,
    .drop_counted_port,
    .drop_counted_cause,
    .read_request       (counter_request),
    .read_index         (counter_index),
    .read_done          (counter_done),
    .read_data          (counter_data)
  );

  // ==========================================================================
  // PHY management
  // ==========================================================================
  // Each PHY is set up over MDIO after reset, port p at PHY address p, and
  // its link status bit is then polled. The MDIO master and the PHY reset pin
  // run on the pin and lock reset only.
  logic        mdio_out;
  logic        mdio_drive;
  logic        mdio_in;
  logic        phy_reset_q;
  logic [31:0] mdio_cfg_rdata;

  mdio_master #(.PORTS(PORTS)) u_mdio (
    .clk        (clk_sys),
    .rst_n      (rst_hard_shared_n),
    .mdc        (phy_mdc),
    .mdio_out,
    .mdio_drive,
    .mdio_in,
    .cfg_addr,
    .cfg_wr,
    .cfg_wdata,
    .cfg_rd,
    .cfg_rdata  (mdio_cfg_rdata),
    .phy_link
  );

  assign cfg_rdata = core_cfg_rdata | mdio_cfg_rdata;

  BB u_mdio_pad (.I(mdio_out), .T(!mdio_drive), .O(mdio_in), .B(phy_mdio));

  always_ff @(posedge clk_sys or negedge rst_hard_shared_n) begin
    if (!rst_hard_shared_n) phy_reset_q <= 1'b0;
    else                    phy_reset_q <= 1'b1;
  end

  assign phy_reset_n = phy_reset_q;

  // ==========================================================================
  // SDRAM and trace capture
  // ==========================================================================
  // Trace capture takes the engine's records on the pin reset of clk_engine,
  // so an engine soft reset keeps the records already in its FIFO. Its host
  // side runs on the clk_sys pin reset, like the host port.
  logic        memory_ready;
  logic        memory_req_valid;
  logic        memory_req_ready;
  logic        memory_req_write;
  logic [21:0] memory_req_record;
  logic [7:0]  memory_req_count;
  logic        memory_wr_take;
  logic [63:0] memory_wr_data;
  logic        memory_rd_valid;
  logic [63:0] memory_rd_data;
  logic        memory_data_cycle;

  sdram_controller u_sdram (
    .clk          (clk_sdram),
    .rst_n        (rst_sdram_phy_n),
    .ready        (memory_ready),
    .req_valid    (memory_req_valid),
    .req_ready    (memory_req_ready),
    .req_write    (memory_req_write),
    .req_record   (memory_req_record),
    .req_count    (memory_req_count),
    .wr_take      (memory_wr_take),
    .wr_data      (memory_wr_data),
    .rd_valid     (memory_rd_valid),
    .rd_data      (memory_rd_data),
    .data_cycle   (memory_data_cycle),
    .sdram_clk,
    .sdram_clk_fb,
    .sdram_cke,
    .sdram_cs_n,
    .sdram_ras_n,
    .sdram_cas_n,
    .sdram_we_n,
    .sdram_ba,
    .sdram_a,
    .sdram_dqm,
    .sdram_dq
  );

  trace_capture u_trace (
    .engine_clk        (clk_engine),
    .engine_rst_n      (rst_engine_hard_n),
    .trace_valid,
    .trace,
    .sdram_clk         (clk_sdram),
    .sdram_rst_n       (rst_sdram_n),
    .trigger_pin       (trace_trigger),
    .memory_ready,
    .memory_req_valid,
    .memory_req_ready,
    .memory_req_write,
    .memory_req_record,
    .memory_req_count,
    .memory_wr_take,
    .memory_wr_data,
    .memory_rd_valid,
    .memory_rd_data,
    .memory_data_cycle,
    .sys_clk           (clk_sys),
    .sys_rst_n         (rst_trace_sys_n),
    .reg_request       (trace_request),
    .reg_write         (trace_write),
    .reg_index         (trace_index),
    .reg_wdata         (trace_wdata),
    .reg_done          (trace_done),
    .reg_rdata         (trace_data),
    .read_request      (trace_read_request),
    .read_first        (trace_read_first),
    .read_count        (trace_read_count),
    .read_done         (trace_read_done),
    .read_status       (trace_read_status),
    .record_valid      (trace_record_valid),
    .record_data       (trace_record),
    .record_ready      (trace_record_ready),
    .read_cancel       (trace_cancel)
  );

  // ==========================================================================
  // LEDs
  // ==========================================================================
  logic [25:0] heartbeat_q;

  always_ff @(posedge clk_sys or negedge rst_shared_n) begin
    if (!rst_shared_n) heartbeat_q <= '0;
    else               heartbeat_q <= heartbeat_q + 26'd1;
  end

  assign led_link      = port_up;
  assign led_status[0] = heartbeat_q[25];
  assign led_status[1] = sys_engine_running;

endmodule

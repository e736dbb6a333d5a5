// ============================================================================
// host_port_ooc.sv : host port wrapper for out-of-context synthesis
// ============================================================================

module host_port_ooc
  import rpc_pkg::*;
(
  // bridge pins
  input  logic           usb_clk,
  input  logic           usb_rst_n,
  input  logic [7:0]     usb_data_in,
  output logic [7:0]     usb_data_out,
  output logic [7:0]     usb_data_off,
  input  logic           usb_rxf_n,
  input  logic           usb_txe_n,
  output logic           usb_rd_n,
  output logic           usb_wr_n,
  output logic           usb_oe_n,
  output logic           usb_siwu_n,

  // clk_sys
  input  logic           sys_clk,
  input  logic           sys_rst_n,
  input  logic [7:0]     port_up,
  input  logic           pll_locked,
  output logic [15:0]    rpc_udp_port,
  output logic [47:0]    switch_mac,
  output logic           soft_reset_engine,
  output logic           soft_reset_sdram,
  output logic           soft_reset_usb,
  output logic [7:0]     soft_reset_rx,
  output logic           soft_reset_sys,
  output logic [15:0]    cfg_addr,
  output logic           cfg_wr,
  output logic [31:0]    cfg_wdata,
  output logic           cfg_rd,
  input  logic [31:0]    cfg_rdata,

  // clk_sys shell reset and counter events
  input  logic                   shell_rst_n,
  input  logic [PORTS-1:0]       rx_frames_add,
  input  logic [PORTS-1:0][10:0] rx_bytes_add,
  input  logic [PORTS-1:0]       rx_fcs_errors_add,
  input  logic [PORTS-1:0][1:0]  rx_runts_add,
  input  logic [PORTS-1:0][1:0]  rx_cut_add,
  input  logic [PORTS-1:0]       tx_frames_add,
  input  logic [PORTS-1:0][10:0] tx_bytes_add,
  input  logic [PORTS-1:0]       pause_sent_add,
  input  logic [PORTS-1:0]       pause_received_add,
  input  logic                   rx_counted,
  input  logic [2:0]             rx_counted_port,
  input  logic                   rx_counted_rpc,
  input  logic                   drop_counted,
  input  logic [2:0]             drop_counted_port,
  input  drop_cause_t            drop_counted_cause,

  // clk_engine
  input  logic           engine_clk,
  input  logic           engine_rst_n,
  input  logic           engine_running,
  output logic           hreq_valid,
  output host_req_t      hreq,
  input  logic           hreq_ready,
  input  logic           hrsp_valid,
  input  host_rsp_t      hrsp
);

  logic        link_active;
  logic        rx_valid;
  logic [7:0]  rx_data;
  logic        rx_ready;
  logic        tx_valid;
  logic [7:0]  tx_data;
  logic        tx_ready;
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
  logic        engine_running_at_sys;
  logic        host_error;
  logic        host_timeout;
  logic        counter_request;
  logic [6:0]  counter_index;
  logic        counter_done;
  logic [31:0] counter_data;

  // No trace unit in this wrapper. Trace registers answer 0 at once, and
  // TRACE_READ is answered "not built".
  /* verilator lint_off UNUSEDSIGNAL */
  logic        trace_request;
  logic        trace_write;
  logic [3:0]  trace_index;
  logic [31:0] trace_wdata;
  logic        trace_read_request;
  logic [31:0] trace_read_first;
  logic [31:0] trace_read_count;
  logic        trace_record_ready;
  logic        trace_cancel;
  /* verilator lint_on UNUSEDSIGNAL */

  usb_fifo_port u_usb (
    .usb_clk, .usb_rst_n, .usb_data_in, .usb_data_out, .usb_data_off,
    .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n,
    .sys_clk, .sys_rst_n, .rx_valid, .rx_data, .rx_ready,
    .tx_valid, .tx_data, .tx_ready, .link_active
  );

  host_bridge u_bridge (
    .clk (sys_clk), .rst_n (sys_rst_n),
    .link_active, .rx_valid, .rx_data, .rx_ready, .tx_valid, .tx_data, .tx_ready,
    .reg_valid, .reg_write, .reg_addr, .reg_wdata, .reg_done, .reg_rdata,
    .eng_req_valid, .eng_req, .eng_req_ready, .eng_rsp_valid, .eng_rsp, .eng_rsp_refused,
    .trace_present (1'b0), .trace_read_request, .trace_read_first, .trace_read_count,
    .trace_read_done (1'b0), .trace_read_status (8'd0),
    .trace_record_valid (1'b0), .trace_record (64'd0), .trace_record_ready, .trace_cancel,
    .host_error, .host_timeout
  );

  register_file u_registers (
    .clk (sys_clk), .rst_n (sys_rst_n),
    .reg_valid, .reg_write, .reg_addr, .reg_wdata, .reg_done, .reg_rdata,
    .host_error, .host_timeout,
    .port_up, .pll_locked, .engine_running (engine_running_at_sys),
    .rpc_udp_port, .switch_mac,
    .soft_reset_engine, .soft_reset_sdram, .soft_reset_usb, .soft_reset_rx, .soft_reset_sys,
    .cfg_addr, .cfg_wr, .cfg_wdata, .cfg_rd, .cfg_rdata,
    .counter_request, .counter_index, .counter_done, .counter_data,
    .trace_request, .trace_write, .trace_index, .trace_wdata,
    .trace_done (trace_request), .trace_data (32'd0)
  );

  counter_bank u_counters (
    .clk (sys_clk), .rst_n (shell_rst_n), .port_rst_n ({PORTS{shell_rst_n}}),
    .rx_frames_add, .rx_bytes_add, .rx_fcs_errors_add, .rx_runts_add, .rx_cut_add,
    .tx_frames_add, .tx_bytes_add, .pause_sent_add, .pause_received_add,
    .rx_counted, .rx_counted_port, .rx_counted_rpc,
    .drop_counted, .drop_counted_port, .drop_counted_cause,
    .read_request (counter_request), .read_index (counter_index),
    .read_done (counter_done), .read_data (counter_data)
  );

  engine_link u_link (
    .sys_clk, .sys_rst_n,
    .sys_req_valid (eng_req_valid), .sys_req (eng_req), .sys_req_ready (eng_req_ready),
    .sys_rsp_valid (eng_rsp_valid), .sys_rsp (eng_rsp), .sys_rsp_refused (eng_rsp_refused),
    .sys_engine_running (engine_running_at_sys),
    .engine_clk, .engine_rst_n, .engine_running,
    .hreq_valid, .hreq, .hreq_ready, .hrsp_valid, .hrsp
  );

endmodule

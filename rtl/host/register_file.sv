// ============================================================================
// register_file.sv : global registers, cfg bus master, port counters
// ============================================================================

module register_file
  import rpc_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  // host bridge
  input  logic           reg_valid,
  input  logic           reg_write,
  input  logic [15:0]    reg_addr,
  input  logic [31:0]    reg_wdata,
  output logic           reg_done,
  output logic [31:0]    reg_rdata,
  input  logic           host_error,
  input  logic           host_timeout,

  // status inputs, synchronized to clk_sys
  input  logic [7:0]     port_up,
  input  logic           pll_locked,
  input  logic           engine_running,

  // settings
  output logic [15:0]    rpc_udp_port,
  output logic [47:0]    switch_mac,

  // soft reset pulses
  output logic           soft_reset_engine,
  output logic           soft_reset_sdram,
  output logic           soft_reset_usb,
  output logic [7:0]     soft_reset_rx,
  output logic           soft_reset_sys,

  // cfg bus
  output logic [15:0]    cfg_addr,
  output logic           cfg_wr,
  output logic [31:0]    cfg_wdata,
  output logic           cfg_rd,
  input  logic [31:0]    cfg_rdata,

  // port counter bank
  output logic           counter_request,
  output logic [6:0]     counter_index,
  input  logic           counter_done,
  input  logic [31:0]    counter_data,

  // trace registers, 0x0380 to 0x038F
  output logic           trace_request,
  output logic           trace_write,
  output logic [3:0]     trace_index,
  output logic [31:0]    trace_wdata,
  input  logic           trace_done,
  input  logic [31:0]    trace_data
);

  // --------------------------------------------------------------------------
  // Addresses and values
  // --------------------------------------------------------------------------
  localparam logic [15:0] REG_ID            = 16'h0000;
  localparam logic [15:0] REG_VERSION       = 16'h0001;
  localparam logic [15:0] REG_SCRATCH       = 16'h0002;
  localparam logic [15:0] REG_SOFT_RESET    = 16'h0003;
  localparam logic [15:0] REG_RPC_UDP_PORT  = 16'h0004;
  localparam logic [15:0] REG_SWITCH_MAC_HI = 16'h0005;
  localparam logic [15:0] REG_SWITCH_MAC_LO = 16'h0006;
  localparam logic [15:0] REG_STATUS        = 16'h0007;
  localparam logic [15:0] REG_HOST_ERRORS   = 16'h0008;
  localparam logic [15:0] REG_HOST_TIMEOUTS = 16'h0009;

  localparam logic [31:0] ID_VALUE          = 32'h52505357;
  localparam logic [31:0] VERSION_VALUE     = 32'h00020000;
  localparam logic [47:0] SWITCH_MAC_RESET  = 48'h0200_0000_0001;

  typedef enum logic [1:0] {
    SOURCE_NONE,
    SOURCE_GLOBAL,
    SOURCE_COUNTER,
    SOURCE_BUS
  } source_t;

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------
  logic    in_global;
  logic    in_trace;
  logic    in_bus;
  source_t source;

  assign in_global = reg_addr[15:4] == 12'h000;
  assign in_trace  = reg_addr[15:4] == 12'h038;
  assign in_bus    = (reg_addr[15:4] == 12'h001 || (reg_addr >= 16'h0100 && reg_addr < 16'h0400)) && !in_trace;

  always_comb begin
    if (in_global)                                    source = SOURCE_GLOBAL;
    else if (reg_addr[15:8] == 8'h01 && reg_addr[4])  source = SOURCE_COUNTER;
    else if (in_bus)                                  source = SOURCE_BUS;
    else                                              source = SOURCE_NONE;
  end

  // --------------------------------------------------------------------------
  // Global registers
  // --------------------------------------------------------------------------
  logic [31:0] scratch_q;
  logic [15:0] udp_port_q;
  logic [47:0] mac_q;
  logic [31:0] host_errors_q;
  logic [31:0] host_timeouts_q;
  logic [11:0] soft_reset_q;

  // The bridge and the status sources may be placed across the die, so a
  // request is registered here and both the writes and the read multiplexer
  // start from local flops. A global write takes effect one cycle later.
  logic        global_write_q;
  logic [3:0]  index_q [2];
  logic [31:0] wdata_q;
  logic [9:0]  status_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      global_write_q <= 1'b0;
      index_q[0]     <= '0;
      index_q[1]     <= '0;
      wdata_q        <= '0;
      status_q       <= '0;
    end else begin
      global_write_q <= reg_valid && reg_write && in_global;
      if (reg_valid) begin
        index_q[0] <= reg_addr[3:0];
        wdata_q    <= reg_wdata;
      end
      index_q[1] <= index_q[0];
      status_q   <= {engine_running, pll_locked, port_up};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scratch_q       <= '0;
      udp_port_q      <= RPC_UDP_PORT_DEFAULT;
      mac_q           <= SWITCH_MAC_RESET;
      host_errors_q   <= '0;
      host_timeouts_q <= '0;
      soft_reset_q    <= '0;
    end else begin
      soft_reset_q <= '0;
      if (global_write_q) begin
        case (index_q[0])
          REG_SCRATCH[3:0]:       scratch_q        <= wdata_q;
          REG_SOFT_RESET[3:0]:    soft_reset_q     <= {wdata_q[16:8], wdata_q[2:0]};
          REG_RPC_UDP_PORT[3:0]:  udp_port_q       <= wdata_q[15:0];
          REG_SWITCH_MAC_HI[3:0]: mac_q[47:32]     <= wdata_q[15:0];
          REG_SWITCH_MAC_LO[3:0]: mac_q[31:0]      <= wdata_q;
          default: ;
        endcase
      end
      if (host_error)   host_errors_q   <= host_errors_q + 32'd1;
      if (host_timeout) host_timeouts_q <= host_timeouts_q + 32'd1;
    end
  end

  assign rpc_udp_port      = udp_port_q;
  assign switch_mac        = mac_q;
  assign soft_reset_engine = soft_reset_q[0];
  assign soft_reset_sdram  = soft_reset_q[1];
  assign soft_reset_usb    = soft_reset_q[2];
  assign soft_reset_rx     = soft_reset_q[10:3];
  assign soft_reset_sys    = soft_reset_q[11];

  logic [31:0] global_data;

  // The read index passes a second register, so global_q holds the value of
  // a request at valid_q[2] even when another request follows it directly.
  always_comb begin
    case (index_q[1])
      REG_ID[3:0]:            global_data = ID_VALUE;
      REG_VERSION[3:0]:       global_data = VERSION_VALUE;
      REG_SCRATCH[3:0]:       global_data = scratch_q;
      REG_RPC_UDP_PORT[3:0]:  global_data = {16'h0000, udp_port_q};
      REG_SWITCH_MAC_HI[3:0]: global_data = {16'h0000, mac_q[47:32]};
      REG_SWITCH_MAC_LO[3:0]: global_data = mac_q[31:0];
      REG_STATUS[3:0]:        global_data = {22'd0, status_q};
      REG_HOST_ERRORS[3:0]:   global_data = host_errors_q;
      REG_HOST_TIMEOUTS[3:0]: global_data = host_timeouts_q;
      default:                global_data = '0;
    endcase
  end

  // --------------------------------------------------------------------------
  // cfg bus strobes
  // --------------------------------------------------------------------------
  // The bus reaches the port, pause, worker and MDIO registers across the
  // die, so it passes two register stages on the way out and one on the way
  // back. The first is here; the second is a copy in each block, by the
  // block, with nothing but routing between the two.
  logic [15:0] bus_addr_q;
  logic        bus_wr_q;
  logic [31:0] bus_wdata_q;
  logic        bus_rd_q;
  logic [31:0] bus_rdata_q;

  assign cfg_addr  = bus_addr_q;
  assign cfg_wdata = bus_wdata_q;
  assign cfg_wr    = bus_wr_q;
  assign cfg_rd    = bus_rd_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_addr_q  <= '0;
      bus_wdata_q <= '0;
      bus_wr_q    <= 1'b0;
      bus_rd_q    <= 1'b0;
      bus_rdata_q <= '0;
    end else begin
      bus_wr_q <= reg_valid && reg_write && in_bus;
      bus_rd_q <= reg_valid && !reg_write && in_bus;
      if (reg_valid) begin
        bus_addr_q  <= reg_addr;
        bus_wdata_q <= reg_wdata;
      end
      bus_rdata_q <= cfg_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // Counter reads
  // --------------------------------------------------------------------------
  // A counter read leaves the fixed pipeline and is held until the bank
  // answers it at its next visit to the counter, so the wait has no fixed
  // length.
  logic counter_read;
  logic counter_answer;
  logic counter_done_q;

  assign counter_read   = reg_valid && !reg_write && source == SOURCE_COUNTER;
  assign counter_answer = counter_done && counter_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter_request <= 1'b0;
      counter_index   <= '0;
      counter_done_q  <= 1'b0;
    end else begin
      counter_done_q <= counter_answer;
      if (counter_answer)    counter_request <= 1'b0;
      else if (counter_read) counter_request <= 1'b1;
      if (counter_read) counter_index <= {reg_addr[7:5], reg_addr[3:0]};
    end
  end

  // --------------------------------------------------------------------------
  // Trace registers
  // --------------------------------------------------------------------------
  // A trace access, read or write, is held until trace capture answers it
  // through its clk_sdram crossing. Trace capture may be placed across the
  // die, so its answer is registered here before it is used, and trace
  // capture takes no request in the two cycles after it answers. The
  // access's fields go to trace capture straight from the host port's
  // registers, which hold them until the answer, and trace capture registers
  // them where they arrive, so no enable from here has to cross the die.
  logic        trace_access;
  logic        trace_answer;
  logic        trace_done_q;
  logic        trace_arrived_q;
  logic [31:0] trace_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) trace_arrived_q <= 1'b0;
    else        trace_arrived_q <= trace_done;
  end

  always_ff @(posedge clk) trace_data_q <= trace_data;

  assign trace_access = reg_valid && in_trace;
  assign trace_answer = trace_arrived_q && trace_request;
  assign trace_write  = reg_write;
  assign trace_index  = reg_addr[3:0];
  assign trace_wdata  = reg_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_request <= 1'b0;
      trace_done_q  <= 1'b0;
    end else begin
      trace_done_q <= trace_answer;
      if (trace_answer)      trace_request <= 1'b0;
      else if (trace_access) trace_request <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Read pipeline
  // --------------------------------------------------------------------------
  // cycle 1: bus stage 1, read index registered
  // cycle 2: cfg_rd at the blocks, in their bus stage
  // cycle 3: global_q valid
  // cycle 4: cfg_rdata valid at the blocks
  // cycle 5: bus_rdata_q and the delayed global_q valid, result registered
  // cycle 6: reg_done
  logic [5:0]  valid_q;
  source_t     source_q [5];
  logic [31:0] global_q [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q   <= '0;
      reg_rdata <= '0;
      for (int s = 0; s < 5; s++) source_q[s] <= SOURCE_NONE;
    end else begin
      valid_q     <= {valid_q[4:0], reg_valid && !counter_read && !trace_access};
      if (reg_write) source_q[0] <= SOURCE_NONE;
      else           source_q[0] <= source;
      for (int s = 1; s < 5; s++) source_q[s] <= source_q[s-1];

      if (valid_q[4]) begin
        case (source_q[4])
          SOURCE_GLOBAL:  reg_rdata <= global_q[2];
          SOURCE_BUS:     reg_rdata <= bus_rdata_q;
          default:        reg_rdata <= '0;
        endcase
      end
      if (counter_answer) reg_rdata <= counter_data;
      if (trace_answer)   reg_rdata <= trace_data_q;
    end
  end

  always_ff @(posedge clk) begin
    global_q[0] <= global_data;
    global_q[1] <= global_q[0];
    global_q[2] <= global_q[1];
  end

  assign reg_done = valid_q[5] || counter_done_q || trace_done_q;

endmodule

// ============================================================================
// pause_control.sv : ingress page accounting and pause thresholds
// ============================================================================

module pause_control
  import rpc_pkg::*;
#(
  parameter int XOFF_DEFAULT     = 48,
  parameter int XON_DEFAULT      = 32,
  parameter int HEADROOM_DEFAULT = 48
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    alloc_valid,
  input  logic [2:0]              alloc_port,
  input  logic                    freed_valid,
  input  logic [2:0]              freed_port,

  output logic [PORTS-1:0]        allow,        // below XOFF plus headroom
  output logic [PORTS-1:0]        pause_xoff,

  input  logic [15:0]             cfg_addr,
  input  logic                    cfg_wr,
  input  logic [31:0]             cfg_wdata,
  input  logic                    cfg_rd,
  output logic [31:0]             cfg_rdata
);

  localparam logic [15:0] PORT_BASE = 16'h0100;

  logic [PORTS-1:0][HANDLE_BITS:0] pages;
  logic [PORTS-1:0][HANDLE_BITS:0] xoff;
  logic [PORTS-1:0][HANDLE_BITS:0] xon;
  logic [PORTS-1:0][HANDLE_BITS:0] headroom;
  logic [PORTS-1:0][HANDLE_BITS+1:0] limit;

  // --------------------------------------------------------------------------
  // Register writes
  // --------------------------------------------------------------------------
  // The bus is registered here first and decoded on the way, because it is
  // driven from across the die. A read still returns in the cycle the
  // register file expects. The write data is loaded on a port register
  // write only, which keeps it apart from the bus registers of the other
  // blocks.
  logic [PORTS-1:0]     write_xoff;
  logic [PORTS-1:0]     write_xon;
  logic [PORTS-1:0]     write_headroom;
  logic [PORTS-1:0]     read_xoff;
  logic [PORTS-1:0]     read_xon;
  logic [PORTS-1:0]     read_headroom;
  logic [PORTS-1:0]     read_pages;
  logic [HANDLE_BITS:0] bus_wdata;
  logic                 port_hit;
  logic [PORTS-1:0]     port_onehot;

  assign port_hit = cfg_addr[15:8] == PORT_BASE[15:8];

  always_comb begin
    port_onehot = '0;
    port_onehot[cfg_addr[7:5]] = port_hit;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_xoff     <= '0;
      write_xon      <= '0;
      write_headroom <= '0;
      read_xoff      <= '0;
      read_xon       <= '0;
      read_headroom  <= '0;
      read_pages     <= '0;
      bus_wdata      <= '0;
    end else begin
      write_xoff     <= (cfg_wr && cfg_addr[4:0] == 5'h01) ? port_onehot : '0;
      write_xon      <= (cfg_wr && cfg_addr[4:0] == 5'h02) ? port_onehot : '0;
      write_headroom <= (cfg_wr && cfg_addr[4:0] == 5'h03) ? port_onehot : '0;
      read_xoff      <= (cfg_rd && cfg_addr[4:0] == 5'h01) ? port_onehot : '0;
      read_xon       <= (cfg_rd && cfg_addr[4:0] == 5'h02) ? port_onehot : '0;
      read_headroom  <= (cfg_rd && cfg_addr[4:0] == 5'h03) ? port_onehot : '0;
      read_pages     <= (cfg_rd && cfg_addr[4:0] == 5'h05) ? port_onehot : '0;
      if (cfg_wr && port_hit)
        bus_wdata <= cfg_wdata[HANDLE_BITS:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        xoff[p]     <= (HANDLE_BITS+1)'(XOFF_DEFAULT);
        xon[p]      <= (HANDLE_BITS+1)'(XON_DEFAULT);
        headroom[p] <= (HANDLE_BITS+1)'(HEADROOM_DEFAULT);
      end
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (write_xoff[p])     xoff[p]     <= bus_wdata;
        if (write_xon[p])      xon[p]      <= bus_wdata;
        if (write_headroom[p]) headroom[p] <= bus_wdata;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Page counts and pause levels
  // --------------------------------------------------------------------------
  logic       alloc_q;
  logic [2:0] alloc_port_q;
  logic       freed_q;
  logic [2:0] freed_port_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_q      <= 1'b0;
      alloc_port_q <= '0;
      freed_q      <= 1'b0;
      freed_port_q <= '0;
    end else begin
      alloc_q      <= alloc_valid;
      alloc_port_q <= alloc_port;
      freed_q      <= freed_valid;
      freed_port_q <= freed_port;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pages      <= '0;
      limit      <= '0;
      allow      <= '0;
      pause_xoff <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        pages[p] <= pages[p]
                  + (HANDLE_BITS+1)'(alloc_q && alloc_port_q == 3'(p))
                  - (HANDLE_BITS+1)'(freed_q && freed_port_q == 3'(p));
        limit[p] <= {1'b0, xoff[p]} + {1'b0, headroom[p]};
        allow[p] <= {1'b0, pages[p]} < limit[p];
        if (pages[p] >= xoff[p])
          pause_xoff[p] <= 1'b1;
        else if (pages[p] <= xon[p])
          pause_xoff[p] <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Register reads
  // --------------------------------------------------------------------------
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    for (int p = 0; p < PORTS; p++)
      read_data |= ({32{read_xoff[p]}} & 32'(xoff[p]))
                 | ({32{read_xon[p]}} & 32'(xon[p]))
                 | ({32{read_headroom[p]}} & 32'(headroom[p]))
                 | ({32{read_pages[p]}} & 32'(pages[p]));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) cfg_rdata <= '0;
    else        cfg_rdata <= read_data;
  end

endmodule

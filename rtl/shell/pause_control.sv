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
  logic       port_hit;
  logic [2:0] port_sel;
  logic [4:0] port_reg;

  assign port_hit = cfg_addr[15:8] == PORT_BASE[15:8];
  assign port_sel = cfg_addr[7:5];
  assign port_reg = cfg_addr[4:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        xoff[p]     <= (HANDLE_BITS+1)'(XOFF_DEFAULT);
        xon[p]      <= (HANDLE_BITS+1)'(XON_DEFAULT);
        headroom[p] <= (HANDLE_BITS+1)'(HEADROOM_DEFAULT);
      end
    end else if (cfg_wr && port_hit) begin
      case (port_reg)
        5'h01: xoff[port_sel]     <= cfg_wdata[HANDLE_BITS:0];
        5'h02: xon[port_sel]      <= cfg_wdata[HANDLE_BITS:0];
        5'h03: headroom[port_sel] <= cfg_wdata[HANDLE_BITS:0];
        default: ;
      endcase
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
  logic        read_q;
  logic [31:0] read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q    <= 1'b0;
      read_data <= '0;
      cfg_rdata <= '0;
    end else begin
      read_q    <= cfg_rd && port_hit;
      read_data <= '0;
      case (port_reg)
        5'h01: read_data <= 32'(xoff[port_sel]);
        5'h02: read_data <= 32'(xon[port_sel]);
        5'h03: read_data <= 32'(headroom[port_sel]);
        5'h05: read_data <= 32'(pages[port_sel]);
        default: ;
      endcase
      cfg_rdata <= read_q ? read_data : '0;
    end
  end

endmodule

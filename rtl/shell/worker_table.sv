// ============================================================================
// worker_table.sv : worker MAC, IPv4 address and UDP port
// ============================================================================

module worker_table
  import rpc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // parser lookup, one cycle
  input  logic [5:0]  parse_worker,
  output logic [15:0] parse_udp_port,

  // rewriter lookup, one cycle
  input  logic [5:0]  egress_worker,
  output logic [47:0] egress_mac,
  output logic [31:0] egress_ip,
  output logic [15:0] egress_ip_sum,   // one's complement sum of the two IPv4 halves
  output logic [15:0] egress_udp_port,

  input  logic [15:0] cfg_addr,
  input  logic        cfg_wr,
  input  logic [31:0] cfg_wdata,
  input  logic        cfg_rd,
  output logic [31:0] cfg_rdata
);

  localparam logic [7:0] TABLE_PAGE = 8'h02;

  logic [15:0] mac_high_mem [WORKERS];
  logic [31:0] mac_low_mem  [WORKERS];
  logic [31:0] ip_mem       [WORKERS];
  logic [15:0] ip_sum_mem   [WORKERS];
  logic [15:0] udp_mem      [WORKERS];

  // --------------------------------------------------------------------------
  // Writes, one cycle behind the bus
  // --------------------------------------------------------------------------
  logic        write_q;
  logic [5:0]  write_worker;
  logic [1:0]  write_word;
  logic [31:0] write_data;
  logic [16:0] half_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q      <= 1'b0;
      write_worker <= '0;
      write_word   <= '0;
      write_data   <= '0;
    end else begin
      write_q      <= cfg_wr && cfg_addr[15:8] == TABLE_PAGE;
      write_worker <= cfg_addr[7:2];
      write_word   <= cfg_addr[1:0];
      write_data   <= cfg_wdata;
    end
  end

  assign half_sum = {1'b0, write_data[31:16]} + {1'b0, write_data[15:0]};

  always_ff @(posedge clk) begin
    if (write_q) begin
      case (write_word)
        2'd0: mac_high_mem[write_worker] <= write_data[15:0];
        2'd1: mac_low_mem[write_worker]  <= write_data;
        2'd2: begin
          ip_mem[write_worker]     <= write_data;
          ip_sum_mem[write_worker] <= half_sum[15:0] + 16'(half_sum[16]);
        end
        default: udp_mem[write_worker] <= write_data[15:0];
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Lookups
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    parse_udp_port  <= udp_mem[parse_worker];
    egress_mac      <= {mac_high_mem[egress_worker], mac_low_mem[egress_worker]};
    egress_ip       <= ip_mem[egress_worker];
    egress_ip_sum   <= ip_sum_mem[egress_worker];
    egress_udp_port <= udp_mem[egress_worker];
  end

  // --------------------------------------------------------------------------
  // Register reads
  // --------------------------------------------------------------------------
  logic        read_q;
  logic [31:0] read_data;

  always_ff @(posedge clk) begin
    case (cfg_addr[1:0])
      2'd0:    read_data <= 32'(mac_high_mem[cfg_addr[7:2]]);
      2'd1:    read_data <= mac_low_mem[cfg_addr[7:2]];
      2'd2:    read_data <= ip_mem[cfg_addr[7:2]];
      default: read_data <= 32'(udp_mem[cfg_addr[7:2]]);
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q    <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      read_q    <= cfg_rd && cfg_addr[15:8] == TABLE_PAGE;
      cfg_rdata <= read_q ? read_data : '0;
    end
  end

endmodule

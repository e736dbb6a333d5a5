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

  // rewriter lookup, two cycles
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

  // --------------------------------------------------------------------------
  // cfg bus stage
  // --------------------------------------------------------------------------
  // The bus comes from the register file's first stage, which may be across
  // the die, and lands here in flops. Each block has its own copy, kept apart
  // so that it is placed by the block. The register file allows for this
  // stage in its read pipeline. The table page is decoded into the strobes
  // on their way in, because the read decode after the stage would otherwise
  // take five levels of logic.
  localparam logic [7:0] TABLE_PAGE = 8'h02;

  logic [7:0]   cfg_addr_q;
  logic         table_wr_q;
  logic         table_rd_q;
  logic [31:0]  cfg_wdata_q;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_wr_q <= 1'b0;
      table_rd_q <= 1'b0;
    end else begin
      table_wr_q <= cfg_wr && cfg_addr[15:8] == TABLE_PAGE;
      table_rd_q <= cfg_rd && cfg_addr[15:8] == TABLE_PAGE;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    cfg_addr_q  <= cfg_addr[7:0];
    cfg_wdata_q <= cfg_wdata;
  end

  // --------------------------------------------------------------------------
  // Bus register
  // --------------------------------------------------------------------------
  // Address and data are loaded only on a write to the table, which keeps
  // them apart from the bus registers of the other blocks.
  logic        write_q;
  logic [5:0]  write_worker;
  logic [1:0]  write_word;
  logic [31:0] write_data;
  logic        write_hit;

  assign write_hit = table_wr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) write_q <= 1'b0;
    else        write_q <= write_hit;
  end

  always_ff @(posedge clk) begin
    if (write_hit) begin
      write_worker <= cfg_addr_q[7:2];
      write_word   <= cfg_addr_q[1:0];
      write_data   <= cfg_wdata_q;
    end
  end

  // --------------------------------------------------------------------------
  // Write registers, one set per copy
  // --------------------------------------------------------------------------
  // Each read port has its own copy of the table in distributed RAM, placed
  // beside its reader. The copies get their own write registers, because one
  // set driving all of them spread over the die and missed 8 ns. Each set is
  // loaded under a different condition, since synthesis merges registers
  // that are loaded alike and the sets would become one again.
  logic        table_write;
  logic [5:0]  egress_worker_q;
  logic [1:0]  egress_word;
  logic [31:0] egress_data;
  logic        parse_write;
  logic [5:0]  parse_worker_q;
  logic [15:0] parse_data;
  logic [5:0]  host_worker;
  logic [1:0]  host_word;
  logic [31:0] host_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_write <= 1'b0;
      parse_write <= 1'b0;
    end else begin
      table_write <= write_q;
      parse_write <= write_q && write_word == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (write_q) begin
      egress_worker_q <= write_worker;
      egress_word     <= write_word;
      egress_data     <= write_data;
    end
    if (write_q && write_word == 2'd3) begin
      parse_worker_q <= write_worker;
      parse_data     <= write_data[15:0];
    end
    host_worker <= write_worker;
    host_word   <= write_word;
    host_data   <= write_data;
  end

  // The sum of the address halves is folded a cycle after it is added, and
  // written a cycle after the address itself.
  logic        sum_write;
  logic [5:0]  sum_worker;
  logic [16:0] half_sum;
  logic        fold_write;
  logic [5:0]  fold_worker;
  logic [15:0] folded_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_write   <= 1'b0;
      sum_worker  <= '0;
      half_sum    <= '0;
      fold_write  <= 1'b0;
      fold_worker <= '0;
      folded_sum  <= '0;
    end else begin
      sum_write   <= write_q && write_word == 2'd2;
      sum_worker  <= write_worker;
      half_sum    <= {1'b0, write_data[31:16]} + {1'b0, write_data[15:0]};
      fold_write  <= sum_write;
      fold_worker <= sum_worker;
      folded_sum  <= half_sum[15:0] + 16'(half_sum[16]);
    end
  end

  // --------------------------------------------------------------------------
  // Rewriter copy
  // --------------------------------------------------------------------------
  // Distributed RAM is asked for in every copy, because a registered
  // address would otherwise take block RAMs.
  (* ram_style = "distributed" *) logic [15:0] mac_high_mem [WORKERS];
  (* ram_style = "distributed" *) logic [31:0] mac_low_mem  [WORKERS];
  (* ram_style = "distributed" *) logic [31:0] ip_mem       [WORKERS];
  (* ram_style = "distributed" *) logic [15:0] ip_sum_mem   [WORKERS];
  (* ram_style = "distributed" *) logic [15:0] udp_mem      [WORKERS];

  always_ff @(posedge clk) begin
    if (table_write) begin
      case (egress_word)
        2'd0:    mac_high_mem[egress_worker_q] <= egress_data[15:0];
        2'd1:    mac_low_mem[egress_worker_q]  <= egress_data;
        2'd2:    ip_mem[egress_worker_q]       <= egress_data;
        default: udp_mem[egress_worker_q]      <= egress_data[15:0];
      endcase
    end
    if (fold_write)
      ip_sum_mem[fold_worker] <= folded_sum;
  end

  // The lookup address is registered beside the memories first.
  logic [5:0] lookup_worker;

  always_ff @(posedge clk) begin
    lookup_worker   <= egress_worker;
    egress_mac      <= {mac_high_mem[lookup_worker], mac_low_mem[lookup_worker]};
    egress_ip       <= ip_mem[lookup_worker];
    egress_ip_sum   <= ip_sum_mem[lookup_worker];
    egress_udp_port <= udp_mem[lookup_worker];
  end

  // --------------------------------------------------------------------------
  // Parser copy
  // --------------------------------------------------------------------------
  (* ram_style = "distributed" *) logic [15:0] parse_udp_mem [WORKERS];

  always_ff @(posedge clk) begin
    if (parse_write)
      parse_udp_mem[parse_worker_q] <= parse_data;
    parse_udp_port <= parse_udp_mem[parse_worker];
  end

  // --------------------------------------------------------------------------
  // Register reads
  // --------------------------------------------------------------------------
  // The read address is registered first, because the bus is driven from
  // across the die, in one copy for each word loaded on reads of that word
  // only. The answer still comes two cycles after table_rd_q.
  (* ram_style = "distributed" *) logic [15:0] host_mac_high_mem [WORKERS];
  (* ram_style = "distributed" *) logic [31:0] host_mac_low_mem  [WORKERS];
  (* ram_style = "distributed" *) logic [31:0] host_ip_mem       [WORKERS];
  (* ram_style = "distributed" *) logic [15:0] host_udp_mem      [WORKERS];
  logic [3:0]      read_hit;
  logic [3:0]      read_q;
  logic [3:0][5:0] read_worker;
  logic [31:0]     read_data;

  always_ff @(posedge clk) begin
    if (table_write) begin
      case (host_word)
        2'd0:    host_mac_high_mem[host_worker] <= host_data[15:0];
        2'd1:    host_mac_low_mem[host_worker]  <= host_data;
        2'd2:    host_ip_mem[host_worker]       <= host_data;
        default: host_udp_mem[host_worker]      <= host_data[15:0];
      endcase
    end
  end

  always_comb begin
    read_hit = '0;
    read_hit[cfg_addr_q[1:0]] = table_rd_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) read_q <= '0;
    else        read_q <= read_hit;
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < 4; w++)
      if (read_hit[w])
        read_worker[w] <= cfg_addr_q[7:2];
  end

  assign read_data = ({32{read_q[0]}} & 32'(host_mac_high_mem[read_worker[0]]))
                   | ({32{read_q[1]}} & host_mac_low_mem[read_worker[1]])
                   | ({32{read_q[2]}} & host_ip_mem[read_worker[2]])
                   | ({32{read_q[3]}} & 32'(host_udp_mem[read_worker[3]]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) cfg_rdata <= '0;
    else        cfg_rdata <= read_data;
  end

endmodule

// ============================================================================
// pause_control.sv : shared pool accounting, pause and overload levels
// ============================================================================

module pause_control
  import rpc_pkg::*;
#(
  parameter int SHIFT_DEFAULT       = 1,
  parameter int XON_GAP_DEFAULT     = 16,
  parameter int HEADROOM_DEFAULT    = 48,
  parameter int QUEUE_LIMIT_DEFAULT = 24
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // pages taken and freed, counted against the receiving port
  input  logic                    alloc_valid,
  input  logic [2:0]              alloc_port,
  input  logic                    freed_valid,
  input  logic [2:0]              freed_port,

  // frames entering and leaving the egress queues
  input  logic                    enq_valid,
  input  logic [2:0]              enq_port,
  input  logic [3:0]              enq_pages,
  input  logic                    deq_valid,
  input  logic [2:0]              deq_port,
  input  logic [3:0]              deq_pages,

  // a byte left a port's egress reader, and no frame waits in its queue
  input  logic [PORTS-1:0]        egress_sent,
  input  logic [PORTS-1:0]        egress_drained,

  output logic [PORTS-1:0]        allow,        // the port may take a page
  output logic [PORTS-1:0]        pause_xoff,
  output logic [PORTS-1:0]        overload,

  input  logic [15:0]             cfg_addr,
  input  logic                    cfg_wr,
  input  logic [31:0]             cfg_wdata,
  input  logic                    cfg_rd,
  output logic [31:0]             cfg_rdata
);

  // --------------------------------------------------------------------------
  // cfg bus stage
  // --------------------------------------------------------------------------
  // The bus comes from the register file's first stage, which may be across
  // the die, and lands here in flops with no logic before them. Each block
  // has its own copy, kept apart so that it is placed by the block. The
  // register file allows for this stage in its read pipeline.
  logic [15:0]  cfg_addr_q;
  logic         cfg_wr_q;
  logic         cfg_rd_q;
  logic [31:0]  cfg_wdata_q;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_wr_q <= 1'b0;
      cfg_rd_q <= 1'b0;
    end else begin
      cfg_wr_q <= cfg_wr;
      cfg_rd_q <= cfg_rd;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    cfg_addr_q  <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
  end

  localparam int COUNT_BITS     = HANDLE_BITS + 1;
  localparam int LEVEL_BITS     = COUNT_BITS + 3;
  localparam int HEADROOM_MIN   = 48;
  localparam int HEADROOM_MAX   = 96;

  // Each port's reserve holds its headroom and two pages more: the page that
  // a port holding none may take before it is held off, and one page taken
  // in the cycles between a threshold crossing and its XOFF.
  localparam int RESERVE_EXTRA  = 2;

  // --------------------------------------------------------------------------
  // Register bus
  // --------------------------------------------------------------------------
  // The bus is registered here first and decoded on the way, because it is
  // driven from across the die. A read still returns in the cycle the
  // register file expects. The write data is loaded on a write to this
  // block only, which keeps it apart from the bus registers of the others.
  logic                   global_hit;
  logic                   port_hit;
  logic [PORTS-1:0]       port_onehot;
  logic                   write_shift;
  logic                   write_gap;
  logic                   write_headroom;
  logic [PORTS-1:0]       write_limit;
  logic                   read_shift;
  logic                   read_gap;
  logic                   read_headroom;
  logic                   read_threshold;
  logic                   read_shared;
  logic [PORTS-1:0]       read_limit;
  logic [PORTS-1:0]       read_pages;
  logic [PORTS-1:0]       read_queued;
  logic [COUNT_BITS-1:0]  bus_wdata;
  logic                   bus_wide;

  assign global_hit = cfg_addr_q[15:4] == 12'h001;
  assign port_hit   = cfg_addr_q[15:8] == 8'h01;

  always_comb begin
    port_onehot = '0;
    port_onehot[cfg_addr_q[7:5]] = port_hit;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_shift    <= 1'b0;
      write_gap      <= 1'b0;
      write_headroom <= 1'b0;
      write_limit    <= '0;
      read_shift     <= 1'b0;
      read_gap       <= 1'b0;
      read_headroom  <= 1'b0;
      read_threshold <= 1'b0;
      read_shared    <= 1'b0;
      read_limit     <= '0;
      read_pages     <= '0;
      read_queued    <= '0;
      bus_wdata      <= '0;
      bus_wide       <= 1'b0;
    end else begin
      write_shift    <= cfg_wr_q && global_hit && cfg_addr_q[3:0] == 4'h0;
      write_gap      <= cfg_wr_q && global_hit && cfg_addr_q[3:0] == 4'h1;
      write_headroom <= cfg_wr_q && global_hit && cfg_addr_q[3:0] == 4'h2;
      write_limit    <= (cfg_wr_q && cfg_addr_q[4:0] == 5'h04) ? port_onehot : '0;
      read_shift     <= cfg_rd_q && global_hit && cfg_addr_q[3:0] == 4'h0;
      read_gap       <= cfg_rd_q && global_hit && cfg_addr_q[3:0] == 4'h1;
      read_headroom  <= cfg_rd_q && global_hit && cfg_addr_q[3:0] == 4'h2;
      read_threshold <= cfg_rd_q && global_hit && cfg_addr_q[3:0] == 4'h3;
      read_shared    <= cfg_rd_q && global_hit && cfg_addr_q[3:0] == 4'h4;
      read_limit     <= (cfg_rd_q && cfg_addr_q[4:0] == 5'h04) ? port_onehot : '0;
      read_pages     <= (cfg_rd_q && cfg_addr_q[4:0] == 5'h05) ? port_onehot : '0;
      read_queued    <= (cfg_rd_q && cfg_addr_q[4:0] == 5'h07) ? port_onehot : '0;
      if (cfg_wr_q && (port_hit || global_hit)) begin
        bus_wdata <= cfg_wdata_q[COUNT_BITS-1:0];
        bus_wide  <= cfg_wdata_q[31:COUNT_BITS] != '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  // A headroom write is held until no page is in use, because the reserve it
  // sets is only safe to move while the buffer is empty.
  logic [1:0]            shift;
  logic [7:0]            xon_gap;
  logic [6:0]            headroom;
  logic [6:0]            headroom_next;
  logic [PORTS-1:0][COUNT_BITS-1:0] queue_limit;
  logic [COUNT_BITS-1:0] total;
  logic [COUNT_BITS-1:0] shared;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift         <= 2'(SHIFT_DEFAULT);
      xon_gap       <= 8'(XON_GAP_DEFAULT);
      headroom      <= 7'(HEADROOM_DEFAULT);
      headroom_next <= 7'(HEADROOM_DEFAULT);
      queue_limit   <= {PORTS{COUNT_BITS'(QUEUE_LIMIT_DEFAULT)}};
      shared        <= COUNT_BITS'(PAGES - PORTS * (HEADROOM_DEFAULT + RESERVE_EXTRA));
    end else begin
      if (write_shift)
        shift <= (bus_wide || bus_wdata > COUNT_BITS'(3)) ? 2'd3 : bus_wdata[1:0];
      if (write_gap)
        xon_gap <= (bus_wide || bus_wdata > COUNT_BITS'(255)) ? 8'd255 : bus_wdata[7:0];
      if (write_headroom) begin
        if (bus_wide || bus_wdata > COUNT_BITS'(HEADROOM_MAX))
          headroom_next <= 7'(HEADROOM_MAX);
        else if (bus_wdata < COUNT_BITS'(HEADROOM_MIN))
          headroom_next <= 7'(HEADROOM_MIN);
        else
          headroom_next <= bus_wdata[6:0];
      end
      if (total == '0)
        headroom <= headroom_next;
      shared <= COUNT_BITS'(PAGES) - {headroom + 7'(RESERVE_EXTRA), 3'd0};
      for (int p = 0; p < PORTS; p++)
        if (write_limit[p])
          queue_limit[p] <= bus_wide ? '1 : bus_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Page counts
  // --------------------------------------------------------------------------
  logic                  alloc_q;
  logic [2:0]            alloc_port_q;
  logic                  freed_q;
  logic [2:0]            freed_port_q;
  logic                  enq_q;
  logic [2:0]            enq_port_q;
  logic [3:0]            enq_pages_q;
  logic                  deq_q;
  logic [2:0]            deq_port_q;
  logic [3:0]            deq_pages_q;
  logic [PORTS-1:0][COUNT_BITS-1:0] pages;
  logic [PORTS-1:0][COUNT_BITS-1:0] queued;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_q      <= 1'b0;
      alloc_port_q <= '0;
      freed_q      <= 1'b0;
      freed_port_q <= '0;
      enq_q        <= 1'b0;
      enq_port_q   <= '0;
      enq_pages_q  <= '0;
      deq_q        <= 1'b0;
      deq_port_q   <= '0;
      deq_pages_q  <= '0;
    end else begin
      alloc_q      <= alloc_valid;
      alloc_port_q <= alloc_port;
      freed_q      <= freed_valid;
      freed_port_q <= freed_port;
      enq_q        <= enq_valid;
      enq_port_q   <= enq_port;
      enq_pages_q  <= enq_pages;
      deq_q        <= deq_valid;
      deq_port_q   <= deq_port;
      deq_pages_q  <= deq_pages;
    end
  end

  // A page taken by a port under XOFF is held in its reserve, and a page
  // freed by a port with reserve pages leaves the reserve first. Only the
  // other pages, counted in shared_used, set the threshold, so the headroom
  // that held-off ports take never holds off the others.
  logic [PORTS-1:0][6:0]             reserve;
  logic [PORTS-1:0]                  reserve_held;
  logic                              to_shared;
  logic                              from_shared;
  logic [COUNT_BITS-1:0]             shared_used;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pages        <= '0;
      queued       <= '0;
      total        <= '0;
      reserve      <= '0;
      reserve_held <= '0;
      to_shared    <= 1'b0;
      from_shared  <= 1'b0;
      shared_used  <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        logic       taken_here;
        logic       freed_here;
        logic [6:0] reserve_next;
        taken_here   = alloc_q && alloc_port_q == 3'(p) && pause_xoff[p];
        freed_here   = freed_q && freed_port_q == 3'(p) && reserve_held[p];
        reserve_next = reserve[p] + 7'(taken_here) - 7'(freed_here);

        pages[p]  <= pages[p]
                   + COUNT_BITS'(alloc_q && alloc_port_q == 3'(p))
                   - COUNT_BITS'(freed_q && freed_port_q == 3'(p));
        queued[p] <= queued[p]
                   + ((enq_q && enq_port_q == 3'(p)) ? COUNT_BITS'(enq_pages_q) : '0)
                   - ((deq_q && deq_port_q == 3'(p)) ? COUNT_BITS'(deq_pages_q) : '0);
        reserve[p]      <= reserve_next;
        reserve_held[p] <= reserve_next != '0;
      end
      total       <= total + COUNT_BITS'(alloc_q) - COUNT_BITS'(freed_q);
      to_shared   <= alloc_q && !pause_xoff[alloc_port_q];
      from_shared <= freed_q && !reserve_held[freed_port_q];
      shared_used <= shared_used + COUNT_BITS'(to_shared) - COUNT_BITS'(from_shared);
    end
  end

  // --------------------------------------------------------------------------
  // Threshold
  // --------------------------------------------------------------------------
  // The release levels T - XON_GAP and QUEUE_LIMIT - XON_GAP are kept as
  // registers, with a flag where the gap is the larger, so that each level
  // below is a single comparison.
  logic [COUNT_BITS-1:0]             free_shared;
  logic [LEVEL_BITS-1:0]             threshold;
  logic [LEVEL_BITS-1:0]             release_level;
  logic                              release_none;
  logic [PORTS-1:0][COUNT_BITS-1:0]  limit_release;
  logic [PORTS-1:0]                  limit_none;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_shared   <= '0;
      threshold     <= '0;
      release_level <= '0;
      release_none  <= 1'b1;
      limit_release <= '0;
      limit_none    <= '0;
    end else begin
      free_shared   <= (shared_used < shared) ? shared - shared_used : '0;
      threshold     <= LEVEL_BITS'(free_shared) << shift;
      release_level <= threshold - LEVEL_BITS'(xon_gap);
      release_none  <= threshold < LEVEL_BITS'(xon_gap);
      for (int p = 0; p < PORTS; p++) begin
        limit_release[p] <= queue_limit[p] - COUNT_BITS'(xon_gap);
        limit_none[p]    <= queue_limit[p] < COUNT_BITS'(xon_gap);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Held egress ports
  // --------------------------------------------------------------------------
  // A port whose queue holds pages while its reader sends nothing for 1,024
  // cycles is held by its link partner, because a busy reader waits at most
  // for a release and a gap between frames. It stays congested until its
  // queue is empty.
  logic [PORTS-1:0]      sent_q;
  logic [PORTS-1:0]      drained_q;
  logic [PORTS-1:0]      queue_empty;
  logic [PORTS-1:0][9:0] quiet;
  logic [PORTS-1:0]      congested;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_q      <= '0;
      drained_q   <= '0;
      queue_empty <= '1;
      quiet       <= '0;
      congested   <= '0;
    end else begin
      sent_q    <= egress_sent;
      drained_q <= egress_drained;
      for (int p = 0; p < PORTS; p++) begin
        queue_empty[p] <= queued[p] == '0;
        if (sent_q[p] || queue_empty[p])
          quiet[p] <= '0;
        else if (quiet[p] != '1)
          quiet[p] <= quiet[p] + 10'd1;
        if (queue_empty[p])
          congested[p] <= 1'b0;
        else if (quiet[p] == '1)
          congested[p] <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pause, headroom and overload levels
  // --------------------------------------------------------------------------
  // A port is held off when the pages it received, or the pages queued to
  // leave through it, reach the threshold, or while it is congested and
  // overloaded, and never while it holds none. It is released only with an
  // empty reserve, and while held off it may hold HEADROOM_PAGES pages
  // there. The overload level is also released when no frame waits behind
  // the ones the reader holds, because those cannot be steered away. The
  // comparisons are registered before they set the levels.
  logic [PORTS-1:0]      xoff_set;
  logic [PORTS-1:0]      xon_ready;
  logic [PORTS-1:0]      over_limit;
  logic [PORTS-1:0]      under_limit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xoff_set    <= '0;
      xon_ready   <= '0;
      over_limit  <= '0;
      under_limit <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        logic [LEVEL_BITS-1:0] received;
        logic [LEVEL_BITS-1:0] waiting;
        received = LEVEL_BITS'(pages[p]);
        waiting  = LEVEL_BITS'(queued[p]);

        xoff_set[p]    <= pages[p] != '0 && (received >= threshold || waiting >= threshold
                                            || (congested[p] && overload[p]));
        xon_ready[p]   <= !release_none && received <= release_level && waiting <= release_level
                       && !(congested[p] && overload[p]);
        over_limit[p]  <= queued[p] > queue_limit[p];
        under_limit[p] <= (!limit_none[p] && queued[p] <= limit_release[p]) || drained_q[p];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pause_xoff <= '0;
      allow      <= '1;
      overload   <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (xoff_set[p])
          pause_xoff[p] <= 1'b1;
        else if (xon_ready[p] && !reserve_held[p])
          pause_xoff[p] <= 1'b0;

        allow[p] <= !pause_xoff[p] || reserve[p] < headroom;

        if (over_limit[p])
          overload[p] <= 1'b1;
        else if (under_limit[p])
          overload[p] <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Register reads
  // --------------------------------------------------------------------------
  logic [31:0] read_data;

  always_comb begin
    read_data = ({32{read_shift}} & 32'(shift))
              | ({32{read_gap}} & 32'(xon_gap))
              | ({32{read_headroom}} & 32'(headroom_next))
              | ({32{read_threshold}} & 32'(threshold))
              | ({32{read_shared}} & 32'(shared));
    for (int p = 0; p < PORTS; p++)
      read_data |= ({32{read_limit[p]}} & 32'(queue_limit[p]))
                 | ({32{read_pages[p]}} & 32'(pages[p]))
                 | ({32{read_queued[p]}} & 32'(queued[p]));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) cfg_rdata <= '0;
    else        cfg_rdata <= read_data;
  end

endmodule

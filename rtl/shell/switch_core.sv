// ============================================================================
// switch_core.sv : clk_sys packet path between MACs and engine
// ============================================================================

module switch_core
  import rpc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [CORE_RESETS-1:0]        rst_unit_n,

  // receive FIFO read side
  input  logic [PORTS-1:0][8:0]         rx_word,
  input  logic [PORTS-1:0]              rx_valid,
  output logic [PORTS-1:0]              rx_ready,

  // transmit byte streams, one credit back per byte
  output logic [PORTS-1:0][7:0]         tx_data,
  output logic [PORTS-1:0]              tx_valid,
  output logic [PORTS-1:0]              tx_last,
  input  logic [PORTS-1:0]              tx_credit,
  output logic [PORTS-1:0]              pause_xoff,

  // engine
  output logic                          op_valid,
  output packet_op_t                    op,
  input  logic                          op_ready,
  input  logic                          dec_valid,
  input  decision_t                     dec,
  output logic                          dec_ready,
  input  logic                          engine_reset_seen,

  input  logic [PORTS-1:0]              port_up,
  output logic [PORTS-1:0]              port_overload,
  output logic [PORTS-1:0]              port_enable,

  // register bus
  input  logic [15:0]                   cfg_addr,
  input  logic                          cfg_wr,
  input  logic [31:0]                   cfg_wdata,
  input  logic                          cfg_rd,
  output logic [31:0]                   cfg_rdata,

  input  logic [47:0]                   switch_mac,
  input  logic [15:0]                   rpc_udp_port,

  // counter events, added by counter_bank
  output logic                          rx_counted,
  output logic [2:0]                    rx_counted_port,
  output logic                          rx_counted_rpc,
  output logic                          drop_counted,
  output logic [2:0]                    drop_counted_port,
  output drop_cause_t                   drop_counted_cause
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
  logic [8:0]   cfg_wdata_q;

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
    cfg_wdata_q <= cfg_wdata[8:0];
  end

  // --------------------------------------------------------------------------
  // Unit resets
  // --------------------------------------------------------------------------
  // Each unit, egress reader and parser port has a copy of the core reset of
  // its own, made in clock_reset and released on the same edge as rst_n. The
  // package numbers them.

  logic rst_parser_n;
  logic rst_pages_n;
  logic rst_pause_n;
  logic rst_queue_n;

  assign rst_parser_n = rst_unit_n[RESET_PARSER];
  assign rst_pages_n  = rst_unit_n[RESET_PAGES];
  assign rst_pause_n  = rst_unit_n[RESET_PAUSE];
  assign rst_queue_n  = rst_unit_n[RESET_QUEUE];

  localparam logic [1:0] KIND_REQUEST   = 2'd1;
  localparam logic [1:0] KIND_RESPONSE  = 2'd2;
  localparam logic [1:0] KIND_CONTROL   = 2'd3;
  localparam logic [1:0] REWRITE_SOURCE = 2'b01;
  localparam logic [1:0] REWRITE_WORKER = 2'b11;
  localparam int         OP_DEPTH       = 1024;
  localparam int         OUT_DEPTH      = 64;
  localparam int         RELEASE_DEPTH  = 8;

  // ==========================================================================
  // Port registers
  // ==========================================================================
  logic [PORTS-1:0]       forward_other;
  logic [PORTS-1:0][2:0]  default_port;
  logic [PORTS-1:0][9:0]  queue_depth;
  logic [PORTS-1:0][9:0]  depth_read;
  logic [PORTS-1:0]       queue_drained;

  // The bus stage above is decoded into one strobe flop per port, because
  // the port registers lie by their port slices. A read still returns in the
  // cycle the register file expects. The write data is loaded on a write
  // only.
  logic [PORTS-1:0] write_config;
  logic [PORTS-1:0] read_config;
  logic [PORTS-1:0] read_depth;
  logic [8:0]       bus_wdata;
  logic             port_hit;
  logic [PORTS-1:0] port_onehot;

  assign port_hit = cfg_addr_q[15:8] == 8'h01;

  always_comb begin
    port_onehot = '0;
    port_onehot[cfg_addr_q[7:5]] = port_hit;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_config <= '0;
      read_config  <= '0;
      read_depth   <= '0;
      bus_wdata    <= '0;
    end else begin
      write_config <= (cfg_wr_q && cfg_addr_q[4:0] == 5'h00) ? port_onehot : '0;
      read_config  <= (cfg_rd_q && cfg_addr_q[4:0] == 5'h00) ? port_onehot : '0;
      read_depth   <= (cfg_rd_q && cfg_addr_q[4:0] == 5'h06) ? port_onehot : '0;
      if (cfg_wr_q)
        bus_wdata <= cfg_wdata_q[8:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_other <= '0;
      default_port  <= '0;
      port_enable   <= '1;
    end else begin
      for (int p = 0; p < PORTS; p++)
        if (write_config[p]) begin
          forward_other[p] <= bus_wdata[0];
          default_port[p]  <= bus_wdata[3:1];
          port_enable[p]   <= bus_wdata[8];
        end
    end
  end

  // The queue depths are read from a local copy one cycle old, so the read
  // multiplexer does not wait on the eight queues across the die.
  logic [31:0] core_read_data;
  logic [31:0] core_rdata;
  logic [31:0] pause_rdata;
  logic [31:0] table_rdata;

  always_ff @(posedge clk)
    depth_read <= queue_depth;

  always_comb
    for (int p = 0; p < PORTS; p++)
      queue_drained[p] = queue_depth[p] == '0;

  always_comb begin
    core_read_data = '0;
    for (int p = 0; p < PORTS; p++)
      core_read_data |= ({32{read_config[p]}} & {23'd0, port_enable[p], 4'd0,
                                                 default_port[p], forward_other[p]})
                      | ({32{read_depth[p]}} & 32'(depth_read[p]));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) core_rdata <= '0;
    else        core_rdata <= core_read_data;
  end

  assign cfg_rdata = core_rdata | pause_rdata | table_rdata;

  // ==========================================================================
  // Receive side
  // ==========================================================================
  logic [5:0]             lookup_worker;
  logic [15:0]            lookup_udp_port;
  logic                   alloc_valid;
  logic [HANDLE_BITS-1:0] alloc_page;
  logic                   alloc_take;
  logic [2:0]             alloc_port;
  logic                   link_en;
  logic [HANDLE_BITS-1:0] link_page;
  logic [HANDLE_BITS-1:0] link_next;
  logic [PORTS-1:0]       allow;
  logic                   buffer_wr_en;
  logic [12:0]            buffer_wr_addr;
  logic [143:0]           buffer_wr_data;
  logic                   done_valid;
  logic [1:0]             done_kind;
  logic [63:0]            done_key;
  route_tag_t             done_tag;
  logic [2:0]             done_port;
  logic [HANDLE_BITS-1:0] done_head;
  logic [6:0]             done_rows;
  logic                   parse_release_space;
  logic                   parse_release_valid;
  logic [HANDLE_BITS-1:0] parse_release_head;
  logic [3:0]             parse_release_pages;
  logic [2:0]             parse_release_port;
  drop_cause_t            parse_release_cause;
  logic                   count_valid;
  logic [2:0]             count_port;
  logic                   count_rpc;

  header_parser u_parser (
    .clk,
    .rst_n      (rst_parser_n),
    .rst_port_n (rst_unit_n[RESET_PARSER_PORT +: PORTS]),
    .rx_word, .rx_valid, .rx_ready,
    .rpc_udp_port,
    .lookup_worker, .lookup_udp_port,
    .alloc_valid, .alloc_page, .alloc_take, .alloc_port,
    .link_en, .link_page, .link_next,
    .allow,
    .wr_en          (buffer_wr_en),
    .wr_addr        (buffer_wr_addr),
    .wr_data        (buffer_wr_data),
    .done_valid, .done_kind, .done_key, .done_tag, .done_port, .done_head, .done_rows,
    .release_space  (parse_release_space),
    .release_valid  (parse_release_valid),
    .release_head   (parse_release_head),
    .release_pages  (parse_release_pages),
    .release_port   (parse_release_port),
    .release_cause  (parse_release_cause),
    .count_valid, .count_port, .count_rpc
  );

  // ==========================================================================
  // Pages, accounting and buffer
  // ==========================================================================
  logic                   free_valid;
  logic                   free_ready;
  logic [HANDLE_BITS-1:0] free_head;
  logic [3:0]             free_pages;
  logic [2:0]             free_port;
  drop_cause_t            free_cause;
  logic                   freed_valid;
  logic [2:0]             freed_port;
  logic                   drop_valid;
  logic [2:0]             drop_port;
  drop_cause_t            drop_cause;
  logic                   next_request;
  logic [HANDLE_BITS-1:0] next_addr;
  logic [HANDLE_BITS-1:0] next_page;

  page_allocator u_pages (
    .clk,
    .rst_n (rst_pages_n),
    .alloc_valid, .alloc_page, .alloc_take,
    .link_en, .link_page, .link_next,
    .next_request, .next_addr, .next_page,
    .free_valid, .free_ready, .free_head, .free_pages, .free_port, .free_cause,
    .freed_valid, .freed_port,
    .drop_valid, .drop_port, .drop_cause
  );

  // frames entering and leaving the egress queues
  logic                   enq_valid;
  logic [2:0]             enq_port;
  logic [HANDLE_BITS-1:0] enq_head;
  logic [1:0]             enq_rewrite;
  route_tag_t             enq_tag;
  logic [6:0]             enq_rows;
  logic                   deq_valid;
  logic [2:0]             deq_port;
  logic [3:0]             deq_pages;

  pause_control u_pause (
    .clk,
    .rst_n (rst_pause_n),
    .alloc_valid (alloc_take),
    .alloc_port,
    .freed_valid, .freed_port,
    .enq_valid,
    .enq_port,
    .enq_pages   (4'(enq_rows[6:3]) + 4'd1),
    .deq_valid, .deq_port, .deq_pages,
    .egress_sent    (tx_valid),
    .egress_drained (queue_drained),
    .allow, .pause_xoff,
    .overload    (port_overload),
    .cfg_addr, .cfg_wr, .cfg_wdata, .cfg_rd,
    .cfg_rdata   (pause_rdata)
  );

  logic [12:0]  buffer_rd_addr;
  logic [143:0] buffer_rd_data;

  packet_buffer u_buffer (
    .clk,
    .wr_en   (buffer_wr_en),
    .wr_addr (buffer_wr_addr),
    .wr_data (buffer_wr_data),
    .rd_addr (buffer_rd_addr),
    .rd_data (buffer_rd_data)
  );

  // ==========================================================================
  // Completed frames in arrival order
  // ==========================================================================
  // Every frame in the queue holds at least one page, so a page count of
  // entries is the most it can hold and the write side needs no full check.
  // The read never meets the write at an entry in use, so the memory carries
  // no collision logic.
  localparam int OP_BITS = 2 + 64 + 16 + 3 + HANDLE_BITS + 7;

  (* no_rw_check *) logic [OP_BITS-1:0] op_mem [OP_DEPTH];
  logic [9:0]             op_wr;
  logic [9:0]             op_rd;
  logic [10:0]            op_stored;
  logic                   op_fetch;
  logic                   op_fetch_q;
  logic [OP_BITS-1:0]     op_fetch_data;
  logic                   head_valid;
  logic                   head_settled;
  logic [1:0]             head_kind;
  logic [63:0]            head_key;
  route_tag_t             head_tag;
  logic [2:0]             head_port;
  logic [HANDLE_BITS-1:0] head_handle;
  logic [6:0]             head_rows;
  logic                   head_take;

  always_ff @(posedge clk) begin
    if (done_valid)
      op_mem[op_wr] <= {done_kind, done_key, done_tag, done_port, done_head, done_rows};
    op_fetch_data <= op_mem[op_rd];
  end

  assign op_fetch = !head_valid && !op_fetch_q && op_stored != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_wr       <= '0;
      op_rd       <= '0;
      op_stored   <= '0;
      op_fetch_q  <= 1'b0;
      head_valid  <= 1'b0;
      head_kind   <= '0;
      head_key    <= '0;
      head_tag    <= '0;
      head_port   <= '0;
      head_handle <= '0;
      head_rows   <= '0;
    end else begin
      if (done_valid)
        op_wr <= op_wr + 1'b1;
      if (op_fetch)
        op_rd <= op_rd + 1'b1;
      op_stored  <= op_stored + 11'(done_valid) - 11'(op_fetch);
      op_fetch_q <= op_fetch;
      if (op_fetch_q) begin
        head_valid <= 1'b1;
        {head_kind, head_key, head_tag, head_port, head_handle, head_rows} <= op_fetch_data;
      end else if (head_take) begin
        head_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Operations sent and not yet decided
  // ==========================================================================
  logic [HANDLE_BITS+3+7-1:0] out_mem [OUT_DEPTH];
  logic [5:0]                 out_wr;
  logic [5:0]                 out_rd;
  logic [6:0]                 out_count;
  logic                       out_push;
  logic                       out_pop;
  logic [HANDLE_BITS-1:0]     out_handle;
  logic [2:0]                 out_port;
  logic [6:0]                 out_rows;
  logic [2:0]                 op_port_q;
  logic [6:0]                 op_rows_q;

  assign out_push = op_valid && op_ready;

  // The oldest entry is read into a register on every edge, because the LUT
  // RAM read and the handle compare behind it missed the period. The
  // register lags a pop or a write to an empty queue by one cycle. A
  // decision is held at least two cycles after the pop of the one before,
  // and a reset drain pops at most every second cycle, so neither sees the
  // lag, which the check at the end of the module confirms.
  always_ff @(posedge clk) begin
    if (out_push)
      out_mem[out_wr] <= {op.handle, op_port_q, op_rows_q};
    {out_handle, out_port, out_rows} <= out_mem[out_rd];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_wr    <= '0;
      out_rd    <= '0;
      out_count <= '0;
    end else begin
      if (out_push) out_wr <= out_wr + 1'b1;
      if (out_pop)  out_rd <= out_rd + 1'b1;
      out_count <= out_count + 7'(out_push) - 7'(out_pop);
    end
  end

  // ==========================================================================
  // Dispatch: operations, decisions, reset drain
  // ==========================================================================
  // release register of the dispatch side
  logic                   dispatch_release_valid;
  logic                   dispatch_release_taken;
  logic [HANDLE_BITS-1:0] dispatch_release_head;
  logic [3:0]             dispatch_release_pages;
  logic [2:0]             dispatch_release_port;
  drop_cause_t            dispatch_release_cause;

  logic                   dec_held;
  logic                   dec_checked;
  logic                   dec_match_q;
  logic                   dec_up_q;
  logic                   out_room;
  decision_t              dec_q;
  logic                   draining;
  logic                   drain_load;
  logic                   drain_pending;
  logic [6:0]             drain_left;
  logic                   mark_wait;
  logic                   mark_taken;

  logic                   send_op;
  logic                   other_enqueue;
  logic                   other_release;
  logic                   dec_enqueue;
  logic                   dec_release;
  logic                   dec_discard;
  logic                   drain_release;
  logic                   release_free;
  logic                   head_rpc;
  logic                   other_up_q;
  logic [2:0]             other_port_q;
  logic                   dec_forward;
  logic                   dec_match;
  drop_cause_t            dec_cause;

  // The release register is refilled only once it is empty, so that the
  // refill does not wait on the arbiter in the same cycle.
  assign release_free = !dispatch_release_valid;
  assign head_rpc     = head_kind == KIND_REQUEST || head_kind == KIND_RESPONSE;

  // Default port of a non-RPC head, looked up a cycle after the head is
  // loaded. Such a head waits for the lookup. A MAC control frame is never
  // forwarded.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_settled <= 1'b0;
      other_port_q <= '0;
      other_up_q   <= 1'b0;
    end else begin
      head_settled <= head_valid && !head_take;
      other_port_q <= default_port[head_port];
      other_up_q   <= forward_other[head_port] && port_up[default_port[head_port]]
                   && head_kind != KIND_CONTROL;
    end
  end

  // reset drain first, then decisions, then the queue head
  assign drain_release = drain_pending && release_free;

  // A decision is checked against the oldest outstanding handle one cycle
  // after it is taken, and acted on in the next.
  assign dec_match   = out_count != '0 && out_handle == dec_q.handle;
  assign dec_forward = dec_q.action == ACT_TO_WORKER || dec_q.action == ACT_TO_CLIENT;
  assign dec_enqueue = dec_checked && !draining && dec_match_q && dec_forward && dec_up_q;
  assign dec_release = dec_checked && !draining && dec_match_q && release_free
                    && !(dec_forward && dec_up_q);
  assign dec_discard = dec_checked && !draining && !dec_match_q;

  always_comb begin
    dec_cause = DROP_NO_WORKER;
    if (dec_forward)
      dec_cause = DROP_PORT_DOWN;
    else if (dec_q.cause == DROP_PORT_DOWN || dec_q.cause == DROP_HEADROOM
          || dec_q.cause == DROP_NOT_RPC || dec_q.cause == DROP_RESET)
      dec_cause = dec_q.cause;
  end

  assign send_op       = head_valid && head_rpc && (!op_valid || op_ready) && out_room;
  assign other_enqueue = head_settled && !head_rpc && other_up_q && !dec_enqueue;
  assign other_release = head_settled && !head_rpc && !other_up_q && release_free
                      && !drain_release && !dec_release;
  assign head_take     = send_op || other_enqueue || other_release;

  assign out_pop    = drain_release || dec_enqueue || dec_release;
  assign dec_ready  = !dec_held && !draining;
  assign mark_taken = dec_valid && dec_ready && dec.action == ACT_RESET;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid        <= 1'b0;
      op              <= '0;
      op_port_q       <= '0;
      op_rows_q       <= '0;
      dec_held        <= 1'b0;
      dec_checked     <= 1'b0;
      dec_match_q     <= 1'b0;
      dec_up_q        <= 1'b0;
      out_room        <= 1'b0;
      dec_q           <= '0;
      draining        <= 1'b0;
      drain_load      <= 1'b0;
      drain_pending   <= 1'b0;
      drain_left      <= '0;
      mark_wait       <= 1'b0;
    end else begin
      // operation register
      if (op_valid && op_ready)
        op_valid <= 1'b0;
      if (send_op) begin
        op_valid    <= 1'b1;
        op.kind     <= op_kind_t'((head_kind == KIND_REQUEST) ? OP_REQUEST : OP_RESPONSE);
        op.key      <= head_key;
        op.tag      <= head_tag;
        op.port     <= head_port;
        op.handle   <= head_handle;
        op_port_q   <= head_port;
        op_rows_q   <= head_rows;
      end

      // decision register
      if (dec_valid && dec_ready && !mark_taken) begin
        dec_held <= 1'b1;
        dec_q    <= dec;
      end
      if (dec_enqueue || dec_release || dec_discard)
        dec_held <= 1'b0;
      dec_checked <= dec_held && !(dec_enqueue || dec_release || dec_discard) && !engine_reset_seen;
      dec_match_q <= dec_match;
      dec_up_q    <= port_up[dec_q.egress];
      out_room    <= (out_count + 7'(op_valid)) < 7'(OUT_DEPTH - 3);

      // Operations handed to the engine before its reset and not decided by
      // then will never be decided. Their number is loaded from out_count a
      // cycle after the reset is seen, when that cycle's pop is in it and
      // the operation slice has long been closed, and it falls with each
      // decision that still comes. The reset mark follows the last of those
      // decisions, and the rest are then drained. drain_pending stands for
      // a count above zero, which keeps out_pop off an adder and a count
      // compare.
      drain_load <= engine_reset_seen;
      if (engine_reset_seen)
        mark_wait <= 1'b1;

      if (mark_taken) begin
        mark_wait     <= 1'b0;
        draining      <= 1'b1;
        drain_pending <= drain_left != '0;
      end else if (draining) begin
        if (drain_release) begin
          drain_pending <= drain_left != 7'd1;
          drain_left    <= drain_left - 1'b1;
        end
        if (drain_left == '0 || (drain_left == 7'd1 && drain_release))
          draining <= 1'b0;
      end

      if (drain_load)
        drain_left <= out_count;
      else if (mark_wait && (dec_enqueue || dec_release) && drain_left != '0)
        drain_left <= drain_left - 1'b1;
    end
  end

  // enqueue bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enq_valid   <= 1'b0;
      enq_port    <= '0;
      enq_head    <= '0;
      enq_rewrite <= '0;
      enq_tag     <= '0;
      enq_rows    <= '0;
    end else begin
      enq_valid <= dec_enqueue || other_enqueue;
      if (dec_enqueue) begin
        enq_port    <= dec_q.egress;
        enq_head    <= out_handle;
        enq_rewrite <= (dec_q.action == ACT_TO_WORKER) ? REWRITE_WORKER : REWRITE_SOURCE;
        enq_tag     <= {dec_q.tag[15:3], out_port};
        enq_rows    <= out_rows;
      end else begin
        enq_port    <= other_port_q;
        enq_head    <= head_handle;
        enq_rewrite <= 2'b00;
        enq_tag     <= route_tag_t'({13'd0, head_port});
        enq_rows    <= head_rows;
      end
    end
  end

  // dispatch release register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dispatch_release_valid <= 1'b0;
      dispatch_release_head  <= '0;
      dispatch_release_pages <= '0;
      dispatch_release_port  <= '0;
      dispatch_release_cause <= DROP_NONE;
    end else begin
      if (dispatch_release_taken)
        dispatch_release_valid <= 1'b0;
      if (drain_release || dec_release) begin
        dispatch_release_valid <= 1'b1;
        dispatch_release_head  <= out_handle;
        dispatch_release_pages <= 4'(out_rows[6:3]) + 4'd1;
        dispatch_release_port  <= out_port;
        dispatch_release_cause <= drop_cause_t'(drain_release ? DROP_RESET : dec_cause);
      end else if (other_release) begin
        dispatch_release_valid <= 1'b1;
        dispatch_release_head  <= head_handle;
        dispatch_release_pages <= 4'(head_rows[6:3]) + 4'd1;
        dispatch_release_port  <= head_port;
        dispatch_release_cause <= drop_cause_t'((forward_other[head_port] && head_kind != KIND_CONTROL)
                                                ? DROP_PORT_DOWN : DROP_NOT_RPC);
      end
    end
  end

  // ==========================================================================
  // Release arbitration
  // ==========================================================================
  localparam int RELEASE_BITS = HANDLE_BITS + 4 + 3 + 3;

  logic [RELEASE_BITS-1:0] parse_fifo [RELEASE_DEPTH];
  logic [2:0]              parse_fifo_wr;
  logic [2:0]              parse_fifo_rd;
  logic [3:0]              parse_fifo_count;
  logic                    parse_fifo_taken;
  logic [HANDLE_BITS-1:0]  parse_fifo_head;
  logic [3:0]              parse_fifo_pages;
  logic [2:0]              parse_fifo_port;
  drop_cause_t             parse_fifo_cause;

  assign {parse_fifo_head, parse_fifo_pages, parse_fifo_port, parse_fifo_cause}
    = parse_fifo[parse_fifo_rd];

  always_ff @(posedge clk) begin
    if (parse_release_valid)
      parse_fifo[parse_fifo_wr] <= {parse_release_head, parse_release_pages,
                                    parse_release_port, parse_release_cause};
  end

  logic parse_fifo_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parse_fifo_wr       <= '0;
      parse_fifo_rd       <= '0;
      parse_fifo_count    <= '0;
      parse_fifo_ready    <= 1'b0;
      parse_release_space <= 1'b0;
    end else begin
      if (parse_release_valid) parse_fifo_wr <= parse_fifo_wr + 1'b1;
      if (parse_fifo_taken)    parse_fifo_rd <= parse_fifo_rd + 1'b1;
      parse_fifo_count <= parse_fifo_count + 4'(parse_release_valid) - 4'(parse_fifo_taken);
      parse_fifo_ready <= parse_release_valid || parse_fifo_count > 4'd1
                       || (parse_fifo_count == 4'd1 && !parse_fifo_taken);
      parse_release_space <= parse_fifo_count <= 4'(RELEASE_DEPTH - 4);
    end
  end

  logic [PORTS-1:0]                  egress_release_valid;
  logic [PORTS-1:0]                  egress_release_ready;
  logic [PORTS-1:0][HANDLE_BITS-1:0] egress_release_head;
  logic [PORTS-1:0][3:0]             egress_release_pages;
  logic [PORTS-1:0][2:0]             egress_release_port;
  drop_cause_t [PORTS-1:0]           egress_release_cause;
  logic                              load_release;
  logic                              pick_valid;
  logic                              pick_taken;
  logic [HANDLE_BITS-1:0]            pick_head;
  logic [3:0]                        pick_pages;
  logic [2:0]                        pick_port;
  drop_cause_t                       pick_cause;

  // Egress releases are granted from registers, lowest port first, and
  // collected into a pick register in the next cycle, because the eight
  // queues lie across the die. A grant is given only while no grant is
  // outstanding and the pick register is empty.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      egress_release_ready <= '0;
    end else begin
      egress_release_ready <= '0;
      if (egress_release_ready == '0 && !pick_valid)
        for (int p = PORTS - 1; p >= 0; p--)
          if (egress_release_valid[p]) begin
            egress_release_ready    <= '0;
            egress_release_ready[p] <= 1'b1;
          end
    end
  end

  // A frame leaves its egress queue's page count when its release is picked.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_head  <= '0;
      pick_pages <= '0;
      pick_port  <= '0;
      pick_cause <= DROP_NONE;
      deq_valid  <= 1'b0;
      deq_port   <= '0;
      deq_pages  <= '0;
    end else begin
      if (pick_taken)
        pick_valid <= 1'b0;
      deq_valid <= egress_release_ready != '0;
      if (egress_release_ready != '0) begin
        pick_valid <= 1'b1;
        pick_head  <= '0;
        pick_pages <= '0;
        pick_port  <= '0;
        pick_cause <= DROP_NONE;
        deq_port   <= '0;
        deq_pages  <= '0;
        for (int p = 0; p < PORTS; p++)
          if (egress_release_ready[p]) begin
            pick_head  <= egress_release_head[p];
            pick_pages <= egress_release_pages[p];
            pick_port  <= egress_release_port[p];
            pick_cause <= drop_cause_t'(egress_release_cause[p]);
            deq_port   <= 3'(p);
            deq_pages  <= egress_release_pages[p];
          end
      end
    end
  end

  // The arbiter loads only into an empty register, so its choice depends on
  // registers alone. A release every other cycle is far above demand.
  assign load_release           = !free_valid;
  assign parse_fifo_taken       = load_release && parse_fifo_ready;
  assign dispatch_release_taken = load_release && !parse_fifo_ready && dispatch_release_valid;
  assign pick_taken             = load_release && !parse_fifo_ready && !dispatch_release_valid
                                && pick_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      free_head  <= '0;
      free_pages <= '0;
      free_port  <= '0;
      free_cause <= DROP_NONE;
    end else if (free_valid) begin
      if (free_ready)
        free_valid <= 1'b0;
    end else begin
      free_valid <= parse_fifo_ready || dispatch_release_valid || pick_valid;
      if (parse_fifo_ready) begin
        free_head  <= parse_fifo_head;
        free_pages <= parse_fifo_pages;
        free_port  <= parse_fifo_port;
        free_cause <= parse_fifo_cause;
      end else if (dispatch_release_valid) begin
        free_head  <= dispatch_release_head;
        free_pages <= dispatch_release_pages;
        free_port  <= dispatch_release_port;
        free_cause <= dispatch_release_cause;
      end else begin
        free_head  <= pick_head;
        free_pages <= pick_pages;
        free_port  <= pick_port;
        free_cause <= pick_cause;
      end
    end
  end

  // ==========================================================================
  // Transmit side
  // ==========================================================================
  (* keep *) logic [2:0]             read_slot;
  (* keep *) logic [2:0]             read_select;
  logic [PORTS-1:0]                  rd_request;
  logic [PORTS-1:0][HANDLE_BITS-1:0] rd_page;
  logic [PORTS-1:0][2:0]             rd_page_row;
  logic [PORTS-1:0][6:0]             rd_frame_row;
  logic [PORTS-1:0]                  rd_last;
  logic [PORTS-1:0][1:0]             rd_rewrite;
  route_tag_t [PORTS-1:0]            rd_tag;
  logic [PORTS-1:0]                  slot_onehot;

  logic                              next_valid;
  logic [2:0]                        next_port;
  logic [HANDLE_BITS-1:0]            next_value;

  logic                              row_valid;
  logic [2:0]                        row_port;
  logic [127:0]                      row_data;
  logic [3:0]                        row_bytes;
  logic                              row_last;

  // A second copy of the slot counter drives the request multiplexer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot   <= '0;
      read_select <= '0;
    end else begin
      read_slot   <= read_slot + 1'b1;
      read_select <= read_select + 1'b1;
    end
  end

  always_comb begin
    slot_onehot = '0;
    slot_onehot[read_slot] = 1'b1;
  end

  localparam int DESC_BITS = 2 + 16 + 7;

  logic [PORTS-1:0]                  front_valid;
  logic [PORTS-1:0][HANDLE_BITS-1:0] front_head;
  logic [PORTS-1:0][DESC_BITS-1:0]   front_desc;
  logic [PORTS-1:0]                  front_take;

  egress_queue #(.DESC_BITS(DESC_BITS)) u_queue (
    .clk,
    .rst_n        (rst_queue_n),
    .enq_valid, .enq_port, .enq_head,
    .enq_desc     ({enq_rewrite, enq_tag, enq_rows}),
    .front_valid, .front_head, .front_desc, .front_take,
    .depth        (queue_depth)
  );

  for (genvar p = 0; p < PORTS; p++) begin : g_egress
    egress_reader u_reader (
      .clk,
      .rst_n         (rst_unit_n[RESET_EGRESS + p]),
      .front_valid   (front_valid[p]),
      .front_head    (front_head[p]),
      .front_rewrite (front_desc[p][DESC_BITS-1 -: 2]),
      .front_tag     (route_tag_t'(front_desc[p][22:7])),
      .front_rows    (front_desc[p][6:0]),
      .front_take    (front_take[p]),
      .port_up       (port_up[p]),
      .slot          (slot_onehot[p]),
      .rd_request    (rd_request[p]),
      .rd_page       (rd_page[p]),
      .rd_page_row   (rd_page_row[p]),
      .rd_frame_row  (rd_frame_row[p]),
      .rd_last       (rd_last[p]),
      .rd_rewrite    (rd_rewrite[p]),
      .rd_tag        (rd_tag[p]),
      .next_valid    (next_valid && next_port == 3'(p)),
      .next_page     (next_value),
      .row_valid     (row_valid && row_port == 3'(p)),
      .row_data, .row_bytes, .row_last,
      .tx_data       (tx_data[p]),
      .tx_valid      (tx_valid[p]),
      .tx_last       (tx_last[p]),
      .tx_credit     (tx_credit[p]),
      .release_valid (egress_release_valid[p]),
      .release_ready (egress_release_ready[p]),
      .release_head  (egress_release_head[p]),
      .release_pages (egress_release_pages[p]),
      .release_port  (egress_release_port[p]),
      .release_cause (egress_release_cause[p])
    );
  end

  // --------------------------------------------------------------------------
  // Read slot: request register
  // --------------------------------------------------------------------------
  logic                   r1_valid;
  logic [2:0]             r1_port;
  logic [HANDLE_BITS-1:0] r1_page;
  logic [2:0]             r1_page_row;
  logic [6:0]             r1_frame_row;
  logic                   r1_last;
  logic [1:0]             r1_rewrite;
  route_tag_t             r1_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) r1_valid <= 1'b0;
    else        r1_valid <= rd_request[read_slot];
  end

  always_ff @(posedge clk) begin
    r1_port      <= read_slot;
    r1_page      <= rd_page[read_select];
    r1_page_row  <= rd_page_row[read_select];
    r1_frame_row <= rd_frame_row[read_select];
    r1_last      <= rd_last[read_select];
    r1_rewrite   <= rd_rewrite[read_select];
    r1_tag       <= rd_tag[read_select];
  end

  assign buffer_rd_addr = {r1_page, r1_page_row};
  assign next_addr      = r1_page;
  assign next_request   = r1_valid && r1_page_row == 3'd7 && !r1_last;

  // chain answer for the next page, from the block RAM one cycle later
  logic       next_pending;
  logic [2:0] next_pending_port;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_pending      <= 1'b0;
      next_pending_port <= '0;
      next_valid        <= 1'b0;
      next_port         <= '0;
      next_value        <= '0;
    end else begin
      next_pending      <= next_request;
      next_pending_port <= r1_port;
      next_valid        <= next_pending;
      next_port         <= next_pending_port;
      next_value        <= next_page;
    end
  end

  // --------------------------------------------------------------------------
  // Read slot: align with the buffer output
  // --------------------------------------------------------------------------
  localparam int READ_LATENCY = 4;
  localparam int INFO_BITS    = 3 + 1;

  logic [READ_LATENCY-1:0]             delay_valid;
  logic [READ_LATENCY-1:0][2:0]        delay_port;
  logic [READ_LATENCY-1:0][6:0]        delay_row;
  logic [READ_LATENCY-1:0]             delay_last;
  logic [READ_LATENCY-1:0][1:0]        delay_rewrite;
  route_tag_t [READ_LATENCY-1:0]       delay_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) delay_valid <= '0;
    else        delay_valid <= {delay_valid[READ_LATENCY-2:0], r1_valid};
  end

  always_ff @(posedge clk) begin
    delay_port    <= {delay_port[READ_LATENCY-2:0], r1_port};
    delay_row     <= {delay_row[READ_LATENCY-2:0], r1_frame_row};
    delay_last    <= {delay_last[READ_LATENCY-2:0], r1_last};
    delay_rewrite <= {delay_rewrite[READ_LATENCY-2:0], r1_rewrite};
    delay_tag     <= {delay_tag[READ_LATENCY-2:0], r1_tag};
  end

  // --------------------------------------------------------------------------
  // Read slot: rewrite and return
  // --------------------------------------------------------------------------
  logic [47:0]          worker_mac;
  logic [31:0]          worker_ip;
  logic [15:0]          worker_ip_sum;
  logic [15:0]          worker_udp_port;
  logic [127:0]         rewritten;
  logic [15:0]          rewritten_side;
  logic [INFO_BITS-1:0] rewritten_info;
  logic                 rewritten_valid;
  route_tag_t           rewrite_tag;
  route_tag_t           lookup_tag;

  // The worker lookup takes two cycles, so it starts a cycle ahead of the row.
  assign rewrite_tag = delay_tag[READ_LATENCY-1];
  assign lookup_tag  = delay_tag[READ_LATENCY-2];

  worker_table u_workers (
    .clk, .rst_n,
    .parse_worker    (lookup_worker),
    .parse_udp_port  (lookup_udp_port),
    .egress_worker   (lookup_tag.worker),
    .egress_mac      (worker_mac),
    .egress_ip       (worker_ip),
    .egress_ip_sum   (worker_ip_sum),
    .egress_udp_port (worker_udp_port),
    .cfg_addr, .cfg_wr, .cfg_wdata, .cfg_rd,
    .cfg_rdata       (table_rdata)
  );

  header_rewriter #(.INFO_BITS(INFO_BITS)) u_rewriter (
    .clk, .rst_n,
    .in_valid        (delay_valid[READ_LATENCY-1]),
    .in_data         (buffer_rd_data[127:0]),
    .in_side         (buffer_rd_data[143:128]),
    .in_row          (delay_row[READ_LATENCY-1]),
    .in_request      (delay_rewrite[READ_LATENCY-1][1]),
    .in_source       (delay_rewrite[READ_LATENCY-1][0]),
    .in_tag          (rewrite_tag),
    .in_info         ({delay_port[READ_LATENCY-1], delay_last[READ_LATENCY-1]}),
    .switch_mac,
    .worker_mac, .worker_ip, .worker_ip_sum, .worker_udp_port,
    .out_valid       (rewritten_valid),
    .out_data        (rewritten),
    .out_side        (rewritten_side),
    .out_info        (rewritten_info)
  );

  assign row_valid = rewritten_valid;
  assign row_data  = rewritten;
  assign row_port  = rewritten_info[3:1];
  assign row_last  = rewritten_info[0];
  assign row_bytes = row_last ? rewritten_side[3:0] : 4'd15;

  // ==========================================================================
  // Counters
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_counted         <= 1'b0;
      rx_counted_port    <= '0;
      rx_counted_rpc     <= 1'b0;
      drop_counted       <= 1'b0;
      drop_counted_port  <= '0;
      drop_counted_cause <= DROP_NONE;
    end else begin
      rx_counted         <= count_valid;
      rx_counted_port    <= count_port;
      rx_counted_rpc     <= count_rpc;
      drop_counted       <= drop_valid;
      drop_counted_port  <= drop_port;
      drop_counted_cause <= drop_cause;
    end
  end

`ifndef SYNTHESIS
  // ==========================================================================
  // Oldest entry register in step with the queue
  // ==========================================================================
  // The check is left out of line coverage, because its report never runs in
  // a passing test.
  /* verilator coverage_off */
  /* verilator lint_off SYNCASYNCNET */
  logic out_stale_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) out_stale_q <= 1'b1;
    else        out_stale_q <= out_pop || (out_push && out_count == '0);
  end

  always_ff @(posedge clk) begin
    if (rst_n && mark_taken && (!mark_wait || drain_load))
      $error("switch_core: engine reset mark taken before the reset was seen");
    if (rst_n && out_stale_q && (dec_held || drain_release))
      $error("switch_core: oldest entry read with a lagging register, held %0b, drain %0b",
             dec_held, drain_release);
  end
  /* verilator lint_on SYNCASYNCNET */
  /* verilator coverage_on */
`endif

endmodule

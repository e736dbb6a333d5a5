// ============================================================================
// page_allocator.sv : free list, page chains and frame release
// ============================================================================

module page_allocator
  import rpc_pkg::*;
#(
  parameter int PAGE_COUNT = PAGES
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // allocation, one page per cycle
  output logic                    alloc_valid,
  output logic [HANDLE_BITS-1:0]  alloc_page,
  input  logic                    alloc_take,

  // chain link written when a frame grows by a page
  input  logic                    link_en,
  input  logic [HANDLE_BITS-1:0]  link_page,
  input  logic [HANDLE_BITS-1:0]  link_next,

  // chain lookup for the egress reader, answer one cycle later
  input  logic                    next_request,
  input  logic [HANDLE_BITS-1:0]  next_addr,
  output logic [HANDLE_BITS-1:0]  next_page,

  // frame release
  input  logic                    free_valid,
  output logic                    free_ready,
  input  logic [HANDLE_BITS-1:0]  free_head,
  input  logic [3:0]              free_pages,
  input  logic [2:0]              free_port,
  input  drop_cause_t             free_cause,

  // one event per released page, and one per counted drop
  output logic                    freed_valid,
  output logic [2:0]              freed_port,
  output logic                    drop_valid,
  output logic [2:0]              drop_port,
  output drop_cause_t             drop_cause
);

  // --------------------------------------------------------------------------
  // Block RAMs
  // --------------------------------------------------------------------------
  // Chains and the free list sit in one block RAM each. In distributed RAM
  // their read multiplexers over every page spread over the die and did not
  // meet 8 ns. A read never meets a write at the same address, so both are
  // marked to leave out the collision logic on their read data.
  (* no_rw_check *) logic [HANDLE_BITS-1:0] chain_mem [PAGE_COUNT];
  (* no_rw_check *) logic [HANDLE_BITS-1:0] list_mem  [PAGE_COUNT];
  logic [HANDLE_BITS-1:0] chain_addr;
  logic [HANDLE_BITS-1:0] chain_data;
  logic [HANDLE_BITS-1:0] chain_q;

  // The link is written a cycle late. A chain entry is read only once its
  // frame is complete, long after.
  logic                   link_q;
  logic [HANDLE_BITS-1:0] link_page_q;
  logic [HANDLE_BITS-1:0] link_next_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) link_q <= 1'b0;
    else        link_q <= link_en;
  end

  always_ff @(posedge clk) begin
    link_page_q <= link_page;
    link_next_q <= link_next;
    if (link_q)
      chain_mem[link_page_q] <= link_next_q;
    chain_data <= chain_mem[chain_addr];
    chain_q    <= chain_data;
  end

  assign next_page = chain_data;

  // --------------------------------------------------------------------------
  // Walker
  // --------------------------------------------------------------------------
  // A page is read in one cycle and released two cycles later, from a
  // register behind the block RAM output. The egress reader has the chain
  // port first, and the walker waits in its cycles.
  logic                   walk_active;
  logic                   walk_read;
  logic                   walk_wait;
  logic                   walk_first;
  logic [HANDLE_BITS-1:0] walk_page;
  logic [3:0]             walk_left;
  logic [2:0]             walk_port;
  drop_cause_t            walk_cause;
  logic                   walk_step;

  assign chain_addr = next_request ? next_addr : walk_page;
  assign walk_step  = walk_active && walk_wait;
  assign free_ready = !walk_active || (walk_step && walk_left == 4'd1 && !walk_first);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      walk_read   <= 1'b0;
      walk_wait   <= 1'b0;
      walk_first  <= 1'b0;
      walk_page   <= '0;
      walk_left   <= '0;
      walk_port   <= '0;
      walk_cause  <= DROP_NONE;
    end else begin
      if (walk_active && !walk_read && !walk_wait && !next_request)
        walk_read <= 1'b1;
      if (walk_read) begin
        walk_read <= 1'b0;
        walk_wait <= 1'b1;
      end
      if (walk_step) begin
        walk_wait  <= 1'b0;
        walk_page  <= chain_q;
        walk_left  <= walk_left - 4'd1;
        walk_first <= 1'b0;
        if (walk_left == 4'd1)
          walk_active <= 1'b0;
      end
      if (free_valid && free_ready) begin
        walk_active <= free_pages != 4'd0;
        walk_read   <= 1'b0;
        walk_wait   <= 1'b0;
        walk_first  <= 1'b1;
        walk_page   <= free_head;
        walk_left   <= free_pages;
        walk_port   <= free_port;
        walk_cause  <= free_cause;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Release events
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freed_valid <= 1'b0;
      freed_port  <= '0;
      drop_valid  <= 1'b0;
      drop_port   <= '0;
      drop_cause  <= DROP_NONE;
    end else begin
      freed_valid <= walk_step;
      freed_port  <= walk_port;
      drop_valid  <= 1'b0;
      if (walk_step && walk_first) begin
        drop_valid <= walk_cause != DROP_NONE;
        drop_port  <= walk_port;
        drop_cause <= walk_cause;
      end else if (free_valid && free_ready && free_pages == 4'd0) begin
        drop_valid <= free_cause != DROP_NONE;
        drop_port  <= free_port;
        drop_cause <= free_cause;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Free list
  // --------------------------------------------------------------------------
  // Pages are first handed out from a counter, so the list needs no fill
  // pass after reset. Released pages go through the list memory. Four pages
  // are kept ready in registers, refilled one a cycle, because the ports can
  // take one page a cycle for eight cycles in a row.
  localparam int READY = 4;

  logic [HANDLE_BITS:0]              fresh;
  logic [HANDLE_BITS-1:0]            list_rd;
  logic [HANDLE_BITS-1:0]            list_wr;
  logic [HANDLE_BITS:0]              list_count;
  logic [HANDLE_BITS-1:0]            list_data;
  logic                              list_fetch;
  logic                              list_fetch_q;
  logic                              list_fetch_qq;
  logic [HANDLE_BITS-1:0]            list_q;
  logic                              fresh_pop;
  logic                              room;
  logic [READY-1:0][HANDLE_BITS-1:0] ready_page;
  logic [2:0]                        ready_count;
  logic                              ready_push;
  logic [HANDLE_BITS-1:0]            push_page;

  always_ff @(posedge clk) begin
    if (walk_step)
      list_mem[list_wr] <= walk_page;
    list_data <= list_mem[list_rd];
    list_q    <= list_data;
  end

  // A listed page is pushed two cycles after its fetch, from a register
  // behind the block RAM output, so both fetches in flight hold room.
  assign room       = ready_count + 3'(list_fetch_q) + 3'(list_fetch_qq) < 3'(READY);
  assign fresh_pop  = room && fresh != (HANDLE_BITS+1)'(PAGE_COUNT);
  assign list_fetch = room && !fresh_pop && list_count != '0;
  assign ready_push = fresh_pop || list_fetch_qq;
  assign push_page  = list_fetch_qq ? list_q : fresh[HANDLE_BITS-1:0];

  assign alloc_valid = ready_count != '0;
  assign alloc_page  = ready_page[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_page    <= '0;
      ready_count   <= '0;
      fresh         <= '0;
      list_rd       <= '0;
      list_wr       <= '0;
      list_count    <= '0;
      list_fetch_q  <= 1'b0;
      list_fetch_qq <= 1'b0;
    end else begin
      // ready pages, oldest first
      for (int i = 0; i < READY; i++) begin
        logic [2:0] slot;
        slot = ready_count - 3'(alloc_take);
        if (alloc_take && i < READY - 1)
          ready_page[i] <= ready_page[i + 1];
        if (ready_push && 3'(i) == slot)
          ready_page[i] <= push_page;
      end
      ready_count <= ready_count - 3'(alloc_take) + 3'(ready_push);

      if (fresh_pop)
        fresh <= fresh + 1'b1;

      // list
      list_fetch_q  <= list_fetch;
      list_fetch_qq <= list_fetch_q;
      if (list_fetch)
        list_rd <= (list_rd == HANDLE_BITS'(PAGE_COUNT-1)) ? '0 : list_rd + 1'b1;
      if (walk_step)
        list_wr <= (list_wr == HANDLE_BITS'(PAGE_COUNT-1)) ? '0 : list_wr + 1'b1;
      list_count <= list_count + (HANDLE_BITS+1)'(walk_step) - (HANDLE_BITS+1)'(list_fetch);
    end
  end

endmodule

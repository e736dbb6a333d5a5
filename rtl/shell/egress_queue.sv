// ============================================================================
// egress_queue.sv : per-port frame lists linked through the first page
// ============================================================================

module egress_queue
  import rpc_pkg::*;
#(
  parameter int DESC_BITS = 2 + 16 + 7
) (
  input  logic                                clk,
  input  logic                                rst_n,

  // one frame in per cycle: first page, rewrite, tag and rows less one
  input  logic                                enq_valid,
  input  logic [2:0]                          enq_port,
  input  logic [HANDLE_BITS-1:0]              enq_head,
  input  logic [DESC_BITS-1:0]                enq_desc,

  // front frame of each port, taken by its reader
  output logic [PORTS-1:0]                    front_valid,
  output logic [PORTS-1:0][HANDLE_BITS-1:0]   front_head,
  output logic [PORTS-1:0][DESC_BITS-1:0]     front_desc,
  input  logic [PORTS-1:0]                    front_take,

  output logic [PORTS-1:0][HANDLE_BITS-1:0]   depth
);

  // --------------------------------------------------------------------------
  // Next-frame and descriptor tables
  // --------------------------------------------------------------------------
  // Both tables are indexed by a frame's first page, which no other queued
  // frame can hold, so neither can fill before the pages run out. A read
  // that meets a write at one address is never used, so the tables carry no
  // collision logic.
  (* no_rw_check *) logic [HANDLE_BITS-1:0] next_mem [PAGES];
  (* no_rw_check *) logic [DESC_BITS-1:0]   desc_mem [PAGES];
  logic [HANDLE_BITS-1:0] read_addr;
  logic [HANDLE_BITS-1:0] next_data;
  logic [DESC_BITS-1:0]   desc_data;
  logic [HANDLE_BITS-1:0] next_q;
  logic [DESC_BITS-1:0]   desc_q;
  logic                   link_write;
  logic [HANDLE_BITS-1:0] link_addr;

  always_ff @(posedge clk) begin
    if (enq_valid)
      desc_mem[enq_head] <= enq_desc;
    if (link_write)
      next_mem[link_addr] <= enq_head;
    next_data <= next_mem[read_addr];
    desc_data <= desc_mem[read_addr];
    next_q    <= next_data;
    desc_q    <= desc_data;
  end

  // --------------------------------------------------------------------------
  // Lists
  // --------------------------------------------------------------------------
  // count holds the frames of a list not yet fetched, with its empty and
  // single flags kept as registers. A port's fetch is chosen in its slot
  // from registers and applied in the next cycle, which reads the tables at
  // the registered head, and the front is loaded three cycles after the
  // choice. State cannot turn a chosen fetch wrong in that cycle, because
  // only the fetch itself lowers a count or sets the front. A fetch of the
  // last frame leaves the head to the next enqueue, because its next entry
  // may not be written yet.
  logic [PORTS-1:0][HANDLE_BITS-1:0] head;
  logic [PORTS-1:0][HANDLE_BITS-1:0] tail;
  logic [PORTS-1:0][HANDLE_BITS-1:0] count;
  logic [PORTS-1:0]                  empty;
  logic [PORTS-1:0]                  single;
  logic [PORTS-1:0]                  fetching;
  logic [2:0]                        slot;
  logic                              chosen;
  logic [2:0]                        chosen_port;
  logic [PORTS-1:0]                  apply;
  logic                              apply_last;
  logic [1:0]                        back_q;
  logic [1:0][2:0]                   back_port_q;
  logic [1:0]                        back_last_q;
  logic [1:0][HANDLE_BITS-1:0]       back_head_q;
  logic [PORTS-1:0]                  enq_onehot;

  always_comb begin
    enq_onehot = '0;
    enq_onehot[enq_port] = enq_valid;
    apply = '0;
    apply[chosen_port] = chosen;
  end

  assign apply_last = single[chosen_port];
  assign link_write = enq_valid && !empty[enq_port] && !(apply[enq_port] && single[enq_port]);
  assign link_addr  = tail[enq_port];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot        <= '0;
      chosen      <= 1'b0;
      chosen_port <= '0;
      read_addr   <= '0;
    end else begin
      slot        <= slot + 1'b1;
      chosen      <= !front_valid[slot] && !fetching[slot] && !empty[slot];
      chosen_port <= slot;
      read_addr   <= head[slot];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head        <= '0;
      tail        <= '0;
      count       <= '0;
      empty       <= '1;
      single      <= '0;
      fetching    <= '0;
      back_q      <= '0;
      back_port_q <= '0;
      back_last_q <= '0;
      back_head_q <= '0;
      front_valid <= '0;
      front_head  <= '0;
      front_desc  <= '0;
    end else begin
      back_q      <= {back_q[0], chosen};
      back_port_q <= {back_port_q[0], chosen_port};
      back_last_q <= {back_last_q[0], apply_last};
      back_head_q <= {back_head_q[0], read_addr};

      // The flags follow from the old flags and a compare of the old count,
      // so that they do not wait for the count's carry chain. A fetch is
      // only applied to a list that holds a frame.
      for (int p = 0; p < PORTS; p++) begin
        logic [HANDLE_BITS-1:0] left;
        logic                   two;
        left      = count[p] - HANDLE_BITS'(apply[p]);
        two       = count[p] == HANDLE_BITS'(2);
        count[p] <= left + HANDLE_BITS'(enq_onehot[p]);
        if (enq_onehot[p] && !apply[p]) begin
          empty[p]  <= 1'b0;
          single[p] <= empty[p];
        end else if (apply[p] && !enq_onehot[p]) begin
          empty[p]  <= single[p];
          single[p] <= two;
        end
        if (enq_onehot[p]) begin
          tail[p] <= enq_head;
          if (empty[p] || (apply[p] && single[p]))
            head[p] <= enq_head;
        end
        if (apply[p])
          fetching[p] <= 1'b1;

        if (front_take[p])
          front_valid[p] <= 1'b0;
        if (back_q[1] && back_port_q[1] == 3'(p)) begin
          fetching[p]    <= 1'b0;
          front_valid[p] <= 1'b1;
          front_head[p]  <= back_head_q[1];
          front_desc[p]  <= desc_q;
          if (!back_last_q[1])
            head[p] <= next_q;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      depth <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++)
        depth[p] <= count[p] + HANDLE_BITS'(fetching[p]) + HANDLE_BITS'(front_valid[p]);
    end
  end

endmodule

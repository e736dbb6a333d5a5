// ============================================================================
// egress_queue.sv : per-port descriptor queue, buffer reader and transmit
// ============================================================================

module egress_queue
  import rpc_pkg::*;
#(
  parameter int DEPTH = 512
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // descriptor in: head, rewrite, tag (ingress port in bits 2:0), rows less one
  input  logic                    enq_valid,
  input  logic [HANDLE_BITS-1:0]  enq_head,
  input  logic [1:0]              enq_rewrite,   // {request, source MAC}
  input  route_tag_t              enq_tag,
  input  logic [6:0]              enq_rows,
  output logic                    full,

  input  logic [9:0]              depth_limit,
  output logic [9:0]              depth,
  output logic                    overload,
  input  logic                    port_up,

  // buffer read slot
  input  logic                    slot,
  output logic                    rd_request,
  output logic [HANDLE_BITS-1:0]  rd_page,
  output logic [2:0]              rd_page_row,
  output logic [6:0]              rd_frame_row,
  output logic                    rd_last,
  output logic [1:0]              rd_rewrite,
  output route_tag_t              rd_tag,

  // chain answer for a page boundary
  input  logic                    next_valid,
  input  logic [HANDLE_BITS-1:0]  next_page,

  // rewritten rows
  input  logic                    row_valid,
  input  logic [127:0]            row_data,
  input  logic [3:0]              row_bytes,     // bytes less one
  input  logic                    row_last,

  output logic [7:0]              tx_data,
  output logic                    tx_valid,
  output logic                    tx_last,
  input  logic                    tx_ready,

  // frame release
  output logic                    release_valid,
  input  logic                    release_ready,
  output logic [HANDLE_BITS-1:0]  release_head,
  output logic [3:0]              release_pages,
  output logic [2:0]              release_port,
  output drop_cause_t             release_cause
);

  localparam int DESC_BITS = HANDLE_BITS + 2 + 16 + 7;
  localparam int PTR_BITS  = $clog2(DEPTH);

  // --------------------------------------------------------------------------
  // Descriptor memory
  // --------------------------------------------------------------------------
  logic [DESC_BITS-1:0] desc_mem [DEPTH];
  logic [PTR_BITS-1:0]  wr_ptr;
  logic [PTR_BITS-1:0]  rd_ptr;
  logic [PTR_BITS:0]    stored;
  logic                 fetch;
  logic                 fetch_q;
  logic [DESC_BITS-1:0] fetch_data;
  logic                 head_valid;
  logic [DESC_BITS-1:0] head_desc;
  logic                 take;

  always_ff @(posedge clk) begin
    if (enq_valid)
      desc_mem[wr_ptr] <= {enq_head, enq_rewrite, enq_tag, enq_rows};
    fetch_data <= desc_mem[rd_ptr];
  end

  assign fetch = !head_valid && !fetch_q && stored != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr     <= '0;
      rd_ptr     <= '0;
      stored     <= '0;
      fetch_q    <= 1'b0;
      head_valid <= 1'b0;
      head_desc  <= '0;
    end else begin
      if (enq_valid)
        wr_ptr <= wr_ptr + 1'b1;
      if (fetch)
        rd_ptr <= rd_ptr + 1'b1;
      stored  <= stored + (PTR_BITS+1)'(enq_valid) - (PTR_BITS+1)'(fetch);
      fetch_q <= fetch;
      if (fetch_q) begin
        head_valid <= 1'b1;
        head_desc  <= fetch_data;
      end else if (take) begin
        head_valid <= 1'b0;
      end
    end
  end

  // Three entries of margin cover the registered enqueue path and the
  // dispatch side's registered copy of this flag.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full     <= 1'b0;
      depth    <= '0;
      overload <= 1'b0;
    end else begin
      full     <= stored >= (PTR_BITS+1)'(DEPTH - 4);
      depth    <= 10'(stored) + 10'(head_valid) + 10'(fetch_q);
      overload <= depth > depth_limit;
    end
  end

  // --------------------------------------------------------------------------
  // Frame reader
  // --------------------------------------------------------------------------
  logic                   frame_open;
  logic                   issuing;
  logic                   page_wait;
  logic [HANDLE_BITS-1:0] frame_head;
  logic [6:0]             frame_rows;
  logic [1:0]             inflight;
  logic [1:0]             held;
  logic                   start;
  logic                   flush;
  logic                   issue;
  logic [HANDLE_BITS-1:0] desc_head;
  logic [1:0]             desc_rewrite;
  route_tag_t             desc_tag;
  logic [6:0]             desc_rows;

  assign {desc_head, desc_rewrite, desc_tag, desc_rows} = head_desc;

  assign start = head_valid && !frame_open && !release_valid && port_up;
  assign flush = head_valid && !frame_open && !release_valid && !port_up;
  assign take  = start || flush;

  assign rd_request = issuing && !page_wait && (held + inflight) < 2'd2;
  assign rd_last    = rd_frame_row == frame_rows;
  assign issue      = slot && rd_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open    <= 1'b0;
      issuing       <= 1'b0;
      page_wait     <= 1'b0;
      frame_head    <= '0;
      frame_rows    <= '0;
      rd_page       <= '0;
      rd_page_row   <= '0;
      rd_frame_row  <= '0;
      rd_rewrite    <= '0;
      rd_tag        <= '0;
      inflight      <= '0;
      release_valid <= 1'b0;
      release_head  <= '0;
      release_pages <= '0;
      release_port  <= '0;
      release_cause <= DROP_NONE;
    end else begin
      if (start) begin
        frame_open   <= 1'b1;
        issuing      <= 1'b1;
        frame_head   <= desc_head;
        frame_rows   <= desc_rows;
        rd_page      <= desc_head;
        rd_page_row  <= '0;
        rd_frame_row <= '0;
        rd_rewrite   <= desc_rewrite;
        rd_tag       <= desc_tag;
      end

      if (issue) begin
        rd_page_row  <= rd_page_row + 1'b1;
        rd_frame_row <= rd_frame_row + 1'b1;
        if (rd_last)
          issuing <= 1'b0;
        else if (rd_page_row == 3'd7)
          page_wait <= 1'b1;
      end

      if (next_valid) begin
        rd_page   <= next_page;
        page_wait <= 1'b0;
      end

      inflight <= inflight + 2'(issue) - 2'(row_valid);

      if (release_valid && release_ready)
        release_valid <= 1'b0;

      if (row_valid && row_last) begin
        frame_open    <= 1'b0;
        release_valid <= 1'b1;
        release_head  <= frame_head;
        release_pages <= 4'(frame_rows[6:3]) + 4'd1;
        release_port  <= rd_tag.port;
        release_cause <= DROP_NONE;
      end else if (flush) begin
        release_valid <= 1'b1;
        release_head  <= desc_head;
        release_pages <= 4'(desc_rows[6:3]) + 4'd1;
        release_port  <= desc_tag.port;
        release_cause <= DROP_PORT_DOWN;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Row ring and byte output
  // --------------------------------------------------------------------------
  // Two rows wait in the ring and the row being sent sits in a shift
  // register. A row is requested only while fewer than two wait or are in
  // flight, which leaves a full row time of slack against the read latency.
  logic [1:0][127:0] ring_data;
  logic [1:0][3:0]   ring_bytes;
  logic [1:0]        ring_last;
  logic              ring_wr;
  logic              ring_rd;
  logic [1:0]        ring_count;
  logic              ring_ready;
  logic [127:0]      send_row;
  logic [3:0]        send_left;
  logic              send_last;
  logic              send_full;
  logic              send_end;
  logic              send_load;
  logic              send_done;
  logic              refill;
  logic              skid_valid;
  logic [7:0]        skid_data;
  logic              skid_last;
  logic              byte_valid;
  logic [7:0]        byte_data;
  logic              byte_last;

  // The transmit byte is presented from flops, because the MAC feeds it
  // straight into its CRC update. Shifting the row keeps the byte select
  // out of that path, and a skid register keeps tx_ready out of the row
  // shifter. The refill decision is one LUT of flops.
  assign held      = ring_count;
  assign send_load = send_full && !skid_valid;
  assign send_done = send_load && send_end;
  assign refill    = ring_ready && (!send_full || (!skid_valid && send_end));

  always_ff @(posedge clk) begin
    if (row_valid) begin
      ring_data[ring_wr]  <= row_data;
      ring_bytes[ring_wr] <= row_bytes;
      ring_last[ring_wr]  <= row_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_wr    <= 1'b0;
      ring_rd    <= 1'b0;
      ring_count <= '0;
      ring_ready <= 1'b0;
      send_left  <= '0;
      send_end   <= 1'b0;
      send_last  <= 1'b0;
      send_full  <= 1'b0;
    end else begin
      if (row_valid)
        ring_wr <= !ring_wr;
      if (refill)
        ring_rd <= !ring_rd;
      ring_count <= ring_count + 2'(row_valid) - 2'(refill);
      ring_ready <= row_valid || ring_count == 2'd2 || (ring_count == 2'd1 && !refill);

      if (refill) begin
        send_full <= 1'b1;
        send_left <= ring_bytes[ring_rd];
        send_end  <= ring_bytes[ring_rd] == 4'd0;
        send_last <= ring_last[ring_rd];
      end else if (send_done) begin
        send_full <= 1'b0;
      end else if (send_load) begin
        send_left <= send_left - 1'b1;
        send_end  <= send_left == 4'd1;
      end
    end
  end

  // The shift register is split into four lane groups, each with its own
  // copy of the refill and shift conditions, so that no control net drives
  // more than one group. Each copy is stepped from its own value by the
  // same rule as the registers above, because copies loaded from one next
  // value are merged back into one register by synthesis.
  localparam int LANES = 4;

  (* keep *) logic [LANES-1:0] lane_ready;
  (* keep *) logic [LANES-1:0] lane_rd;
  (* keep *) logic [LANES-1:0] lane_full;
  (* keep *) logic [LANES-1:0] lane_end;
  (* keep *) logic [LANES-1:0] lane_skid;

  for (genvar g = 0; g < LANES; g++) begin : g_lane
    logic        lane_load;
    logic        lane_refill;
    logic [31:0] shifted;

    assign lane_load   = lane_full[g] && !lane_skid[g];
    assign lane_refill = lane_ready[g] && (!lane_full[g] || (!lane_skid[g] && lane_end[g]));

    if (g == LANES - 1) begin : g_top
      assign shifted = {8'd0, send_row[127:104]};
    end else begin : g_inner
      assign shifted = send_row[32*g+8 +: 32];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_ready[g] <= 1'b0;
        lane_rd[g]    <= 1'b0;
        lane_full[g]  <= 1'b0;
        lane_end[g]   <= 1'b0;
        lane_skid[g]  <= 1'b0;
      end else begin
        lane_ready[g] <= row_valid || (lane_ready[g] && !(lane_refill && ring_count == 2'd1));
        if (lane_refill)
          lane_rd[g] <= !lane_rd[g];
        if (lane_refill)
          lane_full[g] <= 1'b1;
        else if (lane_load && lane_end[g])
          lane_full[g] <= 1'b0;
        if (lane_refill)
          lane_end[g] <= (lane_rd[g] ? ring_bytes[1] : ring_bytes[0]) == 4'd0;
        else if (lane_load && !lane_end[g])
          lane_end[g] <= send_left == 4'd1;
        lane_skid[g] <= (!tx_valid || tx_ready) ? 1'b0 : (lane_skid[g] || lane_load);
      end
    end

    always_ff @(posedge clk) begin
      if (lane_refill)
        send_row[32*g +: 32] <= lane_rd[g] ? ring_data[1][32*g +: 32] : ring_data[0][32*g +: 32];
      else if (lane_load)
        send_row[32*g +: 32] <= shifted;
    end
  end

  // byte output with skid
  assign byte_valid = skid_valid || send_load;
  assign byte_data  = skid_valid ? skid_data : send_row[7:0];
  assign byte_last  = skid_valid ? skid_last : (send_last && send_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_data  <= '0;
      skid_last  <= 1'b0;
      tx_valid   <= 1'b0;
      tx_data    <= '0;
      tx_last    <= 1'b0;
    end else begin
      if (!tx_valid || tx_ready) begin
        tx_valid   <= byte_valid;
        tx_data    <= byte_data;
        tx_last    <= byte_last;
        skid_valid <= 1'b0;
      end else if (send_load) begin
        skid_valid <= 1'b1;
        skid_data  <= send_row[7:0];
        skid_last  <= send_last && send_end;
      end
    end
  end

endmodule

// ============================================================================
// egress_reader.sv : per-port buffer reader and credited byte output
// ============================================================================

module egress_reader
  import rpc_pkg::*;
#(
  parameter int CREDITS = 16
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // front frame of the port's queue
  input  logic                    front_valid,
  input  logic [HANDLE_BITS-1:0]  front_head,
  input  logic [1:0]              front_rewrite,   // {request, source MAC}
  input  route_tag_t              front_tag,       // ingress port in bits 2:0
  input  logic [6:0]              front_rows,      // rows less one
  output logic                    front_take,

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

  // rewritten rows, taken into local registers first
  input  logic                    row_valid,
  input  logic [127:0]            row_data,
  input  logic [3:0]              row_bytes,       // bytes less one
  input  logic                    row_last,

  // bytes to the port's transmit FIFO, one credit back per byte it sends on
  output logic [7:0]              tx_data,
  output logic                    tx_valid,
  output logic                    tx_last,
  input  logic                    tx_credit,

  // frame release
  output logic                    release_valid,
  input  logic                    release_ready,
  output logic [HANDLE_BITS-1:0]  release_head,
  output logic [3:0]              release_pages,
  output logic [2:0]              release_port,
  output drop_cause_t             release_cause
);

  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  // --------------------------------------------------------------------------
  // Row input registers
  // --------------------------------------------------------------------------
  // The rewriter output crosses most of the die to the eight readers, so
  // its row is registered here before it enables the ring registers.
  logic         row_valid_q;
  logic [127:0] row_data_q;
  logic [3:0]   row_bytes_q;
  logic         row_last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) row_valid_q <= 1'b0;
    else        row_valid_q <= row_valid;
  end

  always_ff @(posedge clk) begin
    row_data_q  <= row_data;
    row_bytes_q <= row_bytes;
    row_last_q  <= row_last;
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
  logic [6:0]             rows_left;
  logic                   at_last;
  logic                   start;
  logic                   flush;
  logic                   issue;
  logic                   release_load;
  logic                   release_free;
  logic                   spare_write;
  logic                   spare_valid;
  logic [HANDLE_BITS-1:0] spare_head;
  logic [3:0]             spare_pages;
  logic [2:0]             spare_port;
  drop_cause_t            spare_cause;
  logic [HANDLE_BITS-1:0] load_head;
  logic [3:0]             load_pages;
  logic [2:0]             load_port;
  drop_cause_t            load_cause;

  // A frame starts while the release of the one before still waits for the
  // arbiter, so a slow release leaves no gap on the wire. Its own release
  // goes to the spare register if that wait outlasts it. No row of a started
  // frame may be held back, because mac_tx cannot stop inside a frame, so
  // the next start waits for the spare register instead.
  assign start      = front_valid && !frame_open && !spare_valid && port_up;
  assign flush      = front_valid && !frame_open && !spare_valid && !port_up;
  assign front_take = start || flush;

  assign rd_request = issuing && !page_wait && (held + inflight) < 2'd2;
  assign rd_last    = at_last;
  assign issue      = slot && rd_request;

  // release of the frame ended or flushed
  assign release_load = (row_valid_q && row_last_q) || flush;
  assign release_free = !release_valid || release_ready;
  assign spare_write  = release_load && (spare_valid || !release_free);

  always_comb begin
    if (frame_open) begin
      load_head  = frame_head;
      load_pages = 4'(frame_rows[6:3]) + 4'd1;
      load_port  = rd_tag.port;
      load_cause = DROP_NONE;
    end else begin
      load_head  = front_head;
      load_pages = 4'(front_rows[6:3]) + 4'd1;
      load_port  = front_tag.port;
      load_cause = DROP_PORT_DOWN;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open    <= 1'b0;
      issuing       <= 1'b0;
      page_wait     <= 1'b0;
      frame_head    <= '0;
      frame_rows    <= '0;
      rows_left     <= '0;
      at_last       <= 1'b0;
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
      spare_valid   <= 1'b0;
      spare_head    <= '0;
      spare_pages   <= '0;
      spare_port    <= '0;
      spare_cause   <= DROP_NONE;
    end else begin
      if (start) begin
        frame_open   <= 1'b1;
        issuing      <= 1'b1;
        frame_head   <= front_head;
        frame_rows   <= front_rows;
        rows_left    <= front_rows;
        at_last      <= front_rows == '0;
        rd_page      <= front_head;
        rd_page_row  <= '0;
        rd_frame_row <= '0;
        rd_rewrite   <= front_rewrite;
        rd_tag       <= front_tag;
      end

      if (issue) begin
        rd_page_row  <= rd_page_row + 1'b1;
        rd_frame_row <= rd_frame_row + 1'b1;
        rows_left    <= rows_left - 1'b1;
        at_last      <= rows_left == 7'd1;
        if (rd_last)
          issuing <= 1'b0;
        else if (rd_page_row == 3'd7)
          page_wait <= 1'b1;
      end

      if (next_valid) begin
        rd_page   <= next_page;
        page_wait <= 1'b0;
      end

      inflight <= inflight + 2'(issue) - 2'(row_valid_q);

      if (row_valid_q && row_last_q)
        frame_open <= 1'b0;

      // release register, refilled from the spare first
      if (release_free) begin
        release_valid <= spare_valid || release_load;
        if (spare_valid) begin
          release_head  <= spare_head;
          release_pages <= spare_pages;
          release_port  <= spare_port;
          release_cause <= spare_cause;
        end else if (release_load) begin
          release_head  <= load_head;
          release_pages <= load_pages;
          release_port  <= load_port;
          release_cause <= load_cause;
        end
      end

      if (spare_write) begin
        spare_valid <= 1'b1;
        spare_head  <= load_head;
        spare_pages <= load_pages;
        spare_port  <= load_port;
        spare_cause <= load_cause;
      end else if (release_free) begin
        spare_valid <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Row ring and byte output
  // --------------------------------------------------------------------------
  // Two rows wait in the ring and the row being sent sits in a shift
  // register. A row is requested only while fewer than two wait or are in
  // flight, which leaves a full row time of slack against the read latency.
  // A byte leaves only against a credit, so nothing from the port slice
  // reaches this logic in the cycle it is used.
  logic [1:0][127:0]      ring_data;
  logic [1:0][3:0]        ring_bytes;
  logic [1:0]             ring_last;
  logic                   ring_wr;
  logic                   ring_rd;
  logic [1:0]             ring_count;
  logic                   ring_ready;
  logic [127:0]           send_row;
  logic [3:0]             send_left;
  logic                   send_last;
  logic                   send_full;
  logic                   send_end;
  logic                   send_load;
  logic                   send_done;
  logic                   refill;
  logic                   credit_in;
  logic [CREDIT_BITS-1:0] credits;
  logic [CREDIT_BITS-1:0] credits_next;
  logic                   credit_ok;
  logic                   credit_ok_next;

  assign held      = ring_count;
  assign send_load = send_full && credit_ok;
  assign send_done = send_load && send_end;
  assign refill    = ring_ready && (!send_full || (credit_ok && send_end));

  assign credits_next   = credits - CREDIT_BITS'(send_load) + CREDIT_BITS'(credit_in);
  assign credit_ok_next = credits_next != '0;

  always_ff @(posedge clk) begin
    if (row_valid_q) begin
      ring_data[ring_wr]  <= row_data_q;
      ring_bytes[ring_wr] <= row_bytes_q;
      ring_last[ring_wr]  <= row_last_q;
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
      credit_in  <= 1'b0;
      credits    <= CREDIT_BITS'(CREDITS);
      credit_ok  <= 1'b1;
    end else begin
      if (row_valid_q)
        ring_wr <= !ring_wr;
      if (refill)
        ring_rd <= !ring_rd;
      ring_count <= ring_count + 2'(row_valid_q) - 2'(refill);
      ring_ready <= row_valid_q || ring_count == 2'd2 || (ring_count == 2'd1 && !refill);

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

      credit_in <= tx_credit;
      credits   <= credits_next;
      credit_ok <= credit_ok_next;
    end
  end

  // The shift register is split into four lane groups, each with its own
  // copy of the refill and shift conditions, so that no control net drives
  // more than one group. The copies have the same inputs as the registers
  // they stand for, so each is marked keep to stop synthesis merging them.
  localparam int LANES = 4;

  logic [LANES-1:0] lane_ready;
  logic [LANES-1:0] lane_rd;
  logic [LANES-1:0] lane_full;
  logic [LANES-1:0] lane_end;
  logic [LANES-1:0] lane_credit;

  for (genvar g = 0; g < LANES; g++) begin : g_lane
    logic        lane_load;
    logic        lane_refill;
    logic [31:0] shifted;

    assign lane_load   = lane_full[g] && lane_credit[g];
    assign lane_refill = lane_ready[g] && (!lane_full[g] || (lane_credit[g] && lane_end[g]));

    if (g == LANES - 1) begin : g_top
      assign shifted = {8'd0, send_row[127:104]};
    end else begin : g_inner
      assign shifted = send_row[32*g+8 +: 32];
    end

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_ready[g]  <= 1'b0;
        lane_rd[g]     <= 1'b0;
        lane_full[g]   <= 1'b0;
        lane_end[g]    <= 1'b0;
        lane_credit[g] <= 1'b1;
      end else begin
        lane_ready[g]  <= row_valid_q || ring_count == 2'd2 || (ring_count == 2'd1 && !refill);
        lane_rd[g]     <= ring_rd ^ refill;
        if (refill)
          lane_full[g] <= 1'b1;
        else if (send_done)
          lane_full[g] <= 1'b0;
        if (refill)
          lane_end[g] <= ring_bytes[ring_rd] == 4'd0;
        else if (send_load && !send_done)
          lane_end[g] <= send_left == 4'd1;
        lane_credit[g] <= credit_ok_next;
      end
    end

    always_ff @(posedge clk) begin
      if (lane_refill)
        send_row[32*g +: 32] <= lane_rd[g] ? ring_data[1][32*g +: 32] : ring_data[0][32*g +: 32];
      else if (lane_load)
        send_row[32*g +: 32] <= shifted;
    end
  end

  // byte output, registered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_data  <= '0;
      tx_last  <= 1'b0;
    end else begin
      tx_valid <= send_load;
      tx_data  <= send_row[7:0];
      tx_last  <= send_last && send_end;
    end
  end

endmodule

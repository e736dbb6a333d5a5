// ============================================================================
// header_parser.sv : receive framing, classification and buffer writes
// ============================================================================

module header_parser
  import rpc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [PORTS-1:0]             rst_port_n,

  input  logic [PORTS-1:0][8:0]        rx_word,
  input  logic [PORTS-1:0]             rx_valid,
  output logic [PORTS-1:0]             rx_ready,

  input  logic [15:0]                  rpc_udp_port,

  // worker UDP port lookup, answer one cycle after the address
  output logic [5:0]                   lookup_worker,
  input  logic [15:0]                  lookup_udp_port,

  // pages
  input  logic                         alloc_valid,
  input  logic [HANDLE_BITS-1:0]       alloc_page,
  output logic                         alloc_take,
  output logic [2:0]                   alloc_port,
  output logic                         link_en,
  output logic [HANDLE_BITS-1:0]       link_page,
  output logic [HANDLE_BITS-1:0]       link_next,
  input  logic [PORTS-1:0]             allow,

  // buffer write port
  output logic                         wr_en,
  output logic [12:0]                  wr_addr,
  output logic [143:0]                 wr_data,

  // completed good frame
  output logic                         done_valid,
  output logic [1:0]                   done_kind,     // 0 other, 1 request, 2 response, 3 MAC control
  output logic [63:0]                  done_key,
  output route_tag_t                   done_tag,
  output logic [2:0]                   done_port,
  output logic [HANDLE_BITS-1:0]       done_head,
  output logic [6:0]                   done_rows,     // rows less one

  // frame to release, with room for three guaranteed by the caller
  input  logic                         release_space,
  output logic                         release_valid,
  output logic [HANDLE_BITS-1:0]       release_head,
  output logic [3:0]                   release_pages,
  output logic [2:0]                   release_port,
  output drop_cause_t                  release_cause,

  output logic                         count_valid,
  output logic [2:0]                   count_port,
  output logic                         count_rpc
);

  localparam logic [1:0] KIND_OTHER    = 2'd0;
  localparam logic [1:0] KIND_REQUEST  = 2'd1;
  localparam logic [1:0] KIND_RESPONSE = 2'd2;
  localparam logic [1:0] KIND_CONTROL  = 2'd3;
  localparam int         MAX_PAGES     = 12;

  // The slot counter is kept in separate copies for the chunk, key, other
  // header and page-state multiplexers, to hold the fanout of each to a few
  // hundred. Two more copies run three and two slots ahead for the worker
  // lookup.
  (* keep *) logic [2:0]       slot;
  (* keep *) logic [2:0]       slot_data;
  (* keep *) logic [2:0]       slot_key;
  (* keep *) logic [2:0]       slot_field;
  (* keep *) logic [2:0]       slot_lookup;
  (* keep *) logic [2:0]       slot_source;
  logic [PORTS-1:0]            slot_hot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot        <= '0;
      slot_data   <= '0;
      slot_key    <= '0;
      slot_field  <= '0;
      slot_lookup <= 3'd3;
      slot_source <= 3'd2;
      slot_hot    <= PORTS'(1);
    end else begin
      slot        <= slot + 1'b1;
      slot_data   <= slot_data + 1'b1;
      slot_key    <= slot_key + 1'b1;
      slot_field  <= slot_field + 1'b1;
      slot_lookup <= slot_lookup + 1'b1;
      slot_source <= slot_source + 1'b1;
      slot_hot    <= {slot_hot[PORTS-2:0], slot_hot[PORTS-1]};
    end
  end

  // --------------------------------------------------------------------------
  // Per-port state
  // --------------------------------------------------------------------------
  // Chunk ready for the write slot
  logic [PORTS-1:0]              pend_data_valid;
  logic [PORTS-1:0]              pend_end;
  logic [PORTS-1:0][127:0]       pend_data;
  logic [PORTS-1:0][3:0]         pend_bytes;
  logic [PORTS-1:0]              pend_status_ok;
  logic [PORTS-1:0][6:0]         pend_row;
  logic [PORTS-1:0][3:0]         pend_field;
  logic [PORTS-1:0]              pend_ready_q;

  // Header fields of the frame being received, taken from its pending rows
  logic [PORTS-1:0]              length_rpc;
  logic [PORTS-1:0]              length_good;
  logic [PORTS-1:0][2:0]         shape;
  logic [PORTS-1:0]              control;
  logic [PORTS-1:0][3:0]         rpc_type;
  logic [PORTS-1:0][15:0]        udp_source;
  logic [PORTS-1:0]              destination_match;
  logic [PORTS-1:0][15:0]        tag;
  logic [PORTS-1:0][63:0]        key;
  logic [PORTS-1:0][15:0]        partial_sum;

  // Pages of the frame being received, written back by the slot pipeline
  logic [PORTS-1:0][HANDLE_BITS-1:0] page;
  logic [PORTS-1:0][HANDLE_BITS-1:0] head;
  logic [PORTS-1:0][3:0]             pages;
  logic [PORTS-1:0]                  dropping;
  logic [PORTS-1:0]                  headroom_drop;

  logic [PORTS-1:0]              take;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic         port_rst_n;
    logic         port_pend_valid;
    logic         port_pend_data_valid;
    logic         port_pend_end;
    logic [127:0] port_pend_data;
    logic [3:0]   port_pend_bytes;
    logic         port_pend_status_ok;
    logic [6:0]   port_pend_row;
    logic [3:0]   port_pend_field;
    logic         port_pend_ready_q;
    logic         port_length_rpc;
    logic         port_length_good;
    logic [2:0]   port_shape;
    logic         port_control;
    logic [3:0]   port_rpc_type;
    logic [15:0]  port_udp_source;
    logic [15:0]  port_udp_destination;
    logic         port_destination_match;
    logic [15:0]  port_tag;
    logic [63:0]  port_key;
    logic [15:0]  port_partial_sum;
    logic         port_partial_valid;
    logic         word_valid;
    logic [8:0]   word_in;
    logic         spare_valid;
    logic [8:0]   spare_word;
    logic         word_take;
    logic [127:0] acc;
    logic [4:0]   fill;
    logic [6:0]   row;
    logic [7:0]   previous;
    logic         status_word;
    logic         accept;
    logic         accept_byte;
    logic         accept_end;
    logic         busy_q;
    logic         byte_open_q;
    logic         end_open_q;
    logic         pend_valid_next;
    logic         pend_end_next;
    logic         fill_full_next;
    logic         busy_next;
    logic         end_busy_next;
    logic         fill_full;
    logic         move_full;
    logic         move_last;
    logic         frame_done;
    logic [7:0]   data_byte;
    logic [15:0]  word;
    logic [127:0] row_data;
    logic         row_read;
    logic [15:0]  lane_q;
    logic [7:0]   byte_q;
    logic         move_q;
    logic         last_q;
    logic [3:0]   group_q;
    logic [6:0]   row_q;
    logic [3:0]   bytes_q;
    logic         data_valid_q;
    logic         status_ok_q;
    logic         sum_first;
    logic         sum_next;
    logic         sum_last;
    logic [17:0]  sum_raw;
    logic [16:0]  sum_folded;
    logic         fold_first;
    logic         fold_second;

    // port reset copy
    assign port_rst_n = rst_port_n[p];

    // Two-word input buffer, so the receive FIFO sees a registered ready and
    // the header logic starts from flops.
    assign rx_ready[p] = !spare_valid;
    assign word_take   = rx_valid[p] && !spare_valid;

    always_ff @(posedge clk or negedge port_rst_n) begin
      if (!port_rst_n) begin
        word_valid  <= 1'b0;
        word_in     <= '0;
        spare_valid <= 1'b0;
        spare_word  <= '0;
      end else begin
        case ({word_take, accept})
          2'b10: begin
            if (!word_valid) begin
              word_valid <= 1'b1;
              word_in    <= rx_word[p];
            end else begin
              spare_valid <= 1'b1;
              spare_word  <= rx_word[p];
            end
          end
          2'b01: begin
            word_valid  <= spare_valid;
            word_in     <= spare_word;
            spare_valid <= 1'b0;
          end
          2'b11: word_in <= rx_word[p];
          default: ;
        endcase
      end
    end

    // The fill count never passes 16, so its top bit alone marks a full
    // accumulator.
    assign data_byte   = word_in[7:0];
    assign status_word = word_in[8];
    assign word        = {previous, data_byte};
    assign fill_full   = fill[4];
    assign frame_done  = take[p] && port_pend_end;

    // A row is busy from the cycle its move is decided, one cycle before it
    // reaches the pending register. New bytes wait while a frame end is
    // pending or on its way, so the header fields stay those of the frame
    // being finished.
    //
    // A full row moves only once all 16 bytes are in the accumulator, in
    // the cycle that can also take the first byte of the next row, so the
    // move never waits on the accept of the same cycle.
    assign accept_byte = word_valid && !status_word && byte_open_q;
    assign accept_end  = word_valid && status_word && end_open_q;
    assign accept      = accept_byte || accept_end;
    assign move_full   = fill_full && !busy_q;
    assign move_last   = accept_end;

    // Accept flags, decided a cycle ahead from the next pending, move and
    // fill state. The accept is then one LUT from the port's own flops, and
    // the take of the slot stage reaches the input side only through them.
    assign pend_valid_next = (port_pend_valid && !take[p]) || move_q || last_q;
    assign pend_end_next   = (move_q || last_q) ? last_q : port_pend_end;
    assign fill_full_next  = fill_full ? busy_q : (fill[3:0] == 4'd15 && accept_byte);
    assign busy_next       = pend_valid_next || move_full || move_last;
    assign end_busy_next   = (pend_valid_next && pend_end_next) || move_last;

    always_ff @(posedge clk or negedge port_rst_n) begin
      if (!port_rst_n) begin
        busy_q      <= 1'b0;
        byte_open_q <= 1'b1;
        end_open_q  <= 1'b1;
      end else begin
        busy_q      <= busy_next;
        byte_open_q <= !end_busy_next && (!fill_full_next || !busy_next);
        end_open_q  <= !end_busy_next && !fill_full_next && !busy_next;
      end
    end

    // Row 1 is written once the checksum partial sum is known, or when the
    // frame ends before the IPv4 destination address. The flag is a cycle
    // late, which is safe because the port's slot comes every eighth cycle.
    always_ff @(posedge clk or negedge port_rst_n) begin
      if (!port_rst_n)
        port_pend_ready_q <= 1'b0;
      else
        port_pend_ready_q <= port_pend_valid
                          && (port_pend_end || !port_pend_data_valid || !port_pend_field[1]
                              || port_partial_valid
                              || (word_valid && status_word && !fold_first && !fold_second));
    end

    // Byte count: decides each byte and each row move a cycle ahead of the
    // accumulator, so the wide registers below load from flops.
    always_ff @(posedge clk or negedge port_rst_n) begin
      if (!port_rst_n) begin
        fill             <= '0;
        row              <= '0;
        lane_q           <= '0;
        byte_q           <= '0;
        move_q           <= 1'b0;
        last_q           <= 1'b0;
        group_q          <= '0;
        row_q            <= '0;
        bytes_q          <= '0;
        data_valid_q     <= 1'b0;
        status_ok_q      <= 1'b0;
        port_length_rpc  <= 1'b0;
        port_length_good <= 1'b0;
      end else begin
        lane_q <= '0;
        if (accept_byte)
          lane_q[fill[3:0]] <= 1'b1;
        byte_q     <= data_byte;
        move_q     <= move_full;
        last_q     <= move_last;
        for (int g = 0; g < 4; g++)
          group_q[g] <= move_full || (move_last && fill > 5'(4 * g));

        if (move_full) begin
          row_q        <= row;
          bytes_q      <= 4'd15;
          data_valid_q <= 1'b1;
          if (row != 7'd127)
            row <= row + 1'b1;
          fill <= accept_byte ? 5'd1 : 5'd0;
        end else if (move_last) begin
          row_q            <= (fill != 5'd0) ? row : row - 1'b1;
          bytes_q          <= 4'(fill - 5'd1);
          data_valid_q     <= fill != 5'd0;
          status_ok_q      <= data_byte == 8'd0;
          port_length_rpc  <= row >= 7'd4 || (row == 7'd3 && fill >= 5'd10);
          port_length_good <= row >= 7'd4 || (row == 7'd3 && fill >= 5'd12);
          fill             <= '0;
          row              <= '0;
        end else if (accept_byte) begin
          fill <= fill + 1'b1;
        end
      end
    end

    // Accumulator and pending row. The pending row is loaded in four groups
    // of four bytes, and a last row loads only the groups it reaches, which
    // gives each group a load strobe of its own. The first byte of the next
    // row is written to lane 0 at the edge that copies the row, so the copy
    // still gets the old lane.
    always_ff @(posedge clk or negedge port_rst_n) begin
      if (!port_rst_n)
        acc <= '0;
      else
        for (int i = 0; i < 16; i++)
          if (lane_q[i])
            acc[8*i +: 8] <= byte_q;
    end

    always_ff @(posedge clk or negedge port_rst_n) begin
      if (!port_rst_n) begin
        port_pend_valid      <= 1'b0;
        port_pend_data_valid <= 1'b0;
        port_pend_end        <= 1'b0;
        port_pend_data       <= '0;
        port_pend_bytes      <= '0;
        port_pend_status_ok  <= 1'b0;
        port_pend_row        <= '0;
        port_pend_field      <= '0;
      end else begin
        if (take[p])
          port_pend_valid <= 1'b0;
        if (move_q || last_q) begin
          port_pend_valid      <= 1'b1;
          port_pend_data_valid <= data_valid_q;
          port_pend_end        <= last_q;
          port_pend_bytes      <= bytes_q;
          port_pend_row        <= row_q;
          for (int k = 0; k < 4; k++)
            port_pend_field[k] <= row_q == 7'(k);
          if (last_q)
            port_pend_status_ok <= status_ok_q;
        end
        for (int g = 0; g < 4; g++)
          if (group_q[g])
            port_pend_data[32*g +: 32] <= acc[32*g +: 32];
      end
    end

    // Header fields are read from a pending row, one cycle after it is
    // moved and before it can be taken. A frame long enough to be an RPC
    // frame has rows 0 to 2 pending in turn, so stale fields of a shorter
    // frame are never used.
    assign row_data = port_pend_data;
    assign row_read = port_pend_valid && port_pend_data_valid;

    always_ff @(posedge clk or negedge port_rst_n) begin
      if (!port_rst_n) begin
        port_shape           <= '0;
        port_control         <= 1'b0;
        port_rpc_type        <= '0;
        port_udp_source      <= '0;
        port_udp_destination <= '0;
        port_tag             <= '0;
        port_key             <= '0;
      end else begin
        if (row_read && port_pend_field[0]) begin
          port_shape[0] <= row_data[8*12 +: 8] == 8'h08 && row_data[8*13 +: 8] == 8'h00
                        && row_data[8*14 +: 8] == 8'h45;
          port_control  <= row_data[8*12 +: 8] == 8'h88 && row_data[8*13 +: 8] == 8'h08;
        end
        if (row_read && port_pend_field[1])
          port_shape[1] <= row_data[8*4 +: 6] == 6'd0 && row_data[8*5 +: 8] == 8'h00
                        && row_data[8*7 +: 8] == 8'd17;
        if (row_read && port_pend_field[2]) begin
          port_shape[2]        <= row_data[8*10+4 +: 4] == RPC_VERSION;
          port_udp_source      <= {row_data[8*2 +: 8], row_data[8*3 +: 8]};
          port_udp_destination <= {row_data[8*4 +: 8], row_data[8*5 +: 8]};
          port_rpc_type        <= row_data[8*10 +: 4];
          port_tag             <= {row_data[8*12 +: 8], row_data[8*13 +: 8]};
          port_key[63:48]      <= {row_data[8*14 +: 8], row_data[8*15 +: 8]};
        end
        if (row_read && port_pend_field[3])
          port_key[47:0] <= {row_data[8*0 +: 8], row_data[8*1 +: 8], row_data[8*2 +: 8],
                             row_data[8*3 +: 8], row_data[8*4 +: 8], row_data[8*5 +: 8]};
      end
    end

    // checksum words at bytes 24, 30 and 32 of the stream
    assign sum_first = row == 7'd1 && fill == 5'd9;
    assign sum_next  = (row == 7'd1 && fill == 5'd15) || sum_last;
    assign sum_last  = row == 7'd2 && fill == 5'd1;

    always_ff @(posedge clk or negedge port_rst_n) begin
      if (!port_rst_n) begin
        previous <= '0;
        sum_raw  <= '0;
      end else if (accept_byte) begin
        previous <= data_byte;
        if (sum_first) sum_raw <= {2'b00, ~word};
        if (sum_next)  sum_raw <= sum_raw + {2'b00, ~word};
      end
    end

    // The three checksum words are summed without end-around carry and
    // folded in the two cycles after byte 33, to keep each step one adder.
    always_ff @(posedge clk or negedge port_rst_n) begin
      if (!port_rst_n) begin
        fold_first         <= 1'b0;
        fold_second        <= 1'b0;
        sum_folded         <= '0;
        port_partial_sum   <= '0;
        port_partial_valid <= 1'b0;
      end else begin
        fold_first  <= accept_byte && sum_last;
        fold_second <= fold_first;
        if (fold_first)
          sum_folded <= {1'b0, sum_raw[15:0]} + 17'(sum_raw[17:16]);
        if (fold_second) begin
          port_partial_sum   <= sum_folded[15:0] + 16'(sum_folded[16]);
          port_partial_valid <= 1'b1;
        end
        if (frame_done)
          port_partial_valid <= 1'b0;
      end
    end

    always_ff @(posedge clk or negedge port_rst_n) begin
      if (!port_rst_n) port_destination_match <= 1'b0;
      else             port_destination_match <= port_udp_destination == rpc_udp_port;
    end

    // per-port state seen by the shared slot pipeline
    assign pend_data_valid[p]   = port_pend_data_valid;
    assign pend_end[p]          = port_pend_end;
    assign pend_data[p]         = port_pend_data;
    assign pend_bytes[p]        = port_pend_bytes;
    assign pend_status_ok[p]    = port_pend_status_ok;
    assign pend_row[p]          = port_pend_row;
    assign pend_field[p]        = port_pend_field;
    assign pend_ready_q[p]      = port_pend_ready_q;
    assign length_rpc[p]        = port_length_rpc;
    assign length_good[p]       = port_length_good;
    assign shape[p]             = port_shape;
    assign control[p]           = port_control;
    assign rpc_type[p]          = port_rpc_type;
    assign udp_source[p]        = port_udp_source;
    assign destination_match[p] = port_destination_match;
    assign tag[p]               = port_tag;
    assign key[p]               = port_key;
    assign partial_sum[p]       = port_partial_sum;
  end

  // --------------------------------------------------------------------------
  // Slot stage 0: take the chunk of the port in its slot
  // --------------------------------------------------------------------------
  for (genvar p = 0; p < PORTS; p++) begin : g_take
    assign take[p] = slot_hot[p] && pend_ready_q[p] && (!pend_end[p] || release_space);
  end

  // The worker's UDP port is looked up three cycles ahead of the port's
  // slot and compared with the frame's source port in the cycle before it,
  // so stage 1 gets a registered match. The tag and source port of an RPC
  // frame are final once its row 2 has been pending, at least one slot
  // period before its last row is taken.
  route_tag_t             next_tag;
  logic [15:0]            source_next;
  logic                   source_match_next;

  assign next_tag = route_tag_t'(tag[slot_lookup]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_worker     <= '0;
      source_next       <= '0;
      source_match_next <= 1'b0;
    end else begin
      lookup_worker     <= next_tag.worker;
      source_next       <= udp_source[slot_source];
      source_match_next <= source_next == lookup_udp_port;
    end
  end

  logic                   s1_valid;
  logic [2:0]             s1_port;
  logic                   s1_data_valid;
  logic                   s1_end;
  logic [127:0]           s1_data;
  logic [3:0]             s1_bytes;
  logic                   s1_status_ok;
  logic [6:0]             s1_row;
  logic                   s1_first;
  logic                   s1_second;
  logic [15:0]            s1_partial;
  logic                   s1_long_rpc;
  logic                   s1_long_good;
  logic                   s1_shape;
  logic                   s1_control;
  logic [3:0]             s1_type;
  logic                   s1_source_match;
  logic                   s1_destination_match;
  logic [15:0]            s1_tag;
  logic [63:0]            s1_key;
  logic [HANDLE_BITS-1:0] s1_page;
  logic [HANDLE_BITS-1:0] s1_head;
  logic [3:0]             s1_pages;
  logic                   s1_dropping;
  logic                   s1_headroom;
  logic                   s1_need_page;
  logic                   s1_allow;

  // Page need and the port's limits are settled per port a cycle ahead.
  // Both are stable by then, since a row waits a cycle before its slot and
  // the page state is written back six cycles before the port's next slot.
  logic [PORTS-1:0] need_ahead;
  logic [PORTS-1:0] allow_ahead;
  logic [3:0]       slot_field_flags;

  for (genvar p = 0; p < PORTS; p++) begin : g_ahead
    logic [6:0] ahead_row;

    assign ahead_row = pend_row[p];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        need_ahead[p]  <= 1'b0;
        allow_ahead[p] <= 1'b0;
      end else begin
        need_ahead[p]  <= pend_data_valid[p] && !dropping[p] && ahead_row[2:0] == 3'd0;
        allow_ahead[p] <= allow[p] && pages[p] != 4'(MAX_PAGES);
      end
    end
  end

  assign slot_field_flags = pend_field[slot];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= take != '0;
    end
  end

  always_ff @(posedge clk) begin
    s1_port        <= slot;
    s1_data_valid  <= pend_data_valid[slot];
    s1_end         <= pend_end[slot];
    s1_data        <= pend_data[slot_data];
    s1_bytes       <= pend_bytes[slot];
    s1_status_ok   <= pend_status_ok[slot];
    s1_row         <= pend_row[slot];
    s1_first       <= slot_field_flags[0];
    s1_second      <= slot_field_flags[1];
    s1_partial     <= partial_sum[slot_field];
    s1_long_rpc    <= length_rpc[slot_field];
    s1_long_good   <= length_good[slot_field];
    s1_shape       <= &shape[slot_field];
    s1_control     <= control[slot_field];
    s1_type        <= rpc_type[slot_field];
    s1_source_match      <= source_match_next;
    s1_destination_match <= destination_match[slot_field];
    s1_tag         <= tag[slot_field];
    s1_key         <= key[slot_key];
    s1_page        <= page[slot];
    s1_head        <= head[slot];
    s1_pages       <= pages[slot];
    s1_dropping    <= dropping[slot];
    s1_headroom    <= headroom_drop[slot];
    s1_need_page   <= need_ahead[slot];
    s1_allow       <= allow_ahead[slot];
  end

  // --------------------------------------------------------------------------
  // Slot stage 1: page allocation, classification
  // --------------------------------------------------------------------------
  logic                   need_page;
  logic                   got_page;
  logic                   lost_page;
  logic [HANDLE_BITS-1:0] write_page;
  logic [HANDLE_BITS-1:0] new_head;
  logic [3:0]             new_pages;
  logic                   new_dropping;
  logic                   new_headroom;
  logic                   good;
  logic                   rpc;
  logic [1:0]             kind;

  // Page need and the port's limits are settled in stage 0, so the
  // allocation here is two LUT levels deep.
  assign need_page  = s1_valid && s1_need_page;
  assign got_page   = need_page && alloc_valid && s1_allow;
  assign lost_page  = need_page && !got_page;
  assign alloc_take = got_page;
  assign alloc_port = s1_port;

  assign write_page   = got_page ? alloc_page : s1_page;
  assign new_head     = (got_page && s1_first) ? alloc_page : s1_head;
  assign new_pages    = s1_pages + 4'(got_page);
  assign new_dropping = s1_dropping || lost_page;
  assign new_headroom = s1_headroom || (lost_page && s1_pages != 4'(MAX_PAGES));

  assign link_en   = got_page && !s1_first;
  assign link_page = s1_page;
  assign link_next = alloc_page;

  assign good = s1_status_ok && !new_dropping && s1_long_good;
  assign rpc  = s1_shape && s1_long_rpc;

  always_comb begin
    kind = s1_control ? KIND_CONTROL : KIND_OTHER;
    if (rpc && s1_type == RPC_TYPE_REQUEST && s1_destination_match)
      kind = KIND_REQUEST;
    else if (rpc && s1_type == RPC_TYPE_RESPONSE && s1_source_match)
      kind = KIND_RESPONSE;
  end

  // Write-back of the port page state, registered once before it fans out
  // to the ports. The port's next slot is seven cycles later.
  logic                   back_valid;
  logic [2:0]             back_port;
  logic [HANDLE_BITS-1:0] back_page;
  logic [HANDLE_BITS-1:0] back_head;
  logic [3:0]             back_pages;
  logic                   back_dropping;
  logic                   back_headroom;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) back_valid <= 1'b0;
    else        back_valid <= s1_valid;
  end

  always_ff @(posedge clk) begin
    back_port     <= s1_port;
    back_page     <= write_page;
    back_head     <= new_head;
    back_pages    <= s1_end ? 4'd0 : new_pages;
    back_dropping <= !s1_end && new_dropping;
    back_headroom <= !s1_end && new_headroom;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page          <= '0;
      head          <= '0;
      pages         <= '0;
      dropping      <= '0;
      headroom_drop <= '0;
    end else if (back_valid) begin
      page[back_port]          <= back_page;
      head[back_port]          <= back_head;
      pages[back_port]         <= back_pages;
      dropping[back_port]      <= back_dropping;
      headroom_drop[back_port] <= back_headroom;
    end
  end

  // --------------------------------------------------------------------------
  // Slot stage 2: registered outputs
  // --------------------------------------------------------------------------
  logic [15:0] side;

  assign side = s1_second ? s1_partial : {12'd0, s1_bytes};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en         <= 1'b0;
      done_valid    <= 1'b0;
      release_valid <= 1'b0;
      count_valid   <= 1'b0;
    end else begin
      wr_en         <= s1_valid && s1_data_valid && !new_dropping;
      done_valid    <= s1_valid && s1_end && good;
      release_valid <= s1_valid && s1_end && !good
                    && (s1_pages != 4'd0 || got_page || (new_headroom && s1_status_ok));
      count_valid   <= s1_valid && s1_end && good;
    end
  end

  always_ff @(posedge clk) begin
    wr_addr       <= {write_page, s1_row[2:0]};
    wr_data       <= {side, s1_data};
    done_kind     <= kind;
    done_key      <= s1_key;
    done_tag      <= route_tag_t'(s1_tag);
    done_port     <= s1_port;
    done_head     <= new_head;
    done_rows     <= s1_row;
    release_head  <= new_head;
    release_pages <= new_pages;
    release_port  <= s1_port;
    release_cause <= drop_cause_t'((new_headroom && s1_status_ok) ? DROP_HEADROOM : DROP_NONE);
    count_port    <= s1_port;
    count_rpc     <= kind == KIND_REQUEST || kind == KIND_RESPONSE;
  end

endmodule

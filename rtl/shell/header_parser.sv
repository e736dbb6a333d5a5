// ============================================================================
// header_parser.sv : receive framing, classification and buffer writes
// ============================================================================

module header_parser
  import rpc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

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
  output logic [1:0]                   done_kind,     // 0 other, 1 request, 2 response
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
  localparam int         MAX_PAGES     = 12;
  localparam int         MIN_GOOD      = 60;
  localparam int         MIN_RPC       = 58;

  function automatic logic [15:0] ones_add(logic [15:0] a, logic [15:0] b);
    logic [16:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[15:0] + 16'(sum[16]);
  endfunction

  // The slot counter is kept in separate copies for the chunk, header and
  // page-state multiplexers, to hold the fanout of each to a few hundred.
  (* keep *) logic [2:0] slot;
  (* keep *) logic [2:0] slot_data;
  (* keep *) logic [2:0] slot_field;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot       <= '0;
      slot_data  <= '0;
      slot_field <= '0;
    end else begin
      slot       <= slot + 1'b1;
      slot_data  <= slot_data + 1'b1;
      slot_field <= slot_field + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Per-port state
  // --------------------------------------------------------------------------
  // Chunk ready for the write slot
  logic [PORTS-1:0]              pend_valid;
  logic [PORTS-1:0]              pend_ready;
  logic [PORTS-1:0]              pend_data_valid;
  logic [PORTS-1:0]              pend_end;
  logic [PORTS-1:0][127:0]       pend_data;
  logic [PORTS-1:0][3:0]         pend_bytes;
  logic [PORTS-1:0][7:0]         pend_status;
  logic [PORTS-1:0][6:0]         pend_row;

  // Header fields of the frame being received
  logic [PORTS-1:0][10:0]        byte_count;
  logic [PORTS-1:0]              rpc_shape;
  logic [PORTS-1:0][3:0]         rpc_type;
  logic [PORTS-1:0][15:0]        udp_source;
  logic [PORTS-1:0][15:0]        udp_destination;
  logic [PORTS-1:0][15:0]        tag;
  logic [PORTS-1:0][63:0]        key;
  logic [PORTS-1:0][15:0]        partial_sum;
  logic [PORTS-1:0]              partial_valid;

  // Pages of the frame being received, written back by the slot pipeline
  logic [PORTS-1:0][HANDLE_BITS-1:0] page;
  logic [PORTS-1:0][HANDLE_BITS-1:0] head;
  logic [PORTS-1:0][3:0]             pages;
  logic [PORTS-1:0]                  dropping;
  logic [PORTS-1:0]                  headroom_drop;

  logic [PORTS-1:0]              take;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic         word_valid;
    logic [8:0]   word_in;
    logic         spare_valid;
    logic [8:0]   spare_word;
    logic         word_ready;
    logic         word_take;
    logic [127:0] acc;
    logic [4:0]   fill;
    logic [6:0]   row;
    logic [7:0]   previous;
    logic         status_word;
    logic         accept;
    logic         accept_byte;
    logic         accept_end;
    logic         pend_free;
    logic         move_full;
    logic         move_last;
    logic [7:0]   data_byte;
    logic [15:0]  word;

    // Two-word input buffer, so the receive FIFO sees a registered ready and
    // the header logic starts from flops.
    assign rx_ready[p] = !spare_valid;
    assign word_take   = rx_valid[p] && !spare_valid;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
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

    assign data_byte   = word_in[7:0];
    assign status_word = word_in[8];
    assign word        = {previous, data_byte};
    assign pend_free   = !pend_valid[p];

    // New bytes wait while a frame end is still pending, so the header
    // fields stay those of the frame being finished.
    assign word_ready  = !(pend_valid[p] && pend_end[p])
                       && (status_word ? (fill != 5'd16 && pend_free)
                                       : (fill != 5'd16 || pend_free));
    assign accept      = word_valid && word_ready;
    assign accept_byte = accept && !status_word;
    assign accept_end  = accept && status_word;
    assign move_full   = pend_free && (fill == 5'd16 || (fill == 5'd15 && accept_byte));
    assign move_last   = accept_end;

    // Row 1 is written once the checksum partial sum is known, or when the
    // frame ends before the IPv4 destination address.
    assign pend_ready[p] = pend_valid[p]
                        && (pend_end[p] || !pend_data_valid[p] || pend_row[p] != 7'd1
                            || partial_valid[p] || (word_valid && status_word));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        acc                <= '0;
        fill               <= '0;
        row                <= '0;
        previous           <= '0;
        pend_valid[p]      <= 1'b0;
        pend_data_valid[p] <= 1'b0;
        pend_end[p]        <= 1'b0;
        pend_data[p]       <= '0;
        pend_bytes[p]      <= '0;
        pend_status[p]     <= '0;
        pend_row[p]        <= '0;
        byte_count[p]      <= '0;
        rpc_shape[p]       <= 1'b1;
        rpc_type[p]        <= '0;
        udp_source[p]      <= '0;
        udp_destination[p] <= '0;
        tag[p]             <= '0;
        key[p]             <= '0;
        partial_sum[p]     <= '0;
        partial_valid[p]   <= 1'b0;
      end else begin
        // accumulator
        if (take[p])
          pend_valid[p] <= 1'b0;

        if (move_full) begin
          pend_valid[p]      <= 1'b1;
          pend_data_valid[p] <= 1'b1;
          pend_end[p]        <= 1'b0;
          pend_data[p]       <= (fill == 5'd16) ? acc : {data_byte, acc[119:0]};
          pend_bytes[p]      <= 4'd15;
          pend_row[p]        <= row;
          if (row != 7'd127)
            row <= row + 1'b1;
          if (fill == 5'd16 && accept_byte) begin
            acc[7:0] <= data_byte;
            fill     <= 5'd1;
          end else begin
            fill     <= 5'd0;
          end
        end else if (move_last) begin
          pend_valid[p]      <= 1'b1;
          pend_data_valid[p] <= fill != 5'd0;
          pend_end[p]        <= 1'b1;
          pend_data[p]       <= acc;
          pend_bytes[p]      <= 4'(fill - 5'd1);
          pend_status[p]     <= data_byte;
          pend_row[p]        <= (fill != 5'd0) ? row : row - 1'b1;
          fill               <= '0;
          row                <= '0;
        end else if (accept_byte) begin
          acc[8*fill[3:0] +: 8] <= data_byte;
          fill                  <= fill + 1'b1;
        end

        // header fields
        if (accept_byte) begin
          previous <= data_byte;
          if (byte_count[p] != 11'h7ff)
            byte_count[p] <= byte_count[p] + 1'b1;
          case (byte_count[p])
            11'd12: if (data_byte != 8'h08)          rpc_shape[p] <= 1'b0;
            11'd13: if (data_byte != 8'h00)          rpc_shape[p] <= 1'b0;
            11'd14: if (data_byte != 8'h45)          rpc_shape[p] <= 1'b0;
            11'd20: if (data_byte[5:0] != 6'd0)      rpc_shape[p] <= 1'b0;
            11'd21: if (data_byte != 8'h00)          rpc_shape[p] <= 1'b0;
            11'd23: if (data_byte != 8'd17)          rpc_shape[p] <= 1'b0;
            11'd25: partial_sum[p] <= ~word;
            11'd31: partial_sum[p] <= ones_add(partial_sum[p], ~word);
            11'd33: begin
              partial_sum[p]   <= ones_add(partial_sum[p], ~word);
              partial_valid[p] <= 1'b1;
            end
            11'd35: udp_source[p]      <= word;
            11'd37: udp_destination[p] <= word;
            11'd42: begin
              rpc_type[p] <= data_byte[3:0];
              if (data_byte[7:4] != RPC_VERSION) rpc_shape[p] <= 1'b0;
            end
            11'd45: tag[p] <= word;
            default: ;
          endcase
          if (byte_count[p] >= 11'd46 && byte_count[p] <= 11'd53)
            key[p] <= {key[p][55:0], data_byte};
        end

        if (take[p] && pend_end[p]) begin
          byte_count[p]    <= '0;
          rpc_shape[p]     <= 1'b1;
          partial_valid[p] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot stage 0: take the chunk of the port in its slot
  // --------------------------------------------------------------------------
  always_comb begin
    take = '0;
    take[slot] = pend_ready[slot] && (!pend_end[slot] || release_space);
  end

  // The lookup address is registered a cycle ahead of the port's slot, so
  // the answer arrives in stage 1 of that slot.
  route_tag_t next_tag;

  assign next_tag = route_tag_t'(tag[slot_field + 3'd1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) lookup_worker <= '0;
    else        lookup_worker <= next_tag.worker;
  end

  logic                   s1_valid;
  logic [2:0]             s1_port;
  logic                   s1_data_valid;
  logic                   s1_end;
  logic [127:0]           s1_data;
  logic [3:0]             s1_bytes;
  logic [7:0]             s1_status;
  logic [6:0]             s1_row;
  logic [15:0]            s1_partial;
  logic [10:0]            s1_length;
  logic                   s1_shape;
  logic [3:0]             s1_type;
  logic [15:0]            s1_source;
  logic [15:0]            s1_destination;
  logic [15:0]            s1_tag;
  logic [63:0]            s1_key;
  logic [HANDLE_BITS-1:0] s1_page;
  logic [HANDLE_BITS-1:0] s1_head;
  logic [3:0]             s1_pages;
  logic                   s1_dropping;
  logic                   s1_headroom;
  logic                   s1_need_page;
  logic                   s1_allow;

  logic [6:0] slot_row;

  assign slot_row = pend_row[slot];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= take[slot];
    end
  end

  always_ff @(posedge clk) begin
    s1_port        <= slot;
    s1_data_valid  <= pend_data_valid[slot];
    s1_end         <= pend_end[slot];
    s1_data        <= pend_data[slot_data];
    s1_bytes       <= pend_bytes[slot];
    s1_status      <= pend_status[slot];
    s1_row         <= pend_row[slot];
    s1_partial     <= partial_sum[slot_field];
    s1_length      <= byte_count[slot_field];
    s1_shape       <= rpc_shape[slot_field];
    s1_type        <= rpc_type[slot_field];
    s1_source      <= udp_source[slot_field];
    s1_destination <= udp_destination[slot_field];
    s1_tag         <= tag[slot_field];
    s1_key         <= key[slot_field];
    s1_page        <= page[slot];
    s1_head        <= head[slot];
    s1_pages       <= pages[slot];
    s1_dropping    <= dropping[slot];
    s1_headroom    <= headroom_drop[slot];
    s1_need_page   <= pend_data_valid[slot] && !dropping[slot] && slot_row[2:0] == 3'd0;
    s1_allow       <= allow[slot] && pages[slot] != 4'(MAX_PAGES);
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
  assign new_head     = (got_page && s1_row == 7'd0) ? alloc_page : s1_head;
  assign new_pages    = s1_pages + 4'(got_page);
  assign new_dropping = s1_dropping || lost_page;
  assign new_headroom = s1_headroom || (lost_page && s1_pages != 4'(MAX_PAGES));

  assign link_en   = got_page && s1_row != 7'd0;
  assign link_page = s1_page;
  assign link_next = alloc_page;

  assign good = s1_status == 8'd0 && !new_dropping && s1_length >= 11'(MIN_GOOD);
  assign rpc  = s1_shape && s1_length >= 11'(MIN_RPC);

  always_comb begin
    kind = KIND_OTHER;
    if (rpc && s1_type == RPC_TYPE_REQUEST && s1_destination == rpc_udp_port)
      kind = KIND_REQUEST;
    else if (rpc && s1_type == RPC_TYPE_RESPONSE && s1_source == lookup_udp_port)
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

  assign side = (s1_row == 7'd1) ? s1_partial : {12'd0, s1_bytes};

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
                    && (new_pages != 4'd0 || (new_headroom && s1_status == 8'd0));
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
    release_cause <= drop_cause_t'((new_headroom && s1_status == 8'd0) ? DROP_HEADROOM : DROP_NONE);
    count_port    <= s1_port;
    count_rpc     <= kind != KIND_OTHER;
  end

endmodule

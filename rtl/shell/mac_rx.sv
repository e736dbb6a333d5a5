// ============================================================================
// mac_rx.sv : RGMII receive MAC with FCS and length checks
// ============================================================================

module mac_rx
  import ethernet_pkg::*;
#(
  parameter int FIFO_ADDR_BITS = 11
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // from rgmii_io
  input  logic [7:0]              rx_data,
  input  logic                    rx_dv,
  input  logic                    rx_er,

  // receive FIFO write side
  output logic                    fifo_valid,
  output logic [8:0]              fifo_word,
  input  logic                    fifo_active,
  input  logic [FIFO_ADDR_BITS:0] fifo_level,

  // in-band status, and frames with no byte written
  output logic                    link_up,
  output logic [1:0]              link_speed,
  output logic                    link_full_duplex,
  output logic                    link_ready,
  output logic                    runt_toggle,
  output logic                    cut_toggle,
  output logic                    frame_unwritten,

  // switch MAC address, from its crossing
  input  logic                    station_valid,
  input  logic [47:0]             station_address,

  // received pause quanta, to the transmit side
  output logic                    pause_valid,
  output logic [15:0]             pause_quanta,
  input  logic                    pause_ready
);

  localparam int DEPTH = 1 << FIFO_ADDR_BITS;

  typedef enum logic [1:0] {
    S_IDLE,
    S_PREAMBLE,
    S_DATA,
    S_DISCARD
  } state_t;

  state_t      state_q;
  logic [10:0] count_q;
  logic [31:0] crc_q;
  logic        crc_ok_q;
  logic [7:0]  delay_q [4];
  logic        written_q;
  logic        running_q;
  logic        cut_pending_q;
  logic        pause_match_q;
  logic        pause_miss_q;
  logic        own_match_q;
  logic        own_miss_q;
  logic        pause_frame_q;
  logic        station_known_q;
  logic [15:0] quanta_q;
  logic        room_q;
  logic        delay_full_q;
  logic        at_max_q;
  logic        long_q;

  // --------------------------------------------------------------------------
  // Byte checks
  // --------------------------------------------------------------------------
  logic [31:0] crc_next;
  logic        pause_byte_ok;
  logic        own_byte_ok;

  assign crc_next = crc32_byte(crc_q, rx_data);

  // Room and length are kept as flags, because the byte enable of the whole
  // data path and the frame end hang on them and a compare there would add
  // a carry chain.
  // The room flag is a cycle old, so its margin allows for one write in
  // flight, one in fifo_word and the slot kept for the status.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) room_q <= 1'b0;
    else        room_q <= fifo_level <= (FIFO_ADDR_BITS+1)'(DEPTH - 4);
  end

  // The PAUSE byte is looked up a byte ahead, for the byte after count_q, so
  // that each received byte is compared against a flop. A PAUSE is checked
  // twice over, once for the reserved address and once for the switch's own.
  logic [7:0] pause_expect_q;
  logic       pause_check_q;
  logic [8:0] pause_next;
  logic [7:0] own_expect_q;
  logic       own_check_q;
  logic [8:0] own_next;

  always_comb begin
    case (count_q)
      11'd0:   pause_next = {1'b1, PAUSE_ADDRESS[39:32]};
      11'd1:   pause_next = {1'b1, PAUSE_ADDRESS[31:24]};
      11'd2:   pause_next = {1'b1, PAUSE_ADDRESS[23:16]};
      11'd3:   pause_next = {1'b1, PAUSE_ADDRESS[15:8]};
      11'd4:   pause_next = {1'b1, PAUSE_ADDRESS[7:0]};
      11'd11:  pause_next = {1'b1, CONTROL_TYPE[15:8]};
      11'd12:  pause_next = {1'b1, CONTROL_TYPE[7:0]};
      11'd13:  pause_next = {1'b1, PAUSE_OPCODE[15:8]};
      11'd14:  pause_next = {1'b1, PAUSE_OPCODE[7:0]};
      default: pause_next = 9'd0;
    endcase
  end

  always_comb begin
    case (count_q)
      11'd0:   own_next = {1'b1, station_address[39:32]};
      11'd1:   own_next = {1'b1, station_address[31:24]};
      11'd2:   own_next = {1'b1, station_address[23:16]};
      11'd3:   own_next = {1'b1, station_address[15:8]};
      11'd4:   own_next = {1'b1, station_address[7:0]};
      default: own_next = pause_next;
    endcase
  end

  assign pause_byte_ok = !pause_check_q || rx_data == pause_expect_q;
  assign own_byte_ok   = !own_check_q || rx_data == own_expect_q;

  // The address is known once the crossing has delivered it since the FIFO
  // write side last left reset. The crossing shares that reset, so before
  // then its capture register may hold zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)             station_known_q <= 1'b0;
    else if (!fifo_active)  station_known_q <= 1'b0;
    else if (station_valid) station_known_q <= 1'b1;
  end

  // --------------------------------------------------------------------------
  // Byte path
  // --------------------------------------------------------------------------
  // The byte path shifts on every byte of S_DATA, so its wide enable hangs on
  // the state and rx_dv alone. A byte taken in the cycle that ends the frame
  // for an error, a full FIFO or the length limit is never used: the frame
  // is discarded, and S_PREAMBLE clears the path for the next one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q       <= '0;
      delay_full_q  <= 1'b0;
      at_max_q      <= 1'b0;
      long_q        <= 1'b0;
      crc_q         <= '1;
      crc_ok_q      <= 1'b0;
      quanta_q      <= '0;
      pause_check_q <= 1'b0;
      pause_expect_q <= '0;
      own_check_q   <= 1'b0;
      own_expect_q  <= '0;
      for (int i = 0; i < 4; i++) delay_q[i] <= '0;
    end else if (state_q == S_PREAMBLE) begin
      count_q       <= '0;
      delay_full_q  <= 1'b0;
      at_max_q      <= 1'b0;
      long_q        <= 1'b0;
      crc_q         <= '1;
      {pause_check_q, pause_expect_q} <= {1'b1, PAUSE_ADDRESS[47:40]};
      {own_check_q, own_expect_q}     <= {1'b1, station_address[47:40]};
    end else if (state_q == S_DATA && rx_dv) begin
      count_q    <= count_q + 11'd1;
      {pause_check_q, pause_expect_q} <= pause_next;
      {own_check_q, own_expect_q}     <= own_next;
      if (count_q == 11'd3) delay_full_q <= 1'b1;
      at_max_q   <= count_q == 11'(MAX_FRAME - 1);
      long_q     <= count_q >= 11'(MIN_FRAME - 1);
      crc_q      <= crc_next;
      crc_ok_q   <= crc_next == CRC_RESIDUE;
      delay_q[0] <= rx_data;
      for (int i = 1; i < 4; i++) delay_q[i] <= delay_q[i-1];
      if (count_q == 11'd16) quanta_q[15:8] <= rx_data;
      if (count_q == 11'd17) quanta_q[7:0]  <= rx_data;
    end
  end

  // A PAUSE byte that does not match clears the match a cycle later, and
  // the two matches are merged a cycle after that. Both are early enough
  // because a PAUSE frame must be long, and the merged flop keeps the
  // frame-end enables as shallow as with one match.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pause_match_q <= 1'b0;
      pause_miss_q  <= 1'b0;
      own_match_q   <= 1'b0;
      own_miss_q    <= 1'b0;
      pause_frame_q <= 1'b0;
    end else begin
      pause_frame_q <= pause_match_q || own_match_q;

      if (state_q == S_PREAMBLE) begin
        pause_match_q <= 1'b1;
        pause_miss_q  <= 1'b0;
        own_match_q   <= station_known_q;
        own_miss_q    <= 1'b0;
      end else begin
        if (pause_miss_q) pause_match_q <= 1'b0;
        if (own_miss_q)   own_match_q <= 1'b0;
        if (state_q == S_DATA && rx_dv) begin
          pause_miss_q <= !pause_byte_ok;
          own_miss_q   <= !own_byte_ok;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Frame state
  // --------------------------------------------------------------------------
  // frame_unwritten is high while a frame is under way and none of its words
  // has reached the FIFO. A clock that stops then leaves no word for
  // mac_counters to close, so mac_counters counts the frame from this flag.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q         <= S_IDLE;
      written_q       <= 1'b0;
      running_q       <= 1'b0;
      cut_pending_q   <= 1'b0;
      fifo_valid      <= 1'b0;
      fifo_word       <= '0;
      runt_toggle     <= 1'b0;
      cut_toggle      <= 1'b0;
      frame_unwritten <= 1'b0;
    end else begin
      fifo_valid      <= 1'b0;
      running_q       <= 1'b1;
      frame_unwritten <= 1'b0;

      case (state_q)
        S_IDLE: begin
          if (rx_dv && !running_q) begin
            // frame already under way as the domain leaves reset
            state_q       <= S_DISCARD;
            cut_pending_q <= 1'b1;
          end else if (rx_dv && rx_data == PREAMBLE_BYTE) begin
            state_q         <= S_PREAMBLE;
            frame_unwritten <= 1'b1;
          end else if (rx_dv) begin
            // no preamble
            state_q    <= S_DISCARD;
            cut_toggle <= ~cut_toggle;
          end
        end

        S_PREAMBLE: begin
          written_q <= 1'b0;
          if (!rx_dv)
            state_q <= S_IDLE;
          else if (rx_er || (rx_data != PREAMBLE_BYTE && rx_data != SFD_BYTE)) begin
            state_q    <= S_DISCARD;
            cut_toggle <= ~cut_toggle;
          end else if (rx_data == SFD_BYTE && fifo_active) begin
            state_q         <= S_DATA;
            frame_unwritten <= 1'b1;
          end else if (rx_data == SFD_BYTE) begin
            state_q    <= S_DISCARD;
            cut_toggle <= ~cut_toggle;
          end else begin
            frame_unwritten <= 1'b1;
          end
        end

        S_DATA: begin
          if (!fifo_active) begin
            // the read side was reset and flushed, so the rest of the frame goes
            if (rx_dv) state_q <= S_DISCARD;
            else       state_q <= S_IDLE;

          end else if (!rx_dv) begin
            // end of frame
            state_q <= S_IDLE;
            if (!written_q) begin
              runt_toggle <= ~runt_toggle;
            end else begin
              fifo_valid <= 1'b1;
              if (!long_q)                   fifo_word <= {1'b1, STATUS_RUNT};
              else if (!crc_ok_q)            fifo_word <= {1'b1, STATUS_FCS};
              else if (pause_frame_q)        fifo_word <= {1'b1, STATUS_PAUSE};
              else                           fifo_word <= {1'b1, STATUS_GOOD};
            end

          end else if (rx_er || (delay_full_q && !room_q)) begin
            // receive error, or the FIFO cannot take more
            state_q <= S_DISCARD;
            if (written_q) begin
              fifo_valid <= 1'b1;
              fifo_word  <= {1'b1, STATUS_CUT};
            end else begin
              cut_toggle <= ~cut_toggle;
            end

          end else if (at_max_q) begin
            state_q    <= S_DISCARD;
            fifo_valid <= 1'b1;
            fifo_word  <= {1'b1, STATUS_LONG};

          end else begin
            // a byte goes in, and the one four bytes older goes out
            frame_unwritten <= !written_q;
            if (count_q >= 11'd4) begin
              fifo_valid <= 1'b1;
              fifo_word  <= {1'b0, delay_q[3]};
              written_q  <= 1'b1;
            end
          end
        end

        default: begin
          if (!rx_dv) state_q <= S_IDLE;
        end
      endcase

      // A frame under way as the domain leaves reset is reported as a status
      // word with no data, once the FIFO write side is active. Being the
      // first word after the flush lets mac_counters tell it from the rest of
      // a frame that mac_counters itself ended.
      if (cut_pending_q && fifo_active) begin
        fifo_valid    <= 1'b1;
        fifo_word     <= {1'b1, STATUS_CUT};
        cut_pending_q <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pause quanta
  // --------------------------------------------------------------------------
  // The newest quanta wins when a second pause frame ends before the first
  // was taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pause_valid  <= 1'b0;
      pause_quanta <= '0;
    end else begin
      if (pause_valid && pause_ready) pause_valid <= 1'b0;
      if (state_q == S_DATA && fifo_active && !rx_dv && written_q &&
          long_q && crc_ok_q && pause_frame_q) begin
        pause_valid  <= 1'b1;
        pause_quanta <= quanta_q;
      end
    end
  end

  // --------------------------------------------------------------------------
  // In-band status
  // --------------------------------------------------------------------------
  // A new status is taken after eight equal inter-frame words, so a single
  // corrupted word cannot flap the link.
  logic [3:0] status_seen_q;
  logic [2:0] status_repeat_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_seen_q    <= '0;
      status_repeat_q  <= '0;
      link_up          <= 1'b0;
      link_speed       <= '0;
      link_full_duplex <= 1'b0;
      link_ready       <= 1'b0;
    end else if (state_q == S_IDLE && !rx_dv && !rx_er) begin
      status_seen_q <= rx_data[3:0];
      if (rx_data[3:0] != status_seen_q) begin
        status_repeat_q <= '0;
      end else if (status_repeat_q != 3'd7) begin
        status_repeat_q <= status_repeat_q + 3'd1;
      end else begin
        link_up          <= rx_data[0];
        link_speed       <= rx_data[2:1];
        link_full_duplex <= rx_data[3];
        link_ready       <= rx_data[0] && rx_data[2:1] == SPEED_1000 && rx_data[3];
      end
    end
  end

endmodule

// ============================================================================
// mac_tx.sv : transmit MAC with padding, FCS and pause
// ============================================================================

module mac_tx
  import ethernet_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // byte stream from switch_core
  input  logic [7:0]  tx_data,
  input  logic        tx_valid,
  input  logic        tx_last,
  output logic        tx_ready,

  // flow control
  input  logic        pause_xoff,
  input  logic [47:0] station_address,
  input  logic        quanta_valid,
  input  logic [15:0] quanta,
  output logic        quanta_ready,

  // to rgmii_io
  output logic [7:0]  gmii_data,
  output logic        gmii_en,

  // events for the counters
  output logic        frame_sent,
  output logic [10:0] frame_bytes,
  output logic        pause_sent
);

  localparam int REFRESH_CYCLES = 16'h8000 * 64;

  typedef enum logic [2:0] {
    S_IDLE,
    S_PREAMBLE,
    S_DATA,
    S_PAD,
    S_FCS,
    S_GAP
  } state_t;

  state_t      state_q;
  logic [10:0] count_q;
  logic [31:0] crc_q;
  logic        pause_frame_q;
  logic [15:0] pause_value_q;

  // --------------------------------------------------------------------------
  // Pause requests
  // --------------------------------------------------------------------------
  // XON is sent when xoff falls and XOFF when it rises, then again every
  // 0x8000 quanta while it stays high, half the quanta that it asked for.
  // The reset value of sent_xoff_q sends one XON after every reset, so a
  // client paused before a clk_sys reset is released at once.
  logic        sent_xoff_q;
  logic [21:0] refresh_q;
  logic        pause_request;
  logic        start_pause;
  logic        start_frame;

  assign pause_request = (pause_xoff != sent_xoff_q) || (sent_xoff_q && refresh_q == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_xoff_q <= 1'b1;
      refresh_q   <= '0;
    end else if (start_pause) begin
      sent_xoff_q <= pause_xoff;
      refresh_q   <= 22'(REFRESH_CYCLES - 1);
    end else if (refresh_q != '0) begin
      refresh_q   <= refresh_q - 22'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Pause honouring
  // --------------------------------------------------------------------------
  // One quantum is 512 bit times, 64 cycles at 1 Gb/s.
  logic [21:0] hold_q;

  assign quanta_ready = 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)            hold_q <= '0;
    else if (quanta_valid) hold_q <= {quanta, 6'd0};
    else if (hold_q != '0) hold_q <= hold_q - 22'd1;
  end

  // --------------------------------------------------------------------------
  // Frame bytes
  // --------------------------------------------------------------------------
  // The PAUSE frame byte is looked up one count ahead and registered, so the
  // count decode stays off the CRC path. The lookahead index has a register
  // of its own that stops at PAUSE_BYTES, so no adder sits in front of the
  // decode.
  localparam int PAUSE_BYTES = 18;

  logic [7:0] pause_byte_q;
  logic [4:0] pause_index_q;
  logic [7:0] frame_byte;
  logic       last_byte;

  // The station address comes from one register for all ports, so it passes
  // a register here before the byte choice: its route across the die is then
  // a path of its own. A new address reaches the PAUSE frames one cycle
  // after the register.
  logic [47:0] station_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) station_q <= '0;
    else        station_q <= station_address;
  end

  function automatic logic [7:0] pause_byte_at(input logic [4:0] index);
    case (index)
      5'd0:    return PAUSE_ADDRESS[47:40];
      5'd1:    return PAUSE_ADDRESS[39:32];
      5'd2:    return PAUSE_ADDRESS[31:24];
      5'd3:    return PAUSE_ADDRESS[23:16];
      5'd4:    return PAUSE_ADDRESS[15:8];
      5'd5:    return PAUSE_ADDRESS[7:0];
      5'd6:    return station_q[47:40];
      5'd7:    return station_q[39:32];
      5'd8:    return station_q[31:24];
      5'd9:    return station_q[23:16];
      5'd10:   return station_q[15:8];
      5'd11:   return station_q[7:0];
      5'd12:   return CONTROL_TYPE[15:8];
      5'd13:   return CONTROL_TYPE[7:0];
      5'd14:   return PAUSE_OPCODE[15:8];
      5'd15:   return PAUSE_OPCODE[7:0];
      5'd16:   return pause_value_q[15:8];
      5'd17:   return pause_value_q[7:0];
      default: return 8'd0;
    endcase
  endfunction

  assign tx_ready   = state_q == S_DATA && !pause_frame_q;
  assign frame_byte = state_q == S_PAD ? 8'd0 : (pause_frame_q ? pause_byte_q : tx_data);
  assign last_byte  = pause_frame_q ? count_q == 11'(MIN_PAYLOAD - 1) : tx_last;

  assign start_pause = state_q == S_IDLE && pause_request;
  assign start_frame = state_q == S_IDLE && !pause_request && tx_valid && hold_q == '0;

  // --------------------------------------------------------------------------
  // Transmit state
  // --------------------------------------------------------------------------
  logic [3:0] step_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q       <= S_IDLE;
      count_q       <= '0;
      step_q        <= '0;
      crc_q         <= '1;
      pause_frame_q <= 1'b0;
      pause_value_q <= '0;
      pause_byte_q  <= '0;
      pause_index_q <= '0;
      gmii_data     <= '0;
      gmii_en       <= 1'b0;
      frame_sent    <= 1'b0;
      frame_bytes   <= '0;
      pause_sent    <= 1'b0;
    end else begin
      frame_sent <= 1'b0;
      pause_sent <= 1'b0;

      case (state_q)
        S_IDLE: begin
          gmii_en       <= 1'b0;
          count_q       <= '0;
          pause_byte_q  <= pause_byte_at(5'd0);
          pause_index_q <= 5'd1;
          step_q  <= '0;
          crc_q   <= '1;
          if (start_pause || start_frame) begin
            state_q       <= S_PREAMBLE;
            pause_frame_q <= start_pause;
            pause_value_q <= pause_xoff ? 16'hFFFF : 16'h0000;
          end
        end

        S_PREAMBLE: begin
          gmii_en   <= 1'b1;
          gmii_data <= step_q == 4'd7 ? SFD_BYTE : PREAMBLE_BYTE;
          step_q    <= step_q + 4'd1;
          if (step_q == 4'd7) state_q <= S_DATA;
        end

        S_DATA, S_PAD: begin
          gmii_en      <= 1'b1;
          gmii_data    <= frame_byte;
          crc_q        <= crc32_byte(crc_q, frame_byte);
          count_q      <= count_q + 11'd1;
          step_q       <= '0;
          pause_byte_q <= pause_byte_at(pause_index_q);
          if (pause_index_q != 5'(PAUSE_BYTES))
            pause_index_q <= pause_index_q + 5'd1;
          if (state_q == S_DATA && last_byte && count_q < 11'(MIN_PAYLOAD - 1))
            state_q <= S_PAD;
          else if (state_q == S_DATA ? last_byte : count_q == 11'(MIN_PAYLOAD - 1))
            state_q <= S_FCS;
        end

        S_FCS: begin
          // the complement of the CRC, least significant byte first
          gmii_en   <= 1'b1;
          gmii_data <= ~crc_q[7:0];
          crc_q     <= {8'hFF, crc_q[31:8]};
          step_q    <= step_q + 4'd1;
          if (step_q == 4'd3) begin
            state_q     <= S_GAP;
            step_q      <= '0;
            frame_sent  <= !pause_frame_q;
            pause_sent  <= pause_frame_q;
            frame_bytes <= count_q;
          end
        end

        default: begin
          // the cycle in S_IDLE is the last byte of the gap
          gmii_en <= 1'b0;
          step_q  <= step_q + 4'd1;
          if (step_q == 4'(IFG_BYTES - 2)) state_q <= S_IDLE;
        end
      endcase
    end
  end

endmodule

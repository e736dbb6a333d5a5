// ============================================================================
// host_bridge.sv : host command parser, executor and replies
// ============================================================================

module host_bridge
  import rpc_pkg::*;
#(
  parameter int TIMEOUT_CYCLES = 12500
) (
  input  logic        clk,
  input  logic        rst_n,

  // byte streams of the USB port
  input  logic        link_active,
  input  logic        rx_valid,
  input  logic [7:0]  rx_data,
  output logic        rx_ready,
  output logic        tx_valid,
  output logic [7:0]  tx_data,
  input  logic        tx_ready,

  // register file, 0x0000 to 0x03FF
  output logic        reg_valid,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata,

  // engine accesses through engine_link
  output logic        eng_req_valid,
  output host_req_t   eng_req,
  input  logic        eng_req_ready,
  input  logic        eng_rsp_valid,
  input  host_rsp_t   eng_rsp,
  input  logic        eng_rsp_refused,

  // trace readout, trace_present tied low in a build without the unit
  input  logic        trace_present,
  output logic        trace_read_request,
  output logic [31:0] trace_read_first,
  output logic [31:0] trace_read_count,
  input  logic        trace_read_done,
  input  logic [7:0]  trace_read_status,
  input  logic        trace_record_valid,
  input  logic [63:0] trace_record,
  output logic        trace_record_ready,
  output logic        trace_cancel,

  // counter events
  output logic        host_error,
  output logic        host_timeout
);

  // --------------------------------------------------------------------------
  // Protocol constants
  // --------------------------------------------------------------------------
  localparam logic [7:0] COMMAND_START = 8'hA5;
  localparam logic [7:0] REPLY_START   = 8'h5A;

  localparam logic [7:0] OP_REG_READ    = 8'h01;
  localparam logic [7:0] OP_REG_WRITE   = 8'h02;
  localparam logic [7:0] OP_TABLE_READ  = 8'h03;
  localparam logic [7:0] OP_TABLE_WRITE = 8'h04;
  localparam logic [7:0] OP_TRACE_READ  = 8'h05;

  localparam logic [7:0] ST_DONE        = 8'd0;
  localparam logic [7:0] ST_UNKNOWN     = 8'd1;
  localparam logic [7:0] ST_BAD_LENGTH  = 8'd2;
  localparam logic [7:0] ST_NO_ENGINE   = 8'd3;
  localparam logic [7:0] ST_NOT_BUILT   = 8'd4;

  localparam logic [15:0] ENGINE_BASE    = 16'h0400;
  localparam logic [15:0] ENGINE_END     = 16'h1000;
  localparam logic [15:0] SOFT_RESET_REG = 16'h0003;

  localparam int TIMER_BITS = $clog2(TIMEOUT_CYCLES + 1);

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  typedef enum logic [3:0] {
    CMD_START,
    CMD_OPCODE,
    CMD_SEQUENCE,
    CMD_LENGTH,
    CMD_PAYLOAD,
    CMD_CAPTURE,
    CMD_DECODE,
    CMD_EXECUTE,
    CMD_REGISTER,
    CMD_ENGINE,
    CMD_TRACE,
    CMD_REPLY,
    CMD_RECORDS
  } command_state_t;

  command_state_t        state_q;
  logic [7:0]            opcode_q;
  logic [7:0]            sequence_q;
  logic [7:0]            length_q;
  logic [7:0]            count_q;
  logic [7:0]            payload_q [16];
  logic                  payload_clear_q;
  logic [15:0]           payload_write_q;
  logic [7:0]            payload_byte_q;
  logic [4:0]            reply_length_q;
  logic [63:0]           reply_header_q;
  logic [4:0]            reply_index_q;
  logic [127:0]          reply_payload_q;
  logic                  payload_zero_q;
  logic                  payload_register_q;
  logic                  payload_table_q;
  logic                  payload_word_q;
  logic                  reply_suppress_q;
  logic                  reg_valid_q;
  logic                  eng_valid_q;
  logic                  eng_accepted_q;
  logic [TIMER_BITS-1:0] timer_q;
  logic                  host_error_q;
  logic                  host_timeout_q;
  logic                  trace_request_q;
  logic                  trace_reply_q;
  logic [31:0]           records_left_q;
  logic [2:0]            sent_byte_q;
  logic                  trace_cancel_q;

  // --------------------------------------------------------------------------
  // Port slices
  // --------------------------------------------------------------------------
  // The USB FIFOs may be placed across the die. A slice on each stream here
  // and another in usb_fifo_port leave only flop-to-flop routing between the
  // two, and link_active is registered for the same reason. A byte taken in
  // the cycle after the link drops is flushed with the slice.
  logic       link_active_q;
  logic       command_valid;
  logic [7:0] command_byte;
  logic       command_ready;
  logic       reply_valid;
  logic [7:0] reply_data;
  logic       reply_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) link_active_q <= 1'b0;
    else        link_active_q <= link_active;
  end

  skid_buffer #(.WIDTH(8)) u_command_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (!link_active_q),
    .in_valid  (rx_valid),
    .in_data   (rx_data),
    .in_ready  (rx_ready),
    .out_valid (command_valid),
    .out_data  (command_byte),
    .out_ready (command_ready)
  );

  skid_buffer #(.WIDTH(8)) u_reply_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (!link_active_q),
    .in_valid  (reply_valid),
    .in_data   (reply_data),
    .in_ready  (reply_ready),
    .out_valid (tx_valid),
    .out_data  (tx_data),
    .out_ready (tx_ready)
  );

  // --------------------------------------------------------------------------
  // Readout record bytes
  // --------------------------------------------------------------------------
  // Trace capture may be placed across the die. Each record is taken into a
  // shift register whose enable hangs on its own flop and the slice's ready,
  // so that it is placed by trace capture, and only its bytes cross to the
  // reply, through a slice by trace capture and a second by the sequencer.
  // All three are emptied when a cut reply is given up, in the cycle the
  // drain is asked for, and a record handed over in that cycle is dropped,
  // as the drain would drop it.
  logic [63:0] record_q;
  logic [2:0]  record_byte_q;
  logic        record_full_q;
  logic        byte_ready;
  logic        record_byte_valid;
  logic [7:0]  record_byte;
  logic        record_byte_ready;
  logic        far_byte_valid;
  logic [7:0]  far_byte;
  logic        far_byte_ready;

  assign trace_record_ready = !record_full_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_full_q <= 1'b0;
      record_byte_q <= '0;
    end else if (trace_cancel_q) begin
      record_full_q <= 1'b0;
    end else if (!record_full_q) begin
      record_full_q <= trace_record_valid;
      record_byte_q <= '0;
    end else if (byte_ready) begin
      record_byte_q <= record_byte_q + 3'd1;
      if (record_byte_q == 3'd7) record_full_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!record_full_q)  record_q <= trace_record;
    else if (byte_ready) record_q <= {8'h00, record_q[63:8]};
  end

  skid_buffer #(.WIDTH(8)) u_record_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (trace_cancel_q),
    .in_valid  (record_full_q),
    .in_data   (record_q[7:0]),
    .in_ready  (byte_ready),
    .out_valid (far_byte_valid),
    .out_data  (far_byte),
    .out_ready (far_byte_ready)
  );

  // A second slice by the sequencer, so that the reply slice's input choice
  // between header, payload and record bytes is made from flops on the
  // sequencer's side: with the record byte taken from the slice by trace
  // capture, the reply slice was placed there and the sequencer's decode
  // crossed the die into it (full-device seed 1 of Release Run 9).
  skid_buffer #(.WIDTH(8)) u_record_near (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (trace_cancel_q),
    .in_valid  (far_byte_valid),
    .in_data   (far_byte),
    .in_ready  (far_byte_ready),
    .out_valid (record_byte_valid),
    .out_data  (record_byte),
    .out_ready (record_byte_ready)
  );

  // --------------------------------------------------------------------------
  // Answers
  // --------------------------------------------------------------------------
  // The register file and the engine link may be placed away from the reply
  // registers, so their answers are registered here first. An engine answer
  // is kept only if its access was accepted when it came, as before.
  logic        reg_done_q;
  logic [31:0] reg_rdata_q;
  logic [31:0] reg_rdata_late_q;
  logic        eng_rsp_valid_q;
  logic        eng_rsp_refused_q;
  host_rsp_t   eng_rsp_q;
  host_rsp_t   eng_rsp_late_q;

  logic        trace_read_done_q;
  logic [7:0]  trace_read_status_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_done_q        <= 1'b0;
      eng_rsp_valid_q   <= 1'b0;
      eng_rsp_refused_q <= 1'b0;
      trace_read_done_q <= 1'b0;
    end else begin
      reg_done_q        <= reg_done;
      eng_rsp_valid_q   <= eng_rsp_valid && eng_accepted_q;
      eng_rsp_refused_q <= eng_rsp_refused;
      trace_read_done_q <= trace_read_done;
    end
  end

  // Trace capture's answer to a readout request is registered too, and
  // trace capture takes no request in the two cycles after it answers,
  // while the request is still seen high.
  always_ff @(posedge clk) begin
    trace_read_status_q <= trace_read_status;
    reg_rdata_q      <= reg_rdata;
    eng_rsp_q        <= eng_rsp;
    reg_rdata_late_q <= reg_rdata_q;
    eng_rsp_late_q   <= eng_rsp_q;
  end

  // --------------------------------------------------------------------------
  // Command fields
  // --------------------------------------------------------------------------
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] payload_flat;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]  address;
  logic         location_bad;
  logic         to_engine;
  logic         to_registers;
  logic         table_command;
  logic         write_command;
  logic         soft_reset_of_port;

  // A write that resets the USB port gets no reply, because the reset flushes
  // the port's FIFOs and would cut any reply at an unknown byte.

  always_comb begin
    for (int i = 0; i < 16; i++) payload_flat[8*i +: 8] = payload_q[i];
  end

  assign address            = payload_flat[15:0];
  assign location_bad       = (address[15:14] == 2'd3) ||
                              (address[15:14] == LOC_STASH && address[12:0] >= 13'(STASH_SLOTS));
  assign to_registers       = address < ENGINE_BASE;
  assign to_engine          = !to_registers && address < ENGINE_END;
  assign table_command      = opcode_q == OP_TABLE_READ || opcode_q == OP_TABLE_WRITE;
  assign write_command      = opcode_q == OP_REG_WRITE || opcode_q == OP_TABLE_WRITE;
  assign soft_reset_of_port = address == SOFT_RESET_REG && payload_flat[18];

  // --------------------------------------------------------------------------
  // Command decode
  // --------------------------------------------------------------------------
  // The opcode, length and address checks are registered in CMD_DECODE, so
  // that the sequencer's decisions in CMD_EXECUTE and after hang on flops.
  logic register_op_q;
  logic trace_op_q;
  logic bad_length_q;
  logic to_registers_q;
  logic to_engine_q;
  logic suppress_q;
  logic table_q;
  logic write_q;
  logic register_write_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      register_op_q    <= 1'b0;
      trace_op_q       <= 1'b0;
      bad_length_q     <= 1'b0;
      to_registers_q   <= 1'b0;
      to_engine_q      <= 1'b0;
      suppress_q       <= 1'b0;
      table_q          <= 1'b0;
      write_q          <= 1'b0;
      register_write_q <= 1'b0;
    end else if (state_q == CMD_DECODE) begin
      register_op_q    <= opcode_q == OP_REG_READ || opcode_q == OP_REG_WRITE;
      trace_op_q       <= opcode_q == OP_TRACE_READ;
      case (opcode_q)
        OP_REG_READ:    bad_length_q <= length_q != 8'd2;
        OP_REG_WRITE:   bad_length_q <= length_q != 8'd6;
        OP_TABLE_READ:  bad_length_q <= length_q != 8'd2 || location_bad;
        OP_TABLE_WRITE: bad_length_q <= length_q != 8'd16 || location_bad;
        OP_TRACE_READ:  bad_length_q <= length_q != 8'd8;
        default:        bad_length_q <= 1'b0;
      endcase
      to_registers_q   <= to_registers;
      to_engine_q      <= to_engine;
      suppress_q       <= opcode_q == OP_REG_WRITE && soft_reset_of_port;
      table_q          <= table_command;
      write_q          <= write_command;
      register_write_q <= opcode_q == OP_REG_WRITE;
    end
  end

  // The payload is cleared at every 0xA5, so the bytes beyond a command's own
  // payload are zero and one field layout serves every opcode.
  assign eng_req.table_access = table_q;
  assign eng_req.write        = write_q;
  assign eng_req.addr         = address;
  assign eng_req.wdata        = payload_flat[16 +: ENTRY_DATA];
  assign eng_req.next_way     = payload_flat[120];

  assign reg_valid     = reg_valid_q;
  assign reg_write     = register_write_q;
  assign reg_addr      = address;
  assign reg_wdata     = payload_flat[47:16];
  assign eng_req_valid = eng_valid_q;
  assign host_error    = host_error_q;
  assign host_timeout  = host_timeout_q;

  assign trace_read_request = trace_request_q;
  assign trace_read_first   = payload_flat[31:0];
  assign trace_read_count   = payload_flat[63:32];
  assign trace_cancel       = trace_cancel_q;

  // --------------------------------------------------------------------------
  // Reply bytes
  // --------------------------------------------------------------------------
  // The header and the payload are shifted out of their registers, so each
  // reply byte is one of two flops. A readout reply gives a size of eight
  // bytes per record, and its records stream from trace capture after the
  // header.
  logic [7:0] reply_byte;
  logic       header_byte;
  logic       payload_shift;

  assign header_byte   = reply_index_q[4:3] == 2'b00;
  assign reply_byte    = header_byte ? reply_header_q[7:0] : reply_payload_q[7:0];
  assign payload_shift = link_active_q && state_q == CMD_REPLY && reply_ready && !header_byte;

  assign reply_valid = link_active_q && (state_q == CMD_REPLY || (state_q == CMD_RECORDS && record_byte_valid));
  assign reply_data  = (state_q == CMD_RECORDS) ? record_byte : reply_byte;

  assign record_byte_ready = link_active_q && state_q == CMD_RECORDS && reply_ready;
  assign command_ready = link_active_q && (state_q == CMD_START    || state_q == CMD_OPCODE ||
                                           state_q == CMD_SEQUENCE || state_q == CMD_LENGTH ||
                                           state_q == CMD_PAYLOAD);

  // --------------------------------------------------------------------------
  // Payload capture
  // --------------------------------------------------------------------------
  // The payload registers are placed near the units they address, so the
  // clear and the byte enables are decided a cycle ahead and reach them from
  // flops. CMD_CAPTURE waits for the last byte to land.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      payload_clear_q <= 1'b0;
      payload_write_q <= '0;
      payload_byte_q  <= '0;
    end else begin
      payload_clear_q <= state_q == CMD_START && command_valid && command_ready;
      payload_byte_q  <= command_byte;
      for (int i = 0; i < 16; i++)
        payload_write_q[i] <= state_q == CMD_PAYLOAD && command_valid && command_ready &&
                              count_q == 8'(i);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++)
      if (payload_clear_q)         payload_q[i] <= '0;
      else if (payload_write_q[i]) payload_q[i] <= payload_byte_q;
  end

  // --------------------------------------------------------------------------
  // Reply payload
  // --------------------------------------------------------------------------
  // The payload is loaded in the cycle after the sequencer decides, from
  // strobe flops and from answer copies one cycle older, because its wide
  // enable would otherwise hang on the sequencer's decode. It is first sent
  // eight cycles after the reply starts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      reply_payload_q <= '0;
    else if (payload_table_q)
      reply_payload_q <= {8'h00,
                          4'h0, eng_rsp_late_q.kick,
                          4'h0, eng_rsp_late_q.next_way, eng_rsp_late_q.busy,
                          eng_rsp_late_q.uncorrectable, eng_rsp_late_q.corrected,
                          4'h0, eng_rsp_late_q.rdata};
    else if (payload_word_q)
      reply_payload_q[31:0] <= eng_rsp_late_q.rdata[31:0];
    else if (payload_register_q)
      reply_payload_q[31:0] <= reg_rdata_late_q;
    else if (payload_zero_q)
      reply_payload_q <= '0;
    else if (payload_shift)
      reply_payload_q <= {8'h00, reply_payload_q[127:8]};
  end

  // --------------------------------------------------------------------------
  // Command sequencer
  // --------------------------------------------------------------------------
  task automatic start_reply(input logic [7:0] status, input logic [4:0] length);
    reply_length_q <= length;
    reply_header_q <= {27'd0, length, status, sequence_q, opcode_q, REPLY_START};
    reply_index_q  <= '0;
    state_q        <= CMD_REPLY;
  endtask

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q          <= CMD_START;
      opcode_q         <= '0;
      sequence_q       <= '0;
      length_q         <= '0;
      count_q          <= '0;
      reply_length_q   <= '0;
      reply_header_q   <= '0;
      reply_index_q    <= '0;
      payload_zero_q   <= 1'b0;
      payload_register_q <= 1'b0;
      payload_table_q  <= 1'b0;
      payload_word_q   <= 1'b0;
      reply_suppress_q <= 1'b0;
      reg_valid_q      <= 1'b0;
      eng_valid_q      <= 1'b0;
      eng_accepted_q   <= 1'b0;
      timer_q          <= '0;
      host_error_q     <= 1'b0;
      host_timeout_q   <= 1'b0;
      trace_request_q  <= 1'b0;
      trace_reply_q    <= 1'b0;
      records_left_q   <= '0;
      sent_byte_q      <= '0;
      trace_cancel_q   <= 1'b0;
    end else begin
      reg_valid_q    <= 1'b0;
      payload_zero_q <= 1'b0;
      payload_register_q <= 1'b0;
      payload_table_q <= 1'b0;
      payload_word_q <= 1'b0;
      host_error_q   <= 1'b0;
      host_timeout_q <= 1'b0;
      trace_cancel_q <= 1'b0;

      // A register access and a readout request always complete, because
      // their answers come a bounded number of cycles later and must not
      // meet the next access. A readout reply cut here is drained by trace
      // capture.
      if (!link_active_q && state_q != CMD_REGISTER && state_q != CMD_TRACE) begin
        state_q        <= CMD_START;
        eng_valid_q    <= 1'b0;
        trace_reply_q  <= 1'b0;
        trace_cancel_q <= trace_reply_q;
      end else begin
        case (state_q)

          // header
          CMD_START: begin
            if (command_valid) begin
              if (command_byte == COMMAND_START) state_q <= CMD_OPCODE;
              else                               host_error_q <= 1'b1;
            end
          end

          CMD_OPCODE: begin
            if (command_valid) begin
              opcode_q <= command_byte;
              state_q  <= CMD_SEQUENCE;
            end
          end

          CMD_SEQUENCE: begin
            if (command_valid) begin
              sequence_q <= command_byte;
              state_q    <= CMD_LENGTH;
            end
          end

          CMD_LENGTH: begin
            if (command_valid) begin
              length_q <= command_byte;
              count_q  <= '0;
              if (command_byte == 8'd0) state_q <= CMD_DECODE;
              else                      state_q <= CMD_PAYLOAD;
            end
          end

          CMD_PAYLOAD: begin
            if (command_valid) begin
              count_q <= count_q + 8'd1;
              if (count_q + 8'd1 == length_q) state_q <= CMD_CAPTURE;
            end
          end

          CMD_CAPTURE: state_q <= CMD_DECODE;

          CMD_DECODE:  state_q <= CMD_EXECUTE;

          // checks and dispatch
          CMD_EXECUTE: begin
            payload_zero_q   <= 1'b1;
            reply_suppress_q <= 1'b0;
            timer_q          <= '0;
            eng_accepted_q   <= 1'b0;
            if (register_op_q) begin
              if (bad_length_q) begin
                start_reply(ST_BAD_LENGTH, 5'd0);
              end else if (to_registers_q) begin
                reg_valid_q      <= 1'b1;
                reply_suppress_q <= suppress_q;
                state_q          <= CMD_REGISTER;
              end else if (to_engine_q) begin
                eng_valid_q <= 1'b1;
                state_q     <= CMD_ENGINE;
              end else begin
                start_reply(ST_DONE, register_write_q ? 5'd0 : 5'd4);
              end
            end else if (table_q) begin
              if (bad_length_q) begin
                start_reply(ST_BAD_LENGTH, 5'd0);
              end else begin
                eng_valid_q <= 1'b1;
                state_q     <= CMD_ENGINE;
              end
            end else if (trace_op_q) begin
              if (bad_length_q) begin
                start_reply(ST_BAD_LENGTH, 5'd0);
              end else if (!trace_present) begin
                start_reply(ST_NOT_BUILT, 5'd0);
              end else begin
                trace_request_q <= 1'b1;
                state_q         <= CMD_TRACE;
              end
            end else begin
              start_reply(ST_UNKNOWN, 5'd0);
            end
          end

          // register file answer
          CMD_REGISTER: begin
            if (reg_done_q) begin
              payload_register_q <= 1'b1;
              if (reply_suppress_q) state_q <= CMD_START;
              else start_reply(ST_DONE, register_write_q ? 5'd0 : 5'd4);
            end
          end

          // engine answer or time-out
          // An answer is taken only after this access was accepted, and
          // engine_link passes only the answer to the access it accepted
          // last, so a late answer to a timed-out access is never used.
          CMD_ENGINE: begin
            timer_q <= timer_q + 1'b1;
            if (eng_valid_q && eng_req_ready) begin
              eng_valid_q    <= 1'b0;
              eng_accepted_q <= 1'b1;
            end

            if (eng_accepted_q && eng_rsp_valid_q) begin
              if (eng_rsp_refused_q) begin
                start_reply(ST_NO_ENGINE, 5'd0);
              end else if (table_q) begin
                payload_table_q <= 1'b1;
                start_reply(ST_DONE, write_q ? 5'd0 : 5'd16);
              end else begin
                payload_word_q <= 1'b1;
                start_reply(ST_DONE, write_q ? 5'd0 : 5'd4);
              end
            end else if (timer_q == TIMER_BITS'(TIMEOUT_CYCLES - 1)) begin
              eng_valid_q    <= 1'b0;
              host_timeout_q <= 1'b1;
              start_reply(ST_NO_ENGINE, 5'd0);
            end
          end

          // trace capture answer
          CMD_TRACE: begin
            if (trace_read_done_q) begin
              trace_request_q <= 1'b0;
              trace_reply_q   <= trace_read_status_q == ST_DONE && trace_read_count != '0;
              records_left_q  <= trace_read_count;
              sent_byte_q     <= '0;
              start_reply(trace_read_status_q, 5'd0);
              if (trace_read_status_q == ST_DONE) reply_header_q[63:32] <= {trace_read_count[28:0], 3'b000};
            end
          end

          // reply
          CMD_REPLY: begin
            if (reply_ready) begin
              reply_index_q <= reply_index_q + 5'd1;
              if (header_byte) reply_header_q <= {8'h00, reply_header_q[63:8]};
              if (reply_index_q == 5'd7 + reply_length_q) begin
                if (trace_reply_q) state_q <= CMD_RECORDS;
                else               state_q <= CMD_START;
              end
            end
          end

          // readout records, least significant byte first
          CMD_RECORDS: begin
            if (record_byte_valid && reply_ready) begin
              sent_byte_q <= sent_byte_q + 3'd1;
              if (sent_byte_q == 3'd7) begin
                records_left_q <= records_left_q - 32'd1;
                if (records_left_q == 32'd1) begin
                  trace_reply_q <= 1'b0;
                  state_q       <= CMD_START;
                end
              end
            end
          end

          default: state_q <= CMD_START;

        endcase
      end
    end
  end

endmodule

// ============================================================================
// trace_link.sv : host crossings between clk_sys and clk_sdram
// ============================================================================

module trace_link #(
  parameter int FIFO_ADDR_BITS = 9
) (
  // clk_sys side, on the pin reset
  input  logic                    sys_clk,
  input  logic                    sys_rst_n,
  input  logic                    reg_request,
  input  logic                    reg_write,
  input  logic [3:0]              reg_index,
  input  logic [31:0]             reg_wdata,
  output logic                    reg_done,
  output logic [31:0]             reg_rdata,
  input  logic                    read_request,
  input  logic [31:0]             read_first,
  input  logic [31:0]             read_count,
  output logic                    read_done,
  output logic [7:0]              read_status,
  output logic                    record_valid,
  output logic [63:0]             record_data,
  input  logic                    record_ready,
  input  logic                    read_cancel,

  // clk_sdram side
  input  logic                    sdram_clk,
  input  logic                    sdram_rst_n,
  output logic                    cmd_valid,
  output logic [1:0]              cmd_kind,
  output logic [3:0]              cmd_index,
  output logic [63:0]             cmd_data,
  input  logic                    answer_valid,
  input  logic [31:0]             answer_data,
  input  logic                    readout_valid,
  input  logic [63:0]             readout_data,
  output logic [FIFO_ADDR_BITS:0] readout_level
);

  localparam logic [1:0] CMD_READ    = 2'd0;
  localparam logic [1:0] CMD_WRITE   = 2'd1;
  localparam logic [1:0] CMD_READOUT = 2'd2;

  localparam logic [7:0]  STATUS_BUSY    = 8'd5;
  localparam logic [3:0]  REG_STATUS     = 4'h1;
  localparam logic [31:0] STATUS_IN_RESET = 32'h0000_0080;
  localparam logic [63:0] FILL_RECORD    = 64'h0000_0070_0000_0000;

  localparam int REQUEST_BITS = 2 + 4 + 64;

  // --------------------------------------------------------------------------
  // clk_sdram out of reset, seen in clk_sys
  // --------------------------------------------------------------------------
  logic sdram_active_q;
  logic sdram_running;

  always_ff @(posedge sdram_clk or negedge sdram_rst_n) begin
    if (!sdram_rst_n) sdram_active_q <= 1'b0;
    else              sdram_active_q <= 1'b1;
  end

  sync_level u_active_sync (
    .clk   (sys_clk),
    .rst_n (sys_rst_n),
    .d     (sdram_active_q),
    .q     (sdram_running)
  );

  // --------------------------------------------------------------------------
  // Request and answer crossings
  // --------------------------------------------------------------------------
  logic                    request_valid;
  logic [REQUEST_BITS-1:0] request_data;
  logic                    request_ready;
  logic                    arrived_valid;
  logic [REQUEST_BITS-1:0] arrived_data;
  logic                    arrived_ready;
  logic                    reply_valid;
  logic [31:0]             reply_data;
  logic                    reply_ready;
  logic                    returned_valid;
  logic [31:0]             returned_data;

  cdc_handshake #(.WIDTH(REQUEST_BITS)) u_request (
    .src_clk   (sys_clk),
    .src_rst_n (sys_rst_n),
    .src_valid (request_valid),
    .src_data  (request_data),
    .src_ready (request_ready),
    .dst_clk   (sdram_clk),
    .dst_rst_n (sdram_rst_n),
    .dst_valid (arrived_valid),
    .dst_data  (arrived_data),
    .dst_ready (arrived_ready)
  );

  cdc_handshake #(.WIDTH(32)) u_answer (
    .src_clk   (sdram_clk),
    .src_rst_n (sdram_rst_n),
    .src_valid (reply_valid),
    .src_data  (reply_data),
    .src_ready (reply_ready),
    .dst_clk   (sys_clk),
    .dst_rst_n (sys_rst_n),
    .dst_valid (returned_valid),
    .dst_data  (returned_data),
    .dst_ready (1'b1)
  );

  // --------------------------------------------------------------------------
  // clk_sdram side: execute one command, send its answer
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    REMOTE_IDLE,
    REMOTE_WAIT,
    REMOTE_SEND
  } remote_state_t;

  remote_state_t remote_state_q;
  logic [31:0]   reply_q;

  assign arrived_ready = remote_state_q == REMOTE_IDLE;
  assign cmd_valid     = remote_state_q == REMOTE_IDLE && arrived_valid;
  assign cmd_kind      = arrived_data[REQUEST_BITS-1 -: 2];
  assign cmd_index     = arrived_data[64 +: 4];
  assign cmd_data      = arrived_data[63:0];
  assign reply_valid   = remote_state_q == REMOTE_SEND;
  assign reply_data    = reply_q;

  always_ff @(posedge sdram_clk or negedge sdram_rst_n) begin
    if (!sdram_rst_n) begin
      remote_state_q <= REMOTE_IDLE;
      reply_q        <= '0;
    end else begin
      case (remote_state_q)
        REMOTE_IDLE: if (cmd_valid) remote_state_q <= REMOTE_WAIT;
        REMOTE_WAIT: begin
          if (answer_valid) begin
            reply_q        <= answer_data;
            remote_state_q <= REMOTE_SEND;
          end
        end
        default:     if (reply_ready) remote_state_q <= REMOTE_IDLE;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // clk_sys side: one access or readout request at a time
  // --------------------------------------------------------------------------
  // While clk_sdram is in reset an access is answered here, and an access
  // under way is answered as soon as the reset is seen. The reset flushes
  // both crossings, so no late answer can follow.
  typedef enum logic [2:0] {
    LOCAL_IDLE,
    LOCAL_SEND,
    LOCAL_WAIT,
    LOCAL_ANSWER
  } local_state_t;

  local_state_t local_state_q;
  logic         for_readout_q;
  logic [1:0]   kind_q;
  logic [31:0]  answer_q;
  logic [31:0]  owed_q;
  logic         owed_none_q;
  logic         owed_one_q;
  logic         read_zero_q;
  logic         read_one_q;
  logic         fill_q;
  logic         drain_q;
  logic         readout_free;
  logic         take_register;
  logic         take_readout;
  logic         head_valid_q;
  logic         spare_valid_q;
  logic         slice_empty;

  // The host port and the register file may be placed across the die, so
  // their requests and fields are registered here before any logic, and
  // their answers are registered at their own end. A request is therefore
  // seen a cycle late, and its requester sees the answer a cycle late and
  // drops the request a cycle after that, so the two cycles after an answer
  // take no request.
  logic        reg_request_q;
  logic        reg_write_q;
  logic [3:0]  reg_index_q;
  logic [31:0] reg_wdata_q;
  logic        read_request_q;
  logic [31:0] read_first_q;
  logic [31:0] read_count_q;
  logic [1:0]  rest_q;
  logic        resting;

  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      reg_request_q  <= 1'b0;
      read_request_q <= 1'b0;
      rest_q         <= '0;
    end else begin
      reg_request_q  <= reg_request;
      read_request_q <= read_request;
      rest_q         <= {rest_q[0], local_state_q == LOCAL_ANSWER};
    end
  end

  always_ff @(posedge sys_clk) begin
    reg_write_q  <= reg_write;
    reg_index_q  <= reg_index;
    reg_wdata_q  <= reg_wdata;
    read_first_q <= read_first;
    read_count_q <= read_count;
  end

  assign resting       = rest_q != '0;
  assign readout_free  = owed_none_q && slice_empty;
  assign take_register = local_state_q == LOCAL_IDLE && !resting && reg_request_q;
  assign take_readout  = local_state_q == LOCAL_IDLE && !resting && !reg_request_q && read_request_q &&
                         readout_free;

  assign request_valid = local_state_q == LOCAL_SEND && sdram_running;
  assign request_data  = for_readout_q ? {CMD_READOUT, 4'h0, read_count_q, read_first_q}
                                       : {kind_q, reg_index_q, 32'd0, reg_wdata_q};

  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      local_state_q <= LOCAL_IDLE;
      for_readout_q <= 1'b0;
      kind_q        <= CMD_READ;
      read_zero_q   <= 1'b1;
      read_one_q    <= 1'b0;
    end else begin
      case (local_state_q)
        LOCAL_IDLE: begin
          if (take_register || take_readout) begin
            for_readout_q <= take_readout;
            read_zero_q   <= read_count_q == '0;
            read_one_q    <= read_count_q == 32'd1;
            kind_q        <= reg_write_q ? CMD_WRITE : CMD_READ;
            if (sdram_running) local_state_q <= LOCAL_SEND;
            else               local_state_q <= LOCAL_ANSWER;
          end
        end

        LOCAL_SEND: begin
          if (!sdram_running) begin
            local_state_q <= LOCAL_ANSWER;
          end else if (request_ready) begin
            local_state_q <= LOCAL_WAIT;
          end
        end

        LOCAL_WAIT: begin
          if (returned_valid || !sdram_running) local_state_q <= LOCAL_ANSWER;
        end

        default: local_state_q <= LOCAL_IDLE;
      endcase
    end
  end

  // The answer is read only in LOCAL_ANSWER: the register file and the host
  // bridge register it on every cycle and take it with the registered done.
  // answer_q is therefore loaded on every cycle, without an enable, with the
  // answer that a move to LOCAL_ANSWER on this edge would give: the returned
  // word when one has come back, else the local answer of a clk_sdram reset,
  // from the registered request in LOCAL_IDLE and from the taken one after.
  // An enable made of the take and state terms was a cone of the request
  // logic, and answer_q lies by the register file, across the die.
  logic [31:0] answer_d;
  logic        local_readout;
  logic        local_status_read;

  assign local_readout     = local_state_q == LOCAL_IDLE ? !reg_request_q : for_readout_q;
  assign local_status_read = local_state_q == LOCAL_IDLE ? !reg_write_q : kind_q == CMD_READ;
  assign answer_d = local_state_q == LOCAL_WAIT && returned_valid ? returned_data :
                    local_readout ? {24'd0, STATUS_BUSY} :
                    local_status_read && reg_index_q == REG_STATUS ? STATUS_IN_RESET : '0;

  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) answer_q <= '0;
    else            answer_q <= answer_d;
  end

  assign reg_done    = local_state_q == LOCAL_ANSWER && !for_readout_q;
  assign reg_rdata   = answer_q;
  assign read_done   = local_state_q == LOCAL_ANSWER && for_readout_q;
  assign read_status = answer_q[7:0];

  // --------------------------------------------------------------------------
  // Readout FIFO, clk_sdram to clk_sys
  // --------------------------------------------------------------------------
  logic        fifo_valid;
  logic [63:0] fifo_data;
  logic        fifo_ready;

  // The RAM stage keeps the output register, which feeds the slice, off
  // the block RAM output, whose 4.3 ns clock to output leaves too little
  // of the clk_sys period for a route across the slice.
  cdc_async_fifo #(.WIDTH(64), .ADDR_BITS(FIFO_ADDR_BITS), .BLOCK_RAM(1'b1), .RAM_STAGE(1'b1)) u_readout_fifo (
    .wr_clk    (sdram_clk),
    .wr_rst_n  (sdram_rst_n),
    .wr_valid  (readout_valid),
    .wr_data   (readout_data),
    .wr_ready  (),
    .wr_active (),
    .wr_level  (readout_level),
    .rd_clk    (sys_clk),
    .rd_rst_n  (sys_rst_n),
    .rd_valid  (fifo_valid),
    .rd_data   (fifo_data),
    .rd_ready  (fifo_ready),
    .rd_active ()
  );

  // --------------------------------------------------------------------------
  // Records owed to the host port
  // --------------------------------------------------------------------------
  // A reply cut by a clk_sdram reset is completed with fill records. A reply
  // that the host port gave up is drained here, so its records never reach a
  // later reply. The tests of the 32-bit count for 0 and 1 are kept in
  // registers beside it, and those of the TRACE_READ count are made as the
  // request is taken, because the flags gate every record taken.
  logic        accepted;
  logic        pop;
  logic        load;
  logic [31:0] owed_next;
  logic        owed_none_next;
  logic        owed_one_next;
  logic        fill_next;
  logic        drain_next;
  logic        slice_room_q;
  logic        slice_room_next;
  logic [63:0] head_q;
  logic [63:0] spare_q;
  logic        head_free;
  logic        fifo_take_q;
  logic        take_next;
  logic [63:0] source_record;

  // A fill record is taken by the same registered take as a FIFO word, so
  // that no record taken depends on the slice's room flag in its own cycle:
  // the room flag lies by the host port's ready, and the take by the FIFO's
  // output, and a loop through both crossed the die twice.
  assign accepted = read_done && answer_q[7:0] == 8'd0;
  assign pop      = fifo_take_q && (fill_q || fifo_valid);
  assign load     = pop && !drain_q;

  always_comb begin
    owed_next      = owed_q;
    owed_none_next = owed_none_q;
    owed_one_next  = owed_one_q;
    if (accepted) begin
      owed_next      = read_count_q;
      owed_none_next = read_zero_q;
      owed_one_next  = read_one_q;
    end else if (fill_q && drain_q) begin
      owed_next      = '0;
      owed_none_next = 1'b1;
      owed_one_next  = 1'b0;
    end else if (pop) begin
      owed_next      = owed_q - 32'd1;
      owed_none_next = owed_one_q;
      owed_one_next  = owed_q == 32'd2;
    end

    fill_next  = fill_q;
    drain_next = drain_q;
    if (owed_none_q || accepted) begin
      fill_next  = 1'b0;
      drain_next = 1'b0;
    end else begin
      if (!sdram_running) fill_next  = 1'b1;
      if (read_cancel)    drain_next = 1'b1;
    end
  end

  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      owed_q      <= '0;
      owed_none_q <= 1'b1;
      owed_one_q  <= 1'b0;
      fill_q      <= 1'b0;
      drain_q     <= 1'b0;
    end else begin
      owed_q      <= owed_next;
      owed_none_q <= owed_none_next;
      owed_one_q  <= owed_one_next;
      fill_q      <= fill_next;
      drain_q     <= drain_next;
    end
  end

  // --------------------------------------------------------------------------
  // Record slice to the host port
  // --------------------------------------------------------------------------
  // Two records are held here, so that the host port's ready reaches only
  // these flops. The FIFO is read on fifo_take_q, so the advance and fetch
  // that reach the block RAM start at local flops. The take is loaded a
  // cycle ahead from flops only, and as though the present take will move
  // a record, so it can miss a cycle in which the slice has room but never
  // takes without room. Outside a drain it reads at most every other cycle,
  // several times the host port's rate, and fill records are taken the same
  // way, with the FIFO's read side flushed. A record counts as handed over when
  // it enters the slice, and a reply ends only when the slice is empty too.
  assign head_free     = !head_valid_q || record_ready;
  assign source_record = fill_q ? FILL_RECORD : fifo_data;
  assign slice_empty   = !head_valid_q && !spare_valid_q;

  // The cut reply's records in the slice go with the host port's own
  // register, in the cycle the drain is asked for.
  always_comb begin
    if (read_cancel || head_free) slice_room_next = 1'b1;
    else if (load)                slice_room_next = 1'b0;
    else                          slice_room_next = !spare_valid_q;
  end

  assign take_next = !owed_none_q && !(fifo_take_q && owed_one_q) && !(fill_q && drain_q) &&
                     (fill_q || sdram_running) &&
                     (drain_q || read_cancel || (!spare_valid_q && !fifo_take_q));

  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      slice_room_q  <= 1'b1;
      head_valid_q  <= 1'b0;
      spare_valid_q <= 1'b0;
      fifo_take_q   <= 1'b0;
    end else begin
      slice_room_q <= slice_room_next;
      fifo_take_q  <= take_next;
      if (read_cancel) begin
        head_valid_q  <= 1'b0;
        spare_valid_q <= 1'b0;
      end else if (head_free) begin
        head_valid_q  <= spare_valid_q || load;
        spare_valid_q <= 1'b0;
      end else if (load) begin
        spare_valid_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge sys_clk) begin
    if (head_free) head_q <= spare_valid_q ? spare_q : source_record;
    if (load)      spare_q <= source_record;
  end

  assign fifo_ready   = fifo_take_q;
  assign record_valid = head_valid_q;
  assign record_data  = head_q;

`ifndef SYNTHESIS
  // take against its condition, owed flags against their compares
  logic checking_q;

  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) checking_q <= 1'b0;
    else            checking_q <= 1'b1;
  end

  // The checks also wait for an edge in reset, because a flop with a random
  // start value, checking_q too, keeps it until one.
  bit reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge sys_clk) if (!sys_rst_n) reset_seen <= 1'b1;

  always_ff @(posedge sys_clk) begin
    if (reset_seen && checking_q && fifo_take_q && !(!owed_none_q && (drain_q || slice_room_q)))
      $error("trace_link: FIFO taken with %0d owed, fill %0b, drain %0b, slice room %0b",
             owed_q, fill_q, drain_q, slice_room_q);
    if (reset_seen && checking_q && (owed_none_q != (owed_q == '0) || owed_one_q != (owed_q == 32'd1)))
      $error("trace_link: owed flags %0b %0b with %0d records owed", owed_none_q, owed_one_q, owed_q);
  end
`endif

endmodule

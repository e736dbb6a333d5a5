// ============================================================================
// trace_capture.sv : trace record capture into the SDRAM ring
// ============================================================================

module trace_capture (
  // clk_engine, pin and lock reset, trace_record_t records
  input  logic          engine_clk,
  input  logic          engine_rst_n,
  input  logic          trace_valid,
  input  logic [63:0]   trace,

  // clk_sdram
  input  logic          sdram_clk,
  input  logic          sdram_rst_n,
  input  logic          trigger_pin,

  // SDRAM controller
  input  logic          memory_ready,
  output logic          memory_req_valid,
  input  logic          memory_req_ready,
  output logic          memory_req_write,
  output logic [21:0]   memory_req_record,
  output logic [7:0]    memory_req_count,
  input  logic          memory_wr_take,
  output logic [63:0]   memory_wr_data,
  input  logic          memory_rd_valid,
  input  logic [63:0]   memory_rd_data,
  input  logic          memory_data_cycle,

  // clk_sys, pin and lock reset
  input  logic          sys_clk,
  input  logic          sys_rst_n,
  input  logic          reg_request,
  input  logic          reg_write,
  input  logic [3:0]    reg_index,
  input  logic [31:0]   reg_wdata,
  output logic          reg_done,
  output logic [31:0]   reg_rdata,
  input  logic          read_request,
  input  logic [31:0]   read_first,
  input  logic [31:0]   read_count,
  output logic          read_done,
  output logic [7:0]    read_status,
  output logic          record_valid,
  output logic [63:0]   record_data,
  input  logic          record_ready,
  input  logic          read_cancel
);

  localparam int READOUT_ADDR_BITS = 9;
  localparam int LOSS_CYCLES       = 16;

  localparam logic [3:0] KIND_REQUEST        = 4'd0;
  localparam logic [3:0] OUTCOME_INSERT_FAIL = 4'd3;

  // ==========================================================================
  // Loss of the SDRAM, clk_sdram
  // ==========================================================================
  // Outside a clk_sdram reset, memory_ready falls only when the controller
  // has lost its returned clock. The clk_sdram part of capture is then reset
  // for LOSS_CYCLES cycles, as by a clk_sdram reset, which drops a burst or
  // readout in flight and has clk_sys complete the reply with fill records.
  // TRACE_STATUS shows the loss until the next arming.
  logic       ready_last_q;
  logic       ready_fell;
  logic [3:0] loss_count_q;
  logic       loss_hold_q;
  logic       memory_lost_q;
  logic       capture_rst_n;
  logic       arm_done;

  assign ready_fell = ready_last_q && !memory_ready;

  always_ff @(posedge sdram_clk or negedge sdram_rst_n) begin
    if (!sdram_rst_n) begin
      ready_last_q  <= 1'b0;
      loss_count_q  <= '0;
      loss_hold_q   <= 1'b0;
      memory_lost_q <= 1'b0;
    end else begin
      ready_last_q <= memory_ready;

      if (ready_fell) begin
        loss_count_q <= 4'(LOSS_CYCLES - 1);
        loss_hold_q  <= 1'b1;
      end else if (loss_count_q != '0) begin
        loss_count_q <= loss_count_q - 4'd1;
      end else begin
        loss_hold_q  <= 1'b0;
      end

      if (ready_fell)    memory_lost_q <= 1'b1;
      else if (arm_done) memory_lost_q <= 1'b0;
    end
  end

  reset_sync u_capture_reset (.clk(sdram_clk), .arst_n(sdram_rst_n & !loss_hold_q), .rst_n(capture_rst_n));

  // ==========================================================================
  // Record FIFO, clk_engine to clk_sdram
  // ==========================================================================
  // Each entry carries the number of records lost just before it. The tests
  // of the lost count for above 0 and above 65,535, and of the record for a
  // failed insert, are made here, where clk_engine has the time for them. The write side takes its reset from the FIFO's own
  // bridge, so a flush also clears a pending count.
  //
  // A gap record takes a ring slot of its own, so a record lost at a full
  // FIFO starts a run of losses that lasts until the write side sees the
  // FIFO empty. An overload then costs one gap record per run, not one for
  // nearly every record lost.
  logic        record_wr_ready;
  logic        record_wr_active;
  logic [4:0]  record_level;
  logic        shedding_q;
  logic        record_write;
  logic [31:0] lost_q;
  logic        entry_valid;
  logic [98:0] entry;
  logic        insert_fail;
  logic        entry_take;

  assign record_write = trace_valid && !shedding_q;

  always_ff @(posedge engine_clk or negedge record_wr_active) begin
    if (!record_wr_active) begin
      lost_q     <= '0;
      shedding_q <= 1'b0;
    end else begin
      if (record_write && record_wr_ready) lost_q <= '0;
      else if (trace_valid && lost_q != '1) lost_q <= lost_q + 32'd1;

      if (trace_valid && !record_wr_ready) shedding_q <= 1'b1;
      else if (record_level == '0)         shedding_q <= 1'b0;
    end
  end

  assign insert_fail = trace[39:36] == KIND_REQUEST && trace[35:32] == OUTCOME_INSERT_FAIL;

  cdc_async_fifo #(.WIDTH(99), .ADDR_BITS(4), .BLOCK_RAM(1'b0)) u_record_fifo (
    .wr_clk    (engine_clk),
    .wr_rst_n  (engine_rst_n),
    .wr_valid  (record_write),
    .wr_data   ({insert_fail, lost_q != '0, lost_q[31:16] != '0, lost_q, trace}),
    .wr_ready  (record_wr_ready),
    .wr_active (record_wr_active),
    .wr_level  (record_level),
    .rd_clk    (sdram_clk),
    .rd_rst_n  (capture_rst_n),
    .rd_valid  (entry_valid),
    .rd_data   (entry),
    .rd_ready  (entry_take),
    .rd_active ()
  );

  // ==========================================================================
  // Synchronizers into clk_sdram
  // ==========================================================================
  logic trigger_level;
  logic settings_rst_n;

  sync_level u_trigger_sync (
    .clk   (sdram_clk),
    .rst_n (capture_rst_n),
    .d     (trigger_pin),
    .q     (trigger_level)
  );

  // The settings survive a clk_sdram reset and are cleared by the pin and
  // lock only, which the clk_sys pin reset carries.
  reset_sync u_settings_reset (.clk(sdram_clk), .arst_n(sys_rst_n), .rst_n(settings_rst_n));

  // ==========================================================================
  // Host link
  // ==========================================================================
  logic                       cmd_valid;
  logic [1:0]                 cmd_kind;
  logic [3:0]                 cmd_index;
  logic [63:0]                cmd_data;
  logic                       answer_valid;
  logic [31:0]                answer_data;
  logic                       readout_valid;
  logic [63:0]                readout_data;
  logic [READOUT_ADDR_BITS:0] readout_level;

  trace_link #(.FIFO_ADDR_BITS(READOUT_ADDR_BITS)) u_link (
    .sys_clk,
    .sys_rst_n,
    .reg_request,
    .reg_write,
    .reg_index,
    .reg_wdata,
    .reg_done,
    .reg_rdata,
    .read_request,
    .read_first,
    .read_count,
    .read_done,
    .read_status,
    .record_valid,
    .record_data,
    .record_ready,
    .read_cancel,
    .sdram_clk,
    .sdram_rst_n      (capture_rst_n),
    .cmd_valid,
    .cmd_kind,
    .cmd_index,
    .cmd_data,
    .answer_valid,
    .answer_data,
    .readout_valid,
    .readout_data,
    .readout_level
  );

  // ==========================================================================
  // Capture control, clk_sdram
  // ==========================================================================
  logic        push_valid;
  logic [63:0] push_record;
  logic        writer_space;
  logic        writer_has_records;
  logic        writer_in_flight;
  logic        writer_flush;
  logic        writer_pause;
  logic        writer_hold;
  logic [21:0] ring_mask;
  logic        readout_start;
  logic [21:0] readout_position;
  logic [22:0] readout_count;
  logic        readout_busy;

  trace_control u_control (
    .clk              (sdram_clk),
    .rst_n            (capture_rst_n),
    .settings_rst_n,
    .entry_valid,
    .entry,
    .entry_take,
    .trigger_level,
    .cmd_valid,
    .cmd_kind,
    .cmd_index,
    .cmd_data,
    .answer_valid,
    .answer_data,
    .push_valid,
    .push_record,
    .writer_space,
    .writer_has_records,
    .writer_in_flight,
    .writer_flush,
    .writer_pause,
    .writer_hold,
    .ring_mask,
    .readout_start,
    .readout_position,
    .readout_count,
    .readout_busy,
    .memory_ready,
    .memory_lost      (memory_lost_q),
    .data_cycle       (memory_data_cycle)
  );

  assign arm_done = writer_flush;

  // ==========================================================================
  // Ring writer and readout
  // ==========================================================================
  logic        write_req_valid;
  logic        write_req_ready;
  logic [21:0] write_req_record;
  logic [7:0]  write_req_count;
  logic        read_req_valid;
  logic        read_req_ready;
  logic [21:0] read_req_record;
  logic [7:0]  read_req_count;

  trace_writer u_writer (
    .clk          (sdram_clk),
    .rst_n        (capture_rst_n),
    .push_valid,
    .push_record,
    .space        (writer_space),
    .has_records  (writer_has_records),
    .in_flight    (writer_in_flight),
    .flush        (writer_flush),
    .pause        (writer_pause),
    .hold         (writer_hold),
    .ring_mask,
    .memory_ready,
    .req_valid    (write_req_valid),
    .req_ready    (write_req_ready),
    .req_record   (write_req_record),
    .req_count    (write_req_count),
    .wr_take      (memory_wr_take),
    .wr_data      (memory_wr_data)
  );

  trace_readout #(.FIFO_ADDR_BITS(READOUT_ADDR_BITS)) u_readout (
    .clk            (sdram_clk),
    .rst_n          (capture_rst_n),
    .start          (readout_start),
    .start_position (readout_position),
    .start_count    (readout_count),
    .ring_mask,
    .busy           (readout_busy),
    .fifo_level     (readout_level),
    .fifo_valid     (readout_valid),
    .fifo_data      (readout_data),
    .memory_ready,
    .req_valid      (read_req_valid),
    .req_ready      (read_req_ready),
    .req_record     (read_req_record),
    .req_count      (read_req_count),
    .rd_valid       (memory_rd_valid),
    .rd_data        (memory_rd_data)
  );

  // Writes and readouts never run at once, because a readout is refused and
  // an arm waits while the other is under way. Writes win regardless.
  assign memory_req_valid  = write_req_valid || read_req_valid;
  assign memory_req_write  = write_req_valid;
  assign memory_req_record = write_req_valid ? write_req_record : read_req_record;
  assign memory_req_count  = write_req_valid ? write_req_count : read_req_count;
  assign write_req_ready   = memory_req_ready;
  assign read_req_ready    = memory_req_ready && !write_req_valid;

endmodule

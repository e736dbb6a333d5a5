// ============================================================================
// trace_control.sv : capture state, trace registers and readout checks
// ============================================================================

module trace_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        settings_rst_n,

  // record FIFO, read side
  input  logic        entry_valid,
  input  logic [98:0] entry,
  output logic        entry_take,

  // trigger pin, synchronized
  input  logic        trigger_level,

  // host commands from trace_link
  input  logic        cmd_valid,
  input  logic [1:0]  cmd_kind,
  input  logic [3:0]  cmd_index,
  input  logic [63:0] cmd_data,
  output logic        answer_valid,
  output logic [31:0] answer_data,

  // ring writer
  output logic        push_valid,
  output logic [63:0] push_record,
  input  logic        writer_space,
  input  logic        writer_has_records,
  input  logic        writer_in_flight,
  output logic        writer_flush,
  output logic        writer_pause,
  output logic        writer_hold,
  output logic [21:0] ring_mask,

  // readout
  output logic        readout_start,
  output logic [21:0] readout_position,
  output logic [22:0] readout_count,
  input  logic        readout_busy,

  // SDRAM controller status
  input  logic        memory_ready,
  input  logic        memory_lost,
  input  logic        data_cycle
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------
  localparam logic [1:0] CMD_READ    = 2'd0;
  localparam logic [1:0] CMD_WRITE   = 2'd1;
  localparam logic [1:0] CMD_READOUT = 2'd2;

  localparam logic [1:0] STATE_IDLE      = 2'd0;
  localparam logic [1:0] STATE_ARMED     = 2'd1;
  localparam logic [1:0] STATE_TRIGGERED = 2'd2;
  localparam logic [1:0] STATE_STOPPED   = 2'd3;

  localparam logic [3:0] REG_CONTROL        = 4'h0;
  localparam logic [3:0] REG_STATUS         = 4'h1;
  localparam logic [3:0] REG_PRE            = 4'h2;
  localparam logic [3:0] REG_POST           = 4'h3;
  localparam logic [3:0] REG_RING_LOG2      = 4'h4;
  localparam logic [3:0] REG_TRIGGER_ENABLE = 4'h5;
  localparam logic [3:0] REG_WRITE_COUNT    = 4'h6;
  localparam logic [3:0] REG_TRIGGER_POS    = 4'h7;
  localparam logic [3:0] REG_KEPT           = 4'h8;
  localparam logic [3:0] REG_LOST           = 4'h9;
  localparam logic [3:0] REG_GAPS           = 4'hA;
  localparam logic [3:0] REG_DATA_CYCLES    = 4'hB;
  localparam logic [3:0] REG_BUSY_CYCLES    = 4'hC;
  localparam logic [3:0] REG_TEST           = 4'hD;

  localparam logic [7:0] STATUS_DONE = 8'd0;
  localparam logic [7:0] STATUS_BAD  = 8'd2;
  localparam logic [7:0] STATUS_BUSY = 8'd5;

  localparam logic [3:0] KIND_GAP = 4'd6;

  localparam logic [22:0] PRE_RESET  = 23'd2097152;
  localparam logic [22:0] POST_RESET = 23'd2097152;
  localparam logic [4:0]  RING_RESET = 5'd22;

  // --------------------------------------------------------------------------
  // Command register
  // --------------------------------------------------------------------------
  // Every command is taken a cycle after trace_link offers it, with its
  // write and control bits decoded on the way in. The link waits for the
  // answer, so only the answer moves by the cycle. One write applies its
  // control bits in the order stop, arm, trigger. An arm ends the running
  // capture at once, and a trigger written with it is kept until the arm
  // completes.
  // The ring size is clamped as the command arrives, because 32-bit compares
  // behind the command register missed the clk_sdram period.
  function automatic logic [4:0] ring_clamp(input logic [31:0] value);
    if (value[31:5] != '0 || value[4:0] > 5'd22) return 5'd22;
    if (value[4:0] < 5'd10)                      return 5'd10;
    return value[4:0];
  endfunction

  logic        command_q;
  logic [1:0]  command_kind_q;
  logic [3:0]  command_index_q;
  logic [63:0] command_data_q;
  logic        register_write_q;
  logic        stop_bit_q;
  logic        arm_bit_q;
  logic        trigger_bit_q;
  logic        test_write_q;
  logic [4:0]  ring_written_q;
  logic        control_write;

  assign control_write = cmd_valid && cmd_kind == CMD_WRITE && cmd_index == REG_CONTROL;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_q        <= 1'b0;
      command_kind_q   <= CMD_READ;
      command_index_q  <= '0;
      command_data_q   <= '0;
      register_write_q <= 1'b0;
      stop_bit_q       <= 1'b0;
      arm_bit_q        <= 1'b0;
      trigger_bit_q    <= 1'b0;
      test_write_q     <= 1'b0;
      ring_written_q   <= 5'd10;
    end else begin
      command_q        <= cmd_valid;
      register_write_q <= cmd_valid && cmd_kind == CMD_WRITE;
      stop_bit_q       <= control_write && cmd_data[2];
      arm_bit_q        <= control_write && cmd_data[0];
      trigger_bit_q    <= control_write && cmd_data[1] && !cmd_data[0];
      test_write_q     <= cmd_valid && cmd_kind == CMD_WRITE && cmd_index == REG_TEST;
      if (cmd_valid) begin
        command_kind_q  <= cmd_kind;
        command_index_q <= cmd_index;
        command_data_q  <= cmd_data;
        ring_written_q  <= ring_clamp(cmd_data[31:0]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Settings, cleared by the pin and lock only
  // --------------------------------------------------------------------------
  logic [22:0] pre_setting_q;
  logic [22:0] post_setting_q;
  logic [4:0]  ring_setting_q;
  logic [1:0]  enable_setting_q;
  logic [31:0] write_data;

  assign write_data = command_data_q[31:0];

  always_ff @(posedge clk or negedge settings_rst_n) begin
    if (!settings_rst_n) begin
      pre_setting_q    <= PRE_RESET;
      post_setting_q   <= POST_RESET;
      ring_setting_q   <= RING_RESET;
      enable_setting_q <= '0;
    end else if (register_write_q) begin
      case (command_index_q)
        REG_PRE:            pre_setting_q    <= write_data[22:0];
        REG_POST:           post_setting_q   <= write_data[22:0];
        REG_RING_LOG2:      ring_setting_q   <= ring_written_q;
        REG_TRIGGER_ENABLE: enable_setting_q <= write_data[1:0];
        default: ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Capture state
  // --------------------------------------------------------------------------
  logic [1:0]  state_q;
  logic        running_q;
  logic        arm_wait_q;
  logic        arm_trigger_q;
  logic        gap_done_q;
  logic        filled_q;
  logic        trigger_last_q;
  logic        test_hold_q;
  logic [31:0] write_count_q;
  logic [21:0] write_position_q;
  logic [31:0] trigger_position_q;
  logic [22:0] post_count_q;
  logic [22:0] post_left_q;
  logic        post_left_zero_q;
  logic        post_left_one_q;
  logic [22:0] pre_kept_q;
  logic [22:0] kept_q;
  logic [31:0] lost_q;
  logic [31:0] gaps_q;
  logic [31:0] data_cycles_q;
  logic [31:0] busy_cycles_q;

  // latched at arming
  logic [21:0] ring_mask_q;
  logic [22:0] pre_q;
  logic [1:0]  enable_q;

  // Settings as they will be latched
  // The clamps are registered in two steps behind the settings. A setting
  // and an arm are separate commands over the handshake crossing, which
  // leaves many cycles between them, so an arm never sees a stale clamp.
  logic [22:0] ring_size;
  logic [22:0] ring_size_q;
  logic [22:0] post_clamped_q;
  logic [22:0] pre_room;
  logic [22:0] pre_clamped_q;

  assign ring_size = 23'd1 << ring_setting_q;
  assign pre_room  = ring_size_q - post_clamped_q;

  always_ff @(posedge clk or negedge settings_rst_n) begin
    if (!settings_rst_n) begin
      ring_size_q    <= 23'd1 << RING_RESET;
      post_clamped_q <= POST_RESET;
      pre_clamped_q  <= PRE_RESET;
    end else begin
      ring_size_q    <= ring_size;
      post_clamped_q <= (post_setting_q > ring_size) ? ring_size : post_setting_q;
      pre_clamped_q  <= (pre_setting_q > pre_room) ? pre_room : pre_setting_q;
    end
  end

  // --------------------------------------------------------------------------
  // Capture stage
  // --------------------------------------------------------------------------
  logic        entry_fail;
  logic        entry_gap;
  logic        entry_wide;
  logic [31:0] entry_lost;
  logic [63:0] entry_record;
  logic        capturing;
  logic        pin_edge;
  logic        outside_trigger;
  logic        gap_step;
  logic        record_trigger;
  logic        trigger_now;
  logic        push;
  logic [63:0] gap_record;
  logic        post_reached;
  logic        arm_go;
  logic        arm_go_q;

  assign entry_fail   = entry[98];
  assign entry_gap    = entry[97];
  assign entry_wide   = entry[96];
  assign entry_lost   = entry[95:64];
  assign entry_record = entry[63:0];

  assign capturing       = running_q && !stop_bit_q && !arm_bit_q;
  assign pin_edge        = trigger_level && !trigger_last_q;
  assign outside_trigger = pin_edge || trigger_bit_q;
  assign gap_step        = entry_gap && !gap_done_q;

  // Record triggers are taken from the record itself, never from a gap
  assign record_trigger = entry_valid && !gap_step &&
                          ((enable_q[0] && entry_fail) || (enable_q[1] && entry_record[17]));

  assign trigger_now = capturing && state_q == STATE_ARMED && (outside_trigger || record_trigger);

  // A trigger with no post-trigger records ends the capture before its record
  assign push = capturing && entry_valid && writer_space && !(trigger_now && post_left_zero_q);

  assign gap_record = {entry_record[63:40], KIND_GAP, 20'd0,
                       entry_wide ? 16'hFFFF : entry_lost[15:0]};

  // An entry that a trigger with no post-trigger records leaves out is taken
  // and dropped at once, which the next cycle would do anyway because the
  // capture has ended. This keeps the trigger out of the record FIFO fetch.
  assign push_valid  = push;
  assign push_record = gap_step ? gap_record : entry_record;
  assign entry_take  = entry_valid && (!capturing || (writer_space && !gap_step));

  // The records still to add after the trigger are counted down beside the
  // post-trigger count, with their tests for 0 and 1 registered, so the end
  // of a capture needs no compare of the 23-bit count.
  assign post_reached = (trigger_now || state_q == STATE_TRIGGERED) &&
                        (push ? post_left_one_q : post_left_zero_q);

  // The arm waits for the burst in flight, a readout and the SDRAM. It
  // completes a cycle after the wait is seen to end, so the flush of the ring
  // writer and the clears of arming come straight from arm_go_q. Nothing can
  // start in that cycle, because the writer is paused and readouts refused.
  assign arm_go = arm_wait_q && !arm_go_q && !writer_in_flight && !readout_busy && memory_ready;

  assign writer_flush = arm_go_q;
  assign writer_pause = arm_wait_q;
  assign writer_hold  = test_hold_q;
  assign ring_mask    = ring_mask_q;

  // --------------------------------------------------------------------------
  // Kept records at the end of a capture
  // --------------------------------------------------------------------------
  // Records before the present write count that PRE keeps. Until the ring
  // is filled the write count is also the ring position.
  logic [22:0] pre_available;

  assign pre_available = (filled_q || pre_q <= {1'b0, write_position_q}) ? pre_q
                                                                          : {1'b0, write_position_q};

  // --------------------------------------------------------------------------
  // State, counters and latched settings
  // --------------------------------------------------------------------------
  logic counting;
  logic writer_busy;
  logic busy_full_q;

  assign counting    = !busy_full_q;
  assign writer_busy = (writer_has_records || writer_in_flight) && !test_hold_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q            <= STATE_IDLE;
      running_q          <= 1'b0;
      arm_wait_q         <= 1'b0;
      arm_trigger_q      <= 1'b0;
      gap_done_q         <= 1'b0;
      filled_q           <= 1'b0;
      trigger_last_q     <= 1'b0;
      test_hold_q        <= 1'b0;
      arm_go_q           <= 1'b0;
      busy_full_q        <= 1'b0;
      write_count_q      <= '0;
      write_position_q   <= '0;
      trigger_position_q <= '0;
      post_count_q       <= '0;
      post_left_q        <= '0;
      post_left_zero_q   <= 1'b1;
      post_left_one_q    <= 1'b0;
      pre_kept_q         <= '0;
      kept_q             <= '0;
      lost_q             <= '0;
      gaps_q             <= '0;
      data_cycles_q      <= '0;
      busy_cycles_q      <= '0;
      ring_mask_q        <= '0;
      pre_q              <= '0;
      enable_q           <= '0;
    end else begin
      trigger_last_q <= trigger_level;

      if (test_write_q) test_hold_q <= write_data[0];

      arm_go_q <= arm_go;

      // efficiency counters, frozen once the busy count is full
      if (counting) begin
        if (data_cycle && !readout_busy) data_cycles_q <= data_cycles_q + 32'd1;
        if (writer_busy) begin
          busy_cycles_q <= busy_cycles_q + 32'd1;
          busy_full_q   <= busy_cycles_q == 32'hFFFF_FFFE;
        end
      end

      // records added
      if (push) begin
        write_count_q    <= write_count_q + 32'd1;
        write_position_q <= (write_position_q + 22'd1) & ring_mask_q;
        if (write_position_q == ring_mask_q) filled_q <= 1'b1;
        if (gap_step) begin
          lost_q <= lost_q + entry_lost;
          gaps_q <= gaps_q + 32'd1;
        end
      end

      if (entry_take || !capturing) gap_done_q <= 1'b0;
      else if (push && gap_step)    gap_done_q <= 1'b1;

      // trigger and post-trigger count
      if (trigger_now) begin
        state_q            <= STATE_TRIGGERED;
        trigger_position_q <= write_count_q;
        pre_kept_q         <= pre_available;
      end
      if (trigger_now)                               post_count_q <= {22'd0, push};
      else if (push && state_q == STATE_TRIGGERED)   post_count_q <= post_count_q + 23'd1;

      if (push && (trigger_now || state_q == STATE_TRIGGERED)) begin
        post_left_q      <= post_left_q - 23'd1;
        post_left_zero_q <= post_left_one_q;
        post_left_one_q  <= post_left_q == 23'd2;
      end

      // Arming. An arm written in the cycle that completes the last one
      // starts a new wait below, as it would a cycle later.
      if (arm_go_q) begin
        arm_wait_q         <= 1'b0;
        running_q          <= !(arm_trigger_q && post_clamped_q == '0);
        state_q            <= arm_trigger_q ? STATE_TRIGGERED : STATE_ARMED;
        filled_q           <= 1'b0;
        write_count_q      <= '0;
        write_position_q   <= '0;
        trigger_position_q <= '0;
        post_count_q       <= '0;
        post_left_q        <= post_clamped_q;
        post_left_zero_q   <= post_clamped_q == '0;
        post_left_one_q    <= post_clamped_q == 23'd1;
        pre_kept_q         <= '0;
        kept_q             <= '0;
        lost_q             <= '0;
        gaps_q             <= '0;
        data_cycles_q      <= '0;
        busy_cycles_q      <= '0;
        busy_full_q        <= 1'b0;
        ring_mask_q        <= ring_size_q[21:0] - 22'd1;
        pre_q              <= pre_clamped_q;
        enable_q           <= enable_setting_q;
      end

      // End of a capture. A stop in the cycle of arming is dropped, as it is
      // while the arm waits.
      if ((stop_bit_q && !arm_go_q) || arm_bit_q || (capturing && post_reached)) running_q <= 1'b0;

      if (arm_bit_q) begin
        arm_wait_q    <= 1'b1;
        arm_trigger_q <= write_data[1];
      end

      // stopped once every record added has been written
      if ((state_q == STATE_ARMED || state_q == STATE_TRIGGERED) && !running_q && !arm_wait_q &&
          !writer_has_records && !writer_in_flight) begin
        state_q <= STATE_STOPPED;
        kept_q  <= (state_q == STATE_TRIGGERED) ? post_count_q + pre_kept_q : pre_available;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Readout checks
  // --------------------------------------------------------------------------
  logic        readout_request;
  logic        readout_refused;
  logic        readout_too_long;
  logic [31:0] readout_first;
  logic [31:0] readout_length;

  assign readout_request  = command_q && command_kind_q == CMD_READOUT;
  assign readout_first    = command_data_q[31:0];
  assign readout_length   = command_data_q[63:32];
  assign readout_refused  = state_q == STATE_ARMED || state_q == STATE_TRIGGERED || arm_wait_q ||
                            !memory_ready || readout_busy;
  assign readout_too_long = {1'b0, readout_first} + {1'b0, readout_length} > {10'd0, kept_q};

  // The start goes to the readout a cycle after the check, which is earlier
  // than any later command can arrive over the handshake crossing.
  logic        readout_start_q;
  logic [21:0] readout_position_q;
  logic [22:0] readout_count_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_start_q    <= 1'b0;
      readout_position_q <= '0;
      readout_count_q    <= '0;
    end else begin
      readout_start_q    <= readout_request && !readout_refused && !readout_too_long &&
                            readout_length != '0;
      readout_position_q <= (write_position_q - kept_q[21:0] + readout_first[21:0]) & ring_mask_q;
      readout_count_q    <= readout_length[22:0];
    end
  end

  assign readout_start    = readout_start_q;
  assign readout_position = readout_position_q;
  assign readout_count    = readout_count_q;

  // --------------------------------------------------------------------------
  // Answers
  // --------------------------------------------------------------------------
  logic [31:0] register_data;
  logic [7:0]  status_bits;
  logic        ending;

  assign ending      = (state_q == STATE_ARMED || state_q == STATE_TRIGGERED) && !running_q;
  assign status_bits = {1'b0, memory_ready, readout_busy, filled_q, arm_wait_q, ending, state_q};

  always_comb begin
    case (command_index_q)
      REG_STATUS:         register_data = {23'd0, memory_lost, status_bits};
      REG_PRE:            register_data = {9'd0, pre_setting_q};
      REG_POST:           register_data = {9'd0, post_setting_q};
      REG_RING_LOG2:      register_data = {27'd0, ring_setting_q};
      REG_TRIGGER_ENABLE: register_data = {30'd0, enable_setting_q};
      REG_WRITE_COUNT:    register_data = write_count_q;
      REG_TRIGGER_POS:    register_data = trigger_position_q;
      REG_KEPT:           register_data = (state_q == STATE_STOPPED) ? {9'd0, kept_q} : 32'd0;
      REG_LOST:           register_data = lost_q;
      REG_GAPS:           register_data = gaps_q;
      REG_DATA_CYCLES:    register_data = data_cycles_q;
      REG_BUSY_CYCLES:    register_data = busy_cycles_q;
      REG_TEST:           register_data = {31'd0, test_hold_q};
      default:            register_data = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
      answer_data  <= '0;
    end else begin
      answer_valid <= command_q;
      if (command_q) begin
        if (command_kind_q == CMD_READOUT)
          answer_data <= {24'd0, readout_refused ? STATUS_BUSY :
                                 readout_too_long ? STATUS_BAD : STATUS_DONE};
        else if (command_kind_q == CMD_READ)
          answer_data <= register_data;
        else
          answer_data <= '0;
      end
    end
  end

endmodule

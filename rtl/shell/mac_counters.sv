// ============================================================================
// mac_counters.sv : receive stream closing and MAC counter events
// ============================================================================

module mac_counters
  import ethernet_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // receive FIFO read side
  input  logic        fifo_valid,
  input  logic [8:0]  fifo_word,
  output logic        fifo_ready,
  input  logic        fifo_active,

  // receive clock of the port seen alive, clk_sys
  input  logic        clock_alive,

  // receive stream to switch_core
  output logic        rx_valid,
  output logic [8:0]  rx_word,
  input  logic        rx_ready,

  // frames in the receive domain with no byte written
  input  logic        runt_toggle,
  input  logic        cut_toggle,
  input  logic        frame_unwritten,

  // transmit events
  input  logic        tx_frame_sent,
  input  logic [10:0] tx_frame_bytes,
  input  logic        tx_pause_sent,

  // counter events, added by counter_bank
  output logic        rx_frames_add,
  output logic [10:0] rx_bytes_add,
  output logic        rx_fcs_errors_add,
  output logic [1:0]  rx_runts_add,
  output logic [1:0]  rx_cut_add,
  output logic        tx_frames_add,
  output logic [10:0] tx_bytes_add,
  output logic        pause_sent_add,
  output logic        pause_received_add
);

  // --------------------------------------------------------------------------
  // Stream closing
  // --------------------------------------------------------------------------
  // A reset of the receive domain flushes the FIFO, which may hold the start
  // of a frame that switch_core has begun to read. That frame is ended here
  // with a cut status, because the MAC can no longer do it.
  logic       frame_open_q;
  logic       closing_q;
  logic       lone_status;
  logic       active_at_sys;
  logic       closed_valid;
  logic [8:0] closed_word;
  logic       closed_ready;

  // The active flag is the read side's reset, which falls without regard to
  // clk_sys, so it is synchronized before any flop takes it as data.
  sync_level u_active_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (fifo_active),
    .q     (active_at_sys)
  );

  assign lone_status  = fifo_valid && fifo_word[8] && !frame_open_q;
  assign closed_valid = closing_q || (fifo_valid && !lone_status);
  assign closed_word  = closing_q ? {1'b1, STATUS_CUT} : fifo_word;
  assign fifo_ready   = lone_status || (closed_ready && !closing_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open_q <= 1'b0;
      closing_q    <= 1'b0;
    end else begin
      if (closed_valid && closed_ready) frame_open_q <= !closed_word[8];
      if (closing_q && closed_ready)           closing_q <= 1'b0;
      else if (frame_open_q && !active_at_sys) closing_q <= 1'b1;
    end
  end

  // switch_core's parser lies far from most port slices. The stream leaves
  // the slice through a register slice, so that neither the parser's input
  // buffer nor the FIFO read logic spans the distance.
  skid_buffer #(.WIDTH(9)) u_stream_slice (
    .clk,
    .rst_n,
    .clear     (1'b0),
    .in_valid  (closed_valid),
    .in_data   (closed_word),
    .in_ready  (closed_ready),
    .out_valid (rx_valid),
    .out_data  (rx_word),
    .out_ready (rx_ready)
  );

  // --------------------------------------------------------------------------
  // Frames under way at the end of a receive reset
  // --------------------------------------------------------------------------
  // mac_rx reports such a frame with a status word that has no frame before
  // it, which is counted here and not passed on. After a soft reset with the
  // clock running it can be the rest of the frame closed above, already
  // counted. A frame cut by clock loss never continues.
  logic active_last_q;
  logic closed_at_reset_q;
  logic lone_cut;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_last_q     <= 1'b0;
      closed_at_reset_q <= 1'b0;
    end else begin
      active_last_q <= active_at_sys;
      if (!clock_alive)                         closed_at_reset_q <= 1'b0;
      else if (active_last_q && !active_at_sys) closed_at_reset_q <= frame_open_q;
      else if (fifo_valid && fifo_ready)        closed_at_reset_q <= 1'b0;
    end
  end

  assign lone_cut = lone_status && !closed_at_reset_q;

  // --------------------------------------------------------------------------
  // Dropped-frame events
  // --------------------------------------------------------------------------
  logic [1:0] toggle_at_sys;
  logic [1:0] toggle_last_q;
  logic [3:0] armed_q;
  logic       runt_dropped;
  logic       cut_dropped;

  sync_level #(.WIDTH(2)) u_toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({cut_toggle, runt_toggle}),
    .q     (toggle_at_sys)
  );

  // A reset on either side moves the toggles without an event. Edges count
  // only once the FIFO has been active long enough for the synchronizer to
  // have settled. The arming is cleared by the read side's reset itself,
  // because a synchronized copy of it would clear it one edge after the
  // moved toggles arrive.
  logic armed_rst_n;

  assign armed_rst_n = rst_n & fifo_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) toggle_last_q <= '0;
    else        toggle_last_q <= toggle_at_sys;
  end

  always_ff @(posedge clk or negedge armed_rst_n) begin
    if (!armed_rst_n) armed_q <= '0;
    else              armed_q <= {armed_q[2:0], 1'b1};
  end

  assign runt_dropped = armed_q[3] && (toggle_at_sys[0] ^ toggle_last_q[0]);
  assign cut_dropped  = armed_q[3] && (toggle_at_sys[1] ^ toggle_last_q[1]);

  // --------------------------------------------------------------------------
  // Frames cut by clock loss before any word was written
  // --------------------------------------------------------------------------
  // The flag has been still for the whole 16 us detection time when
  // clock_alive falls, and the receive reset that clears it follows a cycle
  // later, so its synchronized copy still holds it in the cycle of the fall.
  logic unwritten_at_sys;
  logic alive_last_q;
  logic lost_cut;

  sync_level u_unwritten_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (frame_unwritten),
    .q     (unwritten_at_sys)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) alive_last_q <= 1'b0;
    else        alive_last_q <= clock_alive;
  end

  assign lost_cut = alive_last_q && !clock_alive && unwritten_at_sys;

  // --------------------------------------------------------------------------
  // Receive status words
  // --------------------------------------------------------------------------
  logic        word_taken;
  logic        status_word;
  logic [7:0]  status;
  logic [10:0] frame_length_q;

  assign word_taken  = closed_valid && closed_ready;
  assign status_word = word_taken && closed_word[8];
  assign status      = closed_word[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)           frame_length_q <= '0;
    else if (status_word) frame_length_q <= '0;
    else if (word_taken)  frame_length_q <= frame_length_q + 11'd1;
  end

  // --------------------------------------------------------------------------
  // Counter events
  // --------------------------------------------------------------------------
  // Frames over length are truncated by the MAC and counted as cut. A frame
  // lost with the clock comes 16 us after the last toggle or lone status
  // word of the port, so at most two cuts meet in one cycle.
  logic       good_frame;
  logic [1:0] cut_events;

  assign good_frame = status_word && status == STATUS_GOOD;
  assign cut_events = 2'(status_word && (status == STATUS_CUT || status == STATUS_LONG))
                    + 2'(cut_dropped) + 2'(lone_cut) + 2'(lost_cut);

  // The events are decoded into local flops and pass a second register on
  // their way to counter_bank, which lies across the die.
  localparam int EVENT_BITS = 1 + 11 + 1 + 2 + 2 + 1 + 11 + 1 + 1;

  logic [EVENT_BITS-1:0] events;
  logic [EVENT_BITS-1:0] events_q;
  logic [EVENT_BITS-1:0] events_late_q;

  assign events = {good_frame,
                   good_frame ? frame_length_q : 11'd0,
                   status_word && status == STATUS_FCS,
                   2'(status_word && status == STATUS_RUNT) + 2'(runt_dropped),
                   cut_events,
                   tx_frame_sent,
                   tx_frame_sent ? tx_frame_bytes : 11'd0,
                   tx_pause_sent,
                   status_word && status == STATUS_PAUSE};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events_q      <= '0;
      events_late_q <= '0;
    end else begin
      events_q      <= events;
      events_late_q <= events_q;
    end
  end

  assign {rx_frames_add, rx_bytes_add, rx_fcs_errors_add, rx_runts_add, rx_cut_add,
          tx_frames_add, tx_bytes_add, pause_sent_add, pause_received_add} = events_late_q;

`ifndef SYNTHESIS
  // --------------------------------------------------------------------------
  // Cut event sum
  // --------------------------------------------------------------------------
  // The sum is taken again at three bits, so that four cuts in one cycle are
  // reported, and so is a clock-loss cut beside a dropped frame or a lone
  // status word, which the argument for the two-bit sum rules out. The
  // check is left out of line coverage, because its reports never run in a
  // passing test.
  /* verilator coverage_off */
  logic [2:0] cut_events_wide;

  assign cut_events_wide = 3'(status_word && (status == STATUS_CUT || status == STATUS_LONG))
                         + 3'(cut_dropped) + 3'(lone_cut) + 3'(lost_cut);

  // The checks start at the edge after one in reset, because flops at
  // random start values keep them until such an edge.
  bit reset_seen = 1'b0;

  always @(posedge clk) if (!rst_n) reset_seen <= 1'b1;

  always @(posedge clk) begin
    if (reset_seen && rst_n && cut_events_wide > 3'd3)
      $error("mac_counters: %0d cut events in one cycle", cut_events_wide);
    if (reset_seen && rst_n && lost_cut && (cut_dropped || lone_cut))
      $error("mac_counters: clock loss cut with a dropped frame %0b or a lone status word %0b",
             cut_dropped, lone_cut);
  end
  /* verilator coverage_on */
`endif

endmodule

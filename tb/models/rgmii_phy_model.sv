// ============================================================================
// rgmii_phy_model.sv : RGMII PHY pins with frame queues
// ============================================================================

`timescale 1ps/1ps

module rgmii_phy_model #(
  parameter int  PORT       = 0,
  parameter real NOMINAL_PS = 8000.0
) (
  // receive pins of the FPGA, driven here
  output logic       rxc,
  output logic       rx_ctl,
  output logic [3:0] rxd,

  // transmit pins of the FPGA, sampled here
  input  logic       txc,
  input  logic       tx_ctl,
  input  logic [3:0] txd,

  // management, one shared MDIO line for every PHY
  input  logic       mdc,
  input  logic       mdio_in,
  output logic       mdio_out,
  output logic       mdio_drive
);

  typedef byte unsigned bytes_t[$];

  localparam int MODE_GOOD    = 0;
  localparam int MODE_BAD_FCS = 1;
  localparam int MODE_RX_ER   = 2;

  // ==========================================================================
  // Settings
  // ==========================================================================
  real offset_ppm      = 0.0;
  real drift_ppm       = 0.0;
  real drift_step_ppm  = 0.0;
  bit  clock_run       = 1'b1;
  bit  cable_in        = 1'b1;
  bit  inband_stuck_up = 1'b0;
  bit  setup_ignored   = 1'b0;
  bit  honour_pause    = 1'b1;
  int  gap_bytes       = 12;
  int  restart_quiet   = 0;

  // The drift walk has a generator of its own, seeded by the bench, because
  // $urandom draws follow the order in which processes run.
  longint unsigned drift_state = 64'(PORT);

  // ==========================================================================
  // Queues and results
  // ==========================================================================
  // Frames to the switch are given without preamble and FCS. Frames from the
  // switch are kept without preamble and FCS, with their arrival time.
  bytes_t  send_frames [$];
  int      send_ids [$];
  int      send_modes [$];
  int      send_error_at [$];

  bytes_t  received [$];
  realtime received_time [$];

  realtime start_time [int];
  realtime end_time [int];
  bit      cut_ids [int];

  longint  frames_sent       = 0;
  longint  frames_cut        = 0;
  longint  frames_received   = 0;
  longint  pause_received    = 0;
  longint  pause_sent        = 0;
  longint  receive_errors    = 0;
  realtime error_times [$];
  longint  clock_stops       = 0;
  realtime pause_until       = 0;
  realtime paused_total      = 0;
  bit      sending           = 1'b0;
  bit      log_pause         = 1'b0;
  int      last_id           = -1;
  bit      tail_cut_ids [int];
  bit      head_cut_ids [int];
  bit      paused_now        = 1'b0;
  string   last_error        = "";

  // ==========================================================================
  // Ethernet helpers
  // ==========================================================================
  function automatic logic [31:0] fcs_of(const ref bytes_t frame);
    logic [31:0] crc = 32'hFFFF_FFFF;
    foreach (frame[i]) begin
      crc ^= 32'(frame[i]);
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    end
    return ~crc;
  endfunction

  function automatic logic [3:0] status_nibble();
    return {1'b1, 2'b10, link_up || inband_stuck_up};
  endfunction

  // ==========================================================================
  // Link status after the cable is pulled
  // ==========================================================================
  // Without fast link-down the loss is reported after the 802.3 link-fail
  // delay, here the short end of 350 to 750 ms scaled by 1/250 to 1.4 ms.
  // With fast link-down on it is reported at once. A returning cable brings
  // the link up at once, with no autonegotiation time.
  localparam logic [4:0]  SETUP_REGISTER   = 5'd26;
  localparam logic [15:0] FAST_LINK_MASK   = 16'h0E00;
  localparam logic [15:0] FAST_LINK_VALUE  = 16'h0200;
  localparam realtime     LINK_FAIL_DELAY  = 1_400_000_000;

  bit          link_up        = 1'b1;
  logic [15:0] setup_register = 16'h0000;
  int          cable_pulls    = 0;

  function automatic bit fast_link_down();
    return (setup_register & FAST_LINK_MASK) == FAST_LINK_VALUE;
  endfunction

  always @(cable_in) begin
    if (cable_in) begin
      link_up = 1'b1;
    end else begin
      cable_pulls++;
      if (fast_link_down()) link_up = 1'b0;
      else                  link_fail_after_delay(cable_pulls);
    end
  end

  // A pull that the cable's return has overtaken is not reported
  task automatic link_fail_after_delay(input int pull);
    fork
      begin
        #(LINK_FAIL_DELAY);
        if (!cable_in && cable_pulls == pull) link_up = 1'b0;
      end
    join_none
  endtask

  // ==========================================================================
  // Frame queue tasks
  // ==========================================================================
  function automatic void queue_frame(input bytes_t frame, input int id, input int mode = MODE_GOOD,
                                      input int error_at = 0);
    send_frames.push_back(frame);
    send_ids.push_back(id);
    send_modes.push_back(mode);
    send_error_at.push_back(error_at);
  endfunction

  // A PAUSE frame goes ahead of every queued frame.
  function automatic void queue_pause(input logic [15:0] quanta);
    bytes_t frame;
    frame = '{8'h01, 8'h80, 8'hC2, 8'h00, 8'h00, 8'h01,
              8'h02, 8'h00, 8'h00, 8'h00, 8'h30, 8'(PORT),
              8'h88, 8'h08, 8'h00, 8'h01, quanta[15:8], quanta[7:0]};
    while (frame.size() < 60) frame.push_back(8'h00);
    send_frames.push_front(frame);
    send_ids.push_front(-1);
    send_modes.push_front(MODE_GOOD);
    send_error_at.push_front(0);
  endfunction

  function automatic int queued();
    return send_frames.size();
  endfunction

  // ==========================================================================
  // Receive clock and data
  // ==========================================================================
  // The PHY centres RXC in the data eye, so each nibble is driven a quarter
  // period ahead of the edge that takes it. Edge times accumulate as reals,
  // because a drift of a few ppm is far below the 1 ps step of the delays.
  realtime next_step = 0;
  real     quarter_ps;

  task automatic quarter_wait();
    next_step += quarter_ps;
    #(next_step - $realtime);
  endtask

  function automatic real walk(input real ppm);
    real limit;
    real value;
    limit = 100.0 - (offset_ppm < 0 ? -offset_ppm : offset_ppm);
    drift_state = drift_state * 64'd6364136223846793005 + 64'd1442695040888963407;
    value = ppm + (real'(drift_state[63:32] % 201) - 100.0) * 0.01 * drift_step_ppm;
    if (value > limit)  value = limit;
    if (value < -limit) value = -limit;
    return value;
  endfunction

  // transmit state
  bytes_t  wire_bytes;
  int      wire_index   = 0;
  int      wire_id      = -1;
  int      wire_mode    = 0;
  int      wire_error   = 0;
  int      gap_count    = 0;
  longint  stops_seen   = 0;
  int      cycle_count  = 0;

  // One byte time: {dv, er, data}
  function automatic logic [9:0] next_byte();
    logic [31:0] fcs;
    realtime     now;
    now = $realtime;

    // A stop of the clock cuts the frame that was on the wire. A frame that
    // ended a few byte times before the stop has no end seen by the MAC
    // either, and one with fewer than four bytes on the wire is still in the
    // input registers and not seen at all.
    if (stops_seen != clock_stops) begin
      if (sending) begin
        sending = 1'b0;
        frames_cut++;
        if (wire_id >= 0) cut_ids[wire_id] = 1'b1;
        if (wire_id >= 0 && wire_index < 4) head_cut_ids[wire_id] = 1'b1;
        $display("%t PHY %0d: RXC stopped in frame %0d at byte %0d of %0d", now, PORT, wire_id, wire_index,
                 wire_bytes.size());
        gap_count = 0;
      end else begin
        if (gap_count < 8 && last_id >= 0) tail_cut_ids[last_id] = 1'b1;
        $display("%t PHY %0d: RXC stopped %0d byte times after the end of frame %0d", now, PORT, gap_count, last_id);
      end
      gap_count = gap_bytes - restart_quiet;
    end
    stops_seen = clock_stops;

    if (!sending) begin
      paused_now = honour_pause && now < pause_until;
      if (paused_now) paused_total += 4.0 * quarter_ps;
      if (gap_count >= gap_bytes && link_up && cable_in && send_frames.size() != 0
          && (!paused_now || send_ids[0] < 0)) begin
        bytes_t frame;
        frame      = send_frames.pop_front();
        wire_id    = send_ids.pop_front();
        wire_mode  = send_modes.pop_front();
        wire_error = send_error_at.pop_front();
        fcs = fcs_of(frame);
        if (wire_mode == MODE_BAD_FCS) fcs ^= 32'h0000_0100;
        wire_bytes = '{8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'hD5};
        foreach (frame[i]) wire_bytes.push_back(frame[i]);
        for (int i = 0; i < 4; i++) wire_bytes.push_back(fcs[8*i +: 8]);
        wire_index = 0;
        sending = 1'b1;
        if (wire_id >= 0) start_time[wire_id] = now;
        else              pause_sent++;
      end
    end

    if (!sending) begin
      if (gap_count < 1000) gap_count++;
      return {2'b00, {2{status_nibble()}}};
    end

    wire_index++;
    if (wire_index == wire_bytes.size()) begin
      sending = 1'b0;
      gap_count = 0;
      if (wire_id >= 0) begin
        frames_sent++;
        end_time[wire_id] = now;
        last_id = wire_id;
      end
    end
    return {1'b1, wire_mode == MODE_RX_ER && wire_index - 1 == 8 + wire_error, wire_bytes[wire_index - 1]};
  endfunction

  initial begin
    logic [9:0] value;
    real        period;
    rxc    = 1'b0;
    rx_ctl = 1'b0;
    rxd    = status_nibble();
    #(1000 + PORT * 517);
    next_step = $realtime;
    forever begin
      if (!clock_run) begin
        rxc = 1'b0;
        clock_stops++;
        wait (clock_run);
        next_step = $realtime;
      end

      cycle_count++;
      if (cycle_count % 256 == 0) drift_ppm = walk(drift_ppm);
      period = NOMINAL_PS / (1.0 + (offset_ppm + drift_ppm) * 1.0e-6);
      quarter_ps = period / 4.0;

      // RX_CTL is DV at the rising edge and DV xor ER at the falling edge
      value = next_byte();
      rxd    = value[3:0];
      rx_ctl = value[9];
      quarter_wait();
      rxc = 1'b1;
      quarter_wait();
      rxd    = value[7:4];
      rx_ctl = value[9] ^ value[8];
      quarter_wait();
      rxc = 1'b0;
      quarter_wait();
    end
  end

  // ==========================================================================
  // Transmit pins: both edges of TXC
  // ==========================================================================
  bytes_t  capture;
  logic [3:0] rise_nibble;
  logic       rise_en;
  int         idle_bytes = 100;
  bit         capture_error;

  always @(posedge txc) begin
    rise_nibble = txd;
    rise_en     = tx_ctl;
  end

  always @(negedge txc) begin
    if (rise_en) begin
      if (capture.size() == 0 && idle_bytes < 12) begin
        receive_errors++;
        error_times.push_back($realtime);
        last_error = $sformatf("port %0d inter-frame gap of %0d bytes", PORT, idle_bytes);
      end
      if (rise_en ^ tx_ctl) capture_error = 1'b1;
      capture.push_back({txd, rise_nibble});
      idle_bytes = 0;
    end else begin
      if (capture.size() != 0) frame_end();
      if (idle_bytes < 1000) idle_bytes++;
    end
  end

  function automatic void frame_end();
    bytes_t      body;
    logic [31:0] fcs;
    logic [31:0] seen;
    bit          good;
    good = capture.size() >= 8 + 64 && !capture_error;
    for (int i = 0; i < 7 && good; i++) good = capture[i] == 8'h55;
    good = good && capture[7] == 8'hD5;
    if (good) begin
      for (int i = 8; i < capture.size() - 4; i++) body.push_back(capture[i]);
      fcs  = fcs_of(body);
      seen = {capture[$], capture[$-1], capture[$-2], capture[$-3]};
      good = fcs == seen;
    end
    if (!good) begin
      receive_errors++;
      error_times.push_back($realtime);
      last_error = $sformatf("port %0d frame of %0d wire bytes with bad preamble, error or FCS",
                             PORT, capture.size());
    end else if (body[0] == 8'h01 && body[1] == 8'h80 && body[2] == 8'hC2 && body[3] == 8'h00
                 && body[4] == 8'h00 && body[5] == 8'h01 && body[12] == 8'h88 && body[13] == 8'h08
                 && body[14] == 8'h00 && body[15] == 8'h01) begin
      pause_received++;
      pause_until = $realtime + real'({body[16], body[17]}) * 512.0 * 1000.0;
      if (log_pause) $display("%t PHY %0d: PAUSE received, quanta %h", $realtime, PORT, {body[16], body[17]});
    end else begin
      frames_received++;
      received.push_back(body);
      received_time.push_back($realtime);
    end
    capture.delete();
    capture_error = 1'b0;
  endfunction

  // ==========================================================================
  // MDIO, clause 22, PHY address PORT
  // ==========================================================================
  // The link bit of the basic status register latches low until it is read.
  // Read data is driven MDIO_DELAY_PS after the rising MDC edge. Only the
  // set-up register can be written, and setup_ignored drops those writes.
  localparam int MDIO_DELAY_PS = 40_000;

  int          mdio_ones   = 0;
  int          mdio_bit    = -1;
  logic [13:0] mdio_header = '0;
  logic [15:0] mdio_value  = '0;
  logic [4:0]  mdio_register_address = '0;
  bit          mdio_addressed = 1'b0;
  bit          mdio_writing = 1'b0;
  bit          link_latched_low = 1'b0;
  longint      mdio_reads  = 0;
  longint      mdio_writes = 0;
  longint      mdio_errors = 0;

  initial begin
    mdio_out   = 1'b1;
    mdio_drive = 1'b0;
  end

  always @(negedge link_up) link_latched_low = 1'b1;

  function automatic logic [15:0] mdio_register(input logic [4:0] address);
    logic [15:0] value;
    case (address)
      5'd0:           value = 16'h1140;
      5'd1:           begin
                        value = 16'h7969 | {13'd0, link_up && !link_latched_low, 2'b00};
                        link_latched_low = 1'b0;
                      end
      5'd2:           value = 16'h0022;
      5'd3:           value = 16'h1620 | 16'(PORT);
      SETUP_REGISTER: value = setup_register;
      default:        value = 16'h0000;
    endcase
    return value;
  endfunction

  function automatic void mdio_write(input logic [4:0] address, input logic [15:0] value);
    mdio_writes++;
    if (address == SETUP_REGISTER && !setup_ignored) begin
      setup_register = value;
      $display("%t PHY %0d: set-up register written with %h, fast link-down %s", $realtime, PORT, value,
               fast_link_down() ? string'("on") : string'("off"));
    end
  endfunction

  always @(posedge mdc) begin
    if (mdio_bit < 0) begin
      // preamble of at least 32 ones, then the start bits 01
      if (mdio_in === 1'b1) mdio_ones++;
      else if (mdio_in === 1'b0 && mdio_ones >= 32) begin
        mdio_bit = 0;
        mdio_header = '0;
      end else mdio_ones = 0;
    end else if (mdio_bit < 13) begin
      mdio_header = {mdio_header[12:0], mdio_in === 1'b1};
      mdio_bit++;
      if (mdio_bit == 13) begin
        // start, opcode, PHY address and register are in
        if (mdio_header[12] != 1'b1) begin
          mdio_errors++;
          mdio_bit = -1;
          mdio_ones = 0;
        end else begin
          mdio_register_address = mdio_header[4:0];
          mdio_addressed = mdio_header[11:10] == 2'b10 && mdio_header[9:5] == 5'(PORT);
          mdio_writing   = mdio_header[11:10] == 2'b01 && mdio_header[9:5] == 5'(PORT);
          if (mdio_addressed) begin
            mdio_value = mdio_register(mdio_register_address);
            mdio_reads++;
          end
        end
      end
    end else begin
      // turnaround and data, driven only when this PHY is read
      mdio_bit++;
      if (mdio_addressed) begin
        if (mdio_bit == 14) mdio_drive_after(1'b1, 1'b0);
        else if (mdio_bit <= 30) mdio_drive_after(1'b1, mdio_value[30 - mdio_bit]);
        else mdio_drive_after(1'b0, 1'b1);
      end
      if (mdio_writing) begin
        if (mdio_bit == 15 && mdio_in !== 1'b0) mdio_errors++;
        if (mdio_bit >= 16) mdio_value = {mdio_value[14:0], mdio_in === 1'b1};
        if (mdio_bit == 31) mdio_write(mdio_register_address, mdio_value);
      end
      if (mdio_bit > 30) begin
        mdio_addressed = 1'b0;
        mdio_writing = 1'b0;
        mdio_bit = -1;
        mdio_ones = 0;
      end
    end
  end

  task automatic mdio_drive_after(input bit drive, input bit value);
    fork
      begin
        #(MDIO_DELAY_PS);
        mdio_drive = drive;
        mdio_out   = value;
      end
    join_none
  endtask

endmodule

// ============================================================================
// mac_port_tb.sv : one RGMII port from pins to stream and back
// ============================================================================

`timescale 1ps/1ps

module mac_port_tb;

  import ethernet_pkg::*;

  localparam int FIFO_BITS = 11;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic osc_25m = 1'b0;
  logic rst_button_n = 1'b0;
  logic rxc = 1'b0;
  logic clk_sys, clk_tx90, clk_engine, clk_sdram;
  logic rst_sys_hard_n, rst_sys_n, rst_engine_hard_n, rst_engine_n, rst_sdram_n, rst_usb_n;
  logic [0:0] rst_rx_n;
  logic [0:0] rx_open;
  logic pll_locked;
  logic [0:0] rx_clock_alive;
  logic usb_clock_alive, engine_reset_seen;

  always #20000 osc_25m = ~osc_25m;

  clock_reset #(.PORTS(1)) u_clock_reset (
    .osc_25m, .rst_button_n, .rx_clk(rxc), .clk_usb(osc_25m),
    .clk_sys, .clk_tx90, .clk_engine, .clk_sdram,
    .soft_reset_sys(1'b0), .soft_reset_engine(1'b0), .soft_reset_sdram(1'b0),
    .soft_reset_usb(1'b0), .soft_reset_rx(1'b0),
    .rst_sys_hard_n, .rst_sys_n, .rst_engine_hard_n, .rst_engine_n, .rst_sdram_n, .rst_usb_n,
    .rst_rx_n, .rx_open, .rst_engine_sys_n(), .pll_locked, .rx_clock_alive, .usb_clock_alive, .engine_reset_seen
  );

  // --------------------------------------------------------------------------
  // Port under test
  // --------------------------------------------------------------------------
  logic       rgmii_rx_ctl = 1'b0;
  logic [3:0] rgmii_rxd = '0;
  logic       rgmii_txc, rgmii_tx_ctl;
  logic [3:0] rgmii_txd;
  logic       rx_clk;
  logic [7:0] rx_data;
  logic       rx_dv, rx_er;
  logic [7:0] gmii_data;
  logic       gmii_en;

  rgmii_io u_io (
    .rgmii_rxc(rxc), .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .rx_clk, .rx_data, .rx_dv, .rx_er,
    .clk_sys, .clk_tx90, .tx_data(gmii_data), .tx_en(gmii_en)
  );

  logic                 mac_fifo_valid;
  logic [8:0]           mac_fifo_word;
  logic                 fifo_wr_ready, fifo_wr_active;
  logic [FIFO_BITS:0]   fifo_level;
  logic                 link_up, link_full_duplex, link_ready;
  logic [1:0]           link_speed;
  logic                 runt_toggle, cut_toggle, frame_unwritten;
  logic                 pause_valid, pause_ready;
  logic [15:0]          pause_quanta;
  logic                 station_valid;
  logic [47:0]          station_address;
  localparam logic [47:0] STATION = 48'h0200_0000_0001;

  cdc_handshake #(.WIDTH(48)) u_station_crossing (
    .src_clk(clk_sys), .src_rst_n(rst_sys_n), .src_valid(1'b1), .src_data(STATION), .src_ready(),
    .dst_clk(rx_clk), .dst_rst_n(rst_rx_n[0]), .dst_valid(station_valid), .dst_data(station_address),
    .dst_ready(1'b1)
  );

  mac_rx u_mac_rx (
    .clk(rx_clk), .rst_n(rst_rx_n[0]), .rx_data, .rx_dv, .rx_er,
    .fifo_valid(mac_fifo_valid), .fifo_word(mac_fifo_word),
    .fifo_active(fifo_wr_active), .fifo_level,
    .link_up, .link_speed, .link_full_duplex, .link_ready, .runt_toggle, .cut_toggle, .frame_unwritten,
    .station_valid, .station_address, .pause_valid, .pause_quanta, .pause_ready
  );

  logic       fifo_rd_valid, fifo_rd_ready, fifo_rd_active;
  logic [8:0] fifo_rd_word;

  cdc_async_fifo #(.WIDTH(9), .ADDR_BITS(FIFO_BITS), .BLOCK_RAM(1'b1)) u_fifo (
    .wr_clk(rx_clk), .wr_rst_n(rst_rx_n[0]), .wr_valid(mac_fifo_valid), .wr_data(mac_fifo_word),
    .wr_ready(fifo_wr_ready), .wr_active(fifo_wr_active), .wr_level(fifo_level),
    .rd_clk(clk_sys), .rd_rst_n(rst_sys_n & rx_open[0]), .rd_valid(fifo_rd_valid), .rd_data(fifo_rd_word),
    .rd_ready(fifo_rd_ready), .rd_active(fifo_rd_active)
  );

  logic       quanta_valid, quanta_ready;
  logic [15:0] quanta;

  cdc_handshake #(.WIDTH(16)) u_pause_crossing (
    .src_clk(rx_clk), .src_rst_n(rst_rx_n[0]), .src_valid(pause_valid), .src_data(pause_quanta),
    .src_ready(pause_ready),
    .dst_clk(clk_sys), .dst_rst_n(rst_sys_n & rx_open[0]), .dst_valid(quanta_valid), .dst_data(quanta),
    .dst_ready(quanta_ready)
  );

  logic [7:0]  tx_data = '0;
  logic        tx_valid = 1'b0, tx_last = 1'b0, tx_ready;
  logic        pause_xoff = 1'b0;
  logic        frame_sent, pause_sent;
  logic [10:0] frame_bytes;

  mac_tx u_mac_tx (
    .clk(clk_sys), .rst_n(rst_sys_n), .tx_data, .tx_valid, .tx_last, .tx_ready,
    .pause_xoff, .station_address(STATION), .quanta_valid, .quanta, .quanta_ready,
    .gmii_data, .gmii_en, .frame_sent, .frame_bytes, .pause_sent
  );

  logic        rx_valid, rx_ready = 1'b0;
  logic [8:0]  rx_word;
  logic [31:0] count_rx_frames, count_rx_bytes, count_fcs, count_runts, count_cut;
  logic [31:0] count_tx_frames, count_tx_bytes, count_pause_sent, count_pause_received;
  logic        rx_frames_add, rx_fcs_errors_add, tx_frames_add, pause_sent_add, pause_received_add;
  logic [10:0] rx_bytes_add, tx_bytes_add;
  logic [1:0]  rx_runts_add, rx_cut_add;

  mac_counters u_counters (
    .clk(clk_sys), .rst_n(rst_sys_n),
    .fifo_valid(fifo_rd_valid), .fifo_word(fifo_rd_word), .fifo_ready(fifo_rd_ready),
    .fifo_active(fifo_rd_active), .clock_alive(rx_clock_alive[0]), .rx_valid, .rx_word, .rx_ready,
    .runt_toggle, .cut_toggle, .frame_unwritten,
    .tx_frame_sent(frame_sent), .tx_frame_bytes(frame_bytes), .tx_pause_sent(pause_sent),
    .rx_frames_add, .rx_bytes_add, .rx_fcs_errors_add, .rx_runts_add, .rx_cut_add,
    .tx_frames_add, .tx_bytes_add, .pause_sent_add, .pause_received_add
  );

  // counts summed from the events, as the counter bank does
  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      {count_rx_frames, count_rx_bytes, count_fcs, count_runts, count_cut} <= '0;
      {count_tx_frames, count_tx_bytes, count_pause_sent, count_pause_received} <= '0;
    end else begin
      count_rx_frames      <= count_rx_frames + 32'(rx_frames_add);
      count_rx_bytes       <= count_rx_bytes + 32'(rx_bytes_add);
      count_fcs            <= count_fcs + 32'(rx_fcs_errors_add);
      count_runts          <= count_runts + 32'(rx_runts_add);
      count_cut            <= count_cut + 32'(rx_cut_add);
      count_tx_frames      <= count_tx_frames + 32'(tx_frames_add);
      count_tx_bytes       <= count_tx_bytes + 32'(tx_bytes_add);
      count_pause_sent     <= count_pause_sent + 32'(pause_sent_add);
      count_pause_received <= count_pause_received + 32'(pause_received_add);
    end
  end

  // --------------------------------------------------------------------------
  // Reference CRC, bit-serial with the unreflected polynomial
  // --------------------------------------------------------------------------
  typedef byte unsigned bytes_t[$];

  function automatic logic [31:0] reference_fcs(bytes_t frame);
    logic [31:0] value = 32'hFFFF_FFFF;
    logic [31:0] result;
    foreach (frame[i])
      for (int b = 0; b < 8; b++) begin
        logic feedback = value[31] ^ frame[i][b];
        value = {value[30:0], 1'b0};
        if (feedback) value ^= 32'h04C1_1DB7;
      end
    for (int b = 0; b < 32; b++) result[b] = ~value[31-b];
    return result;
  endfunction

  function automatic bytes_t with_fcs(bytes_t frame);
    logic [31:0] fcs = reference_fcs(frame);
    bytes_t out = frame;
    for (int i = 0; i < 4; i++) out.push_back(fcs[8*i +: 8]);
    return out;
  endfunction

  function automatic bytes_t random_frame(int length);
    bytes_t frame;
    for (int i = 0; i < length; i++) frame.push_back(8'($urandom));
    return frame;
  endfunction

  int errors = 0;
  bit watch_link = 1'b0;
  bit link_dropped = 1'b0;

  always @(posedge rx_clk) if (watch_link && !link_ready) link_dropped = 1'b1;

  bit verbose = $test$plusargs("verbose");

  task automatic check(bit condition, string what);
    if (!condition) begin
      $display("ERROR at %0t: %s", $realtime, what);
      errors++;
    end
  endtask

  // --------------------------------------------------------------------------
  // PHY receive model
  // --------------------------------------------------------------------------
  // RXC runs at 125 MHz + 80 ppm and is centred in the data (internal delay).
  realtime rx_half = 3999.68;
  bit      rx_running = 1'b1;
  logic [3:0] inband = 4'b1101;

  always begin
    #(rx_half);
    if (rx_running) rxc = ~rxc;
  end

  // drive one cycle: rising-edge nibble, then falling-edge nibble
  task automatic phy_cycle(logic [7:0] data, logic dv, logic er);
    @(negedge rxc);
    #(rx_half / 2);
    rgmii_rxd    = data[3:0];
    rgmii_rx_ctl = dv;
    @(posedge rxc);
    #(rx_half / 2);
    rgmii_rxd    = data[7:4];
    rgmii_rx_ctl = dv ^ er;
  endtask

  task automatic phy_idle(int cycles);
    repeat (cycles) phy_cycle({inband, inband}, 1'b0, 1'b0);
  endtask

  task automatic phy_send(bytes_t frame, int error_at = -1);
    for (int i = 0; i < 7; i++) phy_cycle(PREAMBLE_BYTE, 1'b1, 1'b0);
    phy_cycle(SFD_BYTE, 1'b1, 1'b0);
    foreach (frame[i]) phy_cycle(frame[i], 1'b1, i == error_at);
    phy_idle(12);
  endtask

  // Drive the first bytes of a frame, preamble and delimiter included, and
  // hold RXC low from the falling edge of the last one. The pins go idle at
  // once, so the returning clock brings no RX_DV.
  task automatic phy_send_stopped(bytes_t frame, int pin_bytes);
    bytes_t line;
    repeat (7) line.push_back(PREAMBLE_BYTE);
    line.push_back(SFD_BYTE);
    foreach (frame[i]) line.push_back(frame[i]);

    for (int i = 0; i < pin_bytes; i++) phy_cycle(line[i], 1'b1, 1'b0);
    @(negedge rxc);
    rx_running = 1'b0;

    #(rx_half / 2);
    rgmii_rxd    = inband;
    rgmii_rx_ctl = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Expected receive stream
  // --------------------------------------------------------------------------
  typedef struct {
    bytes_t data;
    int     status;
    bit     may_cut;
    bit     may_go_uncounted;
  } expected_t;

  expected_t expected[$];
  int received_frames = 0;
  int cut_frames = 0;

  // RX_CUT owed by the frames driven
  // A frame that may be cut owes one cut unless it arrives good, and one
  // that may go uncounted owes none or one.
  int cuts_owed = 0;
  int cuts_optional = 0;

  task automatic expect_frame(bytes_t data, int status, bit may_cut = 1'b0, bit may_go_uncounted = 1'b0);
    expected_t e;
    e.data = data;
    e.status = status;
    e.may_cut = may_cut;
    e.may_go_uncounted = may_go_uncounted;
    expected.push_back(e);
  endtask

  function automatic void owe_cut(expected_t e);
    if (e.may_go_uncounted) cuts_optional++;
    else                    cuts_owed++;
  endfunction

  function automatic bit starts_like(bytes_t seen, bytes_t data);
    for (int i = 0; i < 8; i++)
      if (i < seen.size() && (i >= data.size() || seen[i] != data[i])) return 1'b0;
    return 1'b1;
  endfunction

  bytes_t current;
  int     stall_percent = 10;
  int     status_good_frames = 0;
  int     status_good_bytes = 0;

  always @(posedge clk_sys) begin
    if (rx_valid && rx_ready) begin
      if (!rx_word[8]) begin
        current.push_back(rx_word[7:0]);
      end else begin
        received_frames++;
        if (verbose) $display("%0t: frame of %0d bytes, status %0d", $realtime, current.size(), rx_word[7:0]);
        if (rx_word[7:0] == 8'd0) begin
          status_good_frames++;
          status_good_bytes += current.size();
        end
        // skip frames that were allowed to go missing entirely
        while (expected.size() > 0 && expected[0].may_cut && !starts_like(current, expected[0].data))
          owe_cut(expected.pop_front());
        if (expected.size() == 0) begin
          check(0, $sformatf("unexpected frame of %0d bytes, status %0d", current.size(), rx_word[7:0]));
        end else if (rx_word[7:0] == 8'd3 && expected[0].may_cut) begin
          cut_frames++;
          cuts_owed++;
          check(current.size() <= expected[0].data.size(), "cut frame longer than expected");
          foreach (current[i]) if (current[i] != expected[0].data[i]) begin
            check(0, $sformatf("cut frame byte %0d differs", i));
            break;
          end
          void'(expected.pop_front());
        end else begin
          check(rx_word[7:0] == 8'(expected[0].status),
                $sformatf("status %0d, expected %0d", rx_word[7:0], expected[0].status));
          if (expected[0].status == 3 || expected[0].status == 4) cuts_owed++;
          check(current.size() == expected[0].data.size(),
                $sformatf("length %0d, expected %0d", current.size(), expected[0].data.size()));
          foreach (current[i]) if (i < expected[0].data.size() && current[i] != expected[0].data[i]) begin
            check(0, $sformatf("byte %0d is %h, expected %h", i, current[i], expected[0].data[i]));
            break;
          end
          void'(expected.pop_front());
        end
        current.delete();
      end
    end
    rx_ready <= ($urandom % 100) >= stall_percent;
  end

  // --------------------------------------------------------------------------
  // Transmit capture at the pins
  // --------------------------------------------------------------------------
  bytes_t  tx_seen[$];
  realtime tx_start_time[$];
  bytes_t  tx_bytes;
  logic [3:0] tx_low;
  logic       tx_ctl_rise;
  bit      tx_in_frame = 1'b0;
  int      tx_gap = 100;
  int      short_gaps = 0;
  int      shortest_gap = 100;

  always @(posedge clk_sys) begin
    if (verbose && u_counters.runt_dropped) $display("%0t: runt dropped in the receive domain", $realtime);
    if (verbose && u_counters.cut_dropped) $display("%0t: frame cut in the receive domain", $realtime);
  end

  always @(posedge rgmii_txc) begin
    tx_low      <= rgmii_txd;
    tx_ctl_rise <= rgmii_tx_ctl;
  end

  // The pins are watched from the release of the reset pin, because the pad
  // registers have no reset of their own and start at random values.
  always @(negedge rgmii_txc) begin
    if (!rst_button_n) begin
      tx_in_frame = 1'b0;
    end else if (tx_ctl_rise) begin
      if (!tx_in_frame) begin
        if (tx_gap < 12) short_gaps++;
        if (tx_gap < shortest_gap) shortest_gap = tx_gap;
        tx_start_time.push_back($realtime);
      end
      tx_in_frame = 1'b1;
      tx_bytes.push_back({rgmii_txd, tx_low});
      tx_gap = 0;
    end else begin
      if (tx_in_frame) begin
        tx_seen.push_back(tx_bytes);
        tx_bytes.delete();
      end
      tx_in_frame = 1'b0;
      tx_gap++;
    end
  end

  // strip preamble and check FCS of a captured frame
  function automatic bytes_t tx_payload(bytes_t raw, output bit fcs_ok);
    bytes_t body;
    int start = 0;
    while (start < raw.size() && raw[start] == PREAMBLE_BYTE) start++;
    fcs_ok = 1'b0;
    if (start != 7 || raw[start] != SFD_BYTE) return body;
    for (int i = start + 1; i < raw.size() - 4; i++) body.push_back(raw[i]);
    fcs_ok = with_fcs(body) == raw[start+1:raw.size()-1];
    return body;
  endfunction

  task automatic send_stream(bytes_t frame);
    @(posedge clk_sys);
    tx_valid <= 1'b1;
    tx_data  <= frame[0];
    tx_last  <= frame.size() == 1;
    for (int i = 0; i < frame.size(); ) begin
      @(posedge clk_sys);
      if (tx_ready) begin
        i++;
        if (i < frame.size()) begin
          tx_data <= frame[i];
          tx_last <= i == frame.size() - 1;
        end else begin
          tx_valid <= 1'b0;
          tx_last  <= 1'b0;
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  bytes_t frame;
  bytes_t sent[$];
  bit     fcs_ok;
  int     good_frames = 0, good_bytes = 0;
  realtime pause_end;
  int     quanta_seen = 0;
  logic [15:0] quanta_last;
  logic [8*18-1:0] header;
  bytes_t corrupted;
  int     rx_lengths[] = '{64, 65, 127, 512, 1518, 64};
  int     tx_lengths[] = '{1, 14, 59, 60, 61, 1514};

  // clock stops
  localparam int INPUT_REGISTER_BYTES = 3;
  localparam int STOPPED_FRAME_BYTES  = 1000;
  localparam int LOSS_WAIT_CYCLES     = 2500;

  int     stop_bytes[$];

  always @(posedge clk_sys)
    if (quanta_valid && quanta_ready) begin
      quanta_seen++;
      quanta_last = quanta;
    end

  initial begin
    #500_000;
    rst_button_n = 1'b1;
    wait (rst_sys_n && rst_rx_n[0]);

    // the transmitter sends one XON after its reset
    wait (tx_seen.size() == 1);
    header = '0;
    begin
      automatic bytes_t body = tx_payload(tx_seen[0], fcs_ok);
      for (int i = 0; i < 18 && i < body.size(); i++) header = {header[8*17-1:0], body[i]};
      check(fcs_ok && header[47:16] == 32'h8808_0001 && header[15:0] == 16'h0000, "XON after reset");
    end
    tx_seen.delete(0);
    tx_start_time.delete(0);

    // in-band status: link up, 1000 Mb/s, full duplex
    phy_idle(40);
    check(link_ready && link_up && link_speed == 2'b10 && link_full_duplex, "in-band link up");

    // one corrupted status word is ignored, a lasting change is taken
    watch_link = 1'b1;
    inband = 4'b1100;
    phy_idle(1);
    inband = 4'b1101;
    phy_idle(12);
    watch_link = 1'b0;
    check(!link_dropped, "single link-down word ignored");
    inband = 4'b1011;
    phy_idle(12);
    check(!link_ready && link_up && link_speed == 2'b01, "100 Mb/s is not ready");
    inband = 4'b1100;
    phy_idle(12);
    check(!link_ready && !link_up, "in-band link down");
    inband = 4'b1101;
    phy_idle(12);
    check(link_ready, "in-band link up again");

    // good frames
    foreach (rx_lengths[k]) begin
      frame = random_frame(rx_lengths[k] - 4);
      expect_frame(frame, 0);
      phy_send(with_fcs(frame));
      good_frames++;
      good_bytes += frame.size();
    end

    // FCS error, runts, over length, receive error
    frame = random_frame(96);
    corrupted = with_fcs(frame);
    corrupted[20] ^= 8'h01;
    expect_frame(corrupted[0:95], 1);
    phy_send(corrupted);
    frame = random_frame(56);
    expect_frame(frame, 2);
    phy_send(with_fcs(frame));
    phy_send(with_fcs(random_frame(0)));
    frame = random_frame(1596);
    expect_frame(frame[0:1513], 4);
    phy_send(with_fcs(frame));
    frame = random_frame(200);
    expect_frame(frame[0:95], 3);
    phy_send(with_fcs(frame), 100);

    // a good frame after the errors
    frame = random_frame(300);
    expect_frame(frame, 0);
    phy_send(with_fcs(frame));
    good_frames++;
    good_bytes += frame.size();
    phy_idle(200);

    // pause frame with 16 quanta, then a frame to send right behind it
    frame = {8'h01, 8'h80, 8'hC2, 8'h00, 8'h00, 8'h01, 8'h02, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55,
             8'h88, 8'h08, 8'h00, 8'h01, 8'h00, 8'h10};
    while (frame.size() < 60) frame.push_back(8'h00);
    expect_frame(frame, 5);
    fork
      phy_send(with_fcs(frame));
      begin
        wait (quanta_valid);
        pause_end = $realtime;
        frame = random_frame(100);
        sent.push_back(frame);
        send_stream(frame);
      end
    join
    wait (tx_start_time.size() == 1);
    check(tx_start_time[0] - pause_end > 16 * 64 * 8000 - 20000,
          $sformatf("transmit held by 16 quanta (waited %0t)", tx_start_time[0] - pause_end));

    // pause to the station address, then control frames the MAC passes on
    quanta_seen = 0;
    frame = {STATION[47:40], STATION[39:32], STATION[31:24], STATION[23:16], STATION[15:8], STATION[7:0],
             8'h02, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55, 8'h88, 8'h08, 8'h00, 8'h01, 8'h00, 8'h03};
    while (frame.size() < 60) frame.push_back(8'h00);
    expect_frame(frame, 5);
    phy_send(with_fcs(frame));
    phy_idle(100);
    check(quanta_seen == 1 && quanta_last == 16'h0003,
          $sformatf("pause to the station address: %0d quanta transfers, last %h", quanta_seen, quanta_last));
    frame[5] = 8'h02;
    expect_frame(frame, 0);
    phy_send(with_fcs(frame));
    good_frames++;
    good_bytes += frame.size();
    frame[0:5] = '{8'h01, 8'h80, 8'hC2, 8'h00, 8'h00, 8'h01};
    frame[14] = 8'h01;
    expect_frame(frame, 0);
    phy_send(with_fcs(frame));
    good_frames++;
    good_bytes += frame.size();
    phy_idle(100);
    check(quanta_seen == 1, $sformatf("%0d quanta transfers, expected 1", quanta_seen));

    // back-pressure: the reader stops while three long frames arrive
    stall_percent = 100;
    for (int k = 0; k < 3; k++) begin
      frame = random_frame(1514);
      expect_frame(frame, 0, 1'b1);
      phy_send(with_fcs(frame));
    end
    stall_percent = 10;
    phy_idle(2000);
    frame = random_frame(80);
    expect_frame(frame, 0);
    phy_send(with_fcs(frame));
    good_frames++;
    good_bytes += frame.size();
    phy_idle(100);

    // RXC stops in mid-frame for 100 us, then returns
    frame = random_frame(600);
    expect_frame(frame, 0, 1'b1);
    fork
      phy_send(with_fcs(frame));
      begin
        repeat (300) @(posedge rxc);
        rx_running = 1'b0;
      end
    join_any
    #20_000_000;
    check(!rx_clock_alive[0], "clock loss seen");
    check(!rst_rx_n[0], "receive domain held in reset");
    #80_000_000;
    rx_running = 1'b1;
    disable fork;
    phy_idle(200);
    check(rx_clock_alive[0] && rst_rx_n[0], "receive domain back");
    check(link_ready, "in-band link back");
    frame = random_frame(70);
    expect_frame(frame, 0);
    phy_send(with_fcs(frame));
    good_frames++;
    good_bytes += frame.size();
    phy_idle(200);

    // RXC stops after a given number of bytes on the pins
    // A frame whose clock stops in its first three byte times may go
    // uncounted, because those bytes are still in the input registers. Every
    // later stop must give exactly one cut, whether or not a word of the
    // frame reached the FIFO.
    for (int n = 1; n <= 32; n++) stop_bytes.push_back(n);
    stop_bytes = {stop_bytes, 40, 64, 100, 600};
    foreach (stop_bytes[k]) begin
      automatic int stopped_at   = stop_bytes[k];
      automatic int cut_before   = int'(count_cut);
      automatic int frame_before = int'(count_rx_frames);
      automatic int cuts;
      automatic int waited       = 0;

      frame = random_frame(STOPPED_FRAME_BYTES);
      expect_frame(frame, 0, 1'b1, stopped_at <= INPUT_REGISTER_BYTES);
      phy_send_stopped(with_fcs(frame), stopped_at);

      while (rx_clock_alive[0] && waited < LOSS_WAIT_CYCLES) begin
        @(posedge clk_sys);
        waited++;
      end
      check(!rx_clock_alive[0], $sformatf("stop after %0d bytes: clock loss not seen in %0d cycles",
                                          stopped_at, LOSS_WAIT_CYCLES));
      repeat (100) @(posedge clk_sys);
      rx_running = 1'b1;
      phy_idle(200);
      check(rx_clock_alive[0] && rst_rx_n[0], $sformatf("stop after %0d bytes: receive domain back", stopped_at));

      cuts = int'(count_cut) - cut_before;
      if (verbose) $display("%0t: stop after %0d bytes, rx_cut gained %0d", $realtime, stopped_at, cuts);
      if (stopped_at <= INPUT_REGISTER_BYTES)
        check(cuts <= 1, $sformatf("stop after %0d bytes: rx_cut gained %0d, expected 0 or 1", stopped_at, cuts));
      else
        check(cuts == 1, $sformatf("stop after %0d bytes: rx_cut gained %0d, expected 1", stopped_at, cuts));
      check(int'(count_rx_frames) == frame_before,
            $sformatf("stop after %0d bytes: rx_frames gained %0d for the cut frame", stopped_at,
                      int'(count_rx_frames) - frame_before));

      // the next frame is received whole
      frame = random_frame(60);
      expect_frame(frame, 0);
      phy_send(with_fcs(frame));
      good_frames++;
      good_bytes += frame.size();
      phy_idle(100);
      check(int'(count_rx_frames) == frame_before + 1,
            $sformatf("stop after %0d bytes: rx_frames gained %0d with the next frame, expected 1", stopped_at,
                      int'(count_rx_frames) - frame_before));
      check(int'(count_cut) == cut_before + cuts,
            $sformatf("stop after %0d bytes: rx_cut gained %0d more with the next frame", stopped_at,
                      int'(count_cut) - cut_before - cuts));
    end

    // transmit: short frames are padded, then pause on and off
    foreach (tx_lengths[k]) begin
      frame = random_frame(tx_lengths[k]);
      sent.push_back(frame);
      send_stream(frame);
    end
    @(posedge clk_sys) pause_xoff <= 1'b1;
    repeat (300) @(posedge clk_sys);
    @(posedge clk_sys) pause_xoff <= 1'b0;
    repeat (300) @(posedge clk_sys);

    // check transmitted frames
    check(tx_seen.size() == sent.size() + 2, $sformatf("%0d frames on the pins, expected %0d", tx_seen.size(), sent.size() + 2));
    for (int k = 0; k < tx_seen.size() && k < sent.size(); k++) begin
      automatic bytes_t body = tx_payload(tx_seen[k], fcs_ok);
      automatic bytes_t padded = sent[k];
      if (verbose) $display("tx %0d: %0d bytes on the pins, first %h %h %h %h %h %h %h %h %h %h", k, tx_seen[k].size(),
                            tx_seen[k][0], tx_seen[k][1], tx_seen[k][2], tx_seen[k][6], tx_seen[k][7], tx_seen[k][8],
                            tx_seen[k][9], tx_seen[k][10], tx_seen[k][11], tx_seen[k][12]);
      if (verbose) $display("     sent %h %h %h %h, body %0d bytes, padded %0d, fcs %0d", sent[k][0], sent[k][1], sent[k][2], sent[k][3], body.size(), padded.size(), fcs_ok);
      while (padded.size() < 60) padded.push_back(8'h00);
      check(fcs_ok, $sformatf("tx frame %0d FCS", k));
      check(body == padded, $sformatf("tx frame %0d contents", k));
    end
    for (int k = sent.size(); k < tx_seen.size(); k++) begin
      automatic bytes_t body = tx_payload(tx_seen[k], fcs_ok);
      check(fcs_ok && body.size() == 60, "pause frame FCS and length");
      header = '0;
      for (int i = 0; i < 18 && i < body.size(); i++) header = {header[8*17-1:0], body[i]};
      check(header[143:96] == 48'h0180_C200_0001, "pause destination");
      check(header[95:48] == STATION, "pause source");
      check(header[47:16] == 32'h8808_0001, "pause type and opcode");
      check(header[15:0] == (k == sent.size() ? 16'hFFFF : 16'h0000), "pause quanta");
    end
    check(short_gaps == 0, "inter-frame gap of at least 12 bytes");
    check(shortest_gap == 12, $sformatf("back-to-back gap %0d bytes, expected 12", shortest_gap));

    // receive stream and counters
    check(expected.size() == 0, $sformatf("%0d expected frames never arrived", expected.size()));
    check(cut_frames >= 2, $sformatf("cut frames seen %0d, expected at least 2", cut_frames));
    check(count_rx_frames == 32'(status_good_frames), $sformatf("rx_frames %0d, stream %0d", count_rx_frames, status_good_frames));
    check(count_rx_bytes == 32'(status_good_bytes), $sformatf("rx_bytes %0d, stream %0d", count_rx_bytes, status_good_bytes));
    check(status_good_frames >= good_frames, "every good frame arrived");
    check(count_fcs == 1, $sformatf("rx_fcs_errors %0d", count_fcs));
    check(count_runts == 2, $sformatf("rx_runts %0d", count_runts));
    check(count_cut >= 32'(cuts_owed) && count_cut <= 32'(cuts_owed + cuts_optional),
          $sformatf("rx_cut %0d, expected %0d to %0d from the frames driven", count_cut, cuts_owed,
                    cuts_owed + cuts_optional));
    check(count_cut >= 4, "at least four cut or long frames");
    check(count_pause_received == 2, $sformatf("pause_received %0d", count_pause_received));
    check(count_pause_sent == 3, $sformatf("pause_sent %0d", count_pause_sent));
    check(count_tx_frames == 32'(sent.size()), $sformatf("tx_frames %0d", count_tx_frames));

    $display("mac_port_tb: rx frames %0d (cut %0d), counters rx %0d fcs %0d runt %0d cut %0d (owed %0d to %0d), tx %0d, errors %0d",
             received_frames, cut_frames, count_rx_frames, count_fcs, count_runts, count_cut,
             cuts_owed, cuts_owed + cuts_optional, count_tx_frames, errors);
    if (errors != 0) begin
      $display("FAIL");
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #2_000_000_000;
    $display("FAIL: timeout");
    $fatal(1);
  end

endmodule

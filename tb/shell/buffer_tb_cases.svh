// ============================================================================
// buffer_tb_cases.svh : buffer_tb scenarios
// ============================================================================

  // ==========================================================================
  // Registers
  // ==========================================================================
  task automatic expect_register(input logic [15:0] addr, input int value, input string where);
    logic [31:0] data;
    cfg_read(addr, data);
    check(data == 32'(value), $sformatf("%s: register %04x reads %0d, expected %0d", where, addr, data, value));
  endtask

  task automatic expect_buffer_registers(int shift, int gap, int headroom, string where);
    expect_register(REG_BUFFER_SHIFT, shift, where);
    expect_register(REG_XON_GAP, gap, where);
    expect_register(REG_HEADROOM, headroom, where);
  endtask

  task automatic test_registers();
    int gaps [4]      = '{0, 5, 40, 100};
    int headrooms [4] = '{64, 80, 96, 48};

    expect_buffer_registers(1, 16, 48, "after reset");
    expect_register(REG_SHARED, shared_pool(), "SHARED_PAGES after reset");
    expect_register(REG_THRESHOLD, threshold(0), "PAUSE_THRESHOLD after reset");

    // each register written alone, the other two kept
    for (int shift = 0; shift < 4; shift++) begin
      cfg_write(REG_BUFFER_SHIFT, 32'(shift));
      expect_buffer_registers(shift, 16, 48, $sformatf("BUFFER_SHIFT %0d", shift));
    end
    cfg_write(REG_BUFFER_SHIFT, 32'd1);
    foreach (gaps[n]) begin
      cfg_write(REG_XON_GAP, 32'(gaps[n]));
      expect_buffer_registers(1, gaps[n], 48, $sformatf("XON_GAP %0d", gaps[n]));
    end
    cfg_write(REG_XON_GAP, 32'd16);
    foreach (headrooms[n]) begin
      cfg_write(REG_HEADROOM, 32'(headrooms[n]));
      cfg_headroom = headrooms[n];
      expect_buffer_registers(1, 16, headrooms[n], $sformatf("HEADROOM_PAGES %0d", headrooms[n]));
      repeat (4) @(posedge clk);
      expect_register(REG_SHARED, shared_pool(), $sformatf("SHARED_PAGES with headroom %0d", headrooms[n]));
    end

    // port registers and the buffer registers do not alias
    set_buffer(3, 40, 64);
    cfg_write(port_register(2, PORT_QUEUE_LIMIT), 32'd100);
    expect_register(port_register(2, PORT_QUEUE_LIMIT), 100, "QUEUE_LIMIT of port 2");
    expect_register(port_register(0, PORT_QUEUE_LIMIT), QUEUE_LIMIT_RESET, "QUEUE_LIMIT of port 0");
    expect_register(port_register(0, 0), 32'h100, "PORT_CONFIG of port 0");
    expect_buffer_registers(3, 40, 64, "after port register writes");

    // reset values come back with the reset
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    expect_buffer_registers(1, 16, 48, "after a second reset");
    expect_register(port_register(2, PORT_QUEUE_LIMIT), QUEUE_LIMIT_RESET, "QUEUE_LIMIT of port 2 after reset");
    cfg_headroom = 48;
    expect_register(REG_SHARED, shared_pool(), "SHARED_PAGES after a second reset");
  endtask

  // ==========================================================================
  // Pause thresholds
  // ==========================================================================
  // One port alone takes single-page frames while the engine holds every
  // decision, then the decisions are let out one at a time.
  task automatic fill_and_release(input int port, input string label, output int xoff_at,
                                  output int xon_at);
    int extra;
    int frames;

    xoff_at = -1;
    xon_at  = -1;
    extra   = 0;
    frames  = 0;
    pause_lag[port] = 0;
    engine_hold = 1'b1;
    engine_credit = 0;
    while (frames < PAGES && extra < 3) begin
      send_settled(port, 60, frames % PORTS);
      frames++;
      check_levels({label, " fill"});
      if (xoff_at < 0 && pause_xoff[port]) xoff_at = used[port];
      if (xoff_at >= 0) extra++;
    end

    for (int n = 0; n < frames && used_total > 0; n++) begin
      release_settled();
      check_levels({label, " release"});
      if (xon_at < 0 && xoff_at >= 0 && !pause_xoff[port]) xon_at = used[port];
    end
    engine_hold = 1'b0;
    wait_idle(200000);
  endtask

  task automatic test_threshold_one();
    int shifts [5] = '{1, 0, 2, 3, 1};
    int gaps   [5] = '{16, 16, 16, 16, 40};
    int xoff_at;
    int xon_at;

    // the rule gives the figures of the specification
    check(xoff_point(1) == 416, $sformatf("bench rule: one port paused at %0d pages", xoff_point(1)));
    check(xon_point() == 410, $sformatf("bench rule: one port released at %0d pages", xon_point()));

    foreach (shifts[n]) begin
      string label;
      label = $sformatf("shift %0d gap %0d", shifts[n], gaps[n]);
      set_buffer(shifts[n], gaps[n], 48);
      fill_and_release(2, label, xoff_at, xon_at);
      $display("threshold_one: %s: XOFF at %0d pages (rule %0d), XON at %0d (rule %0d)",
               label, xoff_at, xoff_point(1), xon_at, xon_point());
      check(xoff_at == xoff_point(1), $sformatf("%s: XOFF at %0d pages, expected %0d", label, xoff_at,
                                                xoff_point(1)));
      check(xon_at == xon_point(), $sformatf("%s: XON at %0d pages, expected %0d", label, xon_at,
                                             xon_point()));
    end
    check(drops_by_cause(DROP_HEADROOM) == 0, "a frame was dropped for headroom");
    closing_checks();
  endtask

  // Eight ports take one single-page frame each per round.
  task automatic test_threshold_eight();
    int xoff_at [PORTS];
    int xon_at  [PORTS];
    int extra;
    int rounds;
    int paused;

    check(xoff_point(PORTS) >= 72 && xoff_point(PORTS) <= 74,
          $sformatf("bench rule: eight ports paused at %0d pages", xoff_point(PORTS)));
    engine_hold = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      pause_lag[p] = 0;
      xoff_at[p]   = -1;
      xon_at[p]    = -1;
    end

    extra  = 0;
    rounds = 0;
    // one port after another, the order in which the pool model steps
    while (rounds < PAGES / PORTS && extra < 3) begin
      for (int p = 0; p < PORTS; p++) send_settled(p, 60, (p + rounds) % PORTS);
      rounds++;
      check_levels("eight fill");
      paused = 0;
      for (int p = 0; p < PORTS; p++) begin
        if (xoff_at[p] < 0 && pause_xoff[p]) xoff_at[p] = used[p];
        paused += xoff_at[p] >= 0;
      end
      if (paused == PORTS) extra++;
    end
    $display("threshold_eight: XOFF at %s pages after %0d rounds", port_list(xoff_at), rounds);

    for (int n = 0; n < rounds * PORTS && used_total > 0; n++) begin
      release_settled();
      check_levels("eight release");
      for (int p = 0; p < PORTS; p++)
        if (xon_at[p] < 0 && xoff_at[p] >= 0 && !pause_xoff[p]) xon_at[p] = used[p];
    end
    $display("threshold_eight: XON at %s pages", port_list(xon_at));
    engine_hold = 1'b0;
    wait_idle(200000);
    check(drops_by_cause(DROP_HEADROOM) == 0, "a frame was dropped for headroom");
    closing_checks();
  endtask

  // Frames of every size on random ports. A client stops at its XOFF, so
  // nothing reaches the headroom limit.
  task automatic test_threshold_mixed();
    int lengths   [8] = '{60, 61, 125, 129, 200, 600, 1000, 1514};
    int shifts    [3] = '{1, 2, 0};
    int gaps      [3] = '{16, 8, 24};
    int headrooms [3] = '{48, 48, 64};

    for (int p = 0; p < PORTS; p++) pause_lag[p] = 0;
    foreach (shifts[v]) begin
      string label;
      int    frames;
      int    open;
      label = $sformatf("shift %0d gap %0d headroom %0d", shifts[v], gaps[v], headrooms[v]);
      set_buffer(shifts[v], gaps[v], headrooms[v]);
      engine_hold   = 1'b1;
      engine_credit = 0;
      frames        = 0;
      open          = PORTS;
      while (open != 0 && frames < 600) begin
        int port;
        port = random_below(PORTS);
        while (pause_xoff[port]) port = (port + 1) % PORTS;
        send_settled(port, lengths[random_below(8)], random_below(PORTS));
        frames++;
        check_levels({label, " fill"});
        open = 0;
        for (int p = 0; p < PORTS; p++) open += !pause_xoff[p];
      end
      $display("threshold_mixed: %s: all ports paused after %0d frames at %0d pages, %s",
               label, frames, used_total, port_list(used));
      for (int n = 0; n < frames && used_total > 0; n++) begin
        release_settled();
        check_levels({label, " release"});
      end
      engine_hold = 1'b0;
      wait_idle(200000);
    end
    check(drops_by_cause(DROP_HEADROOM) == 0, "a frame was dropped for headroom");
    closing_checks();
  endtask

  // ==========================================================================
  // Headroom
  // ==========================================================================
  // After its XOFF a port takes exactly HEADROOM_PAGES more pages and the
  // next frame is dropped. In a probe pass a two-page frame arrives one page
  // below that and is dropped whole. What a port may take after such a drop
  // is left open, so the probe pass ends there.
  task automatic headroom_pass(input int headroom, input bit probe, inout int dropped);
    int port;
    int xoff_at;
    int limit;
    int frames;
    string label;

    port  = 3;
    label = $sformatf("headroom %0d", headroom);
    if (probe) label = {label, " probe"};
    set_buffer(1, 16, headroom);
    pause_lag[port] = 0;
    engine_hold   = 1'b1;
    engine_credit = 0;
    xoff_at = -1;
    frames  = 0;
    while (xoff_at < 0 && frames < PAGES) begin
      send_settled(port, 60, frames % PORTS);
      frames++;
      check_levels({label, " fill"});
      if (pause_xoff[port]) xoff_at = used[port];
    end
    limit = model_limit[port];
    check(xoff_at == xoff_point(1), $sformatf("%s: XOFF at %0d pages, expected %0d", label, xoff_at,
                                              xoff_point(1)));
    check(limit == xoff_at + headroom, $sformatf("%s: limit %0d pages, expected %0d", label, limit,
                                                 xoff_at + headroom));

    // single pages up to the limit, or one below it for the probe
    while (used[port] < limit - int'(probe) && frames < PAGES) begin
      send_settled(port, 60, frames % PORTS);
      frames++;
      check_levels(label);
      check(drop_events[port][DROP_HEADROOM] == dropped,
            $sformatf("%s: frame dropped at %0d pages below the limit %0d", label, used[port], limit));
    end
    check(used[port] - xoff_at == headroom - int'(probe),
          $sformatf("%s: %0d pages taken after XOFF", label, used[port] - xoff_at));

    if (probe) begin
      send_settled(port, 200, 0);
      frames++;
      dropped++;
      check_levels({label, " two pages"});
      check(drop_events[port][DROP_HEADROOM] == dropped,
            $sformatf("%s: two-page frame at %0d of %0d pages, %0d drops, expected %0d", label,
                      used[port], limit, drop_events[port][DROP_HEADROOM], dropped));
      check(used[port] == limit - 1, $sformatf("%s: %0d pages after the dropped frame, expected %0d",
                                               label, used[port], limit - 1));
    end else begin
      int lengths [2] = '{60, 200};
      foreach (lengths[n]) begin
        send_settled(port, lengths[n], n);
        frames++;
        dropped++;
        check_levels({label, " over"});
        check(drop_events[port][DROP_HEADROOM] == dropped,
              $sformatf("%s: %0d-byte frame past the limit not dropped (%0d drops, expected %0d)", label,
                        lengths[n], drop_events[port][DROP_HEADROOM], dropped));
        check(used[port] == limit, $sformatf("%s: %0d pages after the drop, expected %0d", label,
                                             used[port], limit));
      end
    end
    $display("headroom_exact: %s: XOFF at %0d, limit %0d, %0d pages held, %0d dropped", label, xoff_at,
             limit, used[port], drop_events[port][DROP_HEADROOM]);

    for (int n = 0; n < frames && used_total > 0; n++) begin
      release_settled();
      check_levels({label, " release"});
    end
    engine_hold = 1'b0;
    wait_idle(200000);
  endtask

  task automatic test_headroom_exact();
    int dropped;
    dropped = 0;
    headroom_pass(48, 1'b1, dropped);
    headroom_pass(48, 1'b0, dropped);
    headroom_pass(64, 1'b0, dropped);
    for (int p = 0; p < PORTS; p++)
      for (int c = 0; c < 8; c++)
        if (!(p == 3 && c == int'(DROP_HEADROOM)))
          check(drop_events[p][c] == 0, $sformatf("port %0d dropped %0d frames with cause %0d", p,
                                                  drop_events[p][c], c));
    closing_checks();
  endtask

  // Every port sends to port 0 at line rate. Clients send for exactly the
  // headroom time after XOFF unless pause_lag says otherwise.
  task automatic incast_run(input int length, input int cycles, input string label);
    int frames;
    int limit;

    frames = 0;
    for (int p = 0; p < PORTS; p++)
      for (int n = 0; n < cycles / (length + 24); n++) begin
        tx_plan[p].push_back(new_frame(p, length, 0));
        frames++;
      end
    start_poll();
    limit = frames * (length + 24) * 2 + 100000;
    for (int n = 0; n < limit && !partners_idle(); n++) @(posedge clk);
    check(partners_idle(), $sformatf("%s: clients still sending after %0d cycles", label, limit));
    stop_poll();
    wait_idle(limit);
    $display("%s: %0d-byte frames, %0d sent, peak %0d pages in use (%0d polls), per port %s",
             label, length + 4, frames, peak_total, poll_passes, port_list(peak_port));
    $display("%s:   headroom drops per port %0d %0d %0d %0d %0d %0d %0d %0d, decision wait %0d cycles",
             label, drop_events[0][DROP_HEADROOM], drop_events[1][DROP_HEADROOM],
             drop_events[2][DROP_HEADROOM], drop_events[3][DROP_HEADROOM], drop_events[4][DROP_HEADROOM],
             drop_events[5][DROP_HEADROOM], drop_events[6][DROP_HEADROOM], drop_events[7][DROP_HEADROOM],
             decision_wait());
    check(peak_total <= PAGES, $sformatf("%s: %0d pages in use", label, peak_total));
  endtask

  task automatic test_incast_headroom();
    int lengths [3] = '{129, 60, 1514};
    foreach (lengths[n]) begin
      incast_run(lengths[n], 30000, "incast_headroom");
      closing_checks();
    end
    for (int p = 0; p < PORTS; p++)
      check(drops_of(p) == 0, $sformatf("port %0d dropped %0d frames", p, drops_of(p)));
  endtask

  // Port 3 sends for twice the headroom time after XOFF and port 5
  // ignores pause.
  task automatic test_incast_overrun();
    int lengths [2] = '{129, 60};
    foreach (lengths[n]) begin
      int headroom_drops [PORTS];
      for (int p = 0; p < PORTS; p++) begin
        headroom_drops[p] = drop_events[p][DROP_HEADROOM];
        pause_lag[p] = HEADROOM_TIME;
      end
      pause_lag[3] = 2 * HEADROOM_TIME;
      pause_lag[5] = 0;
      incast_run(lengths[n], 30000, "incast_overrun");
      check(drop_events[3][DROP_HEADROOM] > headroom_drops[3],
            $sformatf("%0d-byte frames: port 3 overran its headroom without a drop", lengths[n] + 4));
      check(drop_events[5][DROP_HEADROOM] > headroom_drops[5],
            $sformatf("%0d-byte frames: port 5 ignored pause without a drop", lengths[n] + 4));
      closing_checks();
    end
    for (int p = 0; p < PORTS; p++) begin
      int other;
      other = drops_of(p) - drop_events[p][DROP_HEADROOM];
      check(other == 0, $sformatf("port %0d dropped %0d frames for other causes", p, other));
      if (p != 3 && p != 5)
        check(drops_of(p) == 0, $sformatf("obeying port %0d dropped %0d frames", p, drops_of(p)));
    end
  endtask

  // ==========================================================================
  // Paused egress port
  // ==========================================================================
  // Port 5 has received PAUSE from its partner. Ports 0 to 5 send to it at
  // line rate, while ports 6 and 7 send to each other at half rate.
  localparam int PAUSED_PORT = 5;
  localparam int SIDE_PERIOD = 168;
  localparam int PAUSE_PHASE = 40000;

  longint phase_start;
  longint phase_end;
  int     waiting_frames;
  int     overload_errors;

  task automatic watch_overload();
    logic [31:0] pages;
    logic [31:0] limit;
    cfg_read(port_register(PAUSED_PORT, PORT_QUEUE_LIMIT), limit);
    while (now < phase_end || phase_end == 0) begin
      repeat (500) @(posedge clk);
      cfg_read(port_register(PAUSED_PORT, PORT_QUEUE_PAGES), pages);
      repeat (8) @(posedge clk);
      if (pages > limit + 4 && !port_overload[PAUSED_PORT]) begin
        overload_errors++;
        if (overload_errors <= 3)
          fail($sformatf("port %0d overload %0d with %0d pages queued, limit %0d", PAUSED_PORT,
                         port_overload[PAUSED_PORT], pages, limit));
      end
      // The port is found held 1,024 cycles after its first frame, by which
      // time at most about 100 single-page frames are decided for it.
      if (pages > limit + 100 && !pause_xoff[PAUSED_PORT]) begin
        overload_errors++;
        if (overload_errors <= 3)
          fail($sformatf("held port %0d with %0d pages queued does not hold its client off", PAUSED_PORT,
                         pages));
      end
    end
  endtask

  task automatic egress_pause_phase();
    egress_paused[PAUSED_PORT] = 1'b1;
    for (int p = 0; p <= PAUSED_PORT; p++)
      for (int n = 0; n < 140; n++) tx_plan[p].push_back(new_frame(p, 60, PAUSED_PORT));
    for (int p = 6; p < PORTS; p++) begin
      gap_cycles[p] = SIDE_PERIOD - 60 - 24 + LINE_GAP;
      for (int n = 0; n < 2 * PAUSE_PHASE / SIDE_PERIOD; n++)
        tx_plan[p].push_back(new_frame(p, 60, p == 6 ? 7 : 6));
    end

    phase_start     = now;
    phase_end       = 0;
    overload_errors = 0;
    start_poll();
    fork
      watch_overload();
    join_none
    repeat (PAUSE_PHASE) @(posedge clk);

    // the counts are taken once decisions for the paused port have stopped
    for (int n = 0, decided = -1; n < 40 && decided != decided_for[PAUSED_PORT]; n++) begin
      decided = decided_for[PAUSED_PORT];
      repeat (1000) @(posedge clk);
    end
    phase_end = now;
    waiting_frames = decided_for[PAUSED_PORT] - tx_frames[PAUSED_PORT];
    stop_poll();
  endtask

  function automatic int undecided_frames();
    int total;
    total = 0;
    for (int n = 0; n < frame_count; n++) total += frame_state[n] == F_SENT;
    return total;
  endfunction

  // Frames of the paused port are under way, the one in its transmit FIFO
  // and possibly the next, which the reader opens once the first is read.
  // QUEUE_DEPTH leaves them out. QUEUE_PAGES counts each until its release,
  // which for a single-page frame comes once all its rows are read.
  task automatic test_egress_pause();
    logic [31:0] depth;
    logic [31:0] pages;
    int undecided;

    egress_pause_phase();
    cfg_read(port_register(PAUSED_PORT, PORT_QUEUE_DEPTH), depth);
    cfg_read(port_register(PAUSED_PORT, PORT_QUEUE_PAGES), pages);
    undecided = undecided_frames();
    $display("egress_pause: %0d frames wait for port %0d, QUEUE_DEPTH %0d, QUEUE_PAGES %0d, %0d received undecided,",
             waiting_frames, PAUSED_PORT, depth, pages, undecided);
    $display("egress_pause:   peak %0d pages, overload %b, longest decision wait %0d cycles",
             peak_total, port_overload, decision_wait());
    check(waiting_frames > FIXED_QUEUE,
          $sformatf("only %0d frames waited for the paused port", waiting_frames));
    check(undecided == 0, $sformatf("%0d received frames held undecided", undecided));
    check(decision_wait() <= DECISION_WAIT_MAX,
          $sformatf("a decision waited %0d cycles while port %0d was paused", decision_wait(), PAUSED_PORT));
    check(int'(depth) == waiting_frames - 1 || int'(depth) == waiting_frames - 2,
          $sformatf("QUEUE_DEPTH reads %0d with %0d frames waiting", depth, waiting_frames));
    check(int'(pages) == waiting_frames || int'(pages) == waiting_frames - 1,
          $sformatf("QUEUE_PAGES reads %0d with %0d single-page frames waiting", pages, waiting_frames));
    check(port_overload == 8'(1 << PAUSED_PORT), $sformatf("overload levels %b", port_overload));
    check(overload_errors == 0, $sformatf("%0d overload readings disagree with the queued pages", overload_errors));
    for (int p = 0; p < PORTS; p++)
      check(drops_of(p) == 0, $sformatf("port %0d dropped %0d frames", p, drops_of(p)));
    check(peak_total <= PAGES, $sformatf("%0d pages in use", peak_total));

    egress_paused[PAUSED_PORT] = 1'b0;
    wait_idle(400000);
    cfg_read(port_register(PAUSED_PORT, PORT_QUEUE_DEPTH), depth);
    cfg_read(port_register(PAUSED_PORT, PORT_QUEUE_PAGES), pages);
    check(depth == 0 && pages == 0,
          $sformatf("QUEUE_DEPTH reads %0d and QUEUE_PAGES %0d after the queue drained", depth, pages));
    check(port_overload == '0, $sformatf("overload levels %b after the queue drained", port_overload));
    for (int p = 0; p < PORTS; p++)
      check(drops_of(p) == 0, $sformatf("port %0d dropped %0d frames", p, drops_of(p)));
    closing_checks();
  endtask

  // Ports 0 to 2 send to the paused port 5, and ports 4, 6 and 7 send to
  // each other at line rate while port 3 is idle. Port 5's own client sends
  // to port 0 and is left out of the checks, because the queue of its port
  // may hold it off. Without steering every frame for port 5 waits there.
  // With steering the engine model spills them to ports 1 to 3 once port 5
  // is overloaded.
  localparam int HEALTHY_FROM [3] = '{4, 6, 7};
  localparam int HEALTHY_TO   [3] = '{6, 7, 4};
  localparam int IDLE_PORT        = 3;

  task automatic isolation_run(input int length, input int phase, input string label);
    longint first;
    longint last;
    int     offered;
    int     rises [PORTS];

    for (int p = 0; p < PORTS; p++) begin
      pause_lag[p]  = HEADROOM_TIME;
      gap_cycles[p] = LINE_GAP;
      rises[p]      = xoff_rises[p];
    end
    steered = 0;
    egress_paused[PAUSED_PORT] = 1'b1;
    for (int p = 0; p < 3; p++)
      for (int n = 0; n < 2 * phase / (length + 24); n++) tx_plan[p].push_back(new_frame(p, length, PAUSED_PORT));
    for (int n = 0; n < phase / (length + 24) + 4; n++) begin
      foreach (HEALTHY_FROM[i])
        tx_plan[HEALTHY_FROM[i]].push_back(new_frame(HEALTHY_FROM[i], length, HEALTHY_TO[i]));
      tx_plan[PAUSED_PORT].push_back(new_frame(PAUSED_PORT, length, 0));
    end

    first = now + 5000;
    start_poll();
    repeat (phase) @(posedge clk);
    last = now;
    stop_poll();
    offered = int'((last - first) / (length + 24));
    $display("%s: %0d-byte frames, %0d frames wait for port %0d, %0d steered away, peak %0d pages",
             label, length + 4, decided_for[PAUSED_PORT] - tx_frames[PAUSED_PORT], PAUSED_PORT, steered,
             peak_total);
    foreach (HEALTHY_FROM[i]) begin
      int carried;
      carried = frames_sent_between(HEALTHY_TO[i], first, last);
      $display("%s:   port %0d to %0d carried %0d of %0d frames, %0d XOFF", label, HEALTHY_FROM[i],
               HEALTHY_TO[i], carried, offered, xoff_rises[HEALTHY_FROM[i]] - rises[HEALTHY_FROM[i]]);
      // one frame of slack for the ends of the window
      check((carried + 1) * 100 >= offered * 99,
            $sformatf("%0d-byte frames: port %0d to %0d carried %0d of %0d frames", length + 4,
                      HEALTHY_FROM[i], HEALTHY_TO[i], carried, offered));
      check(xoff_rises[HEALTHY_FROM[i]] == rises[HEALTHY_FROM[i]],
            $sformatf("%0d-byte frames: port %0d, with no frame for port %0d, got XOFF %0d times", length + 4,
                      HEALTHY_FROM[i], PAUSED_PORT, xoff_rises[HEALTHY_FROM[i]] - rises[HEALTHY_FROM[i]]));
    end
    check(xoff_rises[IDLE_PORT] == rises[IDLE_PORT],
          $sformatf("%0d-byte frames: idle port %0d got XOFF %0d times", length + 4, IDLE_PORT,
                    xoff_rises[IDLE_PORT] - rises[IDLE_PORT]));
    if (steer_on)
      check(steered != 0, $sformatf("%0d-byte frames: no request was steered from port %0d", length + 4,
                                    PAUSED_PORT));

    // stop the sources of port 5 before it drains
    for (int p = 0; p < 3; p++) tx_plan[p].delete();
    egress_paused[PAUSED_PORT] = 1'b0;
    wait_idle(800000);
    closing_checks();
  endtask

  task automatic test_egress_isolation();
    isolation_run(60, 40000, "egress_isolation");
    isolation_run(1514, 120000, "egress_isolation");
    for (int p = 0; p < PORTS; p++)
      check(drops_of(p) == 0, $sformatf("port %0d dropped %0d frames", p, drops_of(p)));
  endtask

  task automatic test_egress_steering();
    steer_on      = 1'b1;
    steer_targets = '{1, 2, 3};
    isolation_run(60, 40000, "egress_steering");
    isolation_run(1514, 120000, "egress_steering");
    for (int p = 0; p < PORTS; p++)
      check(drops_of(p) == 0, $sformatf("port %0d dropped %0d frames", p, drops_of(p)));
  endtask

  // One egress port sends at half rate while three ports send it 1,518-byte
  // frames, and its overload level must rise.
  task automatic test_overload_long();
    localparam int SLOW_PORT = 2;
    logic [31:0] depth;
    int peak_depth;
    bit overloaded;

    egress_slow[SLOW_PORT] = 1'b1;
    for (int p = 0; p < 4; p++)
      if (p != SLOW_PORT)
        for (int n = 0; n < 60; n++) tx_plan[p].push_back(new_frame(p, 1514, SLOW_PORT));
    peak_depth = 0;
    overloaded = 1'b0;
    for (int n = 0; n < 400 && !partners_idle(); n++) begin
      repeat (500) @(posedge clk);
      cfg_read(port_register(SLOW_PORT, PORT_QUEUE_DEPTH), depth);
      if (int'(depth) > peak_depth) peak_depth = int'(depth);
      overloaded |= port_overload[SLOW_PORT];
    end
    read_pages();
    $display("overload_long: queue depth peak %0d frames, overload seen %0d, %0d pages at the end of the fill",
             peak_depth, overloaded, used_total);
    check(overloaded, $sformatf("port %0d never overloaded, queue depth peak %0d frames", SLOW_PORT, peak_depth));
    egress_slow[SLOW_PORT] = 1'b0;
    wait_idle(800000);
    check(port_overload == '0, $sformatf("overload levels %b after the queue drained", port_overload));
    for (int p = 0; p < PORTS; p++)
      check(drops_of(p) == 0, $sformatf("port %0d dropped %0d frames", p, drops_of(p)));
    closing_checks();
  endtask

  // ==========================================================================
  // Register limits
  // ==========================================================================
  // The per-port threshold offsets read 0, a BUFFER_SHIFT above 3 acts as
  // 3, and HEADROOM_PAGES is bounded to 48 to 96 and moves the reserve only
  // while no page is in use.
  task automatic test_register_limits();
    int offsets [11] = '{1, 2, 3, 8, 9, 10, 11, 12, 13, 14, 15};
    int xoff_at;
    int xon_at;
    int between;

    foreach (offsets[n]) begin
      cfg_write(port_register(4, offsets[n]), 32'd77);
      expect_register(port_register(4, offsets[n]), 0, $sformatf("port register +%0d", offsets[n]));
    end

    // out-of-range values, seen through the pool and the threshold
    cfg_write(REG_HEADROOM, 32'd32);
    cfg_headroom = 48;
    repeat (4) @(posedge clk);
    expect_register(REG_SHARED, shared_pool(), "SHARED_PAGES after HEADROOM_PAGES 32");
    cfg_write(REG_HEADROOM, 32'd100);
    cfg_headroom = 96;
    repeat (4) @(posedge clk);
    expect_register(REG_SHARED, shared_pool(), "SHARED_PAGES after HEADROOM_PAGES 100");
    for (int shift = 4; shift < 8; shift++) begin
      cfg_write(REG_BUFFER_SHIFT, 32'(shift));
      cfg_shift = 3;
      repeat (4) @(posedge clk);
      expect_register(REG_THRESHOLD, threshold(0), $sformatf("PAUSE_THRESHOLD after BUFFER_SHIFT %0d", shift));
    end

    cfg_write(REG_HEADROOM, 32'd48);
    cfg_write(REG_XON_GAP, 32'd16);
    cfg_write(REG_BUFFER_SHIFT, 32'd4);
    cfg_shift = 3; cfg_gap = 16; cfg_headroom = 48;
    fill_and_release(1, "BUFFER_SHIFT written 4", xoff_at, xon_at);
    check(xoff_at == xoff_point(1), $sformatf("BUFFER_SHIFT written 4: XOFF at %0d pages, expected %0d",
                                              xoff_at, xoff_point(1)));

    // Fill to a count between the XOFF points of headroom 48 and 64, where
    // a headroom applied at once would pause the port.
    set_buffer(1, 16, 48);
    cfg_headroom = 64;
    between = xoff_point(1);
    cfg_headroom = 48;
    between = (between + xoff_point(1)) / 2;
    engine_hold = 1'b1;
    engine_credit = 0;
    pause_lag[1] = 0;
    for (int n = 0; n < between; n++) tx_plan[1].push_back(new_frame(1, 60, n % PORTS));
    wait_partner(1, 200000);
    repeat (SETTLE) @(posedge clk);
    check_levels("before the headroom write");
    cfg_write(REG_HEADROOM, 32'd64);
    repeat (SETTLE) @(posedge clk);
    check(!pause_xoff[1], $sformatf("HEADROOM_PAGES took effect with %0d pages in use", between));
    expect_register(REG_HEADROOM, 64, "HEADROOM_PAGES written with pages in use");
    expect_register(REG_SHARED, shared_pool(), "SHARED_PAGES with pages in use");
    engine_hold = 1'b0;
    wait_idle(400000);
    cfg_headroom = 64;
    expect_register(REG_SHARED, shared_pool(), "SHARED_PAGES once the buffer emptied");
    reset_model();
    fill_and_release(1, "headroom 64 after drain", xoff_at, xon_at);
    check(xoff_at == xoff_point(1), $sformatf("HEADROOM_PAGES 64: XOFF at %0d pages, expected %0d",
                                              xoff_at, xoff_point(1)));
    closing_checks();
  endtask

  // ==========================================================================
  // Transmit rate
  // ==========================================================================
  // Every port forwards to the next at line rate, so each egress port must
  // keep up with one ingress port and no client is paused.
  task automatic rate_run(input int length, input int phase);
    longint first;
    longint last;
    int     offered;

    for (int p = 0; p < PORTS; p++) begin
      gap_cycles[p] = LINE_GAP;
      for (int n = 0; n < phase / (length + 24) + 4; n++)
        tx_plan[p].push_back(new_frame(p, length, (p + 1) % PORTS));
    end
    first = now + 5000;
    repeat (phase) @(posedge clk);
    last = now;
    offered = int'((last - first) / (length + 24));
    read_pages();
    for (int p = 0; p < PORTS; p++) begin
      int          carried;
      longint      longest;
      logic [31:0] depth;
      cfg_read(port_register(p, PORT_QUEUE_DEPTH), depth);
      carried = frames_sent_between(p, first, last);
      longest = 0;
      for (int n = 1; n < tx_frame_time[p].size(); n++)
        if (tx_frame_time[p][n] >= first && tx_frame_time[p][n] < last
            && tx_frame_time[p][n] - tx_frame_time[p][n-1] > longest)
          longest = tx_frame_time[p][n] - tx_frame_time[p][n-1];
      $display("transmit_rate: %0d-byte frames, port %0d carried %0d of %0d frames, longest interval %0d cycles,",
               length + 4, p, carried, offered, longest);
      $display("transmit_rate:   RX FIFO peak %0d words, %0d pages in use, QUEUE_DEPTH %0d", rx_fifo_peak[p],
               used[p], depth);
      check(carried + 1 >= offered, $sformatf("%0d-byte frames: port %0d carried %0d of %0d frames at line rate",
                                              length + 4, p, carried, offered));
    end
    wait_idle(400000);
    for (int p = 0; p < PORTS; p++)
      check(xoff_rises[p] == 0, $sformatf("%0d-byte frames: port %0d got XOFF %0d times", length + 4, p,
                                          xoff_rises[p]));
    closing_checks();
  endtask

  task automatic test_transmit_rate();
    rate_run(60, 40000);
    rate_run(1514, 120000);
  endtask

  // ==========================================================================
  // Order, leaks and clk_sys reset
  // ==========================================================================
  int mixed_lengths [10] = '{60, 60, 60, 61, 125, 129, 300, 700, 1200, 1514};

  task automatic plan_mixed(int per_port);
    for (int p = 0; p < PORTS; p++) begin
      pause_lag[p]  = 200 + random_below(HEADROOM_TIME - 200);
      gap_cycles[p] = LINE_GAP + random_below(150);
      for (int n = 0; n < per_port; n++)
        tx_plan[p].push_back(new_frame(p, mixed_lengths[random_below(10)], random_below(PORTS)));
    end
  endtask

  bit pauser_on = 1'b0;

  task automatic egress_pauser();
    while (pauser_on) begin
      int port;
      repeat (5000 + random_below(15000)) @(posedge clk);
      port = random_below(PORTS);
      egress_paused[port] = 1'b1;
      repeat (5000 + random_below(35000)) @(posedge clk);
      egress_paused[port] = 1'b0;
    end
  endtask

  task automatic test_order_mixed();
    plan_mixed(250);
    pauser_on = 1'b1;
    fork
      egress_pauser();
    join_none
    start_poll();
    for (int n = 0; n < 3000000 && !partners_idle(); n++) @(posedge clk);
    check(partners_idle(), "clients still sending");
    pauser_on = 1'b0;
    repeat (30000) @(posedge clk);
    for (int p = 0; p < PORTS; p++) egress_paused[p] = 1'b0;
    stop_poll();
    wait_idle(1000000);
    $display("order_mixed: %0d frames sent, per port %s, XOFF per port %s, peak %0d pages", tx_total,
             port_list(tx_frames), port_list(xoff_rises), peak_total);
    check(peak_total <= PAGES, $sformatf("%0d pages in use", peak_total));
    for (int p = 0; p < PORTS; p++)
      check(drops_of(p) == 0, $sformatf("port %0d dropped %0d frames", p, drops_of(p)));
    closing_checks();
  endtask

  task automatic test_sys_reset();
    int outstanding;
    int first_frame;
    int n;
    logic [7:0] bytes [1536];

    plan_mixed(120);
    repeat (15000) @(posedge clk);
    outstanding = 0;
    for (int p = 0; p < PORTS; p++) outstanding += expect_order[p].size();
    $display("sys_reset: reset with %0d frames sent, %0d decided and waiting, %0d operations pending",
             tx_total, outstanding, engine_queue.size());
    check(outstanding != 0 && !partners_idle(), "the reset did not fall in mid-traffic");

    cfg_write(REG_BUFFER_SHIFT, 32'd2);

    // clk_sys reset, which restarts the crossings, MAC FIFOs and counters
    bus.get(1);
    @(negedge clk);
    rst_n       = 1'b0;
    rx_open     = 1'b0;
    partners_on = 1'b0;
    for (int id = 0; id < frame_count; id++)
      if (frame_state[id] != F_DONE) frame_state[id] = F_VOID;
    for (int p = 0; p < PORTS; p++) begin
      rx_fifo[p].delete();
      tx_plan[p].delete();
      expect_order[p].delete();
      send_id[p] = -1; send_wait[p] = 0;
      sent_frames[p] = 0; tx_from[p] = 0;
    end
    engine_queue.delete();
    decision_out  = 1'b0;
    engine_hold   = 1'b1;
    engine_credit = 0;
    reset_model();
    cfg_shift = 1; cfg_gap = 16; cfg_headroom = 48;

    // The FIFOs on the far side of every crossing hold their valid and ready
    // low in reset, so only the valid outputs here must be low. The ready
    // outputs are reported.
    begin
      int high [4];
      high = '{0, 0, 0, 0};
      for (n = 0; n < 16; n++) begin
        @(posedge clk);
        high[0] += op_valid;
        high[1] += tx_valid != '0;
        high[2] += rx_ready != '0;
        high[3] += dec_ready;
      end
      check(high[0] == 0, $sformatf("op_valid high in %0d of 16 cycles in reset", high[0]));
      check(high[1] == 0, $sformatf("tx_valid high in %0d of 16 cycles in reset", high[1]));
      $display("sys_reset: in reset rx_ready high in %0d and dec_ready in %0d of 16 cycles", high[2], high[3]);
    end

    // a frame and a register write in the first cycle after the reset, and
    // a port register write in the second
    first_frame = new_frame(2, 100, 4);
    build_frame(first_frame, bytes);
    for (int i = 0; i < 100; i++) rx_fifo[2].push_back({1'b0, bytes[i]});
    rx_fifo[2].push_back(9'h100);
    frame_state[first_frame] = F_SENT;
    sent_frames[2] = 1;
    @(negedge clk);
    rst_n     = 1'b1;
    rx_open   = 1'b1;
    cfg_addr  = REG_XON_GAP;
    cfg_wdata = 32'd20;
    cfg_wr    = 1'b1;
    @(negedge clk);
    cfg_addr  = port_register(1, PORT_QUEUE_LIMIT);
    cfg_wdata = 32'd77;
    @(negedge clk);
    cfg_wr    = 1'b0;
    bus.put(1);
    cfg_gap   = 20;

    expect_register(REG_XON_GAP, 20, "XON_GAP written in the first cycle");
    expect_register(REG_BUFFER_SHIFT, 1, "BUFFER_SHIFT after the reset");
    expect_register(port_register(1, PORT_QUEUE_LIMIT), 77, "QUEUE_LIMIT written in the second cycle");
    check(pause_xoff == '0, $sformatf("pause levels %b after the reset", pause_xoff));
    for (n = 0; n < 2000 && rx_fifo[2].size() != 0; n++) @(posedge clk);
    repeat (SETTLE) @(posedge clk);
    read_pages();
    check(used[2] == 1 && used_total == 1,
          $sformatf("%0d pages on port 2 and %0d in all after the reset, expected 1", used[2], used_total));
    engine_hold = 1'b0;
    for (n = 0; n < 20000 && frame_state[first_frame] != F_DONE; n++) @(posedge clk);
    check(frame_state[first_frame] == F_DONE, "the frame offered in the first cycle was not sent");
    repeat (SETTLE) @(posedge clk);
    read_pages();
    check(used_total == 0, $sformatf("%0d pages in use after the first frame", used_total));

    // traffic again
    partners_on = 1'b1;
    plan_mixed(60);
    for (n = 0; n < 2000000 && !partners_idle(); n++) @(posedge clk);
    wait_idle(1000000);
    $display("sys_reset: %0d frames sent in all, %0d after the reset", tx_total, tx_from.sum());
    for (int p = 0; p < PORTS; p++)
      check(drops_of(p) == 0, $sformatf("port %0d dropped %0d frames", p, drops_of(p)));
    closing_checks();
  endtask

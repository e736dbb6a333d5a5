// ============================================================================
// top_tb_scenarios.svh : bring-up and the scenarios selected by plusarg
// ============================================================================

  // ==========================================================================
  // PHY access by port number
  // ==========================================================================
  // Generate blocks take constant indices only, so every query goes through
  // one case per port.
`define TOP_TB_PHY_CASE(expression) \
    case (port) \
      0: return g_phy[0].u_phy.expression; \
      1: return g_phy[1].u_phy.expression; \
      2: return g_phy[2].u_phy.expression; \
      3: return g_phy[3].u_phy.expression; \
      4: return g_phy[4].u_phy.expression; \
      5: return g_phy[5].u_phy.expression; \
      6: return g_phy[6].u_phy.expression; \
      default: return g_phy[7].u_phy.expression; \
    endcase

  function automatic bit g_phy_started(input int port, input int id);
    `TOP_TB_PHY_CASE(start_time.exists(id))
  endfunction

  function automatic realtime g_phy_start_time(input int port, input int id);
    `TOP_TB_PHY_CASE(start_time[id])
  endfunction

  function automatic bit g_phy_cut(input int port, input int id);
    `TOP_TB_PHY_CASE(cut_ids.exists(id))
  endfunction

  function automatic bit g_phy_tail_cut(input int port, input int id);
    `TOP_TB_PHY_CASE(tail_cut_ids.exists(id))
  endfunction

  function automatic bit g_phy_head_cut(input int port, input int id);
    `TOP_TB_PHY_CASE(head_cut_ids.exists(id))
  endfunction

  function automatic longint g_phy_pause_received(input int port);
    `TOP_TB_PHY_CASE(pause_received)
  endfunction

  function automatic longint g_phy_pause_sent(input int port);
    `TOP_TB_PHY_CASE(pause_sent)
  endfunction

  function automatic longint g_phy_errors(input int port);
    `TOP_TB_PHY_CASE(receive_errors)
  endfunction

  function automatic realtime g_phy_error_time(input int port, input int index);
    `TOP_TB_PHY_CASE(error_times[index])
  endfunction

  function automatic string g_phy_last_error(input int port);
    `TOP_TB_PHY_CASE(last_error)
  endfunction

  function automatic int port_queue(input int port);
    `TOP_TB_PHY_CASE(send_frames.size())
  endfunction

  function automatic bit g_phy_sending(input int port);
    `TOP_TB_PHY_CASE(sending)
  endfunction

  function automatic int g_phy_wire_size(input int port);
    `TOP_TB_PHY_CASE(wire_bytes.size())
  endfunction

  function automatic int g_phy_wire_index(input int port);
    `TOP_TB_PHY_CASE(wire_index)
  endfunction

  function automatic longint g_phy_frames_sent(input int port);
    `TOP_TB_PHY_CASE(frames_sent)
  endfunction

  function automatic realtime g_phy_pause_until(input int port);
    `TOP_TB_PHY_CASE(pause_until)
  endfunction

  function automatic realtime g_phy_paused_total(input int port);
    `TOP_TB_PHY_CASE(paused_total)
  endfunction

  function automatic logic [15:0] g_phy_setup_register(input int port);
    `TOP_TB_PHY_CASE(setup_register)
  endfunction

  function automatic bit g_phy_fast_link_down(input int port);
    `TOP_TB_PHY_CASE(fast_link_down())
  endfunction

  function automatic longint g_phy_mdio_writes(input int port);
    `TOP_TB_PHY_CASE(mdio_writes)
  endfunction

  function automatic longint g_phy_mdio_errors(input int port);
    `TOP_TB_PHY_CASE(mdio_errors)
  endfunction

  task automatic set_clock_run(input int port, input bit run);
    case (port)
      0: g_phy[0].u_phy.clock_run = run;
      1: g_phy[1].u_phy.clock_run = run;
      2: g_phy[2].u_phy.clock_run = run;
      3: g_phy[3].u_phy.clock_run = run;
      4: g_phy[4].u_phy.clock_run = run;
      5: g_phy[5].u_phy.clock_run = run;
      6: g_phy[6].u_phy.clock_run = run;
      default: g_phy[7].u_phy.clock_run = run;
    endcase
  endtask

  // The cable of a port is pulled or plugged in. The PHY reports the change
  // as its set-up allows.
  task automatic set_link(input int port, input bit up);
    case (port)
      0: g_phy[0].u_phy.cable_in = up;
      1: g_phy[1].u_phy.cable_in = up;
      2: g_phy[2].u_phy.cable_in = up;
      3: g_phy[3].u_phy.cable_in = up;
      4: g_phy[4].u_phy.cable_in = up;
      5: g_phy[5].u_phy.cable_in = up;
      6: g_phy[6].u_phy.cable_in = up;
      default: g_phy[7].u_phy.cable_in = up;
    endcase
  endtask

  task automatic set_inband_stuck_up(input int port, input bit stuck);
    case (port)
      0: g_phy[0].u_phy.inband_stuck_up = stuck;
      1: g_phy[1].u_phy.inband_stuck_up = stuck;
      2: g_phy[2].u_phy.inband_stuck_up = stuck;
      3: g_phy[3].u_phy.inband_stuck_up = stuck;
      4: g_phy[4].u_phy.inband_stuck_up = stuck;
      5: g_phy[5].u_phy.inband_stuck_up = stuck;
      6: g_phy[6].u_phy.inband_stuck_up = stuck;
      default: g_phy[7].u_phy.inband_stuck_up = stuck;
    endcase
  endtask

  task automatic send_pause(input int port, input logic [15:0] quanta);
    case (port)
      0: g_phy[0].u_phy.queue_pause(quanta);
      1: g_phy[1].u_phy.queue_pause(quanta);
      2: g_phy[2].u_phy.queue_pause(quanta);
      3: g_phy[3].u_phy.queue_pause(quanta);
      4: g_phy[4].u_phy.queue_pause(quanta);
      5: g_phy[5].u_phy.queue_pause(quanta);
      6: g_phy[6].u_phy.queue_pause(quanta);
      default: g_phy[7].u_phy.queue_pause(quanta);
    endcase
  endtask

  task automatic send_frame(input int port, input bytes_t frame, input int id);
    case (port)
      0: g_phy[0].u_phy.queue_frame(frame, id);
      1: g_phy[1].u_phy.queue_frame(frame, id);
      2: g_phy[2].u_phy.queue_frame(frame, id);
      3: g_phy[3].u_phy.queue_frame(frame, id);
      4: g_phy[4].u_phy.queue_frame(frame, id);
      5: g_phy[5].u_phy.queue_frame(frame, id);
      6: g_phy[6].u_phy.queue_frame(frame, id);
      default: g_phy[7].u_phy.queue_frame(frame, id);
    endcase
  endtask

  // ==========================================================================
  // Bring-up
  // ==========================================================================
  localparam realtime US = 1_000_000;

  // The MDIO master sets up every PHY before its first poll, so the ports
  // come up about 0.75 ms after the reset, and later when set-up is retried.
  task automatic bring_up();
    logic [31:0] value;
    #(2 * US);
    rst_button_n = 1'b1;

    // The transmit pad registers have no reset, so with random start values
    // the PHYs can see a fragment before the reset has reached them.
    excuse_from.push_back(0);
    excuse_to.push_back($realtime);

    while (led_link != 8'hFF && $realtime < 2000 * US) #(1 * US);
    if (led_link != 8'hFF) begin
      tb_error($sformatf("ports up %b within 2 ms of the reset", led_link));
      finish_run();
    end
    $display("%t every port up", $time);

    reg_read(32'h0000, value);
    if (value != 32'h5250_5357) tb_error($sformatf("ID register %h", value));
    configure_ports();

    // buffer settings other than the reset values, for diagnosis only
    if ($value$plusargs("buffer_shift=%d", value)) reg_write(32'h0010, value);
    if ($value$plusargs("xon_gap=%d", value)) reg_write(32'h0011, value);
    if ($value$plusargs("queue_limit=%d", value))
      for (int p = 0; p < PORTS; p++) reg_write(32'h0104 + 32'h20 * p, value);

    while (!led_status[1] && $realtime < 600 * US) #(1 * US);
    if (!led_status[1]) begin
      tb_error("engine not running within 600 us of the reset");
      finish_run();
    end
    reg_read(32'h0401, value);
    if (value[0] != 1'b1) tb_error($sformatf("ENGINE_STATUS %h after start", value));
    fill_sessions();
    $display("%t bring-up done, %0d host commands", $time, host_commands);
  endtask

  // Worker addresses and port settings, which every reset pin clears
  task automatic configure_ports();
    for (int w = 0; w < WORKERS; w++) begin
      reg_write(32'h0200 + 4 * w + 0, 32'(worker_mac(w) >> 32));
      reg_write(32'h0200 + 4 * w + 1, worker_mac(w)[31:0]);
      reg_write(32'h0200 + 4 * w + 2, worker_ip(w));
      reg_write(32'h0200 + 4 * w + 3, 32'(worker_udp(w)));
    end
    for (int p = 0; p < PORTS; p++)
      reg_write(32'h0100 + 32'h20 * p, {23'd0, 1'b1, 4'd0, 3'(default_port[p]), forward_other[p]});
  endtask

  task automatic traffic(input int size, input int rate);
    for (int p = 0; p < PORTS; p++) begin
      frame_size[p] = size;
      rate_percent[p] = rate;
      generate_on[p] = 1'b1;
    end
  endtask

  function automatic realtime length_us(input int short_us, input int full_us);
    return (full_length ? full_us : short_us) * US;
  endfunction

  // ==========================================================================
  // Scenarios
  // ==========================================================================
  function automatic longint frames_on_wire();
    longint total = 0;
    for (int port = 0; port < PORTS; port++) total += g_phy_frames_sent(port);
    return total;
  endfunction

  // The rate is taken after the queues have filled, over the rest of the run.
  // With mixed sizes the line rate is that of the mean size on the wire of
  // the frames that started in the window.
  function automatic real wire_bytes_since(input realtime start, output longint count);
    real total = 0.0;
    count = 0;
    foreach (frames[id])
      if (g_phy_started(frames[id].port, id) && g_phy_start_time(frames[id].port, id) >= start) begin
        total += real'(frame_data[id].size() + 4 + 20);
        count++;
      end
    return total;
  endfunction

  task automatic scenario_line_rate(input int size, input int short_us, input int full_us);
    longint  first;
    longint  started;
    realtime start;
    real     rate;
    real     line;
    real     on_wire;
    real     sent;
    real     offered;
    traffic(size, 100);
    churn_percent = 10;
    #(20 * US);
    first = frames_on_wire();
    start = $realtime;
    window_start();
    #(length_us(short_us, full_us) - 20 * US);
    rate = real'(frames_on_wire() - first) / (($realtime - start) / 1.0e12) / 1.0e6;
    if (size != 0) begin
      line = 8.0 * 1.0e3 / (real'(size + 20) * 8.0);
    end else begin
      on_wire = wire_bytes_since(start, started);
      line = started == 0 ? 1.0 : 8.0 * 1.0e3 / (on_wire / real'(started) * 8.0);
    end
    sent = 0.0;
    for (int p = 0; p < PORTS; p++) sent += port_delivered(p, start, $realtime) / real'(PORTS);
    $display("%t offered %0.3f Mpps on eight ports, line rate %0.3f Mpps, %0.2f %% of line rate sent to the ports",
             $time, rate, line, 100.0 * sent);
    demand_check(-1, "the run", start, $realtime);
    pool_watch = 1'b0;

    // The check takes the clients' wire time in the window, as the hold-off
    // checks do, because a frame count over a short window of mixed sizes is
    // off by up to a large frame per port at each end.
    offered = 0.0;
    for (int p = 0; p < PORTS; p++) offered += port_offered(p, start, $realtime) / real'(PORTS);
    $display("%t clients on the wire for %0.2f %% of the window", $time, 100.0 * offered);
    if (offered < 0.995)
      tb_error($sformatf("clients on the wire for %0.2f %% of the window at %0.3f Mpps: the switch held its clients back",
                         100.0 * offered, rate));
  endtask

  task automatic scenario_errored();
    errored_percent = 12;
    other_percent = 10;
    traffic(0, 70);
    #(length_us(300, 3000));
  endtask

  // Two workers' ports hold the switch's transmitter with PAUSE frames
  task automatic scenario_pause_stall();
    other_percent = 5;
    traffic(0, 70);
    for (int round = 0; round < (full_length ? 10 : 2); round++) begin
      #(60 * US);
      send_pause(1, 16'hFFFF);
      send_pause(5, 16'hFFFF);
      #(80 * US);
      send_pause(1, 16'h0000);
      send_pause(5, 16'h0000);
    end
    #(60 * US);
  endtask

  // Engine held in reset by repeated soft resets while every port runs at
  // line rate. Clients obey the switch's PAUSE frames and lose nothing.
  task automatic scenario_engine_hold(input int size);
    expect_no_headroom_drop = 1'b1;
    expect_pause_everywhere = 1'b1;
    expect_no_reset_drop = 1'b0;
    traffic(size, 100);
    #(length_us(60, 300));
    soft_reset(RESET_ENGINE);
    #(100 * US);
    soft_reset(RESET_ENGINE);
    #(length_us(300, 1000));
  endtask

  // Every worker on port 0, every client at line rate
  task automatic scenario_incast();
    expect_no_headroom_drop = 1'b1;
    expect_pause_somewhere = 1'b1;
    for (int w = 8; w < WORKERS; w++) reg_write(32'h0500 + w, {25'd0, 3'(w / 8), 4'b0000});
    #(20 * US);
    traffic(64, 100);
    #(length_us(300, 2000));
    for (int w = 8; w < WORKERS; w++) reg_write(32'h0500 + w, {25'd0, 3'(w / 8), 4'b0001});
  endtask

  // Frames that start while the receive domain is still in reset after its
  // clock returns cannot be received, and must be counted cut. Those that
  // start within two cycles of the release may go either way.
  localparam realtime RX_RELEASE_MAX = 120_000;

  task automatic restart_clock(input int port, output realtime restart, output realtime released_at);
    if (dut.rst_rx_n[port] !== 1'b0)
      tb_error($sformatf("receive domain of port %0d not in reset while its RXC was stopped", port));
    set_clock_run(port, 1'b1);
    restart = $realtime;
    while (dut.rst_rx_n[port] !== 1'b1 && $realtime - restart < 2 * US) #(500);
    released_at = $realtime;
    $display("%t RXC of port %0d returned, receive domain out of reset %0.1f ns later", $time, port,
             (released_at - restart) / 1000.0);
    if (released_at - restart > RX_RELEASE_MAX)
      tb_error($sformatf("receive domain of port %0d left reset %0.1f ns after RXC returned, limit %0.1f ns",
                         port, (released_at - restart) / 1000.0, RX_RELEASE_MAX / 1000.0));
    reset_cut_port.push_back(port);
    reset_cut_from.push_back(restart);
    reset_cut_to.push_back(released_at - 16_000);
    either_port.push_back(port);
    either_from.push_back(released_at - 16_000);
    either_to.push_back(released_at + 8_000);
  endtask

  // RXC of port 2 stops for 100 us in the middle of a frame, and the PHY
  // starts its next frame as the clock returns. The frame chosen has at
  // least 40 bytes left on the wire, so it is still under way 100 ns later.
  task automatic scenario_rxc_stop();
    realtime restart;
    realtime released_at;
    int      in_reset;
    expect_no_port_down = 1'b0;
    traffic(0, 80);
    #(60 * US);
    while (!(g_phy_sending(2) && g_phy_wire_size(2) - g_phy_wire_index(2) > 40) && $realtime < 3000 * US) #(10_000);
    #(100_000);
    set_clock_run(2, 1'b0);
    #(100 * US);
    restart_clock(2, restart, released_at);
    #(length_us(200, 1000));
    if (port_up_at[2] < restart)
      tb_error("port 2 did not come up again after its RXC returned");
    if (g_phy[2].u_phy.frames_cut == 0)
      tb_error("the RXC stop cut no frame of port 2");
    in_reset = 0;
    foreach (frames[id])
      if (frames[id].port == 2 && g_phy_started(2, id) && reset_cut_time(2, g_phy_start_time(2, id))) in_reset++;
    $display("%t %0d frames of port 2 started with the receive domain in reset", $time, in_reset);
    if (in_reset == 0)
      tb_error("no frame of port 2 started while its receive domain was in reset, so the case was not exercised");
  endtask

  // clk_sys soft reset in mid-traffic, reported to the engine as every port down
  task automatic scenario_sys_reset();
    realtime at;
    expect_no_port_down = 1'b0;
    expect_no_reset_drop = 1'b0;
    traffic(0, 70);
    #(length_us(100, 500));

    // reset while the switch holds some client paused
    while (!any_client_paused() && $realtime < 3000 * US) #(200_000);
    at = $realtime;
    counter_from = at - 30 * US;
    excuse_from.push_back(at - 30 * US);
    excuse_to.push_back(at + 60 * US);
    snapshot_before_sys_reset();
    soft_reset(RESET_SYS);
    #(length_us(300, 1000));
    for (int p = 0; p < PORTS; p++) begin
      if (port_down_at[p] < at)
        tb_error($sformatf("port %0d: no port-down event reached the engine after the clk_sys reset", p));
      if (port_up_at[p] < at)
        tb_error($sformatf("port %0d: not up again after the clk_sys reset", p));
    end
  endtask

  function automatic bit any_client_paused();
    for (int port = 0; port < PORTS; port++)
      if (g_phy_pause_until(port) > $realtime + 20 * US) begin
        $display("%t clk_sys reset while port %0d is paused until %0.1f us", $time, port,
                 g_phy_pause_until(port) / US);
        return 1'b1;
      end
    return 1'b0;
  endfunction

  function automatic void snapshot_before_sys_reset();
    for (int p = 0; p < PORTS; p++) begin
      tx_before_reset[p] = received_count[p];
      pause_before_reset[p] = g_phy_pause_received(p);
      pause_sent_before_reset[p] = g_phy_pause_sent(p);
    end
  endfunction

  // Engine soft reset in mid-traffic, with operations waiting when it ends
  task automatic scenario_engine_reset();
    int earlier;
    expect_no_reset_drop = 1'b0;
    traffic(64, 100);
    #(length_us(80, 500));
    earlier = restart_first_op.size();
    soft_reset(RESET_ENGINE);
    #(length_us(400, 1000));
    if (restart_first_op.size() <= earlier)
      tb_error("no operation accepted after the engine reset");
    else if (restart_first_op[$] != INIT_CYCLES)
      tb_error($sformatf("first operation after the engine reset taken in cycle %0d, not in cycle %0d of frame 0",
                         restart_first_op[$], INIT_CYCLES));
    else
      $display("%t first operation after the engine reset taken in cycle %0d", $time, restart_first_op[$]);
  endtask

  // A worker port loses link in-band, another loses its RXC
  task automatic scenario_worker_loss();
    realtime at;
    realtime released_at;
    expect_no_port_down = 1'b0;
    traffic(0, 60);
    #(length_us(100, 500));

    at = $realtime;
    set_link(5, 1'b0);
    while (port_applied_up[5] && $realtime - at < 2000 * US) #(1 * US);
    if (port_applied_up[5] || port_down_at[5] - at > 1000 * US)
      tb_error("workers of port 5 not marked down within 1 ms of the in-band link loss");
    else
      $display("%t port 5 link loss: workers marked down after %0.1f us", $time, (port_down_at[5] - at) / US);

    at = $realtime;
    set_clock_run(6, 1'b0);
    while (port_applied_up[6] && $realtime - at < 2000 * US) #(1 * US);
    if (port_applied_up[6] || port_down_at[6] - at > 1000 * US)
      tb_error("workers of port 6 not marked down within 1 ms of the RXC stop");
    else
      $display("%t port 6 RXC stop: workers marked down after %0.1f us", $time, (port_down_at[6] - at) / US);

    #(length_us(150, 600));
    set_link(5, 1'b1);
    restart_clock(6, at, released_at);
    #(length_us(150, 600));
    if (port_up_at[5] < at || port_up_at[6] < at)
      tb_error("ports 5 and 6 not up again after link and clock returned");
  endtask

  // Receive domain of port 3 reset through SOFT_RESET in the middle of a
  // frame. The register write takes about 1 us, so the frame chosen has well
  // over 1 us left on the wire and is still under way when the reset ends.
  task automatic scenario_rx_reset();
    realtime at;
    expect_no_port_down = 1'b0;
    traffic(0, 80);
    #(length_us(100, 500));
    while (!(g_phy_sending(3) && g_phy_wire_size(3) - g_phy_wire_index(3) > 400) && $realtime < 3000 * US) #(10_000);
    at = $realtime;
    either_port.push_back(3);
    either_from.push_back(at - 20 * US);
    either_to.push_back(at + 20 * US);
    fork
      soft_reset(8 + 3);
      begin
        fork
          wait (dut.rst_rx_n[3] === 1'b0);
          #(10 * US);
        join_any
        disable fork;
        if (dut.rst_rx_n[3] !== 1'b0)
          tb_error("receive domain of port 3 not reset within 10 us of the write");
        else if (!g_phy_sending(3))
          tb_error("the receive reset of port 3 did not fall into a frame");
      end
    join
    $display("%t receive domain of port 3 reset, write issued at %0.3f us", $time, at / US);
    #(length_us(200, 1000));
    if (port_down_at[3] < at)
      tb_error("port 3 did not go down for the engine after its receive reset");
    if (port_up_at[3] < at)
      tb_error("port 3 not up again after its receive reset");
  endtask

  // ==========================================================================
  // Cable pull on a PHY set up by the switch
  // ==========================================================================
  localparam int      REG_PHY_SETUP_START   = 32'h0303;
  localparam int      REG_PHY_STATUS        = 32'h0304;
  localparam int      REG_READBACK_ERRORS   = 32'h0305;
  localparam realtime WORKER_DOWN_LIMIT     = 1000 * US;
  localparam realtime LINK_LOSS_WATCH       = 3000 * US;

  // Times from the pull to the in-band link level of the MAC falling, to the
  // polled MDIO link bit clearing and to the engine's port event. A path that
  // is not seen within the watch is returned as -1.
  task automatic pull_cable(input int port, input bit inband_expected, output realtime inband_after,
                            output realtime mdio_after, output realtime workers_after);
    realtime pulled;
    pulled        = $realtime;
    inband_after  = -1;
    mdio_after    = -1;
    workers_after = -1;
    set_link(port, 1'b0);
    while ($realtime - pulled < LINK_LOSS_WATCH
           && ((inband_expected && inband_after < 0) || mdio_after < 0 || workers_after < 0)) begin
      #(100_000);
      if (inband_after < 0 && dut.link_ready[port] !== 1'b1) inband_after = $realtime - pulled;
      if (mdio_after < 0 && dut.phy_link[port] !== 1'b1)     mdio_after = $realtime - pulled;
      if (workers_after < 0 && !port_applied_up[port])       workers_after = port_down_at[port] - pulled;
    end
    $display("%t port %0d cable pulled: in-band link down %s, MDIO link bit clear %s, workers marked down %s",
             $time, port, after_text(inband_after), after_text(mdio_after), after_text(workers_after));
    if (workers_after < 0 || workers_after > WORKER_DOWN_LIMIT)
      tb_error($sformatf("workers of port %0d not marked down within 1 ms of the cable pull (%s)", port,
                         after_text(workers_after)));
    if (mdio_after < 0 || mdio_after > WORKER_DOWN_LIMIT)
      tb_error($sformatf("MDIO link bit of port %0d not clear within 1 ms of the cable pull (%s)", port,
                         after_text(mdio_after)));
    if (inband_expected && (inband_after < 0 || inband_after > WORKER_DOWN_LIMIT))
      tb_error($sformatf("in-band link of port %0d not down within 1 ms of the cable pull (%s)", port,
                         after_text(inband_after)));
    if (!inband_expected && dut.link_ready[port] !== 1'b1)
      tb_error($sformatf("in-band link of port %0d went down although its PHY held it up", port));
  endtask

  function automatic string after_text(input realtime after);
    if (after < 0) return $sformatf("not within %0.0f us", LINK_LOSS_WATCH / US);
    return $sformatf("after %0.1f us", after / US);
  endfunction

  function automatic void check_phy_status(input logic [31:0] status, input logic [7:0] link, input string when);
    if (status[7:0] != 8'hFF || status[15:8] != 8'h00 || status[24] != 1'b0 || status[23:16] != link)
      tb_error($sformatf("PHY_STATUS %h %s: set up %b, failed %b, link %b, busy %b, expected link %b", status,
                         when, status[7:0], status[15:8], status[23:16], status[24], link));
  endfunction

  // Port 5 reports the loss in-band and over MDIO. The PHY of port 2 keeps
  // its in-band status up, so only the MDIO poll reports its loss. A host
  // start then runs the set-up pass again with the links up.
  task automatic scenario_cable_pull();
    realtime     inband_after;
    realtime     mdio_after;
    realtime     workers_after;
    realtime     at;
    logic [31:0] value;
    expect_no_port_down = 1'b0;
    traffic(0, 60);
    #(length_us(100, 500));

    pull_cable(5, 1'b1, inband_after, mdio_after, workers_after);
    set_inband_stuck_up(2, 1'b1);
    pull_cable(2, 1'b0, inband_after, mdio_after, workers_after);
    reg_read(REG_PHY_STATUS, value);
    if (value[23:16] != 8'hDB)
      tb_error($sformatf("PHY_STATUS %h with the cables of ports 2 and 5 out, link bits %b", value, value[23:16]));

    at = $realtime;
    set_link(5, 1'b1);
    set_link(2, 1'b1);
    set_inband_stuck_up(2, 1'b0);
    #(length_us(300, 600));
    if (port_up_at[5] < at || port_up_at[2] < at)
      tb_error("ports 2 and 5 not up again after their cables returned");

    for (int p = 0; p < PORTS; p++) begin
      if (!g_phy_fast_link_down(p))
        tb_error($sformatf("PHY %0d set-up register %h, fast link-down off", p, g_phy_setup_register(p)));
      if (g_phy_mdio_writes(p) != 1)
        tb_error($sformatf("PHY %0d saw %0d set-up writes after reset, expected 1", p, g_phy_mdio_writes(p)));
    end
    reg_read(REG_PHY_STATUS, value);
    check_phy_status(value, 8'hFF, "after reset");
    reg_read(REG_READBACK_ERRORS, value);
    if (value != 0) tb_error($sformatf("PHY_READBACK_ERRORS %0d after reset", value));

    // second pass started by the host
    at = $realtime;
    reg_write(REG_PHY_SETUP_START, 32'd1);
    do begin
      #(20 * US);
      reg_read(REG_PHY_STATUS, value);
    end while (value[24] && $realtime - at < 2000 * US);
    $display("%t set-up pass started by the host done after %0.1f us", $time, ($realtime - at) / US);
    check_phy_status(value, 8'hFF, "after the host start");
    for (int p = 0; p < PORTS; p++) begin
      if (g_phy_mdio_writes(p) != 2)
        tb_error($sformatf("PHY %0d saw %0d set-up writes after the host start, expected 2", p,
                           g_phy_mdio_writes(p)));
      if (g_phy_mdio_errors(p) != 0)
        tb_error($sformatf("PHY %0d saw %0d malformed MDIO frames", p, g_phy_mdio_errors(p)));
    end
    #(length_us(50, 200));
  endtask

  // ==========================================================================
  // Rates of the ports that are not held
  // ==========================================================================
  // Rates are taken in wire bytes, with each frame counted for the part of
  // its time on the wire that falls in the window, so that one check covers
  // fixed and mixed sizes and a window of 160 large frames is not one frame
  // short by its phase. A wire byte takes 8 ns.
  realtime window_from;
  longint  window_pauses [PORTS];
  realtime window_paused [PORTS];

  function automatic real overlap_bytes(input realtime first, input int length, input realtime from,
                                        input realtime to);
    realtime last;
    last = first + real'(length) * 8000.0;
    if (last <= from || first >= to) return 0.0;
    return ((last < to ? last : to) - (first > from ? first : from)) / 8000.0;
  endfunction

  function automatic real port_offered(input int port, input realtime from, input realtime to);
    real total = 0.0;
    foreach (frames[id])
      if (frames[id].port == port && g_phy_started(port, id))
        total += overlap_bytes(g_phy_start_time(port, id), frame_data[id].size() + 4 + 20, from, to);
    return total * 8.0 / ((to - from) / 1000.0);
  endfunction

  // A received frame's time is that of its last byte.
  function automatic real port_delivered(input int port, input realtime from, input realtime to);
    real total = 0.0;
    foreach (received_end[port][i])
      total += overlap_bytes(received_end[port][i] - real'(received_wire[port][i] - 12) * 8000.0,
                             received_wire[port][i], from, to);
    return total * 8.0 / ((to - from) / 1000.0);
  endfunction

  // ==========================================================================
  // Pool watch over a rate window
  // ==========================================================================
  // Every XOFF that rises in the window is printed with the levels that set
  // it, and the peak of each egress queue is kept.
  bit               pool_watch = 1'b0;
  int               queue_peak [PORTS];
  logic [PORTS-1:0] xoff_seen = '0;

  // Both the comparison and the level are registered, so the levels behind
  // an XOFF are looked for in the three samples up to the one in which it is
  // seen, a held port first and the received pages next. An XOFF with no
  // level seen is counted with the received pages, so that it fails.
  int               xoff_by_pages [PORTS];
  int               xoff_by_queue [PORTS];
  int               xoff_by_held [PORTS];
  int               seen_pages [3][PORTS];
  int               seen_queued [3][PORTS];
  int               seen_threshold [3];
  logic [PORTS-1:0] seen_held [3];

  always @(posedge dut.u_switch_core.u_pause.clk) begin
    bit    by_held;
    bit    by_pages;
    bit    by_queue;
    string cause;
    for (int k = 2; k > 0; k--) begin
      seen_pages[k] = seen_pages[k-1];
      seen_queued[k] = seen_queued[k-1];
      seen_threshold[k] = seen_threshold[k-1];
      seen_held[k] = seen_held[k-1];
    end
    for (int p = 0; p < PORTS; p++) begin
      seen_pages[0][p] = int'(dut.u_switch_core.u_pause.pages[p]);
      seen_queued[0][p] = int'(dut.u_switch_core.u_pause.queued[p]);
    end
    seen_threshold[0] = int'(dut.u_switch_core.u_pause.threshold);
    seen_held[0] = dut.u_switch_core.u_pause.congested & dut.u_switch_core.u_pause.overload;

    if (pool_watch)
      for (int p = 0; p < PORTS; p++) begin
        if (seen_queued[0][p] > queue_peak[p]) queue_peak[p] = seen_queued[0][p];
        if (dut.u_switch_core.u_pause.pause_xoff[p] && !xoff_seen[p]) begin
          by_held = 1'b0;
          by_pages = 1'b0;
          by_queue = 1'b0;
          for (int k = 0; k < 3; k++) begin
            by_held |= seen_held[k][p];
            by_pages |= seen_pages[k][p] >= seen_threshold[k];
            by_queue |= seen_queued[k][p] >= seen_threshold[k];
          end
          cause = by_held ? "held and overloaded" : by_pages ? "received pages" : by_queue ? "egress queue" :
                  "no level seen";
          $display("%t port %0d held off: u %0d q %0d T %0d U %0d, by %0s", $time, p, seen_pages[2][p],
                   seen_queued[2][p], seen_threshold[2], dut.u_switch_core.u_pause.total, cause);
          if (by_held)       xoff_by_held[p]++;
          else if (by_pages) xoff_by_pages[p]++;
          else if (by_queue) xoff_by_queue[p]++;
          else               xoff_by_pages[p]++;
        end
      end
    xoff_seen = dut.u_switch_core.u_pause.pause_xoff;
  end

  // ==========================================================================
  // Demand on an egress port
  // ==========================================================================
  // The demand on a port is the wire time of the frames bound for it (the
  // requests decided for its workers, the responses to its client and the
  // frames forwarded to it) that entered the switch in the window. The ideal
  // rate is what a port would send in the window if it sent each of those
  // frames at line rate, in arrival order, from the end of its arrival plus
  // the switch's own least latency. It takes in a backlog from before the
  // window and leaves one after it. A port sends its frames in the order in
  // which they arrived, so the k-th frame out of the port is matched with the
  // k-th to arrive for it, and the least latency is taken over the pairs of
  // equal length.
  typedef struct {
    realtime arrival;
    int      length;
  } bound_frame_t;

  function automatic int frame_egress(input int id);
    if (frames[id].state == ST_FORWARD || frames[id].state == ST_DONE) begin
      if (frames[id].kind == K_RESPONSE) return int'(frames[id].tag[2:0]);
      return frames[id].expect_port;
    end
    if (frames[id].kind == K_RESPONSE && frames[id].state == ST_SENT) return int'(frames[id].tag[2:0]);
    return -1;
  endfunction

  function automatic void port_demand(input int port, input realtime from, input realtime to, output real demand,
                                      output real ideal, output realtime latency);
    bound_frame_t bound [$];
    bound_frame_t entry;
    realtime      free_at;
    realtime      first;
    realtime      delay;
    real          asked;
    real          sent;
    asked = 0.0;
    foreach (frames[id])
      if (frame_egress(id) == port && g_phy_started(frames[id].port, id)) begin
        entry.length = frame_data[id].size() + 4 + 20;
        entry.arrival = g_phy_start_time(frames[id].port, id) + real'(entry.length - 12) * 8000.0;
        asked += overlap_bytes(g_phy_start_time(frames[id].port, id), entry.length, from, to);
        bound.push_back(entry);
      end
    bound.sort() with (item.arrival);

    // least latency
    latency = -1;
    foreach (received_end[port][k])
      if (k < bound.size() && received_wire[port][k] == bound[k].length) begin
        delay = received_end[port][k] - real'(received_wire[port][k] - 12) * 8000.0 - bound[k].arrival;
        if (delay >= 0 && (latency < 0 || delay < latency)) latency = delay;
      end
    if (latency < 0) latency = 0;

    // ideal port
    free_at = 0;
    sent = 0.0;
    foreach (bound[i]) begin
      first = bound[i].arrival + latency > free_at ? bound[i].arrival + latency : free_at;
      free_at = first + real'(bound[i].length) * 8000.0;
      sent += overlap_bytes(first, bound[i].length, from, to);
    end
    demand = asked * 8.0 / ((to - from) / 1000.0);
    ideal = sent * 8.0 / ((to - from) / 1000.0);
  endfunction

  // Gaps between frames that a port sends within 100 byte times of each
  // other in the window, as their count and their mean beyond the 12-byte
  // interframe gap, in byte times.
  function automatic void port_gaps(input int port, input realtime from, input realtime to, output int count,
                                    output real extra);
    realtime gap;
    count = 0;
    extra = 0.0;
    for (int k = 1; k < received_end[port].size(); k++) begin
      gap = received_end[port][k] - real'(received_wire[port][k] - 12) * 8000.0 - received_end[port][k-1];
      if (received_end[port][k-1] >= from && received_end[port][k] <= to && gap < 100.0 * 8000.0) begin
        count++;
        extra += gap / 8000.0 - 12.0;
      end
    end
    if (count != 0) extra = extra / real'(count);
  endfunction

  // Every port but the one excepted must send 99 % of its ideal rate over a
  // window of 1 ms or more. Over shorter windows the rates are printed only,
  // because a port's frames can leave a few microseconds later than the
  // least latency, and at 1,518 bytes and mixed sizes that put the sent rate
  // up to 3.8 % under the ideal over 280 us.
  function automatic void demand_check(input int except, input string what, input realtime from,
                                       input realtime to);
    real     demand;
    real     ideal;
    real     delivered;
    realtime latency;
    int      gaps;
    real     extra;
    for (int p = 0; p < PORTS; p++) begin
      port_demand(p, from, to, demand, ideal, latency);
      port_gaps(p, from, to, gaps, extra);
      delivered = port_delivered(p, from, to);
      $display("%t port %0d during %s: demand %0.2f %%, ideal %0.2f %%, sent %0.2f %% of line rate, least latency %0.2f us, %0d close gaps %0.2f bytes over 12, queue up to %0d pages, XOFF by u %0d q %0d held %0d",
               $time, p, what, 100.0 * demand, 100.0 * ideal, 100.0 * delivered, latency / US, gaps, extra,
               queue_peak[p], xoff_by_pages[p], xoff_by_queue[p], xoff_by_held[p]);
      if (p != except && to - from >= 1000.0 * US && delivered < 0.99 * ideal)
        tb_error($sformatf("port %0d sent %0.2f %% of line rate during %s against an ideal %0.2f %%", p,
                           100.0 * delivered, what, 100.0 * ideal));
    end
  endfunction

  function automatic void window_start();
    window_from = $realtime;
    pool_watch = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      queue_peak[p] = 0;
      xoff_by_pages[p] = 0;
      xoff_by_queue[p] = 0;
      xoff_by_held[p] = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      window_pauses[p] = g_phy_pause_received(p);
      window_paused[p] = g_phy_paused_total(p);
    end
  endfunction

  // Every port but one must offer 99.5 % of its line rate over the window
  // and must never be paused, with one exception. At line rate on every port
  // an egress port is asked its own line rate on average, and with mixed
  // sizes the responses, sized apart from their requests, let that demand
  // run above the line rate for long stretches. A port whose egress queue
  // then reaches T has its own client held off (specification, section
  // 17.2), which is allowed only where its demand over the window was above
  // its line rate. An XOFF through the port's received pages, or as a held
  // port, fails the run. The sent rate is checked against the ideal rate of
  // its demand, and against the line rate at 64 bytes. A feeder's rates and
  // pauses are printed only.
  function automatic void window_check(input int except, input string what, input bit check_delivered,
                                       input int feeder = -1);
    real     offered;
    real     delivered;
    real     demand;
    real     ideal;
    realtime latency;
    bit      own_egress;
    for (int p = 0; p < PORTS; p++) begin
      if (p == except) continue;
      port_demand(p, window_from, $realtime, demand, ideal, latency);
      if (p == feeder) begin
        $display("%t port %0d during %s: feeds port %0d, offered %0.2f %% of line rate, paused %0d times for %0.1f us",
                 $time, p, what, except, 100.0 * port_offered(p, window_from, $realtime),
                 g_phy_pause_received(p) - window_pauses[p], (g_phy_paused_total(p) - window_paused[p]) / 1.0e6);
        continue;
      end
      offered = port_offered(p, window_from, $realtime);
      delivered = port_delivered(p, window_from, $realtime);
      $display("%t port %0d during %s: offered %0.2f %%, delivered %0.2f %% of line rate, paused %0d times for %0.1f us",
               $time, p, what, 100.0 * offered, 100.0 * delivered, g_phy_pause_received(p) - window_pauses[p],
               (g_phy_paused_total(p) - window_paused[p]) / 1.0e6);
      if (xoff_by_pages[p] != 0)
        tb_error($sformatf("port %0d held off %0d times through its received pages during %s", p,
                           xoff_by_pages[p], what));
      if (xoff_by_held[p] != 0)
        tb_error($sformatf("port %0d held off %0d times as a held port during %s", p, xoff_by_held[p], what));
      own_egress = xoff_by_queue[p] != 0 && xoff_by_pages[p] == 0 && xoff_by_held[p] == 0;
      if (own_egress && demand <= 1.0)
        tb_error($sformatf("port %0d held off by its own egress queue during %s, with a demand of %0.2f %%", p,
                           what, 100.0 * demand));
      if (own_egress) begin
        $display("%t port %0d during %s: held off %0d times by its own egress queue, demand %0.2f %% of line rate",
                 $time, p, what, xoff_by_queue[p], 100.0 * demand);
      end else begin
        if (offered < 0.995)
          tb_error($sformatf("port %0d offered %0.2f %% of line rate during %s", p, 100.0 * offered, what));
        if (g_phy_pause_received(p) != window_pauses[p])
          tb_error($sformatf("port %0d paused by the switch during %s", p, what));
      end
      if (check_delivered && delivered < 0.99)
        tb_error($sformatf("port %0d delivered %0.2f %% of line rate during %s", p, 100.0 * delivered, what));
    end
    demand_check(except, what, window_from, $realtime);
    pool_watch = 1'b0;
  endfunction

  // ==========================================================================
  // PAUSE hold-off of one egress port
  // ==========================================================================
  // The partner of port 3 holds the switch's transmitter off for 2 ms while
  // all eight clients run at line rate with churn. Port 3 takes the requests
  // decided for its workers, most of them before it is reported overloaded,
  // and the responses to its own client, which the switch holds off once
  // port 3 is found held and overloaded. The other seven must keep their
  // line rate, unpaused. Rates are taken from 300 us into the hold-off, once
  // the responses to the client's earlier requests are in.
  //
  // After the release the client of port 3 drops to 5 % until the backlog is
  // out, because a port at line rate has no spare capacity to drain it.
  //
  // With a feeder, every client sends 20 % of other frames, and those of the
  // feeder (port 0) are forwarded to port 3, so they cannot be steered away
  // and stay in its queue for the whole hold-off. The feeder is then held
  // off through its received pages, and its rates are printed only. The
  // other six must keep their line rate, unpaused.
  localparam int      HOLD_PORT         = 3;
  localparam int      FEEDER_PORT       = 0;
  localparam realtime HOLD_TIME         = 2000 * US;
  localparam realtime HOLD_REFRESH      = 200 * US;
  localparam int      DRAIN_CLIENT_RATE = 5;
  localparam realtime SETTLE_TIME       = 300 * US;

  task automatic scenario_pause_holdoff(input int size, input bit feeder = 1'b0);
    longint      decided_from;
    longint      requests_from;
    longint      delivered_from;
    realtime     start;
    realtime     released;
    realtime     next_refresh;
    logic [31:0] value;
    int          depth_max;
    int          queued_max;
    int          pages_max;
    int          client_rate;

    expect_no_headroom_drop = 1'b1;
    if (!$value$plusargs("hold_client_rate=%d", client_rate)) client_rate = 100;
    if (feeder) begin
      if (!forward_other[FEEDER_PORT] || default_port[FEEDER_PORT] != HOLD_PORT)
        tb_error($sformatf("port %0d does not forward its other frames to port %0d", FEEDER_PORT, HOLD_PORT));
      other_percent = 20;
    end
    traffic(size, 100);
    churn_percent = 10;
    #(50 * US);

    // hold-off, refreshed before it can run out
    rate_percent[HOLD_PORT] = client_rate;
    start = $realtime;
    decided_from = decided_to[HOLD_PORT];
    requests_from = dispatched[HOLD_PORT];
    send_pause(HOLD_PORT, 16'hFFFF);
    #(SETTLE_TIME);
    window_start();
    delivered_from = received_count[HOLD_PORT];
    depth_max = 0;
    queued_max = 0;
    pages_max = 0;
    next_refresh = start + HOLD_REFRESH;
    while ($realtime - start < HOLD_TIME) begin
      if ($realtime >= next_refresh) begin
        send_pause(HOLD_PORT, 16'hFFFF);
        next_refresh += HOLD_REFRESH;
      end
      reg_read(32'h0100 + 32'h20 * HOLD_PORT + 32'h06, value);
      if (int'(value) > depth_max) depth_max = value;
      reg_read(32'h0100 + 32'h20 * HOLD_PORT + 32'h07, value);
      if (int'(value) > queued_max) queued_max = value;
      for (int p = 0; p < PORTS; p++)
        if (p != HOLD_PORT) begin
          reg_read(32'h0100 + 32'h20 * p + 32'h05, value);
          if (int'(value) > pages_max) pages_max = value;
        end
      #(40 * US);
    end

    window_check(HOLD_PORT, "the hold-off", size == 64, feeder ? FEEDER_PORT : -1);
    $display("%t port %0d held off: %0d requests and %0d responses decided for it, queue up to %0d frames and %0d pages, pages of another port up to %0d",
             $time, HOLD_PORT, dispatched[HOLD_PORT] - requests_from,
             decided_to[HOLD_PORT] - decided_from - (dispatched[HOLD_PORT] - requests_from), depth_max, queued_max,
             pages_max);
    if (!port_overload_seen[HOLD_PORT])
      tb_error($sformatf("port %0d never reported overloaded to the engine during its hold-off", HOLD_PORT));
    if (received_count[HOLD_PORT] != delivered_from)
      tb_error($sformatf("port %0d sent %0d frames while its partner held it off", HOLD_PORT,
                         received_count[HOLD_PORT] - delivered_from));

    // release
    send_pause(HOLD_PORT, 16'h0000);
    rate_percent[HOLD_PORT] = DRAIN_CLIENT_RATE;
    released = $realtime;
    do begin
      #(10 * US);
      reg_read(32'h0100 + 32'h20 * HOLD_PORT + 32'h06, value);
    end while (value > 8 && $realtime - released < 1000 * US);
    $display("%t port %0d queue down to %0d frames %0.1f us after the release", $time, HOLD_PORT, value,
             ($realtime - released) / US);
    if (value > 8) tb_error($sformatf("port %0d still holds %0d frames 1 ms after its release", HOLD_PORT, value));
    rate_percent[HOLD_PORT] = 100;
    #(length_us(100, 300));
  endtask

  // ==========================================================================
  // Egress port at half rate
  // ==========================================================================
  // The partner of port 5 takes frames at about half rate, holding the
  // switch's transmitter with PAUSE for half of every 49.152 us, while every
  // client runs 1,518-byte frames at line rate. Port 5 must be reported
  // overloaded, its client is held off while port 5 is found held and
  // overloaded, and the other seven keep their line rate, unpaused.
  localparam int      HALF_PORT   = 5;
  localparam realtime HALF_PERIOD = 49.152 * US;

  bit half_rate_on = 1'b0;

  task automatic scenario_egress_half_rate();
    realtime     start;
    real         drained;
    logic [31:0] value;
    int          queued_max;

    expect_no_headroom_drop = 1'b1;
    traffic(1518, 100);
    churn_percent = 10;
    #(50 * US);

    half_rate_on = 1'b1;
    fork
      while (half_rate_on) begin
        send_pause(HALF_PORT, 16'hFFFF);
        #(HALF_PERIOD / 2);
        send_pause(HALF_PORT, 16'h0000);
        #(HALF_PERIOD / 2);
      end
    join_none
    #(SETTLE_TIME);
    window_start();
    start = $realtime;
    queued_max = 0;
    while ($realtime - start < length_us(500, 2000)) begin
      reg_read(32'h0100 + 32'h20 * HALF_PORT + 32'h07, value);
      if (int'(value) > queued_max) queued_max = value;
      #(40 * US);
    end

    window_check(HALF_PORT, "the half-rate egress", 1'b0);
    drained = port_delivered(HALF_PORT, window_from, $realtime);
    $display("%t port %0d at half rate: sent %0.2f %% of line rate, up to %0d pages queued, client paused for %0.1f us",
             $time, HALF_PORT, 100.0 * drained, queued_max, (g_phy_paused_total(HALF_PORT) - window_paused[HALF_PORT]) / 1.0e6);
    if (drained < 0.35 || drained > 0.65)
      tb_error($sformatf("port %0d sent %0.2f %% of line rate, not about half", HALF_PORT, 100.0 * drained));
    if (!port_overload_seen[HALF_PORT])
      tb_error($sformatf("port %0d never reported overloaded to the engine at half rate", HALF_PORT));

    half_rate_on = 1'b0;
    #(HALF_PERIOD);
    send_pause(HALF_PORT, 16'h0000);
    rate_percent[HALF_PORT] = DRAIN_CLIENT_RATE;
    #(length_us(200, 300));
  endtask

  // ==========================================================================
  // MAC control frames
  // ==========================================================================
  // The partner of port 3 sends PAUSE to the switch MAC address, and port 0
  // forwards its other frames to port 3. Port 3 is set to forward its own
  // other frames to port 6, and port 4 forwards its own to port 7.
  localparam int      PAUSED_PORT  = 3;
  localparam int      FEEDER       = 0;
  localparam int      CONTROL_PORT = 4;
  localparam realtime PAUSE_WATCH  = 100 * US;

  // 64 bytes with FCS, the identifier in the reserved bytes
  function automatic bytes_t control_frame(input logic [47:0] destination, input int port,
                                           input logic [15:0] opcode, input logic [15:0] parameter_word,
                                           input int id);
    bytes_t f;
    for (int i = 0; i < 60; i++) f.push_back(8'h00);
    put48(f, 0, destination);
    put48(f, 6, client_mac(port));
    put16(f, 12, 16'h8808);
    put16(f, 14, opcode);
    put16(f, 16, parameter_word);
    put32(f, OFFSET_ID, 32'(id));
    return f;
  endfunction

  task automatic send_control(input int port, input logic [47:0] destination, input logic [15:0] opcode,
                              input logic [15:0] parameter_word, output int id);
    bytes_t f;
    id = new_id(port);
    f = control_frame(destination, port, opcode, parameter_word, id);
    if (opcode == 16'h0101)
      for (int i = 18; i < 34; i++) f[i] = 8'hFF;
    record(id, port, K_CONTROL, f);
    if (!pause_obeyed(f)) frames[id].state = ST_DROP_OTHER;
    send_frame(port, f, id);
  endtask

  task automatic read_port_counter(input int port, input int counter, output logic [31:0] value);
    reg_read(32'h0100 + 32'h20 * port + 32'h10 + counter, value);
  endtask

  task automatic scenario_mac_control();
    logic [31:0] pause_before;
    logic [31:0] other_before;
    logic [31:0] not_rpc_before;
    logic [31:0] value;
    int          pause_id;
    int          release_id;
    int          id;
    int          held [$];
    int          control_ids [3];
    logic [15:0] opcodes [3] = '{16'h0101, 16'h0002, 16'h00FF};
    longint      out_before;
    longint      default_before;
    realtime     paused_at;
    int          early;

    // port 3 forwards other frames too
    forward_other[PAUSED_PORT] = 1'b1;
    reg_write(32'h0100 + 32'h20 * PAUSED_PORT, {23'd0, 1'b1, 4'd0, 3'(default_port[PAUSED_PORT]), 1'b1});
    if (!forward_other[FEEDER] || default_port[FEEDER] != PAUSED_PORT)
      tb_error($sformatf("port %0d does not forward its other frames to port %0d", FEEDER, PAUSED_PORT));
    read_port_counter(PAUSED_PORT, C_PAUSE_RECEIVED, pause_before);
    read_port_counter(PAUSED_PORT, C_RX_OTHER, other_before);
    read_port_counter(PAUSED_PORT, C_DROP_NOT_RPC, not_rpc_before);
    out_before = received_count[PAUSED_PORT];
    default_before = received_count[default_port[PAUSED_PORT]];

    // PAUSE of the whole quanta range to the switch MAC address
    send_control(PAUSED_PORT, SWITCH_MAC, 16'h0001, 16'hFFFF, pause_id);
    while (!g_phy_started(PAUSED_PORT, pause_id)) #(100_000);
    paused_at = g_phy_start_time(PAUSED_PORT, pause_id) + 72.0 * 8000.0;
    #(paused_at + 2 * US - $realtime);
    for (int k = 0; k < 6; k++) begin
      bytes_t f;
      id = new_id(FEEDER);
      f = other_frame(FEEDER, id, 64, 0);
      record(id, FEEDER, K_OTHER, f);
      frames[id].state = ST_FORWARD;
      frames[id].expect_port = PAUSED_PORT;
      expect_data[id] = f;
      send_frame(FEEDER, f, id);
      held.push_back(id);
    end

    // nothing out of port 3 within the pause
    #(PAUSE_WATCH);
    early = 0;
    foreach (received_end[PAUSED_PORT][i])
      if (i >= out_before) begin
        if (early == 0)
          $display("%t port %0d sent a frame %0.3f us after the PAUSE to the switch MAC address ended", $time,
                   PAUSED_PORT, (received_end[PAUSED_PORT][i] - paused_at) / US);
        early++;
      end
    $display("%t %0d of the six frames for port %0d sent within %0.0f us of a PAUSE of 65,535 quanta", $time, early,
             PAUSED_PORT, PAUSE_WATCH / US);
    if (early != 0)
      tb_error($sformatf("port %0d sent %0d frames within the 33.5 ms PAUSE that its partner sent to the switch MAC address",
                         PAUSED_PORT, early));

    // release by a PAUSE of zero quanta, also to the switch MAC address
    send_control(PAUSED_PORT, SWITCH_MAC, 16'h0001, 16'h0000, release_id);
    #(20 * US);
    foreach (held[k])
      if (frames[held[k]].state != ST_DONE)
        tb_error($sformatf("frame %0d from port %0d not sent by port %0d within 20 us of the zero-quanta PAUSE",
                           held[k], FEEDER, PAUSED_PORT));

    // counted as PAUSE, never as another frame, never forwarded
    read_port_counter(PAUSED_PORT, C_PAUSE_RECEIVED, value);
    if (value - pause_before != 2)
      tb_error($sformatf("port %0d PAUSE_RECEIVED rose by %0d for two PAUSE frames to the switch MAC address",
                         PAUSED_PORT, value - pause_before));
    read_port_counter(PAUSED_PORT, C_RX_OTHER, value);
    if (value != other_before)
      tb_error($sformatf("port %0d RX_OTHER rose by %0d for two PAUSE frames to the switch MAC address", PAUSED_PORT,
                         value - other_before));
    read_port_counter(PAUSED_PORT, C_DROP_NOT_RPC, value);
    if (value != not_rpc_before)
      tb_error($sformatf("port %0d DROP_NOT_RPC rose by %0d for two PAUSE frames to the switch MAC address",
                         PAUSED_PORT, value - not_rpc_before));
    if (received_count[default_port[PAUSED_PORT]] != default_before)
      tb_error($sformatf("default port %0d of port %0d sent %0d frames during the PAUSE", default_port[PAUSED_PORT],
                         PAUSED_PORT, received_count[default_port[PAUSED_PORT]] - default_before));

    // other opcodes to the reserved address, PFC first
    default_before = received_count[default_port[CONTROL_PORT]];
    read_port_counter(CONTROL_PORT, C_PAUSE_RECEIVED, pause_before);
    read_port_counter(CONTROL_PORT, C_RX_OTHER, other_before);
    read_port_counter(CONTROL_PORT, C_DROP_NOT_RPC, not_rpc_before);
    foreach (opcodes[k]) send_control(CONTROL_PORT, 48'h0180_C200_0001, opcodes[k], 16'h00FF, control_ids[k]);
    #(20 * US);
    read_port_counter(CONTROL_PORT, C_PAUSE_RECEIVED, value);
    if (value != pause_before)
      tb_error($sformatf("port %0d PAUSE_RECEIVED rose by %0d for three MAC control frames that are not PAUSE",
                         CONTROL_PORT, value - pause_before));
    read_port_counter(CONTROL_PORT, C_RX_OTHER, value);
    if (value - other_before != 3)
      tb_error($sformatf("port %0d RX_OTHER rose by %0d for three MAC control frames that are not PAUSE",
                         CONTROL_PORT, value - other_before));
    read_port_counter(CONTROL_PORT, C_DROP_NOT_RPC, value);
    if (value - not_rpc_before != 3)
      tb_error($sformatf("port %0d DROP_NOT_RPC rose by %0d for three MAC control frames that are not PAUSE",
                         CONTROL_PORT, value - not_rpc_before));
    foreach (control_ids[k])
      if (!g_phy_started(CONTROL_PORT, control_ids[k]))
        tb_error($sformatf("MAC control frame %0d of port %0d never went onto the wire", control_ids[k],
                           CONTROL_PORT));
    if (received_count[default_port[CONTROL_PORT]] != default_before)
      tb_error($sformatf("default port %0d of port %0d sent %0d frames after three MAC control frames of opcodes %h, %h and %h",
                         default_port[CONTROL_PORT], CONTROL_PORT,
                         received_count[default_port[CONTROL_PORT]] - default_before, opcodes[0], opcodes[1],
                         opcodes[2]));

    // RPC traffic afterwards
    traffic(64, 50);
    #(20 * US);
  endtask

  // ==========================================================================
  // Engine access refused during the initialization pass
  // ==========================================================================
  // The access is made from its own process, because the scenario body runs
  // only after bring-up, which waits for the links long after the pass.
  localparam int REG_THRESHOLD     = 32'h0402;
  localparam int REG_HOST_TIMEOUTS = 32'h0009;

  byte unsigned init_access_status  = 8'hFF;
  realtime      init_access_took    = -1;
  bit           init_access_in_pass = 1'b0;

  initial begin
    string name;
    if ($value$plusargs("scenario=%s", name) && name == "host_init_refused") init_pass_access();
  end

  task automatic init_pass_access();
    byte unsigned status;
    bytes_t       reply;
    realtime      start;
    wait (rst_button_n === 1'b1 && dut.rst_usb_n === 1'b1 && dut.u_engine.rst_n === 1'b1);
    #(5 * US);
    if (dut.u_engine.running !== 1'b0 || host_jobs_queued != host_jobs_done) return;
    start = $realtime;
    host_execute(OPC_REG_READ, '{8'(REG_THRESHOLD), 8'(REG_THRESHOLD >> 8)}, 64, status, reply);
    init_access_status = status;
    init_access_took = $realtime - start;
    init_access_in_pass = dut.u_engine.running === 1'b0;
    $display("%t REG_READ of THRESHOLD during the initialization pass: status %0d after %0.2f us", $time, status,
             init_access_took / US);
  endtask

  task automatic scenario_host_init_refused();
    logic [31:0] value;
    if (init_access_took < 0)
      tb_error("no engine access was made during the initialization pass");
    else if (!init_access_in_pass)
      tb_error("the initialization pass ended before the access was answered");
    else if (init_access_status != 3 || init_access_took > 5 * US)
      tb_error($sformatf("REG_READ of THRESHOLD during the initialization pass answered status %0d after %0.2f us, expected status 3 at once",
                         init_access_status, init_access_took / US));
    reg_read(REG_HOST_TIMEOUTS, value);
    $display("%t HOST_TIMEOUTS %0d after one access refused at once", $time, value);
    if (value != 0) tb_error($sformatf("HOST_TIMEOUTS %0d after one access refused at once, none timed out", value));
    reg_read(REG_THRESHOLD, value);
    if (value != 64) tb_error($sformatf("THRESHOLD %0d after the initialization pass, reset value 64", value));
    traffic(64, 50);
    #(20 * US);
  endtask

  // ==========================================================================
  // Pool probe, for diagnosis
  // ==========================================================================
  // With +pool_probe=N the pool counts and levels are printed every N us.
  int pool_probe_us = 0;

  initial
    if ($value$plusargs("pool_probe=%d", pool_probe_us) && pool_probe_us > 0)
      forever begin
        string line;
        #(pool_probe_us * US);
        line = $sformatf("probe: T %0d U %0d xoff %b overload %b congested %b |",
                         dut.u_switch_core.u_pause.threshold, dut.u_switch_core.u_pause.total,
                         dut.u_switch_core.u_pause.pause_xoff, dut.u_switch_core.u_pause.overload,
                         dut.u_switch_core.u_pause.congested);
        for (int p = 0; p < PORTS; p++)
          line = {line, $sformatf(" %0d/%0d", dut.u_switch_core.u_pause.pages[p], dut.u_switch_core.u_pause.queued[p])};
        $display("%t %s", $time, line);
      end

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    bring_up();
    if (socket_run) socket_session();
    else case (scenario)
      "line_rate_64":      scenario_line_rate(64, 200, 2000);
      "line_rate_1518":    scenario_line_rate(1518, 300, 3000);
      "mixed_sizes":       begin other_percent = 5; scenario_line_rate(0, 300, 3000); end
      "errored":           scenario_errored();
      "pause_stall":       scenario_pause_stall();
      "engine_hold_64":    scenario_engine_hold(64);
      "engine_hold_65":    scenario_engine_hold(65);
      "engine_hold_129":   scenario_engine_hold(129);
      "engine_hold_1518":  scenario_engine_hold(1518);
      "incast":            scenario_incast();
      "rxc_stop":          scenario_rxc_stop();
      "sys_reset":         scenario_sys_reset();
      "engine_reset":      scenario_engine_reset();
      "worker_loss":       scenario_worker_loss();
      "rx_reset":          scenario_rx_reset();
      "cable_pull":        scenario_cable_pull();
      "pause_holdoff":     scenario_pause_holdoff(64);
      "pause_holdoff_1518": scenario_pause_holdoff(1518);
      "pause_holdoff_mixed": scenario_pause_holdoff(0);
      "pause_holdoff_forward": scenario_pause_holdoff(1518, 1'b1);
      "egress_half_rate":  scenario_egress_half_rate();
      "trace_readout":     scenario_trace_readout();
      "trace_readout_cut": scenario_trace_readout_cut();
      "trace_rate_64":     scenario_trace_rate();
      "trace_overflow":    scenario_trace_overflow();
      "sdram_reset":       scenario_sdram_reset();
      "weights_quota":     scenario_weights_quota();
      "engine_reset_trace": scenario_engine_reset_trace();
      "mac_control":       scenario_mac_control();
      "host_init_refused": scenario_host_init_refused();
      "pin_reset_in_flight": scenario_pin_reset_in_flight();
      "quota_pin_hold":    scenario_quota_pin_hold();
      default: begin
        tb_error($sformatf("unknown scenario %s", scenario));
        finish_run();
      end
    endcase
    drain(300 * US);
    reconcile();
    finish_run();
  end

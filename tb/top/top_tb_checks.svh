// ============================================================================
// top_tb_checks.svh : decision checks, port events and the final count
// ============================================================================

  // ==========================================================================
  // Port events and dispatch to down ports
  // ==========================================================================
  bit      port_applied_up [PORTS];
  realtime port_down_at [PORTS];
  realtime port_up_at [PORTS];
  longint  port_events = 0;
  longint  dispatched [PORTS];
  longint  decisions_seen = 0;
  longint  outcome_count [2][16];
  longint  decided_to [PORTS];
  bit      port_overload_seen [PORTS];

  initial
    for (int p = 0; p < PORTS; p++) begin
      port_applied_up[p] = 1'b0;
      port_down_at[p] = -1;
      port_up_at[p] = -1;
      dispatched[p] = 0;
      decided_to[p] = 0;
      port_overload_seen[p] = 1'b0;
    end

  // Called from the probe with the model's outputs of one cycle. At most one
  // of the two is valid in a cycle, so their order is the decision order.
  function automatic void model_outputs(input bit dec_valid, input decision_t d, input bit trace_valid,
                                        input trace_record_t r);
    if (trace_valid && r.kind == TR_PORT) begin
      port_events++;
      if (r.outcome[0] && !port_applied_up[r.port]) port_up_at[r.port] = $realtime;
      if (!r.outcome[0] && port_applied_up[r.port]) port_down_at[r.port] = $realtime;
      port_applied_up[r.port] = r.outcome[0];
      if (r.outcome[1]) port_overload_seen[r.port] = 1'b1;
      tb_note($sformatf("port event: port %0d up %0d overloaded %0d", r.port, r.outcome[0], r.outcome[1]));
    end
    if (trace_valid && (r.kind == TR_REQUEST || r.kind == TR_RESPONSE))
      outcome_count[r.kind][r.outcome]++;
    if (dec_valid) begin
      decisions_seen++;
      if (d.action != ACT_DROP) decided_to[d.egress]++;
      if (d.action == ACT_TO_WORKER) begin
        dispatched[d.egress]++;
        if (!port_applied_up[d.egress])
          tb_error($sformatf("request dispatched to worker %0d on port %0d, which the engine holds down",
                             d.tag.worker, d.egress));
      end
    end
  endfunction

  function automatic void decision_checks(input packet_op_t op, input decision_t d);
    if (op.kind == OP_REQUEST && d.action == ACT_TO_WORKER) begin
      if (int'(d.egress) != int'(d.tag.worker) / 8)
        tb_error($sformatf("decision egress %0d for worker %0d", d.egress, d.tag.worker));
      if (d.tag.port != op.port)
        tb_error($sformatf("decision tag port %0d for a request from port %0d", d.tag.port, op.port));
    end
  endfunction

  // ==========================================================================
  // Transmit underrun
  // ==========================================================================
  // mac_tx cannot stop inside a frame and repeats its last byte when no byte
  // is there, with a good FCS, so an underrun is caught here and not only by
  // the identifier it corrupts.
  for (genvar p = 0; p < PORTS; p++) begin : g_underrun
    always @(posedge dut.g_port[p].u_mac_tx.clk)
      if (rst_button_n && dut.g_port[p].u_mac_tx.rst_n && dut.g_port[p].u_mac_tx.tx_ready
          && !dut.g_port[p].u_mac_tx.tx_valid)
        tb_error($sformatf("port %0d ran out of bytes inside a frame", p));
  end

  // ==========================================================================
  // Drain
  // ==========================================================================
  function automatic int outstanding();
    int count = 0;
    foreach (frames[id])
      if ((frames[id].state == ST_SENT || frames[id].state == ST_FORWARD) && frames[id].kind != K_CONTROL
          && g_phy_started(frames[id].port, id))
        count++;
    for (int p = 0; p < PORTS; p++) count += answers[p].size();
    return count;
  endfunction

  task automatic drain(input realtime quiet_ps);
    int      last;
    int      now;
    realtime steady;
    for (int p = 0; p < PORTS; p++) generate_on[p] = 1'b0;
    last = -1;
    steady = 0;
    while (steady < quiet_ps) begin
      #(10_000_000);
      now = outstanding();
      for (int p = 0; p < PORTS; p++) now += port_queue(p);
      if (now == 0) break;
      if (now == last) steady += 10_000_000;
      else steady = 0;
      last = now;
    end
    #(20_000_000);
  endtask

  // ==========================================================================
  // Counters through the host port
  // ==========================================================================
  localparam int C_RX_FRAMES      = 0;
  localparam int C_RX_BYTES       = 1;
  localparam int C_RX_FCS         = 2;
  localparam int C_RX_RUNTS       = 3;
  localparam int C_RX_CUT         = 4;
  localparam int C_RX_RPC         = 5;
  localparam int C_RX_OTHER       = 6;
  localparam int C_DROP_NOT_RPC   = 7;
  localparam int C_DROP_NO_WORKER = 8;
  localparam int C_DROP_PORT_DOWN = 9;
  localparam int C_DROP_HEADROOM  = 10;
  localparam int C_DROP_RESET     = 11;
  localparam int C_TX_FRAMES      = 12;
  localparam int C_TX_BYTES       = 13;
  localparam int C_PAUSE_SENT     = 14;
  localparam int C_PAUSE_RECEIVED = 15;

  string counter_name [16] = '{"rx_frames", "rx_bytes", "rx_fcs_errors", "rx_runts", "rx_cut", "rx_rpc",
                               "rx_other", "drop_not_rpc", "drop_no_worker", "drop_port_down",
                               "drop_headroom", "drop_reset", "tx_frames", "tx_bytes", "pause_sent",
                               "pause_received"};

  logic [31:0] counters [PORTS][16];
  logic [31:0] port_pages [PORTS];
  logic [31:0] port_depth [PORTS];

  task automatic read_counters();
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < 16; c++) reg_read(32'h0100 + 32'h20 * p + 32'h10 + c, counters[p][c]);
      reg_read(32'h0100 + 32'h20 * p + 32'h05, port_pages[p]);
      reg_read(32'h0100 + 32'h20 * p + 32'h06, port_depth[p]);
    end
  endtask

  // Uncertain frames, those queued inside an excused window, widen every
  // comparison of their port by their number.
  function automatic void check_count(input int port, input int counter, input longint expected,
                                      input longint slack);
    longint seen;
    seen = longint'(counters[port][counter]);
    if (seen < expected - slack || seen > expected + slack)
      tb_error($sformatf("port %0d %s %0d, expected %0d%s", port, counter_name[counter], seen, expected,
                         slack != 0 ? $sformatf(" within %0d", slack) : ""));
  endfunction

  // ==========================================================================
  // Final reconciliation
  // ==========================================================================
  bit     expect_no_headroom_drop = 1'b0;
  bit     expect_no_port_down     = 1'b1;
  bit     expect_no_reset_drop    = 1'b1;
  bit     expect_pause_everywhere = 1'b0;
  bit     expect_pause_somewhere  = 1'b0;
  longint sent_good [PORTS];
  longint sent_bad_fcs [PORTS];
  longint sent_runt [PORTS];
  longint sent_cut [PORTS];
  longint delivered [PORTS];
  longint missing [PORTS];
  longint no_worker [PORTS];
  longint not_rpc [PORTS];
  longint uncertain [PORTS];
  longint control_pauses [PORTS];
  longint tail_cut [PORTS];
  longint started [PORTS];
  longint unsent = 0;
  longint unsent_port [PORTS];
  realtime counter_from = 0;

  // Frames of one port that a reset of its receive domain may cut, so that
  // each is counted either good or cut
  int      either_port [$];
  realtime either_from [$];
  realtime either_to [$];

  function automatic bit either_time(input int port, input realtime at);
    foreach (either_port[i])
      if (either_port[i] == port && at >= either_from[i] && at <= either_to[i]) return 1'b1;
    return 1'b0;
  endfunction

  // Frames of one port that start while its receive domain is still in
  // reset after RXC returns, which must be counted cut and never delivered
  int      reset_cut_port [$];
  realtime reset_cut_from [$];
  realtime reset_cut_to [$];

  function automatic bit reset_cut_time(input int port, input realtime at);
    foreach (reset_cut_port[i])
      if (reset_cut_port[i] == port && at >= reset_cut_from[i] && at < reset_cut_to[i]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit excused_time(input realtime at);
    foreach (excuse_from[i])
      if (at >= excuse_from[i] && at <= excuse_to[i]) return 1'b1;
    return 1'b0;
  endfunction

  task automatic reconcile();
    longint total_missing = 0;
    longint total_delivered = 0;
    for (int p = 0; p < PORTS; p++) begin
      sent_good[p] = 0;
      sent_bad_fcs[p] = 0;
      sent_runt[p] = 0;
      sent_cut[p] = 0;
      delivered[p] = 0;
      missing[p] = 0;
      no_worker[p] = 0;
      not_rpc[p] = 0;
      uncertain[p] = 0;
      control_pauses[p] = 0;
      tail_cut[p] = 0;
      started[p] = 0;
      unsent_port[p] = 0;
    end

    foreach (frames[id]) begin
      int      p;
      realtime started_at;
      p = frames[id].port;
      if (!g_phy_started(p, id)) begin
        unsent++;
        unsent_port[p]++;
        continue;
      end
      started_at = g_phy_start_time(p, id);
      if (started_at < counter_from) continue;
      if (excused_time(started_at)) begin
        uncertain[p]++;
        continue;
      end
      // a PAUSE that the port obeys is counted as PAUSE alone
      if (frames[id].kind == K_CONTROL && pause_obeyed(frame_data[id])) begin
        control_pauses[p]++;
        continue;
      end
      started[p]++;
      // a frame whose start was still in the input registers is not seen
      if (g_phy_cut(p, id)) begin
        if (g_phy_head_cut(p, id)) uncertain[p]++;
        else                       sent_cut[p]++;
        continue;
      end
      if (reset_cut_time(p, started_at)) begin
        sent_cut[p]++;
        if (frames[id].state == ST_DONE)
          tb_error($sformatf("frame %0d from port %0d delivered, though it started at %0.3f us with its receive domain in reset",
                             id, p, started_at / US));
        continue;
      end
      if (g_phy_tail_cut(p, id) || either_time(p, started_at)) begin
        tail_cut[p]++;
        if (frames[id].state != ST_DONE) continue;
      end
      case (frames[id].kind)
        K_BAD_FCS: sent_bad_fcs[p]++;
        K_RUNT:    sent_runt[p]++;
        K_RX_ER:   sent_cut[p]++;
        default: begin
          sent_good[p]++;
          case (frames[id].state)
            ST_DONE:        delivered[p]++;
            ST_DROP_WORKER: no_worker[p]++;
            ST_DROP_OTHER:  not_rpc[p]++;
            default: begin
              missing[p]++;
              if (missing[p] <= 4)
                $display("not delivered: frame %0d kind %0d from port %0d state %0d, queued %0.3f us, on the wire %0.3f us, decided %0.3f us",
                         id, frames[id].kind, p, frames[id].state, frames[id].queued_at / US,
                         started_at / US, frames[id].decided_at / US);
            end
          endcase
        end
      endcase
    end

    read_counters();

    for (int p = 0; p < PORTS; p++) begin
      longint slack;
      longint counted;
      slack = uncertain[p];
      total_missing += missing[p];
      total_delivered += delivered[p];
      $display("port %0d: good %0d delivered %0d missing %0d no_worker %0d not_rpc %0d fcs %0d runt %0d cut %0d uncertain %0d | out %0d pause in %0d out %0d, paused %0.1f us",
               p, sent_good[p], delivered[p], missing[p], no_worker[p], not_rpc[p], sent_bad_fcs[p], sent_runt[p],
               sent_cut[p], uncertain[p], received_count[p], g_phy_pause_received(p), g_phy_pause_sent(p),
               g_phy_paused_total(p) / 1.0e6);
      $display("        counters: rx %0d fcs %0d runt %0d cut %0d rpc %0d other %0d | drop not_rpc %0d no_worker %0d port_down %0d headroom %0d reset %0d | tx %0d pause sent %0d received %0d | pages %0d depth %0d",
               counters[p][C_RX_FRAMES], counters[p][C_RX_FCS], counters[p][C_RX_RUNTS], counters[p][C_RX_CUT],
               counters[p][C_RX_RPC], counters[p][C_RX_OTHER], counters[p][C_DROP_NOT_RPC],
               counters[p][C_DROP_NO_WORKER], counters[p][C_DROP_PORT_DOWN], counters[p][C_DROP_HEADROOM],
               counters[p][C_DROP_RESET], counters[p][C_TX_FRAMES], counters[p][C_PAUSE_SENT],
               counters[p][C_PAUSE_RECEIVED], port_pages[p], port_depth[p]);

      // every frame on the wire is counted once by the MAC
      counted = longint'(counters[p][C_RX_FRAMES]) + longint'(counters[p][C_RX_FCS])
              + longint'(counters[p][C_RX_RUNTS]) + longint'(counters[p][C_RX_CUT]);
      if (counted < started[p] - slack || counted > started[p] + slack)
        tb_error($sformatf("port %0d: %0d frames on the wire, %0d counted by the MAC (good, FCS, runt, cut)%s", p,
                           started[p], counted, slack != 0 ? $sformatf(" within %0d", slack) : ""));

      // a frame whose end was lost with RXC may be counted good or cut
      slack += tail_cut[p];
      check_count(p, C_RX_FRAMES, sent_good[p], slack);
      check_count(p, C_RX_FCS, sent_bad_fcs[p], slack);
      check_count(p, C_RX_RUNTS, sent_runt[p], slack);
      check_count(p, C_RX_CUT, sent_cut[p], slack);
      check_count(p, C_DROP_NO_WORKER, no_worker[p], slack);
      check_count(p, C_DROP_NOT_RPC, not_rpc[p], slack);
      if (longint'(counters[p][C_RX_RPC]) + longint'(counters[p][C_RX_OTHER])
          + longint'(counters[p][C_DROP_HEADROOM]) != longint'(counters[p][C_RX_FRAMES]))
        tb_error($sformatf("port %0d: rx_rpc + rx_other + drop_headroom differs from rx_frames", p));

      // every frame not delivered is a counted drop
      if (missing[p] + slack < longint'(counters[p][C_DROP_PORT_DOWN]) + longint'(counters[p][C_DROP_RESET])
                               + longint'(counters[p][C_DROP_HEADROOM])
          || missing[p] > longint'(counters[p][C_DROP_PORT_DOWN]) + longint'(counters[p][C_DROP_RESET])
                          + longint'(counters[p][C_DROP_HEADROOM]) + slack)
        tb_error($sformatf("port %0d: %0d frames not delivered, counted drops port_down %0d reset %0d headroom %0d",
                           p, missing[p], counters[p][C_DROP_PORT_DOWN], counters[p][C_DROP_RESET],
                           counters[p][C_DROP_HEADROOM]));
      if (expect_no_headroom_drop && counters[p][C_DROP_HEADROOM] != 0)
        tb_error($sformatf("port %0d: %0d requests dropped for headroom from a client that obeys pause", p,
                           counters[p][C_DROP_HEADROOM]));
      if (expect_pause_everywhere && (counters[p][C_PAUSE_SENT] == 0 || g_phy_paused_total(p) == 0))
        tb_error($sformatf("port %0d: the switch never paused its client, so the headroom was not exercised", p));
      if (expect_no_port_down && counters[p][C_DROP_PORT_DOWN] != 0)
        tb_error($sformatf("port %0d: %0d drops for a down port with every port up", p,
                           counters[p][C_DROP_PORT_DOWN]));
      if (expect_no_reset_drop && counters[p][C_DROP_RESET] != 0)
        tb_error($sformatf("port %0d: %0d drops for an engine reset without one", p, counters[p][C_DROP_RESET]));

      check_count(p, C_TX_FRAMES, received_count[p] - tx_before_reset[p], slack);
      check_count(p, C_PAUSE_SENT, g_phy_pause_received(p) - pause_before_reset[p], slack != 0 ? 2 : 0);
      check_count(p, C_PAUSE_RECEIVED, g_phy_pause_sent(p) + control_pauses[p] - pause_sent_before_reset[p],
                  slack != 0 ? 2 : 0);
      // a frame cut on the wire by a clk_sys reset is expected inside its window
      begin
        longint bad = 0;
        for (int i = 0; i < g_phy_errors(p); i++)
          if (!excused_time(g_phy_error_time(p, i))) bad++;
        if (bad != 0)
          tb_error($sformatf("port %0d: %0d frames from the switch with bad framing or FCS, last: %s", p,
                             bad, g_phy_last_error(p)));
      end
      if (port_pages[p] != 0)
        tb_error($sformatf("port %0d: %0d buffer pages still held after the drain", p, port_pages[p]));
      if (port_depth[p] != 0)
        tb_error($sformatf("port %0d: egress queue depth %0d after the drain", p, port_depth[p]));
    end
    if (total_delivered == 0) tb_error("no frame was delivered");

    // frames still queued at a PHY after the drain never got onto the wire
    for (int p = 0; p < PORTS; p++)
      if (unsent_port[p] != 0)
        tb_error($sformatf("port %0d: %0d frames never left the client after the drain, client paused until %0.1f us",
                           p, unsent_port[p], g_phy_pause_until(p) / US));
    if (expect_pause_somewhere) begin
      longint paused_ports = 0;
      for (int p = 0; p < PORTS; p++) if (counters[p][C_PAUSE_SENT] != 0) paused_ports++;
      if (paused_ports == 0) tb_error("the switch paused no client, so the headroom was not exercised");
    end
    $display("frames: %0d delivered, %0d not delivered, %0d never left a PHY queue", total_delivered,
             total_missing, unsent);
  endtask

  // Counts taken at a clk_sys reset, which clears the switch counters
  longint tx_before_reset [PORTS];
  longint pause_before_reset [PORTS];
  longint pause_sent_before_reset [PORTS];

  initial
    for (int p = 0; p < PORTS; p++) begin
      tx_before_reset[p] = 0;
      pause_before_reset[p] = 0;
      pause_sent_before_reset[p] = 0;
    end

  // ==========================================================================
  // End of run
  // ==========================================================================
  bit finishing = 1'b0;

  task automatic finish_run();
    if (finishing) return;
    finishing = 1'b1;
    if (model_dec_q.size() + model_hrsp_q.size() + model_trace_q.size() != 0
        || rtl_dec_q.size() + rtl_hrsp_q.size() + rtl_trace_q.size() != 0)
      tb_error($sformatf("streams left over: model %0d %0d %0d, RTL %0d %0d %0d", model_dec_q.size(),
                         model_hrsp_q.size(), model_trace_q.size(), rtl_dec_q.size(), rtl_hrsp_q.size(),
                         rtl_trace_q.size()));
    $display("engine: %0d operations, %0d cut by resets, %0d decisions compared, %0d host responses, %0d trace records, %0d excused at resets",
             ops_accepted, ops_cut, stream_compared[0], stream_compared[1], stream_compared[2],
             stream_excused[0] + stream_excused[1] + stream_excused[2]);
    $display("requests: hit %0d new %0d new_stash %0d insert_fail %0d spill %0d move %0d repin %0d no_worker %0d pinned_full %0d quota %0d",
             outcome_count[0][0], outcome_count[0][1], outcome_count[0][2], outcome_count[0][3],
             outcome_count[0][4], outcome_count[0][5], outcome_count[0][6], outcome_count[0][7],
             outcome_count[0][8], outcome_count[0][9]);
    $display("responses: counted %0d stale %0d no_session %0d old_pin %0d, port events %0d",
             outcome_count[1][0], outcome_count[1][1], outcome_count[1][2], outcome_count[1][3], port_events);
    if (stream_compared[0] == 0) tb_error("no decision was compared with the model");
    sdram_summary();
    trace_access_report();
    stimulus_report();
    $display("top_tb: scenario %s seed %0d, %0d errors, simulated %0t", scenario, run_seed, errors, $time);
    if (errors == 0) $display("top_tb: PASS %s", scenario);
    else             $display("top_tb: FAIL %s", scenario);
    $finish;
  endtask

// ============================================================================
// top_tb_holds.svh : held session entries seen at the pins
// ============================================================================

  // ==========================================================================
  // Watched session
  // ==========================================================================
  // One session of client port 2 is followed through the engine boundary,
  // its answers kept at the worker until the scenario releases them. The
  // background traffic draws its own sessions, which never take its key.
  localparam int      HOLD_CLIENT    = 2;
  localparam realtime DECISION_LIMIT = 200 * US;

  function automatic string outcome_text(input int kind, input int outcome);
    string request_names [10] = '{"HIT", "NEW", "NEW_STASH", "INSERT_FAIL", "SPILL", "MOVE", "REPIN",
                                  "NO_WORKER", "PINNED_FULL", "QUOTA"};
    string response_names [4] = '{"COUNTED", "STALE_GEN", "NO_SESSION", "OLD_PIN"};
    if (kind == OP_REQUEST && outcome >= 0 && outcome < 10) return request_names[outcome];
    if (kind == OP_RESPONSE && outcome >= 0 && outcome < 4) return response_names[outcome];
    return $sformatf("%0d", outcome);
  endfunction

  task automatic watch_session(input logic [63:0] key);
    watched_key = key;
    watched.delete();
    watch_on = 1'b1;
    answer_kept[key] = 1'b1;
  endtask

  // The next decision of the watched session, held to its outcome and tag
  // pin epoch (none when negative)
  task automatic expect_decision(input int kind, input int outcome, input int pin_epoch, input string what);
    watched_t w;
    realtime  start;
    string    expected;
    start = $realtime;
    while (watched.size() == 0 && $realtime - start < DECISION_LIMIT) #(100_000);
    if (watched.size() == 0) begin
      tb_error($sformatf("%s: no decision within %0.0f us", what, DECISION_LIMIT / US));
      return;
    end
    w = watched.pop_front();
    expected = {outcome_text(kind, outcome), pin_epoch >= 0 ? $sformatf(" pin epoch %0d", pin_epoch) : ""};
    if (!w.traced)
      tb_error($sformatf("%s: decision %s without its trace record", what, decision_text(w.decision)));
    else if (w.kind != kind || int'(w.record.outcome) != outcome ||
             (pin_epoch >= 0 && int'(w.record.pin_epoch) != pin_epoch))
      tb_error($sformatf("%s: %s pin epoch %0d generation %0d, expected %s", what,
                         outcome_text(w.kind, int'(w.record.outcome)), w.record.pin_epoch, w.record.generation,
                         expected));
    else
      $display("%t %s: %s, worker %0d generation %0d pin epoch %0d", $time, what,
               outcome_text(w.kind, int'(w.record.outcome)), w.record.worker, w.record.generation,
               w.record.pin_epoch);
  endtask

  // Waits until the worker holds the given number of the session's answers
  task automatic wait_kept(input logic [63:0] key, input int count, input string what);
    realtime start;
    start = $realtime;
    while ((!kept_answers.exists(key) || kept_answers[key].size() < count) && $realtime - start < DECISION_LIMIT)
      #(100_000);
    if (!kept_answers.exists(key) || kept_answers[key].size() < count)
      tb_error($sformatf("%s: the worker holds fewer than %0d answers of session %h", what, count, key));
  endtask

  // ==========================================================================
  // Reset pin with a request in flight
  // ==========================================================================
  // The first request of the session is counted with label 1 at generation
  // 0, and its answer is kept at the worker. The reset pin is pressed for 1
  // to 5 us in mid-traffic. The clients stop sending new requests when it is
  // pressed and start again once the switch is up and set up again, and the
  // frames on the wire in between are excused. The generations restart at 0,
  // so the kept answer carries the current generation of its worker, and
  // the pin loads the insert hold with 100: the second request inserts the
  // session held, the kept answer finds OLD_PIN, and with THRESHOLD 0 the
  // third request spills with the second in flight.
  task automatic scenario_pin_reset_in_flight();
    logic [63:0] key;
    realtime     width;
    realtime     pressed;
    logic [31:0] value;

    expect_no_port_down = 1'b0;
    expect_no_reset_drop = 1'b0;
    key = new_key(HOLD_CLIENT);
    watch_session(key);
    traffic(64, 30);
    #(20 * US);
    send_request(HOLD_CLIENT, key);
    expect_decision(OP_REQUEST, RQ_NEW, 1, "first request");
    wait_kept(key, 1, "first request");
    #(length_us(20, 200));

    // pin pressed with no host command on its way
    while (host_jobs_done != host_jobs_queued) #(100_000);
    width = 1 * US + real'(draw(STREAM_HOST) % 4_000_001);
    pressed = $realtime;
    counter_from = pressed - 30 * US;
    excuse_from.push_back(pressed - 30 * US);
    snapshot_before_sys_reset();
    rst_button_n = 1'b0;
    for (int p = 0; p < PORTS; p++) generate_on[p] = 1'b0;
    #(width);
    rst_button_n = 1'b1;
    $display("%t reset pin pressed for %0.3f us", $time, width / US);

    // the switch comes up again and is set up as after power-up
    #(10 * US);
    while (led_link != 8'hFF && $realtime - pressed < 2000 * US) #(1 * US);
    if (led_link != 8'hFF) begin
      tb_error($sformatf("ports up %b within 2 ms of the reset pin", led_link));
      return;
    end
    while (!led_status[1] && $realtime - pressed < 2000 * US) #(1 * US);
    if (!led_status[1]) begin
      tb_error("engine not running within 2 ms of the reset pin");
      return;
    end
    reg_read(32'h0000, value);
    if (value != 32'h5250_5357) tb_error($sformatf("ID register %h after the reset pin", value));
    configure_ports();
    reg_read(ADDR_THRESHOLD, value);
    if (value != 64) tb_error($sformatf("THRESHOLD %0d after the reset pin, reset value 64", value));
    $display("%t switch up and set up %0.1f us after the reset pin", $time, ($realtime - pressed) / US);
    excuse_to.push_back($realtime);
    traffic(64, 30);
    #(10 * US);

    send_request(HOLD_CLIENT, key);
    expect_decision(OP_REQUEST, RQ_NEW, 0, "second request, after the reset pin");
    wait_kept(key, 2, "second request");
    release_answer(key, 1'b0);
    expect_decision(OP_RESPONSE, RS_OLD_PIN, 1, "answer to the first request");
    reg_write(ADDR_THRESHOLD, 0);
    send_request(HOLD_CLIENT, key);
    expect_decision(OP_REQUEST, RQ_SPILL, 0, "third request, with the second in flight");
    wait_kept(key, 2, "third request");
    release_answer(key, 1'b0);
    expect_decision(OP_RESPONSE, RS_OLD_PIN, 0, "answer to the second request");
    release_answer(key, 1'b0);
    expect_decision(OP_RESPONSE, RS_OLD_PIN, 0, "answer to the third request");
    #(length_us(30, 300));
  endtask

  // ==========================================================================
  // Session inserted after a QUOTA dispatch
  // ==========================================================================
  // Client port 2 sends no background traffic. At SESSION_QUOTA 0 the first
  // request of the session is dispatched without an entry (QUOTA, label 0)
  // and its answer is kept at the worker. With the quota back at its reset
  // value the second request inserts the session within 100 epochs of that
  // dispatch, so the entry is held. Its answer finds OLD_PIN, and with
  // THRESHOLD 0 the third request spills with the first one still in flight.
  task automatic scenario_quota_pin_hold();
    logic [63:0] key;

    key = new_key(HOLD_CLIENT);
    watch_session(key);
    traffic(64, 30);
    generate_on[HOLD_CLIENT] = 1'b0;
    #(20 * US);

    reg_write(ADDR_SESSION_QUOTA + HOLD_CLIENT, 0);
    send_request(HOLD_CLIENT, key);
    expect_decision(OP_REQUEST, RQ_QUOTA, 0, "first request, at quota 0");
    wait_kept(key, 1, "first request");
    reg_write(ADDR_SESSION_QUOTA + HOLD_CLIENT, QUOTA_RESET);
    #(length_us(20, 200));

    send_request(HOLD_CLIENT, key);
    expect_decision(OP_REQUEST, RQ_NEW, 0, "second request, at the reset quota");
    wait_kept(key, 2, "second request");
    release_answer(key, 1'b1);
    expect_decision(OP_RESPONSE, RS_OLD_PIN, 0, "answer to the second request");
    reg_write(ADDR_THRESHOLD, 0);
    send_request(HOLD_CLIENT, key);
    expect_decision(OP_REQUEST, RQ_SPILL, 0, "third request, with the first in flight");
    wait_kept(key, 2, "third request");
    release_answer(key, 1'b0);
    expect_decision(OP_RESPONSE, RS_OLD_PIN, 0, "answer to the first request");
    release_answer(key, 1'b0);
    expect_decision(OP_RESPONSE, RS_OLD_PIN, 0, "answer to the third request");
    #(length_us(30, 300));
  endtask

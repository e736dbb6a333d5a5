// ============================================================================
// engine_tb_scenarios.svh : named engine test scenarios
// ============================================================================

  // ==========================================================================
  // Waiting
  // ==========================================================================
  task automatic wait_cycles(input longint cycles);
    repeat (cycles) @(posedge clk_engine);
    #(100);
  endtask

  task automatic wait_frames(input longint frames);
    wait_cycles(4 * frames);
  endtask

  function automatic longint pick(input longint short_value, input longint full_value);
    return full_length ? full_value : short_value;
  endfunction

  // ==========================================================================
  // Bring-up
  // ==========================================================================
  int engine_resets = 0;

  task automatic set_ports(input logic [7:0] up, input logic [7:0] overload);
    @(posedge clk_sys);
    #(200);
    port_up_sys = up;
    port_overload_sys = overload;
  endtask

  // Pin reset of everything, then the initialization pass. The ports come up
  // while the pass runs, so the first port events follow frame 0.
  task automatic start_engine();
    logic [31:0] value;
    config_defaults();
    u_bridge.drift_step_ppm = 0.01 * real'(1 + tb_random(RANDOM_SCENARIO) % 5);
    u_bridge.rxf_gap_percent = 10;
    u_bridge.txe_busy_percent = 20;
    shadow_seed[0] = HASH_SEED0_DEFAULT;
    shadow_seed[1] = HASH_SEED1_DEFAULT;
    hold_clear_due = !keep_insert_hold;
    pin_reset_pending = 1'b1;
    engine_reset_hold = 8;
    wait_cycles(12);
    expand_matrix(0, shadow_seed[0]);
    expand_matrix(1, shadow_seed[1]);
    set_ports(8'hFF, 8'h00);
    wait_running(9000);
    wait_frames(16);
    config_read(32'h0000, value);
    if (value != 32'h52505357) tb_error($sformatf("ID register %h", value));
    config_read(int'(REG_ENGINE_ID), value);
    if (value != ENGINE_ID_VALUE) tb_error($sformatf("ENGINE_ID register %h", value));
  endtask

  task automatic wait_running(input int limit);
    int waited = 0;
    while (!running && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (!running) tb_error($sformatf("engine not running %0d cycles after reset", limit));
  endtask

  // Engine domain reset alone, driven in step with the model. A request is
  // queued while the reset is held, so one is offered from the first cycle
  // after it ends.
  task automatic engine_reset(input int cycles, input bit offer = 1'b1);
    longint offered;
    offered = ops_at_release;
    engine_reset_hold = cycles;
    engine_resets++;
    wait_cycles(1);
    if (offer) push_request(next_key(), -1);
    wait_cycles(cycles);
    if (offer && ops_at_release == offered)
      tb_error("no packet operation offered in the first cycle after the engine reset");
  endtask

  // Reset pin alone, held low for the given cycles. The pin clears the
  // registers, so the bench's copies go back to their reset values. The
  // insert hold that it loads is kept.
  task automatic pin_reset(input int cycles);
    config_defaults();
    shadow_seed[0] = HASH_SEED0_DEFAULT;
    shadow_seed[1] = HASH_SEED1_DEFAULT;
    engine_resets++;
    pin_reset_pending = 1'b1;
    engine_reset_hold = cycles - 1;
    wait_cycles(cycles + 1);
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================
  longint unsigned key_seed = 64'd77;
  longint unsigned key_index = 0;
  longint unsigned pool [$];
  int              pool_limit = 512;
  int              new_every = 0;
  int              hit_percent = 0;
  int              queue_limit = 2;
  bit              hold_ops = 1'b0;

  function automatic longint unsigned next_key();
    return em_key(key_seed, key_index++);
  endfunction

  function automatic void push_request(input longint unsigned key, input int expect_outcome);
    queued_op_t next;
    next.op = '0;
    next.op.kind = OP_REQUEST;
    next.op.key = key;
    next.op.port = 3'(key[2:0] ^ key[40:38]);
    next.ledger_id = -1;
    next.expect_outcome = expect_outcome;
    op_queue.push_back(next);
  endfunction

  // Traffic wakes later in the cycle than the other scenario processes, so
  // its requests queue behind theirs whatever order the scheduler takes.
  task automatic traffic(input longint frames);
    longint unsigned key;
    for (longint f = 0; f < frames; f++) begin
      // The simulator leaves a timed loop at a continue, so none is used.
      repeat (4) @(posedge clk_engine);
      #(200);
      if (op_queue.size() <= queue_limit) begin
        if (new_every != 0 && f % new_every == 0) begin
          key = next_key();
          push_request(key, -1);
          pool.push_back(key);
          if (pool.size() > pool_limit) void'(pool.pop_front());
        end else if (pool.size() != 0 && (tb_random(RANDOM_TRAFFIC) % 100) < hit_percent) begin
          push_request(pool[tb_random(RANDOM_TRAFFIC) % pool.size()], -1);
        end
      end
    end
  endtask

  // Waits until every operation offered so far is decided and every
  // scheduled response has been sent and decided.
  task automatic drain(input longint limit_frames);
    longint waited = 0;
    for (int p = 0; p < PORTS; p++) if (hold_port[p]) release_port(p, 64);
    while ((op_queue.size() != 0 || op_presented || model_pending.size() != 0 ||
            release_bucket.num() != 0) && waited < limit_frames) begin
      wait_frames(16);
      waited += 16;
    end
    if (waited >= limit_frames)
      tb_error($sformatf("traffic not drained after %0d frames: %0d queued, %0d pending, %0d scheduled",
                         limit_frames, op_queue.size(), model_pending.size(), release_bucket.num()));
    wait_frames(16);
  endtask

  // ==========================================================================
  // End of every test
  // ==========================================================================
  task automatic finish_run();
    logic [31:0] value;
    logic [31:0] expected;
    drain(pick(40000, 200000));
    audit_table("final");
    if (engine_resets == 0) begin
      // counters against the testbench's own tally of outcomes
      check_counter(CNT_REQUESTS, outcome_total(0));
      check_counter(CNT_RESPONSES, outcome_total(1));
      check_counter(CNT_HITS, outcome_count[0][RQ_HIT]);
      check_counter(CNT_INSERTS, outcome_count[0][RQ_NEW] + outcome_count[0][RQ_NEW_STASH]);
      check_counter(CNT_INSERTS_STASH, outcome_count[0][RQ_NEW_STASH]);
      check_counter(CNT_INSERT_FAILS, outcome_count[0][RQ_INSERT_FAIL]);
      check_counter(CNT_SPILLS, outcome_count[0][RQ_SPILL]);
      check_counter(CNT_MOVES, outcome_count[0][RQ_MOVE]);
      check_counter(CNT_REPINS, outcome_count[0][RQ_REPIN]);
      check_counter(CNT_NO_WORKER, outcome_count[0][RQ_NO_WORKER]);
      check_counter(CNT_STALE_RESPONSES, outcome_count[1][RS_STALE_GEN]);
      check_counter(CNT_OLD_PIN_RESPONSES, outcome_count[1][RS_OLD_PIN]);
      check_counter(CNT_NO_SESSION, outcome_count[1][RS_NO_SESSION]);
      check_counter(CNT_LOST_COUNTS, -1);
      check_counter(CNT_PORT_EVENTS, port_records);
    end
    show_counters();
    config_read(int'(REG_OCCUPANCY), value);
    config_read(int'(REG_FIRST_FAIL_FILL), value);
    config_read(int'(REG_ENGINE_STATUS), value);
    if (value[0] != 1'b1) tb_error($sformatf("ENGINE_STATUS %h at the end", value));
    wait_frames(32);
    digest_close();
    check_session_registers(engine_resets == 0);
  endtask

  // SESSIONS and QUOTA_REFUSED through the host port. The host response
  // stream holds the RTL to the model, and the values are held to the
  // testbench's own count here.
  task automatic check_session_registers(input bit counters_kept);
    logic [31:0] value;
    string       text = "sessions:";
    int          sessions;
    for (int p = 0; p < PORTS; p++) begin
      read_sessions(p, sessions);
      text = {text, $sformatf(" %0d", sessions)};
    end
    text = {text, ", refused:"};
    for (int p = 0; p < PORTS; p++) begin
      config_read(TB_REG_QUOTA_REFUSED + p, value);
      text = {text, $sformatf(" %0d", value)};
`ifndef ENGINE_TB_RELEASE1
      if (counters_kept && value != 32'(quota_refused[p]))
        tb_error($sformatf("QUOTA_REFUSED[%0d] reads %0d, the decisions give %0d", p, value, quota_refused[p]));
`endif
    end
    $display("%s", text);
  endtask

  // The counters of release 1, at 0x0410 to 0x0423. QUOTA_REFUSED is read
  // apart, after the release 1 part of every run.
  localparam int ENGINE_COUNTERS = 20;

  string counter_names [ENGINE_COUNTERS] = '{"REQUESTS", "RESPONSES", "HITS", "INSERTS", "INSERTS_STASH",
      "INSERT_FAILS", "SPILLS", "MOVES", "REPINS", "NO_WORKER", "STALE_RESPONSES", "OLD_PIN_RESPONSES",
      "NO_SESSION_RESPONSES", "EVICTIONS", "LOST_COUNTS", "ECC_CORRECTED", "ECC_UNCORRECTABLE",
      "MOVER_STEPS", "PORT_EVENTS", "SWEEP_PASSES"};

  task automatic show_counters();
    logic [31:0] value;
    string       text = "counters:";
    for (int i = 0; i < ENGINE_COUNTERS; i++) begin
      config_read(int'(REG_COUNTERS) + i, value);
      text = {text, $sformatf(" %s %0d", counter_names[i], value)};
    end
    $display("%s", text);
  endtask

  function automatic longint outcome_total(input int kind);
    longint total = 0;
    for (int i = 0; i < 16; i++) total += outcome_count[kind][i];
    return total;
  endfunction

  // Reads a counter through the host port. A negative expectation only
  // compares the host value with the model's, which the host response
  // stream does anyway.
  task automatic check_counter(input int index, input longint expected);
    logic [31:0] value;
    config_read(int'(REG_COUNTERS) + index, value);
    if (expected >= 0 && value != 32'(expected))
      tb_error($sformatf("counter %0d reads %0d, the decisions give %0d", index, value, expected));
  endtask

  // ==========================================================================
  // Scenarios
  // ==========================================================================
  task automatic test_insert_storm();
    longint frames = 0;
    config_write(int'(REG_EPOCH_FRAMES), 24'hFFFFFF);
    resp_delay_min = 50;
    resp_delay_max = 400;
    new_every = 1;
    pool_limit = 64;
    queue_limit = 1;
    while (outcome_count[0][RQ_INSERT_FAIL] == 0 && frames < 40000) begin
      traffic(1000);
      frames += 1000;
      if (frames % 4000 == 0) audit_table($sformatf("storm %0d", frames));
    end
    if (outcome_count[0][RQ_INSERT_FAIL] == 0) tb_error("no insert failed in the storm");
    traffic(pick(300, 60000));
    new_every = 0;
    read_fill();
  endtask

  task automatic read_fill();
    logic [31:0] fill;
    logic [31:0] frame;
    config_read(int'(REG_FIRST_FAIL_FILL), fill);
    config_read(int'(REG_FIRST_FAIL_FRAME), frame);
    if (fill != em_reg(model, int'(REG_FIRST_FAIL_FILL)))
      tb_error($sformatf("FIRST_FAIL_FILL RTL %h model %h", fill, em_reg(model, int'(REG_FIRST_FAIL_FILL))));
    if (frame != em_reg(model, int'(REG_FIRST_FAIL_FRAME)))
      tb_error($sformatf("FIRST_FAIL_FRAME RTL %0d model %0d", frame, em_reg(model, int'(REG_FIRST_FAIL_FRAME))));
    $display("FILL key_seed=%0d fill_rtl=%0d latched=%0d frame_rtl=%0d fill_model=%0d frame_model=%0d",
             key_seed, fill[14:0], fill[31], frame, em_reg(model, int'(REG_FIRST_FAIL_FILL)) & 32'h7FFF,
             em_reg(model, int'(REG_FIRST_FAIL_FRAME)));
  endtask

  task automatic test_trickle_inserts();
    config_write(int'(REG_EPOCH_FRAMES), 24'hFFFFFF);
    new_every = 16;
    hit_percent = 40;
    pool_limit = 256;
    for (int part = 0; part < pick(3, 200); part++) begin
      traffic(1000);
      audit_table($sformatf("trickle %0d", part));
    end
  endtask

  task automatic test_evict_race();
    config_write(int'(REG_EPOCH_FRAMES), 1024);
    config_write(int'(REG_IDLE_LIMIT), 2);
    config_write(int'(REG_RESP_TIMEOUT), 12);
    resp_delay_min = 10;
    resp_delay_max = 300;
    pool_limit = 300;
    new_every = 6;
    hit_percent = 60;
    traffic(2000);
    // requests now rarer than the idle limit for many sessions
    new_every = 40;
    hit_percent = 25;
    for (int part = 0; part < pick(5, 120); part++) begin
      traffic(4000);
      audit_table($sformatf("evict %0d", part));
    end
    check_counter_above(CNT_EVICTIONS, 0, "evictions");
  endtask

  task automatic check_counter_above(input int index, input int minimum, input string what);
    logic [31:0] value;
    config_read(int'(REG_COUNTERS) + index, value);
    if (value <= minimum) tb_error($sformatf("scenario reached only %0d %s", value, what));
  endtask

  task automatic test_overload_spill();
    config_write(int'(REG_EPOCH_FRAMES), 24'hFFFFFF);
    config_write(int'(REG_THRESHOLD), 3);
    resp_delay_min = 100;
    resp_delay_max = 900;
    pool_limit = 48;
    new_every = 8;
    hit_percent = 90;
    traffic(1500);
    set_ports(8'hFF, 8'b0010_0100);
    traffic(pick(1500, 40000));
    audit_table("overload 1");
    set_ports(8'hFF, 8'b1000_0001);
    traffic(pick(1500, 40000));
    set_ports(8'hFF, 8'b0111_1110);
    traffic(pick(1000, 30000));
    set_ports(8'hFF, 8'h00);
    traffic(500);
    if (outcome_count[0][RQ_SPILL] == 0 || outcome_count[0][RQ_MOVE] == 0)
      tb_error($sformatf("scenario reached %0d spills and %0d moves", outcome_count[0][RQ_SPILL],
                         outcome_count[0][RQ_MOVE]));
  endtask

  // Every healthy worker on an overloaded port: new sessions and re-pins go
  // to a healthy worker, spills and moves find none, and only a request with
  // no healthy worker is dropped.
  task automatic test_overload_all();
    int fallback_new;
    int fallback_repin;
    int pinned_full;
    config_write(int'(REG_EPOCH_FRAMES), 24'hFFFFFF);
    config_write(int'(REG_THRESHOLD), 3);
    resp_delay_min = 50;
    resp_delay_max = 600;
    pool_limit = 200;
    new_every = 4;
    hit_percent = 85;
    traffic(1500);

    // every port overloaded
    fallback_new = outcome_count[0][RQ_NEW] + outcome_count[0][RQ_NEW_STASH];
    pinned_full = outcome_count[0][RQ_PINNED_FULL];
    set_ports(8'hFF, 8'hFF);
    traffic(pick(2000, 40000));
    audit_table("every port overloaded");
    fallback_new = outcome_count[0][RQ_NEW] + outcome_count[0][RQ_NEW_STASH] - fallback_new;
    pinned_full = outcome_count[0][RQ_PINNED_FULL] - pinned_full;

    // ports 0 to 4 down and the others overloaded, so re-pins fall back too
    fallback_repin = outcome_count[0][RQ_REPIN];
    set_ports(8'b1110_0000, 8'hFF);
    traffic(pick(2000, 40000));
    fallback_repin = outcome_count[0][RQ_REPIN] - fallback_repin;

    // one healthy worker, on an overloaded port
    for (int w = 0; w < WORKERS; w++) if (w != 45) set_worker(w, 1'b0, w / 8);
    traffic(pick(1500, 20000));
    for (int w = 0; w < WORKERS; w++) if (w != 45) set_worker(w, 1'b1, w / 8);
    audit_table("one healthy worker");

    if (outcome_count[0][RQ_NO_WORKER] != 0)
      tb_error($sformatf("%0d no-worker drops with a healthy worker", outcome_count[0][RQ_NO_WORKER]));
    if (fallback_new == 0 || fallback_repin == 0 || pinned_full == 0)
      tb_error($sformatf("scenario reached %0d new sessions, %0d re-pins and %0d pinned-full requests on overloaded ports",
                         fallback_new, fallback_repin, pinned_full));

    // no healthy worker at all
    set_ports(8'h00, 8'hFF);
    traffic(pick(1000, 10000));
    if (outcome_count[0][RQ_NO_WORKER] == 0) tb_error("no request dropped without a healthy worker");
    set_ports(8'hFF, 8'h00);
    traffic(500);
  endtask

  task automatic test_responses_held();
    config_write(int'(REG_EPOCH_FRAMES), 24'hFFFFFF);
    config_write(int'(REG_THRESHOLD), 40);
    resp_delay_min = 5;
    resp_delay_max = 60;
    pool_limit = 128;
    new_every = 10;
    hit_percent = 80;
    for (int round = 0; round < pick(3, 60); round++) begin
      for (int p = 0; p < PORTS; p++) hold_port[p] = 1'b1;
      traffic(800);
      for (int p = 0; p < PORTS; p++) release_port(p, 400);
      traffic(800);
      audit_table($sformatf("held %0d", round));
    end
  endtask

  // A flap of one port with the responses of its workers held at the
  // workers until the link is back.
  task automatic test_link_flap(input longint flap_cycles);
    config_write(int'(REG_EPOCH_FRAMES), 24'hFFFFFF);
    resp_delay_min = 50;
    resp_delay_max = 600;
    pool_limit = 200;
    new_every = 8;
    hit_percent = 85;
    traffic(2000);
    for (int round = 0; round < pick(1, 8); round++) begin
      hold_port[3] = 1'b1;
      traffic(200);
      set_ports(8'b1111_0111, 8'h00);
      traffic(flap_cycles / 4);
      set_ports(8'hFF, 8'h00);
      traffic(100);
      release_port(3, 300);
      traffic(1500);
      audit_table($sformatf("flap %0d", round));
    end
    if (outcome_count[0][RQ_REPIN] == 0 || outcome_count[1][RS_STALE_GEN] == 0)
      tb_error($sformatf("scenario reached %0d re-pins and %0d stale responses",
                         outcome_count[0][RQ_REPIN], outcome_count[1][RS_STALE_GEN]));
  endtask

  // One healthy worker, then none: by disabling workers, then by ports.
  task automatic test_few_workers(input int keep);
    config_write(int'(REG_EPOCH_FRAMES), 24'hFFFFFF);
    resp_delay_min = 20;
    resp_delay_max = 200;
    pool_limit = 64;
    new_every = 4;
    hit_percent = 70;
    traffic(500);
    for (int w = 0; w < WORKERS; w++)
      if (w != 37 || keep == 0) set_worker(w, 1'b0, w / 8);
    wait_frames(8);
    traffic(pick(2000, 50000));
    audit_table("few workers");
    if (keep != 0 && outcome_count[0][RQ_REPIN] == 0) tb_error("no session re-pinned to the one worker");
    if (keep == 0 && outcome_count[0][RQ_NO_WORKER] == 0) tb_error("no request dropped without a worker");
    // all enabled again, then every port down
    for (int w = 0; w < WORKERS; w++) set_worker(w, 1'b1, w / 8);
    traffic(500);
    set_ports(keep != 0 ? 8'b0001_0000 : 8'h00, 8'h00);
    traffic(pick(1500, 30000));
    set_ports(8'hFF, 8'h00);
    traffic(500);
  endtask

  // One session driven past count saturation with every response held.
  task automatic test_hot_session();
    longint unsigned key;
    entry_t          entry;
    int              place;
    config_write(int'(REG_EPOCH_FRAMES), 24'hFFFFFF);
    config_write(int'(REG_THRESHOLD), 16'hFFFF);
    key = next_key();
    for (int p = 0; p < PORTS; p++) hold_port[p] = 1'b1;
    queue_limit = 1;
    for (longint i = 0; i < 16383 + pick(300, 3000); i++) begin
      while (op_queue.size() > 1) wait_frames(1);
      push_request(key, i == 0 ? RQ_NEW : -1);
      if (i % 4096 == 4095) audit_table($sformatf("hot %0d", i));
    end
    wait_frames(64);
    // held at the count limit
    if (!model_lookup(key, entry, place) || entry.pin_epoch != 2'd0 || entry.current != '0 || entry.older != '0)
      tb_error($sformatf("hot session %s after saturation", entry_text(entry)));
    // every response back, with the entry held and the pin fixed
    for (int p = 0; p < PORTS; p++) release_port(p, 20000);
    config_write(int'(REG_THRESHOLD), 64);
    for (int i = 0; i < pick(2000, 20000); i++) begin
      while (op_queue.size() > 4) wait_frames(1);
      push_request(key, -1);
      wait_frames(8);
    end
    drain(100000);
    if (!model_lookup(key, entry, place) || entry.pin_epoch != 2'd0 || entry.current != '0 || entry.older != '0)
      tb_error($sformatf("hot session %s after its responses", entry_text(entry)));
    if (outcome_count[0][RQ_MOVE] != 0) tb_error("the pin of the saturated session moved");
  endtask

  // Seed writes in mid-traffic change nothing until the next engine reset.
  task automatic test_seed_write();
    longint unsigned older [$];
    int              early_new;
    config_write(int'(REG_EPOCH_FRAMES), 24'hFFFFFF);
    pool_limit = 256;
    new_every = 8;
    hit_percent = 80;
    traffic(2000);
    older = pool;
    early_new = outcome_count[0][RQ_NEW] + outcome_count[0][RQ_NEW_STASH];
    fork
      traffic(pick(2000, 40000));
      begin
        config_write(int'(REG_HASH_SEED0), 32'h1234_5678);
        config_write(int'(REG_HASH_SEED1), 32'h0BAD_F00D);
        config_write(int'(REG_DRAW_SEED), 32'h5EED_0001);
      end
    join
    // no older session may have become new
    new_every = 0;
    hit_percent = 0;
    foreach (older[i]) if (i % 4 == 0) push_request(older[i], RQ_HIT);
    drain(20000);
    audit_table("seeds written");
    // the engine reset applies them
    engine_reset(6);
    wait_running(9000);
    wait_frames(16);
    for (int i = 0; i < 8; i++)
      if (em_hash(model, 0, older[i]) != tb_hash(0, older[i]))
        tb_error($sformatf("model hash of %h after the reset ignores the new seed", older[i]));
    foreach (older[i]) if (i % 8 == 0) push_request(older[i], RQ_NEW);
    new_every = 8;
    hit_percent = 60;
    traffic(pick(2000, 40000));
    audit_table("seeds applied");
  endtask

  // Few rows, many keys: groups of keys that share both rows, one row or
  // none, so that packet operations, mover steps, sweeper steps and host
  // reads meet on the same rows at every pipeline distance.
  task automatic test_collide();
    longint unsigned base;
    longint unsigned key;
    int              way;
    logic [99:0]     entry;
    logic [7:0]      table_status;
    logic [7:0]      kick;
    byte unsigned    status;
    config_write(int'(REG_EPOCH_FRAMES), 1024);
    config_write(int'(REG_IDLE_LIMIT), 1);
    config_write(int'(REG_RESP_TIMEOUT), 6);
    build_null_keys();
    pool.delete();
    for (int group = 0; group < 4; group++) begin
      base = next_key();
      for (int j = 0; j < 3; j++) pool.push_back(base ^ null_keys[(group * 3 + j) % null_keys.size()]);
      for (int j = 0; j < 2; j++) pool.push_back(key_for_row(0, next_key(), tb_hash(0, base)));
      for (int j = 0; j < 2; j++) pool.push_back(key_for_row(1, next_key(), tb_hash(1, base)));
    end
    pool_limit = pool.size();
    resp_delay_min = 1;
    resp_delay_max = 40;
    resp_never_percent = 1;
    new_every = 0;
    hit_percent = 85;
    queue_limit = 3;
    for (int part = 0; part < pick(8, 150); part++) begin
      fork
        traffic(4000);
        for (int i = 0; i < 40; i++) begin
          wait_frames(90);
          way = tb_random(RANDOM_SCENARIO) % 2;
          key = pool[tb_random(RANDOM_SCENARIO) % pool.size()];
          host_table_read({2'(way), 1'b0, 13'(tb_hash(0, key))}, entry, table_status, kick, status);
          host_table_read({2'd2, 11'd0, 3'(tb_random(RANDOM_SCENARIO) % 8)}, entry, table_status, kick, status);
        end
      join
      audit_table($sformatf("collide %0d", part));
    end
  endtask

  // Everything at once: traffic with ageing, and at random times port flaps
  // with held responses, overloads, worker and threshold changes, table
  // reads, stalls, and resets of the engine or of the host port.
  task automatic test_mixed();
    int          port;
    int          worker;
    int          way;
    int          row;
    logic [7:0]  overload;
    logic [99:0] entry;
    logic [7:0]  table_status;
    logic [7:0]  kick;
    byte unsigned status;
    config_write(int'(REG_EPOCH_FRAMES), 1024);
    config_write(int'(REG_IDLE_LIMIT), 3);
    config_write(int'(REG_RESP_TIMEOUT), 24);
    config_write(int'(REG_THRESHOLD), 12);
    resp_delay_min = 5;
    resp_delay_max = 800;
    pool_limit = 300;
    new_every = 6;
    hit_percent = 75;
    queue_limit = 3;
    for (int round = 0; round < pick(40, 400); round++) begin
      fork
        traffic(1500);
        begin
          case (tb_random(RANDOM_SCENARIO) % 9)
            0: begin
              port = tb_random(RANDOM_SCENARIO) % PORTS;
              hold_port[port] = 1'b1;
              set_ports(port_up_sys & ~(8'd1 << port), port_overload_sys);
              wait_frames(500 + tb_random(RANDOM_SCENARIO) % 5000);
              set_ports(port_up_sys | (8'd1 << port), port_overload_sys);
              wait_frames(50);
              release_port(port, 400);
            end
            1: begin
              overload = 8'(tb_random(RANDOM_SCENARIO));
              overload &= 8'(tb_random(RANDOM_SCENARIO));
              set_ports(port_up_sys, overload);
              wait_frames(200 + tb_random(RANDOM_SCENARIO) % 1000);
              set_ports(port_up_sys, 8'h00);
            end
            2: begin
              worker = tb_random(RANDOM_SCENARIO) % WORKERS;
              set_worker(worker, 1'b0, worker / 8);
              wait_frames(300 + tb_random(RANDOM_SCENARIO) % 1000);
              set_worker(worker, 1'b1, worker / 8);
            end
            3: config_write(int'(REG_THRESHOLD), 2 + tb_random(RANDOM_SCENARIO) % 40);
            4: for (int i = 0; i < 10; i++) begin
              way = tb_random(RANDOM_SCENARIO) % 3;
              row = tb_random(RANDOM_SCENARIO) % (i % 3 == 2 ? 8 : ROWS);
              host_table_read({2'(way), 11'd0, 3'd0} | 16'(row), entry, table_status, kick, status);
            end
            5: begin
              stall_random = 1'b1;
              wait_frames(300 + tb_random(RANDOM_SCENARIO) % 800);
              stall_random = 1'b0;
            end
            6: if (tb_random(RANDOM_SCENARIO) % 3 == 0) begin
              engine_reset(3 + tb_random(RANDOM_SCENARIO) % 4);
              wait_running(9000);
            end
            7: if (tb_random(RANDOM_SCENARIO) % 3 == 0) begin
              host_reset_request = 1'b1;
              #(2_000_000 + tb_random(RANDOM_SCENARIO) % 3_000_000);
              host_reset_request = 1'b0;
            end
            default: wait_frames(100);
          endcase
        end
      join
      if (round % 4 == 3) audit_table($sformatf("mixed %0d", round));
    end
    set_ports(8'hFF, 8'h00);
  endtask

  // Responses slower than the idle limit, and some slower than the timeout.
  task automatic test_slow_responses();
    config_write(int'(REG_EPOCH_FRAMES), 1024);
    config_write(int'(REG_IDLE_LIMIT), 2);
    config_write(int'(REG_RESP_TIMEOUT), 5);
    resp_delay_min = 2500;
    resp_delay_max = 8000;
    pool_limit = 120;
    new_every = 20;
    hit_percent = 10;
    for (int part = 0; part < pick(5, 60); part++) begin
      traffic(4000);
      audit_table($sformatf("slow %0d", part));
    end
    if (older_label_counts == 0) tb_error("no response was counted by its older label");
  endtask

  // Entry of a session read through the host port, from the way row or
  // stash slot that holds its key. The fields are taken from the data bits
  // as the entry format places them: pin epoch 22:21, current count 20:14,
  // older count 13:7.
  typedef struct {
    bit found;
    int pin_epoch;
    int current;
    int older;
  } session_entry_t;

  task automatic read_session_entry(input longint unsigned key, output session_entry_t entry);
    logic [99:0]  data;
    logic [7:0]   table_status;
    logic [7:0]   kick;
    byte unsigned status;
    int           location;
    entry = '{1'b0, 0, 0, 0};
    for (int place = 0; place < 2 + STASH_SLOTS && !entry.found; place++) begin
      location = place < 2 ? {place[1:0], 1'b0, 13'(tb_hash(place, key))} : 'h8000 + place - 2;
      host_table_read(location, data, table_status, kick, status);
      if (status != 0) tb_error($sformatf("table read of %h: status %0d", location, status));
      else if (!table_status[1] && data[99] && data[98:35] == key)
        entry = '{1'b1, int'(data[22:21]), int'(data[20:14]), int'(data[13:7])};
    end
  endtask

  // A busy session whose first response was lost. Its requests come every
  // 250 to 500 frames and are answered 12 to 50 frames later, so it is never
  // idle. The count is read whenever nothing is in flight. With R the
  // response timeout and P the longest time between two sweeper visits of a
  // row, in epochs, the lost count must be found and the entry held from
  // 2R + 2P epochs after the loss until the hold of 100 epochs can end, and
  // the counts must be 0 from 3R + 100 + 4P epochs on. In between, a count
  // read may only be 0 or, after the release, the older count 127.
  task automatic test_busy_lost_response();
    longint unsigned key;
    session_entry_t  entry;
    longint          lost_cycle;
    longint          next_cycle;
    longint          frames;
    longint          held_from;
    longint          held_until;
    longint          counted_from;
    int              sweep_epochs;
    int              requests = 0;
    int              reads = 0;
    int              held_reads = 0;
    int              counted_reads = 0;
    logic [31:0]     value;
    config_write(int'(REG_EPOCH_FRAMES), 1024);
    config_write(int'(REG_RESP_TIMEOUT), 2);
    config_write(int'(REG_IDLE_LIMIT), 100);
    wait_frames(16);

    // The count reads take slot 2 from the sweeper, so a pass is given one
    // epoch more than its 8,192 frames.
    sweep_epochs = (ROWS + cfg_epoch_frames - 1) / cfg_epoch_frames + 1;
    held_from = longint'(2 * cfg_resp_timeout + 2 * sweep_epochs) * cfg_epoch_frames;
    held_until = longint'(2 * cfg_resp_timeout + 98) * cfg_epoch_frames;
    counted_from = longint'(3 * cfg_resp_timeout + 100 + 4 * sweep_epochs) * cfg_epoch_frames;
    resp_delay_min = 12;
    resp_delay_max = 50;

    // first request, its response never sent
    key = next_key();
    resp_never_percent = 100;
    push_request(key, RQ_NEW);
    wait_idle();
    resp_never_percent = 0;
    lost_cycle = abs_cycle;
    next_cycle = abs_cycle;
    requests++;

    do begin
      next_cycle += 4 * (250 + tb_random(RANDOM_SCENARIO) % 251);
      if (next_cycle > abs_cycle) wait_cycles(next_cycle - abs_cycle);
      push_request(key, RQ_HIT);
      requests++;
      wait_idle();
      frames = (abs_cycle - lost_cycle) / 4;
      if (frames >= held_from) begin
        read_session_entry(key, entry);
        frames = (abs_cycle - lost_cycle) / 4;
        reads++;
        if (!entry.found)
          tb_error($sformatf("session %h not in the table %0d frames after its lost response", key, frames));
        else if (frames >= counted_from) begin
          counted_reads++;
          if (entry.pin_epoch == 0 || entry.current != 0 || entry.older != 0)
            tb_error($sformatf("session %h reads pin epoch %0d counts %0d/%0d with nothing in flight, %0d frames after its lost response",
                               key, entry.pin_epoch, entry.current, entry.older, frames));
        end else if (frames < held_until) begin
          held_reads++;
          if (entry.pin_epoch != 0 || entry.current != 0 || entry.older != 0)
            tb_error($sformatf("session %h reads pin epoch %0d counts %0d/%0d, not held, %0d frames after its lost response",
                               key, entry.pin_epoch, entry.current, entry.older, frames));
        end else if (entry.current != 0 || !(entry.older == 0 || (entry.older == 127 && entry.pin_epoch != 0)))
          tb_error($sformatf("session %h reads pin epoch %0d counts %0d/%0d with nothing in flight, %0d frames after its lost response",
                             key, entry.pin_epoch, entry.current, entry.older, frames));
      end
    end while (frames < counted_from + 4 * cfg_epoch_frames);

    $display("busy session: %0d requests, %0d count reads, %0d of them held, %0d counted, from frames %0d, %0d and %0d",
             requests, reads, held_reads, counted_reads, held_from, held_until, counted_from);
    if (held_reads == 0 || counted_reads == 0) tb_error("no count read in the held or the counted span");
    config_read(int'(REG_COUNTERS) + CNT_LOST_COUNTS, value);
    if (value != 1) tb_error($sformatf("LOST_COUNTS reads %0d after one lost response", value));
  endtask

  // Every operation offered so far decided, with its scheduled response
  task automatic wait_idle();
    for (int waited = 0; waited < 1024 && (op_queue.size() != 0 || op_presented || model_pending.size() != 0 ||
                                           release_bucket.num() != 0); waited++)
      wait_frames(1);
    if (op_queue.size() != 0 || op_presented || model_pending.size() != 0 || release_bucket.num() != 0)
      tb_error("operations or responses still pending after 1,024 frames");
  endtask

  // ==========================================================================
  // Error injection
  // ==========================================================================
  function automatic int sweeper_index();
    return int'((frames_running - host_accepted_running) % ROWS);
  endfunction

  function automatic bit row_quiet(input int way, input int row);
    int     distance;
    entry_t entry;
    distance = (row - sweeper_index() + ROWS) % ROWS;
    if (distance < 48 || distance > ROWS - 48) return 1'b0;
    for (int slot = 0; slot < STASH_SLOTS; slot++) begin
      entry = model_stash_entry(slot);
      if (entry.valid && em_hash(model, way, entry.key) == row) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Flips bits of a row in the RTL array and in the model at one edge, with
  // no operation in flight that could read or write the row.
  task automatic inject(input int way, input int row, input int first_bit, input int second_bit);
    hold_ops = 1'b1;
    wait_frames(6);
    flips_injected = 1'b1;
    em_flip(model, way, row, first_bit);
    rtl_flip(way, row, first_bit);
    if (second_bit >= 0) begin
      em_flip(model, way, row, second_bit);
      rtl_flip(way, row, second_bit);
    end
    shadow_row(way, row);
    hold_ops = 1'b0;
  endtask

  task automatic test_secded(input bit double_error);
    longint unsigned targets [$];
    longint unsigned key;
    entry_t          entry;
    int              place;
    int              row;
    int              first_bit;
    int              second_bit;
    int              injected = 0;
    config_write(int'(REG_EPOCH_FRAMES), 24'hFFFFFF);
    resp_delay_min = 5;
    resp_delay_max = 40;
    pool_limit = 400;
    new_every = 2;
    hit_percent = 50;
    traffic(1200);
    new_every = 0;
    hit_percent = 0;
    drain(20000);

    // rows of live sessions, then rows that hold nothing
    for (int i = 0; i < pool.size() && injected < pick(24, 120); i += 7) begin
      key = pool[i];
      if (model_lookup(key, entry, place) && place <= 1) begin
        row = em_hash(model, place, key);
        if (row_quiet(place, row)) begin
          first_bit = tb_random(RANDOM_SCENARIO) % ENTRY_BITS;
          second_bit = double_error ? (first_bit + 1 + tb_random(RANDOM_SCENARIO) % (ENTRY_BITS - 1)) % ENTRY_BITS : -1;
          inject(place, row, first_bit, second_bit);
          if (double_error) exempt_key(key);
          targets.push_back(key);
          injected++;
        end
      end
    end
    for (int i = 0; i < pick(12, 60); i++) begin
      row = tb_random(RANDOM_SCENARIO) % ROWS;
      if (row_quiet(0, row) && !model_row(0, row).data[99]) begin
        first_bit = tb_random(RANDOM_SCENARIO) % ENTRY_BITS;
        second_bit = double_error ? (first_bit + 1 + tb_random(RANDOM_SCENARIO) % (ENTRY_BITS - 1)) % ENTRY_BITS : -1;
        inject(0, row, first_bit, second_bit);
      end
    end
    if (injected == 0) tb_error("no session row could be damaged");
    audit_table("after injection");

    // lookups of the damaged sessions, then a full sweeper pass
    foreach (targets[i]) push_request(targets[i], double_error ? RQ_NEW : RQ_HIT);
    drain(20000);
    new_every = 4;
    hit_percent = 50;
    traffic(pick(8400, 40000));
    check_counter_above(double_error ? CNT_ECC_UNCORRECTABLE : CNT_ECC_CORRECTED, 0, "error reports");
  endtask

  // ==========================================================================
  // Host accesses during traffic
  // ==========================================================================
  host_rsp_t last_rtl_hrsp;

  always @(posedge clk_engine)
    if (hrsp_valid) last_rtl_hrsp <= hrsp;

  task automatic table_read_check(input int location);
    logic [99:0]  entry;
    logic [7:0]   table_status;
    logic [7:0]   kick;
    byte unsigned status;
    host_table_read(location, entry, table_status, kick, status);
    if (status != 0) begin
      tb_error($sformatf("table read of %h: status %0d", location, status));
      return;
    end
    if (entry != last_rtl_hrsp.rdata || table_status != {4'd0, last_rtl_hrsp.next_way, last_rtl_hrsp.busy,
        last_rtl_hrsp.uncorrectable, last_rtl_hrsp.corrected} || kick != {4'd0, last_rtl_hrsp.kick})
      tb_error($sformatf("table read of %h: reply %h status %h kick %0d, engine response %h", location, entry,
                         table_status, kick, last_rtl_hrsp));
  endtask

  task automatic test_host_table();
    int              inserted = 0;
    int              deleted = 0;
    longint unsigned key;
    entry_t          entry;
    entry_t          written;
    int              place;
    int              row;
    byte unsigned    status;
    logic [31:0]     value;
    config_write(int'(REG_EPOCH_FRAMES), 24'hFFFFFF);
    resp_delay_min = 20;
    resp_delay_max = 200;
    pool_limit = 256;
    new_every = 4;
    hit_percent = 70;
    traffic(1000);
    fork
      traffic(pick(4000, 100000));
      begin
        for (int i = 0; i < pick(40, 2000); i++) begin
          case (tb_random(RANDOM_SCENARIO) % 7)
            0: table_read_check({2'd0, 1'b0, 13'(tb_random(RANDOM_SCENARIO) % ROWS)});
            1: table_read_check({2'd1, 1'b0, 13'(tb_random(RANDOM_SCENARIO) % ROWS)});
            2: table_read_check({2'd2, 11'd0, 3'(tb_random(RANDOM_SCENARIO) % 8)});
            3: begin
              // a live session's row read back
              key = pool[tb_random(RANDOM_SCENARIO) % pool.size()];
              if (model_lookup(key, entry, place) && place < 2)
                table_read_check({2'(place), 1'b0, 13'(em_hash(model, place, key))});
            end
            4: begin
              // a new session written straight into an empty way 0 row
              key = next_key();
              row = em_hash(model, 0, key);
              if (!model_row(0, row).data[99] && row_quiet(0, row)) begin
                written = '0;
                written.valid = 1'b1;
                written.key = key;
                written.worker = 6'(8 + tb_random(RANDOM_SCENARIO) % 48);
                written.generation = 3'(em_reg(model, int'(REG_WORKER_GEN) + written.worker));
                written.client = 3'd1;
                written.pin_epoch = 2'd1;
                exempt_key(key);
                pin_of[key] = written.worker;
                host_table_write({2'd0, 1'b0, 13'(row)}, written, 1'b0, status);
                if (status != 0) tb_error($sformatf("table write of row %0d: status %0d", row, status));
                push_request(key, RQ_HIT);
                inserted++;
              end
            end
            5: begin
              // a live session deleted by writing its row invalid, once the
              // traffic has stopped using it
              place = tb_random(RANDOM_SCENARIO) % pool.size();
              key = pool[place];
              pool.delete(place);
              wait_frames(16);
              if (model_lookup(key, entry, place) && place < 2) begin
                row = em_hash(model, place, key);
                if (row_quiet(place, row)) begin
                  let_go_key(key);
                  host_table_write({2'(place), 1'b0, 13'(row)}, '0, 1'b0, status);
                  if (status != 0) tb_error($sformatf("table write of way %0d row %0d: status %0d", place, row, status));
                  deleted++;
                end
              end
            end
            default: begin
              config_read(int'(REG_COUNTERS) + tb_random(RANDOM_SCENARIO) % ENGINE_COUNTERS, value);
              config_read(int'(REG_WORKER_LOAD) + tb_random(RANDOM_SCENARIO) % WORKERS, value);
            end
          endcase
        end
      end
    join
    $display("host table: %0d sessions written, %0d deleted", inserted, deleted);
    if (inserted == 0 || deleted == 0) tb_error("no session was written or deleted through the host port");

    // locations and commands that the host port refuses
    host_table_read_expect(16'hC000, 8'd2);
    host_table_read_expect({2'd2, 11'd0, 3'd0} | 16'd9, 8'd2);
    host_unknown_opcode();
    audit_table("host table");
  endtask

  task automatic host_table_read_expect(input int location, input byte unsigned expected);
    logic [99:0]  entry;
    logic [7:0]   table_status;
    logic [7:0]   kick;
    byte unsigned status;
    host_table_read(location, entry, table_status, kick, status);
    if (status != expected) tb_error($sformatf("table read of %h: status %0d, expected %0d", location, status, expected));
  endtask

  task automatic host_unknown_opcode();
    byte unsigned payload [$];
    byte unsigned reply [$];
    byte unsigned status;
    logic [31:0]  errors_before;
    logic [31:0]  errors_after;
    bit           ok;
    config_read(32'h0008, errors_before);
    payload = '{8'h01, 8'h02};
    host_command(8'h7E, payload, status, reply, ok);
    if (status != 8'd1) tb_error($sformatf("unknown opcode answered with status %0d", status));
    // stray bytes before a command are dropped and counted
    u_bridge.host_send(8'h00);
    u_bridge.host_send(8'h11);
    config_read(32'h0008, errors_after);
    if (errors_after != errors_before + 2)
      tb_error($sformatf("HOST_ERRORS went from %0d to %0d over two stray bytes", errors_before, errors_after));
  endtask

  // ==========================================================================
  // Resets of one domain alone
  // ==========================================================================
  // Starts a register read that reaches the host port around the reset
  // release and checks that its reply is either refused or correct.
  task automatic access_around_reset(input int addr, input logic [31:0] expected, input bit strict);
    logic [31:0]  value;
    byte unsigned status;
    host_reg_read(addr, value, status);
    if (status == 0 && strict && value != expected)
      tb_error($sformatf("read of %h after a reset: %h, expected %h", addr, value, expected));
    // 0xFE marks a command whose reply the reset cut off
    if (status != 0 && status != 3 && status != 8'hFE)
      tb_error($sformatf("read of %h after a reset: status %0d", addr, status));
  endtask

  task automatic test_engine_reset();
    logic [31:0] value;
    config_write(int'(REG_EPOCH_FRAMES), 24'hFFFFFF);
    config_write(int'(REG_THRESHOLD), 20);
    resp_delay_min = 20;
    resp_delay_max = 400;
    pool_limit = 200;
    new_every = 4;
    hit_percent = 80;
    traffic(2000);
    for (int round = 0; round < pick(2, 12); round++) begin
      // an access on its way while the engine resets, one in the first
      // cycle after, and a packet operation held from the first cycle
      fork
        traffic(300);
        begin
          wait_frames(150 + 20 * round);
          fork
            access_around_reset(int'(REG_THRESHOLD), 20, 1'b1);
            engine_reset(3 + round);
          join
        end
      join
      wait_running(9000);
      if (running && engine_cycle != 8192 + 1)
        $display("%t engine running from engine cycle %0d", $time, engine_cycle);
      access_around_reset(int'(REG_THRESHOLD), 20, 1'b1);
      config_read(int'(REG_ENGINE_STATUS), value);
      if (value[0] != 1'b1) tb_error($sformatf("ENGINE_STATUS %h after the initialization pass", value));
      traffic(1500);
      audit_table($sformatf("engine reset %0d", round));
    end
    // an engine reset right after the engine takes a host access loses its
    // answer, which the host port must time out
    begin
      logic [31:0]  timeouts_before;
      logic [31:0]  timeouts_after;
      logic [31:0]  value_lost;
      byte unsigned status;
      config_read(32'h0009, timeouts_before);
      reset_on_host_access = 1'b1;
      host_reg_read(int'(REG_THRESHOLD), value_lost, status);
      if (status != 8'd3) tb_error($sformatf("access cut off by an engine reset answered with status %0d", status));
      wait_running(9000);
      config_read(32'h0009, timeouts_after);
      if (timeouts_after != timeouts_before + 1)
        tb_error($sformatf("HOST_TIMEOUTS went from %0d to %0d over a lost engine answer", timeouts_before,
                           timeouts_after));
      engine_resets++;
      traffic(1000);
    end

    // the soft reset register drives the same reset
    config_write(32'h0003, 32'h1);
    wait_cycles(40);
    wait_running(9000);
    if (soft_engine_resets == 0) tb_error("SOFT_RESET bit 0 gave no engine reset pulse");
    engine_resets++;
    traffic(1000);
  endtask

  // Host reads run back to back while the USB domain and the clk_sys host
  // logic are reset. The command in flight loses its reply, and the next one
  // waits in the bridge so that it is read in the first cycle after the
  // reset ends.
  bit host_reads_on = 1'b0;

  task automatic host_read_loop();
    while (host_reads_on) access_around_reset(int'(REG_ENGINE_ID), ENGINE_ID_VALUE, 1'b1);
  endtask

  task automatic test_host_reset();
    config_write(int'(REG_EPOCH_FRAMES), 24'hFFFFFF);
    resp_delay_min = 20;
    resp_delay_max = 300;
    pool_limit = 200;
    new_every = 4;
    hit_percent = 80;
    traffic(1000);
    for (int round = 0; round < pick(2, 12); round++) begin
      fork
        traffic(3000);
        begin
          host_reads_on = 1'b1;
          fork
            host_read_loop();
            begin
              #(100_000 + 1_370 * round);
              host_reset_request = 1'b1;
              tb_note("host port reset asserted");
              #(5_000_000);
              host_reads_on = 1'b0;
              host_abort = 1'b1;
              while (host_job_active || host_jobs.size() != 0) #(1000);
              u_bridge.host_flush();
              host_abort = 1'b0;
              fork
                access_around_reset(int'(REG_KICK_LIMIT), 8, 1'b1);
                begin
                  #(50_000);
                  host_reset_request = 1'b0;
                  tb_note("host port reset released");
                end
              join
            end
          join
          for (int i = 0; i < 4; i++) access_around_reset(int'(REG_ENGINE_ID), ENGINE_ID_VALUE, 1'b1);
          // the USB clock stops for 40 us with commands in flight
          host_reads_on = 1'b1;
          fork
            host_read_loop();
            begin
              #(50_000);
              u_bridge.clock_enable = 1'b0;
              tb_note("USB clock stopped");
              #(40_000_000);
              u_bridge.clock_enable = 1'b1;
              tb_note("USB clock started");
              #(20_000_000);
              host_reads_on = 1'b0;
            end
          join
        end
      join
      audit_table($sformatf("host reset %0d", round));
    end
  endtask

  task automatic test_stalls();
    config_write(int'(REG_EPOCH_FRAMES), 24'hFFFFFF);
    stall_random = 1'b1;
    stall_percent = 35;
    resp_delay_min = 20;
    resp_delay_max = 200;
    new_every = 2;
    hit_percent = 70;
    pool_limit = 300;
    queue_limit = 6;
    for (int part = 0; part < pick(3, 80); part++) begin
      traffic(1500);
      audit_table($sformatf("stalls %0d", part));
    end
    stall_random = 1'b0;
  endtask

  // ==========================================================================
  // Fill at the first failed insert
  // ==========================================================================
  // Same offer schedule as the model's fill measurement: session i from the
  // slot 0 cycle of frame 16 + i * interval, ingress port i mod 8. The
  // EPOCH_FRAMES write is made before an engine reset, which keeps it, and
  // the one host access of the first sweeper pass is a status read.
  task automatic test_fill(input int every);
    logic [31:0] value;
    longint      target;
    longint      frame;
    queued_op_t  next;
    int          quota;
    if (!$value$plusargs("key_seed=%d", key_seed)) key_seed = 1;
    config_write(int'(REG_EPOCH_FRAMES), 24'hFFFFFF);
    if ($value$plusargs("fill_quota=%d", quota)) begin
      for (int p = 0; p < 4; p++) set_quota(p, quota);
      $display("fill with a quota of %0d on ports 0 to 3", quota);
    end
    respond_enable = 1'b0;
    engine_reset(4, 1'b0);
    wait_running(9000);
    fork
      config_read(int'(REG_ENGINE_STATUS), value);
    join_none
    key_index = 0;
    while (outcome_count[0][RQ_INSERT_FAIL] == 0 && key_index < 400000) begin
      target = 16 + key_index * every;
      frame = (engine_cycle - INIT_CYCLES) / 4;
      if (frame >= target) tb_error($sformatf("session %0d offered late, frame %0d", key_index, frame));
      while ((engine_cycle - INIT_CYCLES) / 4 < target - 1 || (engine_cycle - INIT_CYCLES) % 4 == 0)
        wait_cycles(1);
      next.op = '0;
      next.op.kind = OP_REQUEST;
      next.op.key = em_key(key_seed, key_index);
      next.op.port = 3'(key_index % PORTS);
      next.ledger_id = -1;
      next.expect_outcome = -1;
      op_queue.push_back(next);
      key_index++;
      wait_cycles(1);
      if (key_index % 4096 == 0) $display("%t fill: %0d sessions offered", $time, key_index);
    end
    if (outcome_count[0][RQ_INSERT_FAIL] == 0) tb_error("no insert failed");
    wait_frames(64);
    read_fill();
  endtask

  // ==========================================================================
  // Dispatch by name
  // ==========================================================================
  // Each scenario runs in a process of its own, started by name, which keeps
  // the simulator from building one routine out of all of them.
  string scenario_go = "";
  bit    scenario_done = 1'b0;

  `define SCENARIO(NAME, BODY) \
    initial begin \
      wait (scenario_go != ""); \
      if (scenario_go == NAME) begin \
        BODY; \
        scenario_done = 1'b1; \
      end \
    end

  `SCENARIO("insert_storm",    test_insert_storm())
  `SCENARIO("trickle_inserts", test_trickle_inserts())
  `SCENARIO("evict_race",      test_evict_race())
  `SCENARIO("overload_spill",  test_overload_spill())
  `SCENARIO("overload_all",    test_overload_all())
  `SCENARIO("responses_held",  test_responses_held())
  `SCENARIO("link_flap_short", test_link_flap(25_000))
  `SCENARIO("link_flap_long",  test_link_flap(100_000))
  `SCENARIO("one_worker",      test_few_workers(1))
  `SCENARIO("zero_workers",    test_few_workers(0))
  `SCENARIO("hot_session",     test_hot_session())
  `SCENARIO("seed_write",      test_seed_write())
  `SCENARIO("slow_responses",  test_slow_responses())
  `SCENARIO("busy_lost_response", test_busy_lost_response())
  `SCENARIO("collide",         test_collide())
  `SCENARIO("mixed",           test_mixed())
  `SCENARIO("secded_single",   test_secded(1'b0))
  `SCENARIO("secded_double",   test_secded(1'b1))
  `SCENARIO("host_table",      test_host_table())
  `SCENARIO("engine_reset",    test_engine_reset())
  `SCENARIO("host_reset",      test_host_reset())
  `SCENARIO("stalls",          test_stalls())
  `SCENARIO("weighted_share",     test_weighted_share())
  `SCENARIO("weight_write",       test_weight_write())
  `SCENARIO("retire_candidate",   test_retire_candidate())
  `SCENARIO("quota_limit",        test_quota_limit())
  `SCENARIO("quota_lowered",      test_quota_lowered())
  `SCENARIO("quota_sweep",        test_quota_sweep())
  `SCENARIO("quota_double_error", test_quota_double_error())
  `SCENARIO("fill_storm",      test_fill(1))
  `SCENARIO("fill_trickle",    test_fill(16))
  `SCENARIO("case",            run_case(case_name))

  `undef SCENARIO

  string scenario_names [] = '{"insert_storm", "trickle_inserts", "evict_race", "overload_spill", "overload_all",
                               "responses_held", "link_flap_short", "link_flap_long", "one_worker",
                               "zero_workers", "hot_session", "seed_write", "slow_responses", "collide", "mixed",
                               "secded_single", "secded_double", "host_table", "engine_reset",
                               "host_reset", "stalls", "weighted_share", "weight_write", "retire_candidate",
                               "quota_limit", "quota_lowered", "quota_sweep", "quota_double_error",
                               "busy_lost_response", "fill_storm", "fill_trickle"};
  string case_name = "";

  task automatic run_test(input string name);
    bit known = 1'b0;
    if (name.len() > 5 && name.substr(0, 4) == "held:") begin
      keep_insert_hold = 1'b1;
      name = name.substr(5, name.len() - 1);
    end
    foreach (scenario_names[i]) if (scenario_names[i] == name) known = 1'b1;
    if (name.len() > 5 && name.substr(0, 4) == "case:") begin
      case_name = name.substr(5, name.len() - 1);
      known = 1'b1;
      name = "case";
    end
    if (!known) begin
      tb_error($sformatf("unknown test %s", name));
      return;
    end
    start_engine();
    scenario_go = name;
    wait (scenario_done);
    finish_run();
  endtask

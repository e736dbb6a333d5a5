// ============================================================================
// engine_tb_weights.svh : capacity weight and session quota scenarios
// ============================================================================

  // ==========================================================================
  // Helpers
  // ==========================================================================
  function automatic longint frame_now();
    return engine_cycle < INIT_CYCLES ? -1 : (engine_cycle - INIT_CYCLES) / 4;
  endfunction

  task automatic wait_until_frame(input longint frame);
    while (frame_now() < frame) wait_frames(1);
  endtask

  // A new key whose requests enter on the given port
  function automatic longint unsigned key_of_port(input int port);
    longint unsigned key;
    do key = next_key(); while (int'(key[2:0] ^ key[40:38]) != port);
    return key;
  endfunction

  function automatic int key_port(input longint unsigned key);
    return int'(key[2:0] ^ key[40:38]);
  endfunction

  task automatic read_all_sessions();
    int sessions;
    for (int p = 0; p < PORTS; p++) read_sessions(p, sessions);
  endtask

  // ==========================================================================
  // Shares by weight
  // ==========================================================================
  // The case derived in the specification: 8 workers of weight 1, 8 of 2, 16
  // of 4 and 32 of 8, every request a new session, every response after the
  // same delay. The request rate is about one per two frames, so a delay of
  // 20,000 frames holds about 10,000 requests, 29 per unit of weight. A
  // second level of about 22 follows with a delay of 15,000 frames. The keys
  // and the draw seed come from the run seed, and the draw seed is applied by
  // an engine reset before any traffic, after which the counters and the
  // bench's tallies start again.
  int share_group_weight [4] = '{1, 2, 4, 8};
  int share_group_first [4] = '{0, 8, 16, 32};
  int share_group_size [4] = '{8, 8, 16, 32};

  task automatic test_weighted_share();
    int          total_weight = 0;
    logic [31:0] draw_seed;

    key_seed = {32'(tb_random(RANDOM_SCENARIO)), 32'(tb_random(RANDOM_SCENARIO))};
    draw_seed = 32'(tb_random(RANDOM_SCENARIO)) | 32'd1;
    $display("SHARE key seed %h, draw seed %h", key_seed, draw_seed);
    config_write(int'(REG_DRAW_SEED), draw_seed);
    engine_reset(4, 1'b0);
    wait_running(9000);
    engine_resets = 0;
    port_records = 0;

    config_write(int'(REG_EPOCH_FRAMES), 1024);
    config_write(int'(REG_IDLE_LIMIT), 2);
    config_write(int'(REG_RESP_TIMEOUT), 60);
    for (int g = 0; g < 4; g++)
      for (int w = share_group_first[g]; w < share_group_first[g] + share_group_size[g]; w++) begin
        set_weight(w, share_group_weight[g]);
        total_weight += share_group_weight[g];
      end
    new_every = 1;
    hit_percent = 0;
    pool_limit = 16;
    queue_limit = 2;
    share_level(total_weight, 20000, 26.0);
    share_level(total_weight, 15000, 20.0);
    new_every = 0;
  endtask

  // Shares and loads per unit of weight of the four groups, measured over two
  // or ten response delays once the load has settled at the delay
  task automatic share_level(input int total_weight, input int delay, input real minimum_level);
    longint load_sum [4] = '{0, 0, 0, 0};
    longint dispatch_mark [WORKERS];
    longint dispatched [4] = '{0, 0, 0, 0};
    longint total_dispatched = 0;
    longint samples = 0;
    real    level;
    real    group_level;
    real    share;
    real    weight_share;
    real    tolerance = 0.10;

    resp_delay_min = delay;
    resp_delay_max = delay;
    traffic(delay + 4000);

    for (int w = 0; w < WORKERS; w++) dispatch_mark[w] = plain_draw_dispatches[w];
    for (int block = 0; block < pick(delay / 8, 5 * delay / 8); block++) begin
      traffic(16);
      for (int g = 0; g < 4; g++)
        for (int w = share_group_first[g]; w < share_group_first[g] + share_group_size[g]; w++)
          load_sum[g] += em_reg(model, int'(REG_WORKER_LOAD) + w);
      samples++;
      if (block % 625 == 624) audit_table($sformatf("weighted share %0d %0d", delay, block));
    end
    for (int g = 0; g < 4; g++)
      for (int w = share_group_first[g]; w < share_group_first[g] + share_group_size[g]; w++)
        dispatched[g] += plain_draw_dispatches[w] - dispatch_mark[w];
    foreach (dispatched[g]) total_dispatched += dispatched[g];

    level = real'(load_sum[0] + load_sum[1] + load_sum[2] + load_sum[3]) / (real'(samples) * total_weight);
    $display("SHARE delay %0d frames: level per unit of weight %.2f over %0d samples, %0d new sessions drawn",
             delay, level, samples, total_dispatched);
    if (level < minimum_level)
      tb_error($sformatf("level per unit of weight %.2f at a delay of %0d, below %.1f", level, delay, minimum_level));
    if (total_dispatched == 0) tb_error("no plain draw was checked");
    for (int g = 0; g < 4; g++) begin
      group_level = real'(load_sum[g]) / (real'(samples) * share_group_weight[g] * share_group_size[g]);
      weight_share = real'(share_group_weight[g] * share_group_size[g]) / total_weight;
      share = total_dispatched == 0 ? 0.0 : real'(dispatched[g]) / total_dispatched;
      $display("SHARE weight %0d: new sessions %0d, share %.4f of %.4f (%.1f %%), load per unit of weight %.2f (%.1f %%)",
               share_group_weight[g], dispatched[g], share, weight_share, 100.0 * (share / weight_share - 1.0),
               group_level, 100.0 * (group_level / level - 1.0));
      if (share < weight_share * (1.0 - tolerance) || share > weight_share * (1.0 + tolerance))
        tb_error($sformatf("share of weight %0d workers %.4f, outside %.4f +/- 10 %% at a delay of %0d",
                           share_group_weight[g], share, weight_share, delay));
      if (group_level < level * (1.0 - tolerance) || group_level > level * (1.0 + tolerance))
        tb_error($sformatf("load per unit of weight of weight %0d workers %.2f, outside %.2f +/- 10 %% at a delay of %0d",
                           share_group_weight[g], group_level, level, delay));
    end
  endtask

  // ==========================================================================
  // Weights and THRESHOLD written under traffic
  // ==========================================================================
  // Requests to one pinned session are kept coming while its worker's weight
  // or THRESHOLD is written, so that decisions fall between the write and the
  // walk's visit of the worker.
  task automatic hammer_session(input longint unsigned key, input int requests);
    for (int i = 0; i < requests; i++) begin
      push_request(key, -1);
      wait_frames(1);
    end
  endtask

  // One request per frame until the write has been answered, and then for
  // 24 frames more, past the walk's 64 cycles.
  bit write_answered = 1'b0;

  task automatic hammer_across_write(input longint unsigned key);
    while (!write_answered) begin
      push_request(key, -1);
      wait_frames(1);
    end
    hammer_session(key, 24);
  endtask

  task automatic test_weight_write();
    longint unsigned key;
    int              pinned;
    int              worker;
    config_write(int'(REG_EPOCH_FRAMES), 24'hFFFFFF);
    config_write(int'(REG_THRESHOLD), 4);
    resp_delay_min = 200;
    resp_delay_max = 1200;
    pool_limit = 48;
    new_every = 6;
    hit_percent = 90;
    queue_limit = 2;
    traffic(1500);
    for (int round = 0; round < pick(24, 300); round++) begin
      fork
        traffic(400);
        begin
          wait_frames(20 + tb_random(RANDOM_SCENARIO) % 100);
          case (tb_random(RANDOM_SCENARIO) % 5)
            0: begin
              worker = tb_random(RANDOM_SCENARIO) % WORKERS;
              set_weight(worker, tb_random(RANDOM_SCENARIO) % 16);
            end
            1: config_write(int'(REG_THRESHOLD), 2 + tb_random(RANDOM_SCENARIO) % 12);
            2: for (int i = 0; i < 6; i++) begin
              worker = tb_random(RANDOM_SCENARIO) % WORKERS;
              set_weight(worker, 1 + tb_random(RANDOM_SCENARIO) % 15);
            end
            3: begin
              key = pool[tb_random(RANDOM_SCENARIO) % pool.size()];
              if (pin_of.exists(key)) begin
                pinned = pin_of[key];
                write_answered = 1'b0;
                fork
                  begin
                    set_weight(pinned, worker_weight_field[pinned] <= 1 ? 2 + tb_random(RANDOM_SCENARIO) % 6 : 1);
                    write_answered = 1'b1;
                  end
                  hammer_across_write(key);
                join
              end
            end
            default: begin
              key = pool[tb_random(RANDOM_SCENARIO) % pool.size()];
              write_answered = 1'b0;
              fork
                begin
                  config_write(int'(REG_THRESHOLD), cfg_threshold > 6 ? 2 + tb_random(RANDOM_SCENARIO) % 4 : 8 + tb_random(RANDOM_SCENARIO) % 8);
                  write_answered = 1'b1;
                end
                hammer_across_write(key);
              join
            end
          endcase
        end
      join
      if (round % 6 == 5) audit_table($sformatf("weight write %0d", round));
    end
    if (spills_at_weighted_limit == 0)
      tb_error("no spill at exactly THRESHOLD x w with a weight above 1");
    if (stale_limit_flips == 0)
      tb_error($sformatf("no decision between a write and its walk visit changed outcome (%0d on a walking limit)",
                         stale_limit_decisions));
  endtask

  // ==========================================================================
  // A candidate retired on the edge before its draw
  // ==========================================================================
  // Two workers only, so each draw has both as candidates. Requests of one
  // session are lost in period 0, and live requests are held in period 1.
  // The period 0 counts are retired from the start of period 3, one worker
  // per frame, and new sessions are offered every frame around that worker's
  // retire, so one decision reads its load three cycles after the retire.
  task automatic test_retire_candidate();
    longint unsigned heavy;
    longint unsigned light;
    longint          base;
    longint          period_frames;
    int              pinned;
    config_write(int'(REG_EPOCH_FRAMES), 1024);
    config_write(int'(REG_THRESHOLD), 16'hFFFF);
    config_write(int'(REG_IDLE_LIMIT), 100);
    config_write(int'(REG_RESP_TIMEOUT), 100);
    for (int w = 0; w < WORKERS; w++) if (w != 5 && w != 9) set_worker(w, 1'b0, w / 8);
    period_frames = 32 * 1024;
    for (int round = 0; round < pick(1, 2); round++) begin
      base = round * 4 * period_frames;
      wait_until_frame(base + 200);
      for (int p = 0; p < PORTS; p++) hold_port[p] = 1'b1;
      heavy = next_key();
      push_request(heavy, RQ_NEW);
      wait_frames(16);
      if (!pin_of.exists(heavy)) begin
        tb_error("first session not pinned");
        break;
      end
      pinned = pin_of[heavy];
      respond_enable = 1'b0;
      hammer_session(heavy, 30);
      wait_frames(16);
      respond_enable = 1'b1;

      // period 1: live load on both workers
      wait_until_frame(base + period_frames + 200);
      hammer_session(heavy, 10);
      light = next_key();
      push_request(light, RQ_NEW);
      wait_frames(16);
      hammer_session(light, 19);
      $display("%t retire: worker %0d load %0d, worker %0d load %0d before period 3", $time, pinned,
               em_reg(model, int'(REG_WORKER_LOAD) + pinned), pinned == 5 ? 9 : 5,
               em_reg(model, int'(REG_WORKER_LOAD) + (pinned == 5 ? 9 : 5)));

      // new sessions around the retire of the heavy worker
      wait_until_frame(base + 3 * period_frames + pinned - 6);
      for (int i = 0; i < 16; i++) begin
        push_request(next_key(), -1);
        wait_frames(1);
      end
      wait_frames(32);
      for (int p = 0; p < PORTS; p++) release_port(p, 200);
      wait_frames(400);
      audit_table($sformatf("retire %0d", round));
    end
    if (retired_candidate_flips == 0)
      tb_error($sformatf("no pick changed by a retire on the edge before the decision (%0d retired candidates)",
                         retired_candidates));
  endtask

  // ==========================================================================
  // Session quotas
  // ==========================================================================
  task automatic quota_traffic(input longint frames, input int reads);
    fork
      traffic(frames);
      for (int i = 0; i < reads; i++) begin
        wait_frames(frames / (reads + 1));
        read_all_sessions();
      end
    join
  endtask

  task automatic expect_sessions(input int port, input int expected, input string when);
    int sessions;
    read_sessions(port, sessions);
    if (sessions != expected)
      tb_error($sformatf("SESSIONS[%0d] %0d %s, expected %0d", port, sessions, when, expected));
  endtask

  task automatic test_quota_limit();
    longint inserted;
    config_write(int'(REG_EPOCH_FRAMES), 24'hFFFFFF);
    set_quota(1, 40);
    set_quota(3, 0);
    set_quota(6, 150);
    resp_delay_min = 20;
    resp_delay_max = 300;
    new_every = 2;
    hit_percent = 60;
    pool_limit = 400;
    queue_limit = 2;
    quota_traffic(pick(4000, 80000), pick(6, 60));
    for (int p = 0; p < PORTS; p++)
      if ((p == 1 || p == 3 || p == 6) && quota_refused[p] == 0)
        tb_error($sformatf("no new session of port %0d refused at its quota", p));
    for (int p = 0; p < PORTS; p++)
      if (p != 1 && p != 3 && p != 6 && quota_refused[p] != 0)
        tb_error($sformatf("%0d new sessions of port %0d refused below the reset quota", quota_refused[p], p));
    expect_sessions(1, 40, "at a quota of 40");
    expect_sessions(3, 0, "at a quota of 0");
    expect_sessions(6, 150, "at a quota of 150");

    // a raised quota in mid-traffic admits new sessions again
    inserted = inserted_by_port[1];
    fork
      traffic(pick(2000, 20000));
      set_quota(1, 80);
    join
    if (inserted_by_port[1] == inserted) tb_error("no new session of port 1 inserted after its quota was raised");
    expect_sessions(1, 80, "at a quota raised to 80");
    for (int p = 0; p < PORTS; p++) set_quota(p, 32767);
    traffic(500);
    audit_table("quota limit");
  endtask

  task automatic test_quota_lowered();
    int     count_before;
    int     count_after;
    longint decreases;
    longint refused;
    longint inserted;
    config_write(int'(REG_EPOCH_FRAMES), 1024);
    config_write(int'(REG_IDLE_LIMIT), 100);
    config_write(int'(REG_RESP_TIMEOUT), 100);
    resp_delay_min = 20;
    resp_delay_max = 300;
    new_every = 2;
    hit_percent = 60;
    pool_limit = 400;
    queue_limit = 2;
    traffic(3000);

    // lowered below the count: nothing is evicted, new sessions are refused
    read_sessions(2, count_before);
    count_before = expected_sessions(2);
    decreases = session_decreases[2];
    fork
      traffic(pick(2000, 20000));
      set_quota(2, count_before / 2);
    join
    read_sessions(2, count_after);
    count_after = expected_sessions(2);
    if (session_decreases[2] != decreases || count_after < count_before)
      tb_error($sformatf("SESSIONS[2] went from %0d to %0d, %0d times lower, over a lowered quota", count_before,
                         count_after, session_decreases[2] - decreases));
    if (quota_refused[2] == 0) tb_error("no new session of port 2 refused over its lowered quota");
    audit_table("quota lowered");

    // evictions bring the count under the quota
    refused = quota_refused[2];
    inserted = inserted_by_port[2];
    config_write(int'(REG_IDLE_LIMIT), 1);
    for (int i = 0; i < 10; i++) begin
      quota_traffic(pick(2000, 10000), 1);
      $display("%t quota lowered: SESSIONS[2] %0d of a quota of %0d, %0d evictions", $time, expected_sessions(2),
               decided_quota[2], em_reg(model, int'(REG_COUNTERS) + CNT_EVICTIONS));
    end
    check_counter_above(CNT_EVICTIONS, 0, "evictions");
    if (inserted_by_port[2] == inserted)
      tb_error($sformatf("no new session of port 2 inserted after evictions (%0d refused)", quota_refused[2] - refused));
    read_sessions(2, count_after);
    count_after = expected_sessions(2);
    if (count_after > count_before / 2)
      tb_error($sformatf("SESSIONS[2] %0d over its quota of %0d after evictions", count_after, count_before / 2));
    audit_table("quota lowered, evicted");
  endtask

  task automatic test_quota_sweep();
    config_write(int'(REG_EPOCH_FRAMES), 1024);
    config_write(int'(REG_IDLE_LIMIT), 1);
    config_write(int'(REG_RESP_TIMEOUT), 6);
    set_quota(4, 24);
    set_quota(0, 8);
    resp_delay_min = 5;
    resp_delay_max = 100;
    new_every = 2;
    hit_percent = 40;
    pool_limit = 64;
    queue_limit = 2;
    for (int part = 0; part < pick(4, 24); part++) begin
      case (part % 4)
        1: set_quota(4, 12);
        2: set_quota(4, 40);
        3: set_quota(0, 0);
        default: set_quota(0, 8);
      endcase
      quota_traffic(10000, 4);
      audit_table($sformatf("quota sweep %0d", part));
    end
    check_counter_above(CNT_EVICTIONS, 0, "evictions");
    for (int p = 0; p < PORTS; p++)
      if ((p == 0 || p == 4) && reinserted_after_refusal[p] == 0)
        tb_error($sformatf("no new session of port %0d inserted after a refusal (%0d refused)", p, quota_refused[p]));
  endtask

  // A double error on a session of a port at its quota: the session stays
  // counted, so the port is refused with one entry less than its quota,
  // until an engine soft reset clears the counts with the table.
  task automatic test_quota_double_error();
    longint unsigned target = 0;
    longint unsigned fresh;
    entry_t          entry;
    int              place;
    int              row;
    int              first_bit;
    int              second_bit;
    config_write(int'(REG_EPOCH_FRAMES), 24'hFFFFFF);
    set_quota(3, 20);
    resp_delay_min = 5;
    resp_delay_max = 40;
    new_every = 2;
    hit_percent = 30;
    pool_limit = 200;
    traffic(3000);
    new_every = 0;
    hit_percent = 0;
    drain(20000);
    expect_sessions(3, 20, "at a quota of 20");

    foreach (pin_of[key])
      if (target == 0 && key_port(key) == 3 && model_lookup(key, entry, place) && place <= 1) begin
        row = em_hash(model, place, key);
        if (row_quiet(place, row)) begin
          first_bit = tb_random(RANDOM_SCENARIO) % ENTRY_BITS;
          second_bit = (first_bit + 1 + tb_random(RANDOM_SCENARIO) % (ENTRY_BITS - 1)) % ENTRY_BITS;
          inject(place, row, first_bit, second_bit);
          exempt_key(key);
          target = key;
        end
      end
    if (target == 0) begin
      tb_error("no session of port 3 could be damaged");
      return;
    end
    expect_sessions(3, 20, "after a double error");
    if (client_valid[3] != 19 || client_lost[3] != 1)
      tb_error($sformatf("port 3 holds %0d valid entries and %0d lost rows after a double error", client_valid[3],
                         client_lost[3]));

    // the damaged session and new ones are refused with 19 entries
    push_request(target, int'(TB_RQ_QUOTA));
    for (int i = 0; i < 4; i++) push_request(key_of_port(3), int'(TB_RQ_QUOTA));
    drain(20000);
    if (quota_early_refusals < 5) tb_error($sformatf("%0d refusals below the quota in valid entries", quota_early_refusals));
    check_counter_above(CNT_ECC_UNCORRECTABLE, 0, "uncorrectable reads");
    expect_sessions(3, 20, "after the refusals");

    // an engine soft reset restores the count
    config_write(32'h0003, 32'h1);
    wait_cycles(40);
    wait_running(9000);
    engine_resets++;
    wait_frames(16);
    expect_sessions(3, 0, "after an engine soft reset");
    for (int i = 0; i < 20; i++) begin
      fresh = key_of_port(3);
      push_request(fresh, -1);
      pool.push_back(fresh);
    end
    push_request(key_of_port(3), int'(TB_RQ_QUOTA));
    drain(20000);
    expect_sessions(3, 20, "after 20 new sessions");
    if (client_lost[3] != 0) tb_error($sformatf("%0d lost rows counted after the reset", client_lost[3]));
    audit_table("quota double error");
  endtask

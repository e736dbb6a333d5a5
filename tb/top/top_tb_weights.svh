// ============================================================================
// top_tb_weights.svh : capacity weights and session quotas at line rate
// ============================================================================

  // ==========================================================================
  // Registers and codes
  // ==========================================================================
  localparam int ADDR_VERSION       = 32'h0001;
  localparam int ADDR_THRESHOLD     = 32'h0402;
  localparam int ADDR_IDLE_LIMIT    = 32'h0403;
  localparam int ADDR_EPOCH_FRAMES  = 32'h0405;
  localparam int ADDR_EVICTIONS     = 32'h041D;
  localparam int ADDR_QUOTA_REFUSED = 32'h0424;
  localparam int ADDR_WORKER_CFG    = 32'h0500;
  localparam int ADDR_WORKER_LOAD   = 32'h0540;
  localparam int ADDR_SESSION_QUOTA = 32'h05C0;
  localparam int ADDR_SESSIONS      = 32'h05C8;

  localparam logic [31:0] VERSION_RELEASE_2 = 32'h0002_0000;
  localparam int          QUOTA_RESET       = 32767;

  // ==========================================================================
  // Settings before and during traffic
  // ==========================================================================
  // Port 1 refuses every new session until its quota is raised, ports 2 and 7
  // reach theirs within the first few hundred requests, port 5 reaches its
  // quota and is then released, and the quota of port 6 is lowered below its
  // count. Ports 0, 3 and 4 keep the reset quota and must never refuse.
  int quota_plan [2][PORTS] = '{'{QUOTA_RESET, 0, 8, QUOTA_RESET, QUOTA_RESET, 12, QUOTA_RESET, 20},
                                '{QUOTA_RESET, 16, 8, QUOTA_RESET, QUOTA_RESET, QUOTA_RESET, 10, 20}};
  int threshold_plan [2]      = '{2, 3};

  localparam int LOWERED_PORT  = 6;
  localparam int RELEASED_PORT = 5;

  // The shortest epoch (1,024 frames, 82 us) and an idle limit of one epoch,
  // so that the sweeper evicts idle sessions within the run and frees quota.
  // The sweeper visits a row once per 8,192 frames (655 us), so a short run
  // sees about half of the rows once.
  localparam int EPOCH_FRAMES_MIN = 1024;
  localparam int IDLE_EPOCHS      = 1;

  // Weights 0 to 14 in steps of two within every port before traffic, the 0
  // stored as 1, and 15 down to 1 during traffic. The weight sums of the
  // ports are equal in both phases.
  function automatic int planned_weight(input int worker, input int phase);
    return phase == 0 ? 2 * (worker % 8) : 15 - 2 * (worker % 8);
  endfunction

  function automatic logic [31:0] worker_config(input int worker, input int weight);
    return {20'd0, 4'(weight), 1'b0, 3'(worker / 8), 3'd0, 1'b1};
  endfunction

  // The quota of port 7 is written with bits 31:15 set, which the register
  // must not keep.
  function automatic logic [31:0] quota_word(input int port, input int quota);
    return port == 7 ? 32'hFFFF_8000 | 32'(quota) : 32'(quota);
  endfunction

  // One list of writes per phase, so that reg_write has a single call site
  task automatic apply_plan(input int phase);
    int          address [$];
    logic [31:0] data [$];
    if (phase == 0) begin
      address.push_back(ADDR_EPOCH_FRAMES);
      data.push_back(EPOCH_FRAMES_MIN);
      address.push_back(ADDR_IDLE_LIMIT);
      data.push_back(IDLE_EPOCHS);
    end
    for (int p = 0; p < PORTS; p++)
      if (phase == 0 || quota_plan[1][p] != quota_plan[0][p]) begin
        address.push_back(ADDR_SESSION_QUOTA + p);
        data.push_back(quota_word(p, quota_plan[phase][p]));
      end
    address.push_back(ADDR_THRESHOLD);
    data.push_back(threshold_plan[phase]);
    for (int w = 0; w < WORKERS; w++) begin
      address.push_back(ADDR_WORKER_CFG + w);
      data.push_back(worker_config(w, planned_weight(w, phase)));
    end
    foreach (address[i]) reg_write(address[i], data[i]);
    $display("%t weights and quotas of phase %0d written, %0d host writes", $time, phase, address.size());
  endtask

  task automatic check_plan_readback();
    int          address [$];
    logic [31:0] expected [$];
    logic [31:0] value;
    for (int w = 0; w < WORKERS; w++) begin
      address.push_back(ADDR_WORKER_CFG + w);
      expected.push_back(worker_config(w, planned_weight(w, 0) == 0 ? 1 : planned_weight(w, 0)));
    end
    for (int p = 0; p < PORTS; p++) begin
      address.push_back(ADDR_SESSION_QUOTA + p);
      expected.push_back(quota_plan[0][p]);
    end
    address.push_back(ADDR_VERSION);
    expected.push_back(VERSION_RELEASE_2);
    foreach (address[i]) begin
      reg_read(address[i], value);
      if (value != expected[i])
        tb_error($sformatf("register %h reads %h, expected %h", address[i], value, expected[i]));
    end
  endtask

  // ==========================================================================
  // Session counts and refusals
  // ==========================================================================
  longint sessions_seen [PORTS];
  longint refused_seen [PORTS];
  longint evictions_seen;

  // Every SESSIONS and QUOTA_REFUSED register and EVICTIONS. While traffic
  // runs each read is checked against the model's host response only.
  // Afterwards the model's own register is read around the host read, and
  // the two must agree once the model holds still across the read.
  task automatic read_session_registers(input bit against_model);
    int          address [$];
    logic [31:0] value [$];
    logic [31:0] read_value;
    int unsigned held_from;
    int unsigned held_to;
    for (int p = 0; p < PORTS; p++) address.push_back(ADDR_SESSIONS + p);
    for (int p = 0; p < PORTS; p++) address.push_back(ADDR_QUOTA_REFUSED + p);
    address.push_back(ADDR_EVICTIONS);
    foreach (address[i]) begin
      for (int attempt = 0; attempt < 4; attempt++) begin
        held_from = em_reg(model, address[i]);
        reg_read(address[i], read_value);
        held_to = em_reg(model, address[i]);
        if (!against_model || held_from == held_to) break;
      end
      if (against_model && held_from != held_to)
        tb_error($sformatf("register %h changed in the model during each of four reads", address[i]));
      else if (against_model && read_value != held_from)
        tb_error($sformatf("register %h reads %0d, the model holds %0d", address[i], read_value, held_from));
      value.push_back(read_value);
    end
    for (int p = 0; p < PORTS; p++) begin
      sessions_seen[p] = value[p];
      refused_seen[p] = value[PORTS + p];
    end
    evictions_seen = value[2 * PORTS];
  endtask

  function automatic string per_port_text(input longint counts [PORTS]);
    string text = "";
    for (int p = 0; p < PORTS; p++) text = {text, $sformatf(" %0d", counts[p])};
    return text;
  endfunction

  // Request records with outcome QUOTA by ingress port, and those among them
  // that do not carry pin epoch 0
  function automatic void count_quota_records(input records_t records, output longint count [PORTS],
                                              output int wrong_epoch);
    trace_record_t r;
    wrong_epoch = 0;
    for (int p = 0; p < PORTS; p++) count[p] = 0;
    foreach (records[i]) begin
      r = trace_record_t'(records[i]);
      if (r.kind != TR_REQUEST || r.outcome != RQ_QUOTA) continue;
      count[r.port]++;
      if (r.pin_epoch != 2'd0) wrong_epoch++;
    end
  endfunction

  function automatic longint total_of(input longint count [PORTS]);
    longint total = 0;
    for (int p = 0; p < PORTS; p++) total += count[p];
    return total;
  endfunction

  // New sessions of a port after one of its requests was refused for its
  // quota, for the ports whose quota is never raised. Their SESSIONS can
  // only fall below the quota again by an eviction.
  function automatic void count_freed_quota(input records_t records, output longint freed [PORTS]);
    trace_record_t r;
    bit            refused [PORTS];
    for (int p = 0; p < PORTS; p++) begin
      freed[p] = 0;
      refused[p] = 1'b0;
    end
    foreach (records[i]) begin
      r = trace_record_t'(records[i]);
      if (r.kind != TR_REQUEST || quota_plan[1][r.port] > quota_plan[0][r.port]) continue;
      if (r.outcome == RQ_QUOTA) refused[r.port] = 1'b1;
      if (refused[r.port] && (r.outcome == RQ_NEW || r.outcome == RQ_NEW_STASH)) freed[r.port]++;
    end
  endfunction

  // ==========================================================================
  // Shares of new sessions by weight
  // ==========================================================================
  // The share rule of the specification holds where its derivation does: a
  // largest share w / W below 2 / n, every request a new session, every
  // answer after the same delay, and a level of at least 29 per unit of
  // weight. Here two workers of each port are enabled, of weight 1 and 2
  // (n = 16, W = 24, largest share 2/24 against 2/16). At 64-byte line rate
  // about 5.9 M requests/s with answers after 150 us hold about 890 in
  // flight, 37 per unit of weight, where the band of a weight 1 worker,
  // 1 + 16/48, is 3.6 % of the level.
  localparam realtime SHARE_DELAY     = 150 * US;
  localparam realtime SHARE_SAMPLE    = 2 * US;
  localparam real     SHARE_TOLERANCE = 0.10;
  localparam real     SHARE_LEVEL_MIN = 29.0;

  function automatic bit share_worker(input int worker);
    return worker % 8 < 2;
  endfunction

  function automatic int share_weight(input int worker);
    return 1 + worker % 8;
  endfunction

  task automatic weighted_shares();
    longint load_sum [2] = '{0, 0};
    longint drawn [2] = '{0, 0};
    int     group_size [2] = '{0, 0};
    int     total_weight = 0;
    longint samples = 0;
    longint total_drawn;
    int     first_record;
    real    level;
    real    group_level;
    real    share;
    real    weight_share;
    realtime start;
    int unsigned load;
    trace_record_t r;

    for (int w = 0; w < WORKERS; w++) begin
      if (share_worker(w)) begin
        reg_write(ADDR_WORKER_CFG + w, worker_config(w, share_weight(w)));
        group_size[share_weight(w) - 1]++;
        total_weight += share_weight(w);
      end else begin
        reg_write(ADDR_WORKER_CFG + w, worker_config(w, 1) & ~32'd1);
      end
    end
    answer_delay_min_ns = int'(SHARE_DELAY / 1000);
    answer_delay_max_ns = answer_delay_min_ns;
    churn_percent = 100;
    traffic(64, 100);
    #(SHARE_DELAY + 30 * US);

    // loads from the model, new sessions from its trace stream
    first_record = trace_log.size();
    start = $realtime;
    while ($realtime - start < length_us(300, 1500)) begin
      #(SHARE_SAMPLE);
      for (int w = 0; w < WORKERS; w++)
        if (share_worker(w)) begin
          load = em_reg(model, ADDR_WORKER_LOAD + w);
          load_sum[share_weight(w) - 1] += load;
        end
      samples++;
    end
    for (int i = first_record; i < trace_log.size(); i++) begin
      r = trace_record_t'(trace_log[i]);
      if (r.kind == TR_REQUEST && (r.outcome == RQ_NEW || r.outcome == RQ_NEW_STASH
                                   || r.outcome == RQ_INSERT_FAIL || r.outcome == RQ_QUOTA))
        drawn[share_weight(r.worker) - 1]++;
    end
    for (int p = 0; p < PORTS; p++) generate_on[p] = 1'b0;

    total_drawn = drawn[0] + drawn[1];
    level = real'(load_sum[0] + load_sum[1]) / (real'(samples) * real'(total_weight));
    $display("%t shares: level per unit of weight %0.2f over %0d samples, %0d new sessions drawn", $time, level,
             samples, total_drawn);
    if (level < SHARE_LEVEL_MIN)
      tb_error($sformatf("level per unit of weight %0.2f, below the %0.0f of the share rule", level, SHARE_LEVEL_MIN));
    if (total_drawn == 0) tb_error("no new session drawn in the share window");
    for (int g = 0; g < 2; g++) begin
      group_level = real'(load_sum[g]) / (real'(samples) * real'((g + 1) * group_size[g]));
      weight_share = real'((g + 1) * group_size[g]) / real'(total_weight);
      share = total_drawn == 0 ? 0.0 : real'(drawn[g]) / real'(total_drawn);
      $display("%t shares: weight %0d, %0d new sessions, share %0.4f of %0.4f (%0.1f %%), load per unit of weight %0.2f (%0.1f %%)",
               $time, g + 1, drawn[g], share, weight_share, 100.0 * (share / weight_share - 1.0), group_level,
               100.0 * (group_level / level - 1.0));
      if (share < weight_share * (1.0 - SHARE_TOLERANCE) || share > weight_share * (1.0 + SHARE_TOLERANCE))
        tb_error($sformatf("share of the weight %0d workers %0.4f, outside %0.4f +/- 10 %%", g + 1, share,
                           weight_share));
      if (group_level < level * (1.0 - SHARE_TOLERANCE) || group_level > level * (1.0 + SHARE_TOLERANCE))
        tb_error($sformatf("load per unit of weight of the weight %0d workers %0.2f, outside %0.2f +/- 10 %%", g + 1,
                           group_level, level));
    end
  endtask

  // ==========================================================================
  // Scenario
  // ==========================================================================
  // Weights, quotas and THRESHOLD are set before traffic and rewritten during
  // it, with every port at 64-byte line rate and 10 % session churn, while
  // the trace ring is captured and read back. Every frame must be forwarded,
  // because a refused new session is dispatched without an entry. The
  // sweeper evicts idle sessions, which frees quota, and the run ends with
  // the shares of new sessions by weight.
  task automatic scenario_weights_quota();
    realtime     ready_after;
    realtime     start;
    longint      first;
    longint      offered;
    longint      forwarded;
    real         rate;
    real         line;
    bit          watching;
    int          ring_log2 [3]  = '{10, 12, 12};
    int          pre [3]        = '{900, 3000, 2500};
    int          post [3]       = '{300, 600, 1500};
    int          source [3]     = '{TRIGGER_REGISTER, TRIGGER_PIN, TRIGGER_REGISTER};
    int          trigger_us [3] = '{150, 150, 600};
    longint      quota_read [PORTS];
    longint      quota_logged [PORTS];
    int          wrong_epoch;
    longint      read_back;
    int          read_wrong_epoch;
    longint      sessions_before [PORTS];
    longint      refused_before [PORTS];
    longint      evictions_before;
    longint      freed [PORTS];
    logic [31:0] value;

    expect_no_headroom_drop = 1'b1;
    trace_log_on = 1'b1;
    apply_plan(0);
    check_plan_readback();
    trace_wait_ready(200 * US, ready_after);

    traffic(64, 100);
    churn_percent = 10;
    #(20 * US);
    first = frames_on_wire();
    start = $realtime;

    // captures, changes in mid-traffic and count reads side by side
    read_back = 0;
    read_wrong_epoch = 0;
    watching = 1'b1;
    fork
      begin
        // the first capture is the short run's, the other two the full run's
        for (int i = full_length ? 1 : 0; i < (full_length ? 3 : 1); i++) begin
          trace_capture(ring_log2[i], pre[i], post[i], source[i], trigger_us[i] * US);
          count_quota_records(captured, quota_read, wrong_epoch);
          $display("%t capture %0d: %0d QUOTA records of %0d read back, by port%s", $time, i,
                   total_of(quota_read), captured.size(), per_port_text(quota_read));
          read_back += total_of(quota_read);
          read_wrong_epoch += wrong_epoch;
        end
        watching = 1'b0;
      end
      begin
        #(5 * US);
        read_session_registers(1'b0);
        sessions_before = sessions_seen;
        refused_before = refused_seen;
        evictions_before = evictions_seen;
        $display("%t before the changes: SESSIONS%s, QUOTA_REFUSED%s", $time, per_port_text(sessions_seen),
                 per_port_text(refused_seen));
        apply_plan(1);
      end
      while (watching) begin
        #(40 * US);
        for (int p = 1; p < PORTS; p += 5) begin
          reg_read(ADDR_SESSIONS + p, value);
          tb_note($sformatf("SESSIONS[%0d] %0d in mid-traffic", p, value));
        end
      end
    join
    if (read_back == 0) tb_error("no QUOTA record in the trace read back");
    if (read_wrong_epoch != 0)
      tb_error($sformatf("%0d QUOTA records read back with a pin epoch other than 0", read_wrong_epoch));

    // line rate over the whole run, changes and readouts included
    if ($realtime - start < length_us(300, 2000)) #(length_us(300, 2000) - ($realtime - start));
    rate = real'(frames_on_wire() - first) / (($realtime - start) / 1.0e12) / 1.0e6;
    line = 8.0 * 1.0e3 / (84.0 * 8.0);
    $display("%t offered %0.3f Mpps on eight ports, line rate %0.3f Mpps", $time, rate, line);
    if (rate < 0.995 * line)
      tb_error($sformatf("offered %0.3f Mpps, below line rate %0.3f Mpps with weights and quotas set", rate, line));

    // every frame on the wire forwarded
    drain(300 * US);
    offered = 0;
    forwarded = 0;
    foreach (frames[id]) begin
      if (!g_phy_started(frames[id].port, id)) continue;
      offered++;
      if (frames[id].state == ST_DONE) forwarded++;
      else if (offered - forwarded <= 4)
        tb_error($sformatf("frame %0d (kind %0d) from port %0d not forwarded, state %0d", id, frames[id].kind,
                           frames[id].port, frames[id].state));
    end
    $display("%t frames: %0d offered, %0d forwarded", $time, offered, forwarded);
    if (forwarded != offered)
      tb_error($sformatf("%0d of %0d frames not forwarded", offered - forwarded, offered));

    // counts against the model's registers and its trace stream
    read_session_registers(1'b1);
    count_quota_records(trace_log, quota_logged, wrong_epoch);
    $display("%t SESSIONS%s, QUOTA_REFUSED%s, EVICTIONS %0d", $time, per_port_text(sessions_seen),
             per_port_text(refused_seen), evictions_seen);
    $display("%t QUOTA records in the model's stream by port%s, %0d in all, outcome count %0d", $time,
             per_port_text(quota_logged), total_of(quota_logged), outcome_count[0][RQ_QUOTA]);
    $display("%t requests dispatched by egress port%s", $time, per_port_text(dispatched));
    if (total_of(quota_logged) == 0) tb_error("no QUOTA decision in the run");
    if (total_of(quota_logged) != outcome_count[0][RQ_QUOTA])
      tb_error($sformatf("%0d QUOTA records logged, %0d counted from the model's stream", total_of(quota_logged),
                         outcome_count[0][RQ_QUOTA]));
    if (wrong_epoch != 0)
      tb_error($sformatf("%0d QUOTA records of the model with a pin epoch other than 0", wrong_epoch));
    for (int p = 0; p < PORTS; p++) begin
      if (refused_seen[p] != quota_logged[p])
        tb_error($sformatf("port %0d: QUOTA_REFUSED %0d, %0d QUOTA records in the trace stream", p, refused_seen[p],
                           quota_logged[p]));
      if (quota_plan[0][p] == QUOTA_RESET && quota_plan[1][p] == QUOTA_RESET && refused_seen[p] != 0)
        tb_error($sformatf("port %0d: %0d new sessions refused at the reset quota", p, refused_seen[p]));
      if (p != LOWERED_PORT && sessions_seen[p] > quota_plan[1][p])
        tb_error($sformatf("port %0d: SESSIONS %0d above its quota %0d", p, sessions_seen[p], quota_plan[1][p]));
      if (quota_plan[0][p] == 0 && refused_before[p] == 0)
        tb_error($sformatf("port %0d: no new session refused at quota 0 before the changes", p));
      if (quota_plan[1][p] < session_count && refused_seen[p] == 0)
        tb_error($sformatf("port %0d: no new session refused with %0d sessions in use and quota %0d", p,
                           session_count, quota_plan[1][p]));
    end

    // A released port takes new sessions again.
    if (sessions_seen[RELEASED_PORT] <= quota_plan[0][RELEASED_PORT])
      tb_error($sformatf("port %0d: SESSIONS %0d after its quota of %0d was released", RELEASED_PORT,
                         sessions_seen[RELEASED_PORT], quota_plan[0][RELEASED_PORT]));

    // A lowered quota evicts nothing, and refuses new sessions from then on.
    if (sessions_seen[LOWERED_PORT] + (evictions_seen - evictions_before) < sessions_before[LOWERED_PORT])
      tb_error($sformatf("port %0d: SESSIONS %0d after its quota was lowered to %0d, %0d before, %0d evictions between",
                         LOWERED_PORT, sessions_seen[LOWERED_PORT], quota_plan[1][LOWERED_PORT],
                         sessions_before[LOWERED_PORT], evictions_seen - evictions_before));
    if (sessions_before[LOWERED_PORT] >= quota_plan[1][LOWERED_PORT]
        && refused_seen[LOWERED_PORT] == refused_before[LOWERED_PORT])
      tb_error($sformatf("port %0d: no new session refused after its quota was lowered to %0d below %0d sessions",
                         LOWERED_PORT, quota_plan[1][LOWERED_PORT], sessions_before[LOWERED_PORT]));

    // Evictions free quota.
    count_freed_quota(trace_log, freed);
    $display("%t new sessions after a refusal, by port%s, EVICTIONS %0d", $time, per_port_text(freed),
             evictions_seen);
    if (evictions_seen == 0) tb_error("no sweeper eviction in the run");
    if (total_of(freed) == 0)
      tb_error("no port whose quota was never raised took a new session after a refusal, so no eviction freed quota");

    weighted_shares();
  endtask

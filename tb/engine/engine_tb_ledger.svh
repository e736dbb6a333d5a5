// ============================================================================
// engine_tb_ledger.svh : session counts, spill limits and draws
// ============================================================================

  // ==========================================================================
  // Registers of the second release
  // ==========================================================================
  // Local names, so that the testbench builds against the package of release
  // 1 as well.
  localparam int          TB_REG_SESSION_QUOTA = 'h05C0;
  localparam int          TB_REG_SESSIONS      = 'h05C8;
  localparam int          TB_REG_QUOTA_REFUSED = 'h0424;
  localparam int          TB_QUOTA_DEFAULT     = 32767;
  localparam int          TB_LIMIT_RESET       = 64;
  localparam logic [3:0]  TB_RQ_QUOTA          = 4'd9;

  // ==========================================================================
  // Engine registers as decided, from the host requests the model took
  // ==========================================================================
  // A register write takes effect in its decision cycle, issue + 7, and is
  // visible from the next cycle. These copies follow that cycle exactly.
  typedef struct {
    longint    cycle;
    host_req_t request;
  } host_issue_t;

  host_issue_t host_issued [$];
  int          decided_threshold;
  int          decided_weight [WORKERS];
  int          decided_quota [PORTS];
  logic [31:0] decided_draw_seed;
  bit          threshold_decided_last = 1'b0;

  function automatic void decided_registers_reset();
    decided_threshold = THRESHOLD_DEFAULT;
    for (int w = 0; w < WORKERS; w++) decided_weight[w] = 1;
    for (int p = 0; p < PORTS; p++) decided_quota[p] = TB_QUOTA_DEFAULT;
    decided_draw_seed = DRAW_SEED_DEFAULT;
    threshold_decided_last = 1'b0;
  endfunction

  initial decided_registers_reset();

  // ==========================================================================
  // Spill limits and their walk
  // ==========================================================================
  typedef struct {
    longint visible;
    int     worker;
    int     value;
  } limit_update_t;

  int            spill_limit [WORKERS];
  limit_update_t limit_updates [$];

  initial for (int w = 0; w < WORKERS; w++) spill_limit[w] = TB_LIMIT_RESET;

  function automatic int scaled_threshold(input int threshold, input int weight);
    longint product;
    product = longint'(threshold) * longint'(weight);
    return product > LOAD_MAX ? LOAD_MAX : int'(product);
  endfunction

  // ==========================================================================
  // Shadow of the table's client fields
  // ==========================================================================
  bit [107:0] shadow_word [2][ROWS];
  bit         shadow_known [2][ROWS];
  bit         shadow_valid [2][ROWS];
  int         shadow_client [2][ROWS];
  entry_t     shadow_stash [STASH_SLOTS];
  int         client_valid [PORTS];
  int         client_lost [PORTS];
  int         rows_due [longint][$];
  longint     sweeper_steps = 0;
  int         sessions_at_read [PORTS];

  // Ledger counts of the last cycles, for the RTL's own count registers
  logic [PORTS-1:0][14:0] sessions_history [$];
  int                     rtl_sessions_lag = 2;
  longint                 rtl_session_checks = 0;

  initial void'($value$plusargs("sessions_lag=%d", rtl_sessions_lag));

  function automatic logic [PORTS-1:0][14:0] packed_sessions();
    logic [PORTS-1:0][14:0] counts;
    for (int p = 0; p < PORTS; p++) counts[p] = 15'(expected_sessions(p));
    return counts;
  endfunction
  longint     session_checks = 0;

  function automatic void shadow_clear();
    for (int way = 0; way < 2; way++)
      for (int r = 0; r < ROWS; r++) begin
        shadow_known[way][r] = 1'b0;
        shadow_valid[way][r] = 1'b0;
      end
    for (int slot = 0; slot < STASH_SLOTS; slot++) shadow_stash[slot] = '0;
    for (int p = 0; p < PORTS; p++) begin
      client_valid[p] = 0;
      client_lost[p] = 0;
    end
    rows_due.delete();
    sweeper_steps = 0;
  endfunction

  initial shadow_clear();

  // A valid row that reads uncorrectable was damaged outside any decision.
  // Its session stays counted, so it moves from the valid to the lost rows.
  function automatic void shadow_row(input int way, input int row);
    bit [107:0] word;
    decoded_t   decoded;
    entry_t     entry;
    em_row(model, way, row, word);
    if (shadow_known[way][row] && word == shadow_word[way][row]) return;
    shadow_known[way][row] = 1'b1;
    shadow_word[way][row] = word;
    decoded = decode_word(word);
    entry = entry_t'(decoded.data);
    if (decoded.uncorrectable) begin
      if (shadow_valid[way][row]) begin
        client_valid[shadow_client[way][row]]--;
        client_lost[shadow_client[way][row]]++;
      end
      shadow_valid[way][row] = 1'b0;
      return;
    end
    if (shadow_valid[way][row]) client_valid[shadow_client[way][row]]--;
    shadow_valid[way][row] = entry.valid;
    shadow_client[way][row] = int'(entry.client);
    if (entry.valid) client_valid[entry.client]++;
  endfunction

  function automatic void shadow_stash_scan();
    entry_t entry;
    for (int slot = 0; slot < STASH_SLOTS; slot++) begin
      entry = model_stash_entry(slot);
      if (entry == shadow_stash[slot]) continue;
      if (shadow_stash[slot].valid) client_valid[shadow_stash[slot].client]--;
      if (entry.valid) client_valid[entry.client]++;
      shadow_stash[slot] = entry;
    end
  endfunction

  function automatic int expected_sessions(input int port);
    return client_valid[port] + client_lost[port];
  endfunction

  function automatic int expected_occupancy();
    int total = 0;
    for (int p = 0; p < PORTS; p++) total += client_valid[p] + client_lost[p];
    return total;
  endfunction

  function automatic void rows_due_push(input longint cycle, input int row);
    rows_due[cycle].push_back(row);
  endfunction

  // ==========================================================================
  // Draw values and masks at issue
  // ==========================================================================
  logic [31:0] draw_state;

  function automatic logic [63:0] settled_mask(input bit eligible_only);
    logic [63:0] mask = '0;
    for (int w = 0; w < WORKERS; w++)
      mask[w] = worker_enabled[w] && port_up_eng[worker_port[w]] &&
                !(eligible_only && port_overload_eng[worker_port[w]]);
    return mask;
  endfunction

  // Masks are only predicted when nothing that builds them changed for a
  // while before the issue.
  function automatic bit masks_settled(input longint issue_cycle);
    if (running_since >= issue_cycle - SETTLE_CYCLES) return 1'b0;
    for (int w = 0; w < WORKERS; w++) if (worker_changed[w] >= issue_cycle - SETTLE_CYCLES) return 1'b0;
    for (int p = 0; p < PORTS; p++)
      if (up_changed[p] >= issue_cycle - SETTLE_CYCLES || overload_changed[p] >= issue_cycle - SETTLE_CYCLES)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int select_worker(input logic [63:0] mask, input int k);
    int seen = 0;
    for (int w = 0; w < WORKERS; w++)
      if (mask[w]) begin
        if (seen == k) return w;
        seen++;
      end
    return -1;
  endfunction

  function automatic void draw_candidates(input logic [63:0] mask, input logic [31:0] value,
                                          output int first, output int second);
    int n;
    int k1;
    int k2;
    n = $countones(mask);
    first = -1;
    second = -1;
    if (n == 0) return;
    if (n == 1) begin
      first = select_worker(mask, 0);
      return;
    end
    k1 = int'(value[11:0]) % n;
    k2 = int'(value[27:16]) % (n - 1);
    if (k2 >= k1) k2++;
    first = select_worker(mask, k1);
    second = select_worker(mask, k2);
  endfunction

  // ==========================================================================
  // Values read by the decision of this cycle
  // ==========================================================================
  int     decision_load [WORKERS];
  int     slot0_load [WORKERS];
  longint slot0_cycle = -1;

  function automatic int weighted_pick(input int first, input int second);
    longint left;
    longint right;
    if (first < 0) return second;
    if (second < 0) return first;
    left = longint'(decision_load[second]) * decided_weight[first];
    right = longint'(decision_load[first]) * decided_weight[second];
    return left < right ? second : first;
  endfunction

  // ==========================================================================
  // Figures for the scenarios
  // ==========================================================================
  longint draws_checked = 0;
  longint spill_tests = 0;
  longint spills_at_limit = 0;
  longint spills_at_weighted_limit = 0;
  longint stale_limit_decisions = 0;
  longint stale_limit_flips = 0;
  longint retired_candidates = 0;
  longint retired_candidate_flips = 0;
  longint quota_refusals = 0;
  longint quota_refused [PORTS];
  longint quota_early_refusals = 0;
  longint plain_draw_dispatches [WORKERS];
  longint inserted_by_port [PORTS];
  longint reinserted_after_refusal [PORTS];
  bit     refused_last [PORTS];
  longint session_decreases [PORTS];
  int     sessions_last [PORTS];

  initial
    for (int w = 0; w < WORKERS; w++) plain_draw_dispatches[w] = 0;
  initial
    for (int p = 0; p < PORTS; p++) begin
      quota_refused[p] = 0;
      inserted_by_port[p] = 0;
      reinserted_after_refusal[p] = 0;
      refused_last[p] = 1'b0;
      session_decreases[p] = 0;
      sessions_last[p] = 0;
    end

  // ==========================================================================
  // Checks of one request decision
  // ==========================================================================
  // Called from check_decision, before this cycle's ledger step, so the
  // session counts and the decided registers are those the decision read.
  function automatic void check_rules_of_request(input accepted_op_t decided, input decision_t d,
                                                 input trace_record_t t, input string what);
    int     port;
    int     pinned;
    int     worker;
    int     plain_first;
    int     plain_second;
    int     eligible_first;
    int     eligible_second;
    int     expected;
    bit     full;
    bit     overloaded;
    bit     stale_full;
    logic [63:0] plain_mask;

    port = int'(decided.op.port);
    worker = int'(d.tag.worker);

    // quota, read in the decision cycle
    case (t.outcome)
      RQ_NEW, RQ_NEW_STASH, RQ_INSERT_FAIL: begin
        if (expected_sessions(port) >= decided_quota[port])
          tb_error($sformatf("insert tried with SESSIONS[%0d] %0d at quota %0d, %s", port, expected_sessions(port),
                             decided_quota[port], what));
        if (t.outcome != RQ_INSERT_FAIL) begin
          inserted_by_port[port]++;
          if (refused_last[port]) reinserted_after_refusal[port]++;
          refused_last[port] = 1'b0;
        end
      end
      TB_RQ_QUOTA: begin
        refused_last[port] = 1'b1;
        if (expected_sessions(port) < decided_quota[port])
          tb_error($sformatf("QUOTA with SESSIONS[%0d] %0d below quota %0d, %s", port, expected_sessions(port),
                             decided_quota[port], what));
        if (client_valid[port] < decided_quota[port]) quota_early_refusals++;
      end
      default: ;
    endcase

    if (!decided.settled) return;

    // the draws, from the masks and draw value of the issue
    plain_mask = decided.eligible != 0 ? decided.eligible : decided.healthy;
    draw_candidates(plain_mask, decided.draw, plain_first, plain_second);
    draw_candidates(decided.eligible, decided.draw, eligible_first, eligible_second);
    pinned = decided.pre_found ? int'(decided.pre.worker) : -1;
    if (eligible_first == pinned) eligible_first = -1;
    if (eligible_second == pinned) eligible_second = -1;

    case (t.outcome)
      RQ_NEW, RQ_NEW_STASH, RQ_INSERT_FAIL, TB_RQ_QUOTA, RQ_REPIN: begin
        expected = weighted_pick(plain_first, plain_second);
        draws_checked++;
        plain_draw_dispatches[worker]++;
        if (expected != worker)
          tb_error($sformatf("plain draw of %0d and %0d (loads %0d/%0d, weights %0d/%0d) gives %0d, dispatched to %0d, %s",
                             plain_first, plain_second, plain_first < 0 ? 0 : decision_load[plain_first],
                             plain_second < 0 ? 0 : decision_load[plain_second],
                             plain_first < 0 ? 0 : decided_weight[plain_first],
                             plain_second < 0 ? 0 : decided_weight[plain_second], expected, worker, what));
        // a candidate retired by the period walk three cycles before
        if (slot0_cycle == abs_cycle - 3) begin
          int old_load [2];
          int candidates [2];
          candidates = '{plain_first, plain_second};
          for (int i = 0; i < 2; i++)
            if (candidates[i] >= 0 && slot0_load[candidates[i]] > decision_load[candidates[i]]) begin
              retired_candidates++;
              // the pick with the load before the retire
              for (int j = 0; j < 2; j++) old_load[j] = candidates[j] < 0 ? 0 : decision_load[candidates[j]];
              old_load[i] = slot0_load[candidates[i]];
              if (plain_second >= 0 &&
                  ((longint'(old_load[1]) * decided_weight[plain_first] <
                    longint'(old_load[0]) * decided_weight[plain_second]) ? plain_second : plain_first) != expected)
                retired_candidate_flips++;
            end
        end
      end
      RQ_SPILL, RQ_MOVE: begin
        expected = weighted_pick(eligible_first, eligible_second);
        draws_checked++;
        if (expected != worker)
          tb_error($sformatf("draw from E without %0d of %0d and %0d gives %0d, dispatched to %0d, %s", pinned,
                             eligible_first, eligible_second, expected, worker, what));
      end
      RQ_PINNED_FULL: begin
        draws_checked++;
        if (eligible_first >= 0 || eligible_second >= 0)
          tb_error($sformatf("pinned-full with %0d and %0d drawn from E, %s", eligible_first, eligible_second, what));
      end
      RQ_NO_WORKER: begin
        draws_checked++;
        if (plain_first >= 0)
          tb_error($sformatf("no-worker drop with %0d drawn, %s", plain_first, what));
      end
      default: ;
    endcase

    // the spill test against the walked limit
    if (decided.pre_found && (t.outcome == RQ_HIT || t.outcome == RQ_SPILL || t.outcome == RQ_MOVE ||
                              t.outcome == RQ_PINNED_FULL)) begin
      overloaded = !decided.eligible[pinned];
      full = decision_load[pinned] >= spill_limit[pinned];
      stale_full = decision_load[pinned] >= scaled_threshold(decided_threshold, decided_weight[pinned]);
      spill_tests++;
      if ((t.outcome == RQ_HIT) == (full || overloaded))
        tb_error($sformatf("%s with load[%0d] %0d, limit %0d (THRESHOLD %0d weight %0d), port overloaded %0b, %s",
                           outcome_name(0, t.outcome), pinned, decision_load[pinned], spill_limit[pinned],
                           decided_threshold, decided_weight[pinned], overloaded, what));
      if (t.outcome != RQ_HIT && !overloaded && decision_load[pinned] == spill_limit[pinned]) begin
        spills_at_limit++;
        if (decided_weight[pinned] > 1) spills_at_weighted_limit++;
      end
      if (spill_limit[pinned] != scaled_threshold(decided_threshold, decided_weight[pinned])) begin
        stale_limit_decisions++;
        if (stale_full != full && !overloaded) stale_limit_flips++;
      end
    end
  endfunction

  // ==========================================================================
  // One cycle of the ledger, after the model's cycle
  // ==========================================================================
  task automatic ledger_cycle(input bit took_host, input host_req_t request, input bit took_op,
                              input logic [63:0] op_key);
    longint    t;
    host_req_t decided_now [$];
    bit        threshold_now = 1'b0;
    int        sessions;
    logic [63:0] stash_keys [$];

    if (!rst_pin_n) decided_registers_reset();
    if (!engine_rst_n) begin
      for (int w = 0; w < WORKERS; w++) spill_limit[w] = TB_LIMIT_RESET;
      limit_updates.delete();
      host_issued.delete();
      threshold_decided_last = 1'b0;
      shadow_clear();
      for (int p = 0; p < PORTS; p++) sessions_last[p] = 0;
      sessions_history.delete();
      return;
    end
    t = engine_cycle;

    // host accesses decided in this cycle
    while (host_issued.size() != 0 && host_issued[0].cycle + DECIDE_STAGE <= abs_cycle)
      decided_now.push_back(host_issued.pop_front().request);
    foreach (decided_now[i]) begin
      if (!decided_now[i].table_access && decided_now[i].write && decided_now[i].addr == REG_THRESHOLD)
        threshold_now = 1'b1;
      if (!decided_now[i].table_access && !decided_now[i].write && decided_now[i].addr >= TB_REG_SESSIONS &&
          decided_now[i].addr < TB_REG_SESSIONS + PORTS)
        sessions_at_read[decided_now[i].addr - TB_REG_SESSIONS] = expected_sessions(decided_now[i].addr - TB_REG_SESSIONS);
    end

    // walk visits of this cycle
    if (threshold_decided_last)
      for (int w = 0; w < WORKERS; w++)
        if (decided_weight[w] == 1) limit_updates.push_back('{t + 1, w, scaled_threshold(decided_threshold, 1)});
    if (!threshold_now)
      limit_updates.push_back('{t + 2, int'(t % WORKERS),
                                scaled_threshold(decided_threshold, decided_weight[int'(t % WORKERS)])});

    // register writes decided in this cycle, visible from the next
    foreach (decided_now[i])
      if (!decided_now[i].table_access && decided_now[i].write) begin
        int addr;
        addr = int'(decided_now[i].addr);
        if (addr == int'(REG_THRESHOLD)) decided_threshold = int'(decided_now[i].wdata[15:0]);
        if (addr == int'(REG_DRAW_SEED)) decided_draw_seed = decided_now[i].wdata[31:0];
        if (addr >= int'(REG_WORKER_CFG) && addr < int'(REG_WORKER_CFG) + WORKERS)
          decided_weight[addr - int'(REG_WORKER_CFG)] =
              decided_now[i].wdata[11:8] == 0 ? 1 : int'(decided_now[i].wdata[11:8]);
        if (addr >= TB_REG_SESSION_QUOTA && addr < TB_REG_SESSION_QUOTA + PORTS)
          decided_quota[addr - TB_REG_SESSION_QUOTA] = int'(decided_now[i].wdata[14:0]);
      end
    threshold_decided_last = threshold_now;

    // limits visible from the next cycle
    for (int i = 0; i < limit_updates.size(); i++)
      if (limit_updates[i].visible == t + 1) begin
        spill_limit[limit_updates[i].worker] = limit_updates[i].value;
        limit_updates.delete(i);
        i--;
      end

    // rows written by this cycle's decision
    if (rows_due.exists(abs_cycle)) begin
      foreach (rows_due[abs_cycle][i]) begin
        shadow_row(0, rows_due[abs_cycle][i]);
        shadow_row(1, rows_due[abs_cycle][i]);
      end
      rows_due.delete(abs_cycle);
    end
    for (int slot = 0; slot < STASH_SLOTS; slot++)
      if (shadow_stash[slot].valid) stash_keys.push_back(shadow_stash[slot].key);
    shadow_stash_scan();
    for (int slot = 0; slot < STASH_SLOTS; slot++)
      if (shadow_stash[slot].valid) stash_keys.push_back(shadow_stash[slot].key);

    for (int p = 0; p < PORTS; p++) begin
      if (expected_sessions(p) < sessions_last[p]) session_decreases[p]++;
      sessions_last[p] = expected_sessions(p);
    end

    // the model's counts after this cycle's decision
`ifndef ENGINE_TB_RELEASE1
    for (int p = 0; p < PORTS; p++) begin
      sessions = int'(em_reg(model, TB_REG_SESSIONS + p));
      if (sessions != expected_sessions(p))
        tb_error($sformatf("model SESSIONS[%0d] %0d, table holds %0d valid entries of client %0d and %0d lost rows",
                           p, sessions, client_valid[p], p, client_lost[p]));
    end
    session_checks++;
`endif
    if (int'(em_reg(model, int'(REG_OCCUPANCY))) != expected_occupancy())
      tb_error($sformatf("model OCCUPANCY %0d, table holds %0d valid entries and %0d lost rows",
                         em_reg(model, int'(REG_OCCUPANCY)), expected_occupancy() - lost_total(), lost_total()));

`ifdef ENGINE_TB_RTL_SESSIONS
    // the RTL's counts, a fixed number of cycles behind the model's
    sessions_history.push_back(packed_sessions());
    if (sessions_history.size() > rtl_sessions_lag) begin
      logic [PORTS-1:0][14:0] expected;
      expected = sessions_history.pop_front();
      for (int p = 0; p < PORTS; p++)
        if (u_engine.u_regs.sessions_q[p] != expected[p])
          tb_error($sformatf("RTL SESSIONS[%0d] %0d, the model's %0d cycles earlier %0d", p,
                             u_engine.u_regs.sessions_q[p], rtl_sessions_lag, expected[p]));
      rtl_session_checks++;
    end
`endif

    // rows that the operations issued in this cycle will write
    if (took_op) begin
      rows_due_push(abs_cycle + DECIDE_STAGE, em_hash(model, 0, op_key));
      rows_due_push(abs_cycle + DECIDE_STAGE, em_hash(model, 1, op_key));
    end
    if (t >= INIT_CYCLES && (t - INIT_CYCLES) % 4 == 2) begin
      if (took_host) begin
        rows_due_push(abs_cycle + DECIDE_STAGE, int'(request.addr[12:0]));
        host_issued.push_back('{abs_cycle, request});
      end else begin
        rows_due_push(abs_cycle + DECIDE_STAGE, int'(sweeper_steps % ROWS));
        sweeper_steps++;
      end
    end
    if (t >= INIT_CYCLES && (t - INIT_CYCLES) % 2 == 1)
      foreach (stash_keys[i]) begin
        rows_due_push(abs_cycle + DECIDE_STAGE, em_hash(model, 0, stash_keys[i]));
        rows_due_push(abs_cycle + DECIDE_STAGE, em_hash(model, 1, stash_keys[i]));
      end
  endtask

  function automatic int lost_total();
    int total = 0;
    for (int p = 0; p < PORTS; p++) total += client_lost[p];
    return total;
  endfunction

  // SESSIONS[port] through the host port, against the count the testbench
  // held in the read's decision cycle
  task automatic read_sessions(input int port, output int value);
    logic [31:0] data;
    sessions_at_read[port] = -1;
    config_read(TB_REG_SESSIONS + port, data);
    value = int'(data);
`ifndef ENGINE_TB_RELEASE1
    if (data != 32'(sessions_at_read[port]))
      tb_error($sformatf("SESSIONS[%0d] reads %0d, the table held %0d in the read's decision cycle", port, data,
                         sessions_at_read[port]));
`endif
  endtask

// ============================================================================
// engine_tb_checks.svh : decision rules, invariants and table audit
// ============================================================================

  // ==========================================================================
  // Port levels as the engine received them
  // ==========================================================================
  logic [7:0] last_up_eng = 8'h00;
  logic [7:0] last_overload_eng = 8'h00;
  longint     up_changed [PORTS];
  longint     overload_changed [PORTS];
  bit         last_running = 1'b0;
  longint     running_since = 0;

  initial
    for (int p = 0; p < PORTS; p++) begin
      up_changed[p] = 0;
      overload_changed[p] = 0;
    end

  function automatic void track_levels();
    for (int p = 0; p < PORTS; p++) begin
      if (port_up_eng[p] != last_up_eng[p]) up_changed[p] = abs_cycle;
      if (port_overload_eng[p] != last_overload_eng[p]) overload_changed[p] = abs_cycle;
    end
    last_up_eng = port_up_eng;
    last_overload_eng = port_overload_eng;
    if (running && !last_running) running_since = abs_cycle;
    last_running = running;
  endfunction

  // A level counts as settled for an operation when it held from well before
  // the operation's issue, past the one-port-per-frame event sequence.
  localparam int SETTLE_CYCLES = 96;

  function automatic bit port_settled_overloaded(input int port, input longint issue_cycle);
    return port_overload_eng[port] && port_up_eng[port] && overload_changed[port] < issue_cycle - SETTLE_CYCLES
           && up_changed[port] < issue_cycle - SETTLE_CYCLES;
  endfunction

  function automatic bit port_settled_down(input int port, input longint issue_cycle);
    return !port_up_eng[port] && up_changed[port] < issue_cycle - SETTLE_CYCLES;
  endfunction

  // The applied levels start again from every port down when the engine
  // starts running, so a worker is only settled healthy well after that.
  function automatic bit worker_settled_healthy(input int worker, input longint issue_cycle);
    int port;
    port = worker_port[worker];
    return worker_enabled[worker] && worker_changed[worker] < issue_cycle - SETTLE_CYCLES &&
           port_up_eng[port] && up_changed[port] < issue_cycle - SETTLE_CYCLES &&
           running_since < issue_cycle - SETTLE_CYCLES;
  endfunction

  // ==========================================================================
  // Ledger of requests held at the workers
  // ==========================================================================
  function automatic int current_key_epoch(input longint unsigned key);
    if (!key_epoch_of.exists(key)) key_epoch_of[key] = 0;
    return key_epoch_of[key];
  endfunction

  function automatic int live_count(input longint unsigned key);
    return key_live.exists(key) ? key_live[key] : 0;
  endfunction

  // Epoch steps of the model, counted from its 7-bit epoch after every cycle,
  // so that spans of more than 128 epochs are seen
  longint     epoch_steps = 0;
  logic [6:0] epoch_last  = '0;

  function automatic void epoch_track();
    logic [6:0] epoch;
    if (!engine_rst_n) begin
      epoch_last = '0;
      return;
    end
    epoch = 7'(em_reg(model, int'(REG_EPOCH)));
    epoch_steps += longint'(7'(epoch - epoch_last));
    epoch_last = epoch;
  endfunction

  // Requests dispatched without an entry (QUOTA, INSERT_FAIL) in flight. An
  // entry of their key inserted within 100 epochs of the dispatch is held,
  // so no pin of the key moves by MOVE within that span. The span is taken
  // one epoch short, because the bench reads the epoch after a decision's
  // cycle, which can be the cycle that advanced it.
  localparam int TB_HOLD_EPOCHS = 100;

  function automatic int entryless_in_flight(input longint unsigned key);
    int count = 0;
    foreach (ledger[id])
      if (ledger[id].key == key && ledger[id].entryless && !ledger[id].exempt &&
          epoch_steps - ledger[id].dispatch_epoch < TB_HOLD_EPOCHS - 1)
        count++;
    return count;
  endfunction

  // Requests that the specification lets go: re-pinned, cleared as lost,
  // hit by an uncorrectable row, overwritten by the host, or at a worker
  // whose generation advanced.
  function automatic void exempt_key(input longint unsigned key);
    key_epoch_of[key] = current_key_epoch(key) + 1;
    key_live[key] = 0;
  endfunction

  // A host table write that deletes an entry lets its requests go, and the
  // specification leaves their responses to the host.
  function automatic void let_go_key(input longint unsigned key);
    foreach (ledger[id]) if (ledger[id].key == key) ledger[id].exempt = 1'b1;
    exempt_key(key);
  endfunction

  function automatic void exempt_port(input int port);
    foreach (ledger[id])
      if (!ledger[id].exempt && worker_port[ledger[id].tag.worker] == port) begin
        if (ledger[id].pinned && ledger[id].key_epoch == current_key_epoch(ledger[id].key))
          key_live[ledger[id].key]--;
        ledger[id].exempt = 1'b1;
      end
  endfunction

  function automatic void engine_reset_seen();
    expand_matrix(0, shadow_seed[0]);
    expand_matrix(1, shadow_seed[1]);
    foreach (ledger[id]) ledger[id].exempt = 1'b1;
    config_writes.delete();
    table_write_locations.delete();
    key_live.delete();
    pin_of.delete();
    key_lost.delete();
    foreach (key_epoch_of[key]) key_epoch_of[key]++;
  endfunction

  longint older_label_counts = 0;

  function automatic void ledger_add(input longint unsigned key, input decision_t decision,
                                     input bit pinned, input bit entryless = 1'b0);
    ledger_item_t item;
    int           id;
    int           delay;
    item.key = key;
    item.tag = decision.tag;
    item.egress = decision.egress;
    item.key_epoch = current_key_epoch(key);
    item.pinned = pinned;
    item.exempt = 1'b0;
    item.queued = 1'b0;
    item.held = 1'b0;
    item.entryless = entryless;
    item.dispatch_epoch = epoch_steps;
    item.dispatch_cycle = abs_cycle;
    item.release_cycle = -1;
    id = ledger_next_id++;
    if (pinned) key_live[key] = live_count(key) + 1;
    if (respond_enable && !(resp_never_percent != 0 && (tb_random(RANDOM_RESPONSES) % 100) < resp_never_percent)) begin
      if (hold_port[decision.egress]) begin
        item.held = 1'b1;
      end else begin
        delay = resp_delay_min + (tb_random(RANDOM_RESPONSES) % (resp_delay_max - resp_delay_min + 1));
        item.release_cycle = abs_cycle + 4 * delay;
        release_bucket[item.release_cycle].push_back(id);
      end
    end
    ledger[id] = item;
  endfunction

  function automatic void queue_response(input int id, input int expect_outcome = -1);
    queued_op_t next;
    if (!ledger.exists(id) || ledger[id].queued) return;
    next.op = '0;
    next.op.kind = OP_RESPONSE;
    next.op.key = ledger[id].key;
    next.op.tag = ledger[id].tag;
    next.op.port = 3'(ledger[id].egress);
    next.ledger_id = id;
    next.expect_outcome = expect_outcome;
    ledger[id].queued = 1'b1;
    ledger[id].held = 1'b0;
    op_queue.push_back(next);
  endfunction

  // Releases the held responses of a port, spread over the next frames.
  function automatic void release_port(input int port, input int spread_frames);
    hold_port[port] = 1'b0;
    foreach (ledger[id])
      if (ledger[id].held && ledger[id].egress == port) begin
        ledger[id].held = 1'b0;
        ledger[id].release_cycle = abs_cycle + 8 + 4 * (tb_random(RANDOM_RELEASES) % (spread_frames + 1));
        release_bucket[ledger[id].release_cycle].push_back(id);
      end
  endfunction

  function automatic void ledger_response_decided(input int id);
    if (!ledger.exists(id)) return;
    if (!ledger[id].exempt && ledger[id].pinned &&
        ledger[id].key_epoch == current_key_epoch(ledger[id].key))
      key_live[ledger[id].key]--;
    ledger.delete(id);
  endfunction

  function automatic int outstanding_responses();
    int count = 0;
    foreach (ledger[id]) count++;
    return count;
  endfunction

  // ==========================================================================
  // Rules of one decision, checked on the model's outputs and entries
  // ==========================================================================
  // Labels run 1, 2, 3, 1, and pin epoch 0 marks a held entry or a
  // dispatch that no count holds
  function automatic logic [1:0] previous_label(input logic [1:0] pin_epoch);
    return pin_epoch == 2'd1 ? 2'd3 : pin_epoch - 2'd1;
  endfunction

  function automatic bit entry_held(input entry_t e);
    return e.pin_epoch == 2'd0;
  endfunction

  function automatic bit entry_idle(input entry_t e);
    return e.pin_epoch != 2'd0 && e.current == '0 && e.older == '0;
  endfunction

  // Entry after a counted request, with the label its request carries
  function automatic entry_t counted_entry(input entry_t pre, output logic [1:0] label);
    entry_t post;
    post = pre;
    label = 2'd0;
    if (entry_held(pre)) return post;
    if (pre.current == 7'(COUNT_LIMIT)) begin
      post.pin_epoch = 2'd0;
      post.current   = '0;
      post.older     = '0;
      return post;
    end
    post.current = pre.current + 7'd1;
    label = pre.pin_epoch;
    return post;
  endfunction

  function automatic logic [6:0] count_down(input logic [6:0] count);
    return (count == '0 || count == 7'(COUNT_UNKNOWN)) ? count : count - 7'd1;
  endfunction

  function automatic string outcome_name(input int kind, input int outcome);
    string request_names [10] = '{"HIT", "NEW", "NEW_STASH", "INSERT_FAIL", "SPILL", "MOVE", "REPIN",
                                  "NO_WORKER", "PINNED_FULL", "QUOTA"};
    string response_names [4] = '{"COUNTED", "STALE_GEN", "NO_SESSION", "OLD_PIN"};
    if (kind == 0 && outcome >= 0 && outcome < 10) return request_names[outcome];
    if (kind == 1 && outcome >= 0 && outcome < 4) return response_names[outcome];
    return $sformatf("%0d", outcome);
  endfunction

  function automatic string entry_text(input entry_t e);
    return $sformatf("{v%0d key %h w%0d g%0d c%0d pe%0d n%0d/%0d age %0d}", e.valid, e.key, e.worker,
                     e.generation, e.client, e.pin_epoch, e.current, e.older, e.age);
  endfunction

  function automatic void check_decision(input accepted_op_t decided, input decision_t d,
                                         input trace_record_t t);
    longint unsigned key;
    entry_t          pre;
    entry_t          post;
    int              post_place;
    bit              post_found;
    string           what;
    int              worker;
    entry_t          expected;
    logic [1:0]      label;

    key = decided.op.key;
    pre = decided.pre;
    post_found = model_lookup(key, post, post_place);
    what = $sformatf("%s key %h handle %0d issued in cycle %0d, outcome %0d",
                     decided.op.kind == OP_REQUEST ? "request" : "response", key,
                     decided.op.handle, decided.accept_cycle, t.outcome);
    outcome_count[decided.op.kind][t.outcome]++;
    if (decided.expect_outcome >= 0 && t.outcome != 4'(decided.expect_outcome))
      tb_error($sformatf("outcome %s, expected %s, %s", outcome_name(decided.op.kind, t.outcome),
                         outcome_name(decided.op.kind, decided.expect_outcome), what));

    if (d.handle != decided.op.handle || d.kind != decided.op.kind)
      tb_error($sformatf("model decision handle %0d kind %0d for %s", d.handle, d.kind, what));
    if (t.kind != (decided.op.kind == OP_REQUEST ? TR_REQUEST : TR_RESPONSE))
      tb_error($sformatf("trace kind %0d for %s", t.kind, what));
    if (t.digest != key_digest(key))
      tb_error($sformatf("trace digest %h for %s", t.digest, what));

    if (decided.op.kind == OP_REQUEST) begin
      worker = d.tag.worker;
      if (t.port != decided.op.port)
        tb_error($sformatf("trace port %0d, ingress %0d, for %s", t.port, decided.op.port, what));
      if (t.outcome != RQ_NO_WORKER) begin
        if (d.action != ACT_TO_WORKER || d.cause != DROP_NONE)
          tb_error($sformatf("action %0d cause %0d for %s", d.action, d.cause, what));
        if (d.egress != 3'(worker_port[worker]))
          tb_error($sformatf("egress %0d for worker %0d on port %0d, %s", d.egress, worker, worker_port[worker], what));
        if (d.tag.port != decided.op.port || t.worker != d.tag.worker ||
            t.generation != d.tag.generation || t.pin_epoch != d.tag.pin_epoch)
          tb_error($sformatf("tag %s against trace %s, %s", tag_text(d.tag), trace_text(t), what));
        if (!worker_enabled[worker] || port_settled_down(worker_port[worker], decided.accept_cycle))
          tb_error($sformatf("dispatched to worker %0d, disabled or on a port that is down, %s", worker, what));
      end

      case (t.outcome)
        RQ_HIT, RQ_SPILL, RQ_PINNED_FULL: begin
          if (!decided.pre_found)
            tb_error($sformatf("hit outcome without an entry, %s", what));
          else begin
            if (t.outcome == RQ_SPILL) begin
              if (worker == pre.worker) tb_error($sformatf("spill to the pinned worker %0d, %s", worker, what));
              if (entry_idle(pre)) tb_error($sformatf("spill of an idle entry should move the pin, %s", what));
            end else if (worker != pre.worker) begin
              tb_error($sformatf("dispatched to %0d, pinned %0d, %s", worker, pre.worker, what));
            end
            expected = counted_entry(pre, label);
            if (!post_found || post.worker != expected.worker || post.pin_epoch != expected.pin_epoch ||
                post.generation != expected.generation || post.current != expected.current ||
                post.older != expected.older)
              tb_error($sformatf("entry %s after %s, before %s", entry_text(post), what, entry_text(pre)));
            if (d.tag.pin_epoch != label)
              tb_error($sformatf("tag pin epoch %0d, entry %s, %s", d.tag.pin_epoch, entry_text(pre), what));
            if (pin_of.exists(key) && pin_of[key] != pre.worker)
              tb_error($sformatf("pinned worker %0d, last pinned %0d (lost pin), %s", pre.worker, pin_of[key], what));
            // a hold lets every request of the session go
            if (!entry_held(pre) && entry_held(expected)) exempt_key(key);
          end
          ledger_add(key, d, d.tag.pin_epoch != 2'd0);
        end

        RQ_MOVE, RQ_REPIN: begin
          if (!decided.pre_found)
            tb_error($sformatf("re-pin outcome without an entry, %s", what));
          else begin
            if (t.outcome == RQ_MOVE && !entry_idle(pre))
              tb_error($sformatf("pin moved from entry %s, not idle, %s", entry_text(pre), what));
            if (t.outcome == RQ_MOVE && live_count(key) != 0)
              tb_error($sformatf("pin moved with %0d requests in flight (lost pin), %s", live_count(key), what));
            if (t.outcome == RQ_MOVE && entryless_in_flight(key) != 0)
              tb_error($sformatf("pin moved with %0d requests dispatched without an entry in flight (lost pin), %s",
                                 entryless_in_flight(key), what));
            if (t.outcome == RQ_MOVE && worker == pre.worker)
              tb_error($sformatf("pin moved to the pinned worker %0d, %s", worker, what));
            // an idle entry counts the request, a busy one is held
            expected = pre;
            expected.worker = 6'(worker);
            expected.generation = d.tag.generation;
            if (entry_idle(pre)) begin
              expected.current = 7'd1;
            end else begin
              expected.pin_epoch = 2'd0;
              expected.current   = '0;
              expected.older     = '0;
            end
            if (!post_found || post.worker != expected.worker || post.current != expected.current ||
                post.older != expected.older || post.pin_epoch != expected.pin_epoch ||
                post.generation != expected.generation)
              tb_error($sformatf("entry %s after %s, before %s", entry_text(post), what, entry_text(pre)));
            if (d.tag.pin_epoch != expected.pin_epoch)
              tb_error($sformatf("tag pin epoch %0d, entry %s, %s", d.tag.pin_epoch, entry_text(pre), what));
          end
          exempt_key(key);
          key_lost.delete(key);
          pin_of[key] = worker;
          ledger_add(key, d, d.tag.pin_epoch != 2'd0);
        end

        RQ_NEW, RQ_NEW_STASH, RQ_INSERT_FAIL: begin
          if (decided.pre_found)
            tb_error($sformatf("new session while the model holds %s, %s", entry_text(pre), what));
          if (t.flags[1]) exempt_key(key);
          if (live_count(key) != 0)
            tb_error($sformatf("session lost with %0d requests in flight, %s", live_count(key), what));
          if (t.outcome == RQ_INSERT_FAIL) begin
            if (post_found) tb_error($sformatf("entry written by a failed insert, %s", what));
            if (d.tag.pin_epoch != 0) tb_error($sformatf("pin epoch %0d on a failed insert, %s", d.tag.pin_epoch, what));
            ledger_add(key, d, 1'b0, 1'b1);
          end else begin
            // counted with label 1, or held under the insert hold
            if (!post_found || post.worker != worker || post.older != '0 ||
                post.current != 7'(d.tag.pin_epoch) || post.pin_epoch != d.tag.pin_epoch ||
                d.tag.pin_epoch > 2'd1 || post.client != decided.op.port ||
                (t.outcome == RQ_NEW_STASH && post_place != 0))
              tb_error($sformatf("entry %s at %0d after %s", entry_text(post), post_place, what));
            exempt_key(key);
            key_lost.delete(key);
            pin_of[key] = worker;
            ledger_add(key, d, d.tag.pin_epoch != 2'd0);
          end
        end

        // A new session of a port at its quota is dispatched as a failed
        // insert is, never dropped.
        TB_RQ_QUOTA: begin
          if (decided.pre_found)
            tb_error($sformatf("QUOTA while the model holds %s, %s", entry_text(pre), what));
          if (t.flags[1]) exempt_key(key);
          if (live_count(key) != 0)
            tb_error($sformatf("session lost with %0d requests in flight, %s", live_count(key), what));
          if (post_found) tb_error($sformatf("entry written by a QUOTA request, %s", what));
          if (d.tag.pin_epoch != 0 || t.pin_epoch != 0)
            tb_error($sformatf("pin epoch %0d on a QUOTA request, %s", d.tag.pin_epoch, what));
          quota_refusals++;
          quota_refused[decided.op.port]++;
          ledger_add(key, d, 1'b0, 1'b1);
        end

        RQ_NO_WORKER: begin
          if (d.action != ACT_DROP || d.cause != DROP_NO_WORKER || d.egress != 0 || d.tag != 0)
            tb_error($sformatf("no-worker drop with action %0d cause %0d egress %0d tag %s, %s", d.action, d.cause,
                               d.egress, tag_text(d.tag), what));
          if (decided.pre_found && (!post_found || post != pre))
            tb_error($sformatf("entry changed by a drop: %s to %s, %s", entry_text(pre), entry_text(post), what));
          // Only a request with no healthy worker is dropped, overloaded
          // ports or not.
          for (int w = 0; w < WORKERS; w++)
            if (worker_settled_healthy(w, decided.accept_cycle)) begin
              tb_error($sformatf("no-worker drop with worker %0d healthy on port %0d (overloaded %0b), %s", w,
                                 worker_port[w], port_overload_eng[worker_port[w]], what));
              break;
            end
        end

        default: tb_error($sformatf("request outcome %0d undefined, %s", t.outcome, what));
      endcase

      // Spills and moves avoid the pinned worker and every overloaded port.
      if ((t.outcome == RQ_SPILL || t.outcome == RQ_MOVE) &&
          port_settled_overloaded(worker_port[worker], decided.accept_cycle))
        tb_error($sformatf("%s to worker %0d on overloaded port %0d, %s",
                           t.outcome == RQ_SPILL ? "spill" : "move", worker, worker_port[worker], what));
      check_rules_of_request(decided, d, t, what);
    end else begin
      if (d.action != ACT_TO_CLIENT || d.egress != decided.op.tag.port || d.tag != decided.op.tag)
        tb_error($sformatf("response sent with action %0d egress %0d tag %s, %s", d.action, d.egress,
                           tag_text(d.tag), what));
      if (t.port != decided.op.tag.port)
        tb_error($sformatf("trace port %0d for client port %0d, %s", t.port, decided.op.tag.port, what));
      case (t.outcome)
        RS_COUNTED: begin
          if (!decided.pre_found)
            tb_error($sformatf("counted response without an entry, %s", what));
          else begin
            logic current_label;
            current_label = decided.op.tag.pin_epoch == pre.pin_epoch;
            if (entry_held(pre) || (!current_label && decided.op.tag.pin_epoch != previous_label(pre.pin_epoch)))
              tb_error($sformatf("counted response of pin epoch %0d, entry %s, %s", decided.op.tag.pin_epoch,
                                 entry_text(pre), what));
            if ((current_label ? pre.current : pre.older) == '0 && !key_lost.exists(key) && decided.ledger_id >= 0)
              tb_error($sformatf("decrement at count zero, %s", what));
            // The tag of a request whose insert failed carries pin epoch 0,
            // as does a later insert of the same session, so its response
            // lowers a count that it never raised.
            if (ledger.exists(decided.ledger_id) && !ledger[decided.ledger_id].pinned)
              tb_error($sformatf("response of a failed insert counted against the session's later entry %s, %s",
                                 entry_text(pre), what));
            // Its request was counted before the session's last re-pin, move,
            // insert or lost count.
            if (ledger.exists(decided.ledger_id) && ledger[decided.ledger_id].pinned &&
                !ledger[decided.ledger_id].exempt &&
                ledger[decided.ledger_id].key_epoch != current_key_epoch(key))
              tb_error($sformatf("response of an earlier pin counted against %s (count it did not raise), request dispatched in cycle %0d with %s, %s",
                                 entry_text(pre), ledger[decided.ledger_id].dispatch_cycle,
                                 tag_text(ledger[decided.ledger_id].tag), what));
            if (!current_label) older_label_counts++;
            expected = pre;
            if (current_label) expected.current = count_down(pre.current);
            else               expected.older   = count_down(pre.older);
            if (!post_found || post.worker != pre.worker || post.pin_epoch != pre.pin_epoch ||
                post.current != expected.current || post.older != expected.older)
              tb_error($sformatf("entry %s after %s, before %s", entry_text(post), what, entry_text(pre)));
          end
        end
        RS_OLD_PIN: begin
          if (!decided.pre_found || (!entry_held(pre) && (pre.pin_epoch == decided.op.tag.pin_epoch ||
                                                          previous_label(pre.pin_epoch) == decided.op.tag.pin_epoch)))
            tb_error($sformatf("old-pin response against %s, %s", entry_text(pre), what));
          if (!post_found || post != pre)
            tb_error($sformatf("entry changed by an old-pin response: %s, %s", entry_text(post), what));
        end
        RS_NO_SESSION: begin
          if (decided.pre_found)
            tb_error($sformatf("no-session response while the model holds %s, %s", entry_text(pre), what));
        end
        RS_STALE_GEN: begin
          if (decided.pre_found && (!post_found || post != pre))
            tb_error($sformatf("entry changed by a stale response: %s, %s", entry_text(post), what));
        end
        default: tb_error($sformatf("response outcome %0d undefined, %s", t.outcome, what));
      endcase
      ledger_response_decided(decided.ledger_id);
    end
  endfunction

  // ==========================================================================
  // Other trace records of the model
  // ==========================================================================
  longint lost_records = 0;
  longint uncorrectable_records = 0;
  longint port_records = 0;
  longint restart_records = 0;

  function automatic void model_trace_seen(input trace_record_t t, input bit packet);
    entry_t entry;
    decoded_t row;
    if (packet && (t.kind == TR_REQUEST || t.kind == TR_RESPONSE)) return;
    case (t.kind)
      TR_PORT: begin
        port_records++;
        if (!t.outcome[0]) exempt_port(t.port);
      end
      TR_SWEEP: begin
        if (t.outcome[0]) lost_records++;
        if (t.outcome[1]) uncorrectable_records++;
        // Only the entries that the step put on hold lost their counts. The
        // others of the row keep their requests under the pin rules.
        if (t.outcome[0]) begin
          for (int way = 0; way < 2; way++) begin
            row = model_row(way, int'(t.digest[12:0]));
            entry = entry_t'(row.data);
            if (entry.valid && !row.uncorrectable && entry.pin_epoch == 2'd0) begin
              key_lost[entry.key] = 1'b1;
              exempt_key(entry.key);
            end
          end
          entry = model_stash_entry(int'(t.digest[2:0]));
          if (entry.valid && entry.pin_epoch == 2'd0) begin
            key_lost[entry.key] = 1'b1;
            exempt_key(entry.key);
          end
        end
      end
      TR_RESTART: restart_records++;
      TR_CONFIG: ;
      default: tb_error($sformatf("model trace record of kind %0d outside a packet decision: %s", t.kind, trace_text(t)));
    endcase
  endfunction

  // ==========================================================================
  // Config records of the RTL against the host writes
  // ==========================================================================
  // The model builds its config records the same way as the RTL, so their
  // fields are held to the rules of the trace record here.
  host_req_t config_writes [$];
  longint    config_records = 0;

  // Locations given by a case script's table writes, in their order
  logic [15:0] table_write_locations [$];

  function automatic void host_access_taken(input host_req_t request);
    if (request.write) config_writes.push_back(request);
  endfunction

  function automatic void config_record_seen(input trace_record_t t);
    host_req_t   request;
    string       target;
    logic [15:0] location;
    config_records++;
    if (config_writes.size() == 0) begin
      tb_error($sformatf("RTL config record without a host write: %s", trace_text(t)));
      return;
    end
    request = config_writes.pop_front();
    target = request.table_access ? "table" : "register";
    if (t.outcome != 4'(request.table_access) || t.digest != request.addr || t.worker != request.wdata[5:0] ||
        t.generation != 0 || t.pin_epoch != 0 || (!request.table_access && t.flags != 0))
      tb_error($sformatf("RTL config record %s for the %s write to %h, expected outcome %0d worker %0d digest %h",
                         trace_text(t), target, request.addr,
                         request.table_access, request.wdata[5:0], request.addr));
    if (request.table_access && table_write_locations.size() != 0) begin
      location = table_write_locations.pop_front();
      if (t.digest != location)
        tb_error($sformatf("RTL config record %s of a table write, the script wrote location %h", trace_text(t),
                           location));
    end
  endfunction

  // ==========================================================================
  // SRAM contents
  // ==========================================================================
  function automatic logic [107:0] rtl_row(input int way, input int row);
    return way == 0 ? u_engine.u_way0.mem[row] : u_engine.u_way1.mem[row];
  endfunction

  function automatic void rtl_flip(input int way, input int row, input int bit_index);
    if (way == 0) u_engine.u_way0.mem[row][bit_index] = ~u_engine.u_way0.mem[row][bit_index];
    else          u_engine.u_way1.mem[row][bit_index] = ~u_engine.u_way1.mem[row][bit_index];
  endfunction

  // The table ways start cleared, or with +sram_random as they come up, which
  // the initialization pass must clear by itself.
  task automatic init_sram();
    #1;
    if ($test$plusargs("sram_random")) return;
    for (int row = 0; row < ROWS; row++) begin
      u_engine.u_way0.mem[row] = '0;
      u_engine.u_way1.mem[row] = '0;
    end
  endtask

  // ==========================================================================
  // Table audit
  // ==========================================================================
  // Taken just after a rising edge: the model and the RTL stash hold every
  // decision so far, the RTL SRAMs every decision older than audit_lag cycles.
  bit [107:0] snapshot [2][ROWS];
  longint     audits = 0;

  bit     audit_seen [longint unsigned];
  int     audit_in_flight [longint unsigned];
  int     audit_live;
  longint audit_cycle;
  int     audit_occupancy;
  bit     flips_injected = 1'b0;

  // One process runs every audit, so its code exists once.
  string  audit_labels [$];
  longint audit_requested = 0;
  longint audit_completed = 0;

  task automatic audit_table(input string label);
    longint ticket;
    ticket = ++audit_requested;
    audit_labels.push_back(label);
    while (audit_completed < ticket) @(posedge clk_engine);
    #(100);
  endtask

  initial begin
    string label;
    forever begin
      while (audit_labels.size() == 0) @(posedge clk_engine);
      label = audit_labels.pop_front();
      // The RTL completes a packet decision's stash entry one cycle late, so
      // the stash is compared after a slot 0 cycle, which decides no packet.
      do begin
        @(posedge clk_engine);
        #(100);
      end while (engine_rst_n && engine_cycle % 4 != 1);
      audit_capture(label);
      repeat (audit_lag) @(posedge clk_engine);
      #(100);
      audit_rows(label);
      audit_completed++;
    end
  end

  // Stash compared exactly, model rows kept for the later comparison
  function automatic void audit_capture(input string label);
    bit [99:0] stash_data;
    bit        next_way;
    bit [3:0]  kick;
    bit        busy;
    entry_t    entry;
    entry_t    rtl_entry;
    audit_cycle = abs_cycle;
    audit_occupancy = em_reg(model, int'(REG_OCCUPANCY));
    audit_live = 0;
    audit_seen.delete();
    audit_in_flight = key_live;
    audits++;
    for (int slot = 0; slot < STASH_SLOTS; slot++) begin
      em_stash(model, slot, stash_data, next_way, kick, busy);
      rtl_entry = u_engine.u_stash.entry_q[slot];
      if (rtl_entry != entry_t'(stash_data) || u_engine.u_stash.next_way_q[slot] != next_way ||
          u_engine.u_stash.kick_q[slot] != kick || u_engine.u_stash.busy_q[slot] != busy)
        tb_error($sformatf("%s audit: stash slot %0d RTL %s nw%0d k%0d b%0d, model %s nw%0d k%0d b%0d", label, slot,
                           entry_text(rtl_entry), u_engine.u_stash.next_way_q[slot], u_engine.u_stash.kick_q[slot],
                           u_engine.u_stash.busy_q[slot], entry_text(entry_t'(stash_data)), next_way, kick, busy));
      entry = entry_t'(stash_data);
      if (entry.valid) begin
        audit_live++;
        if (audit_seen.exists(entry.key)) tb_error($sformatf("%s audit: key %h twice (stash %0d)", label, entry.key, slot));
        audit_seen[entry.key] = 1'b1;
        if (kick > 4'(cfg_kick_limit))
          tb_error($sformatf("%s audit: stash slot %0d kick %0d above the limit", label, slot, kick));
        check_pin(label, entry);
      end
    end
    for (int way = 0; way < 2; way++)
      for (int r = 0; r < ROWS; r++) em_row(model, way, r, snapshot[way][r]);
  endfunction

  // RTL rows against the model rows of audit_lag cycles earlier, and the
  // table's own invariants
  function automatic void audit_rows(input string label);
    int       mismatches = 0;
    int       placement_errors = 0;
    int       hash_errors = 0;
    decoded_t row;
    entry_t   entry;
    for (int way = 0; way < 2; way++)
      for (int r = 0; r < ROWS; r++) begin
        if (rtl_row(way, r) != snapshot[way][r]) begin
          mismatches++;
          if (mismatches <= 5)
            tb_error($sformatf("%s audit: way %0d row %0d RTL %h model %h (model at cycle %0d)", label, way, r,
                               rtl_row(way, r), snapshot[way][r], audit_cycle));
        end
        row = decode_word(snapshot[way][r]);
        entry = entry_t'(row.data);
        if (!row.uncorrectable && entry.valid) begin
          audit_live++;
          if (em_hash(model, way, entry.key) != r) begin
            placement_errors++;
            if (placement_errors <= 5)
              tb_error($sformatf("%s audit: key %h in way %0d row %0d, its row is %0d", label, entry.key, way, r,
                                 em_hash(model, way, entry.key)));
          end
          if (tb_hash(way, entry.key) != em_hash(model, way, entry.key)) begin
            hash_errors++;
            if (hash_errors <= 3)
              tb_error($sformatf("%s audit: model hash of key %h in way %0d is %0d, section 6 gives %0d", label,
                                 entry.key, way, em_hash(model, way, entry.key), tb_hash(way, entry.key)));
          end
          if (audit_seen.exists(entry.key))
            tb_error($sformatf("%s audit: key %h twice (way %0d row %0d)", label, entry.key, way, r));
          audit_seen[entry.key] = 1'b1;
          check_pin(label, entry);
        end
      end
    if (mismatches > 5) tb_error($sformatf("%s audit: %0d rows differ in all", label, mismatches));

    // sessions with requests in flight must still be in the table
    foreach (audit_in_flight[key])
      if (audit_in_flight[key] > 0 && !audit_seen.exists(key))
        tb_error($sformatf("%s audit: session %h with %0d requests in flight is not in the table", label, key,
                           audit_in_flight[key]));

    // The occupancy counts what decisions wrote, so a row made uncorrectable
    // behind their back is still counted until an operation reads it.
    if (!flips_injected && audit_occupancy != audit_live)
      tb_error($sformatf("%s audit: model OCCUPANCY %0d, table holds %0d", label, audit_occupancy, audit_live));
    $display("%t audit %s: %0d live entries, cycle %0d", $time, label, audit_live, audit_cycle);
  endfunction

  function automatic void check_pin(input string label, input entry_t entry);
    if (!entry_idle(entry) && pin_of.exists(entry.key) && pin_of[entry.key] != entry.worker)
      tb_error($sformatf("%s audit: %s pinned to %0d, last pin %0d (lost pin)", label, entry_text(entry),
                         entry.worker, pin_of[entry.key]));
  endfunction

  // ==========================================================================
  // End of a run
  // ==========================================================================
  function automatic void final_checks();
    if (model_dec_q.size() || rtl_dec_q.size() || model_trace_q.size() || rtl_trace_q.size() ||
        model_hrsp_q.size() || rtl_hrsp_q.size())
      tb_error($sformatf("unmatched at the end: decisions %0d/%0d, trace %0d/%0d, host responses %0d/%0d (model/RTL)",
                         model_dec_q.size(), rtl_dec_q.size(), model_trace_q.size(), rtl_trace_q.size(),
                         model_hrsp_q.size(), rtl_hrsp_q.size()));
    if (config_writes.size() != 0)
      tb_error($sformatf("%0d host writes without a config record from the RTL, the first to %h",
                         config_writes.size(), config_writes[0].addr));
    if (table_write_locations.size() != 0)
      tb_error($sformatf("%0d table writes of the script without a config record, the first to %h",
                         table_write_locations.size(), table_write_locations[0]));
    if (u_bridge.protocol_errors != 0)
      tb_error($sformatf("%0d USB bridge protocol errors", u_bridge.protocol_errors));
    if (decisions_model - decisions_cut != decisions_rtl)
      tb_error($sformatf("%0d decisions from the model, %0d of them cut off by a reset, %0d from the RTL",
                         decisions_model, decisions_cut, decisions_rtl));
    $display("outcomes, request:  HIT %0d NEW %0d NEW_STASH %0d INSERT_FAIL %0d SPILL %0d MOVE %0d REPIN %0d NO_WORKER %0d PINNED_FULL %0d",
             outcome_count[0][0], outcome_count[0][1], outcome_count[0][2], outcome_count[0][3], outcome_count[0][4],
             outcome_count[0][5], outcome_count[0][6], outcome_count[0][7], outcome_count[0][8]);
    $display("outcomes, response: COUNTED %0d STALE_GEN %0d NO_SESSION %0d OLD_PIN %0d",
             outcome_count[1][0], outcome_count[1][1], outcome_count[1][2], outcome_count[1][3]);
    $display("records: port %0d, lost-count sweeps %0d, responses counted by the older label %0d, uncorrectable sweeps %0d, restarts %0d, config %0d, audits %0d, cut off by reset %0d",
             port_records, lost_records, older_label_counts, uncorrectable_records, restart_records, config_records, audits, notes_excused);
    $display("draws checked %0d, spill tests %0d (%0d at the limit, %0d of them weighted), %0d on a limit still walking (%0d with another outcome), %0d retired candidates (%0d picks changed), %0d QUOTA (%0d below the quota in valid entries), %0d session count checks, %0d of the RTL's",
             draws_checked, spill_tests, spills_at_limit, spills_at_weighted_limit, stale_limit_decisions,
             stale_limit_flips, retired_candidates, retired_candidate_flips, quota_refusals, quota_early_refusals,
             session_checks, rtl_session_checks);
    digest_check();
  endfunction

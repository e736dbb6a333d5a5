// ============================================================================
// top_tb_traffic.svh : clients, workers and the frame scoreboard
// ============================================================================

  // ==========================================================================
  // Frame records
  // ==========================================================================
  localparam int K_REQUEST  = 0;
  localparam int K_RESPONSE = 1;
  localparam int K_OTHER    = 2;
  localparam int K_BAD_FCS  = 3;
  localparam int K_RUNT     = 4;
  localparam int K_RX_ER    = 5;
  localparam int K_CONTROL  = 6;

  localparam int ST_SENT        = 0;
  localparam int ST_FORWARD     = 1;
  localparam int ST_DROP_WORKER = 2;
  localparam int ST_DROP_OTHER  = 3;
  localparam int ST_ERRORED     = 4;
  localparam int ST_DONE        = 5;

  typedef struct {
    int              port;
    int              kind;
    logic [63:0]     key;
    logic [15:0]     tag;
    int              state;
    int              expect_port;
    realtime         queued_at;
    realtime         decided_at;
    bit              excused;
  } frame_t;

  frame_t frames [int];
  bytes_t frame_data [int];
  bytes_t expect_data [int];
  int     port_sequence [PORTS];

  int     request_by_tag [int];
  int     response_credit [string];

  // Frames of the responses of each class in the order queued, kept only
  // while decisions are matched with their trace records
  bit     trace_frames_on = 1'b0;
  int     response_ids [string][$];
  int     decided_frame = 0;

  // Responses of one session from one port with one tag cannot be told apart
  // at the engine, so a decision gives its class a credit and the first
  // such frame out of the switch takes it.
  function automatic string response_class(input int port, input logic [63:0] key, input logic [15:0] tag);
    return $sformatf("%0d:%h:%h", port, key, tag);
  endfunction

  typedef struct {
    packet_op_t op;
    int         id;
  } rtl_op_t;

  rtl_op_t rtl_ops [$];

  // ==========================================================================
  // Traffic settings, per port
  // ==========================================================================
  bit     generate_on [PORTS];
  int     rate_percent [PORTS];
  int     frame_size [PORTS];          // 0 mixed
  int     other_percent = 0;
  int     errored_percent = 0;
  int     churn_percent = 5;
  int     session_count = 32;
  bit     workers_answer = 1'b1;
  int     answer_delay_min_ns = 200;
  int     answer_delay_max_ns = 4000;
  bit     forward_other [PORTS];
  int     default_port [PORTS];
  longint key_seed;
  longint key_index [PORTS];
  logic [63:0] sessions [PORTS][$];

  // Excused frames: those queued inside a window around a domain reset, whose
  // fate the counters cannot tell. Stored as a list of windows.
  realtime excuse_from [$];
  realtime excuse_to [$];

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      port_sequence[p] = 0;
      key_index[p] = 0;
      generate_on[p] = 1'b0;
      rate_percent[p] = 100;
      frame_size[p] = 64;
      forward_other[p] = p % 2 == 0;
      default_port[p] = (p + 3) % PORTS;
    end
  end

  // Keys and frame identifiers are numbered per port, so that a port's
  // frames do not depend on the order in which the ports' processes run.
  function automatic logic [63:0] new_key(input int port);
    return em_key(key_seed, key_index[port]++ * PORTS + port);
  endfunction

  function automatic int new_id(input int port);
    return ++port_sequence[port] * PORTS + port;
  endfunction

  // The key seed is taken here rather than at time zero, where the run
  // seed may not have been read yet.
  function automatic void fill_sessions();
    key_seed = 64'h5EED_0000_0000 + 64'(run_seed);
    for (int p = 0; p < PORTS; p++) begin
      sessions[p].delete();
      for (int s = 0; s < session_count; s++) sessions[p].push_back(new_key(p));
    end
  endfunction

  function automatic logic [63:0] pick_session(input int port);
    int slot;
    slot = draw(STREAM_CLIENT + port) % sessions[port].size();
    if ((draw(STREAM_CLIENT + port) % 100) < churn_percent) sessions[port][slot] = new_key(port);
    return sessions[port][slot];
  endfunction

  function automatic int pick_size(input int port, input int stream);
    int roll;
    if (frame_size[port] != 0) return frame_size[port];
    roll = draw(stream) % 100;
    if (roll < 40) return 64 + draw(stream) % 4;
    if (roll < 60) return 65 + draw(stream) % 128;
    if (roll < 80) return 128 + draw(stream) % 400;
    if (roll < 90) return 1000 + draw(stream) % 519;
    return 1518;
  endfunction

  // ==========================================================================
  // Queueing a frame at a PHY
  // ==========================================================================
  function automatic void record(input int id, input int port, input int kind, input bytes_t f);
    frame_t r;
    r.port = port;
    r.kind = kind;
    r.key = f.size() >= HEADER_BYTES ? get64(f, OFFSET_KEY) : '0;
    r.tag = f.size() >= HEADER_BYTES ? get16(f, OFFSET_TAG) : '0;
    r.state = ST_SENT;
    r.expect_port = -1;
    r.queued_at = $realtime;
    r.decided_at = 0;
    r.excused = 1'b0;
    frames[id] = r;
    frame_data[id] = f;
    digest_frame(port, id, kind, f);
    if (trace_frames_on && kind == K_RESPONSE) response_ids[response_class(port, r.key, r.tag)].push_back(id);
  endfunction

  // A PAUSE to the reserved address or to the switch MAC address is obeyed.
  // Every other MAC control frame is dropped as an other frame.
  function automatic bit pause_obeyed(input bytes_t f);
    return get16(f, 14) == 16'h0001 && (get48(f, 0) == 48'h0180_C200_0001 || get48(f, 0) == SWITCH_MAC);
  endfunction

  // ==========================================================================
  // Worker answers
  // ==========================================================================
  typedef struct {
    realtime due;
    int      request_id;
    int      worker;
    int      size;
    bytes_t  request;
  } answer_t;

  answer_t answers [PORTS][$];

  // Answers of the sessions listed here are kept at their worker until a
  // scenario releases them.
  bit      answer_kept [logic [63:0]];
  answer_t kept_answers [logic [63:0]][$];

  function automatic void release_answer(input logic [63:0] key, input bit newest);
    answer_t a;
    if (!kept_answers.exists(key) || kept_answers[key].size() == 0) begin
      tb_error($sformatf("no answer of session %h kept at a worker", key));
      return;
    end
    a = newest ? kept_answers[key].pop_back() : kept_answers[key].pop_front();
    a.due = $realtime;
    answers[a.worker / 8].push_back(a);
  endfunction

  // One request of a chosen session, queued at its client's PHY
  task automatic send_request(input int port, input logic [63:0] key);
    bytes_t f;
    int     id;
    id = new_id(port);
    f = request_frame(port, key, id, 64);
    record(id, port, K_REQUEST, f);
    request_by_tag[(port << 16) | (id & 16'hFFFF)] = id;
    send_frame(port, f, id);
    sent_count[port][K_REQUEST]++;
  endtask

  // Decisions of one chosen session at the engine boundary, with the RTL's
  // trace record of each
  typedef struct {
    int            kind;
    decision_t     decision;
    trace_record_t record;
    bit            traced;
  } watched_t;

  bit          watch_on = 1'b0;
  logic [63:0] watched_key = '0;
  watched_t    watched [$];

  function automatic void watch_decision(input packet_op_t op, input decision_t d);
    watched_t w;
    w.kind = int'(op.kind);
    w.decision = d;
    w.traced = dut.u_engine.trace_valid && (dut.u_engine.trace.kind == TR_REQUEST ||
                                            dut.u_engine.trace.kind == TR_RESPONSE);
    w.record = dut.u_engine.trace;
    watched.push_back(w);
  endfunction

  // ==========================================================================
  // Generators and receivers
  // ==========================================================================
  longint  sent_count [PORTS][6];
  longint  received_count [PORTS];
  realtime received_end [PORTS][$];
  int      received_wire [PORTS][$];

  for (genvar p = 0; p < PORTS; p++) begin : g_traffic
    initial begin
      bytes_t  f;
      int      id;
      int      size;
      int      roll;
      int      kind;
      int      mode;
      int      error_at;
      realtime idle;
      for (int k = 0; k < 6; k++) sent_count[p][k] = 0;
      received_count[p] = 0;
      forever begin
        if (g_phy[p].u_phy.queued() >= 3) begin
          #(200_000);
          continue;
        end

        // worker answers first
        id = 0;
        foreach (answers[p][i])
          if (answers[p][i].due <= $realtime) begin
            answer_t a;
            a = answers[p][i];
            answers[p].delete(i);
            begin
              id = new_id(p);
              f = response_frame(a.request, a.worker, id, a.size);
              record(id, p, K_RESPONSE, f);
              g_phy[p].u_phy.queue_frame(f, id);
              sent_count[p][K_RESPONSE]++;
            end
            break;
          end
        if (id != 0) continue;

        if (!generate_on[p]) begin
          #(200_000);
          continue;
        end

        id = new_id(p);
        size = pick_size(p, STREAM_CLIENT + p);
        roll = draw(STREAM_CLIENT + p) % 100;
        mode = 0;
        error_at = 0;
        if (roll < errored_percent) begin
          case (draw(STREAM_CLIENT + p) % 3)
            0: begin kind = K_BAD_FCS; mode = 1; end
            1: begin kind = K_RUNT; size = 40 + draw(STREAM_CLIENT + p) % 20; end
            default: begin kind = K_RX_ER; mode = 2; error_at = 20 + draw(STREAM_CLIENT + p) % 30; end
          endcase
          f = request_frame(p, pick_session(p), id, size < 64 ? 64 : size);
          while (f.size() > size - 4) void'(f.pop_back());
          record(id, p, kind, f);
          frames[id].state = ST_ERRORED;
        end else if (roll < errored_percent + other_percent) begin
          kind = K_OTHER;
          f = other_frame(p, id, size, draw(STREAM_CLIENT + p) % 3);
          record(id, p, kind, f);
          // a MAC control frame is never forwarded
          if (forward_other[p] && get16(f, 12) != 16'h8808) begin
            frames[id].state = ST_FORWARD;
            frames[id].expect_port = default_port[p];
            expect_data[id] = f;
          end else begin
            frames[id].state = ST_DROP_OTHER;
          end
        end else begin
          kind = K_REQUEST;
          f = request_frame(p, pick_session(p), id, size);
          record(id, p, kind, f);
          request_by_tag[(p << 16) | (id & 16'hFFFF)] = id;
        end
        g_phy[p].u_phy.queue_frame(f, id, mode, error_at);
        sent_count[p][kind]++;

        if (rate_percent[p] < 100) begin
          idle = real'(size + 20) * 8000.0 * (100.0 / real'(rate_percent[p]) - 1.0);
          #(idle);
        end
      end
    end

    initial begin
      bytes_t  f;
      realtime at;
      forever begin
        if (g_phy[p].u_phy.received.size() == 0) begin
          #(200_000);
          continue;
        end
        f = g_phy[p].u_phy.received.pop_front();
        at = g_phy[p].u_phy.received_time.pop_front();
        received_count[p]++;
        received_end[p].push_back(at);
        received_wire[p].push_back(f.size() + 4 + 20);
        frame_arrived(p, f, at);
      end
    end
  end

  // ==========================================================================
  // A frame out of the switch
  // ==========================================================================
  function automatic void frame_arrived(input int port, input bytes_t f, input realtime at);
    int     id;
    int     worker;
    answer_t a;
    if (f.size() < HEADER_BYTES) begin
      tb_error($sformatf("port %0d sent a frame of %0d bytes that the testbench never sent", port, f.size()));
      return;
    end
    id = int'(get32(f, OFFSET_ID));
    if (!frames.exists(id)) begin
      tb_error($sformatf("port %0d sent a frame with unknown identifier %0d", port, id));
      return;
    end
    if (frames[id].state == ST_DONE) begin
      tb_error($sformatf("frame %0d from port %0d sent twice, now on port %0d", id, frames[id].port, port));
      return;
    end
    if (frames[id].kind == K_CONTROL) begin
      tb_error($sformatf("MAC control frame %0d (opcode %h) from port %0d forwarded on port %0d", id,
                         get16(frame_data[id], 14), frames[id].port, port));
      frames[id].state = ST_DONE;
      return;
    end
    if (frames[id].kind == K_RESPONSE && frames[id].state == ST_SENT) begin
      string name;
      name = response_class(frames[id].port, frames[id].key, frames[id].tag);
      if (response_credit.exists(name) && response_credit[name] > 0) begin
        response_credit[name]--;
        frames[id].state = ST_FORWARD;
        frames[id].expect_port = int'(frames[id].tag[2:0]);
        expect_data[id] = rewritten_response(frame_data[id]);
      end
    end
    if (frames[id].state != ST_FORWARD) begin
      tb_error($sformatf("frame %0d (kind %0d) from port %0d out on port %0d in state %0d", id,
                         frames[id].kind, frames[id].port, port, frames[id].state));
      frames[id].state = ST_DONE;
      return;
    end
    if (frames[id].expect_port != port) begin
      tb_error($sformatf("frame %0d (kind %0d) from port %0d out on port %0d, expected port %0d", id,
                         frames[id].kind, frames[id].port, port, frames[id].expect_port));
    end else if (f != expect_data[id]) begin
      tb_error($sformatf("frame %0d (kind %0d) from port %0d on port %0d differs:%s", id, frames[id].kind,
                         frames[id].port, port, frame_diff(f, expect_data[id])));
    end
    if (!ip_checksum_good(f) && frames[id].kind != K_OTHER)
      tb_error($sformatf("frame %0d on port %0d: IPv4 header checksum wrong", id, port));
    if (frames[id].kind == K_REQUEST && get16(f, 40) != 16'h0000)
      tb_error($sformatf("frame %0d on port %0d: UDP checksum %h not cleared", id, port, get16(f, 40)));
    frames[id].state = ST_DONE;

    // a request reaches its worker, which answers
    if (frames[id].kind == K_REQUEST) begin
      worker = int'(f[5]) & 63;
      if (worker / 8 != port)
        tb_error($sformatf("request %0d for worker %0d arrived on port %0d", id, worker, port));
      else if (workers_answer) begin
        a.due = at + 1000.0 * real'(answer_delay_min_ns
                                    + draw(STREAM_WORKER + port) % (answer_delay_max_ns - answer_delay_min_ns + 1));
        a.request_id = id;
        a.worker = worker;
        a.request = f;
        a.size = frame_size[port] != 0 ? frame_size[port] : pick_size(port, STREAM_WORKER + port);
        if (answer_kept.exists(frames[id].key)) kept_answers[frames[id].key].push_back(a);
        else                                    answers[port].push_back(a);
      end
    end
    expect_data.delete(id);
  endfunction

  // ==========================================================================
  // Operations and decisions at the engine boundary
  // ==========================================================================
  function automatic void rtl_operation(input packet_op_t op);
    rtl_op_t item;
    item.op = op;
    item.id = 0;
    if (op.kind == OP_REQUEST) begin
      if (request_by_tag.exists((int'(op.port) << 16) | int'(op.tag))) begin
        item.id = request_by_tag[(int'(op.port) << 16) | int'(op.tag)];
        request_by_tag.delete((int'(op.port) << 16) | int'(op.tag));
        if (frames[item.id].key != op.key)
          tb_error($sformatf("request operation from port %0d: key %h, frame %0d has key %h", op.port, op.key,
                             item.id, frames[item.id].key));
      end else begin
        tb_error($sformatf("request operation from port %0d key %h tag %h matches no frame sent", op.port,
                           op.key, op.tag));
      end
    end
    rtl_ops.push_back(item);
  endfunction

  // The engine reset cuts every operation without a decision, and the shell
  // drops its frame with cause "engine reset".
  function automatic void engine_reset_cut();
    rtl_ops.delete();
  endfunction

  function automatic void rtl_decision(input decision_t d);
    rtl_op_t item;
    int      id;
    decided_frame = 0;
    if (rtl_ops.size() == 0) begin
      tb_error($sformatf("decision without an operation: %s", decision_text(d)));
      return;
    end
    item = rtl_ops.pop_front();
    id = item.id;
    decided_frame = id;
    if (watch_on && item.op.key == watched_key) watch_decision(item.op, d);
    if (d.handle != item.op.handle || d.kind != item.op.kind)
      tb_error($sformatf("decision %s for operation handle %0d kind %0d", decision_text(d), item.op.handle,
                         item.op.kind));
    decision_checks(item.op, d);
    if (item.op.kind == OP_RESPONSE) begin
      string name;
      name = response_class(item.op.port, item.op.key, item.op.tag);
      if (trace_frames_on && response_ids.exists(name) && response_ids[name].size() != 0)
        decided_frame = response_ids[name].pop_front();
      if (d.action != ACT_TO_CLIENT || d.egress != item.op.tag.port)
        tb_error($sformatf("response decided %s, expected to client port %0d", decision_text(d), item.op.tag.port));
      else
        response_credit[response_class(item.op.port, item.op.key, item.op.tag)]++;
      return;
    end
    if (id == 0) return;
    frames[id].decided_at = $realtime;

    if (item.op.kind == OP_REQUEST) begin
      if (d.action == ACT_TO_WORKER) begin
        frames[id].state = ST_FORWARD;
        frames[id].expect_port = int'(d.egress);
        expect_data[id] = rewritten_request(frame_data[id], int'(d.tag.worker), d.tag);
      end else if (d.action == ACT_DROP) begin
        frames[id].state = ST_DROP_WORKER;
      end else begin
        tb_error($sformatf("request %0d decided with action %0d", id, d.action));
      end
    end
  endfunction

// ============================================================================
// top_tb_model.svh : engine boundary probe and model lockstep
// ============================================================================

  chandle model;

  initial model = em_new();

  // ==========================================================================
  // Counts and streams
  // ==========================================================================
  // One queue per stream, because Verilator 5.046 lost items of an array of
  // queues of structures here. Items are read in place before they are popped.
  typedef struct packed {
    logic [63:0]  cycle;
    logic [107:0] data;
  } stream_item_t;

  stream_item_t model_dec_q [$];
  stream_item_t model_hrsp_q [$];
  stream_item_t model_trace_q [$];
  stream_item_t rtl_dec_q [$];
  stream_item_t rtl_hrsp_q [$];
  stream_item_t rtl_trace_q [$];
  int           stream_latency [3] = '{-1, -1, -1};
  longint       stream_compared [3] = '{0, 0, 0};
  longint       stream_excused [3] = '{0, 0, 0};
  string        stream_name [3] = '{"decision", "host response", "trace"};

  longint engine_cycles     = 0;
  longint engine_run_cycle  = 0;
  longint engine_resets     = 0;
  longint reset_cycle       = -1;
  longint ops_accepted      = 0;
  longint ops_cut           = 0;
  longint first_accept_cycle = -1;
  bit     last_rst_n        = 1'b0;
  bit     model_compare     = 1'b1;
  bit     engine_reset_applied = 1'b0;
  longint restart_first_op  [$];
  longint dump_from_ps      = -1;
  longint dump_to_ps        = -1;

  initial begin
    void'($value$plusargs("dump_from_ps=%d", dump_from_ps));
    void'($value$plusargs("dump_to_ps=%d", dump_to_ps));
  end

  // ==========================================================================
  // Insert hold after power-up
  // ==========================================================================
  // Every reset loads the insert hold with 100, so after power-up every new
  // entry would be held for 100 epochs. The bench clears it once, after the
  // first initialization pass, between the cycles of frames 11 and 12: in
  // the model after its cycle, and in the RTL by forcing insert_hold_q to 0
  // over the next edge. The force is released after that edge, where the
  // released flop reads what the edge computed from the forced 0, as it
  // does in Verilator. +keep_insert_hold keeps the hold.
  localparam int HOLD_CLEAR_FRAME = 12;

  bit hold_clear_due = 1'b1;
  bit hold_force_now = 1'b0;

  initial if ($test$plusargs("keep_insert_hold")) hold_clear_due = 1'b0;

  initial begin
    wait (hold_force_now);
    force dut.u_engine.insert_hold_q = '0;
    @(posedge dut.clk_engine);
    #1;
    release dut.u_engine.insert_hold_q;
  end

  // ==========================================================================
  // Probe, one sample per clk_engine edge
  // ==========================================================================
  // The engine ports are read at the edge that takes them, which is what the
  // engine sees in that cycle.
  always @(posedge dut.clk_engine) engine_step();

  task automatic engine_step();
    bit           in_rst_pin_n;
    bit           in_rst_n;
    bit           in_op_valid;
    bit [93:0]    in_op;
    bit           in_hreq_valid;
    bit [118:0]   in_hreq;
    bit [7:0]     in_port_up;
    bit [7:0]     in_port_overload;
    bit           in_space;
    bit           m_op_ready;
    bit           m_hreq_ready;
    bit           m_running;
    bit           m_dec_valid;
    bit [34:0]    m_dec;
    bit           m_hrsp_valid;
    bit [107:0]   m_hrsp;
    bit           m_trace_valid;
    bit [63:0]    m_trace;

    in_rst_pin_n     = dut.u_engine.rst_pin_n;
    in_rst_n         = dut.u_engine.rst_n;
    in_op_valid      = dut.u_engine.op_valid;
    in_op            = dut.u_engine.op;
    in_hreq_valid    = dut.u_engine.hreq_valid;
    in_hreq          = dut.u_engine.hreq;
    in_port_up       = dut.u_engine.port_up;
    in_port_overload = dut.u_engine.port_overload;
    in_space         = dut.u_engine.decision_space;

    // With random start values the engine's flops keep them until an edge
    // at which both of its resets are low, so the comparison starts at the
    // edge after that one.
    if (!engine_reset_applied) begin
      engine_reset_applied = !in_rst_pin_n && !in_rst_n;
      return;
    end
    if (!model_compare) return;

    em_cycle(model, in_rst_pin_n, in_rst_n, in_op_valid, in_op, in_hreq_valid, in_hreq,
             in_port_up, in_port_overload, in_space,
             m_op_ready, m_hreq_ready, m_running,
             m_dec_valid, m_dec, m_hrsp_valid, m_hrsp, m_trace_valid, m_trace);

    // insert hold of the model, cleared after this cycle
    if (hold_clear_due && in_rst_n && in_rst_pin_n && engine_run_cycle == INIT_CYCLES + 4 * HOLD_CLEAR_FRAME - 1)
    begin
      em_clear_insert_hold(model);
      hold_clear_due = 1'b0;
      hold_force_now = 1'b1;
      tb_note("insert hold cleared after the power-up initialization pass");
    end

    model_outputs(m_dec_valid, decision_t'(m_dec), m_trace_valid, trace_record_t'(m_trace));
    if (m_trace_valid) trace_logged(m_trace);

    // cycle-exact outputs
    if (m_op_ready != dut.u_engine.op_ready)
      tb_error($sformatf("op_ready RTL %0b model %0b, engine cycle %0d", dut.u_engine.op_ready, m_op_ready,
                         engine_run_cycle));
    if (m_hreq_ready != dut.u_engine.hreq_ready)
      tb_error($sformatf("hreq_ready RTL %0b model %0b, engine cycle %0d", dut.u_engine.hreq_ready,
                         m_hreq_ready, engine_run_cycle));
    if (m_running != dut.u_engine.running)
      tb_error($sformatf("running RTL %0b model %0b, engine cycle %0d", dut.u_engine.running, m_running,
                         engine_run_cycle));

    // reset edges
    if (!in_rst_n && last_rst_n) begin
      engine_resets++;
      reset_cycle = engine_cycles;
      ops_cut += rtl_ops.size();
      engine_reset_cut();
      reconcile_streams();
    end
    if (in_rst_n && !last_rst_n) engine_run_cycle = 0;
    last_rst_n = in_rst_n;

    if ($time >= dump_from_ps && $time <= dump_to_ps) begin
      if (m_dec_valid)   $display("%t dump %0d model dec   %s", $time, engine_cycles, decision_text(decision_t'(m_dec)));
      if (m_trace_valid) $display("%t dump %0d model trace %s", $time, engine_cycles, trace_text(trace_record_t'(m_trace)));
      if (dut.u_engine.dec_valid)   $display("%t dump %0d RTL   dec   %s", $time, engine_cycles, decision_text(decision_t'(dut.u_engine.dec)));
      if (dut.u_engine.trace_valid) $display("%t dump %0d RTL   trace %s", $time, engine_cycles, trace_text(trace_record_t'(dut.u_engine.trace)));
      if (in_hreq_valid || m_hrsp_valid || dut.u_engine.hrsp_valid)
        $display("%t dump %0d hreq %0b %h ready %0b/%0b hrsp %0b/%0b", $time, engine_cycles, in_hreq_valid, in_hreq,
                 dut.u_engine.hreq_ready, m_hreq_ready, dut.u_engine.hrsp_valid, m_hrsp_valid);
      $display("%t dump %0d run %0d port_up %b overload %b op %0b/%0b/%0b", $time, engine_cycles, engine_run_cycle,
               in_port_up, in_port_overload, in_op_valid, dut.u_engine.op_ready, m_op_ready);
      if (!in_rst_n || !in_rst_pin_n) $display("%t dump %0d reset pin %0b engine %0b", $time, engine_cycles, in_rst_pin_n, in_rst_n);
    end

    if (m_dec_valid)   model_dec_q.push_back({64'(engine_cycles), 108'(m_dec)});
    if (m_hrsp_valid)  model_hrsp_q.push_back({64'(engine_cycles), m_hrsp});
    if (m_trace_valid) model_trace_q.push_back({64'(engine_cycles), 108'(m_trace)});

    if (dut.u_engine.dec_valid) begin
      rtl_dec_q.push_back({64'(engine_cycles), 108'(dut.u_engine.dec)});
      rtl_decision(decision_t'(dut.u_engine.dec));
    end
    if (dut.u_engine.hrsp_valid) begin
      rtl_hrsp_q.push_back({64'(engine_cycles), 108'(dut.u_engine.hrsp)});
    end
    if (dut.u_engine.trace_valid) begin
      rtl_trace_q.push_back({64'(engine_cycles), 108'(dut.u_engine.trace)});
      if (trace_frames_on) trace_frame_seen(dut.u_engine.trace, dut.u_engine.dec_valid);
    end
    compare_all();

    // operations taken by the RTL
    if (in_rst_n && dut.u_engine.op_valid && dut.u_engine.op_ready) begin
      ops_accepted++;
      if (first_accept_cycle < 0) begin
        first_accept_cycle = engine_run_cycle;
        restart_first_op.push_back(engine_run_cycle);
      end
      rtl_operation(packet_op_t'(dut.u_engine.op));
    end
    if (!in_rst_n) first_accept_cycle = -1;

    engine_cycles++;
    if (in_rst_n) engine_run_cycle++;
  endtask

  // ==========================================================================
  // Ordered stream comparison
  // ==========================================================================
  function automatic string decision_text(input decision_t d);
    return $sformatf("handle %0d kind %0d action %0d cause %0d egress %0d tag %h", d.handle, d.kind,
                     d.action, d.cause, d.egress, d.tag);
  endfunction

  function automatic string trace_text(input trace_record_t r);
    return $sformatf("ts %0d kind %0d outcome %0d port %0d worker %0d gen %0d pe %0d flags %0d digest %h",
                     r.timestamp, r.kind, r.outcome, r.port, r.worker, r.generation, r.pin_epoch,
                     r.flags, r.digest);
  endfunction

  function automatic string item_text(input int stream, input logic [107:0] data);
    if (stream == 0) return decision_text(decision_t'(data[34:0]));
    if (stream == 2) return trace_text(trace_record_t'(data[63:0]));
    return $sformatf("%h", data);
  endfunction

  function automatic void compare_stream(input int stream, ref stream_item_t mq [$], ref stream_item_t rq [$]);
    longint       m_cycle;
    longint       r_cycle;
    logic [107:0] m_data;
    logic [107:0] r_data;
    int           latency;
    while (mq.size() != 0 && rq.size() != 0) begin
      m_cycle = longint'(mq[0].cycle);
      m_data  = mq[0].data;
      r_cycle = longint'(rq[0].cycle);
      r_data  = rq[0].data;
      void'(mq.pop_front());
      void'(rq.pop_front());
      stream_compared[stream]++;
      latency = int'(r_cycle - m_cycle);
      if ($time >= dump_from_ps && $time <= dump_to_ps)
        $display("%t dump pair %s model cycle %0d RTL cycle %0d", $time, stream_name[stream], m_cycle, r_cycle);
      if (stream_latency[stream] < 0) begin
        stream_latency[stream] = latency;
        $display("%t %s stream: RTL %0d cycles after the model", $time, stream_name[stream], latency);
      end else if (latency != stream_latency[stream]) begin
        tb_error($sformatf("%s latency %0d, earlier %0d", stream_name[stream], latency, stream_latency[stream]));
      end
      if (m_data != r_data)
        tb_error($sformatf("%s mismatch at engine cycle %0d\n    RTL   %s\n    model %s", stream_name[stream],
                           m_cycle, item_text(stream, r_data), item_text(stream, m_data)));
    end
    if (rq.size() != 0 && longint'(rq[0].cycle) < engine_cycles - 16) begin
      tb_error($sformatf("RTL %s without a model counterpart: %s", stream_name[stream],
                         item_text(stream, rq[0].data)));
      void'(rq.pop_front());
    end
    if (mq.size() != 0 && longint'(mq[0].cycle) < engine_cycles - 16 && last_rst_n) begin
      tb_error($sformatf("model %s of cycle %0d not produced by the RTL: %s", stream_name[stream],
                         mq[0].cycle, item_text(stream, mq[0].data)));
      void'(mq.pop_front());
    end
  endfunction

  function automatic void compare_all();
    compare_stream(0, model_dec_q, rtl_dec_q);
    compare_stream(1, model_hrsp_q, rtl_hrsp_q);
    compare_stream(2, model_trace_q, rtl_trace_q);
  endfunction

  // The model gives an item in its decision cycle and the RTL a fixed number
  // of cycles later, so items decided within that latency before an engine
  // reset are cut off in the RTL.
  function automatic void reconcile_streams();
    compare_all();
    reconcile_one(0, model_dec_q, rtl_dec_q);
    reconcile_one(1, model_hrsp_q, rtl_hrsp_q);
    reconcile_one(2, model_trace_q, rtl_trace_q);
  endfunction

  function automatic void reconcile_one(input int s, ref stream_item_t mq [$], ref stream_item_t rq [$]);
    int latency;
    latency = stream_latency[s] < 0 ? 8 : stream_latency[s];
    while (mq.size() != 0) begin
      if (longint'(mq[0].cycle) >= reset_cycle - latency) stream_excused[s]++;
      else tb_error($sformatf("model %s of cycle %0d never produced before the reset of cycle %0d: %s",
                              stream_name[s], mq[0].cycle, reset_cycle, item_text(s, mq[0].data)));
      void'(mq.pop_front());
    end
    while (rq.size() != 0) begin
      tb_error($sformatf("RTL %s with no model counterpart at the reset: %s", stream_name[s],
                         item_text(s, rq[0].data)));
      void'(rq.pop_front());
    end
  endfunction

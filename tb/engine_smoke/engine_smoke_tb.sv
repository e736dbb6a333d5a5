// ============================================================================
// engine_smoke_tb.sv : short lockstep run of the engine against the model
// ============================================================================

module engine_smoke_tb;
  import rpc_pkg::*;

  import "DPI-C" function chandle em_new();
  import "DPI-C" function void em_cycle(input chandle h,
      input bit rst_pin_n, input bit rst_n,
      input bit op_valid, input bit [93:0] op,
      input bit hreq_valid, input bit [118:0] hreq,
      input bit [7:0] port_up, input bit [7:0] port_overload,
      input bit decision_space,
      output bit op_ready, output bit hreq_ready, output bit running,
      output bit dec_valid, output bit [34:0] dec,
      output bit hrsp_valid, output bit [107:0] hrsp,
      output bit trace_valid, output bit [63:0] trace);
  import "DPI-C" function void em_row(input chandle h, input int way, input int row,
      output bit [107:0] word);
  import "DPI-C" function void em_stash(input chandle h, input int slot,
      output bit [99:0] entry, output bit next_way, output bit [3:0] kick, output bit busy);

  // --------------------------------------------------------------------------
  // Run length and traffic mix
  // --------------------------------------------------------------------------
  int unsigned cycles      = 60000;
  int unsigned key_pool    = 48;
  int unsigned seed        = 1;
  int unsigned soft_reset_cycle = 30000;
  int unsigned port_down_left   = 0;

  // --------------------------------------------------------------------------
  // Engine
  // --------------------------------------------------------------------------
  logic            clk = 1'b0;
  logic            rst_pin_n = 1'b0;
  logic            rst_n = 1'b0;
  logic            op_valid = 1'b0;
  packet_op_t      op = '0;
  logic            op_ready;
  logic            decision_space = 1'b1;
  logic            dec_valid;
  decision_t       dec;
  logic [7:0]      port_up = '0;
  logic [7:0]      port_overload = '0;
  logic            hreq_valid = 1'b0;
  host_req_t       hreq = '0;
  logic            hreq_ready;
  logic            hrsp_valid;
  host_rsp_t       hrsp;
  logic            trace_valid;
  trace_record_t   trace;
  logic            running;

  dispatch_engine dut (.*);

  always #10 clk = !clk;

  // --------------------------------------------------------------------------
  // Model and checks
  // --------------------------------------------------------------------------
  chandle      model;
  int unsigned cycle = 0;
  int unsigned errors = 0;
  int unsigned decisions = 0;
  int unsigned traces = 0;
  int unsigned responses = 0;

  bit [34:0]   expect_dec [$];
  bit [63:0]   expect_trace [$];
  bit [107:0]  expect_hrsp [$];
  route_tag_t  outstanding [$];
  int unsigned outcomes [16];

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) $display("cycle %0d: %s", cycle, what);
  endtask

  function automatic logic [63:0] pool_key(input int unsigned index);
    return {32'h5E55_0000 ^ index, 32'h9E37_79B9 * (index + 1)};
  endfunction

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("keys=%d", key_pool));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("soft_reset=%d", soft_reset_cycle));
    void'($urandom(seed));
    model = em_new();
    for (int w = 0; w < 2; w++) begin
      for (int r = 0; r < ROWS; r++) begin
        if (w == 0) dut.u_way0.mem[r] = '0;
        else        dut.u_way1.mem[r] = '0;
      end
    end
  end

  always @(posedge clk) begin
    bit         m_op_ready, m_hreq_ready, m_running;
    bit         m_dec_valid, m_hrsp_valid, m_trace_valid;
    bit [34:0]  m_dec;
    bit [107:0] m_hrsp;
    bit [63:0]  m_trace;

    // The audit runs before the model takes this cycle, so both sides hold
    // the decisions of the cycles before it.
    if (cycle == cycles) finish_run();

    em_cycle(model, rst_pin_n, rst_n, op_valid, op, hreq_valid, hreq, port_up, port_overload,
             decision_space, m_op_ready, m_hreq_ready, m_running, m_dec_valid, m_dec,
             m_hrsp_valid, m_hrsp, m_trace_valid, m_trace);

    if (rst_n) begin
      if (m_op_ready != op_ready)     fail($sformatf("op_ready %0d, model %0d", op_ready, m_op_ready));
      if (m_hreq_ready != hreq_ready) fail($sformatf("hreq_ready %0d, model %0d", hreq_ready, m_hreq_ready));
      if (m_running != running)       fail($sformatf("running %0d, model %0d", running, m_running));
    end

    // The engine emits decisions two cycles and host responses five cycles
    // after the model, so a reset cuts off what the model has already given.
    if (!rst_n) begin
      expect_dec.delete();
      expect_trace.delete();
      expect_hrsp.delete();
      outstanding.delete();
    end

    if (m_dec_valid)   expect_dec.push_back(m_dec);
    if (m_trace_valid) expect_trace.push_back(m_trace);
    if (m_hrsp_valid)  expect_hrsp.push_back(m_hrsp);

    if (dec_valid) begin
      decisions++;
      if (expect_dec.size() == 0) fail("decision without a model decision");
      else begin
        bit [34:0] want;
        want = expect_dec.pop_front();
        if (want != dec) fail($sformatf("decision %h, model %h", dec, want));
      end
      if (dec.kind == OP_REQUEST && dec.action == ACT_TO_WORKER) outstanding.push_back(dec.tag);
    end

    if (trace_valid) begin
      traces++;
      if (expect_trace.size() == 0) fail($sformatf("trace %h without a model trace", trace));
      else begin
        bit [63:0] want;
        want = expect_trace.pop_front();
        if (want != trace) fail($sformatf("trace %h, model %h", trace, want));
        outcomes[trace.outcome] += (trace.kind == TR_REQUEST) ? 1 : 0;
      end
    end

    if (hrsp_valid) begin
      responses++;
      if (expect_hrsp.size() == 0) fail("host response without a model response");
      else begin
        bit [107:0] want;
        want = expect_hrsp.pop_front();
        if (want != hrsp) fail($sformatf("host response %h, model %h", hrsp, want));
      end
    end

    cycle++;
  end

  // --------------------------------------------------------------------------
  // Stimulus, changed after each edge
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (cycle == 4) begin
      rst_pin_n <= 1'b1;
      rst_n     <= 1'b1;
    end

    // engine soft reset in mid-traffic
    if (cycle == soft_reset_cycle)     rst_n <= 1'b0;
    if (cycle == soft_reset_cycle + 3) rst_n <= 1'b1;

    // ports drop now and then and come back
    if (port_down_left == 0) begin
      port_up <= 8'hFF;
      if ($urandom_range(0, 4999) == 0) begin
        port_up        <= 8'hFF ^ (8'd1 << $urandom_range(0, 7));
        port_down_left <= $urandom_range(100, 3000);
      end
    end else begin
      port_down_left <= port_down_left - 1;
    end
    if ($urandom_range(0, 999) == 0) port_overload <= port_overload ^ (8'd1 << $urandom_range(0, 7));
    decision_space <= $urandom_range(0, 9) != 0;

    // packet operation, held until taken
    if (!op_valid || op_ready) begin
      op_valid <= 1'b0;
      if (running && $urandom_range(0, 3) != 0) begin
        packet_op_t next;
        next        = '0;
        next.handle = 10'($urandom);
        next.port   = 3'($urandom_range(0, 7));
        if (outstanding.size() > 0 && $urandom_range(0, 2) == 0) begin
          route_tag_t tag;
          tag       = outstanding.pop_front();
          if ($urandom_range(0, 19) == 0) tag.generation = 3'($urandom);
          next.kind = OP_RESPONSE;
          next.tag  = tag;
          next.key  = pool_key($urandom_range(0, key_pool - 1));
        end else begin
          // a few hot keys put the same rows in flight back to back
          next.kind = OP_REQUEST;
          next.key  = pool_key($urandom_range(0, 2) == 0 ? $urandom_range(0, 1)
                                                        : $urandom_range(0, key_pool - 1));
        end
        op       <= next;
        op_valid <= 1'b1;
      end
    end

    // host access, held until taken
    if (!hreq_valid || hreq_ready) begin
      hreq_valid <= 1'b0;
      if (running && $urandom_range(0, 19) == 0) begin
        host_req_t next;
        int unsigned pick;
        next = '0;
        pick = $urandom_range(0, 15);
        case (pick)
          0: next.addr = REG_ENGINE_ID;
          1: next.addr = REG_COUNTERS + 16'($urandom_range(0, COUNTERS - 1));
          2: next.addr = REG_WORKER_LOAD + 16'($urandom_range(0, 63));
          3: next.addr = REG_OCCUPANCY;
          4: begin
            next.write = 1'b1;
            next.addr  = REG_THRESHOLD;
            next.wdata = 100'($urandom_range(1, 4));
          end
          5: begin
            next.table_access = 1'b1;
            next.addr         = {2'($urandom_range(0, 2)), 1'b0, 13'($urandom_range(0, ROWS - 1))};
          end
          6: next.addr = REG_WORKER_GEN + 16'($urandom_range(0, 63));
          7: next.addr = REG_FRAME;
          8: begin
            next.write = 1'b1;
            next.addr  = REG_WORKER_CFG + 16'($urandom_range(0, 63));
            next.wdata = 100'({$urandom_range(0, 7), 3'd0, 1'($urandom_range(0, 5) != 0)});
          end
          9: begin
            next.write = 1'b1;
            next.addr  = 16'(REG_IDLE_LIMIT + 16'($urandom_range(0, 1)));
            next.wdata = 100'($urandom_range(1, 6));
          end
          10: begin
            entry_t entry;
            entry       = '0;
            entry.valid = 1'($urandom_range(0, 3) != 0);
            entry.key   = pool_key($urandom_range(0, key_pool - 1));
            entry.worker = 6'($urandom);
            entry.count  = 14'($urandom_range(0, 3));
            entry.age    = 7'($urandom);
            next.table_access = 1'b1;
            next.write        = 1'b1;
            next.addr         = {2'($urandom_range(0, 2)), 1'b0, 13'($urandom_range(0, ROWS - 1))};
            next.wdata        = entry;
            next.next_way     = 1'($urandom);
          end
          11: begin
            next.write = 1'b1;
            next.addr  = REG_KICK_LIMIT;
            next.wdata = 100'($urandom_range(0, 15));
          end
          12: next.addr = REG_FIRST_FAIL_FILL;
          default: next.addr = REG_EPOCH;
        endcase
        hreq       <= next;
        hreq_valid <= 1'b1;
      end
    end

    if (cycle == 12000) begin
      // short epochs, so the sweeper ages sessions out within the run
      hreq       <= '0;
      hreq.write <= 1'b1;
      hreq.addr  <= REG_EPOCH_FRAMES;
      hreq.wdata <= 100'd1024;
      hreq_valid <= 1'b1;
    end

  end

  // --------------------------------------------------------------------------
  // Final audit
  // --------------------------------------------------------------------------
  task automatic finish_run();
    bit [107:0] word;
    bit [99:0]  entry;
    bit         next_way, busy;
    bit [3:0]   kick;
    int unsigned row_errors = 0;

    // Rows decided in the last three cycles are still on their way to the
    // SRAM, so they are left out of the audit.
    for (int r = 0; r < ROWS; r++) begin
      bit in_flight [2];
      in_flight[0] = (dut.record_q[0].we && dut.record_q[0].row0 == 13'(r))
                     || (dut.record_q[1].we && dut.record_q[1].row0 == 13'(r))
                     || (dut.write_q && dut.write_row_q[0] == 13'(r));
      in_flight[1] = (dut.record_q[0].we && dut.record_q[0].row1 == 13'(r))
                     || (dut.record_q[1].we && dut.record_q[1].row1 == 13'(r))
                     || (dut.write_q && dut.write_row_q[1] == 13'(r));
      em_row(model, 0, r, word);
      if (!in_flight[0] && word != dut.u_way0.mem[r]) begin
        row_errors++;
        if (row_errors <= 4) $display("way 0 row %0d: %h, model %h", r, dut.u_way0.mem[r], word);
      end
      em_row(model, 1, r, word);
      if (!in_flight[1] && word != dut.u_way1.mem[r]) begin
        row_errors++;
        if (row_errors <= 4) $display("way 1 row %0d: %h, model %h", r, dut.u_way1.mem[r], word);
      end
    end
    if (row_errors != 0) fail($sformatf("%0d rows differ from the model", row_errors));

    for (int s = 0; s < STASH_SLOTS; s++) begin
      em_stash(model, s, entry, next_way, kick, busy);
      if (entry != dut.u_stash.entry_q[s] || next_way != dut.u_stash.next_way_q[s]
          || kick != dut.u_stash.kick_q[s] || busy != dut.u_stash.busy_q[s]) begin
        fail($sformatf("stash slot %0d: %h %0d %0d %0d, model %h %0d %0d %0d", s,
                       dut.u_stash.entry_q[s], dut.u_stash.next_way_q[s], dut.u_stash.kick_q[s],
                       dut.u_stash.busy_q[s], entry, next_way, kick, busy));
      end
    end

    $display("decisions %0d, traces %0d, host responses %0d", decisions, traces, responses);
    $display("request outcomes HIT %0d NEW %0d NEW_STASH %0d FAIL %0d SPILL %0d MOVE %0d REPIN %0d NO_WORKER %0d PINNED_FULL %0d",
             outcomes[0], outcomes[1], outcomes[2], outcomes[3], outcomes[4], outcomes[5],
             outcomes[6], outcomes[7], outcomes[8]);
    if (errors == 0 && decisions > 0) begin
      $display("1 passed, 0 failed");
      $finish;
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "%0d mismatches", errors);
    end
  endtask

endmodule

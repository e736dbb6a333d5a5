// ============================================================================
// engine_xcheck_tb.sv : four-state check of engine control outputs
// ============================================================================

module engine_xcheck_tb;
  import rpc_pkg::*;

  logic            clk = 1'b0;
  logic            rst_pin_n = 1'b0;
  logic            rst_n = 1'b0;
  logic            op_valid = 1'b0;
  packet_op_t      op = '0;
  logic            op_ready;
  logic            decision_space = 1'b1;
  logic            dec_valid;
  decision_t       dec;
  logic [7:0]      port_up = 8'hFF;
  logic [7:0]      port_overload = '0;
  logic            hreq_valid = 1'b0;
  host_req_t       hreq = '0;
  logic            hreq_ready;
  logic            hrsp_valid;
  host_rsp_t       hrsp;
  logic            trace_valid;
  trace_record_t   trace;
  logic            running;

  dispatch_engine dut (
    .clk            (clk),
    .rst_pin_n      (rst_pin_n),
    .rst_n          (rst_n),
    .op_valid       (op_valid),
    .op             (op),
    .op_ready       (op_ready),
    .decision_space (decision_space),
    .dec_valid      (dec_valid),
    .dec            (dec),
    .port_up        (port_up),
    .port_overload  (port_overload),
    .hreq_valid     (hreq_valid),
    .hreq           (hreq),
    .hreq_ready     (hreq_ready),
    .hrsp_valid     (hrsp_valid),
    .hrsp           (hrsp),
    .trace_valid    (trace_valid),
    .trace          (trace),
    .running        (running)
  );

  always #10 clk = !clk;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  integer cycle = 0;
  integer unknown = 0;
  integer decisions = 0;
  integer traces = 0;
  integer responses = 0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (rst_n) begin
      if ((^{op_ready, hreq_ready, running, dec_valid, hrsp_valid, trace_valid}) === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 5) $display("cycle %0d: unknown control output %b", cycle, {op_ready, hreq_ready, running, dec_valid, hrsp_valid, trace_valid});
      end
      if (dec_valid === 1'b1 && (^dec) === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 5) $display("cycle %0d: unknown decision %b", cycle, dec);
      end
      if (trace_valid === 1'b1 && (^trace) === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 5) $display("cycle %0d: unknown trace %b", cycle, trace);
      end
      if (hrsp_valid === 1'b1 && (^hrsp) === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 5) $display("cycle %0d: unknown host response", cycle);
      end
      decisions = decisions + (dec_valid === 1'b1);
      traces    = traces + (trace_valid === 1'b1);
      responses = responses + (hrsp_valid === 1'b1);
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus: reset, initialization pass, a few operations
  // --------------------------------------------------------------------------
  initial begin
    repeat (3) @(posedge clk);
    rst_pin_n <= 1'b1;
    rst_n     <= 1'b1;
    wait (running === 1'b1);
    repeat (40) @(posedge clk);

    for (int i = 0; i < 200; i++) begin
      @(posedge clk);
      op_valid  <= 1'b1;
      op.kind   <= OP_REQUEST;
      op.key    <= {32'h1234_5678, 32'(i % 7)};
      op.port   <= 3'(i);
      op.handle <= 10'(i);
      hreq_valid <= (i % 16) == 0;
      hreq.addr  <= REG_COUNTERS;
      while (!(op_ready === 1'b1)) @(posedge clk);
    end
    @(posedge clk);
    op_valid   <= 1'b0;
    hreq_valid <= 1'b0;
    repeat (40) @(posedge clk);

    $display("decisions %0d, traces %0d, host responses %0d, unknown %0d",
             decisions, traces, responses, unknown);
    if (unknown == 0 && decisions > 0 && traces > 0 && responses > 0) $display("1 passed, 0 failed");
    else $display("0 passed, 1 failed");
    $finish;
  end

endmodule

// ============================================================================
// model_engine.sv : engine stand-in running the reference model
// ============================================================================

// Planted faults in the model are run against this stand-in, so that only the
// testbench's own rules can catch them. It answers in the cycle of its inputs,
// so it is audited with +audit_lag=0.

`timescale 1ps/1ps

module stash
  import rpc_pkg::*;
();
  entry_t     entry_q    [STASH_SLOTS];
  logic       next_way_q [STASH_SLOTS];
  logic [3:0] kick_q     [STASH_SLOTS];
  logic [7:0] busy_q;
endmodule

module dispatch_engine
  import rpc_pkg::*;
  import em_dpi_pkg::*;
(
  input  logic          clk,
  input  logic          rst_pin_n,
  input  logic          rst_n,
  input  logic          op_valid,
  input  packet_op_t    op,
  output logic          op_ready,
  input  logic          decision_space,
  output logic          dec_valid,
  output decision_t     dec,
  input  logic [7:0]    port_up,
  input  logic [7:0]    port_overload,
  input  logic          hreq_valid,
  input  host_req_t     hreq,
  output logic          hreq_ready,
  output logic          hrsp_valid,
  output host_rsp_t     hrsp,
  output logic          trace_valid,
  output trace_record_t trace,
  output logic          running
);

  chandle model;
  initial model = em_new();

  logic [ENTRY_BITS-1:0] unused_rdata [2];

  sram_1r1w u_way0 (.clk(clk), .we(1'b0), .waddr('0), .wdata('0), .re(1'b0), .raddr('0), .rdata(unused_rdata[0]));
  sram_1r1w u_way1 (.clk(clk), .we(1'b0), .waddr('0), .wdata('0), .re(1'b0), .raddr('0), .rdata(unused_rdata[1]));
  stash u_stash ();

  initial begin
    op_ready    = 1'b0;
    hreq_ready  = 1'b0;
    running     = 1'b0;
    dec_valid   = 1'b0;
    hrsp_valid  = 1'b0;
    trace_valid = 1'b0;
    dec         = '0;
    hrsp        = '0;
    trace       = '0;
  end

  // --------------------------------------------------------------------------
  // Mirror of the rows a decision can write
  // --------------------------------------------------------------------------
  function automatic void refresh(input int way, input int row);
    bit [107:0] word;
    em_row(model, way, row & (ROWS - 1), word);
    if (way == 0) u_way0.mem[row & (ROWS - 1)] = word;
    else          u_way1.mem[row & (ROWS - 1)] = word;
  endfunction

  function automatic void refresh_key(input logic [63:0] key);
    refresh(0, em_hash(model, 0, key));
    refresh(1, em_hash(model, 1, key));
  endfunction

  function automatic void refresh_stash();
    bit [99:0] data;
    bit        next_way;
    bit [3:0]  kick;
    bit        busy;
    for (int slot = 0; slot < STASH_SLOTS; slot++) begin
      em_stash(model, slot, data, next_way, kick, busy);
      u_stash.entry_q[slot] = entry_t'(data);
      u_stash.next_way_q[slot] = next_way;
      u_stash.kick_q[slot] = kick;
      u_stash.busy_q[slot] = busy;
      if (data[99]) refresh_key(data[98:35]);
    end
  endfunction

  // Keys and rows issued over the last pipeline length
  logic [63:0] recent_keys [$];
  int          recent_rows [$];
  longint      cycle = 0;
  longint      sweeps = 0;

  always @(negedge clk) begin
    bit        ready_op;
    bit        ready_host;
    bit        is_running;
    bit        d_valid;
    bit        h_valid;
    bit        t_valid;
    bit [34:0] d;
    bit [107:0] h;
    bit [63:0] t;

    logic [63:0] stash_keys [$];

    // stash keys before the decision, which a mover step can move out
    for (int slot = 0; slot < STASH_SLOTS; slot++)
      if (u_stash.entry_q[slot].valid) stash_keys.push_back(u_stash.entry_q[slot].key);

    em_cycle(model, rst_pin_n, rst_n, op_valid, op, hreq_valid, hreq, port_up, port_overload,
             decision_space, ready_op, ready_host, is_running, d_valid, d, h_valid, h, t_valid, t);
    op_ready    = ready_op;
    hreq_ready  = ready_host;
    running     = is_running;
    dec_valid   = d_valid;
    dec         = decision_t'(d);
    hrsp_valid  = h_valid;
    hrsp        = host_rsp_t'(h);
    trace_valid = t_valid;
    trace       = trace_record_t'(t);

    if (!rst_n) begin
      cycle = 0;
      sweeps = 0;
    end else begin
      if (op_valid && ready_op) recent_keys.push_back(op.key);
      if (is_running && cycle % 4 == 2) begin
        if (hreq_valid && ready_host) recent_rows.push_back(int'(hreq.addr[12:0]));
        else recent_rows.push_back(int'(sweeps++ % ROWS));
      end
      if (recent_keys.size() > 4) void'(recent_keys.pop_front());
      if (recent_rows.size() > 4) void'(recent_rows.pop_front());
      cycle++;
    end

    // the initialization pass clears one row of each way per cycle
    if (!is_running && rst_n && cycle <= INIT_CYCLES) refresh(0, int'(cycle) - 1);
    if (!is_running && rst_n && cycle <= INIT_CYCLES) refresh(1, int'(cycle) - 1);

    foreach (stash_keys[i]) refresh_key(stash_keys[i]);
    foreach (recent_keys[i]) refresh_key(recent_keys[i]);
    foreach (recent_rows[i]) begin
      refresh(0, recent_rows[i]);
      refresh(1, recent_rows[i]);
    end
    refresh_stash();
  end

endmodule

// ============================================================================
// buffer_tb.sv : shared page pool and egress queue tests
// ============================================================================

module buffer_tb;
  import rpc_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Clock, reset, device under test
  // ==========================================================================
  logic   clk = 1'b0;
  logic   rst_n = 1'b0;
  longint now = 0;

  always #4 clk = ~clk;
  always @(posedge clk) now <= now + 1;

  logic [PORTS-1:0][8:0]      rx_word;
  logic [PORTS-1:0]           rx_valid;
  logic [PORTS-1:0]           rx_ready;
  logic [PORTS-1:0][7:0]      tx_data;
  logic [PORTS-1:0]           tx_valid;
  logic [PORTS-1:0]           tx_last;
  logic [PORTS-1:0]           tx_credit;
  logic [PORTS-1:0]           pause_xoff;
  logic                       op_valid;
  packet_op_t                 op;
  logic                       op_ready;
  logic                       dec_valid;
  decision_t                  dec;
  logic                       dec_ready;
  logic                       engine_reset_seen;
  logic [PORTS-1:0]           port_up;
  logic [PORTS-1:0]           port_overload;
  logic [PORTS-1:0]           port_enable;
  logic [15:0]                cfg_addr;
  logic                       cfg_wr;
  logic [31:0]                cfg_wdata;
  logic                       cfg_rd;
  logic [31:0]                cfg_rdata;
  logic [47:0]                switch_mac;
  logic [15:0]                rpc_udp_port;
  logic                       rx_counted;
  logic [2:0]                 rx_counted_port;
  logic                       rx_counted_rpc;
  logic                       drop_counted;
  logic [2:0]                 drop_counted_port;
  drop_cause_t                drop_counted_cause;

  logic [CORE_RESETS-1:0] rst_unit_n;

  assign rst_unit_n = {CORE_RESETS{rst_n}};

  switch_core dut (.*);

  // Port transmit FIFOs as in the top level, in front of the MAC model
  logic [PORTS-1:0][7:0]      mac_data;
  logic [PORTS-1:0]           mac_valid;
  logic [PORTS-1:0]           mac_last;
  logic [PORTS-1:0]           mac_ready;

  for (genvar p = 0; p < PORTS; p++) begin : g_tx_fifo
    port_tx_fifo u_fifo (
      .clk, .rst_n,
      .in_data    (tx_data[p]),
      .in_valid   (tx_valid[p]),
      .in_last    (tx_last[p]),
      .credit     (tx_credit[p]),
      .pause_in   (pause_xoff[p]),
      .tx_data    (mac_data[p]),
      .tx_valid   (mac_valid[p]),
      .tx_last    (mac_last[p]),
      .tx_ready   (mac_ready[p]),
      .pause_xoff ()
    );
  end

  // ==========================================================================
  // Sizes and register map
  // ==========================================================================
  localparam logic [47:0] SWITCH_MAC        = 48'h02_5e_00_00_00_01;
  localparam logic [15:0] REG_BUFFER_SHIFT  = 16'h0010;
  localparam logic [15:0] REG_XON_GAP       = 16'h0011;
  localparam logic [15:0] REG_HEADROOM      = 16'h0012;
  localparam logic [15:0] REG_THRESHOLD     = 16'h0013;
  localparam logic [15:0] REG_SHARED        = 16'h0014;
  localparam int          PORT_QUEUE_LIMIT  = 4;
  localparam int          PORT_PAGES        = 5;
  localparam int          PORT_QUEUE_DEPTH  = 6;
  localparam int          PORT_QUEUE_PAGES  = 7;
  localparam int          QUEUE_LIMIT_RESET = 24;
  localparam int          RESERVE_EXTRA     = 2;      // reserve pages a port beyond its headroom
  localparam int          FIXED_QUEUE       = 508;    // frames a 512-entry descriptor queue held
  localparam int          HEADROOM_TIME     = 3538;   // byte times after XOFF
  localparam int          SETTLE            = 120;
  localparam int          DECISION_WAIT_MAX = 16;
  localparam int          HISTORY           = 8192;

  // ==========================================================================
  // Bookkeeping
  // ==========================================================================
  int    errors = 0;
  int    checks = 0;
  string test_name;

  task automatic fail(input string text);
    errors++;
    if (errors <= 30) $display("%0d: ERROR %s: %s", now, test_name, text);
  endtask

  task automatic check(input bit condition, input string text);
    checks++;
    if (!condition) fail(text);
  endtask

  int unsigned random_state = 32'h1234_5678;

  function automatic int random_below(int limit);
    random_state = xorshift32(random_state);
    return int'(random_state % 32'(limit));
  endfunction

  // ==========================================================================
  // Frames
  // ==========================================================================
  typedef enum int {F_PLANNED, F_SENT, F_DECIDED, F_DONE, F_VOID} frame_state_t;

  localparam int MAX_FRAMES = 1 << 17;

  int           frame_port   [MAX_FRAMES];
  int           frame_length [MAX_FRAMES];    // stored bytes, without FCS
  int           frame_egress [MAX_FRAMES];
  frame_state_t frame_state  [MAX_FRAMES];
  int           frame_count = 0;

  function automatic logic [63:0] key_of(int id);
    return {32'(id), 32'(id) * 32'h9e37_79b9};
  endfunction

  function automatic int pages_of(int length);
    return (length + 127) / 128;
  endfunction

  function automatic logic [15:0] header_checksum(logic [7:0] bytes [1536]);
    logic [31:0] sum;
    sum = 0;
    for (int i = 14; i < 34; i += 2)
      if (i != 24) sum += {16'd0, bytes[i], bytes[i+1]};
    while (sum[31:16] != 0) sum = {16'd0, sum[15:0]} + {16'd0, sum[31:16]};
    return ~sum[15:0];
  endfunction

  function automatic void build_frame(int id, output logic [7:0] bytes [1536]);
    int          length;
    int          port;
    logic [63:0] key;
    logic [15:0] sum;

    length = frame_length[id];
    port   = frame_port[id];
    key    = key_of(id);
    for (int i = 0; i < 1536; i++) bytes[i] = 8'(i * 7 + id);

    // Ethernet
    for (int i = 0; i < 6; i++) bytes[i] = SWITCH_MAC[47 - 8*i -: 8];
    bytes[6] = 8'h02; bytes[7] = 8'hc1; bytes[8] = 8'h00; bytes[9] = 8'h00;
    bytes[10] = 8'(port); bytes[11] = 8'(id);
    bytes[12] = 8'h08; bytes[13] = 8'h00;

    // IPv4
    bytes[14] = 8'h45; bytes[15] = 8'h00;
    bytes[16] = 8'((length - 14) >> 8); bytes[17] = 8'(length - 14);
    bytes[18] = 8'(id >> 8); bytes[19] = 8'(id);
    bytes[20] = 8'h40; bytes[21] = 8'h00; bytes[22] = 8'd64; bytes[23] = 8'd17;
    bytes[26] = 8'd10; bytes[27] = 8'd0; bytes[28] = 8'(port); bytes[29] = 8'(id >> 3);
    bytes[30] = 8'd10; bytes[31] = 8'd9; bytes[32] = 8'(id >> 16); bytes[33] = 8'(id >> 11);

    // UDP and RPC request header
    bytes[34] = 8'(16'(40000 + port) >> 8); bytes[35] = 8'(40000 + port);
    bytes[36] = 8'(RPC_UDP_PORT_DEFAULT >> 8); bytes[37] = 8'(RPC_UDP_PORT_DEFAULT);
    bytes[38] = 8'((length - 34) >> 8);     bytes[39] = 8'(length - 34);
    bytes[40] = 8'h5a; bytes[41] = 8'(id);
    bytes[42] = {RPC_VERSION, RPC_TYPE_REQUEST};
    bytes[43] = 8'h00;
    bytes[44] = 8'h00; bytes[45] = 8'h00;
    for (int i = 0; i < 8; i++) bytes[46 + i] = key[63 - 8*i -: 8];
    bytes[54] = 8'(id >> 24); bytes[55] = 8'(id >> 16); bytes[56] = 8'(id >> 8); bytes[57] = 8'(id);

    sum = header_checksum(bytes);
    bytes[24] = sum[15:8];
    bytes[25] = sum[7:0];
  endfunction

  // Bytes the rewriter changes in a request (addresses, checksums, tag)
  function automatic bit rewritten_byte(int i);
    return i < 12 || i == 24 || i == 25 || (i >= 30 && i <= 33) || i == 36 || i == 37
        || i == 40 || i == 41 || i == 44 || i == 45;
  endfunction

  function automatic int new_frame(int port, int length, int egress);
    int id;
    id = frame_count;
    frame_count++;
    frame_port[id]   = port;
    frame_length[id] = length;
    frame_egress[id] = egress;
    frame_state[id]  = F_PLANNED;
    return id;
  endfunction

  // ==========================================================================
  // Link partners and receive FIFOs
  // ==========================================================================
  // A frame takes its bytes, four FCS cycles, a status word, gap_cycles and
  // a cycle to start the next, so a gap of LINE_GAP is line rate (frame
  // length plus 24 byte times). A partner that obeys pause starts a frame
  // only if it would end within pause_lag byte times of the XOFF that the
  // switch asserted, so a lag of HEADROOM_TIME sends for exactly the
  // headroom. A lag of 0 ignores pause.
  localparam int LINE_GAP = 18;

  typedef logic [8:0] word_queue_t [$];
  typedef int         id_queue_t [$];

  word_queue_t          rx_fifo      [PORTS];
  id_queue_t            tx_plan      [PORTS];
  int                   pause_lag    [PORTS];
  int                   gap_cycles   [PORTS];
  int                   rx_fifo_peak [PORTS];
  int                   sent_frames  [PORTS];
  int                   rx_overflow = 0;
  bit                   partners_on = 1'b1;
  bit                   rx_open = 1'b0;

  int                   send_id      [PORTS];
  int                   send_index   [PORTS];
  int                   send_wait    [PORTS];
  logic [7:0]           send_bytes   [PORTS][1536];
  logic [HISTORY-1:0]   xoff_history [PORTS];

  function automatic bit partner_paused(int p, int length);
    int look;
    if (pause_lag[p] == 0) return 1'b0;
    look = pause_lag[p] - (length + 24);
    if (look < 1) look = 1;
    if (now < longint'(look)) return 1'b0;
    return xoff_history[p][(int'(now) - look) & (HISTORY - 1)];
  endfunction

  always @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      xoff_history[p][int'(now) & (HISTORY - 1)] = pause_xoff[p];

      if (rx_valid[p] && rx_ready[p])
        void'(rx_fifo[p].pop_front());

      // wire schedule of data bytes, FCS, status word and gap
      if (!partners_on) begin
      end else if (send_wait[p] > 0) begin
        send_wait[p]--;
      end else if (send_id[p] >= 0) begin
        int id;
        id = send_id[p];
        if (send_index[p] < frame_length[id]) begin
          rx_fifo[p].push_back({1'b0, send_bytes[p][send_index[p]]});
          send_index[p]++;
          if (send_index[p] == frame_length[id]) send_wait[p] = 4;
        end else begin
          rx_fifo[p].push_back(9'h100);
          frame_state[id] = F_SENT;
          sent_frames[p]++;
          send_id[p]   = -1;
          send_wait[p] = gap_cycles[p];
        end
      end else if (tx_plan[p].size() != 0 && !partner_paused(p, frame_length[tx_plan[p][0]])) begin
        send_id[p]    = tx_plan[p].pop_front();
        send_index[p] = 0;
        build_frame(send_id[p], send_bytes[p]);
      end

      if (rx_fifo[p].size() > 2048) begin
        rx_overflow++;
        void'(rx_fifo[p].pop_back());
      end
      if (rx_fifo[p].size() > rx_fifo_peak[p]) rx_fifo_peak[p] = rx_fifo[p].size();
    end
  end

  // The receive FIFO holds its valid low while clk_sys is in reset.
  always @(negedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      rx_valid[p] <= rx_open && rx_fifo[p].size() != 0;
      rx_word[p]  <= rx_fifo[p].size() != 0 ? rx_fifo[p][0] : 9'd0;
    end
  end

  function automatic bit partners_idle();
    for (int p = 0; p < PORTS; p++)
      if (rx_fifo[p].size() != 0 || send_id[p] >= 0 || tx_plan[p].size() != 0) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit partner_idle(int p);
    return rx_fifo[p].size() == 0 && send_id[p] < 0 && tx_plan[p].size() == 0;
  endfunction

  // ==========================================================================
  // Engine model
  // ==========================================================================
  // Decisions follow the operations in order, at most one per 10 cycles and
  // at least 40 cycles after the operation. While engine_hold is set only
  // engine_credit decisions are made.
  typedef struct {
    packet_op_t operation;
    longint     time_in;
  } pending_t;

  pending_t   engine_queue [$];
  bit         engine_hold = 1'b0;
  int         engine_credit = 0;
  bit         decision_out = 1'b0;
  decision_t  decision_q;
  int         decision_id;
  longint     decision_since = 0;
  longint     next_decision = 0;
  int         decision_wait_max = 0;
  int         bad_operations = 0;
  id_queue_t  expect_order [PORTS];
  int         decided_for  [PORTS];

  // Steering sends a request whose port is overloaded to the next target
  // that is not, as the engine spills to the workers of other ports.
  bit         steer_on = 1'b0;
  int         steer_targets [$];
  int         steer_next = 0;
  int         steered = 0;

  function automatic void steer(int id);
    for (int k = 0; k < steer_targets.size(); k++) begin
      int target;
      target = steer_targets[(steer_next + k) % steer_targets.size()];
      if (!port_overload[target]) begin
        frame_egress[id] = target;
        steer_next = (steer_next + k + 1) % steer_targets.size();
        steered++;
        return;
      end
    end
  endfunction

  function automatic decision_t decide(packet_op_t operation, int id);
    decision_t d;
    d                = '0;
    d.handle         = operation.handle;
    d.kind           = OP_REQUEST;
    d.action         = ACT_TO_WORKER;
    d.cause          = DROP_NONE;
    d.egress         = 3'(frame_egress[id]);
    d.tag.worker     = 6'(frame_egress[id] + 8 * (id % 8));
    d.tag.port       = operation.port;
    d.tag.pin_epoch  = 2'd1;
    return d;
  endfunction

  always @(posedge clk) begin
    if (rst_n && op_valid && op_ready) begin
      int id;
      pending_t entry;
      id = int'(op.key[63:32]);
      if (op.kind != OP_REQUEST || id >= frame_count || int'(op.port) != frame_port[id]
          || frame_state[id] != F_SENT) begin
        bad_operations++;
        if (bad_operations <= 5) fail($sformatf("unexpected operation for frame %0d from port %0d", id, op.port));
      end else begin
        entry.operation = op;
        entry.time_in   = now;
        engine_queue.push_back(entry);
      end
    end

    if (decision_out && dec_valid && dec_ready) begin
      decision_out = 1'b0;
      if (int'(now - decision_since) > decision_wait_max) decision_wait_max = int'(now - decision_since);
      frame_state[decision_id] = F_DECIDED;
      expect_order[frame_egress[decision_id]].push_back(decision_id);
      decided_for[frame_egress[decision_id]]++;
    end

    if (rst_n && !decision_out && engine_queue.size() != 0 && engine_queue[0].time_in + 40 <= now
        && now >= next_decision && (!engine_hold || engine_credit > 0)) begin
      decision_id    = int'(engine_queue[0].operation.key[63:32]);
      if (steer_on && port_overload[frame_egress[decision_id]]) steer(decision_id);
      decision_q     = decide(engine_queue[0].operation, decision_id);
      decision_out   = 1'b1;
      decision_since = now + 1;
      next_decision  = now + 10;
      if (engine_hold) engine_credit--;
      void'(engine_queue.pop_front());
    end
  end

  // longest wait for dec_ready, the decision still offered included
  function automatic int decision_wait();
    if (decision_out && int'(now - decision_since) > decision_wait_max) return int'(now - decision_since);
    return decision_wait_max;
  endfunction

  always @(negedge clk) begin
    op_ready          <= rst_n;
    dec_valid         <= decision_out;
    dec               <= decision_q;
    engine_reset_seen <= 1'b0;
  end

  // ==========================================================================
  // Transmit sinks and frame checker
  // ==========================================================================
  // The sink follows mac_tx. It looks for a first byte in the last cycle of
  // the gap, 16 cycles after the last byte, sends 8 preamble bytes and then
  // takes a byte in every cycle until the last. A paused port finishes the
  // frame under way and starts no other, and a slow port adds a frame time
  // to every gap.
  typedef enum int {MAC_GAP, MAC_PREAMBLE, MAC_DATA} mac_state_t;

  mac_state_t mac_state    [PORTS];
  longint     mac_idle_at  [PORTS];
  int         mac_preamble [PORTS];
  logic [7:0] tx_bytes     [PORTS][1536];
  int         tx_length    [PORTS];
  bit         egress_paused [PORTS];
  bit         egress_slow  [PORTS];
  int         tx_frames    [PORTS];
  longint     tx_frame_time [PORTS][$];
  int         tx_from      [PORTS];
  int         tx_total = 0;
  int         underruns = 0;
  int         order_errors = 0;

  int last_length [PORTS];

  task automatic check_frame(int port);
    int          id;
    int          length;
    logic [7:0]  expected [1536];

    length = tx_length[port];
    last_length[port] = length;
    if (length < 58) begin
      fail($sformatf("port %0d sent a %0d-byte frame", port, length));
      return;
    end
    id = int'({tx_bytes[port][54], tx_bytes[port][55], tx_bytes[port][56], tx_bytes[port][57]});
    if (id < 0 || id >= frame_count) begin
      fail($sformatf("port %0d sent unknown frame %0d", port, id));
      return;
    end
    case (frame_state[id])
      F_DECIDED: ;
      F_DONE:    fail($sformatf("frame %0d sent twice", id));
      F_VOID:    fail($sformatf("frame %0d from before the reset sent after it", id));
      default:   fail($sformatf("frame %0d sent without a decision", id));
    endcase

    check(port == frame_egress[id], $sformatf("frame %0d left on port %0d, expected %0d", id, port,
                                               frame_egress[id]));
    check(length == frame_length[id],
          $sformatf("frame %0d length %0d, expected %0d", id, length, frame_length[id]));
    build_frame(id, expected);
    for (int i = 0; i < length && i < 1536; i++)
      if (!rewritten_byte(i) && tx_bytes[port][i] !== expected[i]) begin
        fail($sformatf("frame %0d byte %0d: %02x, expected %02x", id, i, tx_bytes[port][i], expected[i]));
        break;
      end

    // FIFO order per egress port
    if (expect_order[port].size() == 0) begin
      fail($sformatf("port %0d sent frame %0d with no decision outstanding", port, id));
    end else if (expect_order[port][0] != id) begin
      order_errors++;
      if (order_errors <= 5)
        fail($sformatf("port %0d sent frame %0d, expected frame %0d first", port, id, expect_order[port][0]));
      for (int n = 0; n < expect_order[port].size(); n++)
        if (expect_order[port][n] == id) begin
          expect_order[port].delete(n);
          break;
        end
    end else begin
      void'(expect_order[port].pop_front());
    end

    if (frame_state[id] == F_DECIDED) begin
      frame_state[id] = F_DONE;
      tx_from[frame_port[id]]++;
    end
    tx_frames[port]++;
    tx_total++;
    tx_frame_time[port].push_back(now);
  endtask

  always @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (!rst_n) begin
        mac_state[p]   = MAC_GAP;
        mac_idle_at[p] = now + 16;
        tx_length[p]   = 0;
      end else begin
        case (mac_state[p])
          MAC_GAP:
            if (now >= mac_idle_at[p] && mac_valid[p] && !egress_paused[p]) begin
              mac_state[p]    = MAC_PREAMBLE;
              mac_preamble[p] = 8;
            end
          MAC_PREAMBLE: begin
            mac_preamble[p]--;
            if (mac_preamble[p] == 0) mac_state[p] = MAC_DATA;
          end
          default: begin
            if (!mac_valid[p]) begin
              underruns++;
              if (underruns <= 5) fail($sformatf("underrun on port %0d", p));
            end else begin
              if (tx_length[p] < 1536) tx_bytes[p][tx_length[p]] = mac_data[p];
              tx_length[p]++;
              if (mac_last[p]) begin
                check_frame(p);
                tx_length[p]   = 0;
                mac_state[p]   = MAC_GAP;
                mac_idle_at[p] = now + 16 + (egress_slow[p] ? last_length[p] + 24 : 0);
              end
            end
          end
        endcase
      end
    end
  end

  always @(negedge clk)
    for (int p = 0; p < PORTS; p++)
      mac_ready[p] <= rst_n && mac_state[p] == MAC_DATA;

  function automatic int frames_sent_between(int port, longint first, longint last);
    int total;
    total = 0;
    foreach (tx_frame_time[port][n])
      if (tx_frame_time[port][n] >= first && tx_frame_time[port][n] < last) total++;
    return total;
  endfunction

  // ==========================================================================
  // Counter events
  // ==========================================================================
  int drop_events [PORTS][8];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < PORTS; p++)
        for (int c = 0; c < 8; c++) drop_events[p][c] = 0;
    end else if (drop_counted) begin
      drop_events[drop_counted_port][int'(drop_counted_cause)]++;
    end
  end

  function automatic string port_list(int values [PORTS]);
    string text;
    text = $sformatf("%0d", values[0]);
    for (int p = 1; p < PORTS; p++) text = $sformatf("%s %0d", text, values[p]);
    return text;
  endfunction

  function automatic int drops_of(int port);
    int total;
    total = 0;
    for (int c = 0; c < 8; c++) total += drop_events[port][c];
    return total;
  endfunction

  function automatic int drops_by_cause(drop_cause_t cause);
    int total;
    total = 0;
    for (int p = 0; p < PORTS; p++) total += drop_events[p][int'(cause)];
    return total;
  endfunction

  // ==========================================================================
  // Register access
  // ==========================================================================
  semaphore bus = new(1);

  task automatic cfg_write(input logic [15:0] addr, input logic [31:0] data);
    bus.get(1);
    @(negedge clk);
    cfg_addr  = addr;
    cfg_wdata = data;
    cfg_wr    = 1'b1;
    @(negedge clk);
    cfg_wr    = 1'b0;
    bus.put(1);
  endtask

  task automatic cfg_read(input logic [15:0] addr, output logic [31:0] data);
    bus.get(1);
    @(negedge clk);
    cfg_addr = addr;
    cfg_rd   = 1'b1;
    @(negedge clk);
    cfg_rd   = 1'b0;
    // the block's bus stage, decode and read data register
    repeat (2) @(negedge clk);
    data = cfg_rdata;
    bus.put(1);
  endtask

  function automatic logic [15:0] port_register(int p, int offset);
    return 16'(16'h0100 + 16'h20 * p + offset);
  endfunction

  // ==========================================================================
  // Pool model
  // ==========================================================================
  // After every frame or release the page counts are read back and each
  // pause level is compared with the rule, applied with its hysteresis.
  // Between two readings the model steps the counts page by page, one port
  // after another, which is the order in which the scenarios that check the
  // levels send their frames. A page taken under XOFF goes into the port's
  // reserve, and a page freed by a port with reserve pages leaves the
  // reserve first. Only the other pages set the threshold. No egress port
  // is held in the scenarios that check the levels, so the hold-off of a
  // held port's client is checked by the egress scenarios alone.
  int cfg_shift    = 1;
  int cfg_gap      = 16;
  int cfg_headroom = 48;
  int used        [PORTS];
  int queued      [PORTS];
  int used_total  = 0;
  bit model_xoff  [PORTS];
  int model_limit [PORTS];
  int model_rises [PORTS];
  int model_used  [PORTS];
  int model_reserve [PORTS];
  int model_shared = 0;
  int xoff_rises  [PORTS];
  logic [PORTS-1:0] xoff_seen = '0;

  always @(posedge clk) begin
    for (int p = 0; p < PORTS; p++)
      if (pause_xoff[p] && !xoff_seen[p]) xoff_rises[p]++;
    xoff_seen = rst_n ? pause_xoff : '0;
  end

  function automatic int shared_pool();
    return PAGES - PORTS * (cfg_headroom + RESERVE_EXTRA);
  endfunction

  function automatic int threshold(int total);
    int free;
    free = shared_pool() - total;
    if (free < 0) free = 0;
    return free << cfg_shift;
  endfunction

  // first page count at which ports equally loaded are paused, and the last
  // at which one port alone is released
  function automatic int xoff_point(int ports);
    for (int u = 1; u <= PAGES; u++)
      if (u >= threshold(ports * u)) return u;
    return -1;
  endfunction

  function automatic int xon_point();
    for (int u = PAGES; u >= 0; u--)
      if (u + cfg_gap <= threshold(u)) return u;
    return -1;
  endfunction

  task automatic read_pages();
    logic [31:0] value;
    used_total = 0;
    for (int p = 0; p < PORTS; p++) begin
      cfg_read(port_register(p, PORT_PAGES), value);
      used[p] = int'(value);
      used_total += used[p];
      cfg_read(port_register(p, PORT_QUEUE_PAGES), value);
      queued[p] = int'(value);
    end
  endtask

  task automatic reset_model();
    model_shared = 0;
    for (int p = 0; p < PORTS; p++) begin
      model_xoff[p]    = 1'b0;
      model_limit[p]   = 0;
      model_rises[p]   = 0;
      model_used[p]    = 0;
      model_reserve[p] = 0;
      xoff_rises[p]    = 0;
    end
  endtask

  function automatic void model_level(int p);
    int level;
    level = threshold(model_shared);
    if (model_used[p] > 0 && (model_used[p] >= level || queued[p] >= level)) begin
      if (!model_xoff[p]) begin
        model_limit[p] = model_used[p] + cfg_headroom;
        model_rises[p]++;
      end
      model_xoff[p] = 1'b1;
    end else if (model_used[p] + cfg_gap <= level && queued[p] + cfg_gap <= level
                 && model_reserve[p] == 0) begin
      model_xoff[p] = 1'b0;
    end
  endfunction

  task automatic check_levels(input string where);
    logic [31:0] value;
    int          level;

    read_pages();
    for (int p = 0; p < PORTS; p++) begin
      while (model_used[p] < used[p]) begin
        if (model_xoff[p]) model_reserve[p]++;
        else               model_shared++;
        model_used[p]++;
        for (int q = 0; q < PORTS; q++) model_level(q);
      end
      while (model_used[p] > used[p]) begin
        if (model_reserve[p] > 0) model_reserve[p]--;
        else                      model_shared--;
        model_used[p]--;
      end
    end
    for (int p = 0; p < PORTS; p++) model_level(p);

    level = threshold(model_shared);
    cfg_read(REG_THRESHOLD, value);
    check(int'(value) == level, $sformatf("%s: PAUSE_THRESHOLD reads %0d at %0d pages, %0d shared, expected %0d",
                                          where, value, used_total, model_shared, level));
    for (int p = 0; p < PORTS; p++) begin
      check(pause_xoff[p] == model_xoff[p],
            $sformatf("%s: port %0d pause %0d at %0d pages, %0d in reserve and %0d queued, %0d shared, threshold %0d, expected %0d",
                      where, p, pause_xoff[p], used[p], model_reserve[p], queued[p], model_shared, level,
                      model_xoff[p]));
      check(xoff_rises[p] == model_rises[p],
            $sformatf("%s: port %0d XOFF asserted %0d times, expected %0d", where, p, xoff_rises[p],
                      model_rises[p]));
      model_rises[p] = xoff_rises[p];
    end
  endtask

  task automatic set_buffer(int shift, int gap, int headroom);
    cfg_write(REG_BUFFER_SHIFT, 32'(shift));
    cfg_write(REG_XON_GAP, 32'(gap));
    cfg_write(REG_HEADROOM, 32'(headroom));
    cfg_shift    = shift;
    cfg_gap      = gap;
    cfg_headroom = headroom;
  endtask

  // ==========================================================================
  // Waiting
  // ==========================================================================
  task automatic wait_partner(int p, int limit);
    for (int n = 0; n < limit && !partner_idle(p); n++) @(posedge clk);
    if (!partner_idle(p)) fail($sformatf("port %0d partner did not finish within %0d cycles", p, limit));
  endtask

  // one frame, received and settled
  task automatic send_settled(int port, int length, int egress);
    tx_plan[port].push_back(new_frame(port, length, egress));
    wait_partner(port, 20000);
    repeat (SETTLE) @(posedge clk);
  endtask

  // one decision released, its frame sent and its pages freed
  task automatic release_settled();
    int sent_before;
    int n;
    sent_before = tx_total;
    engine_credit++;
    for (n = 0; n < 40000 && tx_total == sent_before; n++) @(posedge clk);
    if (tx_total == sent_before) fail("a released decision sent no frame");
    repeat (SETTLE) @(posedge clk);
  endtask

  function automatic bit queues_empty();
    for (int p = 0; p < PORTS; p++)
      if (expect_order[p].size() != 0) return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_idle(int limit);
    int calm;
    calm = 0;
    for (int n = 0; n < limit && calm < 400; n++) begin
      @(posedge clk);
      if (engine_queue.size() == 0 && !decision_out && !op_valid && partners_idle()
          && tx_valid == '0 && mac_valid == '0 && queues_empty())
        calm++;
      else
        calm = 0;
    end
    if (calm < 400) fail($sformatf("traffic did not drain within %0d cycles", limit));
  endtask

  // ==========================================================================
  // Background page poll
  // ==========================================================================
  // The eight counts are read one after another, so a sum can be off by the
  // pages that moved within the 24 cycles of one pass.
  bit poll_on = 1'b0;
  int peak_total = 0;
  int peak_port [PORTS];
  int poll_passes = 0;

  task automatic poll_pages();
    logic [31:0] value;
    int total;
    while (poll_on) begin
      total = 0;
      // A cycle between reads lets the other bus users in, since a
      // semaphore taken again at once is never handed to a waiting process.
      for (int p = 0; p < PORTS; p++) begin
        cfg_read(port_register(p, PORT_PAGES), value);
        @(posedge clk);
        total += int'(value);
        if (int'(value) > peak_port[p]) peak_port[p] = int'(value);
      end
      if (total > peak_total) peak_total = total;
      poll_passes++;
    end
  endtask

  task automatic start_poll();
    peak_total = 0;
    poll_passes = 0;
    for (int p = 0; p < PORTS; p++) peak_port[p] = 0;
    poll_on = 1'b1;
    fork
      poll_pages();
    join_none
  endtask

  task automatic stop_poll();
    poll_on = 1'b0;
    repeat (40) @(posedge clk);
  endtask

  // ==========================================================================
  // Closing checks
  // ==========================================================================
  // Every frame a partner finished is either sent or counted as a drop on
  // its ingress port, and every page comes back.
  task automatic closing_checks();
    read_pages();
    check(used_total == 0, $sformatf("%0d pages still in use at the end", used_total));
    check(queued.sum() == 0, $sformatf("%0d pages still queued at the end, per port %s", queued.sum(),
                                       port_list(queued)));
    for (int p = 0; p < PORTS; p++) begin
      check(sent_frames[p] == tx_from[p] + drops_of(p),
            $sformatf("port %0d: %0d frames received, %0d sent and %0d dropped", p, sent_frames[p],
                      tx_from[p], drops_of(p)));
      check(expect_order[p].size() == 0,
            $sformatf("port %0d: %0d decided frames never sent", p, expect_order[p].size()));
    end
    check(rx_overflow == 0, $sformatf("%0d receive FIFO overflows", rx_overflow));
    check(underruns == 0, $sformatf("%0d transmit underruns", underruns));
    check(bad_operations == 0, $sformatf("%0d unexpected operations", bad_operations));
    check(decision_wait() <= DECISION_WAIT_MAX,
          $sformatf("a decision waited %0d cycles to be taken", decision_wait()));
  endtask

  // ==========================================================================
  // Setup
  // ==========================================================================
  task automatic setup();
    cfg_addr = '0; cfg_wr = 1'b0; cfg_wdata = '0; cfg_rd = 1'b0;
    switch_mac   = SWITCH_MAC;
    rpc_udp_port = RPC_UDP_PORT_DEFAULT;
    port_up      = '1;
    for (int p = 0; p < PORTS; p++) begin
      send_id[p] = -1; send_index[p] = 0; send_wait[p] = 0;
      pause_lag[p] = HEADROOM_TIME; gap_cycles[p] = LINE_GAP;
      tx_length[p] = 0; mac_state[p] = MAC_GAP; mac_idle_at[p] = 0; tx_frames[p] = 0;
      xoff_history[p] = '0; rx_fifo_peak[p] = 0; egress_paused[p] = 1'b0; egress_slow[p] = 1'b0;
      sent_frames[p] = 0; tx_from[p] = 0; decided_for[p] = 0;
    end
    reset_model();
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n   = 1'b1;
    rx_open = 1'b1;
    repeat (5) @(posedge clk);
  endtask

  `include "buffer_tb_cases.svh"

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "registers";
    if ($value$plusargs("seed=%d", seed)) random_state = 32'(seed) * 32'h9e37_79b9 + 32'h1;
    setup();
    case (test_name)
      "registers":        test_registers();
      "threshold_one":    test_threshold_one();
      "threshold_eight":  test_threshold_eight();
      "threshold_mixed":  test_threshold_mixed();
      "headroom_exact":   test_headroom_exact();
      "incast_headroom":  test_incast_headroom();
      "incast_overrun":   test_incast_overrun();
      "egress_pause":     test_egress_pause();
      "egress_isolation": test_egress_isolation();
      "egress_steering":  test_egress_steering();
      "overload_long":    test_overload_long();
      "transmit_rate":    test_transmit_rate();
      "register_limits":  test_register_limits();
      "order_mixed":      test_order_mixed();
      "sys_reset":        test_sys_reset();
      default:            fail({"unknown test ", test_name});
    endcase
    if (errors == 0)
      $display("buffer_tb: %s PASS, %0d checks", test_name, checks);
    else
      $display("buffer_tb: %s FAIL, %0d of %0d checks failed", test_name, errors, checks);
    $finish;
  end

endmodule

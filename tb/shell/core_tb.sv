// ============================================================================
// core_tb.sv : switch_core tests with MAC, partner and engine models
// ============================================================================

module core_tb;
  import rpc_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Clock, reset, device under test
  // ==========================================================================
  logic clk = 1'b0;
  logic rst_n = 1'b0;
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
  port_counters_t [PORTS-1:0] counters;

  // MAC side of the port-side transmit FIFOs
  logic [PORTS-1:0][7:0]      mac_data;
  logic [PORTS-1:0]           mac_valid;
  logic [PORTS-1:0]           mac_last;
  logic [PORTS-1:0]           mac_ready;
  logic [PORTS-1:0]           mac_xoff;

  logic [CORE_RESETS-1:0] rst_unit_n;

  assign rst_unit_n = {CORE_RESETS{rst_n}};

  switch_core dut (.*);

  // Counts summed from the event outputs, as the counter bank does
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counters <= '0;
    end else begin
      if (rx_counted && rx_counted_rpc)  counters[rx_counted_port].rx_rpc   <= counters[rx_counted_port].rx_rpc + 1;
      if (rx_counted && !rx_counted_rpc) counters[rx_counted_port].rx_other <= counters[rx_counted_port].rx_other + 1;
      if (drop_counted) begin
        case (drop_counted_cause)
          DROP_NOT_RPC:   counters[drop_counted_port].drop_not_rpc   <= counters[drop_counted_port].drop_not_rpc + 1;
          DROP_NO_WORKER: counters[drop_counted_port].drop_no_worker <= counters[drop_counted_port].drop_no_worker + 1;
          DROP_PORT_DOWN: counters[drop_counted_port].drop_port_down <= counters[drop_counted_port].drop_port_down + 1;
          DROP_HEADROOM:  counters[drop_counted_port].drop_headroom  <= counters[drop_counted_port].drop_headroom + 1;
          DROP_RESET:     counters[drop_counted_port].drop_reset     <= counters[drop_counted_port].drop_reset + 1;
          default: ;
        endcase
      end
    end
  end

  localparam logic [47:0] SWITCH_MAC = 48'h02_5e_00_00_00_01;
  localparam int          INIT_SYS   = INIT_CYCLES * 5 / 2;   // 164 us in clk_sys cycles
  localparam int          PAUSE_LAG  = 1538 + 84 + 250 + 128;

  // ==========================================================================
  // Bookkeeping
  // ==========================================================================
  int errors = 0;
  int checks = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) $display("%0d: ERROR %s", now, text);
  endtask

  task automatic check(input bit condition, input string text);
    checks++;
    if (!condition) fail(text);
  endtask

  // ==========================================================================
  // Frames, rebuilt from their number
  // ==========================================================================
  typedef enum int {
    V_REQUEST, V_RESPONSE, V_RESPONSE_WRONG_PORT, V_VERSION, V_FRAGMENT,
    V_OTHER_PORT, V_ETHERTYPE, V_OPTIONS, V_CONTROL, V_ERRORED
  } variant_t;

  localparam int MAX_FRAMES = 1 << 18;

  int       frame_port     [MAX_FRAMES];
  int       frame_length   [MAX_FRAMES];    // without FCS
  variant_t frame_variant  [MAX_FRAMES];
  int       frame_worker   [MAX_FRAMES];    // response source worker
  int       frame_client   [MAX_FRAMES];    // response destination port
  bit       frame_seen     [MAX_FRAMES];
  route_tag_t frame_tag    [MAX_FRAMES];    // tag decided for a request
  int       frame_count = 0;

  function automatic logic [63:0] key_of(int id);
    return {32'(id), 32'(id) * 32'h9e37_79b9};
  endfunction

  function automatic logic [47:0] worker_mac_of(int w);
    return {40'h02_00_00_00_77, 8'(w)};
  endfunction

  function automatic logic [31:0] worker_ip_of(int w);
    return {24'h0a_01_00, 8'(w)} ^ (w[0] ? 32'h00ff_0000 : 32'h0);
  endfunction

  function automatic logic [15:0] worker_udp_of(int w);
    return 16'(9000 + w);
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
    route_tag_t  tag;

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

    // UDP and RPC header
    bytes[34] = 8'(16'(40000 + port) >> 8); bytes[35] = 8'(40000 + port);
    bytes[36] = 8'(16'd7000 >> 8);          bytes[37] = 8'(16'd7000);
    bytes[38] = 8'((length - 34) >> 8);     bytes[39] = 8'(length - 34);
    bytes[40] = 8'h5a; bytes[41] = 8'(id);
    bytes[42] = {RPC_VERSION, RPC_TYPE_REQUEST};
    bytes[43] = 8'h00;
    bytes[44] = 8'h00; bytes[45] = 8'h00;
    for (int i = 0; i < 8; i++) bytes[46 + i] = key[63 - 8*i -: 8];
    bytes[54] = 8'(id >> 24); bytes[55] = 8'(id >> 16); bytes[56] = 8'(id >> 8); bytes[57] = 8'(id);

    case (frame_variant[id])
      V_RESPONSE, V_RESPONSE_WRONG_PORT: begin
        logic [15:0] source;
        source = worker_udp_of(frame_worker[id]);
        if (frame_variant[id] == V_RESPONSE_WRONG_PORT) source = source + 16'd1;
        bytes[34] = source[15:8]; bytes[35] = source[7:0];
        bytes[36] = 8'hc9; bytes[37] = 8'h3b;              // ephemeral 51515
        bytes[42] = {RPC_VERSION, RPC_TYPE_RESPONSE};
        tag = '0;
        tag.worker = 6'(frame_worker[id]);
        tag.port   = 3'(frame_client[id]);
        tag.generation = 3'd5;
        bytes[44] = tag[15:8]; bytes[45] = tag[7:0];
      end
      V_VERSION:    bytes[42] = {4'd2, RPC_TYPE_REQUEST};
      V_FRAGMENT:   bytes[20] = 8'h20;
      V_OTHER_PORT: bytes[37] = 8'(16'd7001);
      V_ETHERTYPE:  begin bytes[12] = 8'h86; bytes[13] = 8'hdd; end
      V_OPTIONS:    bytes[14] = 8'h46;
      V_CONTROL:    begin bytes[12] = 8'h88; bytes[13] = 8'h08; bytes[14] = 8'h01; bytes[15] = 8'h01; end
      default: ;
    endcase

    sum = header_checksum(bytes);
    bytes[24] = sum[15:8];
    bytes[25] = sum[7:0];
  endfunction

  function automatic int new_frame(int port, int length, variant_t variant);
    int id;
    id = frame_count;
    frame_count++;
    frame_port[id]    = port;
    frame_length[id]  = length;
    frame_variant[id] = variant;
    frame_worker[id]  = 0;
    frame_client[id]  = 0;
    frame_seen[id]    = 1'b0;
    return id;
  endfunction

  function automatic bit is_request(int id);
    return frame_variant[id] == V_REQUEST;
  endfunction

  // ==========================================================================
  // Receive FIFO models and link partners
  // ==========================================================================
  typedef logic [8:0] word_queue_t [$];
  typedef int         id_queue_t [$];

  word_queue_t rx_fifo      [PORTS];
  id_queue_t   tx_plan      [PORTS];      // frames the partner still has to send
  int          rx_fifo_peak [PORTS];
  int          rx_overflow = 0;
  bit          obey_pause   [PORTS];
  int          gap_cycles   [PORTS];

  // partner state
  int          send_id      [PORTS];
  int          send_index   [PORTS];
  int          send_wait    [PORTS];
  logic [7:0]  send_bytes   [PORTS][1536];
  logic [4095:0] xoff_history [PORTS];

  function automatic bit partner_paused(int p);
    return obey_pause[p] && xoff_history[p][(int'(now) - PAUSE_LAG) & 4095];
  endfunction

  always @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      xoff_history[p][int'(now) & 4095] = mac_xoff[p];

      if (rx_valid[p] && rx_ready[p])
        void'(rx_fifo[p].pop_front());

      // wire schedule: data bytes, FCS, status, preamble and gap
      if (send_wait[p] > 0) begin
        send_wait[p]--;
      end else if (send_id[p] >= 0) begin
        int id;
        id = send_id[p];
        if (send_index[p] < frame_length[id]) begin
          rx_fifo[p].push_back({1'b0, send_bytes[p][send_index[p]]});
          send_index[p]++;
          if (send_index[p] == frame_length[id]) send_wait[p] = 4;
        end else begin
          rx_fifo[p].push_back({1'b1, frame_variant[id] == V_ERRORED ? 8'd1 : 8'd0});
          send_id[p]   = -1;
          send_wait[p] = gap_cycles[p];
        end
      end else if (tx_plan[p].size() != 0 && !partner_paused(p)) begin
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

  always @(negedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      rx_valid[p] <= rx_fifo[p].size() != 0;
      rx_word[p]  <= rx_fifo[p].size() != 0 ? rx_fifo[p][0] : 9'd0;
    end
  end

  // ==========================================================================
  // Transmit sinks and frame checker
  // ==========================================================================
  // The port-side FIFO of the device is placed here, and the MAC model
  // below reads it as mac_tx does.
  for (genvar p = 0; p < PORTS; p++) begin : g_port_fifo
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
      .pause_xoff (mac_xoff[p])
    );
  end

  logic [7:0] tx_bytes     [PORTS][1536];
  int         tx_length    [PORTS];
  bit         tx_in_frame  [PORTS];
  int         tx_hold      [PORTS];
  int         tx_frames    [PORTS];
  int         tx_total = 0;
  int         underruns = 0;
  bit         incast = 1'b0;

  function automatic int worker_of_key(logic [63:0] key);
    return incast ? int'({key[2:0], 3'b000}) : int'(key[5:0]);
  endfunction

  function automatic route_tag_t request_tag(logic [63:0] key, int port);
    route_tag_t tag;
    tag            = '0;
    tag.worker     = 6'(worker_of_key(key));
    tag.port       = 3'(port);
    tag.generation = key[10:8];
    tag.pin_epoch  = 2'd1;
    return tag;
  endfunction

  task automatic check_frame(int port);
    int          id;
    int          length;
    int          egress;
    logic [7:0]  expected [1536];
    logic [7:0]  got      [1536];
    route_tag_t  tag;
    int          worker;
    logic [15:0] sum;

    length = tx_length[port];
    got    = tx_bytes[port];
    if (length < 58) begin
      fail($sformatf("port %0d sent a %0d-byte frame", port, length));
      return;
    end
    id = int'({got[54], got[55], got[56], got[57]});
    if (id < 0 || id >= frame_count) begin
      fail($sformatf("port %0d sent unknown frame %0d", port, id));
      return;
    end
    if (frame_seen[id]) fail($sformatf("frame %0d sent twice", id));
    frame_seen[id] = 1'b1;

    if (frame_variant[id] == V_CONTROL) fail($sformatf("MAC control frame %0d forwarded", id));

    build_frame(id, expected);
    case (frame_variant[id])
      V_REQUEST: begin
        tag    = frame_tag[id];
        worker = tag.worker;
        egress = worker % PORTS;
        for (int i = 0; i < 6; i++) expected[i]     = worker_mac_of(worker)[47 - 8*i -: 8];
        for (int i = 0; i < 6; i++) expected[6 + i] = SWITCH_MAC[47 - 8*i -: 8];
        for (int i = 0; i < 4; i++) expected[30 + i] = worker_ip_of(worker)[31 - 8*i -: 8];
        expected[36] = worker_udp_of(worker)[15:8];
        expected[37] = worker_udp_of(worker)[7:0];
        expected[40] = 8'h00; expected[41] = 8'h00;
        expected[44] = tag[15:8]; expected[45] = tag[7:0];
        sum = header_checksum(expected);
        expected[24] = sum[15:8]; expected[25] = sum[7:0];
        check(header_checksum(got) == {got[24], got[25]},
              $sformatf("frame %0d IPv4 checksum %04x does not verify", id, {got[24], got[25]}));
      end
      V_RESPONSE: begin
        egress = frame_client[id];
        for (int i = 0; i < 6; i++) expected[6 + i] = SWITCH_MAC[47 - 8*i -: 8];
      end
      default: egress = other_egress[frame_port[id]];
    endcase

    check(port == egress, $sformatf("frame %0d left on port %0d, expected %0d", id, port, egress));
    check(length == frame_length[id],
          $sformatf("frame %0d length %0d, expected %0d", id, length, frame_length[id]));
    for (int i = 0; i < length; i++)
      if (got[i] !== expected[i]) begin
        fail($sformatf("frame %0d byte %0d: %02x, expected %02x", id, i, got[i], expected[i]));
        break;
      end
  endtask

  int other_egress [PORTS];

  // MAC model: a frame starts when a byte waits, after the gap, and its
  // bytes are taken one a cycle after an eight-byte preamble.
  int tx_phase [PORTS];
  int tx_step  [PORTS];

  always @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (tx_phase[p] == 2 && mac_ready[p]) begin
        if (!mac_valid[p]) begin
          underruns++;
          fail($sformatf("underrun on port %0d", p));
        end else begin
          if (tx_length[p] < 1536) tx_bytes[p][tx_length[p]] = mac_data[p];
          tx_length[p]++;
          tx_in_frame[p] = 1'b1;
          if (mac_last[p]) begin
            check_frame(p);
            tx_frames[p]++;
            tx_total++;
            tx_length[p]   = 0;
            tx_in_frame[p] = 1'b0;
            tx_phase[p]    = 0;
            tx_hold[p]     = 16;
          end
        end
      end else if (tx_phase[p] == 1) begin
        tx_step[p]--;
        if (tx_step[p] == 0) tx_phase[p] = 2;
      end else if (tx_phase[p] == 0) begin
        if (tx_hold[p] > 0) tx_hold[p]--;
        else if (mac_valid[p] && !tx_stall[p]) begin
          tx_phase[p] = 1;
          tx_step[p]  = 8;
        end
      end
    end
  end

  always @(negedge clk)
    for (int p = 0; p < PORTS; p++)
      mac_ready[p] <= tx_phase[p] == 2;

  // ==========================================================================
  // Egress lane copies
  // ==========================================================================
  // Every lane group of a queue steps its own copy of the send registers, and
  // each copy must equal the register it stands for in every cycle.
  int lane_mismatches = 0;

  for (genvar p = 0; p < PORTS; p++) begin : g_lane_check
    always @(posedge clk) begin
      if (rst_n) begin
        if (dut.g_egress[p].u_reader.lane_ready    != {4{dut.g_egress[p].u_reader.ring_ready}}
            || dut.g_egress[p].u_reader.lane_rd     != {4{dut.g_egress[p].u_reader.ring_rd}}
            || dut.g_egress[p].u_reader.lane_full   != {4{dut.g_egress[p].u_reader.send_full}}
            || dut.g_egress[p].u_reader.lane_end    != {4{dut.g_egress[p].u_reader.send_end}}
            || dut.g_egress[p].u_reader.lane_credit != {4{dut.g_egress[p].u_reader.credit_ok}}) begin
          lane_mismatches++;
          if (lane_mismatches <= 5) fail($sformatf("port %0d lane copies differ from the send registers", p));
        end
      end
    end
  end

  // ==========================================================================
  // Engine model
  // ==========================================================================
  typedef struct {
    packet_op_t operation;
    longint     time_in;
  } pending_t;

  pending_t   engine_queue [$];
  bit         engine_hold = 1'b0;
  longint     engine_ready_at = 0;
  longint     next_decision = 0;
  bit         decision_out = 1'b0;
  decision_t  decision_q;
  int         ops_request = 0;
  int         ops_response = 0;
  int         ops_wrong_kind = 0;
  int         drop_worker = -1;         // decide ACT_DROP for this worker
  logic       reset_pulse = 1'b0;
  bit         mark_pending = 1'b0;
  longint     mark_at = 0;

  function automatic decision_t decide(packet_op_t operation);
    decision_t d;
    d        = '0;
    d.handle = operation.handle;
    d.kind   = operation.kind;
    if (operation.kind == OP_REQUEST) begin
      d.tag    = request_tag(operation.key, operation.port);
      frame_tag[int'(operation.key[63:32])] = d.tag;
      d.egress = 3'(d.tag.worker % PORTS);
      d.action = ACT_TO_WORKER;
      if (int'(d.tag.worker) == drop_worker) begin
        d.action = ACT_DROP;
        d.cause  = DROP_NO_WORKER;
      end
    end else begin
      d.tag    = operation.tag;
      d.egress = operation.tag.port;
      d.action = ACT_TO_CLIENT;
    end
    return d;
  endfunction

  always @(posedge clk) begin
    if (op_valid && op_ready) begin
      int id;
      pending_t entry;
      id = int'(op.key[63:32]);
      entry.operation = op;
      entry.time_in   = now;
      engine_queue.push_back(entry);
      if (op.kind == OP_REQUEST) ops_request++; else ops_response++;
      if (id < frame_count) begin
        if ((op.kind == OP_REQUEST) != (frame_variant[id] == V_REQUEST)) ops_wrong_kind++;
        if (op.port != 3'(frame_port[id])) ops_wrong_kind++;
      end
    end
    if (decision_out && dec_ready)
      decision_out = 1'b0;
    if (!decision_out && mark_pending && now >= mark_at) begin
      decision_q        = '0;
      decision_q.action = ACT_RESET;
      decision_out      = 1'b1;
      mark_pending      = 1'b0;
    end
    if (!decision_out && !engine_hold && engine_queue.size() != 0
        && engine_queue[0].time_in + 40 <= now && now >= next_decision) begin
      decision_q    = decide(engine_queue[0].operation);
      decision_out  = 1'b1;
      next_decision = now + 10;
      void'(engine_queue.pop_front());
    end
  end

  always @(negedge clk) begin
    op_ready          <= now >= engine_ready_at;
    dec_valid         <= decision_out;
    dec               <= decision_q;
    engine_reset_seen <= reset_pulse;
  end

  // A decision already offered has left the engine and stays. The reset
  // mark follows it, as the shell writes it behind the last decision, and
  // reaches switch_core some cycles after engine_reset_seen.
  task automatic engine_reset();
    @(negedge clk);
    engine_queue.delete();
    mark_pending    = 1'b1;
    mark_at         = now + 8;
    engine_ready_at = now + INIT_SYS;
    reset_pulse     = 1'b1;
    @(negedge clk);
    reset_pulse     = 1'b0;
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================
  task automatic cfg_write(input logic [15:0] addr, input logic [31:0] data);
    @(negedge clk);
    cfg_addr  = addr;
    cfg_wdata = data;
    cfg_wr    = 1'b1;
    @(negedge clk);
    cfg_wr    = 1'b0;
  endtask

  task automatic cfg_read(input logic [15:0] addr, output logic [31:0] data);
    @(negedge clk);
    cfg_addr = addr;
    cfg_rd   = 1'b1;
    @(negedge clk);
    cfg_rd   = 1'b0;
    // the block's bus stage, decode and read data register
    repeat (2) @(negedge clk);
    data = cfg_rdata;
  endtask

  function automatic logic [15:0] port_register(int p, int offset);
    return 16'(16'h0100 + 16'h20 * p + offset);
  endfunction

  task automatic pages_in_use(output int total);
    logic [31:0] value;
    total = 0;
    for (int p = 0; p < PORTS; p++) begin
      cfg_read(port_register(p, 5), value);
      total += int'(value);
    end
  endtask

  task automatic wait_idle(input int limit);
    int quiet;
    quiet = 0;
    for (int n = 0; n < limit && quiet < 400; n++) begin
      @(posedge clk);
      if (engine_queue.size() == 0 && !decision_out && !op_valid && rx_fifo_empty()
          && tx_valid == '0 && plans_empty())
        quiet++;
      else
        quiet = 0;
    end
  endtask

  function automatic bit rx_fifo_empty();
    for (int p = 0; p < PORTS; p++)
      if (rx_fifo[p].size() != 0 || send_id[p] >= 0) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit plans_empty();
    for (int p = 0; p < PORTS; p++)
      if (tx_plan[p].size() != 0) return 1'b0;
    return 1'b1;
  endfunction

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
      obey_pause[p] = 1'b1; gap_cycles[p] = 19; other_egress[p] = 0;
      tx_length[p] = 0; tx_in_frame[p] = 1'b0; tx_hold[p] = 0; tx_frames[p] = 0;
      tx_phase[p] = 0; tx_step[p] = 0;
      xoff_history[p] = '0; rx_fifo_peak[p] = 0; tx_stall[p] = 1'b0;
    end
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);
    for (int w = 0; w < WORKERS; w++) begin
      cfg_write(16'(16'h0200 + 4*w + 0), 32'(worker_mac_of(w)[47:32]));
      cfg_write(16'(16'h0200 + 4*w + 1), worker_mac_of(w)[31:0]);
      cfg_write(16'(16'h0200 + 4*w + 2), worker_ip_of(w));
      cfg_write(16'(16'h0200 + 4*w + 3), 32'(worker_udp_of(w)));
    end
  endtask

  task automatic set_other(int p, bit forward, int egress);
    other_egress[p] = egress;
    cfg_write(port_register(p, 0), {23'd0, 1'b1, 4'd0, 3'(egress), forward});
  endtask

  function automatic int counter_sum(int field);
    int total;
    total = 0;
    for (int p = 0; p < PORTS; p++)
      case (field)
        0: total += int'(counters[p].rx_rpc);
        1: total += int'(counters[p].rx_other);
        2: total += int'(counters[p].drop_not_rpc);
        3: total += int'(counters[p].drop_no_worker);
        4: total += int'(counters[p].drop_port_down);
        5: total += int'(counters[p].drop_headroom);
        6: total += int'(counters[p].drop_reset);
        default: ;
      endcase
    return total;
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================
  // Classification, forwarding and rewrite of each frame shape.
  task automatic test_parser();
    int id;
    int pages;
    int expected_ops;
    int sent_other;
    int sent_control;
    int unseen;
    int dropped_requests;
    logic [31:0] value;

    set_other(1, 1'b1, 3);     // port 1 forwards other frames to port 3
    set_other(2, 1'b0, 0);     // port 2 drops them
    cfg_read(port_register(1, 0), value);
    check(value == 32'h107, $sformatf("port 1 config reads %08x", value));
    cfg_read(16'h0200 + 4*5 + 3, value);
    check(value == 32'(worker_udp_of(5)), $sformatf("worker 5 UDP port reads %08x", value));

    expected_ops = 0;
    sent_other   = 0;
    sent_control = 0;
    drop_worker  = int'(key_of(frame_count)[5:0]);
    dropped_requests = 0;
    for (int round = 0; round < 4; round++) begin
      for (int p = 1; p <= 2; p++) begin
        for (int v = 0; v <= int'(V_ERRORED); v++) begin
          int length;
          length = (v * 37 + round * 101) % 400 + 60;
          id = new_frame(p, length, variant_t'(v));
          if (v == int'(V_RESPONSE) || v == int'(V_RESPONSE_WRONG_PORT)) begin
            frame_worker[id] = (id * 5) % WORKERS;
            frame_client[id] = (id + 3) % PORTS;
          end
          tx_plan[p].push_back(id);
          if (v == int'(V_REQUEST) || v == int'(V_RESPONSE)) expected_ops++;
          else if (v != int'(V_ERRORED)) sent_other++;
          if (v == int'(V_CONTROL)) sent_control++;
          if (v == int'(V_REQUEST) && int'(key_of(id)[5:0]) == drop_worker) dropped_requests++;
        end
      end
    end

    wait_idle(200000);

    check(ops_wrong_kind == 0, $sformatf("%0d operations of the wrong kind or port", ops_wrong_kind));
    check(ops_request + ops_response == expected_ops,
          $sformatf("%0d operations, expected %0d", ops_request + ops_response, expected_ops));
    check(counter_sum(0) == expected_ops, $sformatf("rx_rpc %0d, expected %0d", counter_sum(0), expected_ops));
    check(counter_sum(1) == sent_other, $sformatf("rx_other %0d, expected %0d", counter_sum(1), sent_other));
    check(int'(counters[2].drop_not_rpc) == sent_other / 2,
          $sformatf("port 2 drop_not_rpc %0d, expected %0d", counters[2].drop_not_rpc, sent_other / 2));
    check(int'(counters[1].drop_not_rpc) == sent_control / 2,
          $sformatf("port 1 drop_not_rpc %0d, expected %0d MAC control frames", counters[1].drop_not_rpc,
                    sent_control / 2));
    check(dropped_requests > 0, "no request was decided ACT_DROP");
    check(counter_sum(3) == dropped_requests,
          $sformatf("drop_no_worker %0d, expected %0d", counter_sum(3), dropped_requests));

    unseen = 0;
    for (int n = 0; n < frame_count; n++)
      if (!frame_seen[n]) begin
        bit dropped;
        dropped = frame_variant[n] == V_ERRORED || frame_variant[n] == V_CONTROL || (frame_port[n] == 2 && !(is_request(n)
                  || frame_variant[n] == V_RESPONSE))
                  || (is_request(n) && int'(key_of(n)[5:0]) == drop_worker);
        if (!dropped) unseen++;
      end
    check(unseen == 0, $sformatf("%0d frames were not forwarded", unseen));

    pages_in_use(pages);
    check(pages == 0, $sformatf("%0d pages still in use", pages));
  endtask

  // Shared pool: pause threshold, XON, headroom and overload levels.
  localparam logic [15:0] REG_BUFFER_SHIFT    = 16'h0010;
  localparam logic [15:0] REG_XON_GAP         = 16'h0011;
  localparam logic [15:0] REG_HEADROOM_PAGES  = 16'h0012;
  localparam logic [15:0] REG_PAUSE_THRESHOLD = 16'h0013;
  localparam logic [15:0] REG_SHARED_PAGES    = 16'h0014;
  localparam int          SHARED_DEFAULT      = PAGES - PORTS * (48 + 2);
  localparam int          QUEUE_LIMIT_RESET   = 24;

  int xoff_rise_pages [PORTS];
  int xoff_fall_pages [PORTS];
  int xoff_rises      [PORTS];
  int overload_rise_pages [PORTS];
  int overload_fall_pages [PORTS];
  logic [PORTS-1:0] xoff_seen = '0;
  logic [PORTS-1:0] overload_seen = '0;

  always @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (pause_xoff[p] && !xoff_seen[p]) begin
        xoff_rise_pages[p] = int'(dut.u_pause.pages[p]);
        xoff_rises[p]++;
      end
      if (!pause_xoff[p] && xoff_seen[p]) xoff_fall_pages[p] = int'(dut.u_pause.pages[p]);
      if (port_overload[p] && !overload_seen[p]) overload_rise_pages[p] = int'(dut.u_pause.queued[p]);
      if (!port_overload[p] && overload_seen[p]) overload_fall_pages[p] = int'(dut.u_pause.queued[p]);
    end
    xoff_seen     = pause_xoff;
    overload_seen = port_overload;
  end

  task automatic send_and_wait(int port, int count, int length);
    int frames;
    for (int n = 0; n < count; n++) tx_plan[port].push_back(new_frame(port, length, V_REQUEST));
    frames = 0;
    while (frames < count) begin
      @(posedge clk);
      if (rx_valid[port] && rx_ready[port] && rx_word[port][8]) frames++;
    end
    repeat (200) @(posedge clk);
  endtask

  task automatic test_pause();
    logic [31:0] value;
    int pages;
    int kept;
    int expected;

    for (int p = 0; p < PORTS; p++) xoff_rises[p] = 0;

    // reset values
    cfg_read(REG_BUFFER_SHIFT, value);
    check(value == 1, $sformatf("BUFFER_SHIFT reads %0d", value));
    cfg_read(REG_XON_GAP, value);
    check(value == 16, $sformatf("XON_GAP reads %0d", value));
    cfg_read(REG_HEADROOM_PAGES, value);
    check(value == 48, $sformatf("HEADROOM_PAGES reads %0d", value));
    cfg_read(REG_SHARED_PAGES, value);
    check(int'(value) == SHARED_DEFAULT, $sformatf("SHARED_PAGES reads %0d", value));
    cfg_read(REG_PAUSE_THRESHOLD, value);
    check(int'(value) == 2 * SHARED_DEFAULT, $sformatf("PAUSE_THRESHOLD reads %0d with the buffer empty", value));
    cfg_read(port_register(4, 4), value);
    check(int'(value) == QUEUE_LIMIT_RESET, $sformatf("QUEUE_LIMIT reads %0d", value));

    // One port alone, partner ignoring pause, nothing leaves. 1,514-byte
    // frames take 12 pages. XOFF comes at u = 2 (S - u), 416 pages, and the
    // port then takes at most 48 pages more.
    obey_pause[4] = 1'b0;
    gap_cycles[4] = 300;
    engine_hold   = 1'b1;
    send_and_wait(4, 44, 1514);
    cfg_read(port_register(4, 5), value);
    pages = int'(value);
    kept  = 44 - int'(counters[4].drop_headroom);
    check(xoff_rises[4] == 1, $sformatf("port 4 paused %0d times", xoff_rises[4]));
    check(xoff_rise_pages[4] == 2 * SHARED_DEFAULT / 3,
          $sformatf("XOFF at %0d pages, expected %0d", xoff_rise_pages[4], 2 * SHARED_DEFAULT / 3));
    check(pages - xoff_rise_pages[4] <= 48 && pages - xoff_rise_pages[4] > 48 - 12,
          $sformatf("%0d pages held, %0d taken after XOFF", pages, pages - xoff_rise_pages[4]));
    check(pages == 12 * kept, $sformatf("%0d pages held by %0d frames", pages, kept));
    check(kept < 44, "no frame dropped past the headroom");
    check(pause_xoff == 8'h10, $sformatf("pause_xoff %02x", pause_xoff));
    // every page after the XOFF is held in the port's reserve
    cfg_read(REG_PAUSE_THRESHOLD, value);
    expected = 2 * (SHARED_DEFAULT - xoff_rise_pages[4]);
    check(int'(value) == expected, $sformatf("PAUSE_THRESHOLD %0d at %0d pages, %0d of them shared, expected %0d",
                                             value, pages, xoff_rise_pages[4], expected));

    // XON once u + XON_GAP <= 2 (S - u), at 410 pages or fewer
    engine_hold = 1'b0;
    wait_idle(400000);
    check(xoff_fall_pages[4] <= (2 * SHARED_DEFAULT - 16) / 3 && xoff_fall_pages[4] >= (2 * SHARED_DEFAULT - 16) / 3 - 4,
          $sformatf("XON at %0d pages, expected %0d", xoff_fall_pages[4], (2 * SHARED_DEFAULT - 16) / 3));
    cfg_read(port_register(4, 5), value);
    check(value == 0, $sformatf("%0d pages left", value));
    check(pause_xoff == '0, $sformatf("pause_xoff %02x after the drain", pause_xoff));

    // Limits of the settings. A headroom write waits for an empty buffer.
    cfg_write(REG_BUFFER_SHIFT, 7);
    cfg_read(REG_BUFFER_SHIFT, value);
    check(value == 3, $sformatf("BUFFER_SHIFT 7 reads %0d", value));
    cfg_write(REG_XON_GAP, 300);
    cfg_read(REG_XON_GAP, value);
    check(value == 255, $sformatf("XON_GAP 300 reads %0d", value));
    cfg_write(REG_HEADROOM_PAGES, 32);
    cfg_read(REG_HEADROOM_PAGES, value);
    check(value == 48, $sformatf("HEADROOM_PAGES 32 reads %0d", value));
    engine_hold = 1'b1;
    send_and_wait(4, 1, 1514);
    cfg_write(REG_HEADROOM_PAGES, 200);
    cfg_read(REG_HEADROOM_PAGES, value);
    check(value == 96, $sformatf("HEADROOM_PAGES 200 reads %0d", value));
    cfg_read(REG_SHARED_PAGES, value);
    check(int'(value) == SHARED_DEFAULT, $sformatf("SHARED_PAGES %0d with pages in use", value));
    engine_hold = 1'b0;
    wait_idle(100000);
    repeat (20) @(posedge clk);
    cfg_read(REG_SHARED_PAGES, value);
    check(int'(value) == PAGES - 8 * (96 + 2), $sformatf("SHARED_PAGES %0d after the drain", value));
    cfg_write(REG_HEADROOM_PAGES, 48);
    cfg_write(REG_XON_GAP, 16);
    repeat (20) @(posedge clk);
    cfg_read(REG_SHARED_PAGES, value);
    check(int'(value) == SHARED_DEFAULT, $sformatf("SHARED_PAGES %0d back at 48", value));

    // BUFFER_SHIFT 0: XOFF at u = S - u
    cfg_write(REG_BUFFER_SHIFT, 0);
    engine_hold = 1'b1;
    send_and_wait(4, 28, 1514);
    check(xoff_rise_pages[4] == SHARED_DEFAULT / 2,
          $sformatf("XOFF at %0d pages with BUFFER_SHIFT 0, expected %0d", xoff_rise_pages[4], SHARED_DEFAULT / 2));
    engine_hold = 1'b0;
    wait_idle(400000);
    cfg_write(REG_BUFFER_SHIFT, 1);
    obey_pause[4] = 1'b1;
    gap_cycles[4] = 19;

    // A stalled egress: its queue's pages hold off its own port, never the
    // ports whose frames wait in it, and it is reported overloaded above
    // QUEUE_LIMIT pages until no frame waits behind the one or two 1,514-byte
    // frames its reader holds.
    for (int p = 0; p < PORTS; p++) xoff_rises[p] = 0;
    tx_stall[6] = 1'b1;
    for (int n = 0; n < 36; n++) begin
      int id;
      id = new_frame(1 + n % 3, 1514, V_REQUEST);
      while (int'(key_of(id)[2:0]) != 6) id = new_frame(1 + n % 3, 1514, V_REQUEST);
      tx_plan[1 + n % 3].push_back(id);
    end
    for (int n = 0; n < 200; n++) begin
      int id;
      id = new_frame(6, 200, V_REQUEST);
      while (int'(key_of(id)[2:0]) == 6) id = new_frame(6, 200, V_REQUEST);
      tx_plan[6].push_back(id);
    end
    while (tx_plan[1].size() + tx_plan[2].size() + tx_plan[3].size() != 0) @(posedge clk);
    repeat (20000) @(posedge clk);
    check(overload_rise_pages[6] > QUEUE_LIMIT_RESET && overload_rise_pages[6] <= QUEUE_LIMIT_RESET + 12,
          $sformatf("port 6 overloaded at %0d queued pages", overload_rise_pages[6]));
    check(xoff_rises[6] == 1, $sformatf("port 6 paused %0d times", xoff_rises[6]));
    check(xoff_rises[1] + xoff_rises[2] + xoff_rises[3] == 0,
          $sformatf("ports 1 to 3 paused %0d, %0d and %0d times for frames waiting on port 6",
                    xoff_rises[1], xoff_rises[2], xoff_rises[3]));
    cfg_read(port_register(6, 7), value);
    check(int'(value) >= 2 * SHARED_DEFAULT / 3 - 12, $sformatf("%0d pages queued for port 6", value));
    tx_stall[6] = 1'b0;
    wait_idle(1000000);
    check(overload_fall_pages[6] <= QUEUE_LIMIT_RESET && overload_fall_pages[6] >= 12,
          $sformatf("port 6 overload released at %0d queued pages", overload_fall_pages[6]));
    check(port_overload == '0 && pause_xoff == '0, "levels held after the drain");
    pages_in_use(pages);
    check(pages == 0, $sformatf("%0d pages still in use", pages));
  endtask

  // Outstanding operations dropped with DROP_RESET on an engine reset.
  task automatic test_reset();
    int pages;
    int outstanding;
    int sent;
    int per_port [PORTS];

    engine_hold = 1'b1;
    sent = 0;
    for (int p = 0; p < PORTS; p++) begin
      per_port[p] = 0;
      for (int n = 0; n < 3 + p; n++) begin
        tx_plan[p].push_back(new_frame(p, 60 + 150 * n, V_REQUEST));
        sent++;
      end
    end
    repeat (12000) @(posedge clk);
    outstanding = engine_queue.size();
    for (int n = 0; n < outstanding; n++) per_port[engine_queue[n].operation.port]++;
    check(outstanding == sent, $sformatf("%0d operations outstanding, expected %0d", outstanding, sent));

    engine_reset();
    engine_hold = 1'b0;
    repeat (2000) @(posedge clk);
    for (int p = 0; p < PORTS; p++)
      check(int'(counters[p].drop_reset) == per_port[p],
            $sformatf("port %0d drop_reset %0d, expected %0d", p, counters[p].drop_reset, per_port[p]));
    pages_in_use(pages);
    check(pages == 0, $sformatf("%0d pages still in use after the reset drain", pages));

    // frames that arrive during the initialization pass wait and then go out
    for (int p = 0; p < PORTS; p++) tx_plan[p].push_back(new_frame(p, 200, V_REQUEST));
    repeat (2000) @(posedge clk);
    check(tx_total == 0, "a frame left while the engine was initializing");
    wait_idle(INIT_SYS + 100000);
    check(tx_total == PORTS, $sformatf("%0d frames sent after the reset, expected %0d", tx_total, PORTS));
    pages_in_use(pages);
    check(pages == 0, $sformatf("%0d pages still in use at the end", pages));
  endtask

  // All ports at line rate with a partner that obeys pause: an engine reset
  // in mid-traffic, then an incast on port 0 with a second reset inside it.
  int max_pages [PORTS];
  int max_depth = 0;
  int max_total = 0;
  int pause_edges = 0;
  logic [PORTS-1:0] xoff_last = '0;

  always @(posedge clk) begin
    for (int p = 0; p < PORTS; p++)
      if (int'(dut.u_pause.pages[p]) > max_pages[p]) max_pages[p] = int'(dut.u_pause.pages[p]);
    if (int'(dut.queue_depth[0]) > max_depth) max_depth = int'(dut.queue_depth[0]);
    if (int'(dut.u_pause.total) > max_total) max_total = int'(dut.u_pause.total);
    pause_edges += $countones(pause_xoff & ~xoff_last);
    xoff_last = pause_xoff;
  end

  task automatic wait_outstanding();
    for (int n = 0; n < 20000 && engine_queue.size() == 0; n++) @(posedge clk);
  endtask

  task automatic plan_traffic(input int length, input int cycles, inout int sent);
    for (int p = 0; p < PORTS; p++)
      for (int n = 0; n < cycles / (length + 24); n++) begin
        tx_plan[p].push_back(new_frame(p, length, V_REQUEST));
        sent++;
      end
  endtask

  task automatic test_line_rate();
    // 64, 65, 129, 133 and 1,518 bytes on the wire. The FCS is not stored,
    // so 133 bytes is the shortest frame that takes two pages.
    int lengths [5] = '{60, 61, 125, 129, 1514};
    int sent;
    int pages;
    int seen;
    int peak;
    int busy;
    int resets_with_work;

    sent = 0;
    resets_with_work = 0;
    for (int p = 0; p < PORTS; p++) max_pages[p] = 0;
    for (int size = 0; size < 5; size++) begin
      int length;
      length = lengths[size];

      // spread traffic, engine reset after 10,000 cycles
      incast = 1'b0;
      plan_traffic(length, 20000, sent);
      repeat (10000) @(posedge clk);
      wait_outstanding();
      busy = engine_queue.size();
      if (busy != 0) resets_with_work++;
      engine_reset();
      plan_traffic(length, INIT_SYS + 10000, sent);
      wait_idle(2000000);
      $display("line_rate: %0d-byte frames, reset with %0d operations outstanding",
               length + 4, busy);

      // incast on port 0, engine reset 2,000 cycles in
      incast = 1'b1;
      plan_traffic(length, 30000, sent);
      repeat (2000) @(posedge clk);
      wait_outstanding();
      busy = engine_queue.size();
      if (busy != 0) resets_with_work++;
      engine_reset();
      wait_idle(4000000);

      peak = 0;
      for (int p = 0; p < PORTS; p++) peak = rx_fifo_peak[p] > peak ? rx_fifo_peak[p] : peak;
      $display("line_rate: %0d-byte frames, incast reset with %0d outstanding, %0d sent, %0d transmitted,",
               length + 4, busy, sent, tx_total);
      $display("line_rate:   drop_reset %0d, drop_headroom %0d, pause edges %0d, RX FIFO peak %0d words,",
               counter_sum(6), counter_sum(5), pause_edges, peak);
      $display("line_rate:   port 0 queue peak %0d, page peaks %p, total peak %0d, cycle %0d", max_depth,
               max_pages, max_total, now);
    end

    check(resets_with_work == 10, $sformatf("only %0d resets hit outstanding operations", resets_with_work));
    check(counter_sum(5) == 0, $sformatf("drop_headroom %0d", counter_sum(5)));
    check(rx_overflow == 0, $sformatf("%0d RX FIFO overflows", rx_overflow));
    check(underruns == 0, $sformatf("%0d underruns", underruns));
    check(pause_edges != 0, "pause was never asserted");
    check(max_total < PAGES, $sformatf("the buffer peaked at %0d of %0d pages", max_total, PAGES));
    check(tx_total + counter_sum(6) == sent,
          $sformatf("%0d sent, %0d transmitted, %0d dropped at reset", sent, tx_total, counter_sum(6)));
    seen = 0;
    for (int n = 0; n < frame_count; n++) seen += frame_seen[n];
    check(seen == tx_total, "frame count mismatch");
    pages_in_use(pages);
    check(pages == 0, $sformatf("%0d pages still in use", pages));
  endtask

  // Frames for a port that is down, and a queue flushed when its port goes down.
  bit tx_stall [PORTS];

  task automatic test_port_down();
    int pages;
    int expected_down [PORTS];
    int requests_to_5;
    int queued;

    for (int p = 0; p < PORTS; p++) expected_down[p] = 0;

    // decisions and other frames towards port 5 while it is down
    port_up[5] = 1'b0;
    set_other(2, 1'b1, 5);
    requests_to_5 = 0;
    for (int n = 0; n < 40; n++) begin
      int id;
      id = new_frame(1 + n % 3, 100 + n * 20, V_REQUEST);
      tx_plan[1 + n % 3].push_back(id);
      if (int'(key_of(id)[2:0]) == 5) begin
        requests_to_5++;
        expected_down[1 + n % 3]++;
      end
    end
    for (int n = 0; n < 5; n++) begin
      tx_plan[2].push_back(new_frame(2, 300, V_VERSION));
      expected_down[2]++;
    end
    wait_idle(400000);
    check(requests_to_5 > 0, "no request was decided for port 5");
    for (int p = 0; p < PORTS; p++)
      check(int'(counters[p].drop_port_down) == expected_down[p],
            $sformatf("port %0d drop_port_down %0d, expected %0d", p, counters[p].drop_port_down,
                      expected_down[p]));

    // frames queued for port 6 while it cannot send, then port 6 goes down
    tx_stall[6] = 1'b1;
    queued = 0;
    for (int n = 0; n < 60; n++) begin
      int id;
      id = new_frame(0, 200, V_REQUEST);
      tx_plan[0].push_back(id);
      if (int'(key_of(id)[2:0]) == 6) queued++;
      if (int'(key_of(id)[2:0]) == 5) expected_down[0]++;
    end
    wait_idle(400000);
    repeat (1000) @(posedge clk);
    check(queued > 1, "fewer than two frames queued for port 6");
    check(int'(dut.queue_depth[6]) == queued - 1,
          $sformatf("port 6 queue depth %0d, expected %0d", dut.queue_depth[6], queued - 1));
    // The open frame waits on the MAC, as it would under a received PAUSE,
    // and the frames behind it are flushed once it has been sent.
    port_up[6] = 1'b0;
    repeat (1000) @(posedge clk);
    check(int'(counters[0].drop_port_down) == expected_down[0],
          "a queue was flushed while its open frame was still waiting");
    tx_stall[6] = 1'b0;
    repeat (2000) @(posedge clk);
    check(int'(counters[0].drop_port_down) == expected_down[0] + queued - 1,
          $sformatf("port 0 drop_port_down %0d after the flush, expected %0d",
                    counters[0].drop_port_down, expected_down[0] + queued - 1));
    wait_idle(100000);
    pages_in_use(pages);
    check(pages == 0, $sformatf("%0d pages still in use", pages));
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "parser";
    setup();
    case (test_name)
      "parser":    test_parser();
      "pause":     test_pause();
      "reset":     test_reset();
      "line_rate": test_line_rate();
      "port_down": test_port_down();
      default:     fail({"unknown test ", test_name});
    endcase
    check(rx_overflow == 0, $sformatf("%0d RX FIFO overflows", rx_overflow));
    check(underruns == 0, $sformatf("%0d underruns", underruns));
    check(lane_mismatches == 0, $sformatf("%0d cycles with lane copies apart", lane_mismatches));
    $display("%s: %0d passed, %0d failed", test_name, checks > errors ? checks - errors : 0, errors);
    $finish;
  end

endmodule

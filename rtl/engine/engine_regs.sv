// ============================================================================
// engine_regs.sv : engine configuration, counters and status registers
// ============================================================================

module engine_regs
  import rpc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_pin_n,
  input  logic                   rst_n,

  // Host write, in its decision cycle
  input  logic                   write_valid,
  input  logic [15:0]            write_addr,
  input  logic [31:0]            write_data,

  // Configuration
  output logic [15:0]            threshold,
  output logic [6:0]             idle_limit,
  output logic [6:0]             resp_timeout,
  output logic [23:0]            epoch_frames,
  output logic [3:0]             kick_limit,
  output logic [31:0]            hash_seed0,
  output logic [31:0]            hash_seed1,
  output logic [31:0]            draw_seed,
  output logic [WORKERS-1:0]     worker_enable,
  output logic [2:0]             worker_port [WORKERS],
  output logic [3:0]             worker_weight [WORKERS],

  // Weight of one worker as it stands in the next cycle
  input  logic [5:0]             weight_index,
  output logic [3:0]             weight_read,

  // Events, two cycles after their decision
  input  logic [COUNTERS-1:0][1:0] count_add,
  input  logic signed [2:0]      occupancy_add,
  input  logic                   fail_event,
  input  logic [31:0]            fail_frame,

  // Session count changes, one cycle after their decision
  input  logic                   session_add,
  input  logic [2:0]             session_add_client,
  input  logic [2:0]             session_remove,
  input  logic [2:0][2:0]        session_remove_client,

  // Quota test, asked one cycle before the decision that takes it
  input  logic                   quota_ask,
  input  logic [2:0]             quota_port,
  output logic                   quota_reached,

  // Read, two cycles after the decision of the access
  input  logic [15:0]            read_addr,
  input  logic [31:0]            frame,
  input  logic [6:0]             epoch,
  input  logic                   running,
  input  logic [2:0]             generation [WORKERS],
  output logic [31:0]            read_data
);

  // --------------------------------------------------------------------------
  // Configuration, cleared by the pin only
  // --------------------------------------------------------------------------
  logic [14:0] session_quota [PORTS];
  logic        weight_write;
  logic [3:0]  weight_written;

  assign weight_write   = write_valid && write_addr[15:6] == REG_WORKER_CFG[15:6];
  assign weight_written = (write_data[11:8] == '0) ? 4'd1 : write_data[11:8];

  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      threshold    <= THRESHOLD_DEFAULT[15:0];
      idle_limit   <= IDLE_LIMIT_DEFAULT[6:0];
      resp_timeout <= RESP_TIMEOUT_DEFAULT[6:0];
      epoch_frames <= EPOCH_FRAMES_DEFAULT[23:0];
      kick_limit   <= KICK_LIMIT_DEFAULT[3:0];
      hash_seed0   <= HASH_SEED0_DEFAULT;
      hash_seed1   <= HASH_SEED1_DEFAULT;
      draw_seed    <= DRAW_SEED_DEFAULT;
      for (int w = 0; w < WORKERS; w++) begin
        worker_enable[w] <= 1'b1;
        worker_port[w]   <= 3'(w / 8);
        worker_weight[w] <= 4'd1;
      end
      for (int p = 0; p < PORTS; p++) session_quota[p] <= SESSION_QUOTA_DEFAULT[14:0];
    end else if (write_valid) begin
      case (write_addr)
        REG_THRESHOLD:    threshold    <= write_data[15:0];
        REG_IDLE_LIMIT:   idle_limit   <= write_data[6:0];
        REG_RESP_TIMEOUT: resp_timeout <= write_data[6:0];
        REG_EPOCH_FRAMES: epoch_frames <= write_data[23:0];
        REG_KICK_LIMIT:   kick_limit   <= write_data[3:0];
        REG_HASH_SEED0:   hash_seed0   <= write_data;
        REG_HASH_SEED1:   hash_seed1   <= write_data;
        REG_DRAW_SEED:    draw_seed    <= write_data;
        default: ;
      endcase
      if (weight_write) begin
        worker_enable[write_addr[5:0]] <= write_data[0];
        worker_port[write_addr[5:0]]   <= write_data[6:4];
        worker_weight[write_addr[5:0]] <= weight_written;
      end
      if (write_addr[15:3] == REG_SESSION_QUOTA[15:3]) begin
        session_quota[write_addr[2:0]] <= write_data[14:0];
      end
    end
  end

  // One shared weight multiplexer serves both draw candidates and the host
  // read, so the write of this cycle is passed through to it.
  assign weight_read = (weight_write && write_addr[5:0] == weight_index) ? weight_written
                                                                         : worker_weight[weight_index];

  // --------------------------------------------------------------------------
  // Counters and occupancy
  // --------------------------------------------------------------------------
  logic [31:0] counter_q [COUNTERS];
  logic [15:0] occupancy_q;
  logic        fail_latched_q;
  logic [14:0] fail_fill_q;
  logic [31:0] fail_frame_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < COUNTERS; i++) counter_q[i] <= '0;
      occupancy_q    <= '0;
      fail_latched_q <= 1'b0;
      fail_fill_q    <= '0;
      fail_frame_q   <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (count_add[i] != '0) counter_q[i] <= counter_q[i] + 32'(count_add[i]);
      end
      occupancy_q <= occupancy_q + 16'(occupancy_add);
      if (fail_event && !fail_latched_q) begin
        fail_latched_q <= 1'b1;
        fail_fill_q    <= occupancy_q[14:0];
        fail_frame_q   <= fail_frame;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Session counts per client port
  // --------------------------------------------------------------------------
  logic [14:0] sessions_q    [PORTS];
  logic [14:0] sessions_next [PORTS];

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic signed [2:0] change;
      change = 3'(session_add && session_add_client == 3'(p));
      for (int i = 0; i < 3; i++) begin
        change = change - 3'(session_remove[i] && session_remove_client[i] == 3'(p));
      end
      sessions_next[p] = sessions_q[p] + {{12{change[2]}}, change};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) for (int p = 0; p < PORTS; p++) sessions_q[p] <= '0;
    else        for (int p = 0; p < PORTS; p++) sessions_q[p] <= sessions_next[p];
  end

  // The test is formed from the counts as they stand after this cycle's
  // change, so it holds for the next cycle. A quota write is decided only in
  // slot 1 and the test is asked in slot 2, so the quota needs no such term.
  logic       quota_ask_q;
  logic [2:0] quota_port_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quota_ask_q   <= 1'b0;
      quota_port_q  <= '0;
      quota_reached <= 1'b0;
    end else begin
      quota_ask_q   <= quota_ask;
      quota_port_q  <= quota_port;
      quota_reached <= sessions_next[quota_port] >= session_quota[quota_port];
    end
  end

`ifndef SYNTHESIS
  // The checks wait for an edge in reset, because a flop with a random start
  // value keeps it until one, and rst_n itself may start high.
  bit reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) if (!rst_n) reset_seen <= 1'b1;

  always @(posedge clk) begin
    if (reset_seen && rst_n && quota_ask_q
        && quota_reached != (sessions_q[quota_port_q] >= session_quota[quota_port_q]))
      $error("engine_regs: quota test of port %0d formed early differs from the decision cycle",
             quota_port_q);
  end
`endif

  // --------------------------------------------------------------------------
  // Read
  // --------------------------------------------------------------------------
  always_comb begin
    read_data = '0;
    case (read_addr)
      REG_ENGINE_ID:        read_data = ENGINE_ID_VALUE;
      REG_ENGINE_STATUS:    read_data = {30'd0, !running, running};
      REG_THRESHOLD:        read_data = {16'd0, threshold};
      REG_IDLE_LIMIT:       read_data = {25'd0, idle_limit};
      REG_RESP_TIMEOUT:     read_data = {25'd0, resp_timeout};
      REG_EPOCH_FRAMES:     read_data = {8'd0, epoch_frames};
      REG_KICK_LIMIT:       read_data = {28'd0, kick_limit};
      REG_HASH_SEED0:       read_data = hash_seed0;
      REG_HASH_SEED1:       read_data = hash_seed1;
      REG_DRAW_SEED:        read_data = draw_seed;
      REG_FRAME:            read_data = frame;
      REG_EPOCH:            read_data = {25'd0, epoch};
      REG_OCCUPANCY:        read_data = {16'd0, occupancy_q};
      REG_FIRST_FAIL_FILL:  read_data = {fail_latched_q, 16'd0, fail_fill_q};
      REG_FIRST_FAIL_FRAME: read_data = fail_frame_q;
      default: ;
    endcase
    if (read_addr >= REG_COUNTERS && read_addr < REG_COUNTERS + 16'(COUNTERS)) begin
      read_data = counter_q[5'(read_addr - REG_COUNTERS)];
    end
    if (read_addr[15:6] == REG_WORKER_CFG[15:6]) begin
      read_data = {20'd0, weight_read, 1'b0, worker_port[read_addr[5:0]], 3'd0,
                   worker_enable[read_addr[5:0]]};
    end
    if (read_addr[15:3] == REG_SESSION_QUOTA[15:3]) begin
      read_data = {17'd0, session_quota[read_addr[2:0]]};
    end
    if (read_addr[15:3] == REG_SESSIONS[15:3]) begin
      read_data = {17'd0, sessions_q[read_addr[2:0]]};
    end
    if (read_addr[15:6] == REG_WORKER_GEN[15:6]) begin
      read_data = {29'd0, generation[read_addr[5:0]]};
    end
  end

endmodule

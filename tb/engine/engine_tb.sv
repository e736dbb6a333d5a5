// ============================================================================
// engine_tb.sv : dispatch engine and host port against the model
// ============================================================================

`timescale 1ps/1ps

module engine_tb;

  import rpc_pkg::*;
  import em_dpi_pkg::*;

  // ==========================================================================
  // Run options
  // ==========================================================================
  string       test_name;
  bit          full_length;
  int unsigned run_seed;
  int          audit_lag;
  int          max_errors;
  bit          verbose;
  longint      time_limit_ps;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "insert_storm";
    full_length = $test$plusargs("full");
    if (!$value$plusargs("seed=%d", run_seed)) run_seed = 1;
    if (!$value$plusargs("audit_lag=%d", audit_lag)) audit_lag = 3;
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 20;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("time_limit_ms=%d", time_limit_ps)) time_limit_ps = 400;
    time_limit_ps = time_limit_ps * 64'd1_000_000_000;
    // $urandom is left to the USB bridge model, its only user
    void'($urandom(run_seed));
    seed_random();
  end

  // ==========================================================================
  // Stimulus random numbers
  // ==========================================================================
  // Every process that draws has a generator of its own (splitmix64), seeded
  // from the run seed and the stream number. $urandom is one generator for all
  // processes in Verilator, so two processes drawing in one time step took
  // their values in the scheduler's order, which differs between builds.
  typedef enum int {
    RANDOM_ENGINE_CLOCK,
    RANDOM_SYS_CLOCK,
    RANDOM_STALLS,
    RANDOM_RESPONSES,
    RANDOM_RELEASES,
    RANDOM_TRAFFIC,
    RANDOM_SCENARIO,
    RANDOM_STREAMS
  } random_stream_t;

  longint unsigned random_state [RANDOM_STREAMS];
  longint          random_count [RANDOM_STREAMS];

  function automatic void seed_random();
    for (int s = 0; s < RANDOM_STREAMS; s++) begin
      random_state[s] = {32'(run_seed), 32'(s)} * 64'hD1B5_4A32_D192_ED03;
      random_count[s] = 0;
    end
  endfunction

  function automatic int unsigned tb_random(input random_stream_t stream);
    longint unsigned z;
    random_state[stream] += 64'h9E37_79B9_7F4A_7C15;
    z = random_state[stream];
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    z = z ^ (z >> 31);
    random_count[stream]++;
    return z[63:32];
  endfunction

  // ==========================================================================
  // Errors and result
  // ==========================================================================
  int errors = 0;
  int notes_excused = 0;

  // Errors are also tallied by their first four words, so that a long run
  // shows every kind of error and not only the first few printed.
  int error_kinds [string];

  function automatic string error_kind(input string text);
    int words = 0;
    for (int i = 0; i < text.len(); i++)
      if (text[i] == " ") begin
        words++;
        if (words == 4) return text.substr(0, i - 1);
      end
    return text;
  endfunction

  function automatic void tb_error(string text);
    string kind;
    kind = error_kind(text);
    error_kinds[kind] = error_kinds.exists(kind) ? error_kinds[kind] + 1 : 1;
    errors++;
    if (errors <= max_errors)
      $display("%t ERROR cycle %0d: %s", $time, abs_cycle, text);
    else if (errors == max_errors + 1)
      $display("%t ERROR limit reached, further errors counted only", $time);
  endfunction

  function automatic void tb_note(string text);
    if (verbose) $display("%t note cycle %0d: %s", $time, abs_cycle, text);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Nominal 50, 125 and 60 MHz. Each period drifts by a slow random walk of up
  // to 300 ppm, so the phases between the three sweep through every offset.
  localparam int DRIVE_DELAY_PS = 600;
  localparam int SAMPLE_LEAD_PS = 400;

  logic clk_engine = 1'b0;
  logic clk_sys    = 1'b0;
  wire  clk_usb;

  real engine_ppm = 0.0;
  real sys_ppm    = 0.0;
  bit  clocks_run = 1'b0;

  function automatic real walk_ppm(input real ppm, input random_stream_t stream);
    real next;
    next = ppm + (real'(tb_random(stream) % 21) - 10.0) * 0.5;
    if (next > 300.0)  next = 300.0;
    if (next < -300.0) next = -300.0;
    return next;
  endfunction

  initial begin
    real period;
    wait (clocks_run);
    #(1000 + (tb_random(RANDOM_ENGINE_CLOCK) % 20000));
    forever begin
      period = 20000.0 * (1.0 + engine_ppm * 1.0e-6);
      clk_engine = 1'b1;
      #(DRIVE_DELAY_PS);
      engine_drive();
      #(period / 2.0 - DRIVE_DELAY_PS);
      clk_engine = 1'b0;
      #(period / 2.0 - SAMPLE_LEAD_PS);
      engine_sample();
      #(SAMPLE_LEAD_PS);
      engine_ppm = walk_ppm(engine_ppm, RANDOM_ENGINE_CLOCK);
    end
  end

  initial begin
    real period;
    wait (clocks_run);
    #(1000 + (tb_random(RANDOM_SYS_CLOCK) % 8000));
    forever begin
      period = 8000.0 * (1.0 + sys_ppm * 1.0e-6);
      clk_sys = 1'b1;
      #(period / 2.0);
      clk_sys = 1'b0;
      #(period / 2.0);
      sys_ppm = walk_ppm(sys_ppm, RANDOM_SYS_CLOCK);
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================
  // The pin reset and the engine reset are driven in step with em_cycle. The
  // host port resets pass through reset synchronizers like the real ones.
  logic rst_pin_n       = 1'b0;
  logic engine_rst_n    = 1'b0;
  int   engine_reset_hold = 0;
  bit   pin_reset_pending = 1'b0;
  logic host_reset_request = 1'b0;
  logic usb_rst_n;
  logic sys_rst_n;
  logic sys_pin_rst_n;

  reset_sync u_usb_reset (.clk(clk_usb), .arst_n(rst_pin_n && !host_reset_request), .rst_n(usb_rst_n));
  reset_sync u_sys_reset (.clk(clk_sys), .arst_n(rst_pin_n && !host_reset_request), .rst_n(sys_rst_n));
  reset_sync u_sys_pin_reset (.clk(clk_sys), .arst_n(rst_pin_n), .rst_n(sys_pin_rst_n));

  // --------------------------------------------------------------------------
  // Insert hold after power-up
  // --------------------------------------------------------------------------
  // Every reset loads the insert hold with 100, so after the power-up reset
  // every new entry would be held for 100 epochs. The bench clears it once,
  // after the initialization pass of start_engine, between the cycles of
  // frames 11 and 12: in the model after its cycle, and in the RTL by forcing
  // insert_hold_q to 0 over the next edge. The force is released after that
  // edge, where the released flop reads what the edge computed from the
  // forced 0, as it does in Verilator. A test named held:NAME, or
  // +keep_insert_hold, keeps the hold.
  localparam int HOLD_CLEAR_FRAME = 12;

  bit keep_insert_hold = 1'b0;
  bit hold_clear_due   = 1'b0;
  int hold_force_step  = 0;

  initial keep_insert_hold = $test$plusargs("keep_insert_hold");

  // ==========================================================================
  // Engine and its inputs
  // ==========================================================================
  logic            op_valid = 1'b0;
  packet_op_t      op = '0;
  logic            op_ready;
  logic            decision_space = 1'b1;
  logic            dec_valid;
  decision_t       dec;
  logic [7:0]      port_up_sys = 8'h00;
  logic [7:0]      port_overload_sys = 8'h00;
  logic [7:0]      port_up_eng;
  logic [7:0]      port_overload_eng;
  logic            hreq_valid;
  host_req_t       hreq;
  logic            hreq_ready;
  logic            hrsp_valid;
  host_rsp_t       hrsp;
  logic            trace_valid;
  trace_record_t   trace;
  logic            running;

  sync_level #(.WIDTH(16)) u_port_sync (
    .clk   (clk_engine),
    .rst_n (engine_rst_n),
    .d     ({port_overload_sys, port_up_sys}),
    .q     ({port_overload_eng, port_up_eng})
  );

  dispatch_engine u_engine (
    .clk            (clk_engine),
    .rst_pin_n      (rst_pin_n),
    .rst_n          (engine_rst_n),
    .op_valid       (op_valid),
    .op             (op),
    .op_ready       (op_ready),
    .decision_space (decision_space),
    .dec_valid      (dec_valid),
    .dec            (dec),
    .port_up        (port_up_eng),
    .port_overload  (port_overload_eng),
    .hreq_valid     (hreq_valid),
    .hreq           (hreq),
    .hreq_ready     (hreq_ready),
    .hrsp_valid     (hrsp_valid),
    .hrsp           (hrsp),
    .trace_valid    (trace_valid),
    .trace          (trace),
    .running        (running)
  );

  // ==========================================================================
  // Host port, USB bridge and host command tasks
  // ==========================================================================
  `include "engine_tb_host.svh"

  // ==========================================================================
  // Reference model
  // ==========================================================================
  chandle model;

  initial model = em_new();

  // ==========================================================================
  // SECDED, independent of the RTL and the model
  // ==========================================================================
  int data_position [ENTRY_DATA];

  initial begin
    int position = 1;
    for (int i = 0; i < ENTRY_DATA; i++) begin
      while ((position & (position - 1)) == 0) position++;
      data_position[i] = position;
      position++;
    end
  end

  function automatic logic [6:0] check_bits(input logic [99:0] data);
    logic [6:0] check = '0;
    for (int i = 0; i < ENTRY_DATA; i++)
      if (data[i])
        for (int j = 0; j < 7; j++)
          if (data_position[i][j]) check[j] ^= 1'b1;
    return check;
  endfunction

  function automatic logic [107:0] encode_word(input logic [99:0] data);
    logic [106:0] body;
    body = {check_bits(data), data};
    return {^body, body};
  endfunction

  typedef struct packed {
    logic        uncorrectable;
    logic        corrected;
    logic [99:0] data;
  } decoded_t;

  function automatic decoded_t decode_word(input logic [107:0] word);
    decoded_t   result;
    logic [6:0] syndrome;
    logic       parity;
    result.data = word[99:0];
    result.corrected = 1'b0;
    result.uncorrectable = 1'b0;
    syndrome = word[106:100] ^ check_bits(word[99:0]);
    parity = ^word;
    if (parity == 1'b0 && syndrome != 0) begin
      result.uncorrectable = 1'b1;
    end else if (parity == 1'b1) begin
      if (syndrome >= 108) begin
        result.uncorrectable = 1'b1;
      end else begin
        result.corrected = 1'b1;
        for (int i = 0; i < ENTRY_DATA; i++)
          if (data_position[i] == int'(syndrome)) result.data[i] = ~result.data[i];
      end
    end
    return result;
  endfunction

  // ==========================================================================
  // H3 hash, independent of the RTL and the model
  // ==========================================================================
  logic [12:0] matrix [2][64];
  logic [31:0] applied_seed [2];
  logic [31:0] shadow_seed [2];

  function automatic void expand_matrix(input int way, input logic [31:0] seed);
    logic [31:0] x;
    x = seed == 0 ? 32'd1 : seed;
    applied_seed[way] = seed;
    for (int i = 0; i < 64; i++) begin
      x = xorshift32(x);
      matrix[way][i] = x[12:0];
    end
  endfunction

  function automatic int tb_hash(input int way, input logic [63:0] key);
    logic [12:0] row = '0;
    for (int i = 0; i < 64; i++)
      if (key[i]) row ^= matrix[way][i];
    return int'(row);
  endfunction

  initial begin
    shadow_seed[0] = HASH_SEED0_DEFAULT;
    shadow_seed[1] = HASH_SEED1_DEFAULT;
    expand_matrix(0, shadow_seed[0]);
    expand_matrix(1, shadow_seed[1]);
  end

  // Keys whose two rows are both zero. XORed into a key they give another key
  // with the same two rows, which is how full collisions are built.
  logic [63:0] null_keys [$];

  function automatic void build_null_keys();
    logic [25:0] basis_vector [$];
    logic [63:0] basis_combination [$];
    logic [25:0] vector;
    logic [63:0] combination;
    null_keys.delete();
    for (int i = 0; i < 64; i++) begin
      vector = {matrix[1][i], matrix[0][i]};
      combination = 64'd1 << i;
      for (int b = 0; b < basis_vector.size(); b++)
        if (vector[highest_bit(basis_vector[b])]) begin
          vector ^= basis_vector[b];
          combination ^= basis_combination[b];
        end
      if (vector == 0) null_keys.push_back(combination);
      else begin
        basis_vector.push_back(vector);
        basis_combination.push_back(combination);
      end
    end
  endfunction

  function automatic int highest_bit(input logic [25:0] vector);
    for (int i = 25; i >= 0; i--) if (vector[i]) return i;
    return 0;
  endfunction

  // A key with the given row in one way and anything in the other, found by
  // flipping key bits of a start key through that way's matrix.
  function automatic logic [63:0] key_for_row(input int way, input logic [63:0] start, input int row);
    logic [63:0] key = start;
    logic [12:0] target;
    logic [12:0] pivot_vector [$];
    logic [63:0] pivot_combination [$];
    logic [12:0] vector;
    logic [63:0] combination;
    target = 13'(row) ^ 13'(tb_hash(way, key));
    for (int i = 0; i < 64; i++) begin
      vector = matrix[way][i];
      combination = 64'd1 << i;
      for (int b = 0; b < pivot_vector.size(); b++)
        if (vector[highest_bit({13'd0, pivot_vector[b]})]) begin
          vector ^= pivot_vector[b];
          combination ^= pivot_combination[b];
        end
      if (vector != 0) begin
        pivot_vector.push_back(vector);
        pivot_combination.push_back(combination);
      end
    end
    for (int b = 0; b < pivot_vector.size(); b++)
      if (target[highest_bit({13'd0, pivot_vector[b]})]) begin
        target ^= pivot_vector[b];
        key ^= pivot_combination[b];
      end
    return key;
  endfunction

  function automatic logic [63:0] key_for_row0(input logic [63:0] start, input int row);
    return key_for_row(0, start, row);
  endfunction

  // ==========================================================================
  // Worker configuration as written by the testbench
  // ==========================================================================
  bit       worker_enabled [WORKERS];
  int       worker_port [WORKERS];
  longint   worker_changed [WORKERS];
  int       cfg_threshold;
  int       cfg_idle_limit;
  int       cfg_resp_timeout;
  int       cfg_epoch_frames;
  int       cfg_kick_limit;
  int       worker_weight_field [WORKERS];
  int       cfg_quota [PORTS];

  // A weight field of 0 is stored as weight 1, the reset value.
  function automatic void config_defaults();
    for (int w = 0; w < WORKERS; w++) begin
      worker_enabled[w] = 1'b1;
      worker_port[w] = w / 8;
      worker_weight_field[w] = 0;
      worker_changed[w] = abs_cycle;
    end
    for (int p = 0; p < PORTS; p++) cfg_quota[p] = 32767;
    cfg_threshold    = THRESHOLD_DEFAULT;
    cfg_idle_limit   = IDLE_LIMIT_DEFAULT;
    cfg_resp_timeout = RESP_TIMEOUT_DEFAULT;
    cfg_epoch_frames = EPOCH_FRAMES_DEFAULT;
    cfg_kick_limit   = KICK_LIMIT_DEFAULT;
  endfunction

  initial config_defaults();

  // ==========================================================================
  // Operation queue, ledger of requests at the workers
  // ==========================================================================
  typedef struct {
    packet_op_t op;
    int         ledger_id;
    int         expect_outcome;
  } queued_op_t;

  typedef struct {
    packet_op_t op;
    int         ledger_id;
    int         expect_outcome;
    longint     accept_cycle;
    bit         pre_found;
    entry_t     pre;
    int         pre_place;
    logic [31:0] draw;
    bit          settled;
    logic [63:0] healthy;
    logic [63:0] eligible;
  } accepted_op_t;

  typedef struct {
    longint unsigned key;
    route_tag_t      tag;
    int              egress;
    int              key_epoch;
    bit              pinned;
    bit              exempt;
    bit              queued;
    bit              held;
    bit              entryless;
    longint          dispatch_epoch;
    longint          release_cycle;
    longint          dispatch_cycle;
  } ledger_item_t;

  typedef struct {
    longint unsigned key;
    longint          engine_cycle;
  } taken_op_t;

  queued_op_t    op_queue [$];
  accepted_op_t  model_pending [$];
  accepted_op_t  rtl_pending [$];
  ledger_item_t  ledger [int];
  int            ledger_next_id = 0;
  int            key_epoch_of [longint unsigned];
  int            key_live [longint unsigned];
  bit            key_lost [longint unsigned];
  int            pin_of [longint unsigned];
  int            release_bucket [longint][$];
  bit            hold_port [PORTS];
  int            resp_delay_min = 20;
  int            resp_delay_max = 200;
  int            resp_never_percent = 0;
  bit            respond_enable = 1'b1;

  int            handle_next = 0;
  bit            op_presented = 1'b0;
  queued_op_t    op_current;
  bit            op_taken = 1'b0;
  taken_op_t     recent_taken [$];

  // ==========================================================================
  // Cycle counts
  // ==========================================================================
  longint abs_cycle = 0;
  longint engine_cycle = 0;
  longint reset_cycle = -1;
  longint frames_running = 0;
  longint host_accepted_running = 0;
  longint decisions_model = 0;
  longint decisions_rtl = 0;
  longint ops_accepted = 0;
  longint ops_cut = 0;
  longint decisions_cut = 0;
  longint ops_at_release = 0;
  bit     reset_on_host_access = 1'b0;
  int     host_write_watch = -1;
  longint host_write_seen = -1;
  bit     stall_random = 1'b0;
  int     stall_percent = 30;

  // ==========================================================================
  // Output streams
  // ==========================================================================
  typedef struct {
    longint       cycle;
    logic [107:0] data;
  } stream_item_t;

  stream_item_t model_dec_q [$];
  stream_item_t rtl_dec_q [$];
  stream_item_t model_hrsp_q [$];
  stream_item_t rtl_hrsp_q [$];
  stream_item_t model_trace_q [$];
  stream_item_t rtl_trace_q [$];
  int           stream_latency [3] = '{-1, -1, -1};
  longint       stream_compared [3] = '{0, 0, 0};
  string        stream_name [3] = '{"decision", "host response", "trace"};
  longint       outcome_count [2][16];

  // ==========================================================================
  // Table access on the model
  // ==========================================================================
  function automatic decoded_t model_row(input int way, input int row);
    bit [107:0] word;
    em_row(model, way, row, word);
    return decode_word(word);
  endfunction

  function automatic entry_t model_stash_entry(input int slot);
    bit [99:0] entry;
    bit        next_way;
    bit [3:0]  kick;
    bit        busy;
    em_stash(model, slot, entry, next_way, kick, busy);
    return entry_t'(entry);
  endfunction

  // Place: 0 way 0, 1 way 1, 2 + s stash slot s, -1 absent.
  function automatic bit model_lookup(input logic [63:0] key, output entry_t found, output int place);
    decoded_t row;
    entry_t   entry;
    int       hits = 0;
    found = '0;
    place = -1;
    for (int way = 0; way < 2; way++) begin
      row = model_row(way, em_hash(model, way, key));
      entry = entry_t'(row.data);
      if (!row.uncorrectable && entry.valid && entry.key == key) begin
        if (place < 0) begin
          found = entry;
          place = way;
        end
        hits++;
      end
    end
    for (int slot = 0; slot < STASH_SLOTS; slot++) begin
      entry = model_stash_entry(slot);
      if (entry.valid && entry.key == key) begin
        if (place < 0) begin
          found = entry;
          place = 2 + slot;
        end
        hits++;
      end
    end
    if (hits > 1) tb_error($sformatf("key %h held %0d times in the model", key, hits));
    return place >= 0;
  endfunction

  // ==========================================================================
  // Drive, once per clk_engine cycle just after the rising edge
  // ==========================================================================
  task automatic engine_drive();
    // insert hold of the RTL, held at 0 over one edge
    if (hold_force_step == 1) begin
`ifndef ENGINE_TB_RELEASE1
`ifdef ENGINE_TB_STAND_IN
      em_clear_insert_hold(u_engine.model);
`else
      force u_engine.insert_hold_q = '0;
`endif
`endif
      hold_force_step = 2;
    end else if (hold_force_step == 2) begin
`ifndef ENGINE_TB_RELEASE1
`ifndef ENGINE_TB_STAND_IN
      release u_engine.insert_hold_q;
`endif
`endif
      hold_force_step = 0;
    end

    // resets
    if (pin_reset_pending) begin
      rst_pin_n = 1'b0;
      engine_rst_n = 1'b0;
      pin_reset_pending = 1'b0;
    end else if (engine_reset_hold > 0) begin
      engine_rst_n = 1'b0;
      engine_reset_hold--;
    end else begin
      rst_pin_n = 1'b1;
      engine_rst_n = 1'b1;
    end

    // responses due this cycle
    if (release_bucket.exists(abs_cycle)) begin
      foreach (release_bucket[abs_cycle][i]) queue_response(release_bucket[abs_cycle][i]);
      release_bucket.delete(abs_cycle);
    end

    // packet operation, held until accepted
    if (op_taken) op_presented = 1'b0;
    op_taken = 1'b0;
    if (!op_presented && !hold_ops && op_queue.size() != 0) begin
      op_current = op_queue.pop_front();
      op_current.op.handle = HANDLE_BITS'(handle_next);
      handle_next = (handle_next + 1) % PAGES;
      op_presented = 1'b1;
    end
    op_valid = op_presented;
    op = op_presented ? op_current.op : '0;

    decision_space = stall_random ? ((tb_random(RANDOM_STALLS) % 100) >= stall_percent) : 1'b1;
  endtask

  // ==========================================================================
  // Sample, model and compare, once per cycle just before the rising edge
  // ==========================================================================
  bit           m_op_ready, m_hreq_ready, m_running;
  bit           m_dec_valid, m_hrsp_valid, m_trace_valid;
  bit [34:0]    m_dec;
  bit [107:0]   m_hrsp;
  bit [63:0]    m_trace;
  bit           last_engine_rst_n = 1'b0;

  task automatic engine_sample();
    bit           in_op_valid;
    bit [93:0]    in_op;
    bit           in_hreq_valid;
    bit [118:0]   in_hreq;
    stream_item_t item;
    bit           due;
    accepted_op_t decided;

    in_op_valid   = op_valid;
    in_op         = op;
    in_hreq_valid = hreq_valid;
    in_hreq       = hreq;
    track_levels();
    stimulus_add(abs_cycle, engine_rst_n ? {rst_pin_n, engine_rst_n, decision_space, port_up_eng, port_overload_eng,
                                            in_op_valid, in_op, in_hreq_valid, in_hreq}
                                         : {rst_pin_n, engine_rst_n, 232'd0});

    // entry and loads before a packet decision
    due = engine_rst_n && model_pending.size() != 0 &&
          model_pending[0].accept_cycle + DECIDE_STAGE == abs_cycle;
    if (due) begin
      entry_t found;
      int     place;
      model_pending[0].pre_found = model_lookup(model_pending[0].op.key, found, place);
      model_pending[0].pre = found;
      model_pending[0].pre_place = place;
      for (int w = 0; w < WORKERS; w++) decision_load[w] = int'(em_reg(model, int'(REG_WORKER_LOAD) + w));
    end

    // loads before the period retire of a slot 0 cycle
    if (engine_rst_n && last_engine_rst_n && engine_cycle > INIT_CYCLES && (engine_cycle - INIT_CYCLES) % 4 == 0) begin
      for (int w = 0; w < WORKERS; w++) slot0_load[w] = int'(em_reg(model, int'(REG_WORKER_LOAD) + w));
      slot0_cycle = abs_cycle;
    end

    em_cycle(model, rst_pin_n, engine_rst_n, in_op_valid, in_op, in_hreq_valid, in_hreq,
             port_up_eng, port_overload_eng, decision_space,
             m_op_ready, m_hreq_ready, m_running,
             m_dec_valid, m_dec, m_hrsp_valid, m_hrsp, m_trace_valid, m_trace);

    epoch_track();

    // insert hold of the model, cleared after this cycle
    if (hold_clear_due && engine_rst_n && engine_cycle == INIT_CYCLES + 4 * HOLD_CLEAR_FRAME - 1) begin
`ifndef ENGINE_TB_RELEASE1
      em_clear_insert_hold(model);
`endif
      hold_clear_due = 1'b0;
      hold_force_step = 1;
      tb_note("insert hold cleared after the power-up initialization pass");
    end

    // cycle-exact outputs
    if (m_op_ready != op_ready)
      tb_error($sformatf("op_ready RTL %0b model %0b (engine cycle %0d)", op_ready, m_op_ready, engine_cycle));
    if (m_hreq_ready != hreq_ready)
      tb_error($sformatf("hreq_ready RTL %0b model %0b (engine cycle %0d)", hreq_ready, m_hreq_ready, engine_cycle));
    if (m_running != running)
      tb_error($sformatf("running RTL %0b model %0b (engine cycle %0d)", running, m_running, engine_cycle));

    // reset edges
    if (!engine_rst_n && last_engine_rst_n) begin
      reset_cycle = abs_cycle;
      ops_cut += model_pending.size();
      model_pending.delete();
      rtl_pending.delete();
      engine_reset_seen();
    end
    if (engine_rst_n && !last_engine_rst_n) begin
      if (op_valid) ops_at_release++;
      engine_cycle = 0;
      frames_running = 0;
      host_accepted_running = 0;
      reconcile_after_reset();
      draw_state = decided_draw_seed == 0 ? 32'd1 : decided_draw_seed;
    end
    last_engine_rst_n = engine_rst_n;

    // draw value of the frame
    if (engine_rst_n && engine_cycle > INIT_CYCLES && (engine_cycle - INIT_CYCLES) % 4 == 0)
      draw_state = xorshift32(draw_state);

    // model decisions and their own checks
    if (due) begin
      decided = model_pending.pop_front();
      if (!m_dec_valid || !m_trace_valid)
        tb_error($sformatf("model gave no decision in cycle issue + %0d for handle %0d", DECIDE_STAGE, decided.op.handle));
      else
        check_decision(decided, decision_t'(m_dec), trace_record_t'(m_trace));
      decisions_model++;
    end else if (m_dec_valid) begin
      tb_error($sformatf("model decision %h without an operation due", m_dec));
    end
    if (m_trace_valid) model_trace_seen(trace_record_t'(m_trace), due);

    if (m_dec_valid)   digest_add(0, abs_cycle, 64'(m_dec));
    if (m_trace_valid) digest_add(1, abs_cycle, release1_record(m_trace));
    if (m_dec_valid)   begin item.cycle = abs_cycle; item.data = 108'(m_dec);   model_dec_q.push_back(item);   end
    if (m_hrsp_valid)  begin item.cycle = abs_cycle; item.data = m_hrsp;         model_hrsp_q.push_back(item);  end
    if (m_trace_valid) begin item.cycle = abs_cycle; item.data = 108'(m_trace); model_trace_q.push_back(item); end
    if (dec_valid)     begin item.cycle = abs_cycle; item.data = 108'(dec);     rtl_dec_q.push_back(item);     rtl_decision_seen(dec); end
    if (hrsp_valid)    begin item.cycle = abs_cycle; item.data = 108'(hrsp);    rtl_hrsp_q.push_back(item);    end
    if (trace_valid)   begin item.cycle = abs_cycle; item.data = 108'(trace);   rtl_trace_q.push_back(item);   end
    if (trace_valid && trace.kind == TR_CONFIG) config_record_seen(trace);
    if (hreq_valid && hreq_ready) host_access_taken(hreq);
    compare_streams();
    if (watch_key != 0) watch_step();

    // acceptances
    if (op_valid && op_ready) begin
      accepted_op_t accepted;
      accepted.op = op_current.op;
      accepted.ledger_id = op_current.ledger_id;
      accepted.expect_outcome = op_current.expect_outcome;
      accepted.accept_cycle = abs_cycle;
      accepted.pre_found = 1'b0;
      accepted.pre = '0;
      accepted.pre_place = -1;
      accepted.draw = '0;
      accepted.settled = 1'b0;
      accepted.healthy = '0;
      accepted.eligible = '0;
      rtl_pending.push_back(accepted);
      op_taken = 1'b1;
      recent_taken.push_back('{op_current.op.key, engine_cycle});
      if (recent_taken.size() > 16) void'(recent_taken.pop_front());
      ops_accepted++;
    end
    if (op_valid && m_op_ready) begin
      accepted_op_t accepted;
      accepted.op = op_current.op;
      accepted.ledger_id = op_current.ledger_id;
      accepted.expect_outcome = op_current.expect_outcome;
      accepted.accept_cycle = abs_cycle;
      accepted.pre_found = 1'b0;
      accepted.pre = '0;
      accepted.pre_place = -1;
      accepted.draw = draw_state;
      accepted.settled = masks_settled(abs_cycle);
      accepted.healthy = settled_mask(1'b0);
      accepted.eligible = settled_mask(1'b1);
      model_pending.push_back(accepted);
    end
    if (running && engine_cycle % 4 == 2) begin
      if (hreq_valid && hreq_ready) host_accepted_running++;
    end
    if (host_write_watch >= 0 && hreq_valid && hreq_ready && !hreq.table_access && hreq.write &&
        int'(hreq.addr) == host_write_watch) begin
      host_write_seen = abs_cycle;
      host_write_watch = -1;
    end
    if (reset_on_host_access && hreq_valid && hreq_ready) begin
      reset_on_host_access = 1'b0;
      engine_reset_hold = 4;
    end
    if (running && engine_cycle % 4 == 0) frames_running++;

    ledger_cycle(in_hreq_valid && m_hreq_ready, host_req_t'(in_hreq), in_op_valid && m_op_ready, op_current.op.key);

    abs_cycle++;
    if (engine_rst_n) engine_cycle++;
  endtask

  // ==========================================================================
  // Location of one key in the model, printed on every change (+watch_key)
  // ==========================================================================
  longint unsigned watch_key = 0;
  string           watch_last = "";

  initial void'($value$plusargs("watch_key=%h", watch_key));

  function automatic void watch_step();
    entry_t found;
    int     place;
    string  now;
    void'(model_lookup(watch_key, found, place));
    now = $sformatf("place %0d %s", place, entry_text(found));
    if (now != watch_last) $display("%t watch cycle %0d (engine %0d): %s", $time, abs_cycle, engine_cycle, now);
    watch_last = now;
  endfunction

  // ==========================================================================
  // Stream comparison
  // ==========================================================================
  function automatic string field_diff(input int stream, input logic [107:0] rtl_data,
                                       input logic [107:0] model_data);
    string text = "";
    case (stream)
      0: begin
        decision_t r = decision_t'(rtl_data[34:0]);
        decision_t m = decision_t'(model_data[34:0]);
        if (r.handle != m.handle) text = {text, $sformatf(" handle %0d/%0d", r.handle, m.handle)};
        if (r.kind   != m.kind)   text = {text, $sformatf(" kind %0d/%0d", r.kind, m.kind)};
        if (r.action != m.action) text = {text, $sformatf(" action %0d/%0d", r.action, m.action)};
        if (r.cause  != m.cause)  text = {text, $sformatf(" cause %0d/%0d", r.cause, m.cause)};
        if (r.egress != m.egress) text = {text, $sformatf(" egress %0d/%0d", r.egress, m.egress)};
        if (r.tag    != m.tag)    text = {text, $sformatf(" tag %s/%s", tag_text(r.tag), tag_text(m.tag))};
      end
      1: begin
        host_rsp_t r = host_rsp_t'(rtl_data);
        host_rsp_t m = host_rsp_t'(model_data);
        if (r.rdata != m.rdata) text = {text, $sformatf(" rdata %h/%h", r.rdata, m.rdata)};
        if (r.next_way != m.next_way) text = {text, $sformatf(" next_way %0d/%0d", r.next_way, m.next_way)};
        if (r.busy != m.busy) text = {text, $sformatf(" busy %0d/%0d", r.busy, m.busy)};
        if (r.uncorrectable != m.uncorrectable) text = {text, $sformatf(" uncorrectable %0d/%0d", r.uncorrectable, m.uncorrectable)};
        if (r.corrected != m.corrected) text = {text, $sformatf(" corrected %0d/%0d", r.corrected, m.corrected)};
        if (r.kick != m.kick) text = {text, $sformatf(" kick %0d/%0d", r.kick, m.kick)};
      end
      default: begin
        trace_record_t r = trace_record_t'(rtl_data[63:0]);
        trace_record_t m = trace_record_t'(model_data[63:0]);
        if (r.timestamp  != m.timestamp)  text = {text, $sformatf(" timestamp %0d/%0d", r.timestamp, m.timestamp)};
        if (r.kind       != m.kind)       text = {text, $sformatf(" kind %0d/%0d", r.kind, m.kind)};
        if (r.outcome    != m.outcome)    text = {text, $sformatf(" outcome %0d/%0d", r.outcome, m.outcome)};
        if (r.port       != m.port)       text = {text, $sformatf(" port %0d/%0d", r.port, m.port)};
        if (r.worker     != m.worker)     text = {text, $sformatf(" worker %0d/%0d", r.worker, m.worker)};
        if (r.generation != m.generation) text = {text, $sformatf(" generation %0d/%0d", r.generation, m.generation)};
        if (r.pin_epoch  != m.pin_epoch)  text = {text, $sformatf(" pin_epoch %0d/%0d", r.pin_epoch, m.pin_epoch)};
        if (r.flags      != m.flags)      text = {text, $sformatf(" flags %0d/%0d", r.flags, m.flags)};
        if (r.digest     != m.digest)     text = {text, $sformatf(" digest %h/%h", r.digest, m.digest)};
      end
    endcase
    return text;
  endfunction

  function automatic string tag_text(input route_tag_t tag);
    return $sformatf("{q%0d pe%0d g%0d w%0d c%0d}", tag.period, tag.pin_epoch, tag.generation, tag.worker, tag.port);
  endfunction

  function automatic string trace_text(input trace_record_t record);
    return $sformatf("ts %0d kind %0d outcome %0d port %0d worker %0d gen %0d pe %0d flags %0d digest %h",
                     record.timestamp, record.kind, record.outcome, record.port, record.worker,
                     record.generation, record.pin_epoch, record.flags, record.digest);
  endfunction

  task automatic compare_one(input int stream, ref stream_item_t model_q [$], ref stream_item_t rtl_q [$]);
    stream_item_t m;
    stream_item_t r;
    string        diff;
    int           latency;
    while (model_q.size() != 0 && rtl_q.size() != 0) begin
      m = model_q.pop_front();
      r = rtl_q.pop_front();
      stream_compared[stream]++;
      latency = int'(r.cycle - m.cycle);
      if (stream_latency[stream] < 0) begin
        stream_latency[stream] = latency;
        $display("%t %s stream latency %0d cycles after the model", $time, stream_name[stream], latency);
      end else if (latency != stream_latency[stream]) begin
        tb_error($sformatf("%s latency %0d, earlier %0d (model cycle %0d)", stream_name[stream],
                           latency, stream_latency[stream], m.cycle));
      end
      if (latency < 0 || latency > 8)
        tb_error($sformatf("%s latency %0d outside 0 to 8 cycles", stream_name[stream], latency));
      if (m.data != r.data) begin
        diff = field_diff(stream, r.data, m.data);
        tb_error($sformatf("%s mismatch, model decided in cycle %0d (engine cycle %0d), RTL/model:%s",
                           stream_name[stream], m.cycle, m.cycle - (abs_cycle - engine_cycle), diff));
        if (stream == 2)
          $display("    RTL   %s\n    model %s", trace_text(trace_record_t'(r.data[63:0])),
                   trace_text(trace_record_t'(m.data[63:0])));
      end
    end
    // An RTL item with no model item pending beyond the fixed latency is extra.
    if (rtl_q.size() != 0 && model_q.size() == 0 && stream_latency[stream] >= 0 &&
        rtl_q[0].cycle < abs_cycle - 16) begin
      tb_error($sformatf("RTL %s without a model counterpart: %h", stream_name[stream], rtl_q[0].data));
      void'(rtl_q.pop_front());
    end
    if (model_q.size() != 0 && rtl_q.size() == 0 && model_q[0].cycle < abs_cycle - 16 && engine_rst_n) begin
      tb_error($sformatf("model %s of cycle %0d not produced by the RTL: %h", stream_name[stream],
                         model_q[0].cycle, model_q[0].data));
      void'(model_q.pop_front());
    end
  endtask

  task automatic compare_streams();
    compare_one(0, model_dec_q, rtl_dec_q);
    compare_one(1, model_hrsp_q, rtl_hrsp_q);
    compare_one(2, model_trace_q, rtl_trace_q);
  endtask

  // Items that the model gave within the RTL's output latency before an engine
  // reset are cut off in the RTL and are not expected from it.
  task automatic reconcile_after_reset();
    reconcile_one(0, model_dec_q, rtl_dec_q);
    reconcile_one(1, model_hrsp_q, rtl_hrsp_q);
    reconcile_one(2, model_trace_q, rtl_trace_q);
  endtask

  task automatic reconcile_one(input int stream, ref stream_item_t model_q [$], ref stream_item_t rtl_q [$]);
    int latency;
    latency = stream_latency[stream] < 0 ? 8 : stream_latency[stream];
    compare_one(stream, model_q, rtl_q);
    while (model_q.size() != 0) begin
      if (model_q[0].cycle >= reset_cycle - latency) begin
        notes_excused++;
        if (stream == 0) decisions_cut++;
        $display("%t %s of cycle %0d cut off by the engine reset of cycle %0d", $time,
                 stream_name[stream], model_q[0].cycle, reset_cycle);
      end else begin
        tb_error($sformatf("model %s of cycle %0d never produced by the RTL before the reset",
                           stream_name[stream], model_q[0].cycle));
      end
      void'(model_q.pop_front());
    end
    while (rtl_q.size() != 0) begin
      tb_error($sformatf("RTL %s %h has no model counterpart at the reset", stream_name[stream], rtl_q[0].data));
      void'(rtl_q.pop_front());
    end
  endtask

  // ==========================================================================
  // RTL decisions: order, loss and duplication
  // ==========================================================================
  function automatic void rtl_decision_seen(input decision_t decision);
    if (rtl_pending.size() == 0) begin
      tb_error($sformatf("RTL decision for handle %0d with no operation outstanding (duplicate)", decision.handle));
      return;
    end
    if (rtl_pending[0].op.handle != decision.handle || rtl_pending[0].op.kind != decision.kind) begin
      tb_error($sformatf("RTL decision handle %0d kind %0d, oldest outstanding operation handle %0d kind %0d (lost or reordered)",
                         decision.handle, decision.kind, rtl_pending[0].op.handle, rtl_pending[0].op.kind));
    end
    void'(rtl_pending.pop_front());
    decisions_rtl++;
  endfunction

  `include "engine_tb_checks.svh"
  `include "engine_tb_ledger.svh"
  `include "engine_tb_digest.svh"
  `include "engine_tb_scenarios.svh"
  `include "engine_tb_weights.svh"
  `include "engine_tb_cases.svh"

  // ==========================================================================
  // Test sequence
  // ==========================================================================
  bit finished = 1'b0;

  task automatic report_and_finish();
    string result;
    if (finished) return;
    finished = 1'b1;
    final_checks();
    result = errors == 0 ? "PASS" : "FAIL";
    foreach (error_kinds[kind]) $display("errors of kind \"%s\": %0d", kind, error_kinds[kind]);
    stimulus_report();
    $display("engine_tb: %0d cycles, %0d operations, %0d decisions compared, %0d trace records, %0d host responses, %0d operations cut off by resets",
             abs_cycle, ops_accepted, stream_compared[0], stream_compared[2], stream_compared[1], ops_cut);
    $display("RESULT %s %s errors=%0d cycles=%0d", test_name, result, errors, abs_cycle);
    $finish;
  endtask

  initial begin
    init_sram();
    clocks_run = 1'b1;
    run_test(test_name);
    report_and_finish();
  end

  initial begin
    wait (clocks_run);
    #(time_limit_ps);
    tb_error($sformatf("time limit of %0d ms reached", time_limit_ps / 64'd1_000_000_000));
    report_and_finish();
  end

endmodule

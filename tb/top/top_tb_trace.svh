// ============================================================================
// top_tb_trace.svh : trace capture and readout against the model's records
// ============================================================================

  // ==========================================================================
  // Registers and codes
  // ==========================================================================
  localparam int REG_TRACE_CONTROL   = 32'h0380;
  localparam int REG_TRACE_STATUS    = 32'h0381;
  localparam int REG_TRACE_PRE       = 32'h0382;
  localparam int REG_TRACE_POST      = 32'h0383;
  localparam int REG_TRACE_RING_LOG2 = 32'h0384;
  localparam int REG_TRACE_ENABLE    = 32'h0385;
  localparam int REG_TRACE_WRITES    = 32'h0386;
  localparam int REG_TRACE_TRIGGER   = 32'h0387;
  localparam int REG_TRACE_KEPT      = 32'h0388;
  localparam int REG_TRACE_LOST      = 32'h0389;
  localparam int REG_TRACE_GAPS      = 32'h038A;
  localparam int REG_SDRAM_DATA      = 32'h038B;
  localparam int REG_SDRAM_BUSY      = 32'h038C;
  localparam int REG_TRACE_TEST      = 32'h038D;

  localparam logic [31:0] CONTROL_ARM     = 32'd1;
  localparam logic [31:0] CONTROL_TRIGGER = 32'd2;
  localparam logic [31:0] CONTROL_STOP    = 32'd4;

  localparam int TS_IDLE      = 0;
  localparam int TS_ARMED     = 1;
  localparam int TS_TRIGGERED = 2;
  localparam int TS_STOPPED   = 3;

  localparam logic [3:0] TK_GAP  = 4'd6;
  localparam logic [3:0] TK_FILL = 4'd7;

  localparam byte unsigned TRACE_OK       = 8'd0;
  localparam byte unsigned TRACE_BAD_SPAN = 8'd2;
  localparam byte unsigned TRACE_BUSY     = 8'd5;

  localparam int RESET_SDRAM = 1;

  // Records are numbered as they leave the record FIFO, so a record taken
  // into a capture can have waited in the full FIFO (16 records at
  // 12.5 M/s, 1.3 us), and the record at a trigger position can follow the
  // trigger by a frame and the crossing.
  localparam realtime FIFO_WAIT  = 1_300_000;
  localparam realtime RECORD_LAG = 1_000_000;

  // ==========================================================================
  // Model records, kept from trace_log_on
  // ==========================================================================
  // trace_log_at gives the log index of a record, or -1 for a record that
  // occurs twice.
  logic [63:0] trace_log [$];
  realtime     trace_log_time [$];
  int          trace_log_at [logic [63:0]];
  bit          trace_log_on = 1'b0;

  function automatic void trace_logged(input logic [63:0] record);
    if (!trace_log_on) return;
    if (trace_log_at.exists(record)) trace_log_at[record] = -1;
    else                             trace_log_at[record] = trace_log.size();
    trace_log.push_back(record);
    trace_log_time.push_back($realtime);
  endfunction

  function automatic int records_between(input realtime from, input realtime to);
    int count = 0;
    foreach (trace_log_time[i])
      if (trace_log_time[i] >= from && trace_log_time[i] <= to) count++;
    return count;
  endfunction

  // ==========================================================================
  // Host accesses
  // ==========================================================================
  typedef logic [63:0] records_t[$];

  typedef struct {
    logic [31:0] status;
    logic [31:0] writes;
    logic [31:0] trigger;
    logic [31:0] kept;
    logic [31:0] lost;
    logic [31:0] gaps;
    logic [31:0] data_cycles;
    logic [31:0] busy_cycles;
  } trace_state_t;

  // Registers 0x0381 and 0x0386 to 0x038C, in one loop because Verilator
  // inlines a task at every call
  task automatic trace_state(output trace_state_t s);
    int          address [8] = '{REG_TRACE_STATUS, REG_TRACE_WRITES, REG_TRACE_TRIGGER, REG_TRACE_KEPT,
                                 REG_TRACE_LOST, REG_TRACE_GAPS, REG_SDRAM_DATA, REG_SDRAM_BUSY};
    logic [31:0] value [8];
    foreach (address[i]) reg_read(address[i], value[i]);
    s.status      = value[0];
    s.writes      = value[1];
    s.trigger     = value[2];
    s.kept        = value[3];
    s.lost        = value[4];
    s.gaps        = value[5];
    s.data_cycles = value[6];
    s.busy_cycles = value[7];
  endtask

  function automatic string state_text(input trace_state_t s);
    return $sformatf("state %0d filled %0d ready %0d in reset %0d, written %0d trigger %0d kept %0d lost %0d gaps %0d, data %0d busy %0d cycles",
                     s.status[1:0], s.status[4], s.status[6], s.status[7], s.writes, s.trigger, s.kept, s.lost,
                     s.gaps, s.data_cycles, s.busy_cycles);
  endfunction

  task automatic trace_read(input int unsigned first, input int unsigned count, output byte unsigned status,
                            output records_t records);
    host_job_t    job;
    host_result_t result;
    job = '{OPC_TRACE_READ, 0, '0, first, count};
    host_run(job, result);
    status = result.status;
    records.delete();
    for (int i = 0; i + 8 <= result.reply.size(); i += 8)
      records.push_back({result.reply[i + 7], result.reply[i + 6], result.reply[i + 5], result.reply[i + 4],
                         result.reply[i + 3], result.reply[i + 2], result.reply[i + 1], result.reply[i]});
  endtask

  task automatic expect_trace_status(input int unsigned first, input int unsigned count, input byte unsigned want,
                                     input string when);
    byte unsigned status;
    records_t     records;
    trace_read(first, count, status, records);
    if (status != want)
      tb_error($sformatf("TRACE_READ of %0d records from %0d %s: status %0d, expected %0d", count, first, when,
                         status, want));
  endtask

  // The kept records in chunks of several sizes, so that chunk ends fall on
  // and off row ends.
  int readout_chunks [7] = '{1, 3, 100, 255, 256, 511, 64};

  task automatic trace_read_all(input int kept, output records_t records);
    byte unsigned status;
    records_t     chunk;
    int           first;
    int           size;
    int           turn;
    records.delete();
    first = 0;
    turn = 0;
    while (first < kept) begin
      size = readout_chunks[turn % 7];
      if (first + size > kept) size = kept - first;
      trace_read(first, size, status, chunk);
      if (status != TRACE_OK) begin
        tb_error($sformatf("TRACE_READ of %0d records from %0d of %0d kept: status %0d", size, first, kept, status));
        return;
      end
      foreach (chunk[i]) records.push_back(chunk[i]);
      first += size;
      turn++;
    end
  endtask

  task automatic trace_wait_state(input int state, input realtime limit, output trace_state_t s);
    realtime from;
    from = $realtime;
    do begin
      #(5 * US);
      trace_state(s);
    end while (int'(s.status[1:0]) != state && $realtime - from < limit);
    if (int'(s.status[1:0]) != state)
      tb_error($sformatf("trace state %0d, not %0d, %0.0f us after the wait began: %s", s.status[1:0], state,
                         ($realtime - from) / US, state_text(s)));
  endtask

  task automatic trace_wait_ready(input realtime limit, output realtime ready_after);
    logic [31:0] value;
    realtime     from;
    from = $realtime;
    do begin
      reg_read(REG_TRACE_STATUS, value);
      if (!value[6]) #(5 * US);
    end while (!value[6] && $realtime - from < limit);
    ready_after = $realtime - from;
    if (!value[6])
      tb_error($sformatf("SDRAM not ready %0.0f us after the wait began, TRACE_STATUS %h", limit / US, value));
  endtask

  task automatic trace_settings(input int ring_log2, input int pre, input int post);
    reg_write(REG_TRACE_RING_LOG2, ring_log2);
    reg_write(REG_TRACE_PRE, pre);
    reg_write(REG_TRACE_POST, post);
  endtask

  task automatic trace_arm(output realtime from, output realtime to);
    from = $realtime;
    reg_write(REG_TRACE_CONTROL, CONTROL_ARM);
    to = $realtime;
  endtask

  // The pin is taken two to three clk_sdram cycles after its edge.
  task automatic pulse_trigger_pin(output realtime seen_by);
    trace_trigger = 1'b1;
    seen_by = $realtime + 30_000;
    #(1 * US);
    trace_trigger = 1'b0;
  endtask

  // ==========================================================================
  // Stored stream against the model's log
  // ==========================================================================
  // position[i] is the log index of readout record i, -1 for a gap record,
  // -2 for a fill record and -3 for a record that the log does not hold. A
  // gap record must be followed by the record its digest later in the log,
  // carrying that record's timestamp. Returns the number of faults.
  function automatic int trace_match(input records_t records, output int position [$], output longint lost,
                                     output int gaps, output int fills);
    int          next;
    int          gap;
    logic [23:0] gap_stamp;
    int          faults;
    position.delete();
    lost   = 0;
    gaps   = 0;
    fills  = 0;
    next   = -1;
    gap    = -1;
    faults = 0;
    foreach (records[i]) begin
      logic [63:0] r;
      int          at;
      int          expected;
      r = records[i];

      // fill and gap records
      if (r[39:36] == TK_FILL) begin
        fills++;
        if (r[63:40] != '0 || r[35:0] != '0) begin
          faults++;
          tb_error($sformatf("readout record %0d: fill record %h with fields set", i, r));
        end
        position.push_back(-2);
        continue;
      end
      if (r[39:36] == TK_GAP) begin
        gaps++;
        if (r[35:16] != '0 || r[15:0] == '0 || gap >= 0) begin
          faults++;
          tb_error($sformatf("readout record %0d: malformed gap record %h", i, r));
        end
        gap = int'(r[15:0]);
        gap_stamp = r[63:40];
        lost += gap;
        position.push_back(-1);
        continue;
      end

      // place in the log
      at = trace_log_at.exists(r) ? trace_log_at[r] : -3;
      expected = next < 0 ? -1 : next + (gap > 0 ? gap : 0);
      if (at == -1) at = expected >= 0 && expected < trace_log.size() && trace_log[expected] == r ? expected : -3;
      if (at == -3) begin
        faults++;
        tb_error($sformatf("readout record %0d not in the model's stream: %s", i, trace_text(trace_record_t'(r))));
        if (expected >= 0 && expected < trace_log.size())
          $display("    expected model record %0d: %s", expected, trace_text(trace_record_t'(trace_log[expected])));
        position.push_back(-3);
        next = expected >= 0 ? expected + 1 : -1;
        gap = -1;
        continue;
      end
      if (expected >= 0 && (gap == 65535 ? at < expected : at != expected)) begin
        faults++;
        tb_error($sformatf("readout record %0d is model record %0d, expected %0d%s", i, at, expected,
                           gap >= 0 ? $sformatf(" after a gap of %0d", gap)
                                    : at > expected ? $sformatf(", %0d records missing without a gap record", at - expected)
                                                    : ""));
      end
      if (gap >= 0 && r[63:40] != gap_stamp) begin
        faults++;
        tb_error($sformatf("gap record before readout record %0d has timestamp %0d, the record %0d", i, gap_stamp,
                           r[63:40]));
      end
      gap = -1;
      position.push_back(at);
      next = at + 1;
    end
    if (gap >= 0) begin
      faults++;
      tb_error("readout ends with a gap record");
    end
    return faults;
  endfunction

  // The record at the trigger position must come from around the trigger,
  // and the one before it from before the trigger.
  function automatic void check_trigger_record(input int position [$], input int pre_kept, input realtime from,
                                               input realtime to);
    realtime at;
    if (pre_kept >= position.size() || position[pre_kept] < 0) begin
      tb_error($sformatf("readout of %0d records has no model record at the trigger position %0d", position.size(),
                         pre_kept));
      return;
    end
    at = trace_log_time[position[pre_kept]];
    $display("%t trigger record produced %0.2f us after the trigger was given", $time, (at - to) / US);
    if (at < from - FIFO_WAIT || at > to + RECORD_LAG)
      tb_error($sformatf("record at the trigger position produced at %0.3f us, trigger given from %0.3f to %0.3f us",
                         at / US, from / US, to / US));
    if (pre_kept > 0 && position[pre_kept - 1] >= 0 && trace_log_time[position[pre_kept - 1]] > to + 1 * US)
      tb_error($sformatf("record before the trigger position produced at %0.3f us, after the trigger at %0.3f us",
                         trace_log_time[position[pre_kept - 1]] / US, to / US));
  endfunction

  // The oldest record of a ring that has not wrapped is the first one
  // produced after arming took effect.
  function automatic void check_first_after_arm(input int position [$], input realtime from, input realtime to);
    int first;
    if (position.size() == 0 || position[0] < 0) begin
      tb_error("no model record at the start of the ring");
      return;
    end
    first = position[0];
    tb_note($sformatf("oldest record produced %0.3f us after arming ended", (trace_log_time[first] - to) / US));
    if (trace_log_time[first] < from - FIFO_WAIT)
      tb_error($sformatf("oldest record produced at %0.3f us, before arming began at %0.3f us",
                         trace_log_time[first] / US, from / US));
    if (first > 0 && trace_log_time[first - 1] > to)
      tb_error($sformatf("model record %0d of %0.3f us, after arming, is not in the ring", first - 1,
                         trace_log_time[first - 1] / US));
  endfunction

  // Every record of the readout follows the one before it in the log.
  function automatic void check_contiguous(input int position [$], input string what);
    int breaks = 0;
    for (int i = 1; i < position.size(); i++)
      if (position[i] < 0 || position[i - 1] < 0 || position[i] != position[i - 1] + 1) breaks++;
    if (breaks != 0) tb_error($sformatf("%s: %0d breaks in the sequence of model records", what, breaks));
  endfunction

  // ==========================================================================
  // One capture: arm, trigger, stop, read back and compare
  // ==========================================================================
  localparam int TRIGGER_REGISTER = 0;
  localparam int TRIGGER_PIN      = 1;

  int       captures_checked = 0;
  records_t captured;

  task automatic trace_capture(input int ring_log2, input int pre, input int post, input int source,
                               input realtime trigger_after);
    trace_state_t s;
    realtime      arm_from;
    realtime      arm_to;
    realtime      trigger_from;
    realtime      trigger_to;
    realtime      seen_by;
    logic [31:0]  first_position;
    logic [31:0]  value;
    records_t     records;
    int           position [$];
    longint       lost;
    int           gaps;
    int           fills;
    int           ring;
    int           pre_cut;
    int           pre_kept;
    string        what;

    ring = 1 << ring_log2;
    pre_cut = pre + post > ring ? ring - post : pre;
    what = $sformatf("capture %0d (ring %0d, pre %0d, post %0d, %s trigger)", captures_checked, ring, pre, post,
                     source == TRIGGER_PIN ? string'("pin") : string'("register"));
    trace_settings(ring_log2, pre, post);
    trace_arm(arm_from, arm_to);
    reg_read(REG_TRACE_STATUS, value);
    if (value[1:0] != TS_ARMED) tb_error($sformatf("%s: TRACE_STATUS %h after arming", what, value));
    expect_trace_status(0, 1, TRACE_BUSY, "while capture is armed");
    tb_note($sformatf("%s: armed from %0.3f to %0.3f us, status %h, trigger at %0.3f us", what, arm_from / US,
                      arm_to / US, value, ($realtime + trigger_after) / US));
    #(trigger_after);

    // trigger, then a second one that must be ignored
    trigger_from = $realtime;
    if (source == TRIGGER_PIN) begin
      pulse_trigger_pin(trigger_to);
    end else begin
      reg_write(REG_TRACE_CONTROL, CONTROL_TRIGGER);
      trigger_to = $realtime;
    end
    reg_read(REG_TRACE_TRIGGER, first_position);
    #(2 * US);
    if (source == TRIGGER_PIN) reg_write(REG_TRACE_CONTROL, CONTROL_TRIGGER);
    else                       pulse_trigger_pin(seen_by);

    trace_wait_state(TS_STOPPED, 500 * US, s);
    $display("%t %s stopped: %s", $time, what, state_text(s));
    if (s.trigger != first_position)
      tb_error($sformatf("%s: trigger position %0d read after the first trigger, %0d after the second", what,
                         first_position, s.trigger));
    pre_kept = int'(s.trigger) < pre_cut ? int'(s.trigger) : pre_cut;
    if (s.writes != s.trigger + post)
      tb_error($sformatf("%s: %0d records written, trigger position %0d plus %0d post-trigger", what, s.writes,
                         s.trigger, post));
    if (s.kept != pre_kept + post)
      tb_error($sformatf("%s: %0d records kept, expected %0d before the trigger and %0d after", what, s.kept,
                         pre_kept, post));
    if (s.status[4] != (s.writes >= ring))
      tb_error($sformatf("%s: ring filled bit %0d with %0d records written", what, s.status[4], s.writes));
    if (s.lost != 0 || s.gaps != 0) tb_error($sformatf("%s: records lost at full load: %s", what, state_text(s)));

    // readout
    expect_trace_status(s.kept, 1, TRACE_BAD_SPAN, "past the kept records");
    expect_trace_status(s.kept - 1, 2, TRACE_BAD_SPAN, "across the end of the kept records");
    trace_read_all(s.kept, records);
    if (records.size() != s.kept) return;
    void'(trace_match(records, position, lost, gaps, fills));
    if (gaps != 0 || fills != 0) tb_error($sformatf("%s: %0d gap and %0d fill records read back", what, gaps, fills));
    check_contiguous(position, what);
    check_trigger_record(position, pre_kept, trigger_from, trigger_to);
    if (pre_kept == int'(s.trigger) && s.writes < ring) check_first_after_arm(position, arm_from, arm_to);
    $display("%t %s: %0d records read back and compared, %0d before the trigger position", $time, what,
             records.size(), pre_kept);
    captures_checked++;
    captured = records;
  endtask

  // ==========================================================================
  // Scenarios
  // ==========================================================================
  task automatic trace_traffic();
    traffic(64, 100);
    churn_percent = 10;
    trace_log_on = 1'b1;
  endtask

  // Full load with churn. A wrapped ring with the pre-trigger count cut at
  // arming and a register trigger, then a ring whose pre-trigger records are
  // cut by the trigger position, with a pin trigger.
  task automatic scenario_trace_readout();
    realtime ready_after;
    int      ring_log2 [3] = '{10, 12, 12};
    int      pre [3]       = '{900, 3000, 2500};
    int      post [3]      = '{300, 600, 1500};
    int      source [3]    = '{TRIGGER_REGISTER, TRIGGER_PIN, TRIGGER_PIN};
    int      short_us [3]  = '{150, 60, 600};
    int      full_us [3]   = '{600, 150, 600};
    trace_traffic();
    #(20 * US);
    trace_wait_ready(200 * US, ready_after);
    for (int i = 0; i < (full_length ? 3 : 2); i++)
      trace_capture(ring_log2[i], pre[i], post[i], source[i], length_us(short_us[i], full_us[i]));
  endtask

  // Capture armed through a line-rate run with its defaults, then stopped.
  // Nothing may be lost, and the records read back from both ends of the
  // ring must be the model's.
  task automatic scenario_trace_rate();
    trace_state_t s;
    realtime      arm_from;
    realtime      arm_to;
    realtime      stop_from;
    realtime      stop_to;
    realtime      ready_after;
    longint       refreshes;
    longint       edges;
    records_t     records;
    byte unsigned status;
    int           position [$];
    longint       lost;
    int           gaps;
    int           fills;
    int           low;
    int           high;
    int           span;

    trace_log_on = 1'b1;
    trace_wait_ready(200 * US, ready_after);
    trace_settings(22, 2097152, 2097152);
    trace_arm(arm_from, arm_to);
    refreshes = sdram_commands[SD_REFRESH];
    edges = sdram_edges;
    scenario_line_rate(64, 200, 2000);
    stop_from = $realtime;
    reg_write(REG_TRACE_CONTROL, CONTROL_STOP);
    stop_to = $realtime;
    refreshes = sdram_commands[SD_REFRESH] - refreshes;
    edges = sdram_edges - edges;
    trace_wait_state(TS_STOPPED, 200 * US, s);
    $display("%t capture over %0.0f us at line rate: %s", $time, (stop_from - arm_to) / US, state_text(s));
    $display("%t %0.2f M records/s, %0d refreshes in %0d SDRAM clock edges, efficiency %0.1f %%", $time,
             real'(records_between(arm_to, stop_from)) / ((stop_from - arm_to) / 1.0e6),
             refreshes, edges, s.busy_cycles == 0 ? 0.0 : 100.0 * real'(s.data_cycles) / real'(s.busy_cycles));
    if (s.status[1:0] != TS_STOPPED) tb_error($sformatf("capture not stopped: %s", state_text(s)));
    if (s.lost != 0 || s.gaps != 0) tb_error($sformatf("records lost at line rate: %s", state_text(s)));
    low = records_between(arm_to, stop_from - FIFO_WAIT);
    high = records_between(arm_from - FIFO_WAIT, stop_to);
    if (int'(s.writes) < low || int'(s.writes) > high)
      tb_error($sformatf("%0d records written, the model produced %0d to %0d while capture was armed", s.writes, low,
                         high));
    if (s.kept != s.writes) tb_error($sformatf("%0d records kept of %0d written", s.kept, s.writes));
    if (refreshes < edges / (u_sdram.model.T_REFI + u_sdram.model.T_REFI_TOLERANCE))
      tb_error($sformatf("%0d refreshes in %0d SDRAM clock edges", refreshes, edges));

    // both ends of the ring
    span = s.kept < 512 ? int'(s.kept) : 512;
    trace_read(0, span, status, records);
    if (status != TRACE_OK) tb_error($sformatf("TRACE_READ of the oldest records: status %0d", status));
    void'(trace_match(records, position, lost, gaps, fills));
    check_contiguous(position, "oldest records");
    check_first_after_arm(position, arm_from, arm_to);
    trace_read(s.kept - span, span, status, records);
    if (status != TRACE_OK) tb_error($sformatf("TRACE_READ of the newest records: status %0d", status));
    void'(trace_match(records, position, lost, gaps, fills));
    check_contiguous(position, "newest records");
    if (gaps != 0 || fills != 0) tb_error($sformatf("%0d gap and %0d fill records read back", gaps, fills));
  endtask

  // The writer is held so that the FIFO fills at full load, twice. Each
  // hold must leave one gap record with its lost count, and the backlog
  // must drain at 70 % SDRAM efficiency or better.
  localparam real SDRAM_EFFICIENCY_MIN = 0.70;

  task automatic scenario_trace_overflow();
    trace_state_t s;
    realtime      arm_from;
    realtime      arm_to;
    realtime      ready_after;
    logic [31:0]  data_before;
    logic [31:0]  busy_before;
    logic [31:0]  data_after;
    logic [31:0]  busy_after;
    logic [31:0]  lost_before;
    real          efficiency;
    records_t     records;
    int           position [$];
    longint       lost;
    int           gaps;
    int           fills;
    int           holds;
    int           ring;

    trace_traffic();
    #(20 * US);
    trace_wait_ready(200 * US, ready_after);
    ring = full_length ? 1 << 14 : 1 << 12;
    trace_settings(full_length ? 14 : 12, ring - 96, 96);
    trace_arm(arm_from, arm_to);
    #(30 * US);

    s.lost = 0;
    holds = 2;
    for (int hold = 0; hold < holds; hold++) begin
      reg_write(REG_TRACE_TEST, 32'd1);
      #(length_us(100, 300));

      // The cycle counts are read data first and busy second on both sides,
      // so the busy count spans the data count and the figure is a floor.
      reg_read(REG_SDRAM_DATA, data_before);
      reg_read(REG_SDRAM_BUSY, busy_before);
      reg_write(REG_TRACE_TEST, 32'd0);
      #(25 * US);
      reg_read(REG_SDRAM_DATA, data_after);
      reg_read(REG_SDRAM_BUSY, busy_after);
      lost_before = s.lost;
      reg_read(REG_TRACE_LOST, s.lost);
      if (s.lost == lost_before) tb_error($sformatf("hold %0d: no record lost with the writer held", hold));
      efficiency = busy_after == busy_before ? 0.0 : real'(data_after - data_before) / real'(busy_after - busy_before);
      $display("%t hold %0d: %0d records lost so far, backlog drained at %0.1f %% SDRAM efficiency (%0d data of %0d busy cycles)",
               $time, hold, s.lost, 100.0 * efficiency, data_after - data_before, busy_after - busy_before);
      if (efficiency < SDRAM_EFFICIENCY_MIN)
        tb_error($sformatf("SDRAM efficiency %0.1f %% while the backlog drains, below 70 %%", 100.0 * efficiency));
      #(length_us(30, 100));
    end

    reg_write(REG_TRACE_CONTROL, CONTROL_STOP);
    trace_wait_state(TS_STOPPED, 200 * US, s);
    $display("%t capture stopped: %s", $time, state_text(s));
    if (s.gaps != holds) tb_error($sformatf("%0d gap records written for %0d holds", s.gaps, holds));
    if (s.writes >= ring || s.kept != s.writes)
      tb_error($sformatf("%0d records kept of %0d written, the ring should hold them all", s.kept, s.writes));
    trace_read_all(s.kept, records);
    if (records.size() != s.kept) return;
    void'(trace_match(records, position, lost, gaps, fills));
    check_first_after_arm(position, arm_from, arm_to);
    $display("%t %0d records read back: %0d gap records for %0d lost, TRACE_LOST %0d", $time, records.size(), gaps,
             lost, s.lost);
    if (lost != longint'(s.lost))
      tb_error($sformatf("gap records account for %0d lost records, TRACE_LOST is %0d", lost, s.lost));
    if (gaps != int'(s.gaps)) tb_error($sformatf("%0d gap records read back, TRACE_GAPS is %0d", gaps, s.gaps));
    if (fills != 0) tb_error($sformatf("%0d fill records in a readout without a reset", fills));
  endtask

  // ==========================================================================
  // Latency of trace register accesses (interface, section 4.2)
  // ==========================================================================
  // Counted in clk_sys cycles from the register file's reg_valid to its
  // reg_done. An access issued at least 8 cycles after the end of a
  // clk_sdram reset and answered before the next takes TRACE_ACCESS_MIN to
  // TRACE_ACCESS_MAX cycles, and one issued at least 4 cycles into a reset
  // is answered as in reset after TRACE_ACCESS_IN_RESET. Accesses that meet
  // the edges of a reset are only counted.
  localparam int TRACE_ACCESS_MIN      = 17;
  localparam int TRACE_ACCESS_MAX      = 18;
  localparam int TRACE_ACCESS_IN_RESET = 5;

  longint trace_access_cycle   = 0;
  longint trace_access_start   = 0;
  longint sdram_level_cycles   = 0;
  bit     sdram_level_q        = 1'b0;
  bit     trace_access_open    = 1'b0;
  bit     trace_access_running = 1'b0;
  bit     trace_access_held    = 1'b0;
  int     trace_access_counts [3] = '{0, 0, 0};
  int     trace_access_lo     = 0;
  int     trace_access_hi     = 0;

  always @(posedge dut.clk_sys) begin
    int latency;
    trace_access_cycle++;
    if ((dut.rst_sdram_n === 1'b1) != sdram_level_q) begin
      sdram_level_q      = dut.rst_sdram_n === 1'b1;
      sdram_level_cycles = 0;
    end else begin
      sdram_level_cycles++;
    end
    if (trace_access_open && !sdram_level_q) trace_access_running = 1'b0;
    if (trace_access_open && dut.reg_done === 1'b1) begin
      trace_access_open = 1'b0;
      latency = int'(trace_access_cycle - trace_access_start);
      if (trace_access_running) begin
        if (trace_access_counts[0] == 0 || latency < trace_access_lo) trace_access_lo = latency;
        if (trace_access_counts[0] == 0 || latency > trace_access_hi) trace_access_hi = latency;
        trace_access_counts[0]++;
        if (latency < TRACE_ACCESS_MIN || latency > TRACE_ACCESS_MAX)
          tb_error($sformatf("trace register access answered after %0d cycles with clk_sdram running, not %0d to %0d",
                             latency, TRACE_ACCESS_MIN, TRACE_ACCESS_MAX));
      end else if (trace_access_held) begin
        trace_access_counts[1]++;
        if (latency != TRACE_ACCESS_IN_RESET)
          tb_error($sformatf("trace register access answered after %0d cycles in a clk_sdram reset, not %0d",
                             latency, TRACE_ACCESS_IN_RESET));
      end else begin
        trace_access_counts[2]++;
      end
    end
    if (dut.u_register_file.trace_access === 1'b1) begin
      trace_access_open    = 1'b1;
      trace_access_start   = trace_access_cycle;
      trace_access_running = sdram_level_q && sdram_level_cycles >= 8;
      trace_access_held    = !sdram_level_q && sdram_level_cycles >= 4;
    end
  end

  task automatic trace_access_report();
    if (trace_access_counts[0] + trace_access_counts[1] + trace_access_counts[2] == 0) return;
    $display("trace register accesses: %0d with clk_sdram running in %0d to %0d cycles, %0d in reset in %0d, %0d at a reset's edge",
             trace_access_counts[0], trace_access_lo, trace_access_hi, trace_access_counts[1], TRACE_ACCESS_IN_RESET,
             trace_access_counts[2]);
  endtask

  // ==========================================================================
  // Reset of clk_sdram alone
  // ==========================================================================
  longint  sdram_resets = 0;
  realtime sdram_reset_end = 0;

  always @(negedge dut.rst_sdram_n) sdram_resets++;
  always @(posedge dut.rst_sdram_n) sdram_reset_end = $realtime;

  // SOFT_RESET bit 1 as the register file gives it, for one clk_sys cycle,
  // for the times at which the host port is busy with a readout
  task automatic pulse_sdram_reset();
    @(posedge dut.clk_sys);
    force dut.soft_reset_sdram = 1'b1;
    @(posedge dut.clk_sys);
    release dut.soft_reset_sdram;
  endtask

  // Every trace register but the settings is cleared, and the SDRAM must be
  // initialized again before a readout.
  task automatic check_after_sdram_reset(input string when, input int ring_log2, input int pre, input int post,
                                         input int enable);
    trace_state_t s;
    logic [31:0]  value;
    int           address [4] = '{REG_TRACE_RING_LOG2, REG_TRACE_PRE, REG_TRACE_POST, REG_TRACE_ENABLE};
    int           setting [4];
    trace_state(s);
    if (s.status[1:0] != TS_IDLE || s.status[4] || s.writes != 0 || s.trigger != 0 || s.kept != 0 || s.lost != 0
        || s.gaps != 0 || s.data_cycles != 0 || s.busy_cycles != 0)
      tb_error($sformatf("%s: trace registers not cleared: %s", when, state_text(s)));
    setting = '{ring_log2, pre, post, enable};
    foreach (address[i]) begin
      reg_read(address[i], value);
      if (value != setting[i])
        tb_error($sformatf("%s: setting %h reads %0d, set to %0d", when, address[i], value, setting[i]));
    end
  endtask

  // TRACE_READ answers status 5 until the SDRAM is ready again, which takes
  // at least the 100 us of the initialization.
  task automatic wait_sdram_init(input string when, input realtime reset_at);
    logic [31:0]  value;
    byte unsigned status;
    records_t     records;
    do begin
      trace_read(0, 1, status, records);
      reg_read(REG_TRACE_STATUS, value);
      if (!value[6] && status != TRACE_BUSY)
        tb_error($sformatf("%s: TRACE_READ answered status %0d with the SDRAM not ready", when, status));
      if (!value[6]) #(10 * US);
    end while (!value[6] && $realtime - reset_at < 400 * US);
    if (!value[6]) tb_error($sformatf("%s: SDRAM not ready 400 us after the reset", when));
    else if ($realtime - sdram_reset_end < 100 * US)
      tb_error($sformatf("%s: SDRAM ready %0.1f us after the reset ended, before the 100 us of its initialization",
                         when, ($realtime - sdram_reset_end) / US));
    else
      $display("%t %s: SDRAM ready again, %0.1f us after the reset ended", $time, when,
               ($realtime - sdram_reset_end) / US);
    expect_trace_status(0, 1, TRACE_BAD_SPAN, $sformatf("%s, nothing kept", when));
  endtask

  // Host accesses whose request reaches trace capture at swept times around
  // the end of a clk_sdram reset. The first trial, with the reset pulsed as
  // the command is queued, finds the distance from the end of the reset to
  // the request, and each later one moves the request 4 ns further past
  // the end, from 60 ns before it on. Every answer must be that of a domain
  // in reset or of a fresh one.
  int reset_sweep_first_cycle = 0;
  int reset_sweep_in_reset    = 0;
  int reset_sweep_executed    = 0;

  // One access with the reset pulsed delay after the command is queued,
  // started on one of three USB edges, giving the request's distance from
  // the end of the reset.
  task automatic reset_sweep_trial(input int trial, input bit readout, input realtime delay, input int phase,
                                   output realtime offset);
    realtime     access_at;
    logic [31:0] value;
    int          queued;
    // The request is quantized to the USB clock and the reset's end to
    // clk_sdram. Starting on one of three USB edges shifts their offsets by
    // thirds of a clk_sdram cycle.
    repeat (phase) @(posedge usb_clkout);
    access_at = -1;
    queued = host_jobs_queued;
    fork
      begin
        if (readout) begin
          expect_trace_status(0, 1, TRACE_BUSY, "around the end of a clk_sdram reset");
        end else begin
          reg_read(REG_TRACE_STATUS, value);
          if (value == 32'h80) reset_sweep_in_reset++;
          else if (value == 32'h00) reset_sweep_executed++;
          else tb_error($sformatf("TRACE_STATUS %h read around the end of a clk_sdram reset", value));
        end
      end
      begin
        wait (host_jobs_queued > queued);
        #(delay);
        pulse_sdram_reset();
      end
      begin
        if (readout) @(posedge dut.trace_read_request);
        else         @(posedge dut.trace_request);
        access_at = $realtime;
      end
    join
    wait (dut.rst_sdram_n === 1'b1);
    offset = access_at - sdram_reset_end;
    if (offset > 0 && offset <= 8_000) reset_sweep_first_cycle++;
    tb_note($sformatf("reset sweep %0d: request %0.1f ns after the reset ended", trial, offset / 1000.0));
    #(2 * US);
  endtask

  task automatic reset_access_sweep(input int trials);
    realtime first_offset;
    realtime delay;
    realtime offset;
    realtime aim_delay;
    realtime aim_offset;
    first_offset = 0;
    aim_delay    = 0;
    aim_offset   = 0;
    for (int trial = 0; trial < trials; trial++) begin
      delay = trial == 0 ? 0 : first_offset + 60_000 - 4_000 * (trial - 1);
      if (delay < 0) delay = 0;
      reset_sweep_trial(trial, trial % 4 == 3, delay, trial % 3, offset);
      if (trial == 0) first_offset = offset;
      // the register access that came nearest after the end of the reset
      if (trial % 4 != 3 && offset > 0 && (aim_offset <= 0 || offset < aim_offset)) begin
        aim_delay  = delay;
        aim_offset = offset;
      end
    end
    // The three clocks' phases move with each trial, so the fixed steps can
    // pass over the first clk_sys cycle after the reset. Further register
    // accesses then aim at its middle from the nearest one, at most 24.
    for (int extra = 0; extra < 24 && reset_sweep_first_cycle == 0; extra++) begin
      delay = aim_delay + aim_offset - 2_000 - 1_000 * (extra % 5);
      if (delay < 0) delay = 0;
      reset_sweep_trial(trials + extra, 1'b0, delay, extra % 3, offset);
    end
  endtask

  task automatic scenario_sdram_reset();
    realtime     ready_after;
    realtime     arm_from;
    realtime     arm_to;
    realtime     reset_at;
    logic [31:0] value;
    longint      resets_before;
    longint      modes_before;
    records_t    records;
    byte unsigned status;
    int          position [$];
    longint      lost;
    int          gaps;
    int          fills;
    int          first_fill;
    longint      cut_after;

    trace_traffic();
    #(20 * US);
    trace_wait_ready(200 * US, ready_after);
    trace_settings(10, 700, 300);
    reg_write(REG_TRACE_ENABLE, 32'd2);

    // reset through SOFT_RESET while capture is armed
    trace_arm(arm_from, arm_to);
    #(50 * US);
    resets_before = sdram_resets;
    modes_before = sdram_commands[SD_MODE];
    reset_at = $realtime;
    soft_reset(RESET_SDRAM);
    expect_trace_status(0, 1, TRACE_BUSY, "just after a clk_sdram reset");
    if (sdram_resets == resets_before) tb_error("SOFT_RESET bit 1 did not reset clk_sdram");
    check_after_sdram_reset("after the reset of an armed capture", 10, 700, 300, 2);
    wait_sdram_init("after the reset of an armed capture", reset_at);
    if (sdram_commands[SD_MODE] == modes_before) tb_error("no mode register load seen after the clk_sdram reset");

    // capture and readout work again
    trace_capture(10, 700, 300, TRIGGER_REGISTER, 60 * US);

    // a readout cut by the reset is completed with fill records
    reg_read(REG_TRACE_KEPT, value);
    cut_after = 0;
    fork
      trace_read(0, value, status, records);
      begin
        longint from;
        from = u_bridge.bytes_written;
        wait (u_bridge.bytes_written >= from + 8 + 2048);
        cut_after = (u_bridge.bytes_written - from - 8) / 8;
        reset_at = $realtime;
        pulse_sdram_reset();
      end
    join
    if (status != TRACE_OK || records.size() != value)
      tb_error($sformatf("readout cut by a clk_sdram reset: status %0d, %0d of %0d records", status, records.size(),
                         value));
    void'(trace_match(records, position, lost, gaps, fills));
    first_fill = -1;
    foreach (position[i]) if (position[i] == -2 && first_fill < 0) first_fill = i;
    $display("%t readout cut by a clk_sdram reset after %0d records had left: fill records from record %0d of %0d",
             $time, cut_after, first_fill, records.size());
    if (first_fill < 0) tb_error("readout cut by a clk_sdram reset has no fill records");
    else begin
      if (first_fill < cut_after) tb_error($sformatf("fill record %0d sent before the reset", first_fill));
      for (int i = first_fill; i < position.size(); i++)
        if (position[i] != -2) begin
          tb_error($sformatf("readout record %0d after the first fill record is not a fill record", i));
          break;
        end
      position = position[0 : first_fill - 1];
      check_contiguous(position, "records before the fill");
    end
    check_after_sdram_reset("after a readout cut by the reset", 10, 700, 300, 2);

    // accesses around the end of a reset
    reset_access_sweep(full_length ? 80 : 48);
    $display("%t swept accesses: %0d answered as in reset, %0d executed, %0d requests in the first clk_sys cycle after the reset",
             $time, reset_sweep_in_reset, reset_sweep_executed, reset_sweep_first_cycle);
    if (reset_sweep_in_reset == 0 || reset_sweep_executed == 0 || reset_sweep_first_cycle == 0)
      tb_error("the swept accesses did not cover the first cycles after the clk_sdram reset");
    reset_at = $realtime;
    wait_sdram_init("after the swept resets", reset_at);
    check_after_sdram_reset("after the swept resets", 10, 700, 300, 2);

    // capture after every reset, and nothing counted lost for the resets
    trace_capture(10, 700, 300, TRIGGER_PIN, 60 * US);
    $display("%t %0d clk_sdram resets", $time, sdram_resets);
  endtask

  // ==========================================================================
  // Readout cut by a lost USB link
  // ==========================================================================
  localparam int REG_ID      = 32'h0000;
  localparam int REG_SCRATCH = 32'h0002;

  localparam int CUT_EARLY  = 0;
  localparam int CUT_MIDDLE = 1;
  localparam int CUT_LATE   = 2;

  localparam int CUT_BY_CLOCK_STOP = 0;
  localparam int CUT_BY_PORT_RESET = 1;

  longint records_to_host = 0;
  longint trace_cancels   = 0;
  bit     read_met_drain  = 1'b0;

  // records handed to the host port, drains asked for
  always @(posedge dut.clk_sys) begin
    if (dut.trace_record_valid && dut.trace_record_ready) records_to_host++;
    if (dut.trace_cancel) trace_cancels++;
  end

  // drain under way as a readout request arrives
  always @(posedge dut.trace_read_request) read_met_drain = dut.u_trace.u_link.drain_q;

  // SOFT_RESET bit 2 as the register file gives it, for one clk_sys cycle.
  // The host port takes no command while it sends a reply, so the write
  // cannot come through the port itself.
  task automatic pulse_usb_reset();
    @(posedge dut.clk_sys);
    force dut.soft_reset_usb = 1'b1;
    @(posedge dut.clk_sys);
    release dut.soft_reset_usb;
  endtask

  // TRACE_READ sent past the command queue, so that its reply can be given
  // up part-way. The host reads the reply as it arrives until the host port
  // has taken cut_at records from trace capture and extra_cycles more
  // clk_sys cycles have passed, or the reply header shows a refusal. The
  // link is then cut and the bridge's buffers are lost. A stopped USB clock
  // drops the link only when the clock monitor times out, about 16 us later.
  task automatic trace_read_cut(input int first, input int count, input int cut_at, input int extra_cycles,
                                input int method, output bytes_t received, output longint taken_at_cut,
                                output longint taken_at_drop);
    longint  taken_from;
    realtime from;

    host_sequence++;
    host_commands++;
    received.delete();
    taken_from = records_to_host;
    u_bridge.host_send(8'hA5);
    u_bridge.host_send(OPC_TRACE_READ);
    u_bridge.host_send(host_sequence);
    u_bridge.host_send(8'd8);
    for (int i = 0; i < 4; i++) u_bridge.host_send(8'(first >> 8 * i));
    for (int i = 0; i < 4; i++) u_bridge.host_send(8'(count >> 8 * i));

    // reply read until the cut
    from = $realtime;
    while (records_to_host - taken_from < cut_at && !(received.size() > 3 && received[3] != TRACE_OK)
           && $realtime - from < 2000 * US) begin
      @(posedge dut.clk_sys);
      while (u_bridge.to_host.size() != 0) received.push_back(u_bridge.to_host.pop_front());
    end
    repeat (extra_cycles) @(posedge dut.clk_sys);
    taken_at_cut = records_to_host - taken_from;
    if (taken_at_cut < cut_at)
      tb_error($sformatf("TRACE_READ of %0d records from %0d: %0d records taken by the host port, the cut was due at %0d",
                         count, first, taken_at_cut, cut_at));

    // link cut
    from = $realtime;
    if (method == CUT_BY_CLOCK_STOP) u_bridge.clock_enable = 1'b0;
    else                             pulse_usb_reset();
    while (dut.host_link_active !== 1'b0 && $realtime - from < 40 * US) begin
      @(posedge dut.clk_sys);
      while (u_bridge.to_host.size() != 0) received.push_back(u_bridge.to_host.pop_front());
    end
    taken_at_drop = records_to_host - taken_from;
    u_bridge.host_flush();
    if (dut.host_link_active !== 1'b0)
      tb_error($sformatf("USB link still active %0.1f us after the cut", ($realtime - from) / US));

    // link back
    if (method == CUT_BY_CLOCK_STOP) begin
      #((draw(STREAM_HOST) % 3000) * 1000);
      u_bridge.clock_enable = 1'b1;
    end
    from = $realtime;
    while (dut.host_link_active !== 1'b1 && $realtime - from < 20 * US) @(posedge dut.clk_sys);
    if (dut.host_link_active !== 1'b1) tb_error("USB link not active again 20 us after the cut ended");
  endtask

  // The bytes of a cut reply that reached the host are the start of the
  // whole reply.
  function automatic void check_cut_prefix(input bytes_t received, input int first, input int count,
                                           input byte unsigned sequence_number, input string what);
    byte unsigned header [8];
    logic [63:0]  record;
    int           records;
    header = '{8'h5A, OPC_TRACE_READ, sequence_number, TRACE_OK, 8'(count * 8), 8'(count * 8 >> 8),
               8'(count * 8 >> 16), 8'(count * 8 >> 24)};
    for (int i = 0; i < 8 && i < received.size(); i++)
      if (received[i] != header[i]) begin
        tb_error($sformatf("%s: reply header byte %0d is %h, expected %h", what, i, received[i], header[i]));
        return;
      end
    records = received.size() < 8 ? 0 : (received.size() - 8) / 8;
    if (records > count) tb_error($sformatf("%s: %0d bytes received for %0d records", what, received.size(), count));
    for (int i = 0; i < records && i < count; i++) begin
      for (int b = 7; b >= 0; b--) record = {record[55:0], received[8 + 8 * i + b]};
      if (record !== captured[first + i]) begin
        tb_error($sformatf("%s: record %0d received before the cut is %h, expected capture record %0d, %h", what,
                           i, record, first + i, captured[first + i]));
        return;
      end
    end
  endfunction

  // Every record of a readout against the capture read back before the
  // cuts. A record out of place is looked up in the span of the cut reply,
  // where a record left over from the cut would come from.
  function automatic void check_against_capture(input records_t records, input int first, input int cut_first,
                                                input int cut_count, input string what);
    int faults = 0;
    foreach (records[i]) begin
      int found;
      if (records[i] === captured[first + i]) continue;
      faults++;
      if (faults > 3) continue;
      found = -1;
      for (int j = cut_first; j < cut_first + cut_count && found < 0; j++)
        if (captured[j] === records[i]) found = j - cut_first;
      tb_error($sformatf("%s: record %0d is %h, expected capture record %0d%s", what, i, records[i], first + i,
                         found >= 0 ? $sformatf(", it is record %0d of the cut reply", found) : ""));
    end
    if (faults > 3) tb_error($sformatf("%s: %0d records out of place in all", what, faults));
  endfunction

  // Readouts cut at early, middle and late records, by a stopped USB clock
  // or a reset of the USB domain, each followed by a TRACE_READ at once and
  // another later, and then by ordinary commands. The first cut is an early
  // port reset, whose drain outlasts the link's return, so that the read at
  // once meets the drain in every run.
  task automatic scenario_trace_readout_cut();
    realtime      ready_after;
    records_t     records;
    bytes_t       received;
    byte unsigned status;
    byte unsigned want;
    logic [31:0]  value;
    logic [31:0]  scratch;
    int           position [$];
    longint       lost;
    int           gaps;
    int           fills;
    int           kept;
    int           trials;
    int           point;
    int           method;
    int           cut_first;
    int           cut_count;
    int           cut_at;
    int           first;
    int           count;
    longint       taken_at_cut;
    longint       taken_at_drop;
    longint       cancels_before;
    bit           met;
    string        when;
    int           early_cuts;
    int           drains;
    int           meetings;
    string        what;

    trace_traffic();
    #(20 * US);
    trace_wait_ready(200 * US, ready_after);
    if (full_length) trace_capture(12, 3000, 600, TRIGGER_PIN, 320 * US);
    else             trace_capture(10, 900, 300, TRIGGER_REGISTER, 150 * US);
    kept = captured.size();
    if (kept < 400) begin
      tb_error($sformatf("%0d records read back from the capture, too few to cut a readout of hundreds", kept));
      return;
    end

    trials     = full_length ? 12 : 6;
    early_cuts = 0;
    drains     = 0;
    meetings   = 0;
    for (int trial = 0; trial < trials; trial++) begin

      // cut reply
      point     = trial % 3;
      method    = trial == 0 ? CUT_BY_PORT_RESET : draw(STREAM_HOST) % 2;
      cut_count = 300 + draw(STREAM_HOST) % (kept * 3 / 4 - 299);
      cut_first = draw(STREAM_HOST) % (kept - cut_count + 1);
      case (point)
        CUT_EARLY:  cut_at = 2 + draw(STREAM_HOST) % 4;
        CUT_MIDDLE: cut_at = 7 + draw(STREAM_HOST) % (cut_count / 2);
        CUT_LATE:   cut_at = cut_count - draw(STREAM_HOST) % 9;
      endcase
      what = $sformatf("cut %0d (%0d records from %0d, %s)", trial, cut_count, cut_first,
                       method == CUT_BY_CLOCK_STOP ? string'("USB clock stop") : string'("USB reset"));
      cancels_before = trace_cancels;
      trace_read_cut(cut_first, cut_count, cut_at, draw(STREAM_HOST) % 16, method, received, taken_at_cut, taken_at_drop);
      check_cut_prefix(received, cut_first, cut_count, host_sequence, what);
      if (taken_at_drop < cut_count && trace_cancels == cancels_before)
        tb_error($sformatf("%s: link lost with %0d records taken, and the reply was not given up", what,
                           taken_at_drop));
      if (trace_cancels > cancels_before + 1)
        tb_error($sformatf("%s: %0d drains asked for one reply", what, trace_cancels - cancels_before));
      if (taken_at_cut <= 8) early_cuts++;
      if (trace_cancels != cancels_before) drains++;

      // TRACE_READ at once, then later
      for (int again = 0; again < 2; again++) begin
        when = again == 0 ? string'("at once") : string'("later");
        if (again == 1) #((2 + draw(STREAM_HOST) % 30) * US);
        count = 1 + draw(STREAM_HOST) % 160;
        first = draw(STREAM_HOST) % (kept - count + 1);
        want = TRACE_OK;
        if (again == 0 && trial % 4 == 3) begin
          first = kept - count + 1 + draw(STREAM_HOST) % count;
          want = TRACE_BAD_SPAN;
        end
        read_met_drain = 1'b0;
        trace_read(first, count, status, records);
        if (again == 0) met = read_met_drain;
        if (status == 8'hFF) begin
          tb_error($sformatf("%s: the host port no longer answers", what));
          finish_run();
          return;
        end
        if (status != want) begin
          tb_error($sformatf("%s: TRACE_READ of %0d records from %0d %s: status %0d, expected %0d", what, count,
                             first, when, status, want));
          continue;
        end
        if (want != TRACE_OK) continue;
        check_against_capture(records, first, cut_first, cut_count, $sformatf("%s, TRACE_READ %s", what, when));
        void'(trace_match(records, position, lost, gaps, fills));
        check_contiguous(position, $sformatf("%s, TRACE_READ %s", what, when));
      end

      // ordinary commands
      scratch = draw(STREAM_HOST);
      reg_write(REG_SCRATCH, scratch);
      reg_read(REG_SCRATCH, value);
      if (value != scratch) tb_error($sformatf("%s: SCRATCH reads %h after %h was written", what, value, scratch));
      reg_read(REG_ID, value);
      if (value != 32'h5250_5357) tb_error($sformatf("%s: ID register %h", what, value));
      reg_read(REG_TRACE_KEPT, value);
      if (value != kept) tb_error($sformatf("%s: TRACE_KEPT %0d, %0d before the cut", what, value, kept));

      if (met) meetings++;
      $display("%t %s: %0d records taken by the host port at the cut, %0d at the link drop, %0d bytes received, drain %0s, TRACE_READ at once %0s it",
               $time, what, taken_at_cut, taken_at_drop, received.size(),
               trace_cancels != cancels_before ? string'("asked for") : string'("not needed"),
               met ? string'("met") : string'("did not meet"));
    end

    $display("%t %0d readouts cut, %0d within the first 8 records, %0d drained, %0d TRACE_READs met a drain", $time,
             trials, early_cuts, drains, meetings);
    if (meetings == 0) tb_error("no TRACE_READ met the drain of a cut reply");
    if (u_bridge.protocol_errors != 0)
      tb_error($sformatf("%0d bus protocol errors at the USB bridge", u_bridge.protocol_errors));
  endtask

  // ==========================================================================
  // Engine reset with a capture armed
  // ==========================================================================
  // Every request or response record leaves the engine with its decision,
  // and both name one frame. The frame is kept per record value, or -1 for a
  // value seen twice.
  int          traced_frame [logic [63:0]];
  logic [63:0] last_packet_record = '0;
  realtime     last_packet_time   = -1;
  bit          packet_record_seen = 1'b0;

  function automatic void trace_frame_seen(input logic [63:0] record, input bit with_decision);
    trace_record_t r;
    r = trace_record_t'(record);
    if (r.kind != TR_REQUEST && r.kind != TR_RESPONSE) return;
    if (!with_decision) tb_error($sformatf("trace record without its decision: %s", trace_text(r)));
    if (with_decision && decided_frame > 0) frames[decided_frame].decided_at = $realtime;
    last_packet_record = record;
    last_packet_time = $realtime;
    packet_record_seen = 1'b1;
    traced_frame[record] = traced_frame.exists(record) ? -1 : (with_decision ? decided_frame : 0);
  endfunction

  // A decided frame must leave the switch, unless its request was dropped
  // for want of a worker.
  function automatic int check_traced_frame(input logic [63:0] record, input int index, input realtime reset_at);
    trace_record_t r;
    int            id;
    r = trace_record_t'(record);
    id = traced_frame.exists(record) ? traced_frame[record] : 0;
    if (id <= 0) begin
      tb_error($sformatf("capture record %0d matches %s at the engine boundary: %s", index,
                         id < 0 ? string'("two decisions") : string'("no decided frame"), trace_text(r)));
      return 1;
    end
    if (frames[id].state == ST_DONE || (r.kind == TR_REQUEST && frames[id].state == ST_DROP_WORKER)) return 0;
    tb_error($sformatf("frame %0d (%s from port %0d, decided at %0.3f us, %0.0f ns before the engine reset) never left the switch, but capture record %0d holds its decision: %s",
                       id, r.kind == TR_REQUEST ? string'("request") : string'("response"), frames[id].port,
                       frames[id].decided_at / US, (reset_at - frames[id].decided_at) / 1000.0, index,
                       trace_text(r)));
    return 1;
  endfunction

  // Every request opens a new session, responses follow 1 to 4 us later,
  // and the engine soft reset falls 30 us into line-rate traffic, with a
  // capture armed. The reset must fall in the engine cycle right after a
  // decision has left the engine, and the bench cannot place the write that
  // finely, so the capture and reset are repeated, each write a drawn 0 to
  // 79 ns later, until one does. That capture is stopped and read back, and
  // the frame of every request and response record in it must be forwarded.
  localparam int      RESET_TRIES   = 12;
  localparam realtime ENGINE_PERIOD = 20_000;

  bit reset_written;

  task automatic scenario_engine_reset_trace();
    trace_state_t s;
    realtime      ready_after;
    realtime      arm_from;
    realtime      arm_to;
    realtime      reset_at;
    realtime      reset_seen;
    realtime      decision_gap;
    records_t     records;
    logic [63:0]  last_before_reset;
    longint       resets_before;
    int           tries;
    int           packet_records;
    int           last_index;
    int           faults;

    expect_no_reset_drop = 1'b0;
    answer_delay_min_ns = 1000;
    answer_delay_max_ns = 4000;
    trace_frames_on = 1'b1;
    trace_wait_ready(200 * US, ready_after);
    trace_settings(14, 8192, 8192);
    traffic(64, 100);
    churn_percent = 100;

    // captures and resets until one falls right after a decision
    tries = 0;
    decision_gap = -1;
    while (tries < RESET_TRIES && !(decision_gap > 0 && decision_gap <= ENGINE_PERIOD)) begin
      if (tries != 0) begin
        while (dut.u_engine.running !== 1'b1 && $realtime - reset_at < 400 * US) #(1 * US);
        #(5 * US);
      end
      traced_frame.delete();
      trace_arm(arm_from, arm_to);
      #(30 * US + real'(draw(STREAM_HOST) % 80) * 1000.0);
      resets_before = engine_resets;
      packet_record_seen = 1'b0;
      reset_at = $realtime;
      reset_written = 1'b0;
      fork
        begin
          soft_reset(RESET_ENGINE);
          reset_written = 1'b1;
        end
      join_none
      wait (engine_resets != resets_before);
      reset_seen = $realtime;
      decision_gap = packet_record_seen ? reset_seen - last_packet_time : -1;
      last_before_reset = last_packet_record;
      wait (reset_written);
      tries++;
      $display("%t engine reset %0d, write issued at %0.3f us, seen %0.0f ns after the last decision out of the engine: %s",
               $time, tries, reset_at / US, decision_gap / 1000.0, trace_text(trace_record_t'(last_before_reset)));
    end
    if (!(decision_gap > 0 && decision_gap <= ENGINE_PERIOD))
      tb_error($sformatf("none of %0d engine resets fell in the cycle after a decision left the engine", tries));
    #(10 * US);

    // capture read back
    reg_write(REG_TRACE_CONTROL, CONTROL_STOP);
    trace_wait_state(TS_STOPPED, 200 * US, s);
    $display("%t capture stopped: %s", $time, state_text(s));
    if (s.lost != 0 || s.gaps != 0) tb_error($sformatf("records lost around the engine reset: %s", state_text(s)));
    trace_read_all(s.kept, records);
    if (records.size() != s.kept) return;

    drain(300 * US);

    // capture against the frames forwarded
    packet_records = 0;
    last_index = -1;
    faults = 0;
    foreach (records[i]) begin
      trace_record_t r;
      r = trace_record_t'(records[i]);
      if (r.kind != TR_REQUEST && r.kind != TR_RESPONSE) continue;
      packet_records++;
      if (records[i] == last_before_reset) last_index = i;
      faults += check_traced_frame(records[i], i, reset_seen);
    end
    $display("%t %0d request and response records of %0d read back, %0d whose frames were not forwarded", $time,
             packet_records, records.size(), faults);
    if (packet_records < 100)
      tb_error($sformatf("%0d request and response records in the capture, too few for 30 us of line rate",
                         packet_records));
    if (last_index < 0)
      tb_error($sformatf("the last decision before the engine reset is not in the capture: %s",
                         trace_text(trace_record_t'(last_before_reset))));
  endtask

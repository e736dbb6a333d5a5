// ============================================================================
// sdram_controller_tb.sv : SDRAM controller against the SDRAM model
// ============================================================================

`timescale 1ps/1ps

module sdram_controller_tb #(
  parameter int INIT_CYCLES     = 10000,
  parameter int OUTPUT_PS       = 5400,
  parameter int BOARD_PS        = 200,
  parameter int RANDOM_REQUESTS = 400,
  parameter int LOAD_CYCLES     = 60000
);

  localparam int  ROW_RECORDS       = 128;
  localparam int  RING_RECORDS      = 1 << 22;
  localparam real TARGET_EFFICIENCY = 70.0;

  // ==========================================================================
  // Clock, reset and the controller
  // ==========================================================================
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  logic        ready;
  logic        req_valid = 1'b0;
  logic        req_ready;
  logic        req_write = 1'b0;
  logic [21:0] req_record = '0;
  logic [7:0]  req_count = '0;
  logic        wr_take;
  logic [63:0] wr_data = '0;
  logic        rd_valid;
  logic [63:0] rd_data;
  logic        data_cycle;

  logic        sdram_clk;
  logic        sdram_clk_fb;
  logic        sdram_cke;
  logic        sdram_cs_n;
  logic        sdram_ras_n;
  logic        sdram_cas_n;
  logic        sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [1:0]  sdram_dqm;
  wire  [15:0] sdram_dq;

  always #5000 clk = ~clk;

  sdram_controller #(.INIT_CYCLES(INIT_CYCLES)) dut (.*);

  // ==========================================================================
  // Board and SDRAM
  // ==========================================================================
  // The returned clock reaches the controller through a gate, so that a run
  // can stop or pause it while the SDRAM clock keeps running. The gate is
  // changed only while the returned clock is low.
  logic board_clk_fb;
  logic fb_enable = 1'b1;

  assign sdram_clk_fb = board_clk_fb && fb_enable;

  sdram_board #(
    .INIT_NOP_CYCLES (INIT_CYCLES),
    .OUTPUT_PS       (OUTPUT_PS),
    .BOARD_PS        (BOARD_PS)
  ) board (.sdram_clk_fb(board_clk_fb), .*);

  // ==========================================================================
  // Requester
  // ==========================================================================
  typedef struct {
    bit write;
    int record;
    int count;
  } request_t;

  request_t    requests [$];
  logic [63:0] write_queue [$];
  logic [63:0] read_expected [$];
  int          read_record [$];
  logic [63:0] reference [int];

  bit          offering = 1'b0;
  request_t    offered;
  longint      records_accepted = 0;
  longint      records_taken = 0;
  longint      records_read = 0;
  longint      reads_accepted = 0;
  longint      cycle = 0;
  longint      data_cycles = 0;
  longint      busy_cycles = 0;
  int          errors = 0;
  bit          flush = 1'b0;

  function automatic logic [63:0] random_record();
    return {$urandom, $urandom};
  endfunction

  function automatic void error(string text);
    errors++;
    $display("ERROR: %0t %s", $realtime, text);
  endfunction

  logic [63:0] write_value;

  // Requests are offered in order. A write's records are queued when it is
  // offered, so wr_data shows the first of them before it is accepted.
  always @(posedge clk) begin
    cycle++;
    if (data_cycle) data_cycles++;
    if (req_valid || records_taken < records_accepted || read_expected.size() != 0) busy_cycles++;

    // reset rule: nothing moves while the controller is in reset or initializing
    if (!rst_n && (ready || req_ready || wr_take || rd_valid))
      error($sformatf("in reset: ready %b req_ready %b wr_take %b rd_valid %b", ready, req_ready, wr_take, rd_valid));
    if (rst_n && !ready && (req_ready || wr_take || rd_valid))
      error($sformatf("before ready: req_ready %b wr_take %b rd_valid %b", req_ready, wr_take, rd_valid));

    if (flush) begin
      requests.delete();
      write_queue.delete();
      read_expected.delete();
      read_record.delete();
      offering = 1'b0;
      records_taken = records_accepted;
      flush = 1'b0;
    end else begin
      // acceptance
      if (offering && req_valid && req_ready) begin
        offering = 1'b0;
        if (offered.write) begin
          records_accepted += offered.count;
        end else begin
          reads_accepted += offered.count;
          for (int index = 0; index < offered.count; index++) begin
            if (!reference.exists(offered.record + index))
              error($sformatf("read of record %0d, which was never written", offered.record + index));
            read_expected.push_back(reference[offered.record + index]);
            read_record.push_back(offered.record + index);
          end
        end
      end

      // write data
      if (wr_take) begin
        if (write_queue.size() == 0) error("wr_take with no record offered");
        else if (records_taken >= records_accepted) error("wr_take for a request not yet accepted");
        else void'(write_queue.pop_front());
        records_taken++;
      end

      // read data
      if (rd_valid) begin
        if (read_expected.size() == 0) begin
          error($sformatf("rd_valid with no read outstanding, data %h", rd_data));
        end else begin
          if (rd_data !== read_expected[0])
            error($sformatf("record %0d read %h, expected %h", read_record[0], rd_data, read_expected[0]));
          void'(read_expected.pop_front());
          void'(read_record.pop_front());
        end
        records_read++;
      end

      // next offer; a write is entered in the reference when offered, because
      // a later read is accepted only after it
      if (!offering && requests.size() != 0) begin
        offered  = requests.pop_front();
        offering = 1'b1;
        if (offered.write)
          for (int index = 0; index < offered.count; index++) begin
            write_value = random_record();
            write_queue.push_back(write_value);
            reference[offered.record + index] = write_value;
          end
      end
    end

    req_valid  <= offering;
    req_write  <= offered.write;
    req_record <= 22'(offered.record);
    req_count  <= 8'(offered.count);
    wr_data    <= (write_queue.size() != 0) ? write_queue[0] : 64'hDEAD_DEAD_DEAD_DEAD;
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================
  task automatic submit(input bit write, input int record, input int count);
    request_t request;
    if (count < 1 || count > ROW_RECORDS || (record % ROW_RECORDS) + count > ROW_RECORDS)
      $fatal(1, "testbench: bad request %0d + %0d", record, count);
    request.write  = write;
    request.record = record;
    request.count  = count;
    requests.push_back(request);
  endtask

  function automatic bit quiet();
    return requests.size() == 0 && !offering && write_queue.size() == 0 && read_expected.size() == 0;
  endfunction

  task automatic wait_quiet(input string what, input int limit = 200000);
    int waited = 0;
    while (!quiet() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!quiet())
      error($sformatf("%s: not done after %0d cycles (%0d requests queued, offering %b, %0d records to take, %0d to read)",
                      what, limit, requests.size(), offering, write_queue.size(), read_expected.size()));
    repeat (20) @(posedge clk);
  endtask

  // A record of every cycle with data on DQ must match a word at the SDRAM.
  longint mark_data_cycles;
  longint mark_words;

  task automatic mark();
    mark_data_cycles = data_cycles;
    mark_words       = board.model.write_words + board.model.read_words;
  endtask

  task automatic check_data_cycles(input string what);
    longint counted = data_cycles - mark_data_cycles;
    longint words   = board.model.write_words + board.model.read_words - mark_words;
    if (counted != words)
      error($sformatf("%s: data_cycle high in %0d cycles, the SDRAM moved %0d words", what, counted, words));
  endtask

  task automatic wait_ready(input string what);
    int waited = 0;
    while (!ready && waited < INIT_CYCLES + 2000) begin
      @(posedge clk);
      waited++;
    end
    if (!ready) error($sformatf("%s: ready not high %0d cycles after reset", what, waited));
    else $display("%s: ready %0d cycles after reset", what, waited);
    if (waited < INIT_CYCLES) error($sformatf("%s: ready after %0d cycles, before the %0d-cycle wait", what, waited, INIT_CYCLES));
    // The mode register command may still be on its way to the SDRAM. The
    // model checks that no ACTIVE overtakes it.
    waited = 0;
    while (!board.model.init_done && waited < 16) begin
      @(posedge clk);
      waited++;
    end
    if (!board.model.init_done) error($sformatf("%s: the SDRAM saw no initialization 16 cycles after ready", what));
    if (board.model.mode_cas_latency != 3 || board.model.mode_burst_length != 4 || board.model.mode_interleaved || board.model.mode_single_write)
      error($sformatf("%s: mode CAS latency %0d, burst length %0d, interleaved %b, single write %b",
                      what, board.model.mode_cas_latency, board.model.mode_burst_length, board.model.mode_interleaved,
                      board.model.mode_single_write));
  endtask

  // Contents at the SDRAM against the reference, word by word
  task automatic compare_memory(input string what);
    int compared = 0;
    foreach (reference[record]) begin
      logic [23:0] word = 24'(record) << 2;
      for (int part = 0; part < 4; part++) begin
        logic [23:0] address = word + 24'(part);
        logic [15:0] stored = board.model.peek(int'(address[10:9]), int'(address[23:11]), int'(address[8:0]));
        if (stored !== reference[record][16 * part +: 16])
          error($sformatf("%s: record %0d word %0d at bank %0d row %0d column %0d holds %h, expected %h",
                          what, record, part, address[10:9], address[23:11], address[8:0], stored,
                          reference[record][16 * part +: 16]));
      end
      compared++;
    end
    $display("%s: %0d records compared at the SDRAM", what, compared);
  endtask

  // ==========================================================================
  // Scenarios
  // ==========================================================================
  int written_first [$];
  int written_count [$];

  task automatic write_and_note(input int record, input int count);
    submit(1'b1, record, count);
    written_first.push_back(record);
    written_count.push_back(count);
  endtask

  task automatic random_bursts(input int count);
    for (int index = 0; index < count; index++) begin
      int record;
      int length;
      int pick;
      if (written_first.size() == 0 || $urandom_range(99) < 50) begin
        record = $urandom_range(RING_RECORDS - 1);
        length = 1 + $urandom_range(ROW_RECORDS - 1 - record % ROW_RECORDS);
        write_and_note(record, length);
      end else begin
        pick   = $urandom_range(written_first.size() - 1);
        record = written_first[pick] + $urandom_range(written_count[pick] - 1);
        length = 1 + $urandom_range(written_first[pick] + written_count[pick] - 1 - record);
        submit(1'b0, record, length);
      end
      if ($urandom_range(99) < 10) wait_quiet("random bursts");
    end
    wait_quiet("random bursts");
  endtask

  task automatic row_ends();
    // whole rows across every bank and the top of the ring
    for (int row = 0; row < 9; row++) write_and_note(ROW_RECORDS * (1000 + row), ROW_RECORDS);
    write_and_note(RING_RECORDS - ROW_RECORDS, ROW_RECORDS);
    for (int row = 0; row < 9; row++) submit(1'b0, ROW_RECORDS * (1000 + row), ROW_RECORDS);
    submit(1'b0, RING_RECORDS - ROW_RECORDS, ROW_RECORDS);
    wait_quiet("whole rows");

    // bursts ending at a row end, then the next row
    for (int row = 0; row < 8; row++) begin
      write_and_note(ROW_RECORDS * (3000 + row) + 120, 8);
      write_and_note(ROW_RECORDS * (3001 + row), 1 + row);
    end
    for (int row = 0; row < 8; row++) begin
      submit(1'b0, ROW_RECORDS * (3000 + row) + 127, 1);
      submit(1'b0, ROW_RECORDS * (3001 + row), 1);
    end
    wait_quiet("row ends");

    // same bank, another row; then a read from each bank in turn
    write_and_note(ROW_RECORDS * 5000, 4);
    write_and_note(ROW_RECORDS * 5004, 4);
    write_and_note(ROW_RECORDS * 5000 + 64, 4);
    for (int bank = 0; bank < 4; bank++) submit(1'b0, ROW_RECORDS * (1000 + bank) + 3 * bank, 2);
    submit(1'b0, ROW_RECORDS * 5004, 4);
    submit(1'b0, ROW_RECORDS * 5000, 4);
    submit(1'b0, ROW_RECORDS * 5000 + 64, 4);
    wait_quiet("bank changes");
  endtask

  // Sequential bursts as the ring writer issues them; efficiency is the data
  // cycles over the cycles in which the requester had records waiting.
  task automatic sustained(input bit write, input int burst, input int first_record, input int limit,
                           output real efficiency);
    longint data_start = data_cycles;
    longint busy_start = busy_cycles;
    longint refresh_start = board.model.refresh_count;
    longint start = cycle;
    int     record = first_record;

    mark();
    while (cycle - start < LOAD_CYCLES) begin
      while (requests.size() < 4) begin
        if (write) write_and_note(record, burst);
        else       submit(1'b0, first_record + (record - first_record) % limit, burst);
        record += burst;
      end
      @(posedge clk);
    end
    wait_quiet("sustained load");
    check_data_cycles("sustained load");
    efficiency = 100.0 * real'(data_cycles - data_start) / real'(busy_cycles - busy_start);
    $display("sustained %s, bursts of %0d: %0d records, efficiency %.1f %% (data cycles %0d / busy cycles %0d), %0d refreshes, longest refresh interval %0d cycles",
             write ? "write" : "read", burst, record - first_record, efficiency, data_cycles - data_start,
             busy_cycles - busy_start, board.model.refresh_count - refresh_start, board.model.refresh_interval_max);
  endtask

  // Reset in mid-burst, with a request offered through the reset and in the
  // first cycle after it ends.
  task automatic reset_in_burst(input bit write, input int after_records);
    longint target = write ? records_taken + after_records : records_read + after_records;
    int     waited = 0;

    if (!write) begin
      write_and_note(ROW_RECORDS * 7000, ROW_RECORDS);
      wait_quiet("reset set-up");
      submit(1'b0, ROW_RECORDS * 7000, ROW_RECORDS);
    end else begin
      write_and_note(ROW_RECORDS * 7001, ROW_RECORDS);
    end
    while ((write ? records_taken : records_read) < target && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 20000) error("reset set-up: burst did not start");

    // asynchronous assertion away from the SDRAM clock edge
    #1000;
    rst_n = 1'b0;
    board.model.controller_reset();
    flush = 1'b1;
    reference.delete();
    written_first.delete();
    written_count.delete();
    @(posedge clk);
    #1000;
    write_and_note(ROW_RECORDS * 7002 + 5, 20);
    repeat (30) @(posedge clk);
    if (!req_valid) error("testbench: no request offered in reset");
    rst_n <= 1'b1;
    board.model.begin_init();
    @(posedge clk);
    if (ready || req_ready) error("first cycle after reset: ready or req_ready high");
    wait_ready(write ? "reset in a write burst" : "reset in a read burst");
    submit(1'b0, ROW_RECORDS * 7002 + 5, 20);
    wait_quiet("request offered through the reset");
  endtask

  // ==========================================================================
  // Returned clock loss
  // ==========================================================================
  // Bounds of specification section 19.6, in clk_sdram cycles
  localparam int LOSS_BOUND    = 11;
  localparam int RESTART_BOUND = 100;

  realtime last_returned_edge = 0;
  bit      watch_pins = 1'b0;
  longint  pin_changes = 0;
  int      off_edge_changes = 0;

  always @(posedge sdram_clk_fb) last_returned_edge = $realtime;

  // Every change of a registered command pin falls on a returned edge. CS#
  // may also rise through the preset of a lost clock.
  function automatic void pin_changed(string pins);
    if (!watch_pins) return;
    pin_changes++;
    if ($realtime != last_returned_edge) begin
      off_edge_changes++;
      if (off_edge_changes <= 5)
        $display("ERROR: %0t %s changed %0t after the last returned edge", $realtime, pins,
                 $realtime - last_returned_edge);
    end
  endfunction

  always @(sdram_cke or sdram_ras_n or sdram_cas_n or sdram_we_n or sdram_ba or sdram_a or sdram_dqm)
    pin_changed("CKE, command, address or DQM");
  always @(sdram_cs_n)
    if (!(sdram_cs_n && dut.u_phy.deselect_pin_q)) pin_changed("CS#");

  // A loss drops the requests and read words in flight and the contents,
  // as a reset does
  task automatic drop_all();
    board.model.controller_reset();
    flush = 1'b1;
    reference.delete();
    written_first.delete();
    written_count.delete();
    @(posedge clk);
  endtask

  task automatic gate_returned_clock(input bit enable);
    @(negedge board_clk_fb);
    fb_enable = enable;
  endtask

  // Cycles from a time to the fall of ready, or -1
  task automatic wait_ready_low(input realtime since, input int limit, output int cycles);
    int waited = 0;
    while (ready && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    cycles = ready ? -1 : int'($ceil(($realtime - since) / 10000.0));
  endtask

  // SDRAM edges that take a command with CS# low after a time
  int frozen_edges;

  task automatic count_frozen(input realtime since);
    frozen_edges = 0;
    repeat (40) begin
      @(posedge board.board_clk);
      if ($realtime > since + 10000.0 && board.board_cs_n === 1'b0) frozen_edges++;
    end
  endtask

  task automatic set_up_burst(input int kind, input int base);
    longint target;
    int     waited = 0;
    if (kind == 2) begin
      write_and_note(base, ROW_RECORDS);
      wait_quiet("loss set-up");
      submit(1'b0, base, ROW_RECORDS);
      target = records_read + 30;
    end else if (kind == 1) begin
      write_and_note(base, ROW_RECORDS);
      target = records_taken + 30;
    end else begin
      wait_quiet("loss set-up");
      repeat (50) @(posedge clk);
      return;
    end
    while ((kind == 2 ? records_read : records_taken) < target && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 20000) error("loss set-up: burst did not start");
  endtask

  // Data written and read back once ready again
  task automatic check_after_restart(input string name, input realtime since);
    int waited = 0;
    int cycles;
    while (!ready && waited < INIT_CYCLES + 2000) begin
      @(posedge clk);
      waited++;
    end
    cycles = int'($ceil(($realtime - since) / 10000.0));
    if (!ready) error($sformatf("%s: ready not back %0d cycles after the clock", name, waited));
    else if (cycles > INIT_CYCLES + RESTART_BOUND)
      error($sformatf("%s: ready INIT_CYCLES + %0d cycles after the clock, bound %0d", name, cycles - INIT_CYCLES,
                      RESTART_BOUND));
    waited = 0;
    while (!board.model.init_done && waited < 16) begin
      @(posedge clk);
      waited++;
    end
    if (!board.model.init_done) error($sformatf("%s: no initialization seen after the restart", name));
    write_and_note(ROW_RECORDS * 7300, 24);
    write_and_note(ROW_RECORDS * 7301 + 100, 28);
    submit(1'b0, ROW_RECORDS * 7300, 24);
    submit(1'b0, ROW_RECORDS * 7301 + 100, 28);
    wait_quiet({name, ": after the restart"});
    compare_memory({name, ": after the restart"});
    $display("%s: ready INIT_CYCLES + %0d cycles after the clock came back", name, cycles - INIT_CYCLES);
  endtask

  // Stop in idle (0), a write (1) or a read (2)
  task automatic stop_case(input int kind);
    string   name = kind == 0 ? "stop_idle" : kind == 1 ? "stop_in_write" : "stop_in_read";
    realtime stopped_at;
    realtime restart_at;
    int      ready_cycles;
    int      violations_before;
    set_up_burst(kind, ROW_RECORDS * (7200 + kind));
    violations_before = board.model.violations;
    gate_returned_clock(1'b0);
    stopped_at = last_returned_edge;
    fork
      count_frozen(stopped_at);
      wait_ready_low(stopped_at, 100, ready_cycles);
    join
    drop_all();
    if (ready_cycles < 0) error($sformatf("%s: ready still high", name));
    else if (ready_cycles > LOSS_BOUND)
      error($sformatf("%s: ready low %0d cycles after the last returned edge, bound %0d", name, ready_cycles,
                      LOSS_BOUND));
    if (frozen_edges > LOSS_BOUND)
      error($sformatf("%s: %0d SDRAM edges took the frozen command, bound %0d", name, frozen_edges, LOSS_BOUND));
    repeat (200) @(posedge clk);
    if (ready) error($sformatf("%s: ready while the clock is stopped", name));
    if (sdram_cs_n !== 1'b1) error($sformatf("%s: CS# %b while the clock is stopped", name, sdram_cs_n));
    $display("%s: ready low %0d cycles after the last returned edge, %0d SDRAM edges with CS# low, %0d model reports at the stop",
             name, ready_cycles, frozen_edges, board.model.violations - violations_before);
    gate_returned_clock(1'b1);
    restart_at = $realtime;
    board.model.begin_init();
    check_after_restart(name, restart_at);
  endtask

  // Stop while the SDRAM initializes after a reset
  task automatic stop_in_init();
    realtime restart_at;
    #1000;
    rst_n = 1'b0;
    board.model.controller_reset();
    flush = 1'b1;
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    board.model.begin_init();
    repeat (INIT_CYCLES / 2) @(posedge clk);
    gate_returned_clock(1'b0);
    repeat (300) @(posedge clk);
    if (ready) error("stop_in_init: ready while the clock is stopped");
    gate_returned_clock(1'b1);
    restart_at = $realtime;
    board.model.begin_init();
    check_after_restart("stop_in_init", restart_at);
  endtask

  // clk_sdram reset while the clock is stopped: ready stays low until the
  // clock comes back
  task automatic reset_while_stopped();
    realtime restart_at;
    int      ready_cycles;
    set_up_burst(0, 0);
    gate_returned_clock(1'b0);
    wait_ready_low(last_returned_edge, 100, ready_cycles);
    drop_all();
    #3000;
    rst_n = 1'b0;
    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
    repeat (500) @(posedge clk);
    if (ready) error("reset_while_stopped: ready with the clock stopped");
    gate_returned_clock(1'b1);
    restart_at = $realtime;
    board.model.begin_init();
    check_after_restart("reset_while_stopped", restart_at);
  endtask

  // Pause of a number of returned cycles in a read burst
  task automatic pause_case(input int cycles, input bit expect_detected);
    string   name = $sformatf("pause_%0d", cycles);
    realtime paused_at;
    int      ready_cycles;
    int      errors_before = errors;
    set_up_burst(2, ROW_RECORDS * (7400 + cycles));
    gate_returned_clock(1'b0);
    paused_at = last_returned_edge;
    repeat (cycles) @(negedge board_clk_fb);
    fb_enable = 1'b1;
    wait_ready_low(paused_at, 60, ready_cycles);
    if (ready_cycles < 0) begin
        wait_quiet({name, ": undetected"});
      $display("%s: not detected, %0d errors in the read burst", name, errors - errors_before);
      if (expect_detected) error($sformatf("%s: pause not detected", name));
      return;
    end
    drop_all();
    board.model.begin_init();
    $display("%s: detected, ready low %0d cycles after the last returned edge before it", name, ready_cycles);
    if (!expect_detected) error($sformatf("%s: detected", name));
    check_after_restart(name, $realtime);
  endtask

  // Commands decided before a short reset still reach the SDRAM after it
  // ends, so its initialization is taken to start when it sees CKE low
  task automatic wait_pins_reset(input string what);
    int waited = 0;
    while (board.board_cke !== 1'b0 && waited < 50) begin
      @(posedge board.board_clk);
      waited++;
    end
    if (board.board_cke !== 1'b0) error($sformatf("%s: CKE still high at the SDRAM", what));
  endtask

  // Resets at random phases with requests in flight
  task automatic random_resets(input int count);
    for (int index = 0; index < count; index++) begin
      for (int burst = 0; burst < 6; burst++) begin
        int record = ROW_RECORDS * $urandom_range(8000, 8999) + $urandom_range(100);
        write_and_note(record, 1 + $urandom_range(26));
        if ($urandom_range(1)) submit(1'b0, record, 1);
      end
      repeat ($urandom_range(400)) @(posedge clk);
      #($urandom_range(9999));
      rst_n = 1'b0;
      board.model.controller_reset();
      flush = 1'b1;
      reference.delete();
      written_first.delete();
      written_count.delete();
      repeat (1 + $urandom_range(40)) @(posedge clk);
      #($urandom_range(9999));
      rst_n = 1'b1;
      wait_pins_reset($sformatf("random reset %0d", index));
      board.model.begin_init();
      wait_ready($sformatf("random reset %0d", index));
    end
    wait_quiet("random resets");
  endtask

  task automatic clock_loss_sequence();
    watch_pins = 1'b1;
    write_and_note(0, 16);
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    board.model.begin_init();
    wait_ready("initialization");
    submit(1'b0, 0, 16);
    wait_quiet("first request");

    if ($test$plusargs("pause_one")) begin
      pause_case(1, 1'b1);
    end else begin
      random_resets(40);
      for (int kind = 0; kind < 3; kind++) stop_case(kind);
      stop_in_init();
      reset_while_stopped();
      for (int cycles = 2; cycles <= 12; cycles++) pause_case(cycles, 1'b1);
    end

    board.model.report();
    if (off_edge_changes != 0) error($sformatf("%0d pin changes off a returned edge", off_edge_changes));
    $display("sdram_controller_tb: returned clock loss, %0d pin changes, %0d off a returned edge, %0d SDRAM reports, %0d errors",
             pin_changes, off_edge_changes, board.model.violations, errors);
    if (errors != 0) begin
      $display("FAIL");
      $fatal(1);
    end
    $display("PASS");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    int  seed = 1;
    real write_efficiency;
    real short_efficiency;
    real read_efficiency;

    if ($value$plusargs("seed=%d", seed)) ;
    void'($urandom(seed));
    if ($test$plusargs("clock_loss") || $test$plusargs("pause_one")) begin
      clock_loss_sequence();
      $finish;
    end

    // initialization, with a request offered from the start
    write_and_note(0, 16);
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    board.model.begin_init();
    wait_ready("initialization");
    submit(1'b0, 0, 16);
    wait_quiet("first request");

    mark();
    random_bursts(RANDOM_REQUESTS);
    row_ends();
    check_data_cycles("random bursts and row ends");
    if (board.model.unwritten_reads != 0) error($sformatf("%0d reads of SDRAM words never written", board.model.unwritten_reads));

    sustained(1'b1, ROW_RECORDS, ROW_RECORDS * 10000, RING_RECORDS, write_efficiency);
    sustained(1'b1, 16, ROW_RECORDS * 20000, RING_RECORDS, short_efficiency);
    sustained(1'b0, ROW_RECORDS, ROW_RECORDS * 10000, ROW_RECORDS * 100, read_efficiency);
    compare_memory("before the resets");

    reset_in_burst(1'b1, 40);
    reset_in_burst(1'b0, 70);

    compare_memory("after the resets");

    board.model.report();
    if (board.model.violations != 0) error($sformatf("%0d SDRAM violations", board.model.violations));
    if (board.contention_cycles != 0) error($sformatf("DQ driven from both ends in %0d cycles", board.contention_cycles));
    if (write_efficiency < TARGET_EFFICIENCY)
      error($sformatf("write efficiency %.1f %% below %.0f %%", write_efficiency, TARGET_EFFICIENCY));

    $display("sdram_controller_tb: %0d records written, %0d read, write efficiency %.1f %% (bursts of 128), %.1f %% (bursts of 16), read %.1f %%, target %.0f %%, %0d SDRAM violations, %0d errors",
             records_taken, records_read, write_efficiency, short_efficiency, read_efficiency,
             TARGET_EFFICIENCY, board.model.violations, errors);
    if (errors != 0) begin
      $display("FAIL");
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #20ms;
    $display("ERROR: time limit");
    $display("FAIL");
    $fatal(1);
  end

endmodule

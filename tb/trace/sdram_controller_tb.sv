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
  sdram_board #(
    .INIT_NOP_CYCLES (INIT_CYCLES),
    .OUTPUT_PS       (OUTPUT_PS),
    .BOARD_PS        (BOARD_PS)
  ) board (.*);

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
  // Sequence
  // ==========================================================================
  initial begin
    int  seed = 1;
    real write_efficiency;
    real short_efficiency;
    real read_efficiency;

    if ($value$plusargs("seed=%d", seed)) ;
    void'($urandom(seed));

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

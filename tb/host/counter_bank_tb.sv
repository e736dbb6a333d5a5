// ============================================================================
// counter_bank_tb.sv : port counter bank at full event rates
// ============================================================================

`timescale 1ps/1ps

module counter_bank_tb;

  import rpc_pkg::*;

  localparam int FIELDS = 16;
  localparam int WORDS  = PORTS * FIELDS;

  localparam int F_RX_FRAMES     = 0;
  localparam int F_RX_BYTES      = 1;
  localparam int F_RX_FCS_ERRORS = 2;
  localparam int F_RX_RUNTS      = 3;
  localparam int F_RX_CUT        = 4;
  localparam int F_RX_RPC        = 5;
  localparam int F_RX_OTHER      = 6;
  localparam int F_DROP_FIRST    = 7;
  localparam int F_DROP_LAST     = 11;
  localparam int F_TX_FRAMES     = 12;
  localparam int F_TX_BYTES      = 13;
  localparam int F_PAUSE_SENT    = 14;
  localparam int F_PAUSE_RECEIVED = 15;

  // Cycles from the first request cycle at the bank, or from the first cycle
  // after a reset if that is later, to read_done
  localparam longint LATENCY_MAX = 134;

  // --------------------------------------------------------------------------
  // Clock, reset and device under test
  // --------------------------------------------------------------------------
  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #4000 clk = ~clk;

  logic [PORTS-1:0]       rx_frames_add      = '0;
  logic [PORTS-1:0][10:0] rx_bytes_add       = '0;
  logic [PORTS-1:0]       rx_fcs_errors_add  = '0;
  logic [PORTS-1:0][1:0]  rx_runts_add       = '0;
  logic [PORTS-1:0][1:0]  rx_cut_add         = '0;
  logic [PORTS-1:0]       tx_frames_add      = '0;
  logic [PORTS-1:0][10:0] tx_bytes_add       = '0;
  logic [PORTS-1:0]       pause_sent_add     = '0;
  logic [PORTS-1:0]       pause_received_add = '0;
  logic                   rx_counted         = 1'b0;
  logic [2:0]             rx_counted_port    = '0;
  logic                   rx_counted_rpc     = 1'b0;
  logic                   drop_counted       = 1'b0;
  logic [2:0]             drop_counted_port  = '0;
  drop_cause_t            drop_counted_cause = DROP_NONE;
  logic                   read_request       = 1'b0;
  logic [6:0]             read_index         = '0;
  logic                   read_done;
  logic [31:0]            read_data;

  logic [PORTS-1:0]       port_rst_n;

  assign port_rst_n = {PORTS{rst_n}};

  counter_bank dut (.*);

  // --------------------------------------------------------------------------
  // Check bookkeeping
  // --------------------------------------------------------------------------
  int checks = 0;
  int errors = 0;

  function automatic void check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 30) $display("%0t ERROR %s", $time, what);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Event sources
  // --------------------------------------------------------------------------
  // Each port's receive and transmit byte streams are modelled as frames of
  // one byte a cycle, ended by a status cycle that carries the frame length,
  // so the byte fields see exactly the rate the pending counts are sized for.
  typedef enum int {
    MODE_QUIET,    // no events
    MODE_FULL,     // every field at its highest rate
    MODE_RANDOM    // each field at a random rate
  } mode_t;

  // A read must return one of the counts from the edge that ends the first
  // request cycle up to read_done.
  bit          pending_read  = 1'b0;
  int          read_port;
  int          read_field;
  logic [31:0] read_window [$];
  longint      read_start;
  logic [31:0] read_value;
  int          reads_done    = 0;
  longint      latency_max_seen = 0;

  mode_t       mode          = MODE_QUIET;
  int unsigned rate_percent  = 50;
  int          hot_port      = 0;
  int unsigned frame_left [PORTS][2];
  int unsigned frame_size [PORTS][2];
  int unsigned amount [PORTS][FIELDS];
  logic [31:0] model_count [PORTS][FIELDS];
  longint      cycle = 0;
  longint      reset_end = 0;

  function automatic int unsigned draw_frame_size();
    case ($urandom_range(0, 3))
      0:       return 2047;
      1:       return $urandom_range(1, 8);
      default: return $urandom_range(1, 2047);
    endcase
  endfunction

  function automatic bit chance();
    return mode == MODE_FULL || $urandom_range(0, 99) < rate_percent;
  endfunction

  function automatic void draw_events();
    foreach (amount[p, f]) amount[p][f] = 0;
    if (mode == MODE_QUIET) return;

    for (int p = 0; p < PORTS; p++) begin
      // byte streams
      for (int k = 0; k < 2; k++) begin
        if (frame_left[p][k] == 0) begin
          amount[p][k == 0 ? F_RX_BYTES : F_TX_BYTES] = frame_size[p][k];
          frame_size[p][k] = draw_frame_size();
          frame_left[p][k] = frame_size[p][k];
        end else begin
          frame_left[p][k]--;
        end
      end

      if (chance()) amount[p][F_RX_FRAMES]      = 1;
      if (chance()) amount[p][F_RX_FCS_ERRORS]  = 1;
      if (chance()) amount[p][F_RX_RUNTS]       = mode == MODE_FULL ? 2 : $urandom_range(1, 2);
      if (chance()) amount[p][F_RX_CUT]         = mode == MODE_FULL ? 3 : $urandom_range(1, 3);
      if (chance()) amount[p][F_TX_FRAMES]      = 1;
      if (chance()) amount[p][F_PAUSE_SENT]     = 1;
      if (chance()) amount[p][F_PAUSE_RECEIVED] = 1;
    end

    // one frame decision and one drop a cycle, on the hot port in full mode
    if (chance()) begin
      int p = (mode == MODE_FULL) ? hot_port : $urandom_range(0, PORTS - 1);
      amount[p][$urandom_range(F_RX_RPC, F_RX_OTHER)] = 1;
    end
    if (chance()) begin
      int p = (mode == MODE_FULL) ? hot_port : $urandom_range(0, PORTS - 1);
      amount[p][$urandom_range(F_DROP_FIRST, F_DROP_LAST)] = 1;
    end
  endfunction

  localparam drop_cause_t FIELD_CAUSE [5] = '{DROP_NOT_RPC, DROP_NO_WORKER, DROP_PORT_DOWN,
                                              DROP_HEADROOM, DROP_RESET};

  // Inputs change just after the edge. The model counts an input at the edge
  // that presents it to the bank.
  always @(posedge clk) begin
    cycle <= cycle + 1;

    for (int p = 0; p < PORTS; p++)
      for (int f = 0; f < FIELDS; f++)
        if (!rst_n) model_count[p][f] = '0;
        else        model_count[p][f] = model_count[p][f] + 32'(amount[p][f]);
    if (!rst_n) reset_end = cycle + 1;

    // read answers
    if (!rst_n) check(!read_done, "read_done while in reset");
    if (read_done) check(pending_read, "read_done without a request");
    if (pending_read) begin
      // a reset clears every count, so the answer must come after it
      if (!rst_n) read_window.delete();
      read_window.push_back(model_count[read_port][read_field]);
      if (read_done) begin
        bit     found;
        longint limit;
        found = 1'b0;
        limit = ((reset_end > read_start) ? reset_end : read_start) + LATENCY_MAX;
        foreach (read_window[i]) if (read_window[i] == read_data) found = 1'b1;
        check(found, $sformatf("port %0d field %0d read %0d, counts in the read window %0d to %0d",
                               read_port, read_field, read_data, read_window[0], read_window[$]));
        check(cycle <= limit, $sformatf("read answered %0d cycles after its request, %0d after reset",
                                        cycle - read_start, cycle - reset_end));
        if (reset_end < read_start && cycle - read_start > latency_max_seen)
          latency_max_seen = cycle - read_start;
        read_value   = read_data;
        pending_read = 1'b0;
        reads_done++;
      end
    end

    draw_events();

    #1;
    if (!pending_read) read_request = 1'b0;
    rx_counted   = 1'b0;
    drop_counted = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      rx_frames_add[p]      = amount[p][F_RX_FRAMES] != 0;
      rx_bytes_add[p]       = 11'(amount[p][F_RX_BYTES]);
      rx_fcs_errors_add[p]  = amount[p][F_RX_FCS_ERRORS] != 0;
      rx_runts_add[p]       = 2'(amount[p][F_RX_RUNTS]);
      rx_cut_add[p]         = 2'(amount[p][F_RX_CUT]);
      tx_frames_add[p]      = amount[p][F_TX_FRAMES] != 0;
      tx_bytes_add[p]       = 11'(amount[p][F_TX_BYTES]);
      pause_sent_add[p]     = amount[p][F_PAUSE_SENT] != 0;
      pause_received_add[p] = amount[p][F_PAUSE_RECEIVED] != 0;
      if (amount[p][F_RX_RPC] != 0 || amount[p][F_RX_OTHER] != 0) begin
        rx_counted      = 1'b1;
        rx_counted_port = 3'(p);
        rx_counted_rpc  = amount[p][F_RX_RPC] != 0;
      end
      for (int f = F_DROP_FIRST; f <= F_DROP_LAST; f++) begin
        if (amount[p][f] != 0) begin
          drop_counted       = 1'b1;
          drop_counted_port  = 3'(p);
          drop_counted_cause = FIELD_CAUSE[f - F_DROP_FIRST];
        end
      end
    end

    // a frame freed as errored is counted nowhere
    if (!drop_counted && mode != MODE_QUIET && $urandom_range(0, 3) == 0) begin
      drop_counted       = 1'b1;
      drop_counted_port  = 3'($urandom_range(0, PORTS - 1));
      drop_counted_cause = DROP_ERRORED;
    end
  end

  // --------------------------------------------------------------------------
  // Reads
  // --------------------------------------------------------------------------
  // A request is raised just after an edge, so the first window value is the
  // count at the edge that ends its first cycle.
  task automatic read_start_now(input int port, input int field);
    #2;
    read_port    = port;
    read_field   = field;
    read_index   = 7'(port * FIELDS + field);
    read_request = 1'b1;
    read_start   = cycle;
    read_window.delete();
    pending_read = 1'b1;
  endtask

  task automatic read_start_at(input int port, input int field);
    @(posedge clk);
    read_start_now(port, field);
  endtask

  task automatic read_counter(input int port, input int field, output logic [31:0] value);
    read_start_at(port, field);
    while (pending_read) @(posedge clk);
    #2;
    value = read_value;
  endtask

  task automatic read_check(input int port, input int field);
    logic [31:0] value;
    read_counter(port, field, value);
  endtask

  task automatic settle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic reset_pulse(input int cycles);
    @(posedge clk);
    #3 rst_n = 1'b0;
    settle(cycles);
    #1 rst_n = 1'b1;
  endtask

  task automatic exact_pass(input string what);
    logic [31:0] value;
    mode = MODE_QUIET;
    settle(300);
    for (int p = 0; p < PORTS; p++)
      for (int f = 0; f < FIELDS; f++) begin
        read_counter(p, f, value);
        check(value == model_count[p][f], $sformatf("%s: port %0d field %0d is %0d, expected %0d",
                                                   what, p, f, value, model_count[p][f]));
      end
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------
  task automatic test_full_rate();
    // every field at its highest rate for many scanner rounds
    mode = MODE_FULL;
    for (int round = 0; round < 40; round++) begin
      hot_port = round % PORTS;
      for (int i = 0; i < 4; i++) read_check($urandom_range(0, PORTS - 1), $urandom_range(0, FIELDS - 1));
    end
    exact_pass("full rate");
  endtask

  task automatic test_random_rate();
    mode = MODE_RANDOM;
    for (int i = 0; i < 300; i++) begin
      rate_percent = $urandom_range(0, 100);
      read_check($urandom_range(0, PORTS - 1), $urandom_range(0, FIELDS - 1));
      if ($urandom_range(0, 3) == 0) settle($urandom_range(0, 200));
    end
    exact_pass("random rate");
  endtask

  // Requests raised when the scanner is at their counter or one before it.
  // A visit in the first request cycle is too early to answer.
  task automatic test_aligned();
    mode = MODE_FULL;
    for (int i = 0; i < 200; i++) begin
      int index;
      @(posedge clk);
      #2;
      index = (int'(dut.scan_q) + i % 2) % WORDS;
      read_start_now(index / FIELDS, index % FIELDS);
      while (pending_read) @(posedge clk);
    end
    exact_pass("aligned");
  endtask

  task automatic test_back_to_back();
    // requests with one idle cycle between them, every counter in scan order
    mode = MODE_FULL;
    for (int i = 0; i < WORDS; i++) read_check(i / FIELDS, i % FIELDS);
    exact_pass("back to back");
  endtask

  task automatic test_wrap();
    // Counters placed up to 4,096 below 2^32, written while the scanner is
    // far away. The low 12 bits are kept, because a visit relies on them.
    mode = MODE_QUIET;
    settle(300);
    for (int i = 0; i < WORDS; i += 3) begin
      logic [31:0] start;
      wait (dut.scan_q == 7'(i + 40));
      #1;
      start = {20'hF_FFFF, dut.memory[i][11:0]};
      dut.memory[i] = start;
      model_count[i / FIELDS][i % FIELDS] = start;
    end
    settle(300);
    mode = MODE_FULL;
    settle(8000);
    exact_pass("wrap");
    for (int i = 0; i < WORDS; i += 3)
      if (i % FIELDS < F_RX_RPC || i % FIELDS > F_DROP_LAST)
        check(model_count[i / FIELDS][i % FIELDS] < 32'h8000_0000, $sformatf("counter %0d did not wrap", i));
  endtask

  task automatic test_resets();
    mode = MODE_RANDOM;
    rate_percent = 70;

    // a request made during reset is answered after it
    @(posedge clk);
    #3 rst_n = 1'b0;
    fork
      read_check(4, F_RX_BYTES);
      begin settle(50); #1 rst_n = 1'b1; end
    join

    // a request in the first cycle after the reset ends
    for (int i = 0; i < 8; i++) begin
      @(posedge clk);
      #3 rst_n = 1'b0;
      settle($urandom_range(1, 20));
      #1 rst_n = 1'b1;
      read_start_now($urandom_range(0, PORTS - 1), $urandom_range(0, FIELDS - 1));
      check(read_start == reset_end, $sformatf("request in cycle %0d, reset ended in %0d", read_start, reset_end));
      while (pending_read) @(posedge clk);
    end

    // requests in the clear pass and resets in mid-read
    for (int i = 0; i < 20; i++) begin
      fork
        read_check($urandom_range(0, PORTS - 1), $urandom_range(0, FIELDS - 1));
        begin
          settle($urandom_range(0, 200));
          if ($urandom_range(0, 1) == 0) reset_pulse($urandom_range(1, 10));
        end
      join
    end
    exact_pass("after resets");
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    foreach (frame_left[p, k]) begin
      frame_size[p][k] = draw_frame_size();
      frame_left[p][k] = frame_size[p][k];
    end
    foreach (amount[p, f]) amount[p][f] = 0;
    settle(10);
    #1 rst_n = 1'b1;

    test_full_rate();
    test_random_rate();
    test_aligned();
    test_back_to_back();
    test_wrap();
    test_resets();

    check(latency_max_seen == LATENCY_MAX, $sformatf("longest wait %0d cycles, bound %0d",
                                                     latency_max_seen, LATENCY_MAX));
    $display("counter_bank_tb: seed %0d, %0d reads, longest wait %0d cycles, %0d checks, %0d errors",
             seed, reads_done, latency_max_seen, checks, errors);
    if (errors != 0 || reads_done < 1000) $fatal(1, "counter_bank_tb: FAIL");
    $display("counter_bank_tb: PASS");
    $finish;
  end

  initial begin
    #2_000_000_000;
    $fatal(1, "counter_bank_tb: FAIL, simulation time limit");
  end

endmodule

// ============================================================================
// trace_capture_tb.sv : trace capture, controller and SDRAM model
// ============================================================================

`timescale 1ps/1ps

module trace_capture_tb
  import rpc_pkg::*;
#(
  parameter int INIT_CYCLES = 2000,
  parameter int BOARD_PS    = 200
);

  // register indexes within 0x0380
  localparam int REG_CONTROL        = 'h0;
  localparam int REG_STATUS         = 'h1;
  localparam int REG_PRE            = 'h2;
  localparam int REG_POST           = 'h3;
  localparam int REG_RING_LOG2      = 'h4;
  localparam int REG_TRIGGER_ENABLE = 'h5;
  localparam int REG_WRITE_COUNT    = 'h6;
  localparam int REG_TRIGGER_POS    = 'h7;
  localparam int REG_KEPT           = 'h8;
  localparam int REG_LOST           = 'h9;
  localparam int REG_GAPS           = 'hA;
  localparam int REG_DATA_CYCLES    = 'hB;
  localparam int REG_BUSY_CYCLES    = 'hC;
  localparam int REG_TEST           = 'hD;

  localparam int CONTROL_ARM     = 1;
  localparam int CONTROL_TRIGGER = 2;
  localparam int CONTROL_STOP    = 4;

  localparam int STATE_IDLE      = 0;
  localparam int STATE_ARMED     = 1;
  localparam int STATE_TRIGGERED = 2;
  localparam int STATE_STOPPED   = 3;

  localparam int STATUS_DONE = 0;
  localparam int STATUS_BAD  = 2;
  localparam int STATUS_BUSY = 5;

  localparam logic [3:0] KIND_GAP  = 4'd6;
  localparam logic [3:0] KIND_FILL = 4'd7;

  localparam int SLACK = 8;
  localparam real TARGET_EFFICIENCY = 70.0;

  // Record path figures of specification section 18.1
  localparam real FRAME_NS         = 80.0;
  localparam real ROW_OPEN_PER_NS  = 0.025;
  localparam real SUSTAINED_PER_NS = 0.025 * (780.0 - 16.0) / 780.0;
  localparam int  RECORD_FIFO      = 16;
  localparam int  ABSORBED         = 512 + RECORD_FIFO;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic engine_clk = 1'b0;
  logic sdram_clk_in = 1'b0;
  logic sys_clk = 1'b0;
  logic engine_rst_n = 1'b0;
  logic sdram_rst_n = 1'b0;
  logic sys_rst_n = 1'b0;

  initial begin
    #3100;
    forever #10000 engine_clk = ~engine_clk;
  end
  initial forever #5000 sdram_clk_in = ~sdram_clk_in;
  initial begin
    #1700;
    forever #4000 sys_clk = ~sys_clk;
  end

  // ==========================================================================
  // Trace capture, controller and SDRAM
  // ==========================================================================
  logic          trace_valid = 1'b0;
  trace_record_t trace = '0;
  logic          trigger_pin = 1'b0;

  logic          memory_ready;
  logic          memory_req_valid;
  logic          memory_req_ready;
  logic          memory_req_write;
  logic [21:0]   memory_req_record;
  logic [7:0]    memory_req_count;
  logic          memory_wr_take;
  logic [63:0]   memory_wr_data;
  logic          memory_rd_valid;
  logic [63:0]   memory_rd_data;
  logic          memory_data_cycle;

  logic          reg_request = 1'b0;
  logic          reg_write = 1'b0;
  logic [3:0]    reg_index = '0;
  logic [31:0]   reg_wdata = '0;
  logic          reg_done;
  logic [31:0]   reg_rdata;
  logic          read_request = 1'b0;
  logic [31:0]   read_first = '0;
  logic [31:0]   read_count = '0;
  logic          read_done;
  logic [7:0]    read_status;
  logic          record_valid;
  logic [63:0]   record_data;
  logic          record_ready = 1'b0;
  logic          read_cancel = 1'b0;

  logic          sdram_clk;
  logic          sdram_clk_fb;
  logic          sdram_cke;
  logic          sdram_cs_n;
  logic          sdram_ras_n;
  logic          sdram_cas_n;
  logic          sdram_we_n;
  logic [1:0]    sdram_ba;
  logic [12:0]   sdram_a;
  logic [1:0]    sdram_dqm;
  wire  [15:0]   sdram_dq;

  trace_capture dut (
    .engine_clk,
    .engine_rst_n,
    .trace_valid,
    .trace,
    .sdram_clk         (sdram_clk_in),
    .sdram_rst_n,
    .trigger_pin,
    .memory_ready,
    .memory_req_valid,
    .memory_req_ready,
    .memory_req_write,
    .memory_req_record,
    .memory_req_count,
    .memory_wr_take,
    .memory_wr_data,
    .memory_rd_valid,
    .memory_rd_data,
    .memory_data_cycle,
    .sys_clk,
    .sys_rst_n,
    .reg_request,
    .reg_write,
    .reg_index,
    .reg_wdata,
    .reg_done,
    .reg_rdata,
    .read_request,
    .read_first,
    .read_count,
    .read_done,
    .read_status,
    .record_valid,
    .record_data,
    .record_ready,
    .read_cancel
  );

  sdram_controller #(.INIT_CYCLES(INIT_CYCLES)) u_sdram (
    .clk          (sdram_clk_in),
    .rst_n        (sdram_rst_n),
    .ready        (memory_ready),
    .req_valid    (memory_req_valid),
    .req_ready    (memory_req_ready),
    .req_write    (memory_req_write),
    .req_record   (memory_req_record),
    .req_count    (memory_req_count),
    .wr_take      (memory_wr_take),
    .wr_data      (memory_wr_data),
    .rd_valid     (memory_rd_valid),
    .rd_data      (memory_rd_data),
    .data_cycle   (memory_data_cycle),
    .sdram_clk,
    .sdram_clk_fb,
    .sdram_cke,
    .sdram_cs_n,
    .sdram_ras_n,
    .sdram_cas_n,
    .sdram_we_n,
    .sdram_ba,
    .sdram_a,
    .sdram_dqm,
    .sdram_dq
  );

  // The returned clock reaches the controller through a gate, changed only
  // while it is low, so that a scenario can stop it while the SDRAM clock
  // keeps running
  logic board_clk_fb;
  logic fb_enable = 1'b1;

  assign sdram_clk_fb = board_clk_fb && fb_enable;

  sdram_board #(
    .INIT_NOP_CYCLES (INIT_CYCLES),
    .BOARD_PS        (BOARD_PS)
  ) board (.sdram_clk_fb(board_clk_fb), .*);

  int errors = 0;

  function automatic void error(string text);
    errors++;
    $display("ERROR: %0t %s", $realtime, text);
  endfunction

  // ==========================================================================
  // Record source, clk_engine
  // ==========================================================================
  // A record carries its sequence number in worker and digest, so that every
  // record read back can be found in the list of records sent.
  localparam int SOURCE_OFF    = 0;
  localparam int SOURCE_FULL   = 1;
  localparam int SOURCE_PEAK   = 2;
  localparam int SOURCE_SWEEP  = 3;
  localparam int SOURCE_TOGGLE = 4;

  localparam int PLANT_NONE          = 0;
  localparam int PLANT_INSERT_FAIL   = 1;
  localparam int PLANT_UNCORRECTABLE = 2;
  localparam int PLANT_RESPONSE_FAIL = 3;

  int          source_mode = SOURCE_OFF;
  int          plant = PLANT_NONE;
  int          planted_sequence = -1;
  int          emitted = 0;
  logic [63:0] sent [$];
  logic [1:0]  slot = '0;
  logic [23:0] frame = '0;
  logic [63:0] next_record;

  function automatic logic [63:0] make_record(int number, logic [23:0] stamp, int kind_of_plant);
    trace_record_t record;
    record.timestamp  = stamp;
    record.kind       = trace_kind_t'($urandom_range(5));
    record.outcome    = 4'($urandom_range(8));
    record.port       = 3'($urandom);
    record.worker     = 6'(number >> 16);
    record.generation = 3'($urandom);
    record.pin_epoch  = 2'($urandom);
    record.flags      = {1'b0, 1'($urandom)};
    record.digest     = 16'(number);
    if (record.kind == TR_REQUEST && record.outcome == RQ_INSERT_FAIL) record.outcome = RQ_SPILL;
    case (kind_of_plant)
      PLANT_INSERT_FAIL: begin
        record.kind    = TR_REQUEST;
        record.outcome = RQ_INSERT_FAIL;
      end
      PLANT_UNCORRECTABLE: record.flags[1] = 1'b1;
      PLANT_RESPONSE_FAIL: begin
        record.kind    = TR_RESPONSE;
        record.outcome = RQ_INSERT_FAIL;
      end
      default: ;
    endcase
    return record;
  endfunction

  function automatic int sequence_of(logic [63:0] record);
    return int'({record[28:23], record[15:0]});
  endfunction

  always @(posedge engine_clk) begin
    bit send;
    slot  <= slot + 2'd1;
    if (slot == 2'd3) frame <= frame + 24'd1;
    // A sweep pass at full line rate is a packet record in 20 of every 21
    // frames (11.905 of 12.5 M/s) and a sweep record in every frame. A port
    // toggling its overload level adds one record every four frames.
    case (source_mode)
      SOURCE_FULL:   send = slot == 2'd0;
      SOURCE_PEAK:   send = slot != 2'd3;
      SOURCE_SWEEP:  send = (slot == 2'd0 && frame % 21 != 20) || slot == 2'd1;
      SOURCE_TOGGLE: send = (slot == 2'd0 && frame % 21 != 20) || slot == 2'd1 ||
                            (slot == 2'd2 && frame[1:0] == 2'd0);
      default:       send = 1'b0;
    endcase
    send = send && engine_rst_n;
    trace_valid <= send;
    if (send) begin
      next_record = make_record(emitted, frame, plant);
      if (plant != PLANT_NONE) begin
        planted_sequence = emitted;
        plant = PLANT_NONE;
      end
      trace <= next_record;
      sent.push_back(next_record);
      emitted++;
    end
  end

  task automatic engine_cycles(input int cycles);
    repeat (cycles) @(posedge engine_clk);
  endtask

  // Waits until the source has sent a given number of records more
  task automatic send_records(input int count);
    int target = emitted + count;
    int waited = 0;
    while (emitted < target && waited < 100 * count + 1000) begin
      @(posedge engine_clk);
      waited++;
    end
    if (emitted < target) error("source stalled");
  endtask

  // ==========================================================================
  // Host side, clk_sys
  // ==========================================================================
  task automatic reg_access(input bit write, input int index, input logic [31:0] data,
                            output logic [31:0] rdata);
    int waited = 0;
    @(posedge sys_clk);
    reg_request <= 1'b1;
    reg_write   <= write;
    reg_index   <= 4'(index);
    reg_wdata   <= data;
    do begin
      @(posedge sys_clk);
      waited++;
    end while (!reg_done && waited < 5000);
    rdata = reg_rdata;
    reg_request <= 1'b0;
    if (!reg_done) error($sformatf("register %0d access not answered", index));
  endtask

  task automatic reg_write_to(input int index, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, index, data, ignored);
  endtask

  task automatic reg_read(input int index, output logic [31:0] data);
    reg_access(1'b0, index, '0, data);
  endtask

  task automatic status(output int state, output logic [7:0] bits);
    logic [31:0] data;
    reg_read(REG_STATUS, data);
    bits  = data[7:0];
    state = int'(data[1:0]);
  endtask

  task automatic wait_state(input int wanted, input string what, input int limit = 200000);
    int          state;
    logic [7:0]  bits;
    int          polls = 0;
    do begin
      status(state, bits);
      polls++;
    end while (state != wanted && polls < limit / 20);
    if (state != wanted)
      error($sformatf("%s: state %0d, expected %0d (status %h)", what, state, wanted, bits));
  endtask

  task automatic wait_memory_ready(input string what);
    int          state;
    logic [7:0]  bits;
    int          polls = 0;
    do begin
      status(state, bits);
      polls++;
    end while (!bits[6] && polls < 2000);
    if (!bits[6]) error($sformatf("%s: SDRAM never ready (status %h)", what, bits));
  endtask

  // Readout: status, then the records when accepted. A stall percentage
  // holds record_ready low at random.
  int readout_progress = 0;

  task automatic trace_read(input logic [31:0] first, input logic [31:0] count, input int stall,
                            output int read_status_out, output logic [63:0] records [$],
                            input int cancel_after = -1);
    int waited = 0;
    records.delete();
    readout_progress = 0;
    @(posedge sys_clk);
    read_request <= 1'b1;
    read_first   <= first;
    read_count   <= count;
    do begin
      @(posedge sys_clk);
      waited++;
    end while (!read_done && waited < 5000);
    read_status_out = int'(read_status);
    read_request <= 1'b0;
    if (!read_done) begin
      error("TRACE_READ not answered");
      return;
    end
    if (read_status_out != STATUS_DONE || count == 0) return;

    waited = 0;
    record_ready <= ($urandom_range(99) >= stall);
    while (records.size() < count && waited < 400 * count + 10000) begin
      @(posedge sys_clk);
      waited++;
      if (record_valid && record_ready) begin
        records.push_back(record_data);
        readout_progress++;
      end
      // The host stops taking records some cycles before it gives the
      // reply up, so that records are held in the link when the drain starts.
      if (cancel_after >= 0 && records.size() == cancel_after) begin
        record_ready <= 1'b0;
        repeat (40) @(posedge sys_clk);
        read_cancel  <= 1'b1;
        @(posedge sys_clk);
        read_cancel <= 1'b0;
        return;
      end
      record_ready <= ($urandom_range(99) >= stall);
    end
    record_ready <= 1'b0;
    if (records.size() < count)
      error($sformatf("TRACE_READ of %0d records returned %0d", count, records.size()));
  endtask

  // ==========================================================================
  // Reference of the kept window
  // ==========================================================================
  // A capture is described by what the testbench did, and is checked
  // against the registers and a readout of every kept record. The window is
  // the last K of the records added since arming, gap records included, and
  // each record kept must be the record sent with its sequence number.
  typedef struct {
    int  ring_log2;
    int  pre;
    int  post;
    int  arm_low;        // records sent before the arm was written
    int  arm_high;       // records sent once the arm was seen to complete
    bit  triggered;
    int  trigger_record; // sequence of a triggering record, or -1
    int  trigger_low;    // records sent around a register or pin trigger
    int  trigger_high;
    bit  post_end;       // the capture ended by its post-trigger count
    int  stop_low;       // records sent around a stop
    int  stop_high;
    bit  losses;         // the FIFO was allowed to overflow
  } plan_t;

  typedef struct {
    int write_count;
    int trigger_position;
    int kept;
    int lost;
    int gaps;
    int state;
    int data_cycles;
    int busy_cycles;
  } result_t;

  function automatic plan_t new_plan(input int ring_log2, input int pre, input int post);
    plan_t plan;
    plan.ring_log2      = ring_log2;
    plan.pre            = pre;
    plan.post           = post;
    plan.arm_low        = 0;
    plan.arm_high       = 0;
    plan.triggered      = 1'b0;
    plan.trigger_record = -1;
    plan.trigger_low    = -1;
    plan.trigger_high   = -1;
    plan.post_end       = 1'b0;
    plan.stop_low       = -1;
    plan.stop_high      = -1;
    plan.losses         = 1'b0;
    return plan;
  endfunction

  task automatic read_result(output result_t result);
    logic [31:0] data;
    reg_read(REG_WRITE_COUNT, data); result.write_count      = int'(data);
    reg_read(REG_TRIGGER_POS, data); result.trigger_position = int'(data);
    reg_read(REG_KEPT, data);        result.kept             = int'(data);
    reg_read(REG_LOST, data);        result.lost             = int'(data);
    reg_read(REG_GAPS, data);        result.gaps             = int'(data);
    reg_read(REG_DATA_CYCLES, data); result.data_cycles      = int'(data);
    reg_read(REG_BUSY_CYCLES, data); result.busy_cycles      = int'(data);
    reg_read(REG_STATUS, data);      result.state            = int'(data[1:0]);
  endtask

  function automatic int expected_kept(plan_t plan, result_t result);
    int ring = 1 << plan.ring_log2;
    int post = (plan.post > ring) ? ring : plan.post;
    int pre  = (plan.pre > ring - post) ? ring - post : plan.pre;
    int earlier;
    if (!plan.triggered) return (result.write_count >= ring) ? pre : ((pre < result.write_count) ? pre : result.write_count);
    earlier = (result.trigger_position >= ring) ? pre :
             ((pre < result.trigger_position) ? pre : result.trigger_position);
    return result.write_count - result.trigger_position + earlier;
  endfunction

  task automatic check_window(input string name, input plan_t plan, input result_t result,
                              input logic [63:0] kept [$], input int first = 0);
    int ring       = 1 << plan.ring_log2;
    int post       = (plan.post > ring) ? ring : plan.post;
    int kept_count = expected_kept(plan, result);
    int oldest     = result.write_count - result.kept + first;
    int previous   = -1;
    int gap_count  = -1;
    int gaps_seen  = 0;
    int lost_seen  = 0;
    int start      = -1;
    int trigger_at;
    logic [63:0] record;

    if (result.state != STATE_STOPPED) error($sformatf("%s: state %0d at readout", name, result.state));
    if (result.kept != kept_count)
      error($sformatf("%s: TRACE_KEPT %0d, expected %0d (write count %0d, trigger position %0d)",
                      name, result.kept, kept_count, result.write_count, result.trigger_position));
    if (plan.triggered && result.write_count - result.trigger_position > post)
      error($sformatf("%s: %0d records after the trigger, POST %0d", name,
                      result.write_count - result.trigger_position, post));
    if (plan.post_end && result.write_count != result.trigger_position + post)
      error($sformatf("%s: write count %0d, expected trigger position %0d + POST %0d", name,
                      result.write_count, result.trigger_position, post));

    foreach (kept[index]) begin
      record = kept[index];
      if (record[39:36] == KIND_GAP) begin
        if (record[35:16] != '0) error($sformatf("%s: kept %0d gap record %h has fields set", name, index + first, record));
        if (index == kept.size() - 1 && first + kept.size() == result.kept)
          error($sformatf("%s: gap record at the end of the window", name));
        gap_count = int'(record[15:0]);
        gaps_seen++;
        lost_seen += gap_count;
        continue;
      end
      if (record[39:36] == KIND_FILL || sequence_of(record) >= sent.size()) begin
        error($sformatf("%s: kept %0d is %h, not a record sent", name, index + first, record));
        gap_count = -1;
        previous  = -1;
        continue;
      end
      if (record !== sent[sequence_of(record)])
        error($sformatf("%s: kept %0d is %h, sent %h", name, index + first, record, sent[sequence_of(record)]));
      if (gap_count >= 0 && index > 0 && kept[index - 1][63:40] != record[63:40])
        error($sformatf("%s: gap record before kept %0d has timestamp %h, record %h", name, index + first,
                        kept[index - 1][63:40], record[63:40]));
      if (previous >= 0) begin
        if (gap_count == 65535 ? sequence_of(record) < previous + 1 + gap_count
                               : sequence_of(record) != previous + 1 + (gap_count < 0 ? 0 : gap_count))
          error($sformatf("%s: kept %0d is record %0d after record %0d and a gap of %0d", name, index + first,
                          sequence_of(record), previous, gap_count < 0 ? 0 : gap_count));
      end else if (start < 0) begin
        start = sequence_of(record) - (oldest + index);
      end
      previous  = sequence_of(record);
      gap_count = -1;
    end

    // the trigger record sits at the trigger position
    if (plan.trigger_record >= 0) begin
      trigger_at = result.trigger_position - oldest;
      if (trigger_at < 0 || trigger_at >= kept.size())
        error($sformatf("%s: trigger position %0d outside the window read", name, result.trigger_position));
      else if (sequence_of(kept[trigger_at]) != plan.trigger_record)
        error($sformatf("%s: record %0d at the trigger position, triggering record %0d", name,
                        sequence_of(kept[trigger_at]), plan.trigger_record));
    end

    // positions against the times of the host's writes, without losses
    if (!plan.losses && start >= 0) begin
      if (start < plan.arm_low - SLACK || start > plan.arm_high)
        error($sformatf("%s: first record of the capture %0d, arm written at %0d and complete by %0d", name,
                        start, plan.arm_low, plan.arm_high));
      if (plan.trigger_low >= 0 &&
          (start + result.trigger_position < plan.trigger_low - SLACK ||
           start + result.trigger_position > plan.trigger_high))
        error($sformatf("%s: trigger at record %0d, trigger given between %0d and %0d", name,
                        start + result.trigger_position, plan.trigger_low, plan.trigger_high));
      if (plan.stop_low >= 0 &&
          (start + result.write_count < plan.stop_low - SLACK || start + result.write_count > plan.stop_high))
        error($sformatf("%s: capture ended at record %0d, stop written between %0d and %0d", name,
                        start + result.write_count, plan.stop_low, plan.stop_high));
    end

    // losses: every gap is kept when the whole capture is kept
    if (first == 0 && kept.size() == result.write_count) begin
      if (lost_seen != result.lost || gaps_seen != result.gaps)
        error($sformatf("%s: %0d gap records with %0d lost kept, TRACE_GAPS %0d, TRACE_LOST %0d", name,
                        gaps_seen, lost_seen, result.gaps, result.lost));
    end
    if (!plan.losses && (result.lost != 0 || result.gaps != 0))
      error($sformatf("%s: TRACE_LOST %0d, TRACE_GAPS %0d without an overflow", name, result.lost, result.gaps));

    $display("%s: write count %0d, trigger position %0d, kept %0d, read %0d from %0d, lost %0d in %0d gaps, data cycles %0d of %0d busy",
             name, result.write_count, result.trigger_position, result.kept, kept.size(), first, result.lost,
             result.gaps, result.data_cycles, result.busy_cycles);
  endtask

  // ==========================================================================
  // Capture steps
  // ==========================================================================
  task automatic configure(input int ring_log2, input int pre, input int post, input int enables);
    reg_write_to(REG_RING_LOG2, ring_log2);
    reg_write_to(REG_PRE, pre);
    reg_write_to(REG_POST, post);
    reg_write_to(REG_TRIGGER_ENABLE, enables);
  endtask

  task automatic arm(inout plan_t plan, input string name);
    plan.arm_low = emitted;
    reg_write_to(REG_CONTROL, CONTROL_ARM);
    wait_state(STATE_ARMED, {name, ": arm"});
    plan.arm_high = emitted;
  endtask

  task automatic trigger_by_register(inout plan_t plan);
    plan.triggered   = 1'b1;
    plan.trigger_low = emitted;
    reg_write_to(REG_CONTROL, CONTROL_TRIGGER);
    plan.trigger_high = emitted;
  endtask

  task automatic trigger_by_pin(inout plan_t plan);
    plan.triggered   = 1'b1;
    plan.trigger_low = emitted;
    @(posedge sys_clk);
    trigger_pin = 1'b1;
    repeat (4) @(posedge sdram_clk_in);
    plan.trigger_high = emitted;
    repeat (4) @(posedge sdram_clk_in);
    trigger_pin = 1'b0;
  endtask

  task automatic stop(inout plan_t plan);
    plan.stop_low = emitted;
    reg_write_to(REG_CONTROL, CONTROL_STOP);
    plan.stop_high = emitted;
  endtask

  task automatic finish_capture(input string name, input plan_t plan, output result_t result,
                                output logic [63:0] kept [$]);
    int read_state;
    wait_state(STATE_STOPPED, {name, ": end of capture"});
    read_result(result);
    trace_read(0, result.kept, 20, read_state, kept);
    if (read_state != STATUS_DONE) error($sformatf("%s: TRACE_READ of the window, status %0d", name, read_state));
    check_window(name, plan, result, kept);
  endtask

  task automatic expect_read_status(input string name, input logic [31:0] first, input logic [31:0] count,
                                    input int wanted);
    int          got;
    logic [63:0] records [$];
    trace_read(first, count, 0, got, records);
    if (got != wanted)
      error($sformatf("%s: TRACE_READ %0d + %0d answered %0d, expected %0d", name, first, count, got, wanted));
  endtask

  // ==========================================================================
  // Scenarios
  // ==========================================================================
  int    scenarios = 0;
  string only = "";

  function automatic bit selected(input string name);
    return only == "" || only == name;
  endfunction

  task automatic begin_scenario(input string name);
    scenarios++;
    $display("---- %s", name);
  endtask

  // Register trigger at full rate, readout refused while armed
  task automatic register_trigger();
    plan_t         plan = new_plan(10, 300, 200);
    result_t       result;
    logic [63:0]   kept [$];
    begin_scenario("register_trigger");
    configure(10, 300, 200, 0);
    source_mode = SOURCE_FULL;
    arm(plan, "register_trigger");
    send_records(400);
    expect_read_status("register_trigger, armed", 0, 1, STATUS_BUSY);
    trigger_by_register(plan);
    plan.post_end = 1'b1;

    // later triggers from the register and the pin are ignored
    send_records(50);
    reg_write_to(REG_CONTROL, CONTROL_TRIGGER);
    @(posedge sys_clk);
    trigger_pin = 1'b1;
    repeat (8) @(posedge sdram_clk_in);
    trigger_pin = 1'b0;
    finish_capture("register_trigger", plan, result, kept);
  endtask

  // Stop and arm in one write end the capture and arm a new one
  task automatic stop_and_arm();
    plan_t         plan = new_plan(10, 600, 100);
    result_t       result;
    logic [63:0]   kept [$];
    begin_scenario("stop_and_arm");
    configure(10, 600, 100, 0);
    source_mode = SOURCE_FULL;
    arm(plan, "stop_and_arm, first");
    send_records(300);
    plan.arm_low = emitted;
    reg_write_to(REG_CONTROL, CONTROL_STOP | CONTROL_ARM);
    wait_state(STATE_ARMED, "stop_and_arm, second");
    plan.arm_high = emitted;
    send_records(200);
    trigger_by_register(plan);
    plan.post_end = 1'b1;
    finish_capture("stop_and_arm", plan, result, kept);
  endtask

  task automatic pin_trigger();
    plan_t         plan = new_plan(10, 500, 100);
    result_t       result;
    logic [63:0]   kept [$];
    begin_scenario("pin_trigger");
    configure(10, 500, 100, 0);
    source_mode = SOURCE_FULL;
    arm(plan, "pin_trigger");
    send_records(150);
    trigger_by_pin(plan);
    plan.post_end = 1'b1;
    finish_capture("pin_trigger", plan, result, kept);
  endtask

  // Record triggers: an INSERT_FAIL response is no trigger, and a disabled
  // source is ignored
  task automatic record_trigger(input bit uncorrectable);
    string         name = uncorrectable ? "uncorrectable_trigger" : "insert_fail_trigger";
    plan_t         plan = new_plan(10, 200, 300);
    result_t       result;
    logic [63:0]   kept [$];
    begin_scenario(name);
    configure(10, 200, 300, uncorrectable ? 2 : 1);
    source_mode = SOURCE_FULL;
    arm(plan, name);
    send_records(100);
    plant = uncorrectable ? PLANT_INSERT_FAIL : PLANT_RESPONSE_FAIL;
    send_records(50);
    plant = uncorrectable ? PLANT_UNCORRECTABLE : PLANT_INSERT_FAIL;
    send_records(2);
    plan.triggered      = 1'b1;
    plan.trigger_record = planted_sequence;
    plan.post_end       = 1'b1;
    finish_capture(name, plan, result, kept);
  endtask

  // Ring of 1,024 records written three times over before the trigger
  task automatic ring_wrap();
    plan_t         plan = new_plan(10, 1000, 24);
    result_t       result;
    logic [63:0]   kept [$];
    int            state;
    logic [7:0]    bits;
    begin_scenario("ring_wrap");
    configure(10, 1000, 24, 0);
    source_mode = SOURCE_FULL;
    arm(plan, "ring_wrap");
    send_records(3000);
    trigger_by_register(plan);
    plan.post_end = 1'b1;
    finish_capture("ring_wrap", plan, result, kept);
    status(state, bits);
    if (!bits[4]) error($sformatf("ring_wrap: ring filled bit clear, status %h", bits));

    // a new ring size takes effect at the next arming, not for this readout
    reg_write_to(REG_RING_LOG2, 22);
    read_result(result);
    trace_read(0, result.kept, 0, state, kept);
    check_window("ring_wrap, ring size written after the capture", plan, result, kept);
  endtask

  // PRE and POST above the ring are cut at arming
  task automatic ring_clamp();
    plan_t         plan = new_plan(10, 2097152, 2097152);
    result_t       result;
    logic [63:0]   kept [$];
    begin_scenario("ring_clamp");
    configure(10, 2097152, 2097152, 0);
    source_mode = SOURCE_FULL;
    arm(plan, "ring_clamp");
    send_records(100);
    trigger_by_register(plan);
    plan.post_end = 1'b1;
    finish_capture("ring_clamp", plan, result, kept);
  endtask

  task automatic stop_capture(input bit with_trigger);
    string         name = with_trigger ? "stop_after_trigger" : "stop_without_trigger";
    plan_t         plan = new_plan(11, 700, 1500);
    result_t       result;
    logic [63:0]   kept [$];
    begin_scenario(name);
    configure(11, 700, 1500, 0);
    source_mode = SOURCE_FULL;
    arm(plan, name);
    send_records(with_trigger ? 300 : 900);
    if (with_trigger) begin
      trigger_by_register(plan);
      send_records(200);
    end
    stop(plan);
    finish_capture(name, plan, result, kept);
  endtask

  // The writer is held, so the ring buffer and then the record FIFO fill
  // and records are lost. Gap records carry the counts.
  task automatic fifo_overflow();
    plan_t         plan = new_plan(12, 4000, 50);
    result_t       result;
    logic [63:0]   kept [$];
    begin_scenario("fifo_overflow");
    configure(12, 4000, 50, 0);
    source_mode = SOURCE_FULL;
    arm(plan, "fifo_overflow");
    plan.losses = 1'b1;
    reg_write_to(REG_TEST, 1);
    source_mode = SOURCE_PEAK;
    send_records(900);
    source_mode = SOURCE_FULL;
    send_records(100);
    reg_write_to(REG_TEST, 0);
    send_records(300);
    reg_write_to(REG_TEST, 1);
    send_records(700);
    reg_write_to(REG_TEST, 0);
    send_records(100);
    stop(plan);
    finish_capture("fifo_overflow", plan, result, kept);
    if (result.gaps < 2 || result.lost == 0 || result.kept != result.write_count)
      error($sformatf("fifo_overflow: %0d gaps, %0d lost, %0d kept of %0d, expected two gaps at least and every record kept",
                      result.gaps, result.lost, result.kept, result.write_count));
  endtask

  // The writer is held from arming, so the post-trigger count ends the
  // capture with every record still in the ring buffer. The backlog is then
  // written, and its efficiency is that of the writer with records waiting.
  task automatic trigger_with_backlog();
    plan_t         plan = new_plan(12, 600, 150);
    result_t       result;
    logic [63:0]   kept [$];
    real           efficiency;
    begin_scenario("trigger_with_backlog");
    configure(12, 600, 150, 1);
    source_mode = SOURCE_FULL;
    reg_write_to(REG_TEST, 1);
    arm(plan, "trigger_with_backlog");
    send_records(150);
    plant = PLANT_INSERT_FAIL;
    send_records(200);
    plan.triggered      = 1'b1;
    plan.trigger_record = planted_sequence;
    plan.post_end       = 1'b1;
    reg_write_to(REG_TEST, 0);
    finish_capture("trigger_with_backlog", plan, result, kept);
    efficiency = 100.0 * real'(result.data_cycles) / real'(result.busy_cycles);
    $display("trigger_with_backlog: SDRAM_DATA_CYCLES %0d, SDRAM_BUSY_CYCLES %0d, efficiency %.1f %%, target %.0f %%",
             result.data_cycles, result.busy_cycles, efficiency, TARGET_EFFICIENCY);
    if (efficiency < TARGET_EFFICIENCY)
      error($sformatf("trigger_with_backlog: efficiency %.1f %% below %.0f %%", efficiency, TARGET_EFFICIENCY));
  endtask

  // A sweep pass of 8,192 frames clearing a count in every step at full line
  // rate stays below the sustained write rate, so nothing is lost. With a
  // port toggling its overload level on top, records are lost and counted.
  task automatic sweep_pass(input bit toggle);
    string         name = toggle ? "sweep_pass_toggling" : "sweep_pass_line_rate";
    plan_t         plan = new_plan(15, 20000, 10);
    result_t       result;
    logic [63:0]   kept [$];
    int            start_frame;
    int            start_emitted;
    int            pass_records;
    real           pass_ns;
    real           excess;
    int            runs_limit;
    int            loss_limit;
    int            loss_floor;
    begin_scenario(name);
    configure(15, 20000, 10, 0);
    source_mode = SOURCE_FULL;
    arm(plan, name);
    plan.losses = toggle;
    start_frame = int'(frame);
    start_emitted = emitted;
    source_mode = toggle ? SOURCE_TOGGLE : SOURCE_SWEEP;
    while (int'(frame) - start_frame < 8192) @(posedge engine_clk);
    source_mode = SOURCE_FULL;
    pass_records = emitted - start_emitted;
    pass_ns = FRAME_NS * real'(int'(frame) - start_frame);
    send_records(20);
    stop(plan);
    finish_capture(name, plan, result, kept);
    $display("%s: %0d records lost in %0d gaps", name, result.lost, result.gaps);
    if (!toggle && result.lost != 0) error($sformatf("%s: %0d records lost", name, result.lost));
    if (!toggle) return;

    // Bounds of specification section 18.1, from the records of this pass
    excess     = real'(pass_records) - pass_ns * SUSTAINED_PER_NS;
    runs_limit = int'($floor(excess / real'(RECORD_FIFO)));
    loss_limit = int'($floor(excess)) - ABSORBED + result.gaps + RECORD_FIFO;
    loss_floor = int'($ceil(real'(pass_records) - pass_ns * ROW_OPEN_PER_NS)) - ABSORBED;
    $display("%s: %0d records in %.2f us, %.0f in excess of the sustained write rate, lost %0d in %0d gaps, bounds %0d to %0d lost and %0d gaps",
             name, pass_records, pass_ns / 1000.0, excess, result.lost, result.gaps, loss_floor, loss_limit,
             runs_limit);
    if (result.gaps > runs_limit)
      error($sformatf("%s: %0d gaps, at most %0d runs of losses", name, result.gaps, runs_limit));
    if (result.lost > loss_limit)
      error($sformatf("%s: %0d records lost, at most %0d", name, result.lost, loss_limit));
    if (result.lost < loss_floor)
      error($sformatf("%s: %0d records lost, at least %0d", name, result.lost, loss_floor));
  endtask

  // Bounds, partial reads, back-pressure and a cancelled reply
  task automatic readout_rules();
    plan_t         plan = new_plan(10, 800, 100);
    result_t       result;
    logic [63:0]   kept [$];
    logic [63:0]   part [$];
    logic [63:0]   all [$];
    int            state;
    begin_scenario("readout_rules");
    configure(10, 800, 100, 0);
    source_mode = SOURCE_FULL;
    arm(plan, "readout_rules");
    send_records(1200);
    trigger_by_register(plan);
    plan.post_end = 1'b1;
    finish_capture("readout_rules", plan, result, all);

    expect_read_status("readout_rules, one past the end", result.kept - 10, 11, STATUS_BAD);
    expect_read_status("readout_rules, sum over 32 bits", 32'hFFFF_FFFF, 2, STATUS_BAD);

    trace_read(result.kept - 5, 5, 0, state, part);
    if (state != STATUS_DONE) error($sformatf("readout_rules: last five, status %0d", state));
    check_window("readout_rules, last five", plan, result, part, result.kept - 5);

    trace_read(3, 130, 80, state, part);
    if (state != STATUS_DONE) error($sformatf("readout_rules: stalled read, status %0d", state));
    check_window("readout_rules, 130 from 3 with stalls", plan, result, part, 3);

    trace_read(0, result.kept, 0, state, part, 100);
    trace_read(7, 40, 0, state, part);
    if (state != STATUS_DONE) error($sformatf("readout_rules: read after a cancelled reply, status %0d", state));
    check_window("readout_rules, after a cancelled reply", plan, result, part, 7);

    read_behind_slice(plan, result, all);
    source_mode = SOURCE_OFF;
  endtask

  // Cycles in which a TRACE_READ waits with no record owed and the slice
  // still holding records of the reply before
  int slice_waits = 0;

  always @(posedge sys_clk)
    if (read_request && !reg_request && int'(dut.u_link.local_state_q) == 0 &&
        dut.u_link.owed_none_q && !dut.u_link.slice_empty)
      slice_waits++;

  // A TRACE_READ sent while the host side still holds the last two records
  // of the reply before is taken only once both have been taken, and the
  // replies follow each other whole
  task automatic read_behind_slice(input plan_t plan, input result_t result, input logic [63:0] all [$]);
    localparam int FIRST_COUNT = 20;
    localparam int NEXT_FIRST  = 100;
    localparam int NEXT_COUNT  = 30;
    logic [63:0] records [$];
    logic [63:0] first_reply [$];
    logic [63:0] next_reply [$];
    int          waited = 0;
    int          waits_before = slice_waits;
    bit          answered = 1'b0;

    // first reply, held back by the host with two records left
    @(posedge sys_clk);
    read_request <= 1'b1;
    read_first   <= 0;
    read_count   <= FIRST_COUNT;
    do begin
      @(posedge sys_clk);
      waited++;
    end while (!read_done && waited < 5000);
    read_request <= 1'b0;
    if (!read_done || read_status != STATUS_DONE) begin
      error($sformatf("read_behind_slice: first TRACE_READ answered %0b with status %0d", read_done, read_status));
      return;
    end
    record_ready <= 1'b1;
    waited = 0;
    while (records.size() < FIRST_COUNT - 2 && waited < 10000) begin
      @(posedge sys_clk);
      waited++;
      if (record_valid && record_ready) records.push_back(record_data);
      if (records.size() == FIRST_COUNT - 2) record_ready <= 1'b0;
    end
    waited = 0;
    while (!(dut.u_link.owed_none_q && dut.u_link.head_valid_q && dut.u_link.spare_valid_q) && waited < 2000) begin
      @(posedge sys_clk);
      waited++;
    end
    if (waited >= 2000) begin
      error("read_behind_slice: the last two records never reached the slice");
      return;
    end

    // second request while they wait
    read_request <= 1'b1;
    read_first   <= NEXT_FIRST;
    read_count   <= NEXT_COUNT;
    repeat (60) begin
      @(posedge sys_clk);
      if (read_done) answered = 1'b1;
    end
    if (answered) error("read_behind_slice: TRACE_READ answered while the reply before was still held");

    // the host takes the two, then the second reply
    record_ready <= 1'b1;
    waited = 0;
    while (records.size() < FIRST_COUNT + NEXT_COUNT && waited < 20000) begin
      @(posedge sys_clk);
      waited++;
      if (read_done) begin
        if (records.size() < FIRST_COUNT)
          error($sformatf("read_behind_slice: TRACE_READ answered after %0d of %0d records", records.size(),
                          FIRST_COUNT));
        if (read_status != STATUS_DONE)
          error($sformatf("read_behind_slice: second TRACE_READ answered with status %0d", read_status));
        read_request <= 1'b0;
      end
      if (record_valid && record_ready) records.push_back(record_data);
    end
    record_ready <= 1'b0;
    read_request <= 1'b0;
    if (records.size() != FIRST_COUNT + NEXT_COUNT)
      error($sformatf("read_behind_slice: %0d records of %0d", records.size(), FIRST_COUNT + NEXT_COUNT));

    foreach (records[index]) begin
      if (index < FIRST_COUNT) first_reply.push_back(records[index]);
      else                     next_reply.push_back(records[index]);
    end
    foreach (first_reply[index])
      if (first_reply[index] !== all[index])
        error($sformatf("read_behind_slice: first reply record %0d is %h, kept %h", index, first_reply[index],
                        all[index]));
    check_window("read_behind_slice, second reply", plan, result, next_reply, NEXT_FIRST);
    $display("read_behind_slice: TRACE_READ waited %0d cycles for the slice", slice_waits - waits_before);
    if (slice_waits - waits_before < 60)
      error($sformatf("read_behind_slice: TRACE_READ waited %0d cycles for the slice, 60 expected",
                      slice_waits - waits_before));
  endtask

  // ==========================================================================
  // clk_sdram reset alone
  // ==========================================================================
  task automatic sdram_reset_assert();
    @(posedge sdram_clk_in);
    #1000;
    sdram_rst_n = 1'b0;
    board.model.controller_reset();
  endtask

  task automatic sdram_reset_release();
    @(posedge sdram_clk_in);
    sdram_rst_n <= 1'b1;
    board.model.begin_init();
  endtask

  // In mid-capture, with accesses while in reset and in the first cycle
  // after it ends
  task automatic reset_in_capture();
    plan_t         plan = new_plan(10, 400, 100);
    result_t       result;
    logic [63:0]   kept [$];
    logic [31:0]   data;
    begin_scenario("reset_in_capture");
    configure(10, 400, 100, 0);
    source_mode = SOURCE_FULL;
    arm(plan, "reset_in_capture");
    send_records(300);

    sdram_reset_assert();
    repeat (20) @(posedge sys_clk);
    reg_read(REG_STATUS, data);
    if (data != 32'h80) error($sformatf("reset_in_capture: TRACE_STATUS %h in reset", data));
    reg_read(REG_WRITE_COUNT, data);
    if (data != 0) error($sformatf("reset_in_capture: TRACE_WRITE_COUNT %h in reset", data));
    reg_read(REG_PRE, data);
    if (data != 0) error($sformatf("reset_in_capture: TRACE_PRE reads %h in reset", data));
    expect_read_status("reset_in_capture, in reset", 0, 1, STATUS_BUSY);
    sdram_reset_release();

    // first cycle after the reset
    reg_read(REG_STATUS, data);
    if (data != 32'h80 && (data[6] || data[1:0] != STATE_IDLE))
      error($sformatf("reset_in_capture: TRACE_STATUS %h in the first cycle after the reset", data));
    expect_read_status("reset_in_capture, SDRAM initializing", 0, 1, STATUS_BUSY);
    wait_memory_ready("reset_in_capture");
    read_result(result);
    if (result.state != STATE_IDLE || result.kept != 0 || result.write_count != 0)
      error($sformatf("reset_in_capture: after the reset state %0d, kept %0d, write count %0d", result.state,
                      result.kept, result.write_count));
    reg_read(REG_PRE, data);
    if (data != 400) error($sformatf("reset_in_capture: TRACE_PRE %0d after the reset, setting lost", data));
    expect_read_status("reset_in_capture, nothing kept", 0, 1, STATUS_BAD);

    // a capture after the reset
    plan = new_plan(10, 400, 100);
    arm(plan, "reset_in_capture, after the reset");
    send_records(300);
    trigger_by_register(plan);
    plan.post_end = 1'b1;
    finish_capture("reset_in_capture, after the reset", plan, result, kept);
  endtask

  // In mid-readout: the reply is completed with fill records
  task automatic reset_in_readout();
    plan_t         plan = new_plan(10, 900, 100);
    result_t       result;
    logic [63:0]   kept [$];
    logic [63:0]   records [$];
    int            state;
    int            fills = 0;
    begin_scenario("reset_in_readout");
    configure(10, 900, 100, 0);
    source_mode = SOURCE_FULL;
    arm(plan, "reset_in_readout");
    send_records(1000);
    trigger_by_register(plan);
    plan.post_end = 1'b1;
    finish_capture("reset_in_readout", plan, result, kept);
    source_mode = SOURCE_OFF;

    fork
      trace_read(0, result.kept, 60, state, records);
      begin
        wait (readout_progress >= 200);
        sdram_reset_assert();
        repeat (30) @(posedge sdram_clk_in);
        sdram_reset_release();
      end
    join
    check_cut_readout("reset_in_readout", state, result.kept, records, kept, fills);
    $display("reset_in_readout: %0d kept records, then %0d fill records", records.size() - fills, fills);
    if (fills == 0) error("reset_in_readout: no fill record after the reset");
    wait_memory_ready("reset_in_readout");
  endtask

  // A readout cut by a loss: every record before the first fill record
  // equals the kept one, and only fill records follow it
  task automatic check_cut_readout(input string name, input int state, input int promised,
                                   input logic [63:0] records [$], input logic [63:0] kept [$],
                                   output int fills);
    fills = 0;
    if (state != STATUS_DONE) error($sformatf("%s: status %0d", name, state));
    if (records.size() != promised)
      error($sformatf("%s: %0d records of %0d promised", name, records.size(), promised));
    foreach (records[index]) begin
      if (records[index] == 64'h0000_0070_0000_0000) begin
        fills++;
      end else begin
        if (fills != 0) error($sformatf("%s: record %0d after a fill record", name, index));
        if (records[index] !== kept[index])
          error($sformatf("%s: record %0d is %h, kept %h", name, index, records[index], kept[index]));
      end
    end
  endtask

  // ==========================================================================
  // Returned SDRAM clock lost
  // ==========================================================================
  task automatic stop_returned_clock();
    @(negedge board_clk_fb);
    fb_enable = 1'b0;
    wait (!memory_ready);
    board.model.controller_reset();
  endtask

  task automatic start_returned_clock();
    @(negedge board_clk_fb);
    fb_enable = 1'b1;
    board.model.begin_init();
  endtask

  // In mid-readout: the reply is completed with fill records, and the loss
  // shows in TRACE_STATUS until the next arm completes
  task automatic clock_stop_in_readout();
    plan_t         plan = new_plan(10, 900, 100);
    result_t       result;
    logic [63:0]   kept [$];
    logic [63:0]   records [$];
    logic [31:0]   data;
    int            state;
    int            fills = 0;
    begin_scenario("clock_stop_in_readout");
    configure(10, 900, 100, 0);
    source_mode = SOURCE_FULL;
    arm(plan, "clock_stop_in_readout");
    send_records(1000);
    trigger_by_register(plan);
    plan.post_end = 1'b1;
    finish_capture("clock_stop_in_readout", plan, result, kept);
    source_mode = SOURCE_OFF;

    fork
      trace_read(0, result.kept, 60, state, records);
      begin
        wait (readout_progress >= 200);
        stop_returned_clock();
      end
    join
    check_cut_readout("clock_stop_in_readout", state, result.kept, records, kept, fills);
    if (fills == 0) error("clock_stop_in_readout: no fill record after the loss");

    reg_read(REG_STATUS, data);
    if (data != 32'h100) error($sformatf("clock_stop_in_readout: TRACE_STATUS %h while the clock is stopped", data));
    expect_read_status("clock_stop_in_readout, clock stopped", 0, 1, STATUS_BUSY);
    $display("clock_stop_in_readout: %0d kept records, then %0d fill records, TRACE_STATUS %h while stopped",
             records.size() - fills, fills, data);
    start_returned_clock();
    wait_memory_ready("clock_stop_in_readout");
    reg_read(REG_STATUS, data);
    if (!data[8] || data[1:0] != STATE_IDLE)
      error($sformatf("clock_stop_in_readout: TRACE_STATUS %h once ready again", data));
    plan = new_plan(10, 300, 100);
    source_mode = SOURCE_FULL;
    arm(plan, "clock_stop_in_readout, after the loss");
    reg_read(REG_STATUS, data);
    if (data[8]) error($sformatf("clock_stop_in_readout: TRACE_STATUS %h after the arm", data));
    send_records(200);
    trigger_by_register(plan);
    plan.post_end = 1'b1;
    finish_capture("clock_stop_in_readout, after the loss", plan, result, kept);
    source_mode = SOURCE_OFF;
  endtask

  // In mid-capture: capture returns to idle with nothing kept, and a capture
  // after the clock comes back is whole
  task automatic clock_stop_in_capture();
    plan_t         plan = new_plan(10, 400, 100);
    result_t       result;
    logic [63:0]   kept [$];
    begin_scenario("clock_stop_in_capture");
    configure(10, 400, 100, 0);
    source_mode = SOURCE_FULL;
    arm(plan, "clock_stop_in_capture");
    send_records(300);
    stop_returned_clock();
    repeat (100) @(posedge sdram_clk_in);
    read_result(result);
    if (result.state != STATE_IDLE || result.write_count != 0 || result.kept != 0)
      error($sformatf("clock_stop_in_capture: state %0d, write count %0d, kept %0d while the clock is stopped",
                      result.state, result.write_count, result.kept));
    expect_read_status("clock_stop_in_capture, clock stopped", 0, 1, STATUS_BUSY);
    start_returned_clock();
    wait_memory_ready("clock_stop_in_capture");
    $display("clock_stop_in_capture: state %0d and write count %0d while stopped", result.state,
             result.write_count);
    plan = new_plan(10, 400, 100);
    arm(plan, "clock_stop_in_capture, after the loss");
    send_records(300);
    trigger_by_register(plan);
    plan.post_end = 1'b1;
    finish_capture("clock_stop_in_capture, after the loss", plan, result, kept);
    source_mode = SOURCE_OFF;
  endtask

  // An arm in the first cycle after the reset is answered as in reset and
  // dropped, or waits. An arm while the SDRAM initializes waits, and no
  // record is added before the SDRAM is ready.
  task automatic arm_after_reset();
    plan_t         plan = new_plan(10, 500, 100);
    result_t       result;
    logic [63:0]   kept [$];
    int            state;
    logic [7:0]    bits;
    int            ready_emitted;
    begin_scenario("arm_after_reset");
    configure(10, 500, 100, 0);
    source_mode = SOURCE_FULL;
    sdram_reset_assert();
    repeat (20) @(posedge sdram_clk_in);
    sdram_reset_release();
    reg_write_to(REG_CONTROL, CONTROL_ARM);
    status(state, bits);
    if (state == STATE_IDLE && !bits[3]) begin
      $display("arm_after_reset: the arm in the first cycle was answered as in reset and dropped");
      reg_write_to(REG_CONTROL, CONTROL_ARM);
      status(state, bits);
    end else begin
      $display("arm_after_reset: the arm in the first cycle waits");
    end
    if (memory_ready) error("arm_after_reset: SDRAM ready too early for the test");
    if (state != STATE_IDLE || !bits[3])
      error($sformatf("arm_after_reset: status %h while the SDRAM initializes, expected an arm waiting", bits));

    wait (memory_ready);
    ready_emitted = emitted;
    wait_state(STATE_ARMED, "arm_after_reset, arm completes");
    plan.arm_low  = ready_emitted;
    plan.arm_high = emitted;
    send_records(200);
    trigger_by_register(plan);
    plan.post_end = 1'b1;
    finish_capture("arm_after_reset", plan, result, kept);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    int          seed = 1;
    logic [31:0] data;
    if ($value$plusargs("seed=%d", seed)) ;
    void'($urandom(seed));
    void'($value$plusargs("only=%s", only));

    repeat (3) @(posedge sys_clk);
    sys_rst_n <= 1'b1;
    @(posedge engine_clk);
    engine_rst_n <= 1'b1;
    @(posedge sdram_clk_in);
    sdram_rst_n <= 1'b1;
    board.model.begin_init();

    // reset values, readout refused while initializing
    begin_scenario("reset_values");
    for (int poll = 0; poll < 100; poll++) begin
      reg_read(REG_STATUS, data);
      if (!data[7]) break;
    end
    if (data[7]) error("clk_sdram still seen in reset");
    reg_read(REG_PRE, data);
    if (data != 2097152) error($sformatf("TRACE_PRE resets to %0d", data));
    reg_read(REG_POST, data);
    if (data != 2097152) error($sformatf("TRACE_POST resets to %0d", data));
    reg_read(REG_RING_LOG2, data);
    if (data != 22) error($sformatf("TRACE_RING_LOG2 resets to %0d", data));
    reg_read(REG_TRIGGER_ENABLE, data);
    if (data != 0) error($sformatf("TRACE_TRIGGER_ENABLE resets to %0d", data));
    expect_read_status("reset_values, SDRAM initializing", 0, 1, STATUS_BUSY);
    wait_memory_ready("reset_values");
    reg_read(REG_STATUS, data);
    if (data[1:0] != STATE_IDLE) error($sformatf("TRACE_STATUS %h after reset", data));
    expect_read_status("reset_values, nothing kept", 0, 1, STATUS_BAD);

    if (selected("register_trigger"))      register_trigger();
    if (selected("pin_trigger"))           pin_trigger();
    if (selected("insert_fail_trigger"))   record_trigger(1'b0);
    if (selected("uncorrectable_trigger")) record_trigger(1'b1);
    if (selected("ring_wrap"))             ring_wrap();
    if (selected("ring_clamp"))            ring_clamp();
    if (selected("stop_without_trigger"))  stop_capture(1'b0);
    if (selected("stop_after_trigger"))    stop_capture(1'b1);
    if (selected("stop_and_arm"))          stop_and_arm();
    if (selected("fifo_overflow"))         fifo_overflow();
    if (selected("trigger_with_backlog"))  trigger_with_backlog();
    if (selected("sweep_pass_line_rate"))  sweep_pass(1'b0);
    if (selected("sweep_pass_toggling"))   sweep_pass(1'b1);
    if (selected("readout_rules"))         readout_rules();
    if (selected("reset_in_capture"))      reset_in_capture();
    if (selected("reset_in_readout"))      reset_in_readout();
    if (selected("arm_after_reset"))       arm_after_reset();
    if (selected("clock_stop_in_readout")) clock_stop_in_readout();
    if (selected("clock_stop_in_capture")) clock_stop_in_capture();
    source_mode = SOURCE_OFF;

    board.model.report();
    if (board.model.violations != 0) error($sformatf("%0d SDRAM violations", board.model.violations));
    if (board.contention_cycles != 0) error($sformatf("DQ driven from both ends in %0d cycles", board.contention_cycles));
    $display("trace_capture_tb: %0d scenarios, %0d records sent, %0d errors", scenarios, emitted, errors);
    if (scenarios < 2) error($sformatf("no scenario named %s", only));
    if (errors != 0) begin
      $display("FAIL");
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #50ms;
    $display("ERROR: time limit");
    $display("FAIL");
    $fatal(1);
  end

endmodule

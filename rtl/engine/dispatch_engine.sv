// ============================================================================
// dispatch_engine.sv : session dispatch engine with cuckoo table
// ============================================================================

module dispatch_engine
  import rpc_pkg::*;
(
  input  logic            clk,
  input  logic            rst_pin_n,
  input  logic            rst_n,

  input  logic            op_valid,
  input  packet_op_t      op,
  output logic            op_ready,
  input  logic            decision_space,

  output logic            dec_valid,
  output decision_t       dec,

  input  logic [PORTS-1:0] port_up,
  input  logic [PORTS-1:0] port_overload,

  input  logic            hreq_valid,
  input  host_req_t       hreq,
  output logic            hreq_ready,
  output logic            hrsp_valid,
  output host_rsp_t       hrsp,

  output logic            trace_valid,
  output trace_record_t   trace,

  output logic            running
);

  // ==========================================================================
  // Types
  // ==========================================================================
  typedef struct packed {
    logic                    packet;
    logic                    mover;
    logic                    sweep;
    logic                    host;
    logic                    slot1;
    logic                    reads;
    logic                    hashed;
    logic [63:0]             key;
    logic [ROW_BITS-1:0]     index;
    logic                    sweep_last;
    logic [2:0]              mover_slot;
    logic                    mover_way;
    logic                    response;
    route_tag_t              tag;
    logic [2:0]              port;
    logic [HANDLE_BITS-1:0]  handle;
    logic                    table_access;
    logic                    write;
    logic [15:0]             addr;
    logic [ENTRY_DATA-1:0]   wdata;
    logic                    next_way;
    logic [31:0]             frame;
    logic [6:0]              epoch;
    logic [1:0]              period;
    logic                    event_valid;
    logic [2:0]              event_port;
    logic                    event_up;
    logic                    event_overload;
    logic                    event_down;
    logic                    retire;
    logic [5:0]              retire_worker;
    logic [1:0]              retire_period;
  } operation_t;

  typedef struct packed {
    entry_t entry;
    logic   corrected;
    logic   uncorrectable;
  } view_t;

  // Rows written by one decision. A packet decision leaves the content of
  // its hit or insert row pending, and completion fills it in one cycle later.
  typedef struct packed {
    logic                we;
    logic [ROW_BITS-1:0] row0;
    logic [ROW_BITS-1:0] row1;
    entry_t              entry0;
    entry_t              entry1;
    logic                pending0;
    logic                pending1;
  } record_t;

  typedef struct packed {
    logic [COUNTERS-1:0][1:0] count_add;
    logic signed [2:0]        occupancy_add;
    logic                     fail;
    logic [31:0]              fail_frame;
  } events_t;

  localparam logic [1:0] SOURCE_FIRST  = 2'd0;
  localparam logic [1:0] SOURCE_SECOND = 2'd1;
  localparam logic [1:0] SOURCE_PINNED = 2'd2;

  localparam int HISTORY = 6;

  // ==========================================================================
  // Initialization pass and frame phase
  // ==========================================================================
  logic                phase;
  logic                slot1_q;
  logic                slot2_q;
  logic                slot3_q;
  logic [ROW_BITS-1:0] init_row_q;
  logic                running_q;
  logic                restart_q;
  logic                init_start;

  // The ECP5 view of the divider gives the engine clock and a phase enable,
  // so the divided output is left open and only the phase is used.
  /* verilator lint_off PINCONNECTEMPTY */
  clock_divider #(
    .RATIO (4)
  ) u_frame_phase (
    .clk     (clk),
    .rst_n   (rst_n),
    .clk_out (),
    .phase   (phase)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot1_q    <= 1'b0;
      slot2_q    <= 1'b0;
      slot3_q    <= 1'b0;
      init_row_q <= '0;
      running_q  <= 1'b0;
      restart_q  <= 1'b0;
    end else begin
      slot1_q   <= phase;
      slot2_q   <= slot1_q;
      slot3_q   <= slot2_q;
      restart_q <= 1'b0;
      if (!running_q) begin
        init_row_q <= init_row_q + 1'b1;
        if (&init_row_q) begin
          running_q <= 1'b1;
          restart_q <= 1'b1;
        end
      end
    end
  end

  assign running    = running_q;
  assign init_start = !running_q && init_row_q == '0;

  // Cycle 0 looks like reset to every register of the engine domain, so the
  // generations, which outlive that reset, are advanced in cycle 1.
  logic generation_start;

  assign generation_start = !running_q && init_row_q == ROW_BITS'(1);

  logic generation_advance;

  logic slot0;
  logic slot1;
  logic slot2;
  logic slot3;

  assign slot0 = running_q && phase;
  assign slot1 = running_q && slot1_q;
  assign slot2 = running_q && slot2_q;
  assign slot3 = running_q && slot3_q;

  // ==========================================================================
  // Registers, tracker, stash, sweeper
  // ==========================================================================
  logic [15:0]        threshold;
  logic [6:0]         idle_limit;
  logic [6:0]         resp_timeout;
  logic [23:0]        epoch_frames;
  logic [3:0]         kick_limit;
  logic [31:0]        hash_seed0;
  logic [31:0]        hash_seed1;
  logic [31:0]        draw_seed;
  logic [WORKERS-1:0] worker_enable;
  logic [2:0]         worker_port [WORKERS];
  logic [3:0]         worker_weight [WORKERS];
  logic [5:0]         weight_index;
  logic [3:0]         weight_read;
  logic [2:0]         generation  [WORKERS];

  logic               reg_write;
  logic [15:0]        reg_write_addr;
  logic [31:0]        reg_write_data;
  logic [COUNTERS-1:0][1:0] count_add;
  logic signed [2:0]  occupancy_add;
  logic               fail_event;
  logic [31:0]        fail_frame;
  logic               session_add;
  logic [2:0]         session_add_client;
  logic [2:0]         session_remove;
  logic [2:0][2:0]    session_remove_client;
  logic               quota_ask;
  logic [2:0]         quota_port;
  logic               quota_reached;
  logic [15:0]        reg_read_addr;
  logic [31:0]        reg_read_data;
  logic [31:0]        frame_q;
  logic [6:0]         epoch_q;

  engine_regs u_regs (
    .clk                   (clk),
    .rst_pin_n             (rst_pin_n),
    .rst_n                 (rst_n),
    .write_valid           (reg_write),
    .write_addr            (reg_write_addr),
    .write_data            (reg_write_data),
    .threshold             (threshold),
    .idle_limit            (idle_limit),
    .resp_timeout          (resp_timeout),
    .epoch_frames          (epoch_frames),
    .kick_limit            (kick_limit),
    .hash_seed0            (hash_seed0),
    .hash_seed1            (hash_seed1),
    .draw_seed             (draw_seed),
    .worker_enable         (worker_enable),
    .worker_port           (worker_port),
    .worker_weight         (worker_weight),
    .weight_index          (weight_index),
    .weight_read           (weight_read),
    .count_add             (count_add),
    .occupancy_add         (occupancy_add),
    .fail_event            (fail_event),
    .fail_frame            (fail_frame),
    .session_add           (session_add),
    .session_add_client    (session_add_client),
    .session_remove        (session_remove),
    .session_remove_client (session_remove_client),
    .quota_ask             (quota_ask),
    .quota_port            (quota_port),
    .quota_reached         (quota_reached),
    .read_addr             (reg_read_addr),
    .frame                 (frame_q),
    .epoch                 (epoch_q),
    .running               (running_q),
    .generation            (generation),
    .read_data             (reg_read_data)
  );

  // --------------------------------------------------------------------------
  // Load tracker
  // --------------------------------------------------------------------------
  logic               issue_slot1;
  logic               event_valid;
  logic [2:0]         event_port;
  logic               event_up;
  logic               event_overload;
  logic               event_down;
  logic [WORKERS-1:0] draw_mask;
  logic               draw_fallback;
  logic [WORKERS-1:0] healthy_issued;
  logic [WORKERS-1:0] eligible_issued;
  logic [WORKERS-1:0] over;
  logic               event_decide;
  logic [2:0]         event_decide_port;
  logic               threshold_write;
  logic               weight_take;
  logic               draw_prepare;
  logic               draw_read;
  logic [5:0]         draw_first;
  logic [5:0]         draw_second;
  logic               second_lower;
  logic               pinned_read;
  logic [5:0]         pinned_worker;
  logic               response_read;
  logic               retire_read;
  logic               packet_update;
  logic               request_dispatched;
  logic [1:0]         request_source;
  logic [5:0]         request_worker;
  logic [1:0]         request_period;
  logic               response_current;
  logic [1:0]         response_frame_period;
  logic               slot1_update;
  logic               retire_valid;
  logic               port_down_valid;
  logic [2:0]         port_down_port;
  logic [5:0]         host_worker;
  logic [15:0]        host_load;

  operation_t         op_q [1:8];

  // Stage aliases, each reading only the fields that concern its stage
  /* verilator lint_off UNUSEDSIGNAL */
  operation_t         decide_op;
  operation_t         late_op;
  operation_t         hash_op;
  operation_t         read_op;
  operation_t         weight_op;
  operation_t         match_op;
  operation_t         mark_op;
  /* verilator lint_on UNUSEDSIGNAL */

  assign hash_op   = op_q[1];
  assign read_op   = op_q[2];
  assign mark_op   = op_q[4];
  assign weight_op = op_q[5];
  assign match_op  = op_q[6];

  load_tracker u_tracker (
    .clk                   (clk),
    .rst_pin_n             (rst_pin_n),
    .rst_n                 (rst_n),
    .threshold             (threshold),
    .threshold_write       (threshold_write),
    .worker_enable         (worker_enable),
    .worker_port           (worker_port),
    .worker_weight         (worker_weight),
    .issue_slot1           (issue_slot1),
    .port_up               (port_up),
    .port_overload         (port_overload),
    .event_valid           (event_valid),
    .event_port            (event_port),
    .event_up              (event_up),
    .event_overload        (event_overload),
    .event_down            (event_down),
    .draw_mask             (draw_mask),
    .draw_fallback         (draw_fallback),
    .healthy_issued        (healthy_issued),
    .eligible_issued       (eligible_issued),
    .generation_start      (generation_start),
    .generation_advance    (generation_advance),
    .event_decide          (event_decide),
    .event_decide_port     (event_decide_port),
    .generation            (generation),
    .over                  (over),
    .weight_take           (weight_take),
    .candidate_weight      (weight_read),
    .draw_prepare          (draw_prepare),
    .draw_first            (draw_first),
    .draw_second           (draw_second),
    .draw_read             (draw_read),
    .second_lower          (second_lower),
    .pinned_read           (pinned_read),
    .pinned                (pinned_worker),
    .response_read         (response_read),
    .response_worker       (match_op.tag.worker),
    .response_period       (match_op.tag.period),
    .retire_read           (retire_read),
    .retire_worker         (match_op.retire_worker),
    .retire_period         (match_op.retire_period),
    .packet_update         (packet_update),
    .request_dispatched    (request_dispatched),
    .request_source        (request_source),
    .request_worker        (request_worker),
    .request_period        (request_period),
    .response_current      (response_current),
    .response_frame_period (response_frame_period),
    .slot1_update          (slot1_update),
    .retire_valid          (retire_valid),
    .port_down_valid       (port_down_valid),
    .port_down_port        (port_down_port),
    .host_worker           (host_worker),
    .host_load             (host_load)
  );

  // --------------------------------------------------------------------------
  // Stash
  // --------------------------------------------------------------------------
  logic        issue_mover;
  logic        pick_valid;
  logic [2:0]  pick_slot;
  logic [63:0] pick_key;
  logic        pick_way;
  logic        release_valid;
  logic [2:0]  release_slot;
  logic        stash_write;
  logic [2:0]  stash_write_slot;
  entry_t      stash_write_entry;
  entry_t      stash_write_data;
  logic        stash_write_next_way;
  logic [3:0]  stash_write_kick;
  logic        stash_late;
  logic [2:0]  stash_late_slot;
  entry_t      stash_late_entry;
  logic        stash_late_new;
  entry_t      late_entry;
  logic        clear_kicks;
  logic        free_valid;
  logic [2:0]  free_slot;
  entry_t      stash_entry    [STASH_SLOTS];
  entry_t [STASH_SLOTS-1:0] stash_slots;
  logic        stash_next_way [STASH_SLOTS];
  logic [3:0]  stash_kick     [STASH_SLOTS];
  logic [7:0]  stash_busy;

  always_comb begin
    for (int s = 0; s < STASH_SLOTS; s++) stash_slots[s] = stash_entry[s];
  end

  stash u_stash (
    .clk            (clk),
    .rst_n          (rst_n),
    .kick_limit     (kick_limit),
    .issue_mover    (issue_mover),
    .pick_valid     (pick_valid),
    .pick_slot      (pick_slot),
    .pick_key       (pick_key),
    .pick_way       (pick_way),
    .release_valid  (release_valid),
    .release_slot   (release_slot),
    .write_valid    (stash_write),
    .write_slot     (stash_write_slot),
    .write_entry    (stash_write_data),
    .write_next_way (stash_write_next_way),
    .write_kick     (stash_write_kick),
    .late_valid     (stash_late),
    .late_slot      (stash_late_slot),
    .late_entry     (stash_late_entry),
    .late_meta      (stash_late_new),
    .late_next_way  (1'b1),
    .late_kick      (4'd0),
    .clear_kicks    (clear_kicks),
    .free_valid     (free_valid),
    .free_slot      (free_slot),
    .entry_q        (stash_entry),
    .next_way_q     (stash_next_way),
    .kick_q         (stash_kick),
    .busy_q         (stash_busy)
  );

  // --------------------------------------------------------------------------
  // Sweeper
  // --------------------------------------------------------------------------
  logic                issue_sweep;
  logic [ROW_BITS-1:0] sweep_index;
  logic                sweep_last;
  logic [13:0]         sweep_present;
  entry_t [13:0]       sweep_entry;
  logic [13:0]         sweep_evict_each;
  logic [13:0]         sweep_lost_each;
  logic [13:0]         sweep_rotate_each;
  logic [13:0]         sweep_release_each;
  logic [2:0]          sweep_evict;
  logic [2:0]          sweep_lost;
  logic [2:0]          sweep_rotate;
  logic [2:0]          sweep_release;
  entry_t [2:0]        sweep_updated;

  // The rules are applied to every source a row can come from and to every
  // stash slot, and the bypass or the index picks the result, so the rules
  // start from registers.
  sweeper #(
    .ENTRIES (14)
  ) u_sweeper (
    .clk          (clk),
    .rst_n        (rst_n),
    .issue_step   (issue_sweep),
    .index        (sweep_index),
    .last         (sweep_last),
    .epoch        (decide_op.epoch),
    .idle_limit   (idle_limit),
    .resp_timeout (resp_timeout),
    .present      (sweep_present),
    .entry        (sweep_entry),
    .evict        (sweep_evict_each),
    .lost         (sweep_lost_each),
    .rotate       (sweep_rotate_each),
    .release_hold (sweep_release_each)
  );

  // ==========================================================================
  // Frame values
  // ==========================================================================
  logic [23:0] epoch_count_q;
  logic [6:0]  retire_index_q;
  logic [31:0] draw_q;
  logic [24:0] epoch_count_next;
  logic [6:0]  epoch_next;

  assign epoch_count_next = {1'b0, epoch_count_q} + 25'd1;
  assign epoch_next       = epoch_q + 7'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_q        <= '0;
      epoch_q        <= '0;
      epoch_count_q  <= '0;
      retire_index_q <= '0;
      draw_q         <= '0;
    end else begin
      if (init_start) draw_q <= (draw_seed == '0) ? 32'd1 : draw_seed;

      if (slot1 && !retire_index_q[6]) retire_index_q <= retire_index_q + 7'd1;

      // next frame
      if (slot3) begin
        frame_q <= frame_q + 32'd1;
        draw_q  <= xorshift32(draw_q);
        if (epoch_count_next >= {1'b0, epoch_frames}) begin
          epoch_count_q <= '0;
          epoch_q       <= epoch_next;
          if (epoch_next[4:0] == '0) retire_index_q <= '0;
        end else begin
          epoch_count_q <= epoch_count_next[23:0];
        end
      end
    end
  end

  // ==========================================================================
  // Hash matrices
  // ==========================================================================
  // Both matrices change only while they are expanded, so their register
  // bank runs on a gated clock that is enabled for that pass alone.
  logic              matrix_clk;
  logic              matrix_busy0;
  logic              matrix_busy1;
  logic [ROW_BITS-1:0] matrix0 [64];
  logic [ROW_BITS-1:0] matrix1 [64];

  clock_gate u_matrix_gate (
    .clk         (clk),
    .enable      (init_start || matrix_busy0 || matrix_busy1),
    .test_enable (1'b0),
    .clk_gated   (matrix_clk)
  );

  h3_matrix u_matrix0 (
    .clk    (matrix_clk),
    .rst_n  (rst_n),
    .start  (init_start),
    .seed   (hash_seed0),
    .matrix (matrix0),
    .busy   (matrix_busy0)
  );

  h3_matrix u_matrix1 (
    .clk    (matrix_clk),
    .rst_n  (rst_n),
    .start  (init_start),
    .seed   (hash_seed1),
    .matrix (matrix1),
    .busy   (matrix_busy1)
  );

  // ==========================================================================
  // Issue
  // ==========================================================================
  logic       decision_space_q;
  logic       issue_packet;
  logic       issue_host;
  operation_t issue_op;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) decision_space_q <= 1'b0;
    else        decision_space_q <= decision_space;
  end

  assign op_ready     = slot0 && decision_space_q;
  assign hreq_ready   = slot2;
  assign issue_packet = op_ready && op_valid;
  assign issue_host   = slot2 && hreq_valid;
  assign issue_sweep  = slot2 && !hreq_valid;
  assign issue_slot1  = slot1;
  assign issue_mover  = (slot1 || slot3) && pick_valid;

  always_comb begin
    issue_op        = '0;
    issue_op.frame  = frame_q;
    issue_op.epoch  = epoch_q;
    issue_op.period = epoch_q[6:5];

    if (issue_packet) begin
      issue_op.packet   = 1'b1;
      issue_op.reads    = 1'b1;
      issue_op.hashed   = 1'b1;
      issue_op.key      = op.key;
      issue_op.response = op.kind == OP_RESPONSE;
      issue_op.tag      = op.tag;
      issue_op.port     = op.port;
      issue_op.handle   = op.handle;
    end

    if (issue_slot1) begin
      issue_op.slot1          = 1'b1;
      issue_op.event_valid    = event_valid;
      issue_op.event_port     = event_port;
      issue_op.event_up       = event_up;
      issue_op.event_overload = event_overload;
      issue_op.event_down     = event_down;
      issue_op.retire         = !retire_index_q[6];
      issue_op.retire_worker  = retire_index_q[5:0];
      issue_op.retire_period  = epoch_q[6:5] + 2'd1;
    end

    if (issue_mover) begin
      issue_op.mover      = 1'b1;
      issue_op.reads      = 1'b1;
      issue_op.hashed     = 1'b1;
      issue_op.key        = pick_key;
      issue_op.mover_slot = pick_slot;
      issue_op.mover_way  = pick_way;
    end

    if (issue_host) begin
      issue_op.host         = 1'b1;
      issue_op.reads        = hreq.table_access;
      issue_op.index        = hreq.addr[ROW_BITS-1:0];
      issue_op.table_access = hreq.table_access;
      issue_op.write        = hreq.write;
      issue_op.addr         = hreq.addr;
      issue_op.wdata        = hreq.wdata;
      issue_op.next_way     = hreq.next_way;
    end

    if (issue_sweep) begin
      issue_op.sweep      = 1'b1;
      issue_op.reads      = 1'b1;
      issue_op.index      = sweep_index;
      issue_op.sweep_last = sweep_last;
    end
  end

  // Two candidate workers, ready four cycles after issue. They are taken at
  // that fixed stage, so the valid output is left open.
  logic [6:0] draw_count;
  logic [5:0] draw_c1;
  logic [5:0] draw_c2;

  /* verilator lint_off PINCONNECTEMPTY */
  two_choice #(
    .LATENCY (4)
  ) u_two_choice (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (issue_packet),
    .eligible  (draw_mask),
    .r1        (draw_q[11:0]),
    .r2        (draw_q[27:16]),
    .out_valid (),
    .count     (draw_count),
    .c1        (draw_c1),
    .c2        (draw_c2)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // Operation pipeline
  // ==========================================================================
  logic [1:0][ROW_BITS-1:0] row_q [2:8];
  logic [6:0]          count_q [5:8];
  logic [5:0]          first_q [5:8];
  logic [5:0]          second_q [5:8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= 8; s++) op_q[s] <= '0;
    end else begin
      op_q[1] <= issue_op;
      for (int s = 2; s <= 8; s++) op_q[s] <= op_q[s-1];
    end
  end

  // --------------------------------------------------------------------------
  // Hash
  // --------------------------------------------------------------------------
  logic [ROW_BITS-1:0] hash0;
  logic [ROW_BITS-1:0] hash1;

  h3_hash u_hash0 (.key (hash_op.key), .matrix (matrix0), .row (hash0));
  h3_hash u_hash1 (.key (hash_op.key), .matrix (matrix1), .row (hash1));

  always_ff @(posedge clk) begin
    row_q[2][0] <= hash_op.hashed ? hash0 : hash_op.index;
    row_q[2][1] <= hash_op.hashed ? hash1 : hash_op.index;
    for (int s = 3; s <= 8; s++) row_q[s] <= row_q[s-1];
  end

  always_ff @(posedge clk) begin
    count_q[5]  <= draw_count;
    first_q[5]  <= draw_c1;
    second_q[5] <= draw_c2;
    for (int s = 6; s <= 8; s++) begin
      count_q[s]  <= count_q[s-1];
      first_q[s]  <= first_q[s-1];
      second_q[s] <= second_q[s-1];
    end
  end

  // A draw that fell back to the healthy workers gives a spill or a move no
  // candidate. Their count is cleared here rather than in the decision cycle,
  // which has no slack.
  logic       fallback_q [1:4];
  logic [6:0] eligible_count_q [5:8];

  always_ff @(posedge clk) begin
    fallback_q[1] <= draw_fallback;
    for (int s = 2; s <= 4; s++) fallback_q[s] <= fallback_q[s-1];
    eligible_count_q[5] <= fallback_q[4] ? '0 : draw_count;
    for (int s = 6; s <= 8; s++) eligible_count_q[s] <= eligible_count_q[s-1];
  end

  // --------------------------------------------------------------------------
  // Table ways
  // --------------------------------------------------------------------------
  logic                   table_we;
  logic [ROW_BITS-1:0]    table_waddr [2];
  logic [ENTRY_BITS-1:0]  table_wdata [2];
  logic [ENTRY_BITS-1:0]  table_rdata [2];

  sram_1r1w #(
    .WIDTH (ENTRY_BITS),
    .DEPTH (ROWS)
  ) u_way0 (
    .clk   (clk),
    .we    (table_we),
    .waddr (table_waddr[0]),
    .wdata (table_wdata[0]),
    .re    (read_op.reads),
    .raddr (row_q[2][0]),
    .rdata (table_rdata[0])
  );

  sram_1r1w #(
    .WIDTH (ENTRY_BITS),
    .DEPTH (ROWS)
  ) u_way1 (
    .clk   (clk),
    .we    (table_we),
    .waddr (table_waddr[1]),
    .wdata (table_wdata[1]),
    .re    (read_op.reads),
    .raddr (row_q[2][1]),
    .rdata (table_rdata[1])
  );

  // --------------------------------------------------------------------------
  // Write records
  // --------------------------------------------------------------------------
  // record_q[k] holds the rows written by the decision k + 1 cycles ago.
  // Position 0 may still wait for its late content, every later one is final.
  record_t [HISTORY-1:0] record_q;
  record_t record_next;
  record_t record_write;

  // Valid bit and key of a pending row are final, only the rest is late.
  function automatic entry_t patch(input entry_t base, input logic pending,
                                   input logic [34:0] late);
    entry_t result;
    result = base;
    if (pending) result[34:0] = late;
    return result;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < HISTORY; k++) record_q[k] <= '0;
    end else begin
      record_q[0]          <= record_write;
      record_q[1]          <= record_q[0];
      record_q[1].entry0   <= patch(record_q[0].entry0, record_q[0].pending0, late_entry[34:0]);
      record_q[1].entry1   <= patch(record_q[0].entry1, record_q[0].pending1, late_entry[34:0]);
      record_q[1].pending0 <= 1'b0;
      record_q[1].pending1 <= 1'b0;
      for (int k = 2; k < HISTORY; k++) record_q[k] <= record_q[k-1];
    end
  end

  // --------------------------------------------------------------------------
  // Encode and write
  // --------------------------------------------------------------------------
  logic [ENTRY_BITS-1:0] encoded [2];
  logic                  write_q;
  logic [ROW_BITS-1:0]   write_row_q [2];
  logic [ENTRY_BITS-1:0] write_word_q [2];

  secded_encode u_encode0 (.data (record_q[1].entry0), .word (encoded[0]));
  secded_encode u_encode1 (.data (record_q[1].entry1), .word (encoded[1]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) write_q <= 1'b0;
    else        write_q <= record_q[1].we;
  end

  always_ff @(posedge clk) begin
    write_row_q[0]  <= record_q[1].row0;
    write_row_q[1]  <= record_q[1].row1;
    write_word_q[0] <= encoded[0];
    write_word_q[1] <= encoded[1];
  end

  // The initialization pass writes row i invalid in cycle i, and no
  // operation is in flight then.
  always_comb begin
    if (!running_q) begin
      table_we       = 1'b1;
      table_waddr[0] = init_row_q;
      table_waddr[1] = init_row_q;
      table_wdata[0] = '0;
      table_wdata[1] = '0;
    end else begin
      table_we       = write_q;
      table_waddr[0] = write_row_q[0];
      table_waddr[1] = write_row_q[1];
      table_wdata[0] = write_word_q[0];
      table_wdata[1] = write_word_q[1];
    end
  end

  // ==========================================================================
  // Forwarding, cycle issue + 5
  // ==========================================================================
  // A decision reaches the SRAM three cycles after it is made, so the read
  // presented at issue + 2 misses the decisions from issue - 1 on. Rows
  // written by decisions issue - 1 to issue + 3 are taken from the records
  // here, issue + 4 in the next stage, and issue + 5 and issue + 6 at the
  // decision. The youngest write wins at every step.
  logic [HISTORY-1:1] forward_hit_q [2];
  logic [1:0]         bypass_early_q;

  always_ff @(posedge clk) begin
    for (int k = 1; k < HISTORY; k++) begin
      forward_hit_q[0][k] <= record_q[k-1].we && record_q[k-1].row0 == row_q[4][0];
      forward_hit_q[1][k] <= record_q[k-1].we && record_q[k-1].row1 == row_q[4][1];
    end
    bypass_early_q[0] <= record_q[0].we && record_q[0].row0 == row_q[5][0];
    bypass_early_q[1] <= record_q[0].we && record_q[0].row1 == row_q[5][1];
  end

  logic [ENTRY_DATA-1:0] decoded [2];
  logic [1:0]            decoded_corrected;
  logic [1:0]            decoded_uncorrectable;
  view_t [1:0]           decoded_view_q;
  entry_t [1:0]          forward_entry;
  entry_t [1:0]          forward_entry_q;
  logic [1:0]            forward_any_q;

  secded_decode u_decode0 (
    .word          (table_rdata[0]),
    .data          (decoded[0]),
    .corrected     (decoded_corrected[0]),
    .uncorrectable (decoded_uncorrectable[0])
  );

  secded_decode u_decode1 (
    .word          (table_rdata[1]),
    .data          (decoded[1]),
    .corrected     (decoded_corrected[1]),
    .uncorrectable (decoded_uncorrectable[1])
  );

  // The youngest record is picked beside the decoder and the two are joined
  // in the next stage, so the decoder alone fills this cycle.
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      forward_entry[w] = '0;
      for (int k = HISTORY - 1; k >= 1; k--) begin
        if (forward_hit_q[w][k]) forward_entry[w] = (w == 0) ? record_q[k].entry0 : record_q[k].entry1;
      end
    end
  end

  view_t [1:0] decoded_view;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      decoded_view[w] = {decoded[w], decoded_corrected[w], decoded_uncorrectable[w]};
    end
  end

  always_ff @(posedge clk) begin
    decoded_view_q     <= decoded_view;
    forward_entry_q    <= forward_entry;
    forward_any_q[0]   <= |forward_hit_q[0];
    forward_any_q[1]   <= |forward_hit_q[1];
  end

  // ==========================================================================
  // Key match, cycle issue + 6
  // ==========================================================================
  view_t [1:0] early_view;
  view_t [1:0] early_view_q;
  logic [1:0] early_match_q;
  logic [1:0] bypass_older_q;
  logic [1:0] bypass_older_match_q;
  logic [1:0] bypass_last_q;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      view_t view;
      view = decoded_view_q[w];
      if (forward_any_q[w]) view = {forward_entry_q[w], 2'b00};
      if (bypass_early_q[w]) view = {(w == 0) ? record_q[1].entry0 : record_q[1].entry1, 2'b00};
      early_view[w] = view;
    end
  end

  always_ff @(posedge clk) begin
    early_view_q <= early_view;
    for (int w = 0; w < 2; w++) begin
      early_match_q[w] <= early_view[w].entry.valid && !early_view[w].uncorrectable
                          && early_view[w].entry.key == match_op.key;
    end
    bypass_older_q[0]       <= record_q[0].we && record_q[0].row0 == row_q[6][0];
    bypass_older_q[1]       <= record_q[0].we && record_q[0].row1 == row_q[6][1];
    bypass_older_match_q[0] <= record_q[0].entry0.valid && record_q[0].entry0.key == match_op.key;
    bypass_older_match_q[1] <= record_q[0].entry1.valid && record_q[0].entry1.key == match_op.key;
    bypass_last_q[0]        <= decide_op.reads && row_q[7][0] == row_q[6][0];
    bypass_last_q[1]        <= decide_op.reads && row_q[7][1] == row_q[6][1];
  end

  // ==========================================================================
  // Decision, cycle issue + 7
  // ==========================================================================
  logic       late_active;
  logic       late_stash_pending_q;
  logic [2:0] late_stash_slot_q;

  assign decide_op = op_q[7];

  // --------------------------------------------------------------------------
  // Rows and stash as seen by the decision
  // --------------------------------------------------------------------------
  // The content of a row or slot that the previous packet decision left
  // pending is added only to the write data of this decision, at its end.
  // Control never depends on it, because the valid bit and key are final.
  entry_t [1:0] view_entry;
  logic [1:0] view_corrected;
  logic [1:0] view_uncorrectable;
  logic [1:0] view_match;
  logic [1:0] view_present;
  logic [1:0] view_pending;
  entry_t     slot_entry   [STASH_SLOTS];
  logic [3:0] slot_kick    [STASH_SLOTS];
  logic       slot_next_way [STASH_SLOTS];
  logic [7:0] slot_match;
  logic [7:0] slot_pending;
  logic       late_new_stash_q;
  entry_t     late_displaced_q;
  logic [1:0] record_match_q;
  logic [7:0] slot_match_q;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      entry_t last_entry;
      last_entry      = (w == 0) ? record_q[0].entry0 : record_q[0].entry1;
      view_pending[w] = bypass_last_q[w] && ((w == 0) ? record_q[0].pending0 : record_q[0].pending1);
      if (bypass_last_q[w]) begin
        view_entry[w]         = last_entry;
        view_corrected[w]     = 1'b0;
        view_uncorrectable[w] = 1'b0;
        view_match[w]         = record_match_q[w];
      end else if (bypass_older_q[w]) begin
        view_entry[w]         = (w == 0) ? record_q[1].entry0 : record_q[1].entry1;
        view_corrected[w]     = 1'b0;
        view_uncorrectable[w] = 1'b0;
        view_match[w]         = bypass_older_match_q[w];
      end else begin
        view_entry[w]         = early_view_q[w].entry;
        view_corrected[w]     = early_view_q[w].corrected;
        view_uncorrectable[w] = early_view_q[w].uncorrectable;
        view_match[w]         = early_match_q[w];
      end
      view_present[w] = view_entry[w].valid && !view_uncorrectable[w];
    end

    // A slot that the previous packet decision filled with a displaced
    // entry is written one cycle late, so that entry is taken from its
    // register here.
    for (int s = 0; s < STASH_SLOTS; s++) begin
      logic displaced;
      displaced       = late_new_stash_q && late_stash_slot_q == 3'(s);
      slot_entry[s]   = displaced ? late_displaced_q : stash_entry[s];
      slot_kick[s]    = displaced ? 4'd0 : stash_kick[s];
      slot_next_way[s] = displaced || stash_next_way[s];
      slot_pending[s] = late_stash_pending_q && late_stash_slot_q == 3'(s);
      slot_match[s]   = slot_match_q[s];
    end
  end

  // --------------------------------------------------------------------------
  // Packet lookup and placement
  // --------------------------------------------------------------------------
  logic       lookup_hit;
  logic       hit_way0;
  logic       hit_way1;
  logic       hit_stash;
  logic [2:0] hit_slot;
  entry_t     hit_entry;
  logic       insert_way0;
  logic       insert_way1;
  logic       insert_stash;
  logic       insert_fail;
  logic       insert_refused;

  always_comb begin
    hit_way0  = view_match[0];
    hit_way1  = !view_match[0] && view_match[1];
    hit_stash = 1'b0;
    hit_slot  = '0;
    for (int s = STASH_SLOTS - 1; s >= 0; s--) begin
      if (slot_match[s]) begin
        hit_stash = 1'b1;
        hit_slot  = 3'(s);
      end
    end
    hit_stash  = hit_stash && !view_match[0] && !view_match[1];
    lookup_hit = view_match[0] || view_match[1] || (|slot_match);

    if (hit_way0)      hit_entry = view_entry[0];
    else if (hit_way1) hit_entry = view_entry[1];
    else               hit_entry = slot_entry[hit_slot];

    insert_way0    = 1'b0;
    insert_way1    = 1'b0;
    insert_stash   = 1'b0;
    insert_fail    = 1'b0;
    insert_refused = 1'b0;
    if (decide_op.packet && !decide_op.response && !lookup_hit && count_q[7] != '0) begin
      if (quota_reached)         insert_refused = 1'b1;
      else if (!view_present[0]) insert_way0    = 1'b1;
      else if (!view_present[1]) insert_way1    = 1'b1;
      else if (free_valid)       insert_stash   = 1'b1;
      else                       insert_fail    = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Mover step
  // --------------------------------------------------------------------------
  logic       mover_moved;
  entry_t     mover_row_entry;
  entry_t     mover_stash_entry;
  logic       mover_stash_next_way;
  logic [3:0] mover_stash_kick;

  // Slot read by a mover, sweeper or host decision, whose index is known
  // early, kept apart from the slot of a packet hit
  logic [2:0] early_slot;
  entry_t     early_slot_entry;

  always_ff @(posedge clk) begin
    early_slot <= match_op.mover ? match_op.mover_slot
                : match_op.sweep ? match_op.index[2:0] : match_op.addr[2:0];
  end

  assign early_slot_entry = slot_entry[early_slot];

  mover u_mover (
    .step           (decide_op.mover),
    .holds          (slot_match[decide_op.mover_slot]),
    .way            (decide_op.mover_way),
    .slot_entry     (early_slot_entry),
    .slot_kick      (slot_kick[early_slot]),
    .occupied       (view_present[decide_op.mover_way]),
    .occupant       (view_entry[decide_op.mover_way]),
    .moved          (mover_moved),
    .row_entry      (mover_row_entry),
    .stash_entry    (mover_stash_entry),
    .stash_next_way (mover_stash_next_way),
    .stash_kick     (mover_stash_kick)
  );

  // --------------------------------------------------------------------------
  // Sweeper step inputs
  // --------------------------------------------------------------------------
  // sources: way 0 early, older, last, way 1 early, older, last, stash slots
  always_comb begin
    sweep_entry[0]   = early_view_q[0].entry;
    sweep_entry[1]   = record_q[1].entry0;
    sweep_entry[2]   = record_q[0].entry0;
    sweep_entry[3]   = early_view_q[1].entry;
    sweep_entry[4]   = record_q[1].entry1;
    sweep_entry[5]   = record_q[0].entry1;
    for (int i = 0; i < STASH_SLOTS; i++) begin
      sweep_entry[6 + i]   = stash_slots[i];
      sweep_present[6 + i] = stash_slots[i].valid;
    end
    sweep_present[0] = early_view_q[0].entry.valid && !early_view_q[0].uncorrectable;
    sweep_present[1] = record_q[1].entry0.valid;
    sweep_present[2] = record_q[0].entry0.valid;
    sweep_present[3] = early_view_q[1].entry.valid && !early_view_q[1].uncorrectable;
    sweep_present[4] = record_q[1].entry1.valid;
    sweep_present[5] = record_q[0].entry1.valid;

    for (int w = 0; w < 2; w++) begin
      logic [3:0] source;
      if (bypass_last_q[w])       source = 4'(3*w + 2);
      else if (bypass_older_q[w]) source = 4'(3*w + 1);
      else                        source = 4'(3*w);
      sweep_evict[w]   = sweep_evict_each[source];
      sweep_lost[w]    = sweep_lost_each[source];
      sweep_rotate[w]  = sweep_rotate_each[source];
      sweep_release[w] = sweep_release_each[source];
    end
    sweep_evict[2]   = sweep_evict_each[6 + 32'(decide_op.index[2:0])];
    sweep_lost[2]    = sweep_lost_each[6 + 32'(decide_op.index[2:0])];
    sweep_rotate[2]  = sweep_rotate_each[6 + 32'(decide_op.index[2:0])];
    sweep_release[2] = sweep_release_each[6 + 32'(decide_op.index[2:0])];

    // evict, hold, rotate or release
    for (int i = 0; i < 3; i++) begin
      entry_t updated;
      updated = (i == 2) ? early_slot_entry : view_entry[i];
      if (sweep_evict[i]) begin
        updated = '0;
      end else if (sweep_lost[i]) begin
        updated.pin_epoch = 2'd0;
        updated.current   = '0;
        updated.older     = '0;
        updated.age       = decide_op.epoch;
      end else if (sweep_rotate[i]) begin
        updated.pin_epoch = next_pin_epoch(updated.pin_epoch);
        updated.older     = updated.current;
        updated.current   = '0;
        updated.age       = decide_op.epoch;
      end else if (sweep_release[i]) begin
        updated.pin_epoch = 2'd1;
        updated.current   = '0;
        updated.older     = 7'(COUNT_UNKNOWN);
        updated.age       = decide_op.epoch;
      end
      sweep_updated[i] = updated;
    end
  end

  // --------------------------------------------------------------------------
  // Host access
  // --------------------------------------------------------------------------
  logic       host_table_way;
  logic       host_target_way;
  entry_t     host_entry;

  assign host_table_way  = decide_op.addr[15:14] < 2'd2;
  assign host_target_way = decide_op.addr[14];
  assign host_entry      = decide_op.wdata;

  // --------------------------------------------------------------------------
  // Writes of the decision
  // --------------------------------------------------------------------------
  logic [1:0] corrected_reads;
  logic [1:0] uncorrectable_reads;
  events_t    decide_events;
  logic [1:0] record_patch;
  logic       stash_write_patch;

  always_comb begin
    record_next          = '0;
    record_patch         = view_pending;
    stash_write_patch     = 1'b0;
    record_next.we       = decide_op.reads;
    record_next.row0     = row_q[7][0];
    record_next.row1     = row_q[7][1];

    stash_write          = 1'b0;
    stash_write_next_way = 1'b0;
    stash_write_kick     = '0;
    clear_kicks          = 1'b0;
    release_valid        = 1'b0;
    release_slot         = decide_op.mover_slot;

    corrected_reads      = decide_op.reads ? view_corrected : 2'b00;
    uncorrectable_reads  = decide_op.reads ? view_uncorrectable : 2'b00;

    decide_events        = '0;
    decide_events.count_add[CNT_ECC_CORRECTED]     = 2'(corrected_reads[0]) + 2'(corrected_reads[1]);
    decide_events.count_add[CNT_ECC_UNCORRECTABLE] = 2'(uncorrectable_reads[0]) + 2'(uncorrectable_reads[1]);

    // packet
    if (decide_op.packet) begin
      if (hit_way0) begin
        record_next.pending0 = 1'b1;
      end else if (hit_way1) begin
        record_next.pending1 = 1'b1;
      end
      if (insert_way0 || insert_stash) begin
        record_patch[0]      = 1'b0;
        record_next.pending0 = 1'b1;
      end
      if (insert_way1) begin
        record_patch[1]      = 1'b0;
        record_next.pending1 = 1'b1;
      end
      if (insert_way0 || insert_way1 || insert_stash) decide_events.occupancy_add = 3'sd1;
    end

    // mover
    if (decide_op.mover) begin
      release_valid = 1'b1;
      if (mover_moved) begin
        record_patch[decide_op.mover_way] = slot_pending[early_slot];
        stash_write          = 1'b1;
        stash_write_patch    = view_pending[decide_op.mover_way];
        stash_write_next_way = mover_stash_next_way;
        stash_write_kick     = mover_stash_kick;
        decide_events.count_add[CNT_MOVER_STEPS] = 2'd1;
      end
    end

    // sweeper
    if (decide_op.sweep) begin
      record_patch = 2'b00;
      if (sweep_evict[2] || sweep_lost[2] || sweep_rotate[2] || sweep_release[2]) begin
        stash_write          = 1'b1;
        stash_write_next_way = sweep_evict[2] ? 1'b0 : slot_next_way[early_slot];
        stash_write_kick     = sweep_evict[2] ? 4'd0 : slot_kick[early_slot];
      end
      clear_kicks = decide_op.sweep_last;
      decide_events.count_add[CNT_EVICTIONS]    = 2'(sweep_evict[0]) + 2'(sweep_evict[1]) + 2'(sweep_evict[2]);
      decide_events.count_add[CNT_LOST_COUNTS]  = 2'(sweep_lost[0]) + 2'(sweep_lost[1]) + 2'(sweep_lost[2]);
      decide_events.count_add[CNT_SWEEP_PASSES] = 2'(decide_op.sweep_last);
      decide_events.occupancy_add = -(3'(sweep_evict[0]) + 3'(sweep_evict[1]) + 3'(sweep_evict[2]));
    end

    // host table write
    if (decide_op.host && decide_op.table_access && decide_op.write) begin
      if (host_table_way) begin
        record_patch[host_target_way] = 1'b0;
        decide_events.occupancy_add = 3'(host_entry.valid) - 3'(view_present[host_target_way]);
      end else begin
        stash_write          = 1'b1;
        stash_write_next_way = decide_op.next_way;
        stash_write_kick     = '0;
        decide_events.occupancy_add = 3'(host_entry.valid) - 3'(early_slot_entry.valid);
      end
    end

    // port event
    if (decide_op.slot1 && decide_op.event_valid) begin
      decide_events.count_add[CNT_PORT_EVENTS] = 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Session count changes of the decision
  // --------------------------------------------------------------------------
  // They follow the occupancy changes above entry by entry, each with the
  // client of the entry written or removed.
  logic            session_add_next;
  logic [2:0]      session_add_client_next;
  logic [2:0]      session_remove_next;
  logic [2:0][2:0] session_remove_client_next;

  always_comb begin
    session_add_next        = 1'b0;
    session_add_client_next = host_entry.client;
    session_remove_next     = '0;
    for (int i = 0; i < 3; i++) begin
      session_remove_client_next[i] = (i == 2) ? early_slot_entry.client : view_entry[i].client;
    end

    if (decide_op.packet) begin
      session_add_next        = insert_way0 || insert_way1 || insert_stash;
      session_add_client_next = decide_op.port;
    end

    if (decide_op.sweep) session_remove_next = sweep_evict;

    if (decide_op.host && decide_op.table_access && decide_op.write) begin
      session_add_next = host_entry.valid;
      if (host_table_way) begin
        session_remove_next[0]        = view_present[host_target_way];
        session_remove_client_next[0] = view_entry[host_target_way].client;
      end else begin
        session_remove_next[0]        = early_slot_entry.valid;
        session_remove_client_next[0] = early_slot_entry.client;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      session_add    <= 1'b0;
      session_remove <= '0;
    end else begin
      session_add    <= session_add_next;
      session_remove <= session_remove_next;
    end
  end

  always_ff @(posedge clk) begin
    session_add_client    <= session_add_client_next;
    session_remove_client <= session_remove_client_next;
  end

  assign quota_ask  = match_op.packet && !match_op.response;
  assign quota_port = match_op.port;

  // Stash data of the decision, by the same scheme. Every decision that
  // writes a slot through this port writes the slot of its operation.
  assign stash_write_slot = early_slot;

  always_comb begin
    stash_write_entry  = '0;
    stash_write_entry |= decide_op.mover ? mover_stash_entry : '0;
    stash_write_entry |= decide_op.sweep ? sweep_updated[2]  : '0;
    stash_write_entry |= decide_op.host  ? host_entry        : '0;
  end

  // Row data of the decision. The sources are exclusive, so they are joined
  // by an AND-OR instead of a chain of priority multiplexers.
  entry_t [1:0] row_written;

  always_comb begin
    entry_t inserted;
    inserted       = '0;
    inserted.valid = 1'b1;
    inserted.key   = decide_op.key;

    for (int w = 0; w < 2; w++) begin
      logic   take_insert;
      logic   take_moved;
      logic   take_sweep;
      logic   take_host;
      logic   take_back;
      entry_t written;

      take_insert = decide_op.packet && ((w == 0) ? (insert_way0 || insert_stash) : insert_way1);
      take_moved  = decide_op.mover && mover_moved && decide_op.mover_way == 1'(w);
      take_sweep  = decide_op.sweep && !view_uncorrectable[w];
      take_host   = decide_op.host && decide_op.table_access && decide_op.write && host_table_way
                    && host_target_way == 1'(w);
      take_back   = !take_insert && !take_moved && !take_sweep && !take_host && !view_uncorrectable[w];

      written = '0;
      written |= take_back   ? view_entry[w]    : '0;
      written |= take_insert ? inserted         : '0;
      written |= take_moved  ? mover_row_entry  : '0;
      written |= take_sweep  ? sweep_updated[w] : '0;
      written |= take_host   ? host_entry       : '0;
      row_written[w] = written;
    end
  end

  always_comb begin
    record_write        = record_next;
    record_write.entry0 = patch(row_written[0], record_patch[0], late_entry[34:0]);
    record_write.entry1 = patch(row_written[1], record_patch[1], late_entry[34:0]);
    stash_write_data         = patch(stash_write_entry, stash_write_patch, late_entry[34:0]);
  end

  assign reg_write      = decide_op.host && !decide_op.table_access && decide_op.write;
  assign reg_write_addr = decide_op.addr;
  assign reg_write_data = decide_op.wdata[31:0];

  assign event_decide      = decide_op.slot1 && decide_op.event_valid && decide_op.event_down;
  assign event_decide_port = decide_op.event_port;

  assign threshold_write = reg_write && reg_write_addr == REG_THRESHOLD;

  assign weight_take  = weight_op.packet;
  assign draw_prepare = match_op.packet;
  assign draw_first   = first_q[6];
  assign draw_second  = second_q[6];
  assign draw_read    = decide_op.packet;

  // The first candidate's weight is read two cycles before the decision, the
  // second's one cycle before, and a WORKER_CFG read after both.
  always_comb begin
    if (weight_op.packet)     weight_index = first_q[5];
    else if (match_op.packet) weight_index = second_q[6];
    else                      weight_index = reg_read_addr[5:0];
  end

  assign response_read = match_op.packet && match_op.response;
  assign retire_read   = match_op.slot1 && match_op.retire;

  // --------------------------------------------------------------------------
  // Key matches of the next decision
  // --------------------------------------------------------------------------
  // The next operation compares its key with the rows and slots written by
  // this decision. Its key is known now, so it is compared here with every
  // source that this decision can write, and the match follows the data.
  logic [63:0] next_key;
  logic [1:0]  next_view_match;
  logic [7:0]  next_slot_now;
  logic        next_displaced_match;
  logic        next_host_match;
  logic        next_insert_match;
  logic        next_moved_match;
  logic [1:0]  record_match;
  logic [7:0]  next_slot_match;

  assign next_key = match_op.key;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      next_view_match[w] = view_present[w] && view_entry[w].key == next_key;
    end
    for (int i = 0; i < STASH_SLOTS; i++) begin
      next_slot_now[i] = stash_slots[i].valid && stash_slots[i].key == next_key;
    end
    next_displaced_match = late_displaced_q.valid && late_displaced_q.key == next_key;
    next_host_match      = host_entry.valid && host_entry.key == next_key;
    next_insert_match    = decide_op.key == next_key;

    // slots as they stand after the late write of this cycle
    for (int i = 0; i < STASH_SLOTS; i++) begin
      next_slot_match[i] = (late_new_stash_q && late_stash_slot_q == 3'(i)) ? next_displaced_match
                                                                           : next_slot_now[i];
    end
    next_moved_match = next_slot_match[early_slot];

    // rows written now
    record_match = next_view_match;
    if (decide_op.packet) begin
      if (insert_way0 || insert_stash) record_match[0] = next_insert_match;
      if (insert_way1)                 record_match[1] = next_insert_match;
    end
    if (decide_op.mover && mover_moved) begin
      record_match[decide_op.mover_way] = next_moved_match;
    end
    if (decide_op.sweep) begin
      if (sweep_evict[0]) record_match[0] = 1'b0;
      if (sweep_evict[1]) record_match[1] = 1'b0;
    end
    if (decide_op.host && decide_op.table_access && decide_op.write && host_table_way) begin
      record_match[host_target_way] = next_host_match;
    end

    // slots written now, and the displaced entry written in the next cycle
    if (decide_op.packet && insert_stash) next_slot_match[free_slot] = next_view_match[0];
    if (stash_write) begin
      if (decide_op.mover) begin
        next_slot_match[stash_write_slot] = view_present[decide_op.mover_way]
                                            && next_view_match[decide_op.mover_way];
      end else if (decide_op.sweep) begin
        if (sweep_evict[2]) next_slot_match[stash_write_slot] = 1'b0;
      end else begin
        next_slot_match[stash_write_slot] = next_host_match;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_match_q <= '0;
      slot_match_q   <= '0;
    end else begin
      record_match_q <= record_match;
      slot_match_q   <= next_slot_match;
    end
  end

  // --------------------------------------------------------------------------
  // Trace of other decisions
  // --------------------------------------------------------------------------
  trace_record_t decide_trace;
  logic          decide_trace_valid;
  logic [5:0]    sweep_worker;

  always_comb begin
    sweep_worker = '0;
    for (int i = 2; i >= 0; i--) begin
      if (sweep_lost[i]) sweep_worker = (i == 2) ? early_slot_entry.worker : view_entry[i].worker;
    end
  end

  always_comb begin
    decide_trace           = '0;
    decide_trace.timestamp = decide_op.frame[23:0];
    decide_trace_valid     = 1'b0;

    if (decide_op.slot1 && decide_op.event_valid) begin
      decide_trace_valid   = 1'b1;
      decide_trace.kind    = TR_PORT;
      decide_trace.outcome = {2'b00, decide_op.event_overload, decide_op.event_up};
      decide_trace.port    = decide_op.event_port;
    end

    if (decide_op.sweep && ((|sweep_lost) || (|view_uncorrectable))) begin
      decide_trace_valid   = 1'b1;
      decide_trace.kind    = TR_SWEEP;
      decide_trace.outcome = {2'b00, |view_uncorrectable, |sweep_lost};
      decide_trace.worker  = sweep_worker;
      decide_trace.flags   = {|uncorrectable_reads, |corrected_reads};
      decide_trace.digest  = 16'(decide_op.index);
    end

    if (decide_op.host && decide_op.write) begin
      decide_trace_valid   = 1'b1;
      decide_trace.kind    = TR_CONFIG;
      decide_trace.outcome = {3'b000, decide_op.table_access};
      decide_trace.worker  = decide_op.wdata[5:0];
      decide_trace.flags   = {|uncorrectable_reads, |corrected_reads};
      decide_trace.digest  = decide_op.addr;
    end
  end

  // --------------------------------------------------------------------------
  // Host response base
  // --------------------------------------------------------------------------
  host_rsp_t decide_response;

  always_comb begin
    decide_response = '0;
    if (decide_op.table_access && !decide_op.write) begin
      if (host_table_way) begin
        decide_response.rdata         = view_entry[host_target_way];
        decide_response.corrected     = view_corrected[host_target_way];
        decide_response.uncorrectable = view_uncorrectable[host_target_way];
      end else begin
        decide_response.rdata    = early_slot_entry;
        decide_response.next_way = slot_next_way[early_slot];
        decide_response.kick     = slot_kick[early_slot];
        decide_response.busy     = stash_busy[early_slot];
      end
    end
  end

  // ==========================================================================
  // Completion of packet decisions, cycle issue + 8
  // ==========================================================================
  logic       late_hit_q;
  logic       late_insert_stash_q;
  logic       late_fail_q;
  logic       late_refused_q;
  entry_t     late_hit_entry_q;
  logic [1:0] late_flags_q;
  logic       late_insert_held_q;
  logic [6:0] insert_hold_q;
  logic       epoch_step_q;
  logic       mark_held;

  // The entry displaced by an insert into the stash is written together
  // with the late content, to keep the lookup out of the stash enables.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_stash_pending_q <= 1'b0;
      late_new_stash_q     <= 1'b0;
      late_stash_slot_q    <= '0;
    end else begin
      late_stash_pending_q <= decide_op.packet && hit_stash;
      late_new_stash_q     <= insert_stash;
      late_stash_slot_q    <= insert_stash ? free_slot : hit_slot;
    end
  end

  always_ff @(posedge clk) late_displaced_q <= view_entry[0];

  always_ff @(posedge clk) begin
    late_hit_q          <= lookup_hit;
    late_insert_stash_q <= insert_stash;
    late_fail_q         <= insert_fail;
    late_refused_q      <= insert_refused;
    late_hit_entry_q    <= hit_entry;
    late_flags_q        <= {|uncorrectable_reads, |corrected_reads};
    late_insert_held_q  <= insert_hold_q != '0 || (|uncorrectable_reads) || mark_held;
  end

  // --------------------------------------------------------------------------
  // Insert hold
  // --------------------------------------------------------------------------
  // Loaded by the pin, and kept through the soft reset and loaded again when
  // its pass advances the generations, because responses to requests from
  // before a reset can still match a new entry. It is lowered in the slot 0
  // cycle after the epoch step, as the epoch is seen at issue.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) epoch_step_q <= 1'b0;
    else        epoch_step_q <= slot3 && epoch_count_next >= {1'b0, epoch_frames};
  end

  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      insert_hold_q <= 7'(HOLD_EPOCHS);
    end else begin
      if (generation_advance || (|uncorrectable_reads)) insert_hold_q <= 7'(HOLD_EPOCHS);
      else if (epoch_step_q && insert_hold_q != '0)      insert_hold_q <= insert_hold_q - 7'd1;
    end
  end

  assign late_op     = op_q[8];
  assign late_active = late_op.packet;

  // --------------------------------------------------------------------------
  // Dispatch marks
  // --------------------------------------------------------------------------
  // A request sent out by QUOTA or INSERT_FAIL is counted by no entry, so it
  // stamps its key's mark with the epoch serial, and an entry of that key
  // inserted within HOLD_EPOCHS epochs is held.
  logic [15:0]          epoch_serial_q;
  logic                 mark_we;
  logic [MARK_BITS-1:0] mark_waddr;
  logic [MARK_BITS-1:0] mark_read_row;
  logic [MARK_BITS-1:0] mark_decide_row;
  logic [MARK_BITS-1:0] mark_late_row;
  logic [16:0]          mark_wdata;
  logic [16:0]          mark_rdata;
  logic                 mark_write;
  logic                 last_mark_q;
  logic [MARK_BITS-1:0] last_mark_row_q;
  logic [15:0]          last_mark_serial_q;
  logic [16:0]          mark_word;
  logic [15:0]          mark_age;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)            epoch_serial_q <= '0;
    else if (epoch_step_q) epoch_serial_q <= epoch_serial_q + 16'd1;
  end

  // Icarus cannot take a part select of an unpacked element's packed row
  assign mark_read_row   = MARK_BITS'(row_q[4][0]);
  assign mark_decide_row = MARK_BITS'(row_q[7][0]);
  assign mark_late_row   = MARK_BITS'(row_q[8][0]);

  assign mark_write = late_active && !late_op.response && !late_hit_q && count_q[8] != '0 &&
                      (late_refused_q || late_fail_q);

  // The initialization pass writes mark i invalid in cycle i
  always_comb begin
    if (!running_q) begin
      mark_we    = 1'b1;
      mark_waddr = init_row_q[MARK_BITS-1:0];
      mark_wdata = '0;
    end else begin
      mark_we    = mark_write;
      mark_waddr = mark_late_row;
      mark_wdata = {1'b1, epoch_serial_q};
    end
  end

  sram_1r1w #(
    .WIDTH (17),
    .DEPTH (MARKS)
  ) u_marks (
    .clk   (clk),
    .we    (mark_we),
    .waddr (mark_waddr),
    .wdata (mark_wdata),
    .re    (mark_op.packet),
    .raddr (mark_read_row),
    .rdata (mark_rdata)
  );

  // The read is taken on the edge that lands the previous packet decision's
  // write, so that write is forwarded from a copy of the last mark.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)          last_mark_q <= 1'b0;
    else if (mark_write) last_mark_q <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (mark_write) begin
      last_mark_row_q    <= mark_late_row;
      last_mark_serial_q <= epoch_serial_q;
    end
  end

  always_comb begin
    mark_word = mark_rdata;
    if (last_mark_q && last_mark_row_q == mark_decide_row) mark_word = {1'b1, last_mark_serial_q};
    mark_age  = epoch_serial_q - mark_word[15:0];
    mark_held = mark_word[16] && mark_age < 16'(HOLD_EPOCHS);
  end

  // --------------------------------------------------------------------------
  // Worker state of the pinned worker and the candidates
  // --------------------------------------------------------------------------
  logic [5:0] pinned;
  logic [5:0] first;
  logic [5:0] second;
  logic [6:0] candidates;
  logic [6:0] eligible_count;
  logic [2:0] pinned_generation;
  logic [2:0] first_generation;
  logic [2:0] second_generation;
  logic [2:0] pinned_port;
  logic [2:0] first_port;
  logic [2:0] second_port;

  assign pinned         = late_hit_entry_q.worker;
  assign first          = first_q[8];
  assign second         = second_q[8];
  assign candidates     = count_q[8];
  assign eligible_count = eligible_count_q[8];

  assign pinned_generation = generation[pinned];
  assign first_generation  = generation[first];
  assign second_generation = generation[second];
  assign pinned_port       = worker_port[pinned];
  assign first_port        = worker_port[first];
  assign second_port       = worker_port[second];

  assign pinned_read   = late_active;
  assign pinned_worker = pinned;

  // --------------------------------------------------------------------------
  // Choice
  // --------------------------------------------------------------------------
  logic       plain_valid;
  logic [1:0] plain_source;
  logic       other_first;
  logic       other_second;
  logic       other_valid;
  logic [1:0] other_source;

  always_comb begin
    plain_valid  = candidates != '0;
    plain_source = (candidates >= 7'd2 && second_lower) ? SOURCE_SECOND : SOURCE_FIRST;

    other_first  = eligible_count >= 7'd1 && first != pinned;
    other_second = eligible_count >= 7'd2 && second != pinned;
    other_valid  = other_first || other_second;
    if (other_first && other_second) other_source = plain_source;
    else if (other_first)            other_source = SOURCE_FIRST;
    else                             other_source = SOURCE_SECOND;
  end

  // --------------------------------------------------------------------------
  // Pinned worker state
  // --------------------------------------------------------------------------
  // Only the pinned worker is known late, so its flags are formed for every
  // worker at once and then picked by one multiplexer each.
  logic [WORKERS-1:0] pinned_alive;
  logic [WORKERS-1:0] pinned_full;
  logic               pinned_down;
  logic               pinned_busy;

  always_comb begin
    for (int w = 0; w < WORKERS; w++) begin
      pinned_alive[w] = healthy_issued[w] && generation[w] == late_hit_entry_q.generation;
      pinned_full[w]  = over[w] || !eligible_issued[w];
    end
  end

  assign pinned_down = !pinned_alive[pinned];
  assign pinned_busy = pinned_full[pinned];

  // --------------------------------------------------------------------------
  // Outcome
  // --------------------------------------------------------------------------
  logic        late_held;
  logic        late_idle;
  logic        late_at_limit;
  logic        answer_labelled;
  logic [3:0]  late_outcome;
  logic        late_dispatch;
  logic [1:0]  late_source;
  logic [5:0]  chosen;
  logic [2:0]  chosen_generation;
  logic [2:0]  chosen_port;
  logic        late_stale;

  assign late_stale = late_op.tag.generation != generation[late_op.tag.worker];

  always_comb begin
    late_outcome  = RQ_HIT;
    late_dispatch = 1'b0;
    late_source   = SOURCE_PINNED;

    if (!late_op.response) begin
      if (late_hit_q) begin
        if (pinned_down) begin
          late_outcome  = plain_valid ? RQ_REPIN : RQ_NO_WORKER;
          late_dispatch = plain_valid;
          late_source   = plain_source;
        end else if (pinned_busy) begin
          if (!other_valid)                       late_outcome = RQ_PINNED_FULL;
          else if (late_idle)                     late_outcome = RQ_MOVE;
          else                                    late_outcome = RQ_SPILL;
          late_dispatch = 1'b1;
          late_source   = other_valid ? other_source : SOURCE_PINNED;
        end else begin
          late_outcome  = RQ_HIT;
          late_dispatch = 1'b1;
          late_source   = SOURCE_PINNED;
        end
      end else begin
        late_source   = plain_source;
        late_dispatch = plain_valid;
        if (!plain_valid)             late_outcome = RQ_NO_WORKER;
        else if (late_refused_q)      late_outcome = RQ_QUOTA;
        else if (late_fail_q)         late_outcome = RQ_INSERT_FAIL;
        else if (late_insert_stash_q) late_outcome = RQ_NEW_STASH;
        else                          late_outcome = RQ_NEW;
      end
    end else begin
      if (late_stale)                                               late_outcome = RS_STALE_GEN;
      else if (!late_hit_q)                                         late_outcome = RS_NO_SESSION;
      else if (!answer_labelled)                                     late_outcome = RS_OLD_PIN;
      else                                                          late_outcome = RS_COUNTED;
    end

    case (late_source)
      SOURCE_FIRST: begin
        chosen            = first;
        chosen_generation = first_generation;
        chosen_port       = first_port;
      end
      SOURCE_SECOND: begin
        chosen            = second;
        chosen_generation = second_generation;
        chosen_port       = second_port;
      end
      default: begin
        chosen            = pinned;
        chosen_generation = pinned_generation;
        chosen_port       = pinned_port;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Late content
  // --------------------------------------------------------------------------
  // The content of every case is formed side by side from early values, and
  // the pinned worker flags only pick among them.
  entry_t      repin_entry;
  entry_t      move_entry;
  entry_t      count_entry;
  entry_t      answer_entry;
  entry_t      fresh_entry;
  logic [5:0]  plain_worker;
  logic [2:0]  plain_generation;
  logic [5:0]  other_worker;
  logic [2:0]  other_generation;
  logic        answer_current;
  logic        answer_older;
  logic [6:0]  current_down;
  logic [6:0]  older_down;
  logic        answer_idle;

  // Entry state, from the registered hit entry alone
  always_comb begin
    late_held     = late_hit_entry_q.pin_epoch == 2'd0;
    late_idle     = !late_held && late_hit_entry_q.current == '0 && late_hit_entry_q.older == '0;
    late_at_limit = late_hit_entry_q.current == 7'(COUNT_LIMIT);

    answer_current  = !late_held && late_op.tag.pin_epoch == late_hit_entry_q.pin_epoch;
    answer_older    = !late_held && late_op.tag.pin_epoch == previous_pin_epoch(late_hit_entry_q.pin_epoch);
    answer_labelled = answer_current || answer_older;
  end

  always_comb begin
    plain_worker     = (plain_source == SOURCE_SECOND) ? second : first;
    plain_generation = (plain_source == SOURCE_SECOND) ? second_generation : first_generation;
    other_worker     = (other_source == SOURCE_SECOND) ? second : first;
    other_generation = (other_source == SOURCE_SECOND) ? second_generation : first_generation;

    // re-pin: an idle entry counts the request, a busy one is held
    repin_entry            = late_hit_entry_q;
    repin_entry.worker     = plain_worker;
    repin_entry.generation = plain_generation;
    if (late_idle) begin
      repin_entry.current = 7'd1;
      repin_entry.age     = late_op.epoch;
    end else if (!late_held) begin
      repin_entry.pin_epoch = 2'd0;
      repin_entry.current   = '0;
      repin_entry.older     = '0;
      repin_entry.age       = late_op.epoch;
    end

    move_entry            = late_hit_entry_q;
    move_entry.worker     = other_worker;
    move_entry.generation = other_generation;
    move_entry.current    = 7'd1;
    move_entry.age        = late_op.epoch;

    // hit, spill or pinned full: a count at the limit holds the entry
    count_entry = late_hit_entry_q;
    if (!late_held && late_at_limit) begin
      count_entry.pin_epoch = 2'd0;
      count_entry.current   = '0;
      count_entry.older     = '0;
      count_entry.age       = late_op.epoch;
    end else if (!late_held) begin
      count_entry.current = late_hit_entry_q.current + 7'd1;
      if (late_idle) count_entry.age = late_op.epoch;
    end

    // response: the count of its label, never below 0 or from 127
    current_down = late_hit_entry_q.current == '0 ? '0 : late_hit_entry_q.current - 7'd1;
    older_down   = (late_hit_entry_q.older == '0 || late_hit_entry_q.older == 7'(COUNT_UNKNOWN))
                   ? late_hit_entry_q.older : late_hit_entry_q.older - 7'd1;
    answer_idle  = answer_current ? late_hit_entry_q.current <= 7'd1 && late_hit_entry_q.older == '0
                                  : late_hit_entry_q.current == '0 && late_hit_entry_q.older <= 7'd1;

    answer_entry = late_hit_entry_q;
    if (answer_current) answer_entry.current = current_down;
    else                answer_entry.older   = older_down;
    if (answer_idle) answer_entry.age = late_op.epoch;

    fresh_entry            = '0;
    fresh_entry.valid      = 1'b1;
    fresh_entry.key        = late_op.key;
    fresh_entry.worker     = plain_worker;
    fresh_entry.generation = plain_generation;
    fresh_entry.client     = late_op.port;
    fresh_entry.pin_epoch  = late_insert_held_q ? 2'd0 : 2'd1;
    fresh_entry.current    = late_insert_held_q ? 7'd0 : 7'd1;
    fresh_entry.age        = late_op.epoch;

    if (!late_hit_q) begin
      late_entry = fresh_entry;
    end else if (late_op.response) begin
      late_entry = (!late_stale && answer_labelled) ? answer_entry : late_hit_entry_q;
    end else if (pinned_down) begin
      late_entry = plain_valid ? repin_entry : late_hit_entry_q;
    end else if (pinned_busy && other_valid && late_idle) begin
      late_entry = move_entry;
    end else begin
      late_entry = count_entry;
    end
  end

  assign stash_late       = late_stash_pending_q || late_new_stash_q;
  assign stash_late_slot  = late_stash_slot_q;
  assign stash_late_entry = late_new_stash_q ? late_displaced_q : late_entry;
  assign stash_late_new   = late_new_stash_q;

  // --------------------------------------------------------------------------
  // Decision record
  // --------------------------------------------------------------------------
  decision_t     late_decision;
  trace_record_t late_trace;
  logic [COUNTERS-1:0][1:0] late_count_add;
  logic          late_fail;
  logic [1:0]    tag_pin_epoch;

  always_comb begin
    if (late_hit_q && !late_op.response)
      tag_pin_epoch = late_entry.pin_epoch;
    else if (!late_hit_q && (late_outcome == RQ_NEW || late_outcome == RQ_NEW_STASH))
      tag_pin_epoch = fresh_entry.pin_epoch;
    else
      tag_pin_epoch = 2'd0;

    late_decision        = '0;
    late_decision.handle = late_op.handle;
    late_decision.kind   = op_kind_t'(late_op.response);

    late_trace           = '0;
    late_trace.timestamp = late_op.frame[23:0];
    late_trace.kind      = trace_kind_t'({3'b000, late_op.response});
    late_trace.outcome   = late_outcome;
    late_trace.flags     = late_flags_q;
    late_trace.digest    = key_digest(late_op.key);

    if (late_op.response) begin
      late_decision.action = ACT_TO_CLIENT;
      late_decision.cause  = DROP_NONE;
      late_decision.egress = late_op.tag.port;
      late_decision.tag    = late_op.tag;
      late_trace.port       = late_op.tag.port;
      late_trace.worker     = late_op.tag.worker;
      late_trace.generation = late_op.tag.generation;
      late_trace.pin_epoch  = late_op.tag.pin_epoch;
    end else if (!late_dispatch) begin
      late_decision.action = ACT_DROP;
      late_decision.cause  = DROP_NO_WORKER;
      late_trace.port      = late_op.port;
      late_trace.worker    = late_hit_q ? pinned : 6'd0;
    end else begin
      late_decision.action         = ACT_TO_WORKER;
      late_decision.cause          = DROP_NONE;
      late_decision.egress         = chosen_port;
      late_decision.tag.period     = late_op.period;
      late_decision.tag.pin_epoch  = tag_pin_epoch;
      late_decision.tag.generation = chosen_generation;
      late_decision.tag.worker     = chosen;
      late_decision.tag.port       = late_op.port;
      late_trace.port       = late_op.port;
      late_trace.worker     = chosen;
      late_trace.generation = chosen_generation;
      late_trace.pin_epoch  = tag_pin_epoch;
    end

    late_count_add = '0;
    late_fail      = 1'b0;
    if (late_op.response) begin
      late_count_add[CNT_RESPONSES] = 2'd1;
      case (late_outcome)
        RS_STALE_GEN:  late_count_add[CNT_STALE_RESPONSES]   = 2'd1;
        RS_OLD_PIN:    late_count_add[CNT_OLD_PIN_RESPONSES] = 2'd1;
        RS_NO_SESSION: late_count_add[CNT_NO_SESSION]        = 2'd1;
        default: ;
      endcase
    end else begin
      late_count_add[CNT_REQUESTS] = 2'd1;
      case (late_outcome)
        RQ_HIT:         late_count_add[CNT_HITS]          = 2'd1;
        RQ_NEW:         late_count_add[CNT_INSERTS]       = 2'd1;
        RQ_NEW_STASH: begin
          late_count_add[CNT_INSERTS]       = 2'd1;
          late_count_add[CNT_INSERTS_STASH] = 2'd1;
        end
        RQ_INSERT_FAIL: late_count_add[CNT_INSERT_FAILS]  = 2'd1;
        RQ_SPILL:       late_count_add[CNT_SPILLS]        = 2'd1;
        RQ_MOVE:        late_count_add[CNT_MOVES]         = 2'd1;
        RQ_REPIN:       late_count_add[CNT_REPINS]        = 2'd1;
        RQ_NO_WORKER:   late_count_add[CNT_NO_WORKER]     = 2'd1;
        RQ_QUOTA:       late_count_add[CNT_QUOTA_REFUSED + 32'(late_op.port)] = 2'd1;
        default: ;
      endcase
      late_fail = late_outcome == RQ_INSERT_FAIL;
    end
  end

  // ==========================================================================
  // Tracker updates, cycle issue + 9
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_update      <= 1'b0;
      request_dispatched <= 1'b0;
      response_current   <= 1'b0;
      slot1_update       <= 1'b0;
      retire_valid       <= 1'b0;
      port_down_valid    <= 1'b0;
    end else begin
      packet_update      <= late_active;
      request_dispatched <= late_active && !late_op.response && late_dispatch;
      response_current   <= late_active && late_op.response && !late_stale;
      slot1_update       <= decide_op.slot1;
      retire_valid       <= decide_op.slot1 && decide_op.retire;
      port_down_valid    <= decide_op.slot1 && decide_op.event_valid && decide_op.event_down;
    end
  end

  always_ff @(posedge clk) begin
    request_source        <= late_source;
    request_worker        <= chosen;
    request_period        <= late_op.period;
    response_frame_period <= late_op.period;
    port_down_port        <= decide_op.event_port;
  end

  // ==========================================================================
  // Events, trace and decision outputs, two cycles after the decision
  // ==========================================================================
  events_t       events_q;
  events_t       events_next;
  logic          trace_pending_q;
  trace_record_t trace_pending_record_q;
  logic          restart_pending_q;
  events_t       apply_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events_q          <= '0;
      trace_pending_q   <= 1'b0;
      restart_pending_q <= 1'b0;
      apply_q           <= '0;
      trace_valid       <= 1'b0;
      dec_valid         <= 1'b0;
    end else begin
      events_q          <= decide_events;
      trace_pending_q   <= decide_trace_valid;
      restart_pending_q <= restart_q;
      apply_q           <= events_next;
      trace_valid       <= late_active || trace_pending_q || restart_pending_q;
      dec_valid         <= late_active;
    end
  end

  always_ff @(posedge clk) begin
    trace_pending_record_q <= decide_trace;
    dec                    <= late_decision;
    if (late_active) begin
      trace <= late_trace;
    end else if (restart_pending_q) begin
      trace      <= '0;
      trace.kind <= TR_RESTART;
    end else begin
      trace <= trace_pending_record_q;
    end
  end

  always_comb begin
    events_next = events_q;
    if (late_active) begin
      events_next.count_add = events_q.count_add | late_count_add;
      events_next.fail       = late_fail;
      events_next.fail_frame = late_op.frame;
    end
  end

  assign count_add     = apply_q.count_add;

  assign occupancy_add = apply_q.occupancy_add;
  assign fail_event    = apply_q.fail;
  assign fail_frame    = apply_q.fail_frame;

  // ==========================================================================
  // Host responses, five cycles after the decision
  // ==========================================================================
  // Register reads are taken two cycles after the decision, when every
  // earlier decision has reached the counters and no later one has. Loads
  // are read through the tracker one cycle after that.
  logic      host_q [1:4];
  host_rsp_t [4:1] host_rsp_q;
  logic      host_read_q [1:4];
  logic [15:0] host_addr_q [1:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= 4; s++) begin
        host_q[s]      <= 1'b0;
        host_read_q[s] <= 1'b0;
      end
      hrsp_valid <= 1'b0;
    end else begin
      host_q[1]      <= decide_op.host;
      host_read_q[1] <= decide_op.host && !decide_op.table_access && !decide_op.write;
      for (int s = 2; s <= 4; s++) begin
        host_q[s]      <= host_q[s-1];
        host_read_q[s] <= host_read_q[s-1];
      end
      hrsp_valid <= host_q[4];
    end
  end

  always_ff @(posedge clk) begin
    host_rsp_q[1]  <= decide_response;
    host_addr_q[1] <= decide_op.addr;
    for (int s = 2; s <= 4; s++) begin
      host_rsp_q[s]  <= host_rsp_q[s-1];
      host_addr_q[s] <= host_addr_q[s-1];
    end
    if (host_read_q[2]) host_rsp_q[3].rdata <= {68'd0, reg_read_data};
    if (host_read_q[4] && host_addr_q[4][15:6] == REG_WORKER_LOAD[15:6]) begin
      hrsp <= '0;
      hrsp.rdata <= {84'd0, host_load};
    end else begin
      hrsp <= host_rsp_q[4];
    end
  end

  assign reg_read_addr = host_addr_q[2];
  assign host_worker   = host_addr_q[3][5:0];

`ifndef SYNTHESIS
  // The checks wait for an edge in reset, because a flop with a random start
  // value keeps it until one, and rst_n itself may start high.
  bit reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) if (!rst_n) reset_seen <= 1'b1;

  always @(posedge clk) begin
    if (reset_seen && rst_n && host_read_q[2] && reg_read_addr[15:6] == REG_WORKER_CFG[15:6]
        && weight_index != reg_read_addr[5:0])
      $error("dispatch_engine: WORKER_CFG read meets a candidate weight read");
  end
`endif

endmodule

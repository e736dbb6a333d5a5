// ============================================================================
// load_tracker.sv : worker loads, periods, generations and health masks
// ============================================================================

module load_tracker
  import rpc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_pin_n,
  input  logic               rst_n,

  // Configuration
  input  logic [15:0]        threshold,
  input  logic               threshold_write,
  input  logic [WORKERS-1:0] worker_enable,
  input  logic [2:0]         worker_port [WORKERS],
  input  logic [3:0]         worker_weight [WORKERS],

  // Port levels, compared and applied at slot 1 issue
  input  logic               issue_slot1,
  input  logic [PORTS-1:0]   port_up,
  input  logic [PORTS-1:0]   port_overload,
  output logic               event_valid,
  output logic [2:0]         event_port,
  output logic               event_up,
  output logic               event_overload,
  output logic               event_down,

  // Draw mask now, and masks as taken by a packet operation in its
  // completion cycle
  output logic [WORKERS-1:0] draw_mask,
  output logic               draw_fallback,
  output logic [WORKERS-1:0] healthy_issued,
  output logic [WORKERS-1:0] eligible_issued,

  // Generations
  input  logic               generation_start,
  output logic               generation_advance,
  input  logic               event_decide,
  input  logic [2:0]         event_decide_port,
  output logic [2:0]         generation [WORKERS],

  // Loads at or over their spill limit
  output logic [WORKERS-1:0] over,

  // Candidates of a packet operation and their weights, taken two and one
  // cycles before its decision, and their weighted comparison, formed in the
  // decision cycle
  input  logic               weight_take,
  input  logic [3:0]         candidate_weight,
  input  logic               draw_prepare,
  input  logic [5:0]         draw_first,
  input  logic [5:0]         draw_second,
  input  logic               draw_read,
  output logic               second_lower,

  // Pinned worker load, read in the completion cycle
  input  logic               pinned_read,
  input  logic [5:0]         pinned,

  // Period count of a response, read three cycles before its decision
  input  logic               response_read,
  input  logic [5:0]         response_worker,
  input  logic [1:0]         response_period,

  // Period count to retire, read one cycle before the slot 1 decision
  input  logic               retire_read,
  input  logic [5:0]         retire_worker,
  input  logic [1:0]         retire_period,

  // Packet update, one cycle after completion
  input  logic               packet_update,
  input  logic               request_dispatched,
  input  logic [1:0]         request_source,
  input  logic [5:0]         request_worker,
  input  logic [1:0]         request_period,
  input  logic               response_current,
  input  logic [1:0]         response_frame_period,

  // Slot 1 update, one cycle after the slot 1 decision
  input  logic               slot1_update,
  input  logic               retire_valid,
  input  logic               port_down_valid,
  input  logic [2:0]         port_down_port,

  // Host read of a load
  input  logic [5:0]         host_worker,
  output logic [15:0]        host_load
);

  localparam logic [1:0] SOURCE_FIRST  = 2'd0;
  localparam logic [1:0] SOURCE_SECOND = 2'd1;
  localparam logic [1:0] SOURCE_PINNED = 2'd2;

  // ==========================================================================
  // Port levels and masks
  // ==========================================================================
  logic [PORTS-1:0]   up_q;
  logic [PORTS-1:0]   overload_q;
  logic [PORTS-1:0]   differ;
  logic [PORTS-1:0]   up_next;
  logic [PORTS-1:0]   overload_next;
  logic [WORKERS-1:0] healthy_next;
  logic [WORKERS-1:0] eligible_next;
  logic [WORKERS-1:0] healthy;
  logic [WORKERS-1:0] eligible;
  logic [WORKERS-1:0] healthy_previous_q;
  logic [WORKERS-1:0] eligible_previous_q;

  assign differ = (port_up ^ up_q) | (port_overload ^ overload_q);

  always_comb begin
    event_valid = 1'b0;
    event_port  = '0;
    for (int p = PORTS - 1; p >= 0; p--) begin
      if (differ[p]) begin
        event_valid = 1'b1;
        event_port  = 3'(p);
      end
    end
    event_up       = port_up[event_port];
    event_overload = port_overload[event_port];
    event_down     = up_q[event_port] && !port_up[event_port];

    up_next       = up_q;
    overload_next = overload_q;
    if (event_valid) begin
      up_next[event_port]       = event_up;
      overload_next[event_port] = event_overload;
    end

    for (int w = 0; w < WORKERS; w++) begin
      healthy_next[w]  = worker_enable[w] && up_next[worker_port[w]];
      eligible_next[w] = healthy_next[w] && !overload_next[worker_port[w]];
    end
  end

  // A packet operation completes two rebuilds after its issue, so the masks
  // it took are kept two deep.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_q                <= '0;
      overload_q          <= '0;
      healthy             <= '0;
      eligible            <= '0;
      healthy_previous_q  <= '0;
      eligible_previous_q <= '0;
      healthy_issued      <= '0;
      eligible_issued     <= '0;
    end else if (issue_slot1) begin
      up_q                <= up_next;
      overload_q          <= overload_next;
      healthy             <= healthy_next;
      eligible            <= eligible_next;
      healthy_previous_q  <= healthy;
      eligible_previous_q <= eligible;
      healthy_issued      <= healthy_previous_q;
      eligible_issued     <= eligible_previous_q;
    end
  end

  // --------------------------------------------------------------------------
  // Draw mask
  // --------------------------------------------------------------------------
  // The draw mask follows the masks one cycle later, which keeps the empty
  // test out of the rebuild path. Packet operations issue in slot 0, two
  // cycles after a rebuild, so they always take a settled draw mask.
  logic eligible_empty;

  assign eligible_empty = eligible == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draw_mask     <= '0;
      draw_fallback <= 1'b0;
    end else begin
      draw_mask     <= eligible_empty ? healthy : eligible;
      draw_fallback <= eligible_empty;
    end
  end

  // ==========================================================================
  // Generations
  // ==========================================================================
  // The pin reset leaves fresh_q set, so the first initialization pass after
  // it keeps the cleared generations instead of advancing them.
  logic fresh_q;

  assign generation_advance = generation_start && !fresh_q;

  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      fresh_q <= 1'b1;
      for (int w = 0; w < WORKERS; w++) generation[w] <= '0;
    end else begin
      if (generation_start) fresh_q <= 1'b0;
      for (int w = 0; w < WORKERS; w++) begin
        if (generation_advance) begin
          generation[w] <= generation[w] + 3'd1;
        end else if (event_decide && worker_port[w] == event_decide_port) begin
          generation[w] <= generation[w] + 3'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Loads
  // ==========================================================================
  logic [15:0] load_q  [WORKERS];
  logic [15:0] limit_q [WORKERS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) over <= '0;
    else for (int w = 0; w < WORKERS; w++) over[w] <= load_q[w] >= limit_q[w];
  end

  // --------------------------------------------------------------------------
  // Read multiplexers
  // --------------------------------------------------------------------------
  // Two shared 64:1 multiplexers, each used once per slot. First: candidate
  // one (slot 2), response worker (slot 1), host (slot 0). Second: candidate
  // two (slot 2), pinned worker (slot 0), retired worker (slot 1).
  logic [5:0]  first_index;
  logic [5:0]  second_index;
  logic [15:0] first_load;
  logic [15:0] second_load;

  logic [5:0]  response_worker_q [3];
  logic [5:0]  retire_worker_q [3];

  always_comb begin
    if (draw_prepare)            first_index = draw_first;
    else if (packet_update)      first_index = response_worker_q[2];
    else                         first_index = host_worker;

    if (draw_prepare)            second_index = draw_second;
    else if (pinned_read)        second_index = pinned;
    else                         second_index = retire_worker_q[1];
  end

  assign first_load  = load_q[first_index];
  assign second_load = load_q[second_index];

  logic [15:0] load_first_q;
  logic [15:0] load_second_q;
  logic [15:0] load_pinned_q;
  logic [15:0] load_retired_q;

  always_ff @(posedge clk) begin
    if (pinned_read) load_pinned_q <= second_load;
    if (slot1_update) load_retired_q <= second_load;
    host_load <= first_load;
  end


  // Worker and period of the response and the retire, carried to the update
  logic [1:0] response_period_q [3];
  logic [1:0] retire_period_q [3];

  always_ff @(posedge clk) begin
    response_worker_q[0] <= response_worker;
    response_period_q[0] <= response_period;
    retire_worker_q[0]   <= retire_worker;
    retire_period_q[0]   <= retire_period;
    for (int i = 1; i < 3; i++) begin
      response_worker_q[i] <= response_worker_q[i-1];
      response_period_q[i] <= response_period_q[i-1];
      retire_worker_q[i]   <= retire_worker_q[i-1];
      retire_period_q[i]   <= retire_period_q[i-1];
    end
  end

  // ==========================================================================
  // Period counts
  // ==========================================================================
  // One 256 x 16 SRAM holds count[worker][period] at address {worker, period}.
  // A count that was cleared by a retire or a port going down is marked in
  // zero_q instead of being written, and the mark is removed by the next
  // write. Reads take three cycles, so every read is corrected by the writes
  // presented in those three cycles.
  logic               update_valid_q;
  logic               update_increment_q;
  logic [5:0]         update_worker_q;
  logic [15:0]        update_load_q;
  logic               retire_valid_q;
  logic [WORKERS-1:0] port_down_q;
  logic [WORKERS-1:0] port_down_apply;

  logic        count_read;
  logic [7:0]  count_raddr;
  logic        count_write;
  logic [7:0]  count_waddr;
  logic [15:0] count_wdata;
  logic [15:0] count_rdata;

  sram_1r1w #(
    .WIDTH (16),
    .DEPTH (256)
  ) u_period_counts (
    .clk   (clk),
    .we    (count_write),
    .waddr (count_waddr),
    .wdata (count_wdata),
    .re    (count_read),
    .raddr (count_raddr),
    .rdata (count_rdata)
  );

  // --------------------------------------------------------------------------
  // Read schedule and write log
  // --------------------------------------------------------------------------
  logic [7:0]  read_addr_q [3];
  logic        log_valid_q [3];
  logic [7:0]  log_addr_q  [3];
  logic [15:0] log_data_q  [3];
  logic [255:0] zero_q;

  logic        request_read;
  logic [7:0]  request_addr;

  assign request_read = packet_update && request_dispatched;
  assign request_addr = {request_worker, request_period};

  always_comb begin
    count_read  = response_read || retire_read || request_read;
    count_raddr = request_addr;
    if (response_read)    count_raddr = {response_worker, response_period};
    else if (retire_read) count_raddr = {retire_worker, retire_period};
  end

  // A retire or a port going down, landing now, also clears the counts in
  // the write log, since it was decided after those writes.
  function automatic logic zero_set(input logic [7:0] addr);
    return (retire_valid_q && read_addr_q[2] == addr) || port_down_apply[addr[7:2]];
  endfunction

  always_ff @(posedge clk) begin
    read_addr_q[0] <= count_raddr;
    read_addr_q[1] <= read_addr_q[0];
    read_addr_q[2] <= read_addr_q[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        log_valid_q[i] <= 1'b0;
        log_addr_q[i]  <= '0;
        log_data_q[i]  <= '0;
      end
    end else begin
      log_valid_q[0] <= count_write;
      log_addr_q[0]  <= count_waddr;
      log_data_q[0]  <= zero_set(count_waddr) ? 16'd0 : count_wdata;
      for (int i = 1; i < 3; i++) begin
        log_valid_q[i] <= log_valid_q[i-1];
        log_addr_q[i]  <= log_addr_q[i-1];
        log_data_q[i]  <= zero_set(log_addr_q[i-1]) ? 16'd0 : log_data_q[i-1];
      end
    end
  end

  // The zero mark of a read is looked up one cycle after the read, when the
  // marks set in the read cycle have landed. Writes landing after that are
  // taken from the log, which also clear the mark.
  logic [1:0]  zero_seen_q;
  logic [15:0] count_now;

  always_ff @(posedge clk) begin
    zero_seen_q[0] <= zero_q[read_addr_q[0]];
    zero_seen_q[1] <= zero_seen_q[0];
  end

  always_comb begin
    count_now = zero_seen_q[1] ? 16'd0 : count_rdata;
    for (int i = 2; i >= 0; i--) begin
      if (log_valid_q[i] && log_addr_q[i] == read_addr_q[2]) count_now = log_data_q[i];
    end
  end

  // --------------------------------------------------------------------------
  // Response: count arrives with the packet update
  // --------------------------------------------------------------------------
  logic        response_counted;
  logic        response_counted_q;
  logic [7:0]  response_addr_q;
  logic [15:0] response_value_q;

  assign response_counted = packet_update && response_current && count_now != '0
                            && response_period_q[2] != response_frame_period + 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) response_counted_q <= 1'b0;
    else        response_counted_q <= response_counted;
  end

  always_ff @(posedge clk) begin
    response_addr_q  <= read_addr_q[2];
    response_value_q <= count_now - 16'd1;
  end

  // --------------------------------------------------------------------------
  // Request: read at the packet update, written three cycles later
  // --------------------------------------------------------------------------
  logic [2:0]  request_stage_q;
  logic        request_killed_q;
  logic [5:0]  request_worker_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_stage_q  <= '0;
      request_killed_q <= 1'b0;
      request_worker_q <= '0;
    end else begin
      request_stage_q <= {request_stage_q[1:0], request_read};
      if (request_read) begin
        request_killed_q <= 1'b0;
        request_worker_q <= request_worker;
      end else if (port_down_apply[request_worker_q]) begin
        request_killed_q <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Count writes and zero marks
  // --------------------------------------------------------------------------
  // A request count written after a port went down is dropped, because the
  // port event was decided after the request and clears the count.
  logic        request_write;

  assign request_write = request_stage_q[2] && !request_killed_q
                         && !port_down_apply[request_worker_q];

  always_comb begin
    count_write = 1'b0;
    count_waddr = '0;
    count_wdata = '0;
    if (request_write) begin
      count_write = 1'b1;
      count_waddr = read_addr_q[2];
      count_wdata = (count_now == 16'hFFFF) ? count_now : count_now + 16'd1;
    end else if (response_counted_q) begin
      count_write = 1'b1;
      count_waddr = response_addr_q;
      count_wdata = response_value_q;
    end
  end

  // Marks set in the same cycle as a write win, because the retire and the
  // port event were decided after the operation whose count is written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_q <= '1;
    end else begin
      if (count_write) zero_q[count_waddr] <= 1'b0;
      if (retire_valid_q) zero_q[read_addr_q[2]] <= 1'b1;
      for (int w = 0; w < WORKERS; w++) begin
        if (port_down_apply[w]) zero_q[4*w +: 4] <= 4'hF;
      end
    end
  end

  // ==========================================================================
  // Load update
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid_q     <= 1'b0;
      update_increment_q <= 1'b0;
      update_worker_q    <= '0;
      update_load_q      <= '0;
      retire_valid_q     <= 1'b0;
      port_down_q        <= '0;
    end else begin
      update_valid_q <= packet_update && (request_dispatched || response_current);
      if (packet_update) begin
        update_increment_q <= request_dispatched;
        update_worker_q    <= request_dispatched ? request_worker : response_worker_q[2];
        case (request_source)
          SOURCE_FIRST:  update_load_q <= load_first_q;
          SOURCE_SECOND: update_load_q <= load_second_q;
          SOURCE_PINNED: update_load_q <= load_pinned_q;
          default:       update_load_q <= load_pinned_q;
        endcase
        if (!request_dispatched) update_load_q <= first_load;
      end
      retire_valid_q <= slot1_update && retire_valid;
      for (int w = 0; w < WORKERS; w++) begin
        port_down_q[w] <= slot1_update && port_down_valid && worker_port[w] == port_down_port;
      end
    end
  end

  assign port_down_apply = port_down_q;

  // Packet update first, then the retire of the same worker
  logic [15:0] updated_load;
  logic        update_apply;
  logic [15:0] retire_base;
  logic [15:0] retired_load;

  assign update_apply = update_valid_q && (update_increment_q || response_counted_q);

  always_comb begin
    if (update_increment_q) updated_load = (update_load_q == 16'hFFFF) ? update_load_q : update_load_q + 16'd1;
    else                    updated_load = (update_load_q == 16'd0) ? update_load_q : update_load_q - 16'd1;

    retire_base  = (update_apply && update_worker_q == retire_worker_q[2]) ? updated_load : load_retired_q;
    retired_load = (retire_base > count_now) ? retire_base - count_now : 16'd0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int w = 0; w < WORKERS; w++) load_q[w] <= '0;
    end else begin
      for (int w = 0; w < WORKERS; w++) begin
        if (port_down_q[w])                                      load_q[w] <= '0;
        else if (retire_valid_q && retire_worker_q[2] == 6'(w))  load_q[w] <= retired_load;
        else if (update_apply && update_worker_q == 6'(w))       load_q[w] <= updated_load;
      end
    end
  end

  // ==========================================================================
  // Weighted comparison of the candidates
  // ==========================================================================
  // The candidates' loads are taken one cycle before the decision as they
  // will stand in it, with every update landing on that edge (port clear,
  // retire, packet update) applied by the priority of load_q. The weights
  // come through one shared multiplexer, the first candidate's a cycle
  // earlier as it will stand in the next cycle. The products are then formed
  // in the decision cycle from registers alone.
  function automatic logic [19:0] scaled(input logic [15:0] value, input logic [3:0] weight);
    logic [19:0] low;
    logic [19:0] high;
    low  = (weight[0] ? 20'(value) : 20'd0) + (weight[1] ? {3'd0, value, 1'b0} : 20'd0);
    high = (weight[2] ? {2'd0, value, 2'b0} : 20'd0) + (weight[3] ? {1'd0, value, 3'b0} : 20'd0);
    return low + high;
  endfunction

  function automatic logic [15:0] load_next(input logic [5:0] worker, input logic [15:0] load_now);
    if (port_down_q[worker])                                   return 16'd0;
    else if (retire_valid_q && retire_worker_q[2] == worker)   return retired_load;
    else if (update_apply && update_worker_q == worker)        return updated_load;
    else                                                       return load_now;
  endfunction

  logic [3:0] weight_first_q;
  logic [3:0] weight_second_q;
  logic [5:0] draw_first_q;
  logic [5:0] draw_second_q;

  always_ff @(posedge clk) begin
    if (weight_take) weight_first_q <= candidate_weight;
    if (draw_prepare) begin
      load_first_q    <= load_next(draw_first, first_load);
      load_second_q   <= load_next(draw_second, second_load);
      weight_second_q <= candidate_weight;
      draw_first_q    <= draw_first;
      draw_second_q   <= draw_second;
    end
    if (draw_read) begin
      second_lower <= scaled(load_second_q, weight_first_q) < scaled(load_first_q, weight_second_q);
    end
  end

`ifndef SYNTHESIS
  // The checks wait for an edge in reset, because a flop with a random start
  // value keeps it until one, and rst_n itself may start high.
  bit reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) if (!rst_n) reset_seen <= 1'b1;

  always @(posedge clk) begin
    if (reset_seen && rst_n && draw_read) begin
      if (load_first_q != load_q[draw_first_q] || load_second_q != load_q[draw_second_q])
        $error("load_tracker: candidate loads %0d %0d taken early, %0d %0d in the decision cycle",
               load_first_q, load_second_q, load_q[draw_first_q], load_q[draw_second_q]);
      if (weight_first_q != worker_weight[draw_first_q]
          || weight_second_q != worker_weight[draw_second_q])
        $error("load_tracker: candidate weight changed before the decision");
    end
    if (reset_seen && rst_n && draw_prepare && (packet_update || pinned_read || slot1_update))
      $error("load_tracker: candidate read meets another use of the load multiplexers");
  end
`endif

  // ==========================================================================
  // Spill limits
  // ==========================================================================
  // One shared product visits worker t mod 64 in cycle t: THRESHOLD and the
  // weight are sampled in t and the limit is written at the end of t + 1.
  // The cycle after a THRESHOLD write loads the new value into every worker
  // of weight 1 in place of the walk write of that cycle.
  logic        walk_valid_q;
  logic [5:0]  walk_worker_q;
  logic [5:0]  walk_target_q;
  logic [15:0] walk_threshold_q;
  logic [3:0]  walk_weight_q;
  logic        threshold_load_q;
  logic [19:0] walk_product;
  logic [15:0] walk_limit;
  logic [15:0] limit_bus;
  logic [WORKERS-1:0] limit_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_valid_q     <= 1'b0;
      walk_worker_q    <= '0;
      threshold_load_q <= 1'b0;
    end else begin
      walk_valid_q     <= 1'b1;
      walk_worker_q    <= walk_worker_q + 6'd1;
      threshold_load_q <= threshold_write;
    end
  end

  always_ff @(posedge clk) begin
    walk_target_q    <= walk_worker_q;
    walk_threshold_q <= threshold;
    walk_weight_q    <= worker_weight[walk_worker_q];
  end

  assign walk_product = scaled(walk_threshold_q, walk_weight_q);
  assign walk_limit   = (walk_product[19:16] != '0) ? 16'hFFFF : walk_product[15:0];
  assign limit_bus    = threshold_load_q ? threshold : walk_limit;

  always_comb begin
    for (int w = 0; w < WORKERS; w++) begin
      limit_load[w] = threshold_load_q ? worker_weight[w] == 4'd1
                                       : walk_valid_q && walk_target_q == 6'(w);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int w = 0; w < WORKERS; w++) limit_q[w] <= 16'd64;
    end else begin
      for (int w = 0; w < WORKERS; w++) if (limit_load[w]) limit_q[w] <= limit_bus;
    end
  end

endmodule

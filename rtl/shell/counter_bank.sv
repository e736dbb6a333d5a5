// ============================================================================
// counter_bank.sv : port counters in one block RAM
// ============================================================================

module counter_bank
  import rpc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [PORTS-1:0]       port_rst_n,

  // MAC events, each from a register at its source
  input  logic [PORTS-1:0]       rx_frames_add,
  input  logic [PORTS-1:0][10:0] rx_bytes_add,
  input  logic [PORTS-1:0]       rx_fcs_errors_add,
  input  logic [PORTS-1:0][1:0]  rx_runts_add,
  input  logic [PORTS-1:0][1:0]  rx_cut_add,
  input  logic [PORTS-1:0]       tx_frames_add,
  input  logic [PORTS-1:0][10:0] tx_bytes_add,
  input  logic [PORTS-1:0]       pause_sent_add,
  input  logic [PORTS-1:0]       pause_received_add,

  // switch_core events, at most one of each per cycle
  input  logic                   rx_counted,
  input  logic [2:0]             rx_counted_port,
  input  logic                   rx_counted_rpc,
  input  logic                   drop_counted,
  input  logic [2:0]             drop_counted_port,
  input  drop_cause_t            drop_counted_cause,

  // host reads, request held until done
  input  logic                   read_request,
  input  logic [6:0]             read_index,
  output logic                   read_done,
  output logic [31:0]            read_data
);

  localparam int FIELDS     = 16;
  localparam int WORDS      = PORTS * FIELDS;
  localparam int COUNT_BITS = 12;

  // Field numbers follow the register offsets from +0x10
  localparam int FIELD_RX_FRAMES      = 0;
  localparam int FIELD_RX_BYTES       = 1;
  localparam int FIELD_RX_FCS_ERRORS  = 2;
  localparam int FIELD_RX_RUNTS       = 3;
  localparam int FIELD_RX_CUT         = 4;
  localparam int FIELD_RX_RPC         = 5;
  localparam int FIELD_RX_OTHER       = 6;
  localparam int FIELD_DROP_NOT_RPC   = 7;
  localparam int FIELD_DROP_NO_WORKER = 8;
  localparam int FIELD_DROP_PORT_DOWN = 9;
  localparam int FIELD_DROP_HEADROOM  = 10;
  localparam int FIELD_DROP_RESET     = 11;
  localparam int FIELD_TX_FRAMES      = 12;
  localparam int FIELD_TX_BYTES       = 13;
  localparam int FIELD_PAUSE_SENT     = 14;
  localparam int FIELD_PAUSE_RECEIVED = 15;

  // A running count must not gain 2^width in one round of 128 cycles. The
  // byte fields gain at most one frame of 2,047 bytes plus one byte a cycle,
  // the runt and cut fields two and three events a cycle, the others one.
  function automatic int count_bits(input int field);
    case (field)
      FIELD_RX_BYTES, FIELD_TX_BYTES: count_bits = 12;
      FIELD_RX_RUNTS, FIELD_RX_CUT:   count_bits = 9;
      default:                        count_bits = 8;
    endcase
  endfunction

  function automatic logic [COUNT_BITS-1:0] count_mask(input logic [3:0] field);
    count_mask = COUNT_BITS'((1 << count_bits(int'(field))) - 1);
  endfunction

  // ==========================================================================
  // Scanner position
  // ==========================================================================
  // The position is also kept one-hot over all words, so that each port
  // selects its own sample from flops placed beside its counts.
  // Every flop placed at a port takes that port's reset copy, which is
  // released on the same edge as rst_n, because a copy that reached every
  // port spanned the die.
  logic [6:0]       scan_q;
  logic [WORDS-1:0] scan_word_q;
  logic             clearing_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_q      <= '0;
      clearing_q  <= 1'b1;
    end else begin
      scan_q      <= scan_q + 7'd1;
      if (scan_q == 7'(WORDS - 1)) clearing_q <= 1'b0;
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_scan_word
    logic [FIELDS-1:0] part_q;
    logic              carry_in;

    assign carry_in = scan_word_q[(p * FIELDS + WORDS - 1) % WORDS];

    always_ff @(posedge clk or negedge port_rst_n[p]) begin
      if (!port_rst_n[p]) part_q <= (p == 0) ? FIELDS'(1) : '0;
      else                part_q <= {part_q[FIELDS-2:0], carry_in};
    end

    assign scan_word_q[p * FIELDS +: FIELDS] = part_q;
  end

  // ==========================================================================
  // Event registers
  // ==========================================================================
  // The sources sit at the ports and in switch_core, so every event passes
  // a register here before it reaches an adder. The MAC events arrive from
  // a register at their port and are counted one cycle later.
  logic [PORTS-1:0]       rx_frames_q;
  logic [PORTS-1:0][10:0] rx_bytes_q;
  logic [PORTS-1:0]       rx_fcs_errors_q;
  logic [PORTS-1:0][1:0]  rx_runts_q;
  logic [PORTS-1:0][1:0]  rx_cut_q;
  logic [PORTS-1:0]       tx_frames_q;
  logic [PORTS-1:0][10:0] tx_bytes_q;
  logic [PORTS-1:0]       pause_sent_q;
  logic [PORTS-1:0]       pause_received_q;

  // Each port's events pass one register of their own, on the port's reset.
  localparam int MAC_EVENT_BITS = 1 + 11 + 1 + 2 + 2 + 1 + 11 + 1 + 1;

  for (genvar p = 0; p < PORTS; p++) begin : g_mac_events
    logic [MAC_EVENT_BITS-1:0] events_q;

    always_ff @(posedge clk or negedge port_rst_n[p]) begin
      if (!port_rst_n[p]) events_q <= '0;
      else                events_q <= {rx_frames_add[p], rx_bytes_add[p], rx_fcs_errors_add[p],
                                       rx_runts_add[p], rx_cut_add[p], tx_frames_add[p],
                                       tx_bytes_add[p], pause_sent_add[p], pause_received_add[p]};
    end

    assign {rx_frames_q[p], rx_bytes_q[p], rx_fcs_errors_q[p], rx_runts_q[p], rx_cut_q[p],
            tx_frames_q[p], tx_bytes_q[p], pause_sent_q[p], pause_received_q[p]} = events_q;
  end

  // switch_core is placed apart from most ports. Its events are decoded by
  // port and field into a register of each port, which the placer may put
  // anywhere on the way, and pass a second one beside the port's adders. They
  // are counted two cycles later, the same delay from the source as the MAC
  // events.
  localparam int SWITCH_FIELDS = FIELD_DROP_RESET - FIELD_RX_RPC + 1;

  logic [PORTS-1:0][SWITCH_FIELDS-1:0] switch_events;
  logic [PORTS-1:0][SWITCH_FIELDS-1:0] switch_events_q;

  for (genvar p = 0; p < PORTS; p++) begin : g_switch_decode
    logic rx_here;
    logic drop_here;

    assign rx_here   = rx_counted && rx_counted_port == 3'(p);
    assign drop_here = drop_counted && drop_counted_port == 3'(p);

    assign switch_events[p] = {drop_here && drop_counted_cause == DROP_RESET,
                               drop_here && drop_counted_cause == DROP_HEADROOM,
                               drop_here && drop_counted_cause == DROP_PORT_DOWN,
                               drop_here && drop_counted_cause == DROP_NO_WORKER,
                               drop_here && drop_counted_cause == DROP_NOT_RPC,
                               rx_here && !rx_counted_rpc,
                               rx_here && rx_counted_rpc};

    logic [SWITCH_FIELDS-1:0] arrived_q;
    logic [SWITCH_FIELDS-1:0] events_q;

    always_ff @(posedge clk or negedge port_rst_n[p]) begin
      if (!port_rst_n[p]) begin
        arrived_q <= '0;
        events_q  <= '0;
      end else begin
        arrived_q <= switch_events[p];
        events_q  <= arrived_q;
      end
    end

    assign switch_events_q[p] = events_q;
  end

  // ==========================================================================
  // Running counts
  // ==========================================================================
  // The counts are never cleared outside reset and wrap at their own width.
  // Their low bits equal those of the stored counter after each visit, so a
  // visit adds the advance since the previous one without clearing a count.
  logic [PORTS-1:0][COUNT_BITS-1:0] sample_q;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [FIELDS-1:0][COUNT_BITS-1:0] increment;
    logic [FIELDS-1:0][COUNT_BITS-1:0] count;
    logic [COUNT_BITS-1:0]             sample;

    assign increment[FIELD_RX_FRAMES]     = COUNT_BITS'(rx_frames_q[p]);
    assign increment[FIELD_RX_BYTES]      = COUNT_BITS'(rx_bytes_q[p]);
    assign increment[FIELD_RX_FCS_ERRORS] = COUNT_BITS'(rx_fcs_errors_q[p]);
    assign increment[FIELD_RX_RUNTS]      = COUNT_BITS'(rx_runts_q[p]);
    assign increment[FIELD_RX_CUT]        = COUNT_BITS'(rx_cut_q[p]);

    assign increment[FIELD_RX_RPC]         = COUNT_BITS'(switch_events_q[p][0]);
    assign increment[FIELD_RX_OTHER]       = COUNT_BITS'(switch_events_q[p][1]);
    assign increment[FIELD_DROP_NOT_RPC]   = COUNT_BITS'(switch_events_q[p][2]);
    assign increment[FIELD_DROP_NO_WORKER] = COUNT_BITS'(switch_events_q[p][3]);
    assign increment[FIELD_DROP_PORT_DOWN] = COUNT_BITS'(switch_events_q[p][4]);
    assign increment[FIELD_DROP_HEADROOM]  = COUNT_BITS'(switch_events_q[p][5]);
    assign increment[FIELD_DROP_RESET]     = COUNT_BITS'(switch_events_q[p][6]);

    assign increment[FIELD_TX_FRAMES]      = COUNT_BITS'(tx_frames_q[p]);
    assign increment[FIELD_TX_BYTES]       = COUNT_BITS'(tx_bytes_q[p]);
    assign increment[FIELD_PAUSE_SENT]     = COUNT_BITS'(pause_sent_q[p]);
    assign increment[FIELD_PAUSE_RECEIVED] = COUNT_BITS'(pause_received_q[p]);

    for (genvar f = 0; f < FIELDS; f++) begin : g_field
      localparam int WIDTH = count_bits(f);

      logic [WIDTH-1:0] count_q;

      always_ff @(posedge clk or negedge port_rst_n[p]) begin
        if (!port_rst_n[p]) count_q <= '0;
        else                count_q <= count_q + WIDTH'(increment[f]);
      end

      assign count[f] = COUNT_BITS'(count_q);
    end

    // The sample is zero unless the scanner is on this port
    always_comb begin
      sample = '0;
      for (int f = 0; f < FIELDS; f++) sample |= {COUNT_BITS{scan_word_q[p * FIELDS + f]}} & count[f];
    end

    always_ff @(posedge clk) sample_q[p] <= sample;
  end

  // ==========================================================================
  // Host read claim
  // ==========================================================================
  // A read is answered by the first visit to its counter after the request
  // arrived here, so every event that reached the bank before the request is
  // in the answer. A visit of the clear pass gives an exact answer too. The
  // requester drops the request after done, long before the next visit. The
  // request passes three registers here, to stay behind the event registers
  // at the port and at the bank, and behind the two of switch_core's events.
  logic       request_first_q;
  logic [6:0] request_first_index_q;
  logic       request_q;
  logic [6:0] request_index_q;
  logic       request_late_q;
  logic [6:0] request_late_index_q;
  logic       claim;

  assign claim = request_late_q && scan_q == request_late_index_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_first_q       <= 1'b0;
      request_first_index_q <= '0;
      request_q             <= 1'b0;
      request_index_q       <= '0;
      request_late_q        <= 1'b0;
      request_late_index_q  <= '0;
    end else begin
      request_first_q       <= read_request;
      request_first_index_q <= read_index;
      request_q             <= request_first_q;
      request_index_q       <= request_first_index_q;
      request_late_q        <= request_q;
      request_late_index_q  <= request_index_q;
    end
  end

  // ==========================================================================
  // Visit
  // ==========================================================================
  // read: RAM address, running counts of every port sampled
  // select: RAM data registered, samples of the ports merged
  // advance: count less the stored low bits, at the field width
  // add: stored value plus advance, zero base in the clear pass
  // write: sum written back and offered as the read answer
  // The word written is always four behind the word read, so the RAM is
  // built without read-write collision logic.
  (* no_rw_check *) logic [31:0] memory [WORDS];

  logic [31:0]           stored_data;
  logic [31:0]           stored_q;
  logic [COUNT_BITS-1:0] visit_count;
  logic [COUNT_BITS-1:0] visit_count_q;
  logic [31:0]           base;
  logic [31:0]           base_q;
  logic [COUNT_BITS-1:0] advance_q;
  logic [31:0]           sum_q;
  logic [6:0]            select_index_q;
  logic [6:0]            advance_index_q;
  logic [6:0]            add_index_q;
  logic [6:0]            write_index_q;
  logic [3:0]            valid_q;
  logic [1:0]            zero_q;
  logic [2:0]            answer_q;

  always_ff @(posedge clk) begin
    stored_data <= memory[scan_q];
    if (valid_q[3]) memory[write_index_q] <= sum_q;
  end

  assign base = zero_q[1] ? 32'd0 : stored_q;

  always_comb begin
    visit_count = '0;
    for (int p = 0; p < PORTS; p++) visit_count |= sample_q[p];
  end

  always_ff @(posedge clk) begin
    select_index_q <= scan_q;

    stored_q        <= stored_data;
    visit_count_q   <= visit_count;
    advance_index_q <= select_index_q;

    base_q      <= base;
    advance_q   <= (visit_count_q - base[COUNT_BITS-1:0]) & count_mask(advance_index_q[3:0]);
    add_index_q <= advance_index_q;

    sum_q         <= base_q + 32'(advance_q);
    write_index_q <= add_index_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q   <= '0;
      zero_q    <= '1;
      answer_q  <= '0;
      read_done <= 1'b0;
    end else begin
      valid_q   <= {valid_q[2:0], 1'b1};
      zero_q    <= {zero_q[0], clearing_q};
      answer_q  <= {answer_q[1:0], claim};
      read_done <= answer_q[2];
    end
  end

  assign read_data = sum_q;

`ifndef SYNTHESIS
  // --------------------------------------------------------------------------
  // Scanner copies
  // --------------------------------------------------------------------------
  // Every sample but that of the scanned port is zero, so the merge above
  // is a choice only while the one-hot position equals the scanner. The
  // check is left out of line coverage, because its report never runs in a
  // passing test.
  /* verilator coverage_off */
  /* verilator lint_off SYNCASYNCNET */
  // The check starts at the edge after one in reset, because flops at
  // random start values keep them until such an edge.
  bit reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) if (!rst_n) reset_seen <= 1'b1;

  always @(posedge clk) begin
    if (reset_seen && rst_n && scan_word_q != WORDS'(1) << scan_q)
      $error("counter_bank: one-hot position %h apart from scanner %0d", scan_word_q, scan_q);
  end
  /* verilator lint_on SYNCASYNCNET */
  /* verilator coverage_on */
`endif

endmodule

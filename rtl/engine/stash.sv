// ============================================================================
// stash.sv : eight-entry stash with mover pick and busy marks
// ============================================================================

module stash
  import rpc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Mover pick at issue
  input  logic [3:0]  kick_limit,
  input  logic        issue_mover,
  output logic        pick_valid,
  output logic [2:0]  pick_slot,
  output logic [63:0] pick_key,
  output logic        pick_way,

  // Busy release at the mover decision
  input  logic        release_valid,
  input  logic [2:0]  release_slot,

  // Decision write, replaces entry, next way and kick count
  input  logic        write_valid,
  input  logic [2:0]  write_slot,
  input  entry_t      write_entry,
  input  logic        write_next_way,
  input  logic [3:0]  write_kick,

  // Late write of a packet decision, with next way and kick count when
  // late_meta is set
  input  logic        late_valid,
  input  logic [2:0]  late_slot,
  input  entry_t      late_entry,
  input  logic        late_meta,
  input  logic        late_next_way,
  input  logic [3:0]  late_kick,

  input  logic        clear_kicks,

  // Lowest empty slot
  output logic        free_valid,
  output logic [2:0]  free_slot,

  // Contents
  output entry_t      entry_q    [STASH_SLOTS],
  output logic        next_way_q [STASH_SLOTS],
  output logic [3:0]  kick_q     [STASH_SLOTS],
  output logic [7:0]  busy_q
);

  // --------------------------------------------------------------------------
  // Pick and free slot
  // --------------------------------------------------------------------------
  entry_t [STASH_SLOTS-1:0] slots;

  always_comb begin
    for (int s = 0; s < STASH_SLOTS; s++) slots[s] = entry_q[s];
  end

  always_comb begin
    pick_valid = 1'b0;
    pick_slot  = '0;
    for (int s = STASH_SLOTS - 1; s >= 0; s--) begin
      if (slots[s].valid && kick_q[s] < kick_limit && !busy_q[s]) begin
        pick_valid = 1'b1;
        pick_slot  = 3'(s);
      end
    end
    pick_key = slots[pick_slot].key;
    pick_way = next_way_q[pick_slot];
  end

  always_comb begin
    free_valid = 1'b0;
    free_slot  = '0;
    for (int s = STASH_SLOTS - 1; s >= 0; s--) begin
      if (!slots[s].valid) begin
        free_valid = 1'b1;
        free_slot  = 3'(s);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Busy marks
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= '0;
    end else begin
      for (int s = 0; s < STASH_SLOTS; s++) begin
        if (issue_mover && pick_slot == 3'(s)) busy_q[s] <= 1'b1;
        else if (release_valid && release_slot == 3'(s)) busy_q[s] <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slots
  // --------------------------------------------------------------------------
  // A decision write to the slot of a late write wins, because that
  // decision has already moved the late entry out of the slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < STASH_SLOTS; s++) begin
        entry_q[s]    <= '0;
        next_way_q[s] <= 1'b0;
        kick_q[s]     <= '0;
      end
    end else begin
      for (int s = 0; s < STASH_SLOTS; s++) begin
        if (write_valid && write_slot == 3'(s)) begin
          entry_q[s]    <= write_entry;
          next_way_q[s] <= write_next_way;
          kick_q[s]     <= write_kick;
        end else if (late_valid && late_slot == 3'(s)) begin
          entry_q[s] <= late_entry;
          if (late_meta) begin
            next_way_q[s] <= late_next_way;
            kick_q[s]     <= late_kick;
          end
        end
        if (clear_kicks) kick_q[s] <= '0;
      end
    end
  end

endmodule

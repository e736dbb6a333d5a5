// ============================================================================
// mover.sv : mover step from a stash slot to its row
// ============================================================================

module mover
  import rpc_pkg::*;
(
  // Step carried from issue, and whether its slot still holds its key
  input  logic        step,
  input  logic        holds,
  input  logic        way,

  // Slot as seen by the decision
  input  entry_t      slot_entry,
  input  logic [3:0]  slot_kick,

  // Target row as seen by the decision
  input  logic        occupied,
  input  entry_t      occupant,

  output logic        moved,
  output entry_t      row_entry,
  output entry_t      stash_entry,
  output logic        stash_next_way,
  output logic [3:0]  stash_kick
);

  assign moved     = step && holds;
  assign row_entry = slot_entry;

  always_comb begin
    if (occupied) begin
      stash_entry    = occupant;
      stash_next_way = !way;
      stash_kick     = slot_kick + 4'd1;
    end else begin
      stash_entry    = '0;
      stash_next_way = 1'b0;
      stash_kick     = '0;
    end
  end

endmodule

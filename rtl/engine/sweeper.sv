// ============================================================================
// sweeper.sv : sweep index and entry ageing rules
// ============================================================================

module sweeper
  import rpc_pkg::*;
#(
  parameter int ENTRIES = 3
) (
  input  logic                clk,
  input  logic                rst_n,

  // Index, advanced by every issued step
  input  logic                issue_step,
  output logic [ROW_BITS-1:0] index,
  output logic                last,

  // Rules at the decision
  input  logic [6:0]          epoch,
  input  logic [6:0]          idle_limit,
  input  logic [6:0]          resp_timeout,
  input  logic [ENTRIES-1:0]  present,
  input  entry_t [ENTRIES-1:0] entry,
  output logic [ENTRIES-1:0]  evict,
  output logic [ENTRIES-1:0]  lost,
  output logic [ENTRIES-1:0]  rotate,
  output logic [ENTRIES-1:0]  release_hold
);

  // --------------------------------------------------------------------------
  // Index
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)          index <= '0;
    else if (issue_step) index <= index + 1'b1;
  end

  assign last = &index;

  // --------------------------------------------------------------------------
  // Rules
  // --------------------------------------------------------------------------
  // A held entry is left alone until its release, whatever the limits
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic [6:0] difference;
      logic       held;
      logic       idle;
      logic       older_settled;
      logic       timed_out;

      difference    = epoch - entry[i].age;
      held          = entry[i].pin_epoch == 2'd0;
      idle          = !held && entry[i].current == '0 && entry[i].older == '0;
      older_settled = entry[i].older == '0 || entry[i].older == 7'(COUNT_UNKNOWN);
      timed_out     = present[i] && !held && !idle && difference >= resp_timeout;

      release_hold[i] = present[i] && held && difference >= 7'(HOLD_EPOCHS);
      evict[i]        = present[i] && idle && difference >= idle_limit;
      lost[i]         = timed_out && !older_settled;
      rotate[i]       = timed_out && older_settled;
    end
  end

endmodule

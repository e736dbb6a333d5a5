// ============================================================================
// sweeper.sv : sweep index and idle or lost entry rules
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
  output logic [ENTRIES-1:0]  lost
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
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic [6:0] difference;
      logic       idle;

      difference = epoch - entry[i].age;
      idle       = entry[i].count == '0;
      evict[i]   = present[i] && idle && difference >= idle_limit;
      lost[i]    = present[i] && !idle && difference >= resp_timeout;
    end
  end

endmodule

// ============================================================================
// sync_level.sv : two-flop synchronizer for independent levels
// ============================================================================

module sync_level #(
  parameter int              WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The first stage must be fed straight from a flop of the source domain.
  (* async_reg = "true" *) logic [WIDTH-1:0] sync_meta_q;
  (* async_reg = "true" *) logic [WIDTH-1:0] sync_hold_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_meta_q <= RESET_VALUE;
      sync_hold_q <= RESET_VALUE;
    end else begin
      sync_meta_q <= d;
      sync_hold_q <= sync_meta_q;
    end
  end

  assign q = sync_hold_q;

endmodule

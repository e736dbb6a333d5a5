// ============================================================================
// clock_gate.sv : latch-based clock gate, behavioral view
// ============================================================================

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic clk_gated
);

  logic enable_latch;

  always_latch begin
    if (!clk) enable_latch = enable | test_enable;
  end

  assign clk_gated = clk & enable_latch;

endmodule

// ============================================================================
// engine_ooc_clock_gate.sv : clock gate stand-in for out-of-context runs
// ============================================================================

// nextpnr routes no global network out of context, so the DCCA of the ECP5
// view cannot reach its loads there. This stand-in passes the clock through,
// which keeps the gated registers timed with the engine clock, and the
// registers behind it hold their value by their own enables.

module clock_gate (
  input  logic clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic enable,
  input  logic test_enable,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic clk_gated
);

  assign clk_gated = clk;

endmodule

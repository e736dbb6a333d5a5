// ============================================================================
// clock_gate.sv : clock gate on an ECP5 DCCA
// ============================================================================

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic clk_gated
);

  DCCA u_dcca (
    .CLKI (clk),
    .CE   (enable | test_enable),
    .CLKO (clk_gated)
  );

endmodule

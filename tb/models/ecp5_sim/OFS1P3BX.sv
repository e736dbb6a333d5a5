// ============================================================================
// OFS1P3BX.sv : behavioral ECP5 output register, asynchronous preset to 1
// ============================================================================

`timescale 1ps/1ps

module OFS1P3BX #(
  parameter GSR = "ENABLED"
) (
  input  logic D,
  input  logic SP,
  input  logic SCLK,
  input  logic PD,
  output logic Q
);

  // Configuration sets the register to its reset value through GSR, so a
  // run with random start values starts it there as well.
  initial if (GSR == "ENABLED") Q = 1'b1;

  always @(posedge SCLK or posedge PD) begin
    if (PD)      Q <= 1'b1;
    else if (SP) Q <= D;
  end

endmodule

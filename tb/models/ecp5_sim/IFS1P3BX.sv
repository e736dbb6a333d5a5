// ============================================================================
// IFS1P3BX.sv : behavioral ECP5 input register, asynchronous preset
// ============================================================================

`timescale 1ps/1ps

module IFS1P3BX #(
  parameter GSR = "ENABLED"
) (
  input  logic PD,
  input  logic D,
  input  logic SP,
  input  logic SCLK,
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

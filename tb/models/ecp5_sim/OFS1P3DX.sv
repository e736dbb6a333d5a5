// ============================================================================
// OFS1P3DX.sv : behavioral ECP5 output register, asynchronous clear to 0
// ============================================================================

`timescale 1ps/1ps

module OFS1P3DX #(
  parameter GSR = "ENABLED"
) (
  input  logic D,
  input  logic SP,
  input  logic SCLK,
  input  logic CD,
  output logic Q
);

  // Configuration sets the register to its reset value through GSR, so a
  // run with random start values starts it there as well.
  initial if (GSR == "ENABLED") Q = 1'b0;

  always @(posedge SCLK or posedge CD) begin
    if (CD)      Q <= 1'b0;
    else if (SP) Q <= D;
  end

endmodule

// ============================================================================
// DELAYG.sv : behavioral ECP5 fixed input delay
// ============================================================================

`timescale 1ps/1ps

module DELAYG #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  logic A,
  output logic Z
);

  // The delay of the SCLK_CENTERED mode stands for the clock tree insertion
  // delay that it matches, so the model passes the data through unchanged.
  assign Z = A;

endmodule

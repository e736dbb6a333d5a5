// ============================================================================
// IDDRX1F.sv : behavioral ECP5 input DDR register
// ============================================================================

`timescale 1ps/1ps

module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);

  // Q0 holds the bit taken at a rising edge and Q1 the bit taken at the
  // falling edge after it. Both change at the next rising edge.
  logic rise_q;
  logic fall_q;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      rise_q <= 1'b0;
      Q0     <= 1'b0;
      Q1     <= 1'b0;
    end else begin
      rise_q <= D;
      Q0     <= rise_q;
      Q1     <= fall_q;
    end
  end

  always @(negedge SCLK or posedge RST) begin
    if (RST) fall_q <= 1'b0;
    else     fall_q <= D;
  end

endmodule

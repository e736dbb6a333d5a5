// ============================================================================
// ODDRX1F.sv : behavioral ECP5 output DDR register
// ============================================================================

`timescale 1ps/1ps

module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);

  // D0 is driven while SCLK is high and D1 while it is low, one cycle after
  // the rising edge that took them.
  logic d0_q;
  logic d1_q;
  logic d1_hold_q;
  logic rise_out_q;
  logic fall_out_q;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      d0_q       <= 1'b0;
      d1_q       <= 1'b0;
      d1_hold_q  <= 1'b0;
      rise_out_q <= 1'b0;
    end else begin
      d0_q       <= D0;
      d1_q       <= D1;
      d1_hold_q  <= d1_q;
      rise_out_q <= d0_q;
    end
  end

  always @(negedge SCLK or posedge RST) begin
    if (RST) fall_out_q <= 1'b0;
    else     fall_out_q <= d1_hold_q;
  end

  assign Q = SCLK ? rise_out_q : fall_out_q;

endmodule

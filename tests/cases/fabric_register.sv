// ============================================================================
// fabric_register.sv : an output register built from a fabric flop
// ============================================================================
// Has the ports of OFS1P3DX, so that the pad flop check can be given a copy
// of usb_io.sv whose data outputs leave flops in the fabric.

module fabric_register #(
  parameter GSR = "ENABLED"
) (
  input  logic D,
  input  logic SP,
  input  logic SCLK,
  input  logic CD,
  output logic Q
);

  always_ff @(posedge SCLK or posedge CD) begin
    if (CD)      Q <= 1'b0;
    else if (SP) Q <= D;
  end

endmodule

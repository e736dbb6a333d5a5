// ============================================================================
// netlist_pad.sv : ECP5 pad cell for netlist simulation in Verilator
// ============================================================================

`timescale 1ps/1ps

// Takes the place of TRELLIS_IO in the synthesized netlist, because the Yosys
// model compares T with z, which Verilator does not accept on a top-level pad.
module netlist_pad #(
  parameter DIR = "INPUT"
) (
  inout  wire  B,
  input  logic I,
  input  logic T,
  output logic O
);

  if (DIR == "INPUT") begin : g_input
    assign O = B;
  end else if (DIR == "OUTPUT") begin : g_output
    assign B = T ? 1'bz : I;
    assign O = 1'b0;
  end else begin : g_bidir
    assign B = T ? 1'bz : I;
    assign O = B;
  end

endmodule

// ============================================================================
// DCCA.sv : simulation model of the ECP5 clock buffer with enable
// ============================================================================

module DCCA (
  input  logic CLKI,
  input  logic CE,
  output logic CLKO
);

  // Modelled as a glitch-free gate that takes CE while the clock is low.
  logic enable_latch;

  always_latch begin
    if (!CLKI) enable_latch = CE;
  end

  assign CLKO = CLKI & enable_latch;

endmodule

// ============================================================================
// h3_hash.sv : H3 row index of a session key
// ============================================================================

module h3_hash (
  input  logic [63:0] key,
  input  logic [12:0] matrix [64],
  output logic [12:0] row
);

  always_comb begin
    row = '0;
    for (int i = 0; i < 64; i++) begin
      if (key[i]) row ^= matrix[i];
    end
  end

endmodule

// ============================================================================
// secded_encode.sv : Hamming SECDED encoder for table entries
// ============================================================================

module secded_encode (
  input  logic [99:0]  data,
  output logic [107:0] word
);

  // Data bit i sits at the (i+1)-th codeword position that is not a power of two.
  function automatic int data_position(input int index);
    int seen;
    seen = 0;
    for (int position = 3; position < 128; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (seen == index) return position;
        seen++;
      end
    end
    return 0;
  endfunction

  function automatic logic [99:0] cover_mask(input int check);
    logic [99:0] mask;
    for (int index = 0; index < 100; index++) begin
      mask[index] = ((data_position(index) >> check) & 1) != 0;
    end
    return mask;
  endfunction

  // --------------------------------------------------------------------------
  // Check bits
  // --------------------------------------------------------------------------
  logic [6:0] check;

  for (genvar j = 0; j < 7; j++) begin : g_check
    localparam logic [99:0] COVER = cover_mask(j);
    assign check[j] = ^(data & COVER);
  end

  // --------------------------------------------------------------------------
  // Codeword
  // --------------------------------------------------------------------------
  assign word = {^{check, data}, check, data};

endmodule

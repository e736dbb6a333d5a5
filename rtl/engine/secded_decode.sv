// ============================================================================
// secded_decode.sv : SECDED check, single-bit correction
// ============================================================================

module secded_decode (
  input  logic [107:0] word,
  output logic [99:0]  data,
  output logic         corrected,
  output logic         uncorrectable
);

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
  // Syndrome and parity
  // --------------------------------------------------------------------------
  logic [6:0] syndrome;
  logic       parity;

  for (genvar j = 0; j < 7; j++) begin : g_syndrome
    localparam logic [99:0] COVER = cover_mask(j);
    assign syndrome[j] = word[100 + j] ^ (^(word[99:0] & COVER));
  end

  assign parity = ^word;

  // --------------------------------------------------------------------------
  // Outcome
  // --------------------------------------------------------------------------
  assign corrected     = parity && (syndrome < 7'd108);
  assign uncorrectable = (parity && (syndrome >= 7'd108)) || (!parity && (syndrome != 7'd0));

  // --------------------------------------------------------------------------
  // Correction
  // --------------------------------------------------------------------------
  for (genvar i = 0; i < 100; i++) begin : g_bit
    localparam logic [6:0] POSITION = 7'(data_position(i));
    assign data[i] = word[i] ^ (parity && (syndrome == POSITION));
  end

endmodule

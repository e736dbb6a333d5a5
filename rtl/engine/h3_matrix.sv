// ============================================================================
// h3_matrix.sv : H3 matrix expansion from a 32-bit seed
// ============================================================================

// Every register here changes only in a cycle with start or busy high, so
// clk may be a gated clock with start | busy as its enable.

module h3_matrix (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [31:0] seed,
  output logic [12:0] matrix [64],
  output logic        busy
);

  logic [31:0] state_q;
  logic [5:0]  row_q;
  logic [31:0] next_state;

  assign next_state = rpc_pkg::xorshift32(state_q);

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= 32'd1;
      row_q   <= '0;
      busy    <= 1'b0;
    end else if (start) begin
      state_q <= (seed == 32'd0) ? 32'd1 : seed;
      row_q   <= '0;
      busy    <= 1'b1;
    end else if (busy) begin
      state_q <= next_state;
      row_q   <= row_q + 6'd1;
      busy    <= (row_q != 6'd63);
    end
  end

  // --------------------------------------------------------------------------
  // Rows
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 64; i++) matrix[i] <= '0;
    end else if (busy && !start) begin
      matrix[row_q] <= next_state[12:0];
    end
  end

endmodule

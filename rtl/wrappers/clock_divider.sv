// ============================================================================
// clock_divider.sv : clock divider with phase pulse, behavioral view
// ============================================================================

module clock_divider #(
  parameter int RATIO = 4
) (
  input  logic clk,
  input  logic rst_n,
  output logic clk_out,
  output logic phase
);

  localparam int COUNT_BITS = (RATIO > 1) ? $clog2(RATIO) : 1;

  // --------------------------------------------------------------------------
  // Phase counter
  // --------------------------------------------------------------------------
  logic [COUNT_BITS-1:0] count_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
      phase   <= 1'b1;
    end else begin
      count_q <= (count_q == COUNT_BITS'(RATIO - 1)) ? '0 : count_q + 1'b1;
      phase   <= (count_q == COUNT_BITS'(RATIO - 1));
    end
  end

  // --------------------------------------------------------------------------
  // Divided clock
  // --------------------------------------------------------------------------
  // The divided clock is the source clock gated by the phase, so its rising
  // edge is the source edge that ends each phase cycle. Registers on it then
  // see source-domain values without a simulation race, as they would on a
  // clock tree balanced with the source.
  clock_gate u_gate (
    .clk         (clk),
    .enable      (phase),
    .test_enable (1'b0),
    .clk_gated   (clk_out)
  );

endmodule

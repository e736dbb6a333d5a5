// ============================================================================
// clock_divider.sv : divided function as source clock and phase enable
// ============================================================================

// Logic on the divided function runs on the source clock and must use phase
// as its enable, so no second clock tree is built in the FPGA.

module clock_divider #(
  parameter int RATIO = 4
) (
  input  logic clk,
  input  logic rst_n,
  output logic clk_out,
  output logic phase
);

  localparam int COUNT_BITS = (RATIO > 1) ? $clog2(RATIO) : 1;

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

  assign clk_out = clk;

endmodule

// ============================================================================
// reset_sync.sv : asynchronous assert, synchronous release
// ============================================================================

module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  (* async_reg = "true" *) logic [STAGES-1:0] sync_rst_q;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) sync_rst_q <= '0;
    else         sync_rst_q <= {sync_rst_q[STAGES-2:0], 1'b1};
  end

  assign rst_n = sync_rst_q[STAGES-1];

endmodule

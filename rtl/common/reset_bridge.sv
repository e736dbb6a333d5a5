// ============================================================================
// reset_bridge.sv : one side of the reset bridge of a crossing
// ============================================================================

module reset_bridge (
  input  logic clk,
  input  logic rst_n,
  input  logic other_waiting,
  input  logic other_side_rst_n,
  output logic waiting,
  output logic side_rst_n
);

  // Other side, through synchronizers
  // They have no reset, so that they follow the other side through a reset
  // of this side and the release takes two edges as without the bridge.
  // Every reset here lasts at least two edges of its clock, so the level
  // seen at the release was sampled after the reset began.
  logic other_waiting_seen;
  logic other_side_running;

  sync_level u_waiting_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (other_waiting),
    .q     (other_waiting_seen)
  );

  sync_level u_side_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (other_side_rst_n),
    .q     (other_side_running)
  );

  // A reset of this side is held as waiting until the other side is seen in
  // reset, so a pulse of any width reaches it and both pointer sets have
  // restarted before either side runs again.
  logic waiting_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)                   waiting_q <= 1'b1;
    else if (!other_side_running) waiting_q <= 1'b0;
  end

  assign waiting = waiting_q;

  // Assertion by the other side is taken on an edge of this clock, because
  // the logic around each side takes its outputs as data.
  logic hold;

  assign hold = other_waiting_seen || (waiting_q && other_side_running);

  (* async_reg = "true" *) logic [1:0] sync_rst_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)    sync_rst_q <= '0;
    else if (hold) sync_rst_q <= '0;
    else           sync_rst_q <= {sync_rst_q[0], 1'b1};
  end

  assign side_rst_n = sync_rst_q[1];

endmodule

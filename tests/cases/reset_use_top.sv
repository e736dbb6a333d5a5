// ============================================================================
// reset_use_top.sv : soft reset seen through a synchronizer
// ============================================================================

module reset_use_top (
  input  logic clk_request,
  input  logic clk_sink,
  input  logic rst_pin_n,
  input  logic soft_request,
  input  logic data_in,
  output logic count_out
);

  // Soft reset request
  logic hold_q;

  always_ff @(posedge clk_request or negedge rst_pin_n) begin
    if (!rst_pin_n) hold_q <= 1'b1;
    else            hold_q <= soft_request;
  end

  // Sink resets
  logic rst_soft_n;
  logic rst_hard_n;

  reset_sync u_soft_reset (.clk(clk_sink), .arst_n(rst_pin_n & ~hold_q), .rst_n(rst_soft_n));
  reset_sync u_hard_reset (.clk(clk_sink), .arst_n(rst_pin_n),           .rst_n(rst_hard_n));

  // Flag on the soft reset
  logic valid_q;

  always_ff @(posedge clk_sink or negedge rst_soft_n) begin
    if (!rst_soft_n) valid_q <= 1'b0;
    else             valid_q <= data_in;
  end

  // Counter on the hard reset
  logic valid_at_hard;
  logic count_q;

  sync_level u_valid_sync (.clk(clk_sink), .rst_n(rst_hard_n), .d(valid_q), .q(valid_at_hard));

  always_ff @(posedge clk_sink or negedge rst_hard_n) begin
    if (!rst_hard_n)        count_q <= 1'b0;
    else if (valid_at_hard) count_q <= ~count_q;
  end

  assign count_out = count_q;

endmodule

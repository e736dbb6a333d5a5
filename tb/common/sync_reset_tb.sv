// ============================================================================
// sync_reset_tb.sv : level synchronizer and reset synchronizer latency
// ============================================================================

`timescale 1ps/1ps

module sync_reset_tb;

  logic src_clk = 1'b0;
  logic dst_clk = 1'b0;
  logic arst_n = 1'b0;
  logic rst_n;
  logic [3:0] level_q = 4'd0;
  logic [3:0] level_at_dst;
  int errors = 0;

  always #4000 src_clk = ~src_clk;
  always #6173 dst_clk = ~dst_clk;

  reset_sync u_reset (.clk(dst_clk), .arst_n(arst_n), .rst_n(rst_n));

  sync_level #(.WIDTH(4), .RESET_VALUE(4'hA)) u_level (
    .clk(dst_clk), .rst_n(rst_n), .d(level_q), .q(level_at_dst)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  task automatic expect_true(bit condition, string what);
    if (!condition) begin
      $display("ERROR: %s", what);
      errors++;
    end
  endtask

  initial begin
    #20_000;
    expect_true(rst_n == 1'b0, "rst_n low while arst_n low");
    expect_true(level_at_dst == 4'hA, "reset value while in reset");

    // release takes exactly two destination edges
    @(negedge dst_clk);
    arst_n = 1'b1;
    @(posedge dst_clk); #1;
    expect_true(rst_n == 1'b0, "rst_n low after one edge");
    @(posedge dst_clk); #1;
    expect_true(rst_n == 1'b1, "rst_n high after two edges");

    // a level is seen two or three destination edges after it changes
    @(posedge src_clk); #1;
    level_q = 4'h5;
    @(posedge dst_clk); #1;
    expect_true(level_at_dst != 4'h5, "level not seen after one edge");
    repeat (2) @(posedge dst_clk);
    #1;
    expect_true(level_at_dst == 4'h5, "level seen within three edges");

    // assertion is immediate, without a clock edge
    @(posedge dst_clk); #1000;
    arst_n = 1'b0;
    #10;
    expect_true(rst_n == 1'b0, "rst_n asserted without a clock edge");
    expect_true(level_at_dst == 4'hA, "level cleared by reset");

    if (errors != 0) begin
      $display("sync_reset_tb: errors %0d", errors);
      $display("FAIL");
      $fatal(1);
    end
    $display("sync_reset_tb: errors 0");
    $display("PASS");
    $finish;
  end

endmodule

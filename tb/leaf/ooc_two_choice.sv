// ============================================================================
// ooc_two_choice.sv : register harness for two_choice timing runs
// ============================================================================

module ooc_two_choice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [63:0] eligible,
  input  logic [11:0] r1,
  input  logic [11:0] r2,
  output logic        out_valid,
  output logic [6:0]  count,
  output logic [5:0]  c1,
  output logic [5:0]  c2
);

  logic        valid_q;
  logic [63:0] eligible_q;
  logic [11:0] r1_q;
  logic [11:0] r2_q;
  logic        result_valid;
  logic [6:0]  result_count;
  logic [5:0]  result_c1;
  logic [5:0]  result_c2;

  always_ff @(posedge clk) begin
    valid_q    <= in_valid;
    eligible_q <= eligible;
    r1_q       <= r1;
    r2_q       <= r2;
    out_valid  <= result_valid;
    count      <= result_count;
    c1         <= result_c1;
    c2         <= result_c2;
  end

  two_choice u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (valid_q),
    .eligible  (eligible_q),
    .r1        (r1_q),
    .r2        (r2_q),
    .out_valid (result_valid),
    .count     (result_count),
    .c1        (result_c1),
    .c2        (result_c2)
  );

endmodule

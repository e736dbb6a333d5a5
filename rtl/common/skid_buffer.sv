// ============================================================================
// skid_buffer.sv : two-entry register slice with registered ready
// ============================================================================

module skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             out_valid_q;
  logic [WIDTH-1:0] out_data_q;
  logic             spare_valid_q;
  logic [WIDTH-1:0] spare_data_q;
  logic             ready_q;
  logic             accept;
  logic             out_free;

  // Every output of the slice comes straight from a flop, so the slice can
  // stand between two distant blocks with only routing on either side.
  assign accept   = in_valid && ready_q;
  assign out_free = !out_valid_q || out_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q   <= 1'b0;
      spare_valid_q <= 1'b0;
      ready_q       <= 1'b0;
    end else if (clear) begin
      out_valid_q   <= 1'b0;
      spare_valid_q <= 1'b0;
      ready_q       <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid_q   <= spare_valid_q || accept;
        spare_valid_q <= 1'b0;
        ready_q       <= 1'b1;
      end else if (accept) begin
        spare_valid_q <= 1'b1;
        ready_q       <= 1'b0;
      end else begin
        ready_q       <= !spare_valid_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) out_data_q <= spare_valid_q ? spare_data_q : in_data;
    if (accept)   spare_data_q <= in_data;
  end

  assign in_ready  = ready_q;
  assign out_valid = out_valid_q;
  assign out_data  = out_data_q;

endmodule

// ============================================================================
// sram_1r1w.sv : one-read one-write SRAM, behavioral view
// ============================================================================

module sram_1r1w #(
  parameter int WIDTH = 108,
  parameter int DEPTH = 8192
) (
  input  logic                     clk,
  input  logic                     we,
  input  logic [$clog2(DEPTH)-1:0] waddr,
  input  logic [WIDTH-1:0]         wdata,
  input  logic                     re,
  input  logic [$clog2(DEPTH)-1:0] raddr,
  output logic [WIDTH-1:0]         rdata
);

  logic [WIDTH-1:0] mem [DEPTH];

  // --------------------------------------------------------------------------
  // Write
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (we) mem[waddr] <= wdata;
  end

  // --------------------------------------------------------------------------
  // Read pipeline
  // --------------------------------------------------------------------------
  // The array is read at the edge that takes the address, before a write at
  // the same edge lands, so a same-row collision returns the old data.
  logic [WIDTH-1:0] array_q;
  logic [WIDTH-1:0] output_q;

  always_ff @(posedge clk) begin
    if (re) array_q <= mem[raddr];
    output_q <= array_q;
    rdata    <= output_q;
  end

endmodule

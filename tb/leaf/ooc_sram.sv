// ============================================================================
// ooc_sram.sv : register harness for one 8,192 x 108 table way
// ============================================================================

module ooc_sram (
  input  logic         clk,
  input  logic         we,
  input  logic [12:0]  waddr,
  input  logic [107:0] wdata,
  input  logic         re,
  input  logic [12:0]  raddr,
  output logic [107:0] rdata
);

  logic         we_q;
  logic [12:0]  waddr_q;
  logic [107:0] wdata_q;
  logic         re_q;
  logic [12:0]  raddr_q;
  logic [107:0] read_word;

  always_ff @(posedge clk) begin
    we_q    <= we;
    waddr_q <= waddr;
    wdata_q <= wdata;
    re_q    <= re;
    raddr_q <= raddr;
    rdata   <= read_word;
  end

  sram_1r1w #(.WIDTH(108), .DEPTH(8192)) u_way (
    .clk   (clk),
    .we    (we_q),
    .waddr (waddr_q),
    .wdata (wdata_q),
    .re    (re_q),
    .raddr (raddr_q),
    .rdata (read_word)
  );

endmodule

// ============================================================================
// sdram_ooc_pads.sv : fabric view of the SDRAM I/O cells
// ============================================================================
// Out-of-context runs have no pins, so the I/O registers become fabric
// registers, and DQ is driven without a tristate buffer. The clock output is
// a toggle register, because a clock net routed to a port takes the port's
// name in the timing report.

module sdram_pads (
  input  logic        clk,
  input  logic        clk_fb,
  input  logic        run_fb,
  input  logic        deselect,

  // returned clock domain
  input  logic        cke,
  input  logic [2:0]  cmd,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [1:0]  dqm,
  input  logic [15:0] dq_out,
  input  logic        dq_oe,
  output logic [15:0] dq_in,

  // pads
  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [1:0]  sdram_dqm,
  inout  wire  [15:0] sdram_dq
);

  logic [15:0] out_q;
  logic [15:0] off_q;

  always_ff @(posedge clk) sdram_clk <= !sdram_clk;

  always_ff @(posedge clk_fb) begin
    if (!run_fb) begin
      sdram_cke   <= 1'b0;
      sdram_ras_n <= 1'b1;
      sdram_cas_n <= 1'b1;
      sdram_we_n  <= 1'b1;
      sdram_ba    <= '0;
      sdram_a     <= '0;
      sdram_dqm   <= '1;
      out_q       <= '0;
      off_q       <= '1;
      dq_in       <= '0;
    end else begin
      sdram_cke                              <= cke;
      {sdram_ras_n, sdram_cas_n, sdram_we_n} <= cmd;
      sdram_ba                               <= ba;
      sdram_a                                <= a;
      sdram_dqm                              <= dqm;
      out_q                                  <= dq_out;
      off_q                                  <= {16{!dq_oe}};
      dq_in                                  <= sdram_dq;
    end
  end

  always_ff @(posedge clk_fb or posedge deselect) begin
    if (deselect) sdram_cs_n <= 1'b1;
    else          sdram_cs_n <= !run_fb;
  end

  assign sdram_dq = out_q & ~off_q;

endmodule

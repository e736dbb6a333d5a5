// ============================================================================
// sdram_pads.sv : SDRAM I/O cells, ECP5 view
// ============================================================================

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

  // Every register below sits in the I/O cell of its pin and shares the
  // returned clock and one reset, as an I/O cell has one of each. The reset
  // is synchronous, so that a pin changes only after an SDRAM clock edge.
  logic reset;

  assign reset = !run_fb;

  // --------------------------------------------------------------------------
  // Clock
  // --------------------------------------------------------------------------
  ODDRX1F u_clock (
    .SCLK (clk),
    .RST  (1'b0),
    .D0   (1'b1),
    .D1   (1'b0),
    .Q    (sdram_clk)
  );

  // --------------------------------------------------------------------------
  // Control, reset to a deselected, suspended part
  // --------------------------------------------------------------------------
  OFS1P3IX u_cke  (.SCLK(clk_fb), .SP(1'b1), .CD(reset), .D(cke),    .Q(sdram_cke));
  OFS1P3JX u_ras  (.SCLK(clk_fb), .SP(1'b1), .PD(reset), .D(cmd[2]), .Q(sdram_ras_n));
  OFS1P3JX u_cas  (.SCLK(clk_fb), .SP(1'b1), .PD(reset), .D(cmd[1]), .Q(sdram_cas_n));
  OFS1P3JX u_we   (.SCLK(clk_fb), .SP(1'b1), .PD(reset), .D(cmd[0]), .Q(sdram_we_n));

  // CS# takes the reset through its data input, with the timing of the
  // synchronous presets. Its own preset is asynchronous and deselects the
  // SDRAM when the returned clock is lost, since without returned edges the
  // last command would be repeated on every SDRAM edge.
  OFS1P3BX u_cs (.SCLK(clk_fb), .SP(1'b1), .PD(deselect), .D(reset), .Q(sdram_cs_n));

  for (genvar i = 0; i < 2; i++) begin : g_ba
    OFS1P3IX u_ba (.SCLK(clk_fb), .SP(1'b1), .CD(reset), .D(ba[i]), .Q(sdram_ba[i]));
  end

  for (genvar i = 0; i < 13; i++) begin : g_a
    OFS1P3IX u_a (.SCLK(clk_fb), .SP(1'b1), .CD(reset), .D(a[i]), .Q(sdram_a[i]));
  end

  for (genvar i = 0; i < 2; i++) begin : g_dqm
    OFS1P3JX u_dqm (.SCLK(clk_fb), .SP(1'b1), .PD(reset), .D(dqm[i]), .Q(sdram_dqm[i]));
  end

  // --------------------------------------------------------------------------
  // Data
  // --------------------------------------------------------------------------
  // The input delay takes the hold time of the input register to zero. Its
  // taps are given as a value, the 59 of the SCLK_ZEROHOLD preset, because
  // nextpnr lets the DEL_VALUE of synthesis replace a preset.
  for (genvar i = 0; i < 16; i++) begin : g_dq
    logic out_q;
    logic off_q;
    logic pad_in;
    logic delayed;

    OFS1P3IX u_out (.SCLK(clk_fb), .SP(1'b1), .CD(reset), .D(dq_out[i]), .Q(out_q));
    OFS1P3JX u_off (.SCLK(clk_fb), .SP(1'b1), .PD(reset), .D(!dq_oe),    .Q(off_q));

    BB u_pad (.I(out_q), .T(off_q), .O(pad_in), .B(sdram_dq[i]));

    DELAYG #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (59)
    ) u_delay (
      .A (pad_in),
      .Z (delayed)
    );

    IFS1P3IX u_in (.SCLK(clk_fb), .SP(1'b1), .CD(reset), .D(delayed), .Q(dq_in[i]));
  end

endmodule

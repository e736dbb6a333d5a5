// ============================================================================
// DP16KD.sv : simulation model of the ECP5 16-Kbit block RAM
// ============================================================================

// Covers the 9- and 18-bit port widths with the NORMAL, WRITETHROUGH and
// READBEFOREWRITE modes and both register modes. An 18-bit word holds two
// 9-bit words, the even address in bits 8:0. A deselected port holds its
// output. A read of a row written by the other port at the same edge returns
// the old data, which the device does not promise.

/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
module DP16KD #(
  parameter int           DATA_WIDTH_A        = 18,
  parameter int           DATA_WIDTH_B        = 18,
  parameter logic [127:0] REGMODE_A           = "NOREG",
  parameter logic [127:0] REGMODE_B           = "NOREG",
  parameter logic [127:0] RESETMODE           = "SYNC",
  parameter logic [127:0] ASYNC_RESET_RELEASE = "SYNC",
  parameter logic [127:0] CSDECODE_A          = "0b000",
  parameter logic [127:0] CSDECODE_B          = "0b000",
  parameter logic [127:0] WRITEMODE_A         = "NORMAL",
  parameter logic [127:0] WRITEMODE_B         = "NORMAL",
  parameter logic [127:0] GSR                 = "ENABLED"
) (
  input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  logic DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5,
  input  logic ADA4, ADA3, ADA2, ADA1, ADA0,
  input  logic CEA, OCEA, CLKA, WEA, RSTA,
  input  logic CSA2, CSA1, CSA0,
  output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output logic DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

  input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  logic DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5,
  input  logic ADB4, ADB3, ADB2, ADB1, ADB0,
  input  logic CEB, OCEB, CLKB, WEB, RSTB,
  input  logic CSB2, CSB1, CSB0,
  output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output logic DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  initial begin
    if ((DATA_WIDTH_A != 9 && DATA_WIDTH_A != 18) || (DATA_WIDTH_B != 9 && DATA_WIDTH_B != 18))
      $fatal(1, "DP16KD model: only 9- and 18-bit ports are modelled");
  end

  // String parameters are compared here once, because Icarus 13 aborts on a
  // string compare inside expressions. The chip select digits are the low
  // bits of the last three characters of "0bXYZ".
  localparam logic [2:0] SELECT_A      = {CSDECODE_A[16], CSDECODE_A[8], CSDECODE_A[0]};
  localparam logic [2:0] SELECT_B      = {CSDECODE_B[16], CSDECODE_B[8], CSDECODE_B[0]};
  localparam bit         OUTREG_A      = REGMODE_A == 128'("OUTREG");
  localparam bit         OUTREG_B      = REGMODE_B == 128'("OUTREG");
  localparam bit         THROUGH_A     = WRITEMODE_A == 128'("WRITETHROUGH");
  localparam bit         THROUGH_B     = WRITEMODE_B == 128'("WRITETHROUGH");
  localparam bit         BEFORE_A      = WRITEMODE_A == 128'("READBEFOREWRITE");
  localparam bit         BEFORE_B      = WRITEMODE_B == 128'("READBEFOREWRITE");

  logic [17:0] mem [1024];

  // --------------------------------------------------------------------------
  // Pin buses
  // --------------------------------------------------------------------------
  logic [17:0] din_a, din_b;
  logic [13:0] addr_a, addr_b;
  logic [17:0] latch_a, latch_b;
  logic [17:0] outreg_a, outreg_b;
  logic [17:0] dout_a, dout_b;

  assign din_a  = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                   DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  assign din_b  = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                   DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  assign addr_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5,
                   ADA4, ADA3, ADA2, ADA1, ADA0};
  assign addr_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5,
                   ADB4, ADB3, ADB2, ADB1, ADB0};

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = dout_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = dout_b;

  assign dout_a = OUTREG_A ? outreg_a : latch_a;
  assign dout_b = OUTREG_B ? outreg_b : latch_b;

  // --------------------------------------------------------------------------
  // Port access
  // --------------------------------------------------------------------------
  // Byte-lane write mask and the lanes a narrow port sees.
  function automatic logic [17:0] lane_mask(input int width, input logic [13:0] addr);
    if (width == 18) return {{9{addr[1]}}, {9{addr[0]}}};
    if (addr[3]) return 18'h3FE00;
    return 18'h001FF;
  endfunction

  function automatic logic [17:0] narrow_read(input int width, input logic [13:0] addr,
                                              input logic [17:0] word);
    if (width == 18) return word;
    if (addr[3]) return {9'h000, word[17:9]};
    return {9'h000, word[8:0]};
  endfunction

  function automatic logic [17:0] widen_write(input int width, input logic [17:0] data);
    if (width == 18) return data;
    return {data[8:0], data[8:0]};
  endfunction

  always_ff @(posedge CLKA) begin
    logic [17:0] mask;
    logic [17:0] merged;
    mask   = lane_mask(DATA_WIDTH_A, addr_a);
    merged = (mem[addr_a[13:4]] & ~mask) | (widen_write(DATA_WIDTH_A, din_a) & mask);
    if (RSTA) begin
      latch_a <= '0;
    end else if (CEA && {CSA2, CSA1, CSA0} == SELECT_A) begin
      if (WEA) begin
        mem[addr_a[13:4]] <= merged;
        if (THROUGH_A)
          latch_a <= narrow_read(DATA_WIDTH_A, addr_a, merged);
        else if (BEFORE_A)
          latch_a <= narrow_read(DATA_WIDTH_A, addr_a, mem[addr_a[13:4]]);
      end else begin
        latch_a <= narrow_read(DATA_WIDTH_A, addr_a, mem[addr_a[13:4]]);
      end
    end
    if (RSTA)      outreg_a <= '0;
    else if (OCEA) outreg_a <= latch_a;
  end

  always_ff @(posedge CLKB) begin
    logic [17:0] mask;
    logic [17:0] merged;
    mask   = lane_mask(DATA_WIDTH_B, addr_b);
    merged = (mem[addr_b[13:4]] & ~mask) | (widen_write(DATA_WIDTH_B, din_b) & mask);
    if (RSTB) begin
      latch_b <= '0;
    end else if (CEB && {CSB2, CSB1, CSB0} == SELECT_B) begin
      if (WEB) begin
        mem[addr_b[13:4]] <= merged;
        if (THROUGH_B)
          latch_b <= narrow_read(DATA_WIDTH_B, addr_b, merged);
        else if (BEFORE_B)
          latch_b <= narrow_read(DATA_WIDTH_B, addr_b, mem[addr_b[13:4]]);
      end else begin
        latch_b <= narrow_read(DATA_WIDTH_B, addr_b, mem[addr_b[13:4]]);
      end
    end
    if (RSTB)      outreg_b <= '0;
    else if (OCEB) outreg_b <= latch_b;
  end

endmodule
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */

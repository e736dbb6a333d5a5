// ============================================================================
// DP16KD.sv : simulation model of the ECP5 16-Kbit block RAM
// ============================================================================

// Covers the 9- and 18-bit port widths with the NORMAL, WRITETHROUGH and
// READBEFOREWRITE modes and both register modes, and the 36-bit mode in
// which port A writes and port B reads, as Yosys maps a wide memory. An
// 18-bit word holds two 9-bit words, the even address in bits 8:0, and a
// 36-bit word takes two 18-bit rows. A deselected port holds its output. A
// read of a row written by the other port at the same edge returns the old
// data, which the device does not promise. INITVAL_00 to INITVAL_3F load the
// rows in the layout that Yosys writes, 18 bits in each 20-bit slot.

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
  parameter logic [127:0] GSR                 = "ENABLED",
  parameter logic [127:0] CLKAMUX             = "CLKA",
  parameter logic [127:0] CLKBMUX             = "CLKB",
  parameter logic [319:0] INITVAL_00          = '0,
  parameter logic [319:0] INITVAL_01          = '0,
  parameter logic [319:0] INITVAL_02          = '0,
  parameter logic [319:0] INITVAL_03          = '0,
  parameter logic [319:0] INITVAL_04          = '0,
  parameter logic [319:0] INITVAL_05          = '0,
  parameter logic [319:0] INITVAL_06          = '0,
  parameter logic [319:0] INITVAL_07          = '0,
  parameter logic [319:0] INITVAL_08          = '0,
  parameter logic [319:0] INITVAL_09          = '0,
  parameter logic [319:0] INITVAL_0A          = '0,
  parameter logic [319:0] INITVAL_0B          = '0,
  parameter logic [319:0] INITVAL_0C          = '0,
  parameter logic [319:0] INITVAL_0D          = '0,
  parameter logic [319:0] INITVAL_0E          = '0,
  parameter logic [319:0] INITVAL_0F          = '0,
  parameter logic [319:0] INITVAL_10          = '0,
  parameter logic [319:0] INITVAL_11          = '0,
  parameter logic [319:0] INITVAL_12          = '0,
  parameter logic [319:0] INITVAL_13          = '0,
  parameter logic [319:0] INITVAL_14          = '0,
  parameter logic [319:0] INITVAL_15          = '0,
  parameter logic [319:0] INITVAL_16          = '0,
  parameter logic [319:0] INITVAL_17          = '0,
  parameter logic [319:0] INITVAL_18          = '0,
  parameter logic [319:0] INITVAL_19          = '0,
  parameter logic [319:0] INITVAL_1A          = '0,
  parameter logic [319:0] INITVAL_1B          = '0,
  parameter logic [319:0] INITVAL_1C          = '0,
  parameter logic [319:0] INITVAL_1D          = '0,
  parameter logic [319:0] INITVAL_1E          = '0,
  parameter logic [319:0] INITVAL_1F          = '0,
  parameter logic [319:0] INITVAL_20          = '0,
  parameter logic [319:0] INITVAL_21          = '0,
  parameter logic [319:0] INITVAL_22          = '0,
  parameter logic [319:0] INITVAL_23          = '0,
  parameter logic [319:0] INITVAL_24          = '0,
  parameter logic [319:0] INITVAL_25          = '0,
  parameter logic [319:0] INITVAL_26          = '0,
  parameter logic [319:0] INITVAL_27          = '0,
  parameter logic [319:0] INITVAL_28          = '0,
  parameter logic [319:0] INITVAL_29          = '0,
  parameter logic [319:0] INITVAL_2A          = '0,
  parameter logic [319:0] INITVAL_2B          = '0,
  parameter logic [319:0] INITVAL_2C          = '0,
  parameter logic [319:0] INITVAL_2D          = '0,
  parameter logic [319:0] INITVAL_2E          = '0,
  parameter logic [319:0] INITVAL_2F          = '0,
  parameter logic [319:0] INITVAL_30          = '0,
  parameter logic [319:0] INITVAL_31          = '0,
  parameter logic [319:0] INITVAL_32          = '0,
  parameter logic [319:0] INITVAL_33          = '0,
  parameter logic [319:0] INITVAL_34          = '0,
  parameter logic [319:0] INITVAL_35          = '0,
  parameter logic [319:0] INITVAL_36          = '0,
  parameter logic [319:0] INITVAL_37          = '0,
  parameter logic [319:0] INITVAL_38          = '0,
  parameter logic [319:0] INITVAL_39          = '0,
  parameter logic [319:0] INITVAL_3A          = '0,
  parameter logic [319:0] INITVAL_3B          = '0,
  parameter logic [319:0] INITVAL_3C          = '0,
  parameter logic [319:0] INITVAL_3D          = '0,
  parameter logic [319:0] INITVAL_3E          = '0,
  parameter logic [319:0] INITVAL_3F          = '0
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

  localparam bit WIDE = DATA_WIDTH_A == 36;

  initial begin
    if (WIDE ? DATA_WIDTH_B != 36 :
        (DATA_WIDTH_A != 9 && DATA_WIDTH_A != 18) || (DATA_WIDTH_B != 9 && DATA_WIDTH_B != 18))
      $fatal(1, "DP16KD model: only 9-, 18- and 36-bit ports are modelled");
    if (CLKAMUX != 128'("CLKA") || CLKBMUX != 128'("CLKB"))
      $fatal(1, "DP16KD model: inverted clocks are not modelled");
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

  function automatic logic [319:0] initval(input int index);
    case (index)
       0: return INITVAL_00;
       1: return INITVAL_01;
       2: return INITVAL_02;
       3: return INITVAL_03;
       4: return INITVAL_04;
       5: return INITVAL_05;
       6: return INITVAL_06;
       7: return INITVAL_07;
       8: return INITVAL_08;
       9: return INITVAL_09;
      10: return INITVAL_0A;
      11: return INITVAL_0B;
      12: return INITVAL_0C;
      13: return INITVAL_0D;
      14: return INITVAL_0E;
      15: return INITVAL_0F;
      16: return INITVAL_10;
      17: return INITVAL_11;
      18: return INITVAL_12;
      19: return INITVAL_13;
      20: return INITVAL_14;
      21: return INITVAL_15;
      22: return INITVAL_16;
      23: return INITVAL_17;
      24: return INITVAL_18;
      25: return INITVAL_19;
      26: return INITVAL_1A;
      27: return INITVAL_1B;
      28: return INITVAL_1C;
      29: return INITVAL_1D;
      30: return INITVAL_1E;
      31: return INITVAL_1F;
      32: return INITVAL_20;
      33: return INITVAL_21;
      34: return INITVAL_22;
      35: return INITVAL_23;
      36: return INITVAL_24;
      37: return INITVAL_25;
      38: return INITVAL_26;
      39: return INITVAL_27;
      40: return INITVAL_28;
      41: return INITVAL_29;
      42: return INITVAL_2A;
      43: return INITVAL_2B;
      44: return INITVAL_2C;
      45: return INITVAL_2D;
      46: return INITVAL_2E;
      47: return INITVAL_2F;
      48: return INITVAL_30;
      49: return INITVAL_31;
      50: return INITVAL_32;
      51: return INITVAL_33;
      52: return INITVAL_34;
      53: return INITVAL_35;
      54: return INITVAL_36;
      55: return INITVAL_37;
      56: return INITVAL_38;
      57: return INITVAL_39;
      58: return INITVAL_3A;
      59: return INITVAL_3B;
      60: return INITVAL_3C;
      61: return INITVAL_3D;
      62: return INITVAL_3E;
      63: return INITVAL_3F;
      default: return '0;
    endcase
  endfunction

  initial begin
    logic [319:0] slots;
    for (int k = 0; k < 64; k++) begin
      slots = initval(k);
      for (int i = 0; i < 16; i++) mem[16*k + i] = slots[20*i +: 18];
    end
  end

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

  assign dout_a = WIDE ? (OUTREG_B ? outreg_a : latch_a) : (OUTREG_A ? outreg_a : latch_a);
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

  if (WIDE) begin : g_wide
    // 36-bit rows are row pairs, written by port A with four lane enables on
    // ADA3:0 and read by port B, the low half on DOA and the high half on DOB.
    always_ff @(posedge CLKA) begin
      if (CEA && WEA && {CSA2, CSA1, CSA0} == SELECT_A) begin
        if (ADA0) mem[{addr_a[13:5], 1'b0}][8:0]  <= din_a[8:0];
        if (ADA1) mem[{addr_a[13:5], 1'b0}][17:9] <= din_a[17:9];
        if (ADA2) mem[{addr_a[13:5], 1'b1}][8:0]  <= din_b[8:0];
        if (ADA3) mem[{addr_a[13:5], 1'b1}][17:9] <= din_b[17:9];
      end
    end

    always_ff @(posedge CLKB) begin
      if (RSTB) begin
        latch_a <= '0;
        latch_b <= '0;
      end else if (CEB && {CSB2, CSB1, CSB0} == SELECT_B) begin
        latch_a <= mem[{addr_b[13:5], 1'b0}];
        latch_b <= mem[{addr_b[13:5], 1'b1}];
      end
      if (RSTB) begin
        outreg_a <= '0;
        outreg_b <= '0;
      end else if (OCEB) begin
        outreg_a <= latch_a;
        outreg_b <= latch_b;
      end
    end
  end else begin : g_ports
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

  end

endmodule
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */

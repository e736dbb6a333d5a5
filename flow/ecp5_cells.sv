// ============================================================================
// ecp5_cells.sv : ECP5 primitive declarations for synthesis
// ============================================================================
// Port and parameter lists only. Yosys maps these cells itself, and read_slang
// needs their declarations with parameters to elaborate the instances.

(* blackbox *)
module DP16KD #(
  parameter DATA_WIDTH_A = 18,
  parameter DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter GSR = "ENABLED",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB"
) (
  input  DIA0,
  input  DIA1,
  input  DIA2,
  input  DIA3,
  input  DIA4,
  input  DIA5,
  input  DIA6,
  input  DIA7,
  input  DIA8,
  input  DIA9,
  input  DIA10,
  input  DIA11,
  input  DIA12,
  input  DIA13,
  input  DIA14,
  input  DIA15,
  input  DIA16,
  input  DIA17,
  input  ADA0,
  input  ADA1,
  input  ADA2,
  input  ADA3,
  input  ADA4,
  input  ADA5,
  input  ADA6,
  input  ADA7,
  input  ADA8,
  input  ADA9,
  input  ADA10,
  input  ADA11,
  input  ADA12,
  input  ADA13,
  input  CEA,
  input  OCEA,
  input  CLKA,
  input  WEA,
  input  RSTA,
  input  CSA0,
  input  CSA1,
  input  CSA2,
  output DOA0,
  output DOA1,
  output DOA2,
  output DOA3,
  output DOA4,
  output DOA5,
  output DOA6,
  output DOA7,
  output DOA8,
  output DOA9,
  output DOA10,
  output DOA11,
  output DOA12,
  output DOA13,
  output DOA14,
  output DOA15,
  output DOA16,
  output DOA17,
  input  DIB0,
  input  DIB1,
  input  DIB2,
  input  DIB3,
  input  DIB4,
  input  DIB5,
  input  DIB6,
  input  DIB7,
  input  DIB8,
  input  DIB9,
  input  DIB10,
  input  DIB11,
  input  DIB12,
  input  DIB13,
  input  DIB14,
  input  DIB15,
  input  DIB16,
  input  DIB17,
  input  ADB0,
  input  ADB1,
  input  ADB2,
  input  ADB3,
  input  ADB4,
  input  ADB5,
  input  ADB6,
  input  ADB7,
  input  ADB8,
  input  ADB9,
  input  ADB10,
  input  ADB11,
  input  ADB12,
  input  ADB13,
  input  CEB,
  input  OCEB,
  input  CLKB,
  input  WEB,
  input  RSTB,
  input  CSB0,
  input  CSB1,
  input  CSB2,
  output DOB0,
  output DOB1,
  output DOB2,
  output DOB3,
  output DOB4,
  output DOB5,
  output DOB6,
  output DOB7,
  output DOB8,
  output DOB9,
  output DOB10,
  output DOB11,
  output DOB12,
  output DOB13,
  output DOB14,
  output DOB15,
  output DOB16,
  output DOB17
);
endmodule

(* blackbox *)
module EHXPLLL #(
  parameter CLKI_DIV = 1,
  parameter CLKFB_DIV = 1,
  parameter CLKOP_DIV = 8,
  parameter CLKOS_DIV = 8,
  parameter CLKOS2_DIV = 8,
  parameter CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter CLKOP_CPHASE = 0,
  parameter CLKOS_CPHASE = 0,
  parameter CLKOS2_CPHASE = 0,
  parameter CLKOS3_CPHASE = 0,
  parameter CLKOP_FPHASE = 0,
  parameter CLKOS_FPHASE = 0,
  parameter CLKOS2_FPHASE = 0,
  parameter CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter PLL_LOCK_MODE = 0,
  parameter PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED"
) (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output CLKOP,
  output CLKOS,
  output CLKOS2,
  output CLKOS3,
  output LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);
endmodule

(* blackbox *)
module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SCLK,
  input  RST,
  output Q0,
  output Q1
);
endmodule

(* blackbox *)
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  RST,
  input  D0,
  input  D1,
  output Q
);
endmodule

(* blackbox *)
module OFS1P3BX #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SP,
  input  SCLK,
  input  PD,
  output Q
);
endmodule

(* blackbox *)
module OFS1P3DX #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SP,
  input  SCLK,
  input  CD,
  output Q
);
endmodule

(* blackbox *)
module OFS1P3IX #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SP,
  input  SCLK,
  input  CD,
  output Q
);
endmodule

(* blackbox *)
module OFS1P3JX #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SP,
  input  SCLK,
  input  PD,
  output Q
);
endmodule

(* blackbox *)
module IFS1P3IX #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SP,
  input  SCLK,
  input  CD,
  output Q
);
endmodule

(* blackbox *)
module DELAYG #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  A,
  output Z
);
endmodule

(* blackbox *)
module IFS1P3BX #(
  parameter GSR = "ENABLED"
) (
  input  PD,
  input  D,
  input  SP,
  input  SCLK,
  output Q
);
endmodule

(* blackbox *)
module IFS1P3DX #(
  parameter GSR = "ENABLED"
) (
  input  CD,
  input  D,
  input  SP,
  input  SCLK,
  output Q
);
endmodule

(* blackbox *)
module DCCA (
  input  CLKI,
  input  CE,
  output CLKO
);
endmodule

(* blackbox *)
module BB (
  input  I,
  input  T,
  output O,
  inout  B
);
endmodule

(* blackbox *)
module IB (
  input  I,
  output O
);
endmodule

(* blackbox *)
module OB (
  input  I,
  output O
);
endmodule

// ============================================================================
// EHXPLLL.sv : behavioral ECP5 PLL for simulation
// ============================================================================

`timescale 1ps/1ps

module EHXPLLL #(
  parameter int    CLKI_DIV         = 1,
  parameter int    CLKFB_DIV        = 1,
  parameter int    CLKOP_DIV        = 8,
  parameter int    CLKOS_DIV        = 8,
  parameter int    CLKOS2_DIV       = 8,
  parameter int    CLKOS3_DIV       = 8,
  parameter        CLKOP_ENABLE     = "ENABLED",
  parameter        CLKOS_ENABLE     = "DISABLED",
  parameter        CLKOS2_ENABLE    = "DISABLED",
  parameter        CLKOS3_ENABLE    = "DISABLED",
  parameter int    CLKOP_CPHASE     = 0,
  parameter int    CLKOS_CPHASE     = 0,
  parameter int    CLKOS2_CPHASE    = 0,
  parameter int    CLKOS3_CPHASE    = 0,
  parameter int    CLKOP_FPHASE     = 0,
  parameter int    CLKOS_FPHASE     = 0,
  parameter int    CLKOS2_FPHASE    = 0,
  parameter int    CLKOS3_FPHASE    = 0,
  parameter        FEEDBK_PATH      = "CLKOP",
  parameter        CLKOP_TRIM_POL   = "RISING",
  parameter int    CLKOP_TRIM_DELAY = 0,
  parameter        CLKOS_TRIM_POL   = "RISING",
  parameter int    CLKOS_TRIM_DELAY = 0,
  parameter        OUTDIVIDER_MUXA  = "DIVA",
  parameter        OUTDIVIDER_MUXB  = "DIVB",
  parameter        OUTDIVIDER_MUXC  = "DIVC",
  parameter        OUTDIVIDER_MUXD  = "DIVD",
  parameter int    PLL_LOCK_MODE    = 0,
  parameter int    PLL_LOCK_DELAY   = 200,
  parameter        STDBY_ENABLE     = "DISABLED",
  parameter        REFIN_RESET      = "DISABLED",
  parameter        SYNC_ENABLE      = "DISABLED",
  parameter        INT_LOCK_STICKY  = "ENABLED",
  parameter        DPHASE_SOURCE    = "DISABLED",
  parameter        PLLRST_ENA       = "DISABLED",
  parameter        INTFB_WAKE       = "DISABLED"
) (
  input  logic CLKI,
  input  logic CLKFB,
  input  logic PHASESEL1,
  input  logic PHASESEL0,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic STDBY,
  input  logic PLLWAKESYNC,
  input  logic RST,
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);

  // --------------------------------------------------------------------------
  // Reference period
  // --------------------------------------------------------------------------
  // The VCO period follows from the measured CLKI period and the feedback
  // divider through CLKOP. Only CLKOP feedback is modelled.
  realtime last_edge = 0;
  realtime reference_period = 0;
  realtime vco_period = 0;
  int      stable_edges = 0;
  logic    running = 1'b0;

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      stable_edges = 0;
      running      = 1'b0;
    end else begin
      if (last_edge > 0) begin
        if (reference_period > 0 && ($realtime - last_edge) > 0.99 * reference_period
                                 && ($realtime - last_edge) < 1.01 * reference_period)
          stable_edges++;
        else
          stable_edges = 0;
        reference_period = $realtime - last_edge;
        vco_period = reference_period * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
      end
      last_edge = $realtime;
      if (stable_edges == 4) running = 1'b1;
    end
  end

  // Lock is held low until the outputs have run for a few reference cycles.
  initial LOCK = 1'b0;
  always @(posedge CLKI or posedge RST) begin
    if (RST)                                                LOCK <= 1'b0;
    else if (running && stable_edges > 4 + PLL_LOCK_DELAY / 50) LOCK <= 1'b1;
  end

  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = CLKOP;

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  // Each output starts 16 + CPHASE - (DIV - 1) + FPHASE/8 VCO cycles after a
  // common origin, which sets their relative phase.
  function automatic realtime start_offset(int divider, int cphase, int fphase);
    return (16 + cphase - divider + 1) * vco_period + fphase * vco_period / 8.0;
  endfunction

  logic [3:0] enabled;
  int         dividers [4];
  realtime    offsets [4];
  logic [3:0] outputs = '0;

  assign enabled = {CLKOS3_ENABLE == "ENABLED", CLKOS2_ENABLE == "ENABLED",
                    CLKOS_ENABLE == "ENABLED", CLKOP_ENABLE == "ENABLED"};
  assign {CLKOS3, CLKOS2, CLKOS, CLKOP} = outputs;

  initial begin
    dividers[0] = CLKOP_DIV;
    dividers[1] = CLKOS_DIV;
    dividers[2] = CLKOS2_DIV;
    dividers[3] = CLKOS3_DIV;
  end

  for (genvar k = 0; k < 4; k++) begin : g_output
    initial begin
      wait (running);
      case (k)
        0:       offsets[k] = start_offset(CLKOP_DIV,  CLKOP_CPHASE,  CLKOP_FPHASE);
        1:       offsets[k] = start_offset(CLKOS_DIV,  CLKOS_CPHASE,  CLKOS_FPHASE);
        2:       offsets[k] = start_offset(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE);
        default: offsets[k] = start_offset(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE);
      endcase
      #(offsets[k]);
      forever begin
        if (!running || !enabled[k]) begin
          outputs[k] = 1'b0;
          wait (running && enabled[k]);
        end
        outputs[k] = 1'b1;
        #(dividers[k] * vco_period / 2.0);
        outputs[k] = 1'b0;
        #(dividers[k] * vco_period / 2.0);
      end
    end
  end

endmodule

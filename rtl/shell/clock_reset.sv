// ============================================================================
// clock_reset.sv : PLL, domain resets and receive clock monitors
// ============================================================================

module clock_reset #(
  parameter int PORTS         = 8,
  parameter int ALIVE_TIMEOUT = 2000,
  parameter int SOFT_CYCLES   = 16,
  parameter int SYS_COPIES    = 1,
  // root of each copy of rst_sys_n, two bits a copy (0 to 2)
  parameter logic [2*SYS_COPIES-1:0] SYS_COPY_ROOTS = {SYS_COPIES{2'd2}},
  parameter int HARD_COPIES   = 1
) (
  input  logic                   osc_25m,
  input  logic                   rst_button_n,
  input  logic [PORTS-1:0]       rx_clk,
  input  logic                   clk_usb,

  // generated clocks
  output logic                   clk_sys,
  output logic                   clk_tx90,
  output logic                   clk_engine,
  output logic                   clk_sdram,

  // soft reset pulses, clk_sys
  input  logic                   soft_reset_sys,
  input  logic                   soft_reset_engine,
  input  logic                   soft_reset_sdram,
  input  logic                   soft_reset_usb,
  input  logic [PORTS-1:0]       soft_reset_rx,

  // domain resets
  output logic                   rst_sys_hard_n,
  output logic                   rst_sys_n,
  output logic [SYS_COPIES-1:0]  rst_sys_local_n,
  output logic [HARD_COPIES-1:0] rst_sys_hard_local_n,
  output logic                   rst_engine_hard_n,
  output logic                   rst_engine_n,
  output logic                   rst_engine_sys_n,
  output logic                   rst_sdram_n,
  output logic                   rst_sdram_phy_n,
  output logic                   rst_usb_n,
  output logic [PORTS-1:0]       rst_rx_n,
  output logic [PORTS-1:0]       rx_open,

  // status, clk_sys
  output logic                   pll_locked,
  output logic [PORTS-1:0]       rx_clock_alive,
  output logic                   usb_clock_alive,
  output logic                   engine_reset_seen
);

  // --------------------------------------------------------------------------
  // PLL
  // --------------------------------------------------------------------------
  // VCO 500 MHz from 25 MHz with CLKOP feedback. CLKOS starts one VCO cycle
  // (2 ns) after CLKOP, which is 90 degrees at 125 MHz.
  logic pll_lock;

  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "125" *)
  (* FREQUENCY_PIN_CLKOS = "125" *)
  (* FREQUENCY_PIN_CLKOS2 = "50" *)
  (* FREQUENCY_PIN_CLKOS3 = "100" *)
  (* ICP_CURRENT = "12" *)
  (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *)
  (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA      ("DISABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .CLKI_DIV        (1),
    .CLKFB_DIV       (5),
    .FEEDBK_PATH     ("CLKOP"),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (4),
    .CLKOP_CPHASE    (3),
    .CLKOP_FPHASE    (0),
    .CLKOS_ENABLE    ("ENABLED"),
    .CLKOS_DIV       (4),
    .CLKOS_CPHASE    (4),
    .CLKOS_FPHASE    (0),
    .CLKOS2_ENABLE   ("ENABLED"),
    .CLKOS2_DIV      (10),
    .CLKOS2_CPHASE   (9),
    .CLKOS2_FPHASE   (0),
    .CLKOS3_ENABLE   ("ENABLED"),
    .CLKOS3_DIV      (5),
    .CLKOS3_CPHASE   (4),
    .CLKOS3_FPHASE   (0)
  ) u_pll (
    .CLKI         (osc_25m),
    .CLKFB        (clk_sys),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b1),
    .PHASESTEP    (1'b1),
    .PHASELOADREG (1'b1),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (clk_sys),
    .CLKOS        (clk_tx90),
    .CLKOS2       (clk_engine),
    .CLKOS3       (clk_sdram),
    .LOCK         (pll_lock),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // --------------------------------------------------------------------------
  // Base reset of clk_sys: pin and lock only
  // --------------------------------------------------------------------------
  logic hard_n;
  logic rst_base_n;

  assign hard_n = rst_button_n & pll_lock;

  reset_sync u_base_reset (.clk(clk_sys), .arst_n(hard_n), .rst_n(rst_base_n));

  assign rst_sys_hard_n = rst_base_n;

  // Copies of the base reset. The first HARD_COPIES go to the units and the
  // next clears the status flops here. The clock monitors and their soft
  // reset stretchers are placed near their ports, so each monitor takes a
  // copy of one of two side copies, the first for ports 0 to 3 and the
  // second for ports 4 to 7 and the USB clock. Every flop on the base reset
  // takes a copy, and no net of the tree spans the die.
  localparam int MONITORS    = PORTS + 1;
  localparam int COPY_LOCAL  = HARD_COPIES;
  localparam int COPY_SIDE   = HARD_COPIES + 1;
  localparam int BASE_COPIES = HARD_COPIES + 3;

  // The copies are cleared from an active-high root flop. Synthesis puts an
  // inverter LUT on an active-low clear, and one inverter shared by copies
  // across the die would lie between them and double the route.
  logic [BASE_COPIES-1:0] hard_local_q;
  logic                   rst_local_n;
  logic                   base_root_q;

  always_ff @(posedge clk_sys or negedge rst_base_n) begin
    if (!rst_base_n) base_root_q <= 1'b1;
    else             base_root_q <= 1'b0;
  end

  for (genvar c = 0; c < BASE_COPIES; c++) begin : g_hard_local
    (* keep *)
    always_ff @(posedge clk_sys or posedge base_root_q) begin
      if (base_root_q) hard_local_q[c] <= 1'b0;
      else             hard_local_q[c] <= 1'b1;
    end
  end

  assign rst_sys_hard_local_n = hard_local_q[HARD_COPIES-1:0];
  assign rst_local_n          = hard_local_q[COPY_LOCAL];

  sync_level u_lock_sync (.clk(clk_sys), .rst_n(rst_local_n), .d(1'b1), .q(pll_locked));

  // --------------------------------------------------------------------------
  // Soft reset stretchers
  // --------------------------------------------------------------------------
  // Each request holds its domain in reset for SOFT_CYCLES clk_sys cycles. The
  // stretchers run on the base reset, so a clk_sys soft reset ends by itself.
  // The USB and receive stretchers run on the copy of their clock monitor.
  localparam int SOFT_BITS = $clog2(SOFT_CYCLES + 1);
  localparam int SOFT_COUNT = 4 + PORTS;

  logic [SOFT_COUNT-1:0] soft_request;
  logic [SOFT_COUNT-1:0] soft_hold;
  logic [MONITORS-1:0]   monitor_rst_n;

  assign soft_request = {soft_reset_rx, soft_reset_usb, soft_reset_sdram, soft_reset_engine, soft_reset_sys};

  for (genvar i = 0; i < SOFT_COUNT; i++) begin : g_soft
    localparam int MONITOR = (i < 4) ? PORTS : i - 4;

    logic                 stretch_rst_n;
    logic                 held_q;
    logic [SOFT_BITS-1:0] count_q;

    assign stretch_rst_n = (i < 3) ? rst_local_n : monitor_rst_n[MONITOR];

    always_ff @(posedge clk_sys or negedge stretch_rst_n) begin
      if (!stretch_rst_n) begin
        held_q  <= 1'b0;
        count_q <= '0;
      end else if (soft_request[i]) begin
        held_q  <= 1'b1;
        count_q <= SOFT_BITS'(SOFT_CYCLES - 1);
      end else if (count_q != '0) begin
        count_q <= count_q - 1'b1;
      end else begin
        held_q  <= 1'b0;
      end
    end

    assign soft_hold[i] = held_q;
  end

  // --------------------------------------------------------------------------
  // Clock-alive monitors
  // --------------------------------------------------------------------------
  // The dividers are cleared by the reset pin alone. A receive domain held in
  // reset for clock loss must keep its divider running, or the returning
  // clock would never be seen.
  localparam int TIMER_BITS = $clog2(ALIVE_TIMEOUT + 1);

  logic [MONITORS-1:0] monitored_clk;
  logic [MONITORS-1:0] alive;

  assign monitored_clk = {clk_usb, rx_clk};

  for (genvar m = 0; m < MONITORS; m++) begin : g_monitor
    logic                  pin_n;
    logic [3:0]            divider_q;
    logic                  side_n;
    logic                  copy_q;
    logic                  toggle_at_sys;
    logic                  toggle_last_q;
    logic                  alive_q;
    logic [TIMER_BITS-1:0] silence_q;

    reset_sync u_pin_reset (.clk(monitored_clk[m]), .arst_n(rst_button_n), .rst_n(pin_n));

    always_ff @(posedge monitored_clk[m] or negedge pin_n) begin
      if (!pin_n) divider_q <= '0;
      else        divider_q <= divider_q + 4'd1;
    end

    assign side_n = hard_local_q[COPY_SIDE + ((m < PORTS / 2) ? 0 : 1)];

    (* keep *)
    always_ff @(posedge clk_sys or negedge side_n) begin
      if (!side_n) copy_q <= 1'b0;
      else         copy_q <= 1'b1;
    end

    assign monitor_rst_n[m] = copy_q;

    sync_level u_toggle_sync (
      .clk   (clk_sys),
      .rst_n (copy_q),
      .d     (divider_q[3]),
      .q     (toggle_at_sys)
    );

    always_ff @(posedge clk_sys or negedge copy_q) begin
      if (!copy_q) begin
        toggle_last_q <= 1'b0;
        alive_q       <= 1'b0;
        silence_q     <= '0;
      end else begin
        toggle_last_q <= toggle_at_sys;
        if (toggle_at_sys != toggle_last_q) begin
          silence_q <= '0;
          alive_q   <= 1'b1;
        end else if (silence_q == TIMER_BITS'(ALIVE_TIMEOUT - 1)) begin
          alive_q   <= 1'b0;
        end else begin
          silence_q <= silence_q + 1'b1;
        end
      end
    end

    assign alive[m] = alive_q;
  end

  assign rx_clock_alive  = alive[PORTS-1:0];
  assign usb_clock_alive = alive[PORTS];

  // --------------------------------------------------------------------------
  // Domain resets
  // --------------------------------------------------------------------------
  // The clk_sys sources of each domain are merged in one flop, so that the
  // asynchronous reset input sees no glitch from two sources changing at once.
  logic [2:0] hold_q;
  logic       sdram_sync_n;

  always_ff @(posedge clk_sys or negedge rst_local_n) begin
    if (!rst_local_n) hold_q <= '1;
    else             hold_q <= soft_hold[2:0];
  end

  reset_sync u_sys_reset         (.clk(clk_sys),    .arst_n(hard_n & ~hold_q[0]), .rst_n(rst_sys_n));
  reset_sync u_engine_hard_reset (.clk(clk_engine), .arst_n(hard_n),              .rst_n(rst_engine_hard_n));

  // Engine soft reset
  // Logic on rst_engine_hard_n takes engine outputs as data, so the soft
  // reset is asserted on the third or fourth clk_engine edge after the hold
  // flop. The clk_sys sides of the engine crossings close on a copy of the
  // hold flop (rst_engine_sys_n), before the engine reset reaches them.
  logic                                  engine_hold_at_engine;
  (* async_reg = "true" *) logic [1:0]   engine_sync_rst_q;

  sync_level #(.RESET_VALUE(1'b1)) u_engine_hold_sync (
    .clk   (clk_engine),
    .rst_n (rst_engine_hard_n),
    .d     (hold_q[1]),
    .q     (engine_hold_at_engine)
  );

  always_ff @(posedge clk_engine or negedge hard_n) begin
    if (!hard_n)                    engine_sync_rst_q <= '0;
    else if (engine_hold_at_engine) engine_sync_rst_q <= '0;
    else                            engine_sync_rst_q <= {engine_sync_rst_q[0], 1'b1};
  end

  assign rst_engine_n = engine_sync_rst_q[1];

  logic engine_open_q;

  always_ff @(posedge clk_sys or negedge rst_local_n) begin
    if (!rst_local_n) engine_open_q <= 1'b0;
    else              engine_open_q <= ~soft_hold[1];
  end

  assign rst_engine_sys_n = engine_open_q;

  // SDRAM soft reset
  // The trace settings survive a clk_sdram reset and take the command
  // registers as data, so this soft reset is also asserted on an edge of
  // its own clock.
  logic                                  sdram_hold_at_sdram;
  (* async_reg = "true" *) logic [1:0]   sdram_sync_rst_q;

  sync_level #(.RESET_VALUE(1'b1)) u_sdram_hold_sync (
    .clk   (clk_sdram),
    .rst_n (hard_n),
    .d     (hold_q[2]),
    .q     (sdram_hold_at_sdram)
  );

  always_ff @(posedge clk_sdram or negedge hard_n) begin
    if (!hard_n)                  sdram_sync_rst_q <= '0;
    else if (sdram_hold_at_sdram) sdram_sync_rst_q <= '0;
    else                          sdram_sync_rst_q <= {sdram_sync_rst_q[0], 1'b1};
  end

  assign sdram_sync_n = sdram_sync_rst_q[1];

  // Receive and USB domains
  // The pin and lock clear each run flop directly, and a run flop alone
  // drives its domain's reset synchronizer, so no logic and no path of the base
  // reset reach the asynchronous input from clk_sys. The clear is released
  // without regard to clk_sys, which is safe because the clock monitors hold
  // the flop's input low for two more edges.
  logic [PORTS:0]   run_q;
  logic [PORTS-1:0] rx_run_q;

  always_ff @(posedge clk_sys or negedge hard_n) begin
    if (!hard_n) begin
      run_q <= '0;
    end else begin
      run_q[PORTS]     <= ~soft_hold[3] & alive[PORTS];
      run_q[PORTS-1:0] <= ~soft_hold[SOFT_COUNT-1:4] & alive[PORTS-1:0];
    end
  end

  reset_sync u_usb_reset (.clk(clk_usb), .arst_n(run_q[PORTS]), .rst_n(rst_usb_n));

  // The clk_sys side of each receive crossing closes on run_q, and the
  // receive reset follows from rx_run_q one cycle later. The port's clk_sys
  // logic takes the crossing outputs as data, so they must fall on a clk_sys
  // edge and not with the receive reset.
  always_ff @(posedge clk_sys or negedge hard_n) begin
    if (!hard_n) rx_run_q <= '0;
    else         rx_run_q <= run_q[PORTS-1:0];
  end

  assign rx_open = run_q[PORTS-1:0];

  for (genvar p = 0; p < PORTS; p++) begin : g_rx_reset
    reset_sync u_rx_reset (.clk(rx_clk[p]), .arst_n(rx_run_q[p]), .rst_n(rst_rx_n[p]));
  end

  // --------------------------------------------------------------------------
  // Local copies of the clk_sys resets
  // --------------------------------------------------------------------------
  // Each port slice and large unit takes its reset from a copy of its own, so
  // that no reset net spans the die. A copy is cleared through a branch flop
  // of its own, which the root clears, so that each hop of the release is a
  // plain clk_sys path of about half the die. The copies release two cycles
  // after the root, and every consumer is on a copy, so all are released on
  // one edge. The branches and the copies have identical inputs and are
  // marked keep to stop synthesis merging them. The copies of rst_sys_hard_n
  // are made with the base reset above.
  // As for the base reset, the copies are cleared from active-high flops.
  // One root spanned the die to the branches of the far side, so there are
  // three roots, one for the branches of ports 0 to 3, one for those of
  // ports 4 to 7 and one for the units between them. SYS_COPY_ROOTS gives
  // the root of each copy.
  localparam int SYS_ROOTS = 3;

  logic [SYS_ROOTS-1:0] sys_root_q;

  for (genvar r = 0; r < SYS_ROOTS; r++) begin : g_sys_root
    (* keep *)
    always_ff @(posedge clk_sys or negedge rst_sys_n) begin
      if (!rst_sys_n) sys_root_q[r] <= 1'b1;
      else            sys_root_q[r] <= 1'b0;
    end
  end

  for (genvar c = 0; c < SYS_COPIES; c++) begin : g_sys_local
    localparam int ROOT = int'(SYS_COPY_ROOTS[2*c +: 2]);

    logic sys_branch_q;
    logic sys_local_q;

    (* keep *)
    always_ff @(posedge clk_sys or posedge sys_root_q[ROOT]) begin
      if (sys_root_q[ROOT]) sys_branch_q <= 1'b1;
      else                  sys_branch_q <= 1'b0;
    end

    (* keep *)
    always_ff @(posedge clk_sys or posedge sys_branch_q) begin
      if (sys_branch_q) sys_local_q <= 1'b0;
      else              sys_local_q <= 1'b1;
    end

    assign rst_sys_local_n[c] = sys_local_q;
  end

  // --------------------------------------------------------------------------
  // Local copies of the clk_sdram reset
  // --------------------------------------------------------------------------
  // The SDRAM PHY lies by the SDRAM pins, away from the synchronizer, and
  // its CS# flop leaves reset on a falling edge, half a period after the
  // release. The PHY and trace capture therefore each take a copy of their
  // own, made as in clk_sys from an active-high root, and both leave reset on
  // the second clk_sdram edge after the synchronizer. The copies are marked
  // keep to stop synthesis merging them.
  localparam int SDRAM_COPIES = 2;

  logic                    sdram_root_q;
  logic [SDRAM_COPIES-1:0] sdram_local_q;

  always_ff @(posedge clk_sdram or negedge sdram_sync_n) begin
    if (!sdram_sync_n) sdram_root_q <= 1'b1;
    else               sdram_root_q <= 1'b0;
  end

  for (genvar c = 0; c < SDRAM_COPIES; c++) begin : g_sdram_local
    (* keep *)
    always_ff @(posedge clk_sdram or posedge sdram_root_q) begin
      if (sdram_root_q) sdram_local_q[c] <= 1'b0;
      else              sdram_local_q[c] <= 1'b1;
    end
  end

  assign rst_sdram_n     = sdram_local_q[0];
  assign rst_sdram_phy_n = sdram_local_q[1];

  // --------------------------------------------------------------------------
  // Engine reset report
  // --------------------------------------------------------------------------
  logic engine_running_at_sys;
  logic engine_running_last_q;

  sync_level u_engine_reset_sync (
    .clk   (clk_sys),
    .rst_n (rst_local_n),
    .d     (rst_engine_n),
    .q     (engine_running_at_sys)
  );

  always_ff @(posedge clk_sys or negedge rst_local_n) begin
    if (!rst_local_n) begin
      engine_running_last_q <= 1'b0;
      engine_reset_seen     <= 1'b0;
    end else begin
      engine_running_last_q <= engine_running_at_sys;
      engine_reset_seen     <= engine_running_last_q && !engine_running_at_sys;
    end
  end

endmodule

// ============================================================================
// top_tb_sdram.svh : SDRAM part on the board and its pin monitor
// ============================================================================

  // ==========================================================================
  // Board and part
  // ==========================================================================
  // Every trace between the FPGA and the part, the returned clock's included,
  // takes SDRAM_BOARD_DELAY_PS.
  localparam int SDRAM_BOARD_DELAY_PS = 200;

  sdram_board #(.BOARD_PS(SDRAM_BOARD_DELAY_PS)) u_sdram (.*);

  // The part loses its contents while the controller is held in reset, and
  // must be initialized again after it.
  always @(negedge dut.rst_sdram_n) u_sdram.model.controller_reset();
  always @(posedge dut.rst_sdram_n) u_sdram.model.begin_init();

  // ==========================================================================
  // Pin monitor
  // ==========================================================================
  // Commands are decoded at the FPGA pins, where they are launched half a
  // clock period ahead of the rising edge of sdram_clk.
  localparam int SD_ACTIVE    = 0;
  localparam int SD_READ      = 1;
  localparam int SD_WRITE     = 2;
  localparam int SD_PRECHARGE = 3;
  localparam int SD_REFRESH   = 4;
  localparam int SD_MODE      = 5;

  longint sdram_edges         = 0;
  longint sdram_commands [6]  = '{0, 0, 0, 0, 0, 0};
  longint sdram_last_refresh  = -1;
  longint sdram_refresh_gap   = 0;
  longint sdram_in_reset_cmds = 0;
  int     sdram_reset_edges   = 0;

  always @(negedge dut.rst_sdram_n) sdram_reset_edges = 0;

  always @(posedge sdram_clk) begin
    int command;
    sdram_edges++;
    command = -1;
    if (sdram_cke === 1'b1 && sdram_cs_n === 1'b0)
      case ({sdram_ras_n, sdram_cas_n, sdram_we_n})
        3'b011:  command = SD_ACTIVE;
        3'b101:  command = SD_READ;
        3'b100:  command = SD_WRITE;
        3'b010:  command = SD_PRECHARGE;
        3'b001:  command = SD_REFRESH;
        3'b000:  command = SD_MODE;
        default: command = -1;
      endcase
    if (command >= 0) sdram_commands[command]++;

    // The SDRAM still receives what the controller decided before the reset
    // for at most three returned-clock edges (specification, section 19.7).
    if (dut.rst_sdram_n !== 1'b1) begin
      sdram_reset_edges++;
      if (command >= 0 && sdram_reset_edges > 3) begin
        sdram_in_reset_cmds++;
        if (sdram_in_reset_cmds <= 4)
          tb_error($sformatf("SDRAM command %0d issued while clk_sdram is in reset", command));
      end
      sdram_last_refresh = -1;
    end else if (command == SD_REFRESH) begin
      if (sdram_last_refresh >= 0 && sdram_edges - sdram_last_refresh > sdram_refresh_gap)
        sdram_refresh_gap = sdram_edges - sdram_last_refresh;
      sdram_last_refresh = sdram_edges;
    end
  end

  function automatic void sdram_summary();
    $display("sdram: %0d active %0d read %0d write %0d precharge %0d refresh %0d mode, longest refresh gap %0d edges, %0d model violations",
             sdram_commands[SD_ACTIVE], sdram_commands[SD_READ], sdram_commands[SD_WRITE],
             sdram_commands[SD_PRECHARGE], sdram_commands[SD_REFRESH], sdram_commands[SD_MODE],
             sdram_refresh_gap, u_sdram.model.violations);
    if (u_sdram.model.violations != 0)
      tb_error($sformatf("SDRAM model reported %0d violations (%s)", u_sdram.model.violations,
                         u_sdram.model.figures_seen()));
    if (u_sdram.contention_cycles != 0)
      tb_error($sformatf("DQ driven from both ends in %0d cycles", u_sdram.contention_cycles));
  endfunction

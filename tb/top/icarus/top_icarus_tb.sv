// ============================================================================
// top_icarus_tb.sv : four-state run of the device top through reset
// ============================================================================

`timescale 1ps/1ps

module top_icarus_tb;

  // ==========================================================================
  // Device
  // ==========================================================================
  reg         osc_25m       = 1'b0;
  reg         rst_button_n  = 1'b0;
  reg         trace_trigger = 1'b0;
  wire [7:0]  led_link;
  wire [1:0]  led_status;
  reg  [7:0]  rgmii_rxc     = 8'h00;
  reg  [7:0]  rgmii_rx_ctl  = 8'h00;
  reg  [31:0] rgmii_rxd     = 32'hDDDD_DDDD;
  wire [7:0]  rgmii_txc;
  wire [7:0]  rgmii_tx_ctl;
  wire [31:0] rgmii_txd;
  wire        phy_mdc;
  wire        phy_mdio;
  wire        phy_reset_n;
  wire        sdram_clk;
  wire        sdram_cke;
  wire        sdram_cs_n;
  wire        sdram_ras_n;
  wire        sdram_cas_n;
  wire        sdram_we_n;
  wire [1:0]  sdram_ba;
  wire [12:0] sdram_a;
  wire [1:0]  sdram_dqm;
  wire [15:0] sdram_dq;
  reg         usb_clkout    = 1'b0;
  wire [7:0]  usb_data;
  wire        usb_rd_n;
  wire        usb_wr_n;
  wire        usb_oe_n;
  wire        usb_siwu_n;

  rpc_switch_top dut (
    .osc_25m, .rst_button_n, .trace_trigger, .led_link, .led_status,
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .phy_mdc, .phy_mdio, .phy_reset_n,
    .sdram_clk, .sdram_clk_fb (sdram_clk), .sdram_cke, .sdram_cs_n, .sdram_ras_n,
    .sdram_cas_n, .sdram_we_n, .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq,
    .usb_clkout, .usb_data, .usb_rxf_n (1'b1), .usb_txe_n (1'b1), .usb_rd_n, .usb_wr_n,
    .usb_oe_n, .usb_siwu_n
  );

  // The board pulls MDIO up. No bridge model drives the USB data bus.
  pullup (phy_mdio);

  // ==========================================================================
  // Clocks and idle PHYs
  // ==========================================================================
  always #20000 osc_25m = ~osc_25m;
  always #8333  usb_clkout = ~usb_clkout;

  genvar p;
  generate
    for (p = 0; p < 8; p = p + 1) begin : g_rxc
      always #(4000 + 7 * p) rgmii_rxc[p] = ~rgmii_rxc[p];
    end
  endgenerate

  // ==========================================================================
  // Watched pins
  // ==========================================================================
  // A data bit counts only while its own enable is not low: TXD with TX_CTL,
  // MDIO while the device drives it, an SDRAM or USB data bit while its
  // output enable is on. An unknown enable counts as on. The SDRAM enable is
  // the output-off register of each DQ cell, so on is 0 there.
  localparam integer WATCHED = 137;

  wire [WATCHED-1:0] watched;
  wire [WATCHED-1:0] counted;
  wire [31:0]        txd_counted;
  wire [7:0]         usb_data_counted;
  wire [15:0]        sdram_dq_off;
  wire [15:0]        sdram_dq_counted;

  for (p = 0; p < 8; p = p + 1) begin : g_counted
    assign txd_counted[4*p +: 4] = {4{rgmii_tx_ctl[p] !== 1'b0}};
    assign usb_data_counted[p]   = dut.u_usb_io.off_q[p] !== 1'b1;
  end

  for (p = 0; p < 16; p = p + 1) begin : g_dq_counted
    assign sdram_dq_off[p]     = dut.u_sdram.u_phy.u_pads.g_dq[p].off_q;
    assign sdram_dq_counted[p] = sdram_dq_off[p] !== 1'b1;
  end

  assign watched = {led_link, led_status, rgmii_txc, rgmii_tx_ctl, rgmii_txd,
                    phy_mdc, phy_reset_n, dut.mdio_drive, phy_mdio,
                    sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
                    sdram_ba, sdram_a, sdram_dqm, sdram_dq_off, sdram_dq,
                    usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n, dut.u_usb_io.off_q, usb_data};

  assign counted = {{26{1'b1}}, txd_counted,
                    3'b111, dut.mdio_drive !== 1'b0,
                    {39{1'b1}}, sdram_dq_counted,
                    {12{1'b1}}, usb_data_counted};

  string  pin_name [WATCHED];
  integer pin_bit  [WATCHED];
  time    first_failure [WATCHED];
  time    last_failure  [WATCHED];
  integer failures      [WATCHED];

  // Names are given from the most significant group of watched down.
  integer name_cursor = WATCHED;

  task automatic name_pins(input string name, input integer width);
    name_cursor = name_cursor - width;
    for (int i = 0; i < width; i++) begin
      pin_name[name_cursor + i] = name;
      pin_bit[name_cursor + i]  = i;
    end
  endtask

  initial begin
    name_pins("led_link",        8);
    name_pins("led_status",      2);
    name_pins("rgmii_txc",       8);
    name_pins("rgmii_tx_ctl",    8);
    name_pins("rgmii_txd",       32);
    name_pins("phy_mdc",         1);
    name_pins("phy_reset_n",     1);
    name_pins("dut.mdio_drive",  1);
    name_pins("phy_mdio",        1);
    name_pins("sdram_clk",       1);
    name_pins("sdram_cke",       1);
    name_pins("sdram_cs_n",      1);
    name_pins("sdram_ras_n",     1);
    name_pins("sdram_cas_n",     1);
    name_pins("sdram_we_n",      1);
    name_pins("sdram_ba",        2);
    name_pins("sdram_a",         13);
    name_pins("sdram_dqm",       2);
    name_pins("sdram_dq_off",    16);
    name_pins("sdram_dq",        16);
    name_pins("usb_rd_n",        1);
    name_pins("usb_wr_n",        1);
    name_pins("usb_oe_n",        1);
    name_pins("usb_siwu_n",      1);
    name_pins("dut.u_usb_io.off_q", 8);
    name_pins("usb_data",        8);
    if (name_cursor != 0) begin
      $display("top_icarus_tb: FAIL, pin names cover %0d of %0d watched bits", WATCHED - name_cursor, WATCHED);
      $finish;
    end
    for (int i = 0; i < WATCHED; i++) failures[i] = 0;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  reg     window      = 1'b0;
  integer scans       = 0;
  integer errors      = 0;
  time    known_since = 0;

  reg [WATCHED-1:0] counted_seen = '0;

  function automatic logic any_unknown;
    any_unknown = (^(watched & counted)) === 1'bx;
  endfunction

  task automatic scan;
    scans        = scans + 1;
    counted_seen = counted_seen | counted;
    if (any_unknown()) begin
      for (int i = 0; i < WATCHED; i++)
        if (counted[i] === 1'b1 && (watched[i] === 1'bx || watched[i] === 1'bz)) begin
          if (failures[i] == 0) begin
            first_failure[i] = $time;
            $display("%t ERROR: %0s bit %0d is %b", $time, pin_name[i], pin_bit[i], watched[i]);
          end
          last_failure[i] = $time;
          failures[i]     = failures[i] + 1;
          errors          = errors + 1;
        end
    end
  endtask

  // Every change is judged 1 ps later, so a value that is unknown only
  // within one time step is not reported. A change during that 1 ps wait is
  // not seen here, so every falling clk_sys edge is sampled as well.
  always @(watched or counted) begin
    #1;
    if (window)                scan;
    else if (any_unknown())    known_since = 0;
    else if (known_since == 0) known_since = $time;
  end

  always @(negedge dut.clk_sys)
    if (window) scan;

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // SETTLE_TIME covers the output registers and level synchronizers behind
  // the domain resets. The default span runs past the end of the engine
  // initialization pass (8,192 engine cycles, 164 us).
  localparam time SETTLE_TIME = 1_000_000;
  localparam time RESET_HOLD  = 2_000_000;

  time    span_time;
  time    reset_done        = 0;
  time    engine_running_at = 0;
  integer span_us;

  always @(posedge led_status[1])
    if (led_status[1] === 1'b1 && engine_running_at == 0) engine_running_at = $time;

  initial begin
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("span_us=%d", span_us)) span_us = 200;
    span_time = span_us * 64'd1_000_000;

    #(RESET_HOLD);
    rst_button_n = 1'b1;

    wait (dut.rst_sys_hard_n === 1'b1 && dut.rst_sys_n === 1'b1 &&
          dut.rst_engine_hard_n === 1'b1 && dut.rst_engine_n === 1'b1 &&
          dut.rst_sdram_n === 1'b1 && dut.rst_usb_n === 1'b1 && dut.rst_rx_n === 8'hFF);
    reset_done = $time;
    $display("%t resets released", $time);

    #(SETTLE_TIME);
    if (known_since == 0) $display("%t control outputs not all known at the end of settling", $time);
    else                  $display("%t control outputs all known since %t", $time, known_since);
    window = 1'b1;
    scan;

    #(span_time);
    window = 1'b0;

    for (int i = 0; i < WATCHED; i++)
      if (failures[i] != 0)
        $display("top_icarus_tb: %0s bit %0d unknown %0d times, first %t, last %t",
                 pin_name[i], pin_bit[i], failures[i], first_failure[i], last_failure[i]);
    $display("top_icarus_tb: enabled data bits seen, rgmii_txd %0d of 32, phy_mdio %0d of 1, sdram_dq %0d of 16, usb_data %0d of 8",
             $countones(counted_seen[110:79]), counted_seen[75], $countones(counted_seen[35:20]),
             $countones(counted_seen[7:0]));
    if (engine_running_at == 0) $display("top_icarus_tb: engine not running by the end of the run");
    else                        $display("top_icarus_tb: engine running at %t", engine_running_at);
    $display("top_icarus_tb: checked %0d us from %t, %0d scans, %0d errors",
             span_us, reset_done + SETTLE_TIME, scans, errors);
    if (errors == 0 && scans > 0) $display("top_icarus_tb: PASS");
    else                          $display("top_icarus_tb: FAIL");
    $finish;
  end

  initial begin
    #400_000_000;
    if (reset_done == 0) begin
      $display("top_icarus_tb: FAIL, resets not released within 400 us");
      $finish;
    end
  end

endmodule

// ============================================================================
// clock_reset_tb.sv : PLL outputs, soft resets and clock loss
// ============================================================================

`timescale 1ps/1ps

module clock_reset_tb;

  localparam int PORTS = 8;

  logic             osc_25m = 1'b0;
  logic             rst_button_n = 1'b0;
  logic [PORTS-1:0] rx_clk = '0;
  logic             clk_usb = 1'b0;
  logic             clk_sys, clk_tx90, clk_engine, clk_sdram;
  logic             soft_reset_sys;
  logic             soft_reset_engine;
  logic             soft_reset_sdram;
  logic             soft_reset_usb;
  logic [PORTS-1:0] soft_reset_rx;
  logic [PORTS+3:0] soft_requests = '0;

  assign {soft_reset_rx, soft_reset_usb, soft_reset_sdram, soft_reset_engine, soft_reset_sys} = soft_requests;
  logic             rst_sys_hard_n, rst_sys_n, rst_engine_hard_n, rst_engine_n, rst_sdram_n, rst_usb_n;
  logic             rst_sdram_phy_n;
  logic [PORTS-1:0] rst_rx_n;
  logic             rst_engine_sys_n;
  logic [PORTS-1:0] rx_open;
  logic             pll_locked;
  logic [PORTS-1:0] rx_clock_alive;
  logic             usb_clock_alive;
  logic             engine_reset_seen;

  localparam int SYS_COPIES  = 3;
  localparam int HARD_COPIES = 2;

  logic [SYS_COPIES-1:0]  rst_sys_local_n;
  logic [HARD_COPIES-1:0] rst_sys_hard_local_n;

  clock_reset #(.PORTS(PORTS), .SYS_COPIES(SYS_COPIES), .HARD_COPIES(HARD_COPIES)) dut (.*);

  // --------------------------------------------------------------------------
  // Stimulus clocks
  // --------------------------------------------------------------------------
  logic [PORTS-1:0] rx_run = '1;
  logic             usb_run = 1'b1;

  always #20000 osc_25m = ~osc_25m;

  for (genvar p = 0; p < PORTS; p++) begin : g_rx
    // 125 MHz within 100 ppm, a different offset per port
    always begin
      #(4000 + (p - 4) * 0.1);
      if (rx_run[p]) rx_clk[p] = ~rx_clk[p];
    end
  end

  always begin
    #8333;
    if (usb_run) clk_usb = ~clk_usb;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  int errors = 0;

  task automatic expect_true(bit condition, string what);
    if (!condition) begin
      $display("ERROR at %0t: %s", $realtime, what);
      errors++;
    end
  endtask

  task automatic pulse_soft(int index);
    @(posedge clk_sys); #100;
    soft_requests[index] = 1'b1;
    @(posedge clk_sys); #100;
    soft_requests[index] = 1'b0;
  endtask

  realtime sys_rise, tx90_rise, engine_rise1, engine_rise2, sdram_rise1, sdram_rise2;
  int      seen_pulses = 0;
  int      engine_low_cycles;

  // The reset pin is low from time zero, which a two-state simulator does not
  // see as a falling edge, so flops at random start values are cleared stage
  // by stage along the reset chain at clk_sys edges. The clk_sys checks begin
  // at its eighth edge.
  int sys_edges = 0;

  always @(posedge clk_sys) if (sys_edges < 8) sys_edges <= sys_edges + 1;

  always @(posedge clk_sys) if (sys_edges == 8 && engine_reset_seen) seen_pulses++;

  // Local copies
  // Sampled on the falling edge, a sys copy must equal its root of three
  // edges before, through the root and branch flops, a hard copy its root of
  // two edges before, and each must be low at once when its root is asserted.
  logic [2:0] sys_root_last  = '0;
  logic [1:0] hard_root_last = '0;
  int         copy_releases  = 0;

  always @(negedge clk_sys) begin
    if (sys_edges == 8 && rst_sys_local_n != {SYS_COPIES{&sys_root_last & rst_sys_n}})
      expect_true(1'b0, $sformatf("sys copies %b, root %b after %b", rst_sys_local_n, rst_sys_n, sys_root_last));
    if (sys_edges == 8 && rst_sys_hard_local_n != {HARD_COPIES{&hard_root_last & rst_sys_hard_n}})
      expect_true(1'b0, $sformatf("hard copies %b, root %b after %b", rst_sys_hard_local_n, rst_sys_hard_n,
                                  hard_root_last));
    if (sys_edges == 8 && sys_root_last == 3'b011 && rst_sys_n && rst_sys_local_n == '0) copy_releases++;
    sys_root_last  <= {sys_root_last[1:0], rst_sys_n};
    hard_root_last <= {hard_root_last[0], rst_sys_hard_n};
  end

  // The two clk_sdram copies must equal the synchronizer output of two
  // clk_sdram edges before, and fall with it.
  // As for clk_sys, the check starts after eight edges, because the flops
  // keep their start values until the reset has acted on an edge.
  logic [1:0] sdram_root_last     = '0;
  int         sdram_copy_releases = 0;
  int         sdram_edges         = 0;

  always @(posedge clk_sdram) if (sdram_edges < 8) sdram_edges <= sdram_edges + 1;

  always @(negedge clk_sdram) begin
    if (sdram_edges == 8 && {rst_sdram_phy_n, rst_sdram_n} != {2{&sdram_root_last & dut.sdram_sync_n}})
      expect_true(1'b0, $sformatf("sdram copies %b%b, root %b after %b", rst_sdram_phy_n, rst_sdram_n,
                                  dut.sdram_sync_n, sdram_root_last));
    if (sdram_root_last == 2'b01 && dut.sdram_sync_n && !rst_sdram_n) sdram_copy_releases++;
    sdram_root_last <= {sdram_root_last[0], dut.sdram_sync_n};
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    #1_000_000;
    rst_button_n = 1'b1;
    wait (pll_locked);
    #2_000_000;

    // clock periods and the 90 degree phase
    @(posedge clk_sys);   sys_rise = $realtime;
    @(posedge clk_tx90);  tx90_rise = $realtime;
    @(posedge clk_engine); engine_rise1 = $realtime;
    @(posedge clk_engine); engine_rise2 = $realtime;
    @(posedge clk_sdram); sdram_rise1 = $realtime;
    @(posedge clk_sdram); sdram_rise2 = $realtime;
    expect_true(tx90_rise - sys_rise > 1990 && tx90_rise - sys_rise < 2010, "clk_tx90 2 ns after clk_sys");
    expect_true(engine_rise2 - engine_rise1 > 19990 && engine_rise2 - engine_rise1 < 20010, "clk_engine 50 MHz");
    expect_true(sdram_rise2 - sdram_rise1 > 9990 && sdram_rise2 - sdram_rise1 < 10010, "clk_sdram 100 MHz");

    // every domain out of reset, every clock alive
    expect_true(rst_sys_n && rst_sys_hard_n && rst_engine_n && rst_engine_hard_n, "sys and engine running");
    expect_true(rst_sdram_n && rst_usb_n && &rst_rx_n, "sdram, usb and rx running");
    expect_true(&rx_clock_alive && usb_clock_alive, "all clocks alive");

    // engine soft reset alone
    fork
      pulse_soft(1);
      begin
        wait (!rst_engine_n);
        engine_low_cycles = 0;
        while (!rst_engine_n) begin
          @(posedge clk_engine);
          engine_low_cycles++;
        end
      end
    join
    #1_000_000;
    expect_true(engine_low_cycles >= 6, "engine reset held for at least 6 cycles");
    expect_true(seen_pulses == 1, "one engine_reset_seen pulse");
    expect_true(rst_sys_n && rst_engine_hard_n && rst_sdram_n && &rst_rx_n, "others untouched by engine reset");

    // clk_sys soft reset ends by itself
    pulse_soft(0);
    #50_000;
    expect_true(!rst_sys_n, "sys in soft reset");
    expect_true(rst_sys_hard_n && rst_engine_n, "hard sys and engine untouched");
    #500_000;
    expect_true(rst_sys_n, "sys soft reset released");

    // one receive port soft reset
    pulse_soft(4 + 3);
    #50_000;
    expect_true(!rst_rx_n[3] && rst_rx_n[2] && rst_rx_n[4], "only rx 3 in reset");
    #500_000;
    expect_true(rst_rx_n[3], "rx 3 released");

    // clock loss: RXC of port 5 stops for 100 us
    rx_run[5] = 1'b0;
    #15_000_000;
    expect_true(rx_clock_alive[5], "still alive before the 16 us timeout");
    #2_000_000;
    expect_true(!rx_clock_alive[5], "lost after 16 us");
    expect_true(!rst_rx_n[5], "rx 5 held in reset while its clock is stopped");
    expect_true(&rx_clock_alive[4:0] && &rx_clock_alive[7:6], "other ports alive");
    #83_000_000;
    rx_run[5] = 1'b1;
    #1_000_000;
    expect_true(rx_clock_alive[5], "alive again after restart");
    expect_true(rst_rx_n[5], "rx 5 released after restart");

    // USB clock loss
    usb_run = 1'b0;
    #20_000_000;
    expect_true(!usb_clock_alive && !rst_usb_n, "usb domain held in reset without its clock");
    usb_run = 1'b1;
    #1_000_000;
    expect_true(usb_clock_alive && rst_usb_n, "usb domain back");

    // reset pin clears everything
    rst_button_n = 1'b0;
    #100_000;
    expect_true(!rst_sys_hard_n && !rst_sys_n && !rst_engine_hard_n && !rst_engine_n, "pin resets sys and engine");
    expect_true(!rst_sdram_n && !rst_usb_n && rst_rx_n == '0, "pin resets sdram, usb and rx");
    rst_button_n = 1'b1;
    #2_000_000;
    expect_true(rst_sys_n && rst_engine_n && &rst_rx_n && rst_usb_n, "all back after the pin");
    expect_true(&rst_sys_local_n && &rst_sys_hard_local_n, "local copies back after the pin");
    expect_true(copy_releases == 3, $sformatf("sys copies released three cycles after the root 3 times, not %0d",
                                              copy_releases));
    expect_true(sdram_copy_releases >= 2, $sformatf("sdram copies released two cycles after the root %0d times",
                                                   sdram_copy_releases));

    $display("clock_reset_tb: errors %0d", errors);
    if (errors != 0) begin
      $display("FAIL");
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

endmodule

// ============================================================================
// top_smoke_tb.sv : device top from pins, links up and one request
// ============================================================================

`timescale 1ps/1ps

// The soft reset requests are forced by name. On the synthesized netlist the
// names of the nets that carry them come from an include file, and may be
// escaped identifiers, so a space must follow each use.
`ifdef NETLIST_NAMES
`include "netlist_names.svh"
`else
`define SOFT_RESET_SYS    dut.soft_reset_sys
`define SOFT_RESET_ENGINE dut.soft_reset_engine
`define SOFT_RESET_RX     dut.soft_reset_rx
`endif

module top_smoke_tb;

  localparam int PORTS = 8;

  // --------------------------------------------------------------------------
  // Device
  // --------------------------------------------------------------------------
  logic        osc_25m = 1'b0;
  logic        rst_button_n = 1'b0;
  logic        trace_trigger = 1'b0;
  logic [7:0]  led_link;
  logic [1:0]  led_status;
  logic [7:0]  rgmii_rxc = '0;
  logic [7:0]  rgmii_rx_ctl = '0;
  logic [31:0] rgmii_rxd = '0;
  logic [7:0]  rgmii_txc;
  logic [7:0]  rgmii_tx_ctl;
  logic [31:0] rgmii_txd;
  logic        phy_mdc, phy_reset_n;
  wire         phy_mdio;
  logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba, sdram_dqm;
  logic [12:0] sdram_a;
  wire  [15:0] sdram_dq;
  logic        usb_clkout = 1'b0;
  wire  [7:0]  usb_data;
  logic        usb_rxf_n = 1'b1;
  logic        usb_txe_n = 1'b1;
  logic        usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;

  rpc_switch_top dut (
    .osc_25m, .rst_button_n, .trace_trigger, .led_link, .led_status,
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .phy_mdc, .phy_mdio, .phy_reset_n,
    .sdram_clk, .sdram_clk_fb(sdram_clk), .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n,
    .sdram_we_n, .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq,
    .usb_clkout, .usb_data, .usb_rxf_n, .usb_txe_n,
    .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n
  );

  // --------------------------------------------------------------------------
  // MDIO of PHYs 0 to 7: basic status register with the link bit, and the
  // set-up register (26), which keeps what is written
  // --------------------------------------------------------------------------
  logic [PORTS-1:0] mdio_link = '1;
  logic             mdio_drive = 1'b0;
  logic             mdio_value = 1'b1;
  int               mdio_ones = 0;
  int               mdio_state = 0;
  logic [13:0]      mdio_header;
  int               mdio_count;
  logic [15:0]      mdio_data;
  int               mdio_reads = 0;
  int               mdio_writes = 0;
  logic [15:0]      mdio_setup [PORTS];

  initial for (int p = 0; p < PORTS; p++) mdio_setup[p] = 16'h0000;

  assign phy_mdio = mdio_drive ? mdio_value : 1'bz;
  pullup (phy_mdio);

  always @(posedge phy_mdc) begin
    case (mdio_state)
      0: begin
        if (phy_mdio === 1'b1) begin
          mdio_ones++;
        end else begin
          if (mdio_ones >= 32) begin
            mdio_state  = 1;
            mdio_header = {13'd0, phy_mdio};
            mdio_count  = 1;
          end
          mdio_ones = 0;
        end
      end
      1: begin
        mdio_header = {mdio_header[12:0], phy_mdio};
        mdio_count++;
        if (mdio_count == 14) begin
          if (mdio_header[13:10] == 4'b0110 && mdio_header[9:5] < 5'(PORTS)) begin
            case (mdio_header[4:0])
              5'd1:    mdio_data = {13'h0F2D, mdio_link[mdio_header[9:5]], 2'b01};
              5'd26:   mdio_data = mdio_setup[mdio_header[9:5]];
              default: mdio_data = 16'h0;
            endcase
            mdio_state = 2;
          end else if (mdio_header[13:10] == 4'b0101 && mdio_header[9:5] < 5'(PORTS)) begin
            mdio_count = 18;
            mdio_state = 4;
          end else begin
            mdio_state = 0;
          end
        end
      end
      2: begin
        mdio_reads++;
        #20000 mdio_drive = 1'b1;
        mdio_value = 1'b0;
        mdio_count = 15;
        mdio_state = 3;
      end
      4: begin
        // turnaround and data of a write
        mdio_data = {mdio_data[14:0], phy_mdio};
        mdio_count--;
        if (mdio_count == 0) begin
          mdio_writes++;
          if (mdio_header[4:0] == 5'd26) mdio_setup[mdio_header[9:5]] = mdio_data;
          mdio_state = 0;
        end
      end
      default: begin
        if (mdio_count < 0) begin
          #20000 mdio_drive = 1'b0;
          mdio_state = 0;
        end else begin
          #20000 mdio_value = mdio_data[mdio_count];
          mdio_count--;
        end
      end
    endcase
  end

  always #20000 osc_25m = ~osc_25m;
  always #8333 usb_clkout = ~usb_clkout;

  typedef byte unsigned bytes_t[$];

  // --------------------------------------------------------------------------
  // USB FIFO bridge: commands to the device, replies to the host
  // --------------------------------------------------------------------------
  // The bridge outputs change 5 ns after the clock edge, so the device
  // samples the previous value at the edge.
  bytes_t     usb_to_device;
  bytes_t     usb_to_host;
  logic       usb_drive = 1'b0;
  logic [7:0] usb_drive_data = 8'h00;

  assign usb_data = usb_drive ? usb_drive_data : 8'hzz;

  always @(posedge usb_clkout) begin
    if (!usb_rxf_n && !usb_rd_n && !usb_oe_n && usb_to_device.size() != 0) void'(usb_to_device.pop_front());
    if (!usb_wr_n && !usb_txe_n) usb_to_host.push_back(usb_data);
    #5000;
    usb_rxf_n      <= usb_to_device.size() == 0;
    usb_txe_n      <= 1'b0;
    usb_drive      <= !usb_oe_n;
    usb_drive_data <= usb_to_device.size() != 0 ? usb_to_device[0] : 8'h00;
  end

  int errors = 0;

  task automatic check(bit condition, string what);
    if (!condition) begin
      $display("ERROR at %0t: %s", $realtime, what);
      errors++;
    end
  endtask

  function automatic logic [31:0] reference_fcs(bytes_t frame);
    logic [31:0] value = 32'hFFFF_FFFF;
    logic [31:0] result;
    foreach (frame[i])
      for (int b = 0; b < 8; b++) begin
        logic feedback = value[31] ^ frame[i][b];
        value = {value[30:0], 1'b0};
        if (feedback) value ^= 32'h04C1_1DB7;
      end
    for (int b = 0; b < 32; b++) result[b] = ~value[31-b];
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // PHY models: RXC within 100 ppm, in-band status between frames
  // --------------------------------------------------------------------------
  bytes_t send_queue [PORTS][$];
  logic [PORTS-1:0] stopped = '0;

  for (genvar p = 0; p < PORTS; p++) begin : g_phy
    realtime half = 4000.0 * (1.0 + (p - 3.5) * 20.0e-6);

    always begin
      #(half);
      if (!stopped[p]) rgmii_rxc[p] = ~rgmii_rxc[p];
    end

    task automatic cycle(logic [7:0] data, logic dv);
      @(negedge rgmii_rxc[p]);
      #(half / 2);
      rgmii_rxd[4*p +: 4] = data[3:0];
      rgmii_rx_ctl[p]     = dv;
      @(posedge rgmii_rxc[p]);
      #(half / 2);
      rgmii_rxd[4*p +: 4] = data[7:4];
      rgmii_rx_ctl[p]     = dv;
    endtask

    initial begin
      bytes_t frame;
      logic [31:0] fcs;
      forever begin
        if (send_queue[p].size() == 0) begin
          cycle(8'hDD, 1'b0);
        end else begin
          frame = send_queue[p].pop_front();
          fcs = reference_fcs(frame);
          for (int i = 0; i < 4; i++) frame.push_back(fcs[8*i +: 8]);
          repeat (7) cycle(8'h55, 1'b1);
          cycle(8'hD5, 1'b1);
          foreach (frame[i]) cycle(frame[i], 1'b1);
          repeat (12) cycle(8'hDD, 1'b0);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Transmit capture on every port
  // --------------------------------------------------------------------------
  int tx_frames [PORTS];
  int tx_bad [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_capture
    logic [3:0] low;
    logic       ctl;
    bytes_t     bytes;

    initial begin
      tx_frames[p] = 0;
      tx_bad[p] = 0;
    end

    always @(posedge rgmii_txc[p]) begin
      low <= rgmii_txd[4*p +: 4];
      ctl <= rgmii_tx_ctl[p];
    end

    always @(negedge rgmii_txc[p]) begin
      if (ctl) begin
        bytes.push_back({rgmii_txd[4*p +: 4], low});
      end else if (bytes.size() > 0) begin
        automatic bytes_t body;
        automatic logic [31:0] fcs;
        for (int i = 8; i < bytes.size() - 4; i++) body.push_back(bytes[i]);
        fcs = reference_fcs(body);
        if (bytes[7] == 8'hD5 && {bytes[$], bytes[$-1], bytes[$-2], bytes[$-3]} == fcs) tx_frames[p]++;
        else tx_bad[p]++;
        $display("%0t: port %0d sent a frame of %0d bytes", $realtime, p, body.size());
        bytes.delete();
      end
    end
  end

  // --------------------------------------------------------------------------
  // Request frame: Ethernet, IPv4, UDP to port 7000, RPC request
  // --------------------------------------------------------------------------
  function automatic bytes_t request_frame(logic [63:0] key);
    bytes_t f;
    logic [15:0] words [10];
    logic [31:0] sum = 0;
    f = '{8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h01,  8'h02, 8'h00, 8'h00, 8'h00, 8'h10, 8'h00,
          8'h08, 8'h00};
    words = '{16'h4500, 16'd44, 16'h0000, 16'h0000, 16'h4011, 16'h0000,
              16'h0A00, 16'h0001, 16'h0A00, 16'h00FE};
    foreach (words[i]) sum += words[i];
    sum = (sum & 32'hFFFF) + (sum >> 16);
    words[5] = ~sum[15:0];
    foreach (words[i]) begin
      f.push_back(words[i][15:8]);
      f.push_back(words[i][7:0]);
    end
    f = {f, 8'hC0, 8'h00, 8'h1B, 8'h58, 8'h00, 8'd24, 8'h00, 8'h00};
    f = {f, 8'h11, 8'h00, 8'h00, 8'h00};
    for (int i = 7; i >= 0; i--) f.push_back(key[8*i +: 8]);
    f = {f, 8'h00, 8'h00, 8'h00, 8'h01, 8'h00, 8'h00};
    return f;
  endfunction

  // --------------------------------------------------------------------------
  // Register access through the host port
  // --------------------------------------------------------------------------
  byte unsigned host_sequence = 8'd0;

  // Returns the reply's status byte and its first four payload bytes, or
  // status 255 when no well-formed reply arrives within 100 us.
  task automatic host_command(input byte unsigned opcode, input bytes_t payload, output byte unsigned status,
                              output logic [31:0] data);
    int unsigned length;
    int          waited;
    host_sequence++;
    status = 8'hFF;
    data = '0;
    usb_to_host.delete();
    usb_to_device = {usb_to_device, 8'hA5, opcode, host_sequence, 8'(payload.size()), payload};
    for (waited = 0; usb_to_host.size() < 8 && waited < 1000; waited++) #100_000;
    if (usb_to_host.size() < 8) return;
    length = {usb_to_host[7], usb_to_host[6], usb_to_host[5], usb_to_host[4]};
    if (usb_to_host[0] != 8'h5A || usb_to_host[1] != opcode || usb_to_host[2] != host_sequence || length > 4)
      return;
    for (; usb_to_host.size() < 8 + length && waited < 1000; waited++) #100_000;
    if (usb_to_host.size() != 8 + length) return;
    status = usb_to_host[3];
    for (int i = 0; i < int'(length); i++) data[8*i +: 8] = usb_to_host[8 + i];
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] value);
    byte unsigned status;
    logic [31:0]  ignored;
    host_command(8'h02, '{address[7:0], address[15:8], value[7:0], value[15:8], value[23:16], value[31:24]},
                 status, ignored);
    check(status == 0, $sformatf("register write %h of %h: status %0d", address, value, status));
  endtask

  // The register must read as expected.
  task automatic reg_expect(logic [15:0] address, logic [31:0] expected, string name);
    byte unsigned status;
    logic [31:0]  value;
    host_command(8'h01, '{address[7:0], address[15:8]}, status, value);
    check(status == 0 && value == expected, $sformatf("%s (%h) reads %h status %0d, expected %h", name, address,
                                                      value, status, expected));
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  int sent_total;

  function automatic int forwarded();
    int total = 0;
    for (int p = 0; p < PORTS; p++) total += tx_frames[p];
    return total;
  endfunction

  // four requests from ports 0, 2, 4 and 6, which must all be forwarded
  task automatic send_requests(int round, string when);
    int start_count = forwarded();
    for (int k = 0; k < 4; k++) send_queue[2*k].push_back(request_frame(64'h1234_5678_0000_0000 + 16 * round + k));
    #30_000_000;
    check(forwarded() - start_count == 4, $sformatf("%0d of 4 requests forwarded %s", forwarded() - start_count, when));
  endtask

  // soft reset pulse as the register file gives it, by SOFT_RESET bit
  task automatic pulse_soft(int bit_index);
    @(posedge dut.clk_sys);
    if (bit_index == 0)       force `SOFT_RESET_ENGINE = 1'b1;
    else if (bit_index == 16) force `SOFT_RESET_SYS = 1'b1;
    else                      force `SOFT_RESET_RX = 8'(1 << (bit_index - 8));
    @(posedge dut.clk_sys);
    release `SOFT_RESET_ENGINE ;
    release `SOFT_RESET_SYS ;
    release `SOFT_RESET_RX ;
  endtask

  initial begin
    #1_000_000;
    rst_button_n = 1'b1;

    wait (led_link == 8'hFF);
    $display("%0t: all ports up", $realtime);
    wait (led_status[1]);
    $display("%0t: engine running", $realtime);
    check(phy_reset_n && sdram_cke, "PHY out of reset, SDRAM clock enabled");
    check(mdio_reads >= 16, $sformatf("%0d MDIO reads before the ports came up", mdio_reads));
    check(mdio_writes == 8, $sformatf("%0d MDIO writes before the ports came up", mdio_writes));
    for (int p = 0; p < PORTS; p++)
      check(mdio_setup[p] == 16'h0200, $sformatf("PHY %0d set-up register %h", p, mdio_setup[p]));

    send_requests(0, "after start");

    // weight, quota and session counts: the four requests were new
    // sessions, and a fifth from port 0 at its quota is still forwarded
    reg_expect(16'h0001, 32'h0002_0000, "VERSION");
    for (int p = 0; p < PORTS; p++) reg_expect(16'h05C8 + 16'(p), p % 2 == 0, $sformatf("SESSIONS[%0d]", p));
    reg_write(16'h0505, 32'h0000_0401);
    reg_write(16'h0506, 32'h0000_0001);
    reg_write(16'h05C0, 32'd1);
    reg_expect(16'h0505, 32'h0000_0401, "WORKER_CFG[5] with weight 4");
    reg_expect(16'h0506, 32'h0000_0101, "WORKER_CFG[6] written with weight 0");
    reg_expect(16'h05C0, 32'd1, "SESSION_QUOTA[0]");
    begin
      automatic int start_count = forwarded();
      send_queue[0].push_back(request_frame(64'h0A0A_0000_0000_0000));
      #30_000_000;
      check(forwarded() - start_count == 1, $sformatf("%0d of 1 request over the quota forwarded",
                                                      forwarded() - start_count));
    end
    reg_expect(16'h0424, 32'd1, "QUOTA_REFUSED[0]");
    reg_expect(16'h0426, 32'd0, "QUOTA_REFUSED[2]");
    reg_expect(16'h05C8, 32'd1, "SESSIONS[0] at its quota");
    reg_write(16'h05C0, 32'd32767);
    reg_write(16'h0505, 32'h0000_0001);

    // engine soft reset in mid-traffic
    for (int k = 0; k < 8; k++) send_queue[k].push_back(request_frame(64'hE000 + k));
    #200_000;
    pulse_soft(0);
    wait (!led_status[1]);
    wait (led_status[1]);
    $display("%0t: engine running again", $realtime);
    #10_000_000;
    send_requests(1, "after an engine reset");

    // clk_sys soft reset in mid-traffic
    for (int k = 0; k < 8; k++) send_queue[k].push_back(request_frame(64'h5000 + k));
    #200_000;
    pulse_soft(16);
    #1_000_000;
    wait (led_link == 8'hFF);
    #10_000_000;
    send_requests(2, "after a clk_sys reset");

    // RXC of port 2 stops for 100 us in mid-frame
    send_queue[2].push_back(request_frame(64'hC200));
    #300_000;
    stopped[2] = 1'b1;
    #20_000_000;
    check(!led_link[2] && led_link[1] && led_link[3], "only port 2 down while its RXC is stopped");
    #80_000_000;
    stopped[2] = 1'b0;
    wait (led_link == 8'hFF);
    #10_000_000;
    send_requests(3, "after RXC of port 2 returned");

    // PHY 5 reports link down over MDIO
    mdio_link[5] = 1'b0;
    #450_000_000;
    check(!led_link[5] && led_link[4] && led_link[6], "only port 5 down while its PHY reports no link");
    mdio_link[5] = 1'b1;
    wait (led_link == 8'hFF);
    $display("%0t: port 5 up again", $realtime);

    // receive soft reset of port 3
    pulse_soft(8 + 3);
    #2_000_000;
    wait (led_link == 8'hFF);
    #10_000_000;
    send_requests(4, "after a port 3 reset");

    for (int p = 0; p < PORTS; p++)
      check(tx_bad[p] == 0, $sformatf("port %0d sent %0d frames with a bad FCS", p, tx_bad[p]));
    sent_total = 0;
    for (int p = 0; p < PORTS; p++) sent_total += tx_frames[p];

    $display("top_smoke_tb: forwarded %0d, errors %0d", sent_total, errors);
    if (errors != 0) begin
      $display("FAIL");
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #2_000_000_000;
    $display("FAIL: timeout, led_link %b, led_status %b", led_link, led_status);
    $fatal(1);
  end

endmodule

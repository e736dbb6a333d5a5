// ============================================================================
// register_file_tb.sv : register file requests in consecutive cycles
// ============================================================================

`timescale 1ps/1ps

module register_file_tb;

  import rpc_pkg::*;

  // Cycles from the reg_valid cycle to reg_done, as the host bridge sees them
  localparam longint LATENCY = 6;

  // --------------------------------------------------------------------------
  // Clock, reset and device under test
  // --------------------------------------------------------------------------
  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #4000 clk = ~clk;

  logic        reg_valid      = 1'b0;
  logic        reg_write      = 1'b0;
  logic [15:0] reg_addr       = '0;
  logic [31:0] reg_wdata      = '0;
  logic        reg_done;
  logic [31:0] reg_rdata;
  logic        host_error     = 1'b0;
  logic        host_timeout   = 1'b0;
  logic [7:0]  port_up        = '0;
  logic        pll_locked     = 1'b0;
  logic        engine_running = 1'b0;
  logic [15:0] rpc_udp_port;
  logic [47:0] switch_mac;
  logic        soft_reset_engine;
  logic        soft_reset_sdram;
  logic        soft_reset_usb;
  logic [7:0]  soft_reset_rx;
  logic        soft_reset_sys;
  logic [15:0] cfg_addr;
  logic        cfg_wr;
  logic [31:0] cfg_wdata;
  logic        cfg_rd;
  logic [31:0] cfg_rdata;
  logic        counter_request;
  logic [6:0]  counter_index;
  logic        counter_done   = 1'b0;
  logic [31:0] counter_data   = '0;
  logic        trace_request;
  logic        trace_write;
  logic [3:0]  trace_index;
  logic [31:0] trace_wdata;
  logic        trace_done     = 1'b0;
  logic [31:0] trace_data     = '0;

  register_file dut (.*);

  // A bus read returns its address three cycles after cfg_rd, as the blocks
  // do: their bus stage, their decode and their read data register
  logic [15:0] bus_addr_q [3];

  always_ff @(posedge clk) begin
    bus_addr_q[0] <= cfg_addr;
    bus_addr_q[1] <= bus_addr_q[0];
    bus_addr_q[2] <= bus_addr_q[1];
  end

  assign cfg_rdata = {16'hB000, bus_addr_q[2]};

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  int errors = 0;
  int checks = 0;

  task automatic check(input logic condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) $display("%t  ERROR %s", $time, message);
    end
  endtask

  // Expected answers in issue order, each with the cycle it is due
  logic [31:0] expected_data [$];
  longint      expected_cycle [$];
  longint      cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk) begin
    if (rst_n && reg_done) begin
      if (expected_data.size() == 0) begin
        check(1'b0, "reg_done with no request outstanding");
      end else begin
        check(cycle == expected_cycle[0],
              $sformatf("reg_done in cycle %0d, due in %0d", cycle, expected_cycle[0]));
        check(reg_rdata == expected_data[0],
              $sformatf("read data %08h, expected %08h", reg_rdata, expected_data[0]));
        void'(expected_data.pop_front());
        void'(expected_cycle.pop_front());
      end
    end
  end

  // One request per call, in the cycle after the previous one
  task automatic request(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                         input logic [31:0] answer);
    reg_valid = 1'b1;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = wdata;
    expected_data.push_back(write ? 32'd0 : answer);
    expected_cycle.push_back(cycle + LATENCY);
    @(posedge clk);
    #1;
  endtask

  task automatic idle(input int cycles);
    reg_valid = 1'b0;
    reg_write = 1'b0;
    reg_addr  = 16'hFFFF;
    reg_wdata = 32'hDEAD_BEEF;
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  // The soft reset pulse of one write lasts exactly one cycle
  int soft_reset_cycles = 0;

  always @(posedge clk) if (soft_reset_usb) soft_reset_cycles <= soft_reset_cycles + 1;

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (2) @(posedge clk);
    #1;

    // writes and reads in consecutive cycles
    request(1'b1, 16'h0002, 32'h1234_5678, '0);
    request(1'b0, 16'h0002, '0, 32'h1234_5678);
    request(1'b1, 16'h0004, 32'h0000_1F90, '0);
    request(1'b0, 16'h0000, '0, 32'h5250_5357);
    request(1'b0, 16'h0004, '0, 32'h0000_1F90);
    request(1'b0, 16'h0001, '0, 32'h0002_0000);
    request(1'b0, 16'h0100, '0, 32'hB000_0100);
    request(1'b0, 16'h0002, '0, 32'h1234_5678);
    request(1'b0, 16'h0006, '0, 32'h0000_0001);
    request(1'b0, 16'h0005, '0, 32'h0000_0200);
    request(1'b0, 16'h0009, '0, 32'h0000_0000);
    request(1'b0, 16'h0002, '0, 32'h1234_5678);
    idle(8);
    check(expected_data.size() == 0, "answers missing after the burst");
    check(rpc_udp_port == 16'h1F90, "UDP port not written");

    // status levels, held long enough to pass the local registers
    port_up        = 8'hA5;
    pll_locked     = 1'b1;
    engine_running = 1'b1;
    idle(3);
    request(1'b0, 16'h0007, '0, 32'h0000_03A5);
    request(1'b0, 16'h0000, '0, 32'h5250_5357);
    request(1'b0, 16'h0007, '0, 32'h0000_03A5);
    idle(8);

    // an address outside the global block reads zero
    request(1'b0, 16'h0012, '0, 32'hB000_0012);
    request(1'b0, 16'h0802, '0, 32'h0000_0000);
    request(1'b0, 16'h0003, '0, 32'h0000_0000);
    idle(8);

    // soft reset of the USB domain
    request(1'b1, 16'h0003, 32'h0000_0004, '0);
    request(1'b0, 16'h0002, '0, 32'h1234_5678);
    idle(8);
    check(soft_reset_cycles == 1, $sformatf("soft_reset_usb high for %0d cycles", soft_reset_cycles));
    check(expected_data.size() == 0, "answers missing at the end");

    $display("register_file_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) $display("register_file_tb: PASS");
    else             $display("register_file_tb: FAIL");
    $finish;
  end

endmodule

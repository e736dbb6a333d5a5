// ============================================================================
// rewriter_tb.sv : header_rewriter edits against a full recomputation
// ============================================================================

module rewriter_tb;
  import rpc_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  logic         in_valid;
  logic [127:0] in_data;
  logic [15:0]  in_side;
  logic [6:0]   in_row;
  logic         in_request;
  logic         in_source;
  route_tag_t   in_tag;
  logic [47:0]  switch_mac;
  logic [47:0]  worker_mac;
  logic [31:0]  worker_ip;
  logic [15:0]  worker_ip_sum;
  logic [15:0]  worker_udp_port;
  logic         out_valid;
  logic [127:0] out_data;
  logic [15:0]  out_side;
  logic [6:0]   out_info;

  header_rewriter #(.INFO_BITS(7)) dut (
    .clk, .rst_n,
    .in_valid, .in_data, .in_side, .in_row, .in_request, .in_source, .in_tag,
    .in_info (in_row),
    .switch_mac, .worker_mac, .worker_ip, .worker_ip_sum, .worker_udp_port,
    .out_valid, .out_data, .out_side, .out_info
  );

  // --------------------------------------------------------------------------
  // Reference arithmetic
  // --------------------------------------------------------------------------
  function automatic logic [15:0] ones_add(logic [15:0] a, logic [15:0] b);
    logic [16:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[15:0] + 16'(sum[16]);
  endfunction

  // full header checksum over bytes 14 to 33, checksum field taken as zero
  function automatic logic [15:0] header_checksum(logic [7:0] frame [48]);
    logic [31:0] sum;
    sum = 0;
    for (int i = 14; i < 34; i += 2)
      if (i != 24)
        sum += {16'd0, frame[i], frame[i+1]};
    while (sum[31:16] != 0)
      sum = {16'd0, sum[15:0]} + {16'd0, sum[31:16]};
    return ~sum[15:0];
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  logic [7:0] frame    [48];
  logic [7:0] expected [48];
  logic [7:0] result   [48];
  int         failures = 0;
  int         checks   = 0;
  int         seed     = 1;

  task automatic run_frame(input int mode);
    logic [15:0] partial;
    logic [15:0] sum;
    route_tag_t  tag;
    int          row_out;

    // random IPv4/UDP/RPC header with a correct checksum
    for (int i = 0; i < 48; i++) frame[i] = 8'($urandom);
    frame[12] = 8'h08; frame[13] = 8'h00; frame[14] = 8'h45;
    frame[20] = 8'h00; frame[21] = 8'h00; frame[23] = 8'd17;
    if (mode == 3) begin
      // extremes of the one's complement sum
      for (int i = 15; i < 34; i++) frame[i] = ($urandom % 2) ? 8'hff : 8'h00;
      frame[20] = 8'h00; frame[21] = 8'h00; frame[23] = 8'd17;
    end
    sum = header_checksum(frame);
    frame[24] = sum[15:8];
    frame[25] = sum[7:0];

    switch_mac      = {16'($urandom), 32'($urandom)};
    worker_mac      = {16'($urandom), 32'($urandom)};
    worker_ip       = (mode == 3) ? (($urandom % 2) ? 32'hffff_ffff : 32'h0000_0000) : $urandom;
    worker_udp_port = 16'($urandom);
    worker_ip_sum   = ones_add(worker_ip[31:16], worker_ip[15:0]);
    tag             = route_tag_t'(16'($urandom));

    partial = ~{frame[24], frame[25]};
    partial = ones_add(partial, ~{frame[30], frame[31]});
    partial = ones_add(partial, ~{frame[32], frame[33]});

    // expected frame
    for (int i = 0; i < 48; i++) expected[i] = frame[i];
    if (mode != 2) begin
      for (int i = 0; i < 6; i++) expected[6 + i] = switch_mac[47 - 8*i -: 8];
    end
    if (mode == 0 || mode == 3) begin
      for (int i = 0; i < 6; i++) expected[i] = worker_mac[47 - 8*i -: 8];
      for (int i = 0; i < 4; i++) expected[30 + i] = worker_ip[31 - 8*i -: 8];
      expected[36] = worker_udp_port[15:8];
      expected[37] = worker_udp_port[7:0];
      expected[40] = 8'h00;
      expected[41] = 8'h00;
      expected[44] = tag[15:8];
      expected[45] = tag[7:0];
      sum = header_checksum(expected);
      expected[24] = sum[15:8];
      expected[25] = sum[7:0];
    end

    // three rows through the pipeline
    row_out = 0;
    for (int row = 0; row < 6; row++) begin
      @(negedge clk);
      in_valid   = row < 3;
      in_row     = 7'(row);
      in_request = mode == 0 || mode == 3;
      in_source  = mode == 1;
      in_tag     = tag;
      in_side    = (row == 1) ? partial : 16'($urandom);
      for (int i = 0; i < 16; i++) in_data[8*i +: 8] = (row < 3) ? frame[16*row + i] : 8'h00;
      @(posedge clk);
      #1;
      if (out_valid) begin
        for (int i = 0; i < 16; i++) result[16*row_out + i] = out_data[8*i +: 8];
        row_out++;
      end
    end
    @(negedge clk);
    in_valid = 1'b0;

    checks++;
    if (row_out != 3) begin
      failures++;
      $display("mode %0d: %0d rows returned", mode, row_out);
    end else begin
      for (int i = 0; i < 48; i++)
        if (result[i] !== expected[i]) begin
          failures++;
          $display("mode %0d byte %0d: got %02x expected %02x", mode, i, result[i], expected[i]);
          break;
        end
      if (mode == 0 && header_checksum(result) != {result[24], result[25]}) begin
        failures++;
        $display("mode 0: output checksum does not verify");
      end
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    in_valid = 1'b0;
    in_data = '0; in_side = '0; in_row = '0; in_request = 1'b0; in_source = 1'b0; in_tag = '0;
    switch_mac = '0; worker_mac = '0; worker_ip = '0; worker_ip_sum = '0; worker_udp_port = '0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    // requests, responses, other frames, then all-ones and all-zero headers
    for (int n = 0; n < 2000; n++) run_frame(0);
    for (int n = 0; n < 200; n++)  run_frame(1);
    for (int n = 0; n < 200; n++)  run_frame(2);
    for (int n = 0; n < 500; n++)  run_frame(3);

    $display("rewriter: %0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

endmodule

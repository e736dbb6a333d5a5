// ============================================================================
// em_dpi_smoke.sv : Verilator build and call check of the model DPI
// ============================================================================

module em_dpi_smoke;

  import "DPI-C" function chandle em_new();
  import "DPI-C" function void    em_free(input chandle h);
  import "DPI-C" function void em_cycle(input chandle h,
      input bit rst_pin_n, input bit rst_n,
      input bit op_valid, input bit [93:0] op,
      input bit hreq_valid, input bit [118:0] hreq,
      input bit [7:0] port_up, input bit [7:0] port_overload,
      input bit decision_space,
      output bit op_ready, output bit hreq_ready, output bit running,
      output bit dec_valid, output bit [34:0] dec,
      output bit hrsp_valid, output bit [107:0] hrsp,
      output bit trace_valid, output bit [63:0] trace);
  import "DPI-C" function void em_row(input chandle h, input int way, input int row,
      output bit [107:0] word);
  import "DPI-C" function void em_stash(input chandle h, input int slot,
      output bit [99:0] entry, output bit next_way, output bit [3:0] kick, output bit busy);
  import "DPI-C" function void em_flip(input chandle h, input int way, input int row,
      input int bit_index);
  import "DPI-C" function int unsigned em_reg(input chandle h, input int addr);
  import "DPI-C" function longint unsigned em_key(input longint unsigned seed,
      input longint unsigned index);
  import "DPI-C" function void em_encode(input bit [99:0] data, output bit [107:0] word);
  import "DPI-C" function int  em_hash(input chandle h, input int way, input longint unsigned key);

  chandle     h;
  bit         rst_n;
  bit         op_valid, hreq_valid;
  bit [93:0]  op;
  bit [118:0] hreq;
  bit         op_ready, hreq_ready, running, dec_valid, hrsp_valid, trace_valid;
  bit [34:0]  dec;
  bit [107:0] hrsp;
  bit [63:0]  trace;
  int         cycle;
  int         passed;
  int         failed;

  task automatic expect_true(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  task automatic tick();
    em_cycle(h, rst_n, rst_n, op_valid, op, hreq_valid, hreq, 8'hFF, 8'h00, 1'b1,
             op_ready, hreq_ready, running, dec_valid, dec, hrsp_valid, hrsp, trace_valid, trace);
    if (op_ready && op_valid) op_valid = 1'b0;
    if (hreq_ready && hreq_valid) hreq_valid = 1'b0;
    cycle++;
  endtask

  initial begin
    bit [107:0] word;
    bit [99:0]  entry;
    bit         next_way, busy;
    bit [3:0]   kick;
    longint unsigned key;
    int         row;
    bit         restart_seen;
    bit         decided;
    bit         answered;
    bit [5:0]   worker;

    h = em_new();

    // Encode, key and hash
    em_encode(100'h1, word);
    expect_true(word == {8'h83, 100'h1}, "em_encode known answer");
    expect_true(em_key(64'd1, 64'd0) == 64'h910A2DEC89025CC1, "em_key known answer");
    expect_true(em_hash(h, 0, 64'h0123456789ABCDEF) == 2582, "em_hash way 0");
    expect_true(em_hash(h, 1, 64'h0123456789ABCDEF) == 3395, "em_hash way 1");

    // Pin reset and initialization pass
    rst_n = 1'b0;
    tick();
    rst_n = 1'b1;
    cycle = 0;
    restart_seen = 1'b0;
    while (cycle <= 8192) begin
      tick();
      if (trace_valid) restart_seen = (cycle - 1 == 8192) && trace == 64'h0000_0050_0000_0000;
    end
    expect_true(restart_seen, "restart record in cycle 8192");
    expect_true(running, "running from frame 0");
    expect_true(em_reg(h, 32'h0400) == 32'h454E4731, "ENGINE_ID");

    // One request, decided seven cycles after its slot 0
    while (cycle < 8192 + 64) tick();
    key = em_key(64'd1, 64'd5);
    op = {1'b0, key, 16'h0000, 3'd3, 10'd5};
    op_valid = 1'b1;
    decided = 1'b0;
    repeat (16) begin
      tick();
      if (dec_valid) decided = dec[34:25] == 10'd5 && dec[24] == 1'b0 && dec[23:22] == 2'd0
                               && dec[21:19] == 3'd0 && dec[18:16] == dec[8:6]
                               && dec[15:14] == 2'd0 && dec[13:12] == 2'd1 && dec[11:9] == 3'd0
                               && dec[2:0] == 3'd3;
      if (dec_valid) worker = dec[8:3];
    end
    expect_true(decided, "request decision fields");
    row = em_hash(h, 0, key);
    em_row(h, 0, row, word);
    expect_true(word[99] && word[98:35] == key && word[34:29] == worker, "stored entry in way 0");
    expect_true(em_reg(h, 32'h05CB) == 32'd1 && em_reg(h, 32'h05C3) == 32'd32767, "SESSIONS and SESSION_QUOTA of port 3");

    // Host register read of THRESHOLD
    hreq = {1'b0, 1'b0, 16'h0402, 100'h0, 1'b0};
    hreq_valid = 1'b1;
    answered = 1'b0;
    repeat (16) begin
      tick();
      if (hrsp_valid) answered = hrsp[39:8] == 32'd64 && hrsp[107:40] == '0 && hrsp[7:0] == '0;
    end
    expect_true(answered, "THRESHOLD read through the host port");

    // Error injection and stash audit
    em_flip(h, 0, row, 40);
    em_row(h, 0, row, word);
    expect_true(word[40] != key[5], "em_flip inverts the stored bit");
    em_stash(h, 0, entry, next_way, kick, busy);
    expect_true(entry == 100'h0 && !next_way && !busy && kick == 4'd0, "empty stash slot");

    em_free(h);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "model DPI smoke check failed");
    $finish;
  end

endmodule

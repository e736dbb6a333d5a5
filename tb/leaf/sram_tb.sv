// ============================================================================
// sram_tb.sv : sram_1r1w read latency, collisions and trace
// ============================================================================

module sram_tb #(
  parameter int OPERATIONS = 200000
);

  localparam int WIDTH = 108;
  localparam int DEPTH = 8192;
  localparam int ABITS = $clog2(DEPTH);

  logic             clk;
  logic             we = 1'b0;
  logic [ABITS-1:0] waddr = '0;
  logic [WIDTH-1:0] wdata = '0;
  logic             re = 1'b0;
  logic [ABITS-1:0] raddr = '0;
  logic [WIDTH-1:0] rdata;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  sram_1r1w #(.WIDTH(WIDTH), .DEPTH(DEPTH)) u_dut (.*);

  // --------------------------------------------------------------------------
  // Reference and checker
  // --------------------------------------------------------------------------
  // Rows never written are not compared, because the two views start with
  // different contents.
  logic [WIDTH-1:0] model [DEPTH];
  logic             known [DEPTH];
  logic             pending_valid [3];
  logic [WIDTH-1:0] pending_data [3];
  logic             pending_known [3];
  int               errors;
  int               compared;
  int               collisions;
  int               trace;
  string            trace_path;

  function automatic logic [WIDTH-1:0] random_word();
    return {$urandom(), $urandom(), $urandom(), 12'($urandom())};
  endfunction

  function automatic logic [ABITS-1:0] random_row();
    case ($urandom_range(7, 0))
      0:       return ABITS'($urandom_range(1055, 992));
      1:       return ABITS'($urandom_range(3, 0));
      2:       return ABITS'(DEPTH - 1 - $urandom_range(3, 0));
      3:       return ABITS'(1024 * $urandom_range(7, 0) + $urandom_range(1, 0));
      default: return ABITS'($urandom());
    endcase
  endfunction

  // One cycle of traffic. Inputs change just after the negative edge, and
  // the checker looks at rdata at the same point.
  task automatic step(input logic do_write, input logic [ABITS-1:0] write_row,
                      input logic [WIDTH-1:0] write_word, input logic do_read,
                      input logic [ABITS-1:0] read_row);
    @(negedge clk);
    #1;

    // read issued three cycles ago is due now
    if (pending_valid[0] && pending_known[0]) begin
      compared++;
      if (rdata !== pending_data[0]) begin
        errors++;
        if (errors <= 20) $display("FAIL read: rdata %h, expected %h", rdata, pending_data[0]);
      end
    end
    if (pending_valid[0] && trace != 0)
      $fwrite(trace, "%0d %h\n", pending_known[0], pending_known[0] ? rdata : '0);
    for (int i = 0; i < 2; i++) begin
      pending_valid[i] = pending_valid[i+1];
      pending_data[i]  = pending_data[i+1];
      pending_known[i] = pending_known[i+1];
    end

    we    = do_write;
    waddr = write_row;
    wdata = write_word;
    re    = do_read;
    raddr = read_row;

    // The array is read before a write of the same edge lands.
    pending_valid[2] = do_read;
    pending_data[2]  = model[read_row];
    pending_known[2] = known[read_row];
    if (do_read && do_write && read_row == write_row) collisions++;
    if (do_write) begin
      model[write_row] = write_word;
      known[write_row] = 1'b1;
    end
  endtask

  initial begin
    logic [ABITS-1:0] row;
    logic [WIDTH-1:0] word;

    errors     = 0;
    compared   = 0;
    collisions = 0;
    trace      = 0;
    for (int i = 0; i < DEPTH; i++) known[i] = 1'b0;
    for (int i = 0; i < 3; i++) pending_valid[i] = 1'b0;
    void'($urandom(32'd777));
    if ($value$plusargs("trace=%s", trace_path)) begin
      trace = $fopen(trace_path, "w");
      if (trace == 0) $fatal(1, "cannot open %s", trace_path);
    end

    // ------------------------------------------------------------------------
    // Random traffic with collisions
    // ------------------------------------------------------------------------
    for (int i = 0; i < OPERATIONS; i++) begin
      logic do_write;
      logic do_read;
      do_write = $urandom_range(2, 0) != 0;
      do_read  = $urandom_range(3, 0) != 0;
      row  = random_row();
      word = random_word();
      if ($urandom_range(15, 0) == 0) step(do_write, row, word, do_read, row);
      else                            step(do_write, row, word, do_read, random_row());
    end

    // ------------------------------------------------------------------------
    // Every row written, then read back in order
    // ------------------------------------------------------------------------
    for (int i = 0; i < DEPTH; i++) step(1'b1, ABITS'(i), random_word(), 1'b0, '0);
    for (int i = 0; i < DEPTH; i++) step(1'b0, '0, '0, 1'b1, ABITS'(i));
    repeat (4) step(1'b0, '0, '0, 1'b0, '0);
    if (trace != 0) $fclose(trace);
    trace = 0;

`ifndef SRAM_ECP5_VIEW
    // ------------------------------------------------------------------------
    // Hierarchical access to the behavioral array
    // ------------------------------------------------------------------------
    for (int i = 0; i < 64; i++) begin
      row  = random_row();
      word = random_word();
      @(negedge clk);
      u_dut.mem[row] = word;
      model[row]     = word;
      step(1'b0, '0, '0, 1'b1, row);
      repeat (2) step(1'b0, '0, '0, 1'b0, '0);
      step(1'b1, row, ~word, 1'b0, '0);
      @(negedge clk);
      compared++;
      if (u_dut.mem[row] !== ~word) begin
        errors++;
        $display("FAIL hierarchical read of row %0d", row);
      end
      model[row] = ~word;
    end
`endif

    $display("sram_tb: %0d reads compared, %0d same-row collisions", compared, collisions);
    if (compared < OPERATIONS / 4 || collisions == 0 || errors != 0)
      $fatal(1, "sram_tb: %0d failures", errors);
    $display("sram_tb: PASS");
    $finish;
  end

endmodule

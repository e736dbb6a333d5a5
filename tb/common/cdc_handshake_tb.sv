// ============================================================================
// cdc_handshake_tb.sv : handshake order and resets on two clocks
// ============================================================================

`timescale 1ps/1ps

module cdc_handshake_tb;

  localparam int WIDTH = 24;
  localparam int WORDS = 3000;

  logic src_clk = 1'b0;
  logic dst_clk = 1'b0;
  logic src_rst_n = 1'b0;
  logic dst_rst_n = 1'b0;

  logic             src_valid;
  logic [WIDTH-1:0] src_data;
  logic             src_ready;
  logic             dst_valid;
  logic [WIDTH-1:0] dst_data;
  logic             dst_ready;

  cdc_handshake #(.WIDTH(WIDTH)) dut (.*);

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // Source 125 MHz, destination drifting around 50 MHz.
  always #4000 src_clk = ~src_clk;

  int unsigned dst_half = 10000;
  always #(dst_half) dst_clk = ~dst_clk;
  always begin
    #700_000;
    dst_half = 9000 + ($urandom % 2500);
  end

  // The resets are low from time zero, which a two-state simulator does not
  // see as a falling edge, so a flop at a random start value is cleared only
  // at the first edge of its clock. Each side is watched from its second edge.
  bit src_clocked = 1'b0;
  bit dst_clocked = 1'b0;

  always @(posedge src_clk) src_clocked <= 1'b1;
  always @(posedge dst_clk) dst_clocked <= 1'b1;

  // --------------------------------------------------------------------------
  // Source: data is {epoch, sequence}
  // --------------------------------------------------------------------------
  logic [7:0]  src_epoch = 8'd0;
  logic [15:0] src_sequence = 16'd0;
  logic        src_in_reset = 1'b1;

  assign src_data = {src_epoch, src_sequence};

  always @(posedge src_clk) begin
    if (src_clocked && src_valid && src_ready) src_sequence <= src_sequence + 16'd1;
    if (!src_ready && !dut.src_side_rst_n && !src_in_reset) begin
      src_epoch    <= src_epoch + 8'd1;
      src_sequence <= 16'd0;
    end
    src_in_reset <= !dut.src_side_rst_n || !src_clocked;
    src_valid <= ($urandom % 100) >= 20;
  end

  // --------------------------------------------------------------------------
  // Destination and scoreboard
  // --------------------------------------------------------------------------
  logic [7:0]  expect_epoch = 8'hFF;
  logic [15:0] expect_sequence = 16'd0;
  bit          reset_since_word = 1'b1;
  int          received = 0;
  int          errors = 0;

  always @(posedge dst_clk) begin
    if (!dut.dst_side_rst_n) reset_since_word <= 1'b1;
    if (dst_clocked && dst_valid && dst_ready) begin
      received <= received + 1;
      if (reset_since_word) begin
        if (dst_data[23:16] == expect_epoch || dst_data[15:0] != 16'd0) begin
          $display("ERROR: word %h after reset, expected a new epoch from sequence 0", dst_data);
          errors++;
        end
        expect_epoch     <= dst_data[23:16];
        expect_sequence  <= 16'd1;
        reset_since_word <= 1'b0;
      end else begin
        if (dst_data != {expect_epoch, expect_sequence}) begin
          $display("ERROR: received %h, expected %h", dst_data, {expect_epoch, expect_sequence});
          errors++;
        end
        expect_sequence <= expect_sequence + 16'd1;
      end
    end
    dst_ready <= ($urandom % 100) >= 40;
  end

  // A side closes at once on its own reset, and by its fourth edge after the
  // other side's reset asserts.
  localparam int OTHER_EDGES = 4;

  int src_other_edges = 0;
  int dst_other_edges = 0;

  always @(posedge src_clk) begin
    src_other_edges <= dst_rst_n ? 0 : src_other_edges + 1;
    if (src_clocked && (!src_rst_n || (!dst_rst_n && src_other_edges >= OTHER_EDGES)) && src_ready) begin
      $display("ERROR at %0t: src_ready high during reset", $time);
      errors++;
    end
  end

  always @(posedge dst_clk) begin
    dst_other_edges <= src_rst_n ? 0 : dst_other_edges + 1;
    if (dst_clocked && (!dst_rst_n || (!src_rst_n && dst_other_edges >= OTHER_EDGES)) && dst_valid) begin
      $display("ERROR at %0t: dst_valid high during reset", $time);
      errors++;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  task automatic run_words(int count);
    int target = received + count;
    while (received < target) @(posedge dst_clk);
  endtask

  initial begin
    #30_000;
    src_rst_n = 1'b1;
    dst_rst_n = 1'b1;
    run_words(WORDS / 3);

    // destination reset alone
    #3000;
    dst_rst_n = 1'b0;
    #95_000;
    dst_rst_n = 1'b1;
    run_words(WORDS / 3);

    // source reset alone, one cycle
    @(posedge src_clk);
    #1000;
    src_rst_n = 1'b0;
    @(posedge src_clk);
    #1000;
    src_rst_n = 1'b1;
    run_words(WORDS / 3);

    $display("cdc_handshake_tb: sent epochs %0d, received %0d, errors %0d", src_epoch, received, errors);
    if (errors != 0 || src_epoch != 8'd2 || received < WORDS - 2) begin
      $display("FAIL");
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #2_000_000_000;
    $display("FAIL: timeout");
    $fatal(1);
  end

endmodule

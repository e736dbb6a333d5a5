// ============================================================================
// cdc_async_fifo_tb.sv : FIFO order, stalls and resets on two clocks
// ============================================================================

`timescale 1ps/1ps

module cdc_async_fifo_tb #(
  parameter int ADDR_BITS = 4,
  parameter bit BLOCK_RAM = 1'b0,
  parameter bit RAM_STAGE = 1'b0,
  parameter int WORDS     = 20000
);

  localparam int WIDTH = 24;

  logic wr_clk = 1'b0;
  logic rd_clk = 1'b0;
  logic wr_rst_n = 1'b0;
  logic rd_rst_n = 1'b0;

  logic             wr_valid;
  logic [WIDTH-1:0] wr_data;
  logic             wr_ready;
  logic             wr_active;
  logic [ADDR_BITS:0] wr_level;
  logic             rd_valid;
  logic [WIDTH-1:0] rd_data;
  logic             rd_ready;
  logic             rd_active;

  cdc_async_fifo #(.WIDTH(WIDTH), .ADDR_BITS(ADDR_BITS), .BLOCK_RAM(BLOCK_RAM), .RAM_STAGE(RAM_STAGE)) dut (.*);

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // Write clock 125 MHz. Read clock drifts between 96 and 131 MHz.
  always #4000 wr_clk = ~wr_clk;

  int unsigned rd_half = 5200;
  always begin
    #(rd_half) rd_clk = ~rd_clk;
  end
  always begin
    #1_000_000;
    rd_half = 3800 + ($urandom % 1400);
  end

  // The resets are low from time zero, which a two-state simulator does not
  // see as a falling edge, so a flop at a random start value is cleared only
  // at the first edge of its clock. Each side is watched from its second edge.
  bit wr_clocked = 1'b0;
  bit rd_clocked = 1'b0;

  always @(posedge wr_clk) wr_clocked <= 1'b1;
  always @(posedge rd_clk) rd_clocked <= 1'b1;

  // --------------------------------------------------------------------------
  // Writer: data is {epoch, sequence}
  // --------------------------------------------------------------------------
  logic [7:0]  wr_epoch = 8'd0;
  logic [15:0] wr_sequence = 16'd0;
  int          written = 0;
  int unsigned wr_stall_percent = 30;
  logic        wr_active_seen = 1'b0;

  assign wr_data = {wr_epoch, wr_sequence};

  always @(posedge wr_clk) begin
    if (wr_clocked && wr_valid && wr_ready) begin
      wr_sequence <= wr_sequence + 16'd1;
      written     <= written + 1;
    end
    if (!wr_active && wr_active_seen) begin
      wr_epoch    <= wr_epoch + 8'd1;
      wr_sequence <= 16'd0;
    end
    wr_active_seen <= wr_active && wr_clocked;
    wr_valid <= ($urandom % 100) >= wr_stall_percent;
  end

  // --------------------------------------------------------------------------
  // Reader and scoreboard
  // --------------------------------------------------------------------------
  logic [7:0]  expect_epoch = 8'hFF;
  logic [15:0] expect_sequence = 16'd0;
  bit          reset_since_word = 1'b0;
  int          received = 0;
  int          errors = 0;
  int unsigned rd_stall_percent = 30;

  always @(posedge rd_clk) begin
    if (!rd_active) reset_since_word <= 1'b1;
    if (rd_clocked && rd_valid && rd_ready) begin
      received <= received + 1;
      if (reset_since_word) begin
        if (rd_data[23:16] == expect_epoch || rd_data[15:0] != 16'd0) begin
          $display("ERROR: word %h after reset, expected a new epoch from sequence 0", rd_data);
          errors++;
        end
        expect_epoch    <= rd_data[23:16];
        expect_sequence <= 16'd1;
        reset_since_word <= 1'b0;
      end else begin
        if (rd_data != {expect_epoch, expect_sequence}) begin
          $display("ERROR: read %h, expected %h", rd_data, {expect_epoch, expect_sequence});
          errors++;
        end
        expect_sequence <= expect_sequence + 16'd1;
      end
    end
    rd_ready <= ($urandom % 100) >= rd_stall_percent;
  end

  // --------------------------------------------------------------------------
  // Reset rule: nothing moves while either side is in reset
  // --------------------------------------------------------------------------
  // A side closes at once on its own reset, and by its fourth edge after the
  // other side's reset asserts (two synchronizer stages, the release stage
  // and one edge for a metastable first stage).
  localparam int OTHER_EDGES = 4;

  int wr_other_edges = 0;
  int rd_other_edges = 0;

  always @(posedge wr_clk) begin
    wr_other_edges <= rd_rst_n ? 0 : wr_other_edges + 1;
    if (wr_clocked && (!wr_rst_n || (!rd_rst_n && wr_other_edges >= OTHER_EDGES)) && wr_ready) begin
      $display("ERROR at %0t: wr_ready high during reset", $time);
      errors++;
    end
  end

  always @(posedge rd_clk) begin
    rd_other_edges <= wr_rst_n ? 0 : rd_other_edges + 1;
    if (rd_clocked && (!rd_rst_n || (!wr_rst_n && rd_other_edges >= OTHER_EDGES)) && rd_valid) begin
      $display("ERROR at %0t: rd_valid high during reset", $time);
      errors++;
    end
  end

  // --------------------------------------------------------------------------
  // Level bounds and coverage of full
  // --------------------------------------------------------------------------
  int full_cycles = 0;

  always @(posedge wr_clk) begin
    if (wr_clocked && wr_level > (ADDR_BITS+1)'(1 << ADDR_BITS)) begin
      $display("ERROR at %0t: wr_level %0d above depth", $time, wr_level);
      errors++;
    end
    if (wr_active && !wr_ready) full_cycles++;
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  task automatic run_words(int count);
    int target = received + count;
    while (received < target) @(posedge rd_clk);
  endtask

  initial begin
    wr_valid = 1'b0;
    rd_ready = 1'b0;
    #50_000;
    wr_rst_n = 1'b1;
    #23_000;
    rd_rst_n = 1'b1;

    // balanced, then a slow reader (fills), then a slow writer (empties)
    run_words(WORDS / 4);
    rd_stall_percent = 90;
    run_words(WORDS / 8);
    rd_stall_percent = 10;
    wr_stall_percent = 90;
    run_words(WORDS / 8);
    wr_stall_percent = 30;
    rd_stall_percent = 30;

    // read side reset alone in mid-traffic
    run_words(100);
    @(posedge rd_clk);
    #1000;
    rd_rst_n = 1'b0;
    #200_000;
    @(posedge rd_clk);
    #1000;
    rd_rst_n = 1'b1;
    run_words(WORDS / 8);

    // write side reset alone, short
    @(posedge wr_clk);
    #1000;
    wr_rst_n = 1'b0;
    @(posedge wr_clk);
    #1000;
    wr_rst_n = 1'b1;
    run_words(WORDS / 8);

    // overlapping resets, released in the other order
    rd_stall_percent = 80;
    run_words(200);
    #3000;
    wr_rst_n = 1'b0;
    #37_000;
    rd_rst_n = 1'b0;
    #11_000;
    wr_rst_n = 1'b1;
    #61_000;
    rd_rst_n = 1'b1;
    rd_stall_percent = 0;
    run_words(WORDS / 4);

    $display("cdc_async_fifo_tb ADDR_BITS=%0d BLOCK_RAM=%0d RAM_STAGE=%0d: written %0d, read %0d, epochs %0d, full cycles %0d, errors %0d",
             ADDR_BITS, BLOCK_RAM, RAM_STAGE, written, received, wr_epoch, full_cycles, errors);
    if (errors != 0 || wr_epoch != 8'd3 || received < WORDS || full_cycles == 0) begin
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

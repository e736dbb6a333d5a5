// ============================================================================
// two_choice_tb.sv : two_choice against a direct reference draw
// ============================================================================

module two_choice_tb #(
  parameter int LATENCY = 4,
  parameter int MASKS_PER_COUNT = 2000
);

  logic        clk;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [63:0] eligible = '0;
  logic [11:0] r1 = '0;
  logic [11:0] r2 = '0;
  logic        out_valid;
  logic [6:0]  count;
  logic [5:0]  c1;
  logic [5:0]  c2;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  two_choice #(.LATENCY(LATENCY)) u_dut (.*);

  // --------------------------------------------------------------------------
  // Reference
  // --------------------------------------------------------------------------
  function automatic int select_index(input logic [63:0] mask, input int rank);
    int seen;
    seen = 0;
    for (int i = 0; i < 64; i++) begin
      if (mask[i]) begin
        if (seen == rank) return i;
        seen++;
      end
    end
    return -1;
  endfunction

  typedef struct {
    int count;
    int c1;
    int c2;
  } draw_t;

  function automatic draw_t reference(input logic [63:0] mask, input int draw1, input int draw2);
    draw_t result;
    int    k1;
    int    k2;
    result.count = $countones(mask);
    result.c1    = -1;
    result.c2    = -1;
    if (result.count == 1) begin
      result.c1 = select_index(mask, 0);
      result.c2 = result.c1;
    end else if (result.count >= 2) begin
      k1 = draw1 % result.count;
      k2 = draw2 % (result.count - 1);
      if (k2 >= k1) k2++;
      result.c1 = select_index(mask, k1);
      result.c2 = select_index(mask, k2);
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------
  // expected[c % 64] holds what the output must show in cycle c.
  logic  expect_valid [64];
  draw_t expected [64];
  int    cycle;
  int    errors;
  int    compared;
  int    per_count [65];

  // Inputs change after the negative edge, so the positive edge samples
  // them and the outputs of the cycle are stable here.
  initial begin
    logic [5:0] slot;
    cycle    = 0;
    errors   = 0;
    compared = 0;
    for (int i = 0; i < 64; i++) expect_valid[i] = 1'b0;
    for (int i = 0; i <= 64; i++) per_count[i] = 0;
    forever begin
      @(negedge clk);
      if (rst_n) begin
        slot = 6'(cycle);
        if (out_valid !== expect_valid[slot]) begin
          errors++;
          if (errors <= 20) $display("FAIL cycle %0d: out_valid %b, expected %b", cycle, out_valid,
                                     expect_valid[slot]);
        end else if (out_valid) begin
          compared++;
          if (count !== 7'(expected[slot].count)
              || (expected[slot].count >= 1 && (int'(c1) != expected[slot].c1
                                                || int'(c2) != expected[slot].c2))) begin
            errors++;
            if (errors <= 20)
              $display("FAIL cycle %0d: count %0d c1 %0d c2 %0d, expected %0d %0d %0d", cycle,
                       count, c1, c2, expected[slot].count, expected[slot].c1, expected[slot].c2);
          end
        end
        expect_valid[slot] = 1'b0;
        cycle++;
      end
    end
  end

  task automatic offer(input logic [63:0] mask, input logic [11:0] draw1, input logic [11:0] draw2);
    logic [5:0] slot;
    @(negedge clk);
    #1;
    in_valid = 1'b1;
    eligible = mask;
    r1       = draw1;
    r2       = draw2;
    // The checker has already counted the current cycle at this edge.
    slot = 6'(cycle - 1 + LATENCY);
    expect_valid[slot] = 1'b1;
    expected[slot]     = reference(mask, int'(draw1), int'(draw2));
    per_count[$countones(mask)]++;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      #1;
      in_valid = 1'b0;
      eligible = {$urandom(), $urandom()};
      r1       = 12'($urandom());
      r2       = 12'($urandom());
    end
  endtask

  function automatic logic [63:0] mask_with(input int ones);
    logic [63:0] mask;
    int          placed;
    mask   = '0;
    placed = 0;
    while (placed < ones) begin
      logic [5:0] position;
      position = 6'($urandom());
      if (!mask[position]) begin
        mask[position] = 1'b1;
        placed++;
      end
    end
    return mask;
  endfunction

  function automatic logic [11:0] random_draw();
    case ($urandom_range(9, 0))
      0:       return 12'd0;
      1:       return 12'hFFF;
      default: return 12'($urandom());
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  initial begin
    void'($urandom(32'd4242));
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    idle(2);

    // Structured masks for every count
    for (int ones = 0; ones <= 64; ones++) begin
      logic [63:0] low;
      low = (ones == 64) ? '1 : ((64'd1 << ones) - 64'd1);
      offer(low, random_draw(), random_draw());
      offer(~(~64'd0 >> ones), random_draw(), random_draw());
      for (int k = 0; k < 64 && k < ones; k++) offer(low, 12'(k), 12'(k));
    end
    idle(3);

    // Random masks for every count, bursts with gaps
    for (int round = 0; round < MASKS_PER_COUNT; round++) begin
      for (int ones = 0; ones <= 64; ones++) begin
        offer(mask_with(ones), random_draw(), random_draw());
        if ($urandom_range(15, 0) == 0) idle($urandom_range(LATENCY + 1, 1));
      end
    end
    idle(LATENCY + 2);

    for (int ones = 0; ones <= 64; ones++) begin
      if (per_count[ones] < MASKS_PER_COUNT) $fatal(1, "count %0d offered only %0d times", ones,
                                                    per_count[ones]);
    end
    $display("two_choice_tb: LATENCY %0d, %0d draws compared", LATENCY, compared);
    if (compared == 0 || errors != 0) $fatal(1, "two_choice_tb: %0d failures", errors);
    $display("two_choice_tb: PASS");
    $finish;
  end

endmodule

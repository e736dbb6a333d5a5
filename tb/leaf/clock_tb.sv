// ============================================================================
// clock_tb.sv : clock gate and divider, either view
// ============================================================================

module clock_tb #(
  parameter int RATIO = 4
);

  logic clk;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic clk_gated;
  logic rst_n = 1'b0;
  logic clk_out;
  logic phase;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .clk_gated   (clk_gated)
  );

  clock_divider #(.RATIO(RATIO)) u_divider (
    .clk     (clk),
    .rst_n   (rst_n),
    .clk_out (clk_out),
    .phase   (phase)
  );

  int errors;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("FAIL %t %s", $time, message);
  endtask

  // --------------------------------------------------------------------------
  // Gate edges
  // --------------------------------------------------------------------------
  // Every gated edge must fall on a source edge of the same direction, and a
  // rising one only when the enable of the cycle before was high.
  logic enable_seen;
  int   gated_rises;
  int   expected_rises;

  initial forever begin
    @(posedge clk);
    enable_seen = enable | test_enable;
  end

  always @(clk_gated) begin
    if (clk_gated && !clk) fail("gated clock rose while the clock was low");
    if (!clk_gated && clk && $time > 0) fail("gated clock fell while the clock was high");
  end

  initial forever begin
    @(posedge clk_gated);
    gated_rises++;
    #0;
    if (!enable_seen) fail("gated edge without enable");
  end

  // --------------------------------------------------------------------------
  // Divided logic, written the same way for both views
  // --------------------------------------------------------------------------
  int source_count;
  int captured;
  int captures;

  always_ff @(posedge clk) source_count <= source_count + 1;

  always_ff @(posedge clk_out) begin
    if (phase) begin
      captured <= source_count;
      captures <= captures + 1;
    end
  end

  initial begin
    int cycle;
    int first_capture;

    errors         = 0;
    gated_rises    = 0;
    expected_rises = 0;
    source_count   = 0;
    captures       = 0;
    void'($urandom(32'd99));

    // ------------------------------------------------------------------------
    // Gate with random enables, changed just after the rising edge
    // ------------------------------------------------------------------------
    for (int i = 0; i < 4000; i++) begin
      logic decided;
      @(posedge clk);
      #1;
      decided     = $urandom_range(2, 0) == 0;
      enable      = decided;
      test_enable = $urandom_range(9, 0) == 0;
      if (enable | test_enable) expected_rises++;

      // enable noise while the clock is high must not reach the output
      #1;
      enable = ~decided;
      #2;
      enable = decided;
    end
    @(posedge clk);
    #1;
    enable      = 1'b0;
    test_enable = 1'b0;
    repeat (3) @(posedge clk);
    if (gated_rises != expected_rises)
      fail($sformatf("%0d gated edges, expected %0d", gated_rises, expected_rises));

    // ------------------------------------------------------------------------
    // Divider phase from reset, twice
    // ------------------------------------------------------------------------
    for (int run = 0; run < 2; run++) begin
      @(posedge clk);
      #1;
      rst_n = 1'b0;
      repeat (3) @(posedge clk);
      #1;
      rst_n = 1'b1;
      first_capture = captures;
      for (cycle = 0; cycle < 40 * RATIO; cycle++) begin
        @(negedge clk);
        if (phase !== (cycle % RATIO == 0))
          fail($sformatf("run %0d cycle %0d: phase %b", run, cycle, phase));
        if (cycle > 0 && cycle % RATIO == 0 && captured != source_count - RATIO)
          fail($sformatf("cycle %0d: divided logic captured %0d, source at %0d", cycle, captured,
                         source_count));
        @(posedge clk);
        #1;
      end
      if (captures - first_capture != 40)
        fail($sformatf("run %0d: %0d divided edges with phase, expected 40", run,
                       captures - first_capture));
    end

    $display("clock_tb: RATIO %0d, %0d gated edges", RATIO, gated_rises);
    if (errors != 0) $fatal(1, "clock_tb: %0d failures", errors);
    $display("clock_tb: PASS");
    $finish;
  end

endmodule

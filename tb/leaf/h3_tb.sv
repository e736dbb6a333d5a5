// ============================================================================
// h3_tb.sv : H3 matrix expansion and hash against the reference
// ============================================================================

module h3_tb;

  logic        clk;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic [31:0] seed = '0;
  logic [12:0] matrix [64];
  logic        busy;
  logic        clk_matrix;
  logic [63:0] key = '0;
  logic [12:0] row;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // The matrix runs on a gated clock, as in the engine.
  clock_gate u_gate (
    .clk         (clk),
    .enable      (start | busy),
    .test_enable (1'b0),
    .clk_gated   (clk_matrix)
  );

  h3_matrix u_matrix (
    .clk    (clk_matrix),
    .rst_n  (rst_n),
    .start  (start),
    .seed   (seed),
    .matrix (matrix),
    .busy   (busy)
  );

  h3_hash u_hash (
    .key    (key),
    .matrix (matrix),
    .row    (row)
  );

  int          errors = 0;
  int          seeds = 0;
  int          rows_checked = 0;
  int          keys_checked = 0;
  int          busy_cycles;
  int          gated_edges;
  int          edges_before;
  int          file;
  string       path;
  string       kind;
  logic [31:0] value_seed;
  logic [63:0] value_key;
  int          value_index;
  int          value_row;

  always @(posedge clk_matrix or negedge rst_n) begin
    if (!rst_n) gated_edges <= 0;
    else        gated_edges <= gated_edges + 1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("FAIL %s", message);
  endtask

  // Pulse start with a seed and count the busy cycles that follow.
  task automatic expand(input logic [31:0] new_seed);
    @(negedge clk);
    seed  = new_seed;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    seed  = 32'hDEAD_BEEF;
    busy_cycles = 0;
    while (busy && busy_cycles <= 100) begin
      busy_cycles++;
      @(negedge clk);
    end
    if (busy_cycles != 64) fail($sformatf("seed %h: busy for %0d cycles", new_seed, busy_cycles));
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path)) path = "tests/cases/h3_vectors.txt";

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    if (busy !== 1'b0) fail("busy after reset");

    // ------------------------------------------------------------------------
    // Reference vectors
    // ------------------------------------------------------------------------
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    while ($fscanf(file, "%s", kind) == 1) begin
      if (kind == "#") begin
        void'($fgets(kind, file));
      end else if (kind == "S") begin
        if ($fscanf(file, "%h", value_seed) != 1) $fatal(1, "bad S line");
        expand(value_seed);
        seeds++;

        // Idle cycles with a changing seed input must leave the matrix alone.
        repeat (5) begin
          @(negedge clk);
          seed = $urandom();
        end
      end else if (kind == "M") begin
        if ($fscanf(file, "%h %h", value_index, value_row) != 2) $fatal(1, "bad M line");
        rows_checked++;
        if (matrix[value_index] !== 13'(value_row))
          fail($sformatf("seed %h row %0d is %h, expected %h", value_seed, value_index,
                         matrix[value_index], value_row));
      end else if (kind == "K") begin
        if ($fscanf(file, "%h %h", value_key, value_row) != 2) $fatal(1, "bad K line");
        key = value_key;
        #1;
        keys_checked++;
        if (row !== 13'(value_row))
          fail($sformatf("seed %h key %h gave row %h, expected %h", value_seed, value_key, row,
                         value_row));
      end else begin
        $fatal(1, "unknown line kind '%s'", kind);
      end
    end
    $fclose(file);
    if (seeds < 10 || rows_checked != 64 * seeds || keys_checked < 100 * seeds)
      $fatal(1, "too few vectors: %0d seeds, %0d rows, %0d keys", seeds, rows_checked, keys_checked);

    // ------------------------------------------------------------------------
    // Restart while busy, then the gated clock stops
    // ------------------------------------------------------------------------
    @(negedge clk);
    seed  = 32'h1234_5678;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (20) @(negedge clk);
    expand(32'h2545_F491);
    begin
      logic [31:0] state;
      state = 32'h2545_F491;
      for (int i = 0; i < 64; i++) begin
        state = rpc_pkg::xorshift32(state);
        if (matrix[i] !== state[12:0]) fail($sformatf("restart: row %0d is %h", i, matrix[i]));
      end
    end
    edges_before = gated_edges;
    repeat (50) @(negedge clk);
    if (gated_edges != edges_before)
      fail($sformatf("%0d gated edges while idle", gated_edges - edges_before));

    $display("h3_tb: %0d seeds, %0d rows, %0d keys", seeds, rows_checked, keys_checked);
    if (errors != 0) $fatal(1, "h3_tb: %0d failures", errors);
    $display("h3_tb: PASS");
    $finish;
  end

endmodule

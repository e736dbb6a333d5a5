// ============================================================================
// secded_tb.sv : SECDED known answers, single and double errors
// ============================================================================

module secded_tb;

  logic [99:0]  enc_data;
  logic [107:0] enc_word;
  logic [107:0] dec_word;
  logic [99:0]  dec_data;
  logic         dec_corrected;
  logic         dec_uncorrectable;

  secded_encode u_encode (.data(enc_data), .word(enc_word));
  secded_decode u_decode (.word(dec_word), .data(dec_data),
                          .corrected(dec_corrected), .uncorrectable(dec_uncorrectable));

  int errors = 0;
  int checks = 0;

  task automatic expect_decode(input logic [107:0] word, input logic [99:0] data,
                               input logic corrected, input logic uncorrectable,
                               input string what);
    dec_word = word;
    #1;
    checks++;
    if (dec_data !== data || dec_corrected !== corrected || dec_uncorrectable !== uncorrectable) begin
      errors++;
      if (errors <= 10)
        $display("FAIL %s: word %h gave data %h c%0d u%0d, expected %h c%0d u%0d", what, word,
                 dec_data, dec_corrected, dec_uncorrectable, data, corrected, uncorrectable);
    end
  endtask

  function automatic logic [99:0] random_data();
    return {$urandom(), $urandom(), $urandom(), 4'($urandom())};
  endfunction

  string        path;
  int           file;
  string        kind;
  logic [107:0] word;
  logic [99:0]  data;
  logic [107:0] damaged;
  int           corrected;
  int           uncorrectable;
  int           vectors;
  int           singles;
  int           doubles;
  int           first;
  int           second;

  initial begin

    if (!$value$plusargs("vectors=%s", path)) path = "tests/cases/secded_vectors.txt";
    void'($urandom(32'd1234));

    // ------------------------------------------------------------------------
    // Known answers
    // ------------------------------------------------------------------------
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    vectors = 0;
    while ($fscanf(file, "%s", kind) == 1) begin
      if (kind == "#") begin
        void'($fgets(kind, file));
      end else if (kind == "E") begin
        if ($fscanf(file, "%h %h", data, word) != 2) $fatal(1, "bad E line in %s", path);
        enc_data = data;
        #1;
        checks++;
        vectors++;
        if (enc_word !== word) begin
          errors++;
          $display("FAIL encode %h gave %h, expected %h", data, enc_word, word);
        end
        expect_decode(word, data, 1'b0, 1'b0, "clean known answer");
      end else if (kind == "D") begin
        if ($fscanf(file, "%h %h %d %d", word, data, corrected, uncorrectable) != 4)
          $fatal(1, "bad D line in %s", path);
        vectors++;
        expect_decode(word, data, corrected != 0, uncorrectable != 0, "decode known answer");
      end else begin
        $fatal(1, "unknown line kind '%s' in %s", kind, path);
      end
    end
    $fclose(file);
    if (vectors < 500) $fatal(1, "only %0d vectors read from %s", vectors, path);

    // ------------------------------------------------------------------------
    // Every single-bit error
    // ------------------------------------------------------------------------
    singles = 0;
    for (int trial = 0; trial < 300; trial++) begin
      data = (trial == 0) ? '0 : (trial == 1) ? '1 : random_data();
      enc_data = data;
      #1;
      expect_decode(enc_word, data, 1'b0, 1'b0, "clean");
      word = enc_word;
      for (int bit_index = 0; bit_index < 108; bit_index++) begin
        expect_decode(word ^ (108'd1 << bit_index), data, 1'b1, 1'b0, "single");
        singles++;
      end
    end

    // ------------------------------------------------------------------------
    // Double-bit errors, every pair on a few words and random pairs after
    // ------------------------------------------------------------------------
    // An uncorrectable word passes its data bits through unchanged.
    doubles = 0;
    for (int trial = 0; trial < 4; trial++) begin
      enc_data = random_data();
      #1;
      word = enc_word;
      for (int low = 0; low < 108; low++) begin
        for (int high = low + 1; high < 108; high++) begin
          damaged = word ^ (108'd1 << low) ^ (108'd1 << high);
          expect_decode(damaged, damaged[99:0], 1'b0, 1'b1, "double pair");
          doubles++;
        end
      end
    end
    for (int trial = 0; trial < 200000; trial++) begin
      enc_data = random_data();
      #1;
      first  = $urandom_range(107, 0);
      second = $urandom_range(106, 0);
      if (second >= first) second++;
      damaged = enc_word ^ (108'd1 << first) ^ (108'd1 << second);
      expect_decode(damaged, damaged[99:0], 1'b0, 1'b1, "double random");
      doubles++;
    end

    $display("secded_tb: %0d known answers, %0d single errors, %0d double errors, %0d checks",
             vectors, singles, doubles, checks);
    if (errors != 0) $fatal(1, "secded_tb: %0d failures", errors);
    $display("secded_tb: PASS");
    $finish;
  end

endmodule

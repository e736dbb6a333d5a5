// ============================================================================
// sdram_model_tb.sv : SDRAM model against good and planted commands
// ============================================================================

`timescale 1ps/1ps

module sdram_model_tb #(
  parameter int INIT_CYCLES = 200
);

  localparam logic [2:0] CMD_NOP       = 3'b111;
  localparam logic [2:0] CMD_ACTIVE    = 3'b011;
  localparam logic [2:0] CMD_READ      = 3'b101;
  localparam logic [2:0] CMD_WRITE     = 3'b100;
  localparam logic [2:0] CMD_PRECHARGE = 3'b010;
  localparam logic [2:0] CMD_REFRESH   = 3'b001;
  localparam logic [2:0] CMD_MODE      = 3'b000;
  localparam logic [2:0] CMD_TERMINATE = 3'b110;

  localparam int AUTO_PRECHARGE = 1 << 10;

  // mode codes: CAS latency in bits 6:4, interleaved bit 3, burst length 2:0
  localparam int MODE_CL3_BL4 = 'h032;
  localparam int MODE_CL3_BL1 = 'h030;
  localparam int MODE_CL2_BL8 = 'h02B;

  // ==========================================================================
  // Pins and model
  // ==========================================================================
  logic        clk = 1'b0;
  logic        cke = 1'b1;
  logic        cs_n = 1'b1;
  logic        ras_n = 1'b1;
  logic        cas_n = 1'b1;
  logic        we_n = 1'b1;
  logic [1:0]  ba = 2'b00;
  logic [12:0] a = '0;
  logic [1:0]  dqm = 2'b00;
  wire  [15:0] dq;
  logic [15:0] drive_value = '0;
  logic        drive = 1'b0;
  logic [15:0] sampled;

  assign dq = drive ? drive_value : 16'bz;

  sdram_model #(.INIT_NOP_CYCLES(INIT_CYCLES)) model (.*);

  int half_period = 5000;
  always begin
    #(half_period) clk = ~clk;
  end

  // ==========================================================================
  // One command per clock, launched half a period ahead of the edge
  // ==========================================================================
  task automatic step(input logic [2:0] code = CMD_NOP, input int bank = 0, input int address = 0,
                      input logic [15:0] data = '0, input bit data_on = 1'b0,
                      input logic [1:0] mask = 2'b00, input bit clock_enable = 1'b1);
    @(negedge clk);
    cke         = clock_enable;
    cs_n        = (code == CMD_NOP);
    {ras_n, cas_n, we_n} = code;
    ba          = 2'(bank);
    a           = 13'(address);
    dqm         = mask;
    drive_value = data;
    drive       = data_on;
    @(posedge clk);
    sampled = dq;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) step();
  endtask

  task automatic init_sequence(input int mode = MODE_CL3_BL4);
    idle(INIT_CYCLES);
    step(CMD_PRECHARGE, 0, AUTO_PRECHARGE);
    idle(1);
    step(CMD_REFRESH);
    idle(6);
    step(CMD_REFRESH);
    idle(6);
    step(CMD_MODE, 0, mode);
    idle(1);
  endtask

  task automatic write_burst(input int bank, input int column, input logic [15:0] words [$],
                             input logic [1:0] masks [$] = {}, input int flags = 0);
    for (int index = 0; index < words.size(); index++)
      step(index == 0 ? CMD_WRITE : CMD_NOP, bank, column | flags, words[index], 1'b1,
           index < masks.size() ? masks[index] : 2'b00);
  endtask

  int errors = 0;

  task automatic expect_word(input logic [15:0] expected, input string what);
    if (sampled !== expected) begin
      $display("ERROR: %s read %h, expected %h", what, sampled, expected);
      errors++;
    end
  endtask

  task automatic read_burst(input int bank, input int column, input int latency,
                            input logic [15:0] expected [$], input int flags = 0);
    step(CMD_READ, bank, column | flags);
    idle(latency - 1);
    for (int index = 0; index < expected.size(); index++) begin
      step();
      expect_word(expected[index], $sformatf("bank %0d column %0d word %0d", bank, column, index));
    end
  endtask

  // ==========================================================================
  // Good sequence: every command legal, no violation allowed
  // ==========================================================================
  task automatic good_sequence();
    logic [15:0] words [$];

    init_sequence();

    // writes, a masked byte, precharge and reopen
    step(CMD_ACTIVE, 0, 5);
    idle(1);
    write_burst(0, 0, '{16'h1111, 16'h2222, 16'h3333, 16'h4444});
    write_burst(0, 4, '{16'h5555, 16'h6666, 16'h7777, 16'h8888});
    write_burst(0, 4, '{16'hAAAA, 16'hBBBB, 16'hCCCC, 16'hDDDD}, '{2'b00, 2'b01, 2'b10, 2'b11});
    idle(1);
    step(CMD_PRECHARGE, 0, 0);
    idle(1);
    step(CMD_ACTIVE, 0, 5);
    idle(1);
    read_burst(0, 0, 3, '{16'h1111, 16'h2222, 16'h3333, 16'h4444});
    read_burst(0, 4, 3, '{16'hAAAA, 16'hBB66, 16'h77CC, 16'h8888});

    // output hold and access time around the edge that takes a word
    step(CMD_READ, 0, 0);
    idle(2);
    step();
    #(2500 - 100);
    if (dq !== 16'h1111) begin
      $display("ERROR: word 0 not held until tOH, DQ %h", dq);
      errors++;
    end
    #(5400 - 2500 + 200);
    if (dq !== 16'h2222) begin
      $display("ERROR: word 1 not valid at tAC, DQ %h", dq);
      errors++;
    end
    step();
    expect_word(16'h3333, "word 2 after the timing checks");
    step();
    expect_word(16'h4444, "word 3 after the timing checks");

    // burst start inside the block wraps within it
    read_burst(0, 6, 3, '{16'h77CC, 16'h8888, 16'hAAAA, 16'hBB66});

    // second bank after tRRD, reads back to back across banks
    step(CMD_ACTIVE, 1, 9);
    idle(1);
    write_burst(1, 16, '{16'h0101, 16'h0202, 16'h0303, 16'h0404});
    step(CMD_READ, 0, 0);
    idle(2);
    step();
    expect_word(16'h1111, "bank 0 first word");
    step(CMD_READ, 1, 16);
    expect_word(16'h2222, "bank 0 second word");
    step();
    expect_word(16'h3333, "bank 0 third word");
    step();
    expect_word(16'h4444, "bank 0 fourth word");
    for (int index = 0; index < 4; index++) begin
      step();
      expect_word(16'(index + 1) * 16'h0101, "bank 1 word");
    end

    // read DQM has a latency of two clocks
    step(CMD_READ, 0, 0);
    idle(1);
    step(CMD_NOP, 0, 0, '0, 1'b0, 2'b11);
    step();
    expect_word(16'h1111, "word before the mask");
    step();
    if (model.out_enable != 2'b00) begin
      $display("ERROR: DQ driven at an edge masked two clocks earlier");
      errors++;
    end
    step();
    expect_word(16'h3333, "word after the mask");
    step();

    // read cut by a precharge after CAS latency minus one words
    step(CMD_READ, 1, 16);
    idle(1);
    step(CMD_PRECHARGE, 1, 0);
    step();
    expect_word(16'h0101, "first word before the precharge");
    step();
    expect_word(16'h0202, "second word before the precharge");
    step();
    if (model.out_enable != 2'b00) begin
      $display("ERROR: read data after a precharge cut the burst");
      errors++;
    end

    // clock suspend stretches a read burst
    step(CMD_READ, 0, 0);
    idle(2);
    step();
    expect_word(16'h1111, "word before the suspend");
    step(CMD_NOP, 0, 0, '0, 1'b0, 2'b00, 1'b0);
    expect_word(16'h2222, "second word, taken at the edge that sees CKE low");
    step(CMD_NOP, 0, 0, '0, 1'b0, 2'b00, 1'b0);
    expect_word(16'h2222, "second word held in the suspend");
    step();
    expect_word(16'h2222, "second word at the last suspended edge");
    step();
    expect_word(16'h3333, "third word after the suspend");
    step();
    expect_word(16'h4444, "fourth word after the suspend");

    // refresh, then burst length 8, interleaved, CAS latency 2
    idle(1);
    step(CMD_PRECHARGE, 0, AUTO_PRECHARGE);
    idle(1);
    step(CMD_REFRESH);
    idle(6);
    step(CMD_MODE, 0, MODE_CL2_BL8);
    idle(1);
    step(CMD_ACTIVE, 2, 8191);
    idle(1);
    words = '{16'hC000, 16'hC001, 16'hC002, 16'hC003, 16'hC004, 16'hC005, 16'hC006, 16'hC007};
    write_burst(2, 11, words);
    if (model.peek(2, 8191, 10) !== 16'hC001 || model.peek(2, 8191, 14) !== 16'hC005 ||
        model.peek(2, 8191, 8) !== 16'hC003) begin
      $display("ERROR: interleaved burst order");
      errors++;
    end
    read_burst(2, 11, 2, words);

    // auto precharge on a write and on a read
    write_burst(2, 24, words, '{}, AUTO_PRECHARGE);
    idle(3);
    step(CMD_ACTIVE, 2, 8191);
    idle(1);
    read_burst(2, 24, 2, words, AUTO_PRECHARGE);
    idle(2);

    // write then read the same column at once
    step(CMD_ACTIVE, 3, 100);
    idle(1);
    write_burst(3, 0, words);
    read_burst(3, 0, 2, words);

    // burst terminate stops a burst of 8 after CAS latency minus one words
    step(CMD_READ, 3, 0);
    idle(3);
    step(CMD_TERMINATE);
    step();
    step();
    if (model.out_enable != 2'b00) begin
      $display("ERROR: read data after a burst terminate");
      errors++;
    end
    idle(2);
    step(CMD_PRECHARGE, 0, AUTO_PRECHARGE);
    idle(1);
    step(CMD_REFRESH);
    idle(6);
    step(CMD_MODE, 0, MODE_CL3_BL4);
    idle(1);

    // refreshes 20 cycles late, then on time, within the tolerance
    for (int index = 0; index < 4; index++) begin
      idle(index == 1 ? 798 : 758);
      step(CMD_REFRESH);
    end
    idle(20);
  endtask

  // ==========================================================================
  // Planted faults, one per row of the case table
  // ==========================================================================
  task automatic plant(input string name, output bit known);
    known = 1'b1;
    case (name)
      "init_wait": begin
        idle(INIT_CYCLES / 2);
        step(CMD_PRECHARGE, 0, AUTO_PRECHARGE);
      end
      "init_no_precharge": begin
        idle(INIT_CYCLES);
        step(CMD_REFRESH);
      end
      "init_one_refresh": begin
        idle(INIT_CYCLES);
        step(CMD_PRECHARGE, 0, AUTO_PRECHARGE);
        idle(1);
        step(CMD_REFRESH);
        idle(6);
        step(CMD_MODE, 0, MODE_CL3_BL4);
        idle(1);
        step(CMD_ACTIVE, 0, 1);
      end
      "init_no_mode": begin
        idle(INIT_CYCLES);
        step(CMD_PRECHARGE, 0, AUTO_PRECHARGE);
        idle(1);
        step(CMD_REFRESH);
        idle(6);
        step(CMD_REFRESH);
        idle(6);
        step(CMD_ACTIVE, 0, 1);
      end
      "trcd": begin
        init_sequence();
        step(CMD_ACTIVE, 0, 1);
        step(CMD_READ, 0, 0);
      end
      "trp": begin
        init_sequence();
        step(CMD_ACTIVE, 0, 1);
        idle(3);
        step(CMD_PRECHARGE, 0, 0);
        step(CMD_ACTIVE, 0, 2);
      end
      "tras": begin
        init_sequence();
        step(CMD_ACTIVE, 0, 1);
        idle(2);
        step(CMD_PRECHARGE, 0, 0);
      end
      "trc": begin
        init_sequence();
        step(CMD_ACTIVE, 0, 1);
        idle(3);
        step(CMD_PRECHARGE, 0, 0);
        step(CMD_ACTIVE, 0, 2);
      end
      "trrd": begin
        init_sequence();
        step(CMD_ACTIVE, 0, 1);
        step(CMD_ACTIVE, 1, 1);
      end
      "twr": begin
        init_sequence();
        step(CMD_ACTIVE, 0, 1);
        idle(1);
        write_burst(0, 0, '{16'h1, 16'h2, 16'h3, 16'h4});
        step(CMD_PRECHARGE, 0, 0);
      end
      "tras_auto_precharge": begin
        init_sequence(MODE_CL3_BL1);
        step(CMD_ACTIVE, 0, 1);
        idle(1);
        step(CMD_READ, 0, AUTO_PRECHARGE);
      end
      "tmrd": begin
        init_sequence();
        step(CMD_MODE, 0, MODE_CL3_BL4);
        step(CMD_ACTIVE, 0, 1);
      end
      "trfc": begin
        init_sequence();
        step(CMD_REFRESH);
        idle(3);
        step(CMD_ACTIVE, 0, 1);
      end
      "trefi": begin
        init_sequence();
        idle(800);
      end
      "cas_latency_code": begin
        init_sequence('h012);
      end
      "cas_latency_clock": begin
        init_sequence(MODE_CL2_BL8);
        @(negedge clk);
        half_period = 4000;
        idle(4);
        half_period = 5000;
      end
      "mode_reserved": begin
        init_sequence('h1032);
      end
      "read_closed_bank": begin
        init_sequence();
        step(CMD_READ, 2, 0);
      end
      "write_closed_bank": begin
        init_sequence();
        write_burst(3, 0, '{16'h1, 16'h2, 16'h3, 16'h4});
      end
      "active_open_bank": begin
        init_sequence();
        step(CMD_ACTIVE, 0, 1);
        idle(6);
        step(CMD_ACTIVE, 0, 2);
      end
      "refresh_open_bank": begin
        init_sequence();
        step(CMD_ACTIVE, 0, 1);
        idle(6);
        step(CMD_REFRESH);
      end
      "setup_command": begin
        init_sequence();
        @(negedge clk);
        #4000;
        cs_n = 1'b0;
        {ras_n, cas_n, we_n} = CMD_ACTIVE;
        @(posedge clk);
        idle(2);
      end
      "hold_command": begin
        init_sequence();
        step(CMD_ACTIVE, 0, 1);
        #500;
        cs_n = 1'b1;
        a    = 13'h0;
        idle(2);
      end
      "setup_write_data": begin
        init_sequence();
        step(CMD_ACTIVE, 0, 1);
        idle(1);
        step(CMD_WRITE, 0, 0, 16'h1, 1'b1);
        @(negedge clk);
        cs_n = 1'b1;
        #4000;
        drive_value = 16'h2;
        @(posedge clk);
        idle(3);
      end
      "hold_write_data": begin
        init_sequence();
        step(CMD_ACTIVE, 0, 1);
        idle(1);
        step(CMD_WRITE, 0, 0, 16'h1, 1'b1);
        #500;
        drive_value = 16'h2;
        idle(3);
      end
      "read_then_write": begin
        init_sequence();
        step(CMD_ACTIVE, 0, 1);
        idle(1);
        step(CMD_READ, 0, 0);
        idle(3);
        write_burst(0, 0, '{16'h1, 16'h2, 16'h3, 16'h4});
      end
      default: known = 1'b0;
    endcase
    idle(10);
    drive = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  string case_names [$];
  string case_figures [$];

  task automatic load_cases(input string path);
    int    file;
    string line;
    string name;
    string figure;
    int    bar;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR: cannot open case table %s", path);
      errors++;
      return;
    end
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") continue;
      bar = -1;
      for (int index = 0; index < line.len(); index++) if (line[index] == "|") bar = index;
      if (bar < 0) begin
        $display("ERROR: unparsed case line: %s", line);
        errors++;
        continue;
      end
      name   = trim(line.substr(0, bar - 1));
      figure = trim(line.substr(bar + 1, line.len() - 1));
      case_names.push_back(name);
      case_figures.push_back(figure);
    end
    $fclose(file);
  endtask

  function automatic string trim(input string text);
    int first = 0;
    int last  = text.len() - 1;
    while (first <= last && (text[first] == " " || text[first] == "\t")) first++;
    while (last >= first && (text[last] == " " || text[last] == "\t" || text[last] == "\n" || text[last] == "\r"))
      last--;
    return (first > last) ? "" : text.substr(first, last);
  endfunction

  initial begin
    string path;
    bit    known;
    int    caught = 0;
    int    good_violations;

    if (!$value$plusargs("cases=%s", path)) path = "tests/cases/sdram_model_violations.txt";
    load_cases(path);
    if (case_names.size() == 0) begin
      $display("ERROR: no planted cases");
      errors++;
    end

    // good sequence
    good_sequence();
    good_violations = model.violations;
    $display("good sequence: %0d violations, %0d data errors, %0d refreshes, longest interval %0d cycles",
             model.violations, errors, model.refresh_count, model.refresh_interval_max);
    model.report();
    if (good_violations != 0) errors++;

    // planted faults
    $display("%-22s %-14s %-6s %s", "case", "figure", "caught", "figures reported");
    foreach (case_names[index]) begin
      model.begin_init();
      model.clear_counts();
      plant(case_names[index], known);
      if (!known) begin
        $display("ERROR: case %s is not implemented", case_names[index]);
        errors++;
        continue;
      end
      $display("%-22s %-14s %-6s %s", case_names[index], case_figures[index],
               model.count_of(case_figures[index]) > 0 ? "yes" : "NO", model.figures_seen());
      if (model.count_of(case_figures[index]) > 0) caught++;
      else errors++;
    end

    $display("sdram_model_tb: good sequence %0d violations, %0d of %0d planted faults caught, %0d errors",
             good_violations, caught, case_names.size(), errors);
    if (errors != 0) begin
      $display("FAIL");
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

endmodule

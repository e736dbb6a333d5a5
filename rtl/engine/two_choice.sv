// ============================================================================
// two_choice.sv : pipelined draw of two eligible workers
// ============================================================================

module two_choice #(
  parameter int LATENCY = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [63:0] eligible,
  input  logic [11:0] r1,
  input  logic [11:0] r2,
  output logic        out_valid,
  output logic [6:0]  count,
  output logic [5:0]  c1,
  output logic [5:0]  c2
);

  localparam int EXTRA = LATENCY - 4;

  // Icarus 13 aborts on an elaboration-time $error, so it skips this check.
`ifndef __ICARUS__
  if (LATENCY < 4) begin : g_latency_check
    $error("two_choice needs LATENCY of at least 4");
  end
`endif

  // Restoring remainder step on two dividend bits. The partial remainder
  // stays below the divisor (at most 64), so six bits hold it, and the three
  // trial differences against d, 2d and 3d are formed side by side. Bits 7:6
  // of a chosen difference are always zero.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [5:0] remainder_step(input logic [5:0] partial,
                                                input logic [1:0] dividend_bits,
                                                input logic [6:0] divisor,
                                                input logic [7:0] triple);
    logic [8:0] trial;
    logic [8:0] less_one;
    logic [8:0] less_two;
    logic [8:0] less_three;
    trial      = {1'b0, partial, dividend_bits};
    less_one   = trial - {2'b00, divisor};
    less_two   = trial - {1'b0, divisor, 1'b0};
    less_three = trial - {1'b0, triple};
    if (!less_three[8])    return less_three[5:0];
    else if (!less_two[8]) return less_two[5:0];
    else if (!less_one[8]) return less_one[5:0];
    else                   return trial[5:0];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Index of the (rank+1)-th set bit of a byte.
  function automatic logic [2:0] select_in_byte(input logic [7:0] bits,
                                                input logic [2:0] rank);
    logic [3:0] seen;
    logic [2:0] index;
    seen  = '0;
    index = '0;
    for (int i = 0; i < 8; i++) begin
      if (bits[i] && seen == {1'b0, rank}) index = 3'(i);
      seen = seen + {3'd0, bits[i]};
    end
    return index;
  endfunction

  // Index of the (rank+1)-th set bit of the mask, given the number of set
  // bits below each byte.
  function automatic logic [5:0] select_bit(input logic [63:0]     mask,
                                            input logic [7:0][6:0] below,
                                            input logic [5:0]      rank);
    logic [7:0] reached;
    logic [7:0] chosen;
    logic [7:0] byte_bits;
    logic [2:0] byte_index;
    logic [2:0] byte_below;
    logic [2:0] entry;
    for (int b = 0; b < 8; b++) reached[b] = {1'b0, rank} >= below[b];
    chosen     = reached & ~{1'b0, reached[7:1]};
    byte_bits  = '0;
    byte_index = '0;
    byte_below = '0;
    for (int b = 0; b < 8; b++) begin
      entry = 3'(below[b]);
      if (chosen[b]) begin
        byte_bits  |= mask[8*b +: 8];
        byte_index |= 3'(b);
        byte_below |= entry[2:0];
      end
    end
    return {byte_index, select_in_byte(byte_bits, rank[2:0] - byte_below)};
  endfunction

  // --------------------------------------------------------------------------
  // Stage 1: popcount and divisor multiples
  // --------------------------------------------------------------------------
  logic [7:0][3:0] byte_count;
  logic [3:0][4:0] pair_count;
  logic [1:0][5:0] quad_count;
  logic [6:0]      total;
  logic [6:0]      total_less_one;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      byte_count[b] = '0;
      for (int i = 0; i < 8; i++) byte_count[b] += {3'd0, eligible[8*b + i]};
    end
    for (int p = 0; p < 4; p++) pair_count[p] = {1'b0, byte_count[2*p]} + {1'b0, byte_count[2*p + 1]};
    for (int q = 0; q < 2; q++) quad_count[q] = {1'b0, pair_count[2*q]} + {1'b0, pair_count[2*q + 1]};
    total          = {1'b0, quad_count[0]} + {1'b0, quad_count[1]};
    total_less_one = total - 7'd1;
  end

  logic            s1_valid;
  logic [63:0]     s1_mask;
  logic [11:0]     s1_r1;
  logic [11:0]     s1_r2;
  logic [6:0]      s1_count;
  logic [6:0]      s1_divisor2;
  logic [7:0]      s1_triple1;
  logic [7:0]      s1_triple2;
  logic [7:0][3:0] s1_byte_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) s1_valid <= 1'b0;
    else        s1_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    s1_mask       <= eligible;
    s1_r1         <= r1;
    s1_r2         <= r2;
    s1_count      <= total;
    s1_divisor2   <= total_less_one;
    s1_triple1    <= {1'b0, total} + {total, 1'b0};
    s1_triple2    <= {1'b0, total_less_one} + {total_less_one, 1'b0};
    s1_byte_count <= byte_count;
  end

  // --------------------------------------------------------------------------
  // Stage 2: upper six dividend bits, byte offsets
  // --------------------------------------------------------------------------
  logic [5:0]      upper1;
  logic [5:0]      upper2;
  logic [7:0][6:0] below;

  always_comb begin
    upper1 = '0;
    upper2 = '0;
    for (int i = 5; i >= 3; i--) begin
      upper1 = remainder_step(upper1, s1_r1[2*i +: 2], s1_count, s1_triple1);
      upper2 = remainder_step(upper2, s1_r2[2*i +: 2], s1_divisor2, s1_triple2);
    end
  end

  always_comb begin
    logic [6:0] running;
    running = '0;
    for (int b = 0; b < 8; b++) begin
      below[b] = running;
      running  = running + {3'd0, s1_byte_count[b]};
    end
  end

  logic            s2_valid;
  logic [63:0]     s2_mask;
  logic [6:0]      s2_count;
  logic [6:0]      s2_divisor2;
  logic [7:0]      s2_triple1;
  logic [7:0]      s2_triple2;
  logic [5:0]      s2_partial1;
  logic [5:0]      s2_partial2;
  logic [5:0]      s2_rest1;
  logic [5:0]      s2_rest2;
  logic [7:0][6:0] s2_below;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) s2_valid <= 1'b0;
    else        s2_valid <= s1_valid;
  end

  always_ff @(posedge clk) begin
    s2_mask     <= s1_mask;
    s2_count    <= s1_count;
    s2_divisor2 <= s1_divisor2;
    s2_triple1  <= s1_triple1;
    s2_triple2  <= s1_triple2;
    s2_partial1 <= upper1;
    s2_partial2 <= upper2;
    s2_rest1    <= s1_r1[5:0];
    s2_rest2    <= s1_r2[5:0];
    s2_below    <= below;
  end

  // --------------------------------------------------------------------------
  // Stage 3: lower six dividend bits
  // --------------------------------------------------------------------------
  logic [5:0] lower1;
  logic [5:0] lower2;

  always_comb begin
    lower1 = s2_partial1;
    lower2 = s2_partial2;
    for (int i = 2; i >= 0; i--) begin
      lower1 = remainder_step(lower1, s2_rest1[2*i +: 2], s2_count, s2_triple1);
      lower2 = remainder_step(lower2, s2_rest2[2*i +: 2], s2_divisor2, s2_triple2);
    end
  end

  logic            s3_valid;
  logic [63:0]     s3_mask;
  logic [6:0]      s3_count;
  logic            s3_single;
  logic [5:0]      s3_k1;
  logic [5:0]      s3_k2;
  logic [7:0][6:0] s3_below;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) s3_valid <= 1'b0;
    else        s3_valid <= s2_valid;
  end

  always_ff @(posedge clk) begin
    s3_mask   <= s2_mask;
    s3_count  <= s2_count;
    s3_single <= (s2_count < 7'd2);
    s3_k1     <= lower1;
    s3_k2     <= lower2;
    s3_below  <= s2_below;
  end

  // --------------------------------------------------------------------------
  // Stage 4: selection
  // --------------------------------------------------------------------------
  // The second candidate is selected at k2 and at k2 + 1 side by side, and the
  // skip over k1 picks one of them afterwards. With one eligible worker c2
  // repeats c1. With none both carry no meaning.
  logic [5:0] pick1;
  logic [5:0] pick2_at;
  logic [5:0] pick2_after;
  logic [5:0] pick2;

  always_comb begin
    pick1       = select_bit(s3_mask, s3_below, s3_k1);
    pick2_at    = select_bit(s3_mask, s3_below, s3_k2);
    pick2_after = select_bit(s3_mask, s3_below, s3_k2 + 6'd1);
    if (s3_single)           pick2 = pick1;
    else if (s3_k2 >= s3_k1) pick2 = pick2_after;
    else                     pick2 = pick2_at;
  end

  logic       s4_valid;
  logic [6:0] s4_count;
  logic [5:0] s4_c1;
  logic [5:0] s4_c2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) s4_valid <= 1'b0;
    else        s4_valid <= s3_valid;
  end

  always_ff @(posedge clk) begin
    s4_count <= s3_count;
    s4_c1    <= pick1;
    s4_c2    <= pick2;
  end

  // --------------------------------------------------------------------------
  // Extra delay for a longer LATENCY
  // --------------------------------------------------------------------------
  if (EXTRA == 0) begin : g_direct
    assign out_valid = s4_valid;
    assign count     = s4_count;
    assign c1        = s4_c1;
    assign c2        = s4_c2;
  end else begin : g_delay
    logic [EXTRA-1:0]       valid_q;
    logic [EXTRA-1:0][18:0] result_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= '0;
      end else begin
        valid_q[0] <= s4_valid;
        for (int i = 1; i < EXTRA; i++) valid_q[i] <= valid_q[i-1];
      end
    end

    always_ff @(posedge clk) begin
      result_q[0] <= {s4_count, s4_c1, s4_c2};
      for (int i = 1; i < EXTRA; i++) result_q[i] <= result_q[i-1];
    end

    assign out_valid       = valid_q[EXTRA-1];
    assign {count, c1, c2} = result_q[EXTRA-1];
  end

endmodule

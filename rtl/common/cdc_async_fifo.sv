// ============================================================================
// cdc_async_fifo.sv : dual-clock FIFO with Gray-coded pointers
// ============================================================================

module cdc_async_fifo #(
  parameter int WIDTH     = 9,
  parameter int ADDR_BITS = 11,
  parameter bit BLOCK_RAM = 1'b1,
  parameter bit RAM_STAGE = 1'b0
) (
  // write side
  input  logic               wr_clk,
  input  logic               wr_rst_n,
  input  logic               wr_valid,
  input  logic [WIDTH-1:0]   wr_data,
  output logic               wr_ready,
  output logic               wr_active,
  output logic [ADDR_BITS:0] wr_level,

  // read side
  input  logic               rd_clk,
  input  logic               rd_rst_n,
  output logic               rd_valid,
  output logic [WIDTH-1:0]   rd_data,
  input  logic               rd_ready,
  output logic               rd_active
);

  localparam int DEPTH = 1 << ADDR_BITS;

  // --------------------------------------------------------------------------
  // Reset bridge
  // --------------------------------------------------------------------------
  // Either reset clears both sides. Each side enters a reset of the other on
  // an edge of its own clock and leaves it only when both sides have been
  // in reset, so pointers restart from zero.
  logic wr_waiting;
  logic rd_waiting;
  // A side reset is also taken as data by the other side's synchronizer
  // and by the ready and valid gating of its own side.
  /* verilator lint_off SYNCASYNCNET */
  logic wr_side_rst_n;
  logic rd_side_rst_n;
  /* verilator lint_on SYNCASYNCNET */

  reset_bridge u_wr_reset (
    .clk              (wr_clk),
    .rst_n            (wr_rst_n),
    .other_waiting    (rd_waiting),
    .other_side_rst_n (rd_side_rst_n),
    .waiting          (wr_waiting),
    .side_rst_n       (wr_side_rst_n)
  );

  reset_bridge u_rd_reset (
    .clk              (rd_clk),
    .rst_n            (rd_rst_n),
    .other_waiting    (wr_waiting),
    .other_side_rst_n (wr_side_rst_n),
    .waiting          (rd_waiting),
    .side_rst_n       (rd_side_rst_n)
  );

  assign wr_active = wr_side_rst_n;
  assign rd_active = rd_side_rst_n;

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------
  logic [ADDR_BITS:0] wr_bin_q;
  logic [ADDR_BITS:0] wr_gray_q;
  logic [ADDR_BITS:0] rd_bin_q;
  logic [ADDR_BITS:0] rd_gray_q;
  logic               push;
  logic               fetch;
  logic [WIDTH-1:0]   fetch_data_q;

  generate
    if (BLOCK_RAM) begin : g_block
      (* ram_style = "block" *) logic [WIDTH-1:0] memory [DEPTH];

      always_ff @(posedge wr_clk)
        if (push) memory[wr_bin_q[ADDR_BITS-1:0]] <= wr_data;

      always_ff @(posedge rd_clk)
        if (fetch || RAM_STAGE) fetch_data_q <= memory[rd_bin_q[ADDR_BITS-1:0]];
    end else begin : g_distributed
      (* ram_style = "distributed" *) logic [WIDTH-1:0] memory [DEPTH];

      always_ff @(posedge wr_clk)
        if (push) memory[wr_bin_q[ADDR_BITS-1:0]] <= wr_data;

      always_ff @(posedge rd_clk)
        if (fetch) fetch_data_q <= memory[rd_bin_q[ADDR_BITS-1:0]];
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Write pointer
  // --------------------------------------------------------------------------
  logic [ADDR_BITS:0] wr_bin_plus;
  logic [ADDR_BITS:0] rd_gray_at_wr;
  logic [ADDR_BITS:0] rd_bin_at_wr;
  logic [ADDR_BITS:0] wr_used_q;

  // Both outcomes of a push are computed from registers, so that the late
  // handshake only selects between them.
  assign push        = wr_valid && wr_ready;
  assign wr_bin_plus = wr_bin_q + 1'b1;

  always_ff @(posedge wr_clk or negedge wr_side_rst_n) begin
    if (!wr_side_rst_n) begin
      wr_bin_q  <= '0;
      wr_gray_q <= '0;
      wr_used_q <= '0;
    end else if (push) begin
      wr_bin_q  <= wr_bin_plus;
      wr_gray_q <= wr_bin_plus ^ (wr_bin_plus >> 1);
      wr_used_q <= wr_bin_plus - rd_bin_at_wr;
    end else begin
      wr_used_q <= wr_bin_q - rd_bin_at_wr;
    end
  end

  sync_level #(.WIDTH(ADDR_BITS+1)) u_rd_pointer_sync (
    .clk   (wr_clk),
    .rst_n (wr_side_rst_n),
    .d     (rd_gray_q),
    .q     (rd_gray_at_wr)
  );

  // Gray to binary, registered so that the level needs only its subtractor
  always_ff @(posedge wr_clk or negedge wr_side_rst_n) begin
    if (!wr_side_rst_n) begin
      rd_bin_at_wr <= '0;
    end else begin
      for (int i = 0; i <= ADDR_BITS; i++)
        rd_bin_at_wr[i] <= ^(rd_gray_at_wr >> i);
    end
  end

  assign wr_ready = wr_side_rst_n && !wr_used_q[ADDR_BITS];
  assign wr_level = wr_used_q;

  // --------------------------------------------------------------------------
  // Read pointer
  // --------------------------------------------------------------------------
  logic [ADDR_BITS:0] rd_bin_plus;
  logic [ADDR_BITS:0] wr_gray_at_rd;
  logic [ADDR_BITS:0] wr_bin_at_rd;
  logic [ADDR_BITS:0] rd_stored_q;
  logic               fetched_q;
  logic               out_valid_q;
  logic [WIDTH-1:0]   out_data_q;
  logic               word_valid;
  logic [WIDTH-1:0]   word_data;
  logic               word_moves;
  logic               advance;

  // A word fetched from the RAM moves to the output register when that is
  // free, because the block RAM output is too slow to feed logic directly.
  assign advance     = word_valid && (!out_valid_q || rd_ready);
  assign rd_bin_plus = rd_bin_q + 1'b1;

  // RAM_STAGE puts one more register between the RAM and the output
  // register. Its only load is the output register, so the output register
  // can sit by its own loads without pulling the RAM's route. It adds a
  // cycle from a write to rd_valid.
  // With the stage, a block RAM is read at the read pointer on every edge and
  // has no read enable, because the enable's route from the control logic to
  // the RAM set the period. A fetched word is then in the RAM output for one
  // cycle only, so a fetch waits until the stage is empty and the word always
  // moves on. This allows one word every three cycles.
  generate
    if (RAM_STAGE) begin : g_ram_stage
      logic             staged_q;
      logic [WIDTH-1:0] stage_data_q;

      assign fetch      = rd_side_rst_n && (rd_stored_q != '0) && !fetched_q && !staged_q;
      assign word_moves = fetched_q;
      assign word_valid = staged_q;
      assign word_data  = stage_data_q;

      always_ff @(posedge rd_clk or negedge rd_side_rst_n) begin
        if (!rd_side_rst_n)  staged_q <= 1'b0;
        else if (word_moves) staged_q <= 1'b1;
        else if (advance)    staged_q <= 1'b0;
      end

      always_ff @(posedge rd_clk)
        if (word_moves) stage_data_q <= fetch_data_q;
    end else begin : g_no_stage
      assign fetch      = rd_side_rst_n && (rd_stored_q != '0) && (!fetched_q || word_moves);
      assign word_moves = advance;
      assign word_valid = fetched_q;
      assign word_data  = fetch_data_q;
    end
  endgenerate

  always_ff @(posedge rd_clk or negedge rd_side_rst_n) begin
    if (!rd_side_rst_n) begin
      rd_bin_q    <= '0;
      rd_gray_q   <= '0;
      rd_stored_q <= '0;
      fetched_q   <= 1'b0;
      out_valid_q <= 1'b0;
    end else begin
      if (fetch) begin
        rd_bin_q    <= rd_bin_plus;
        rd_gray_q   <= rd_bin_plus ^ (rd_bin_plus >> 1);
        rd_stored_q <= wr_bin_at_rd - rd_bin_plus;
      end else begin
        rd_stored_q <= wr_bin_at_rd - rd_bin_q;
      end
      if (fetch)           fetched_q <= 1'b1;
      else if (word_moves) fetched_q <= 1'b0;
      if (advance)       out_valid_q <= 1'b1;
      else if (rd_ready) out_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge rd_clk)
    if (advance) out_data_q <= word_data;

  sync_level #(.WIDTH(ADDR_BITS+1)) u_wr_pointer_sync (
    .clk   (rd_clk),
    .rst_n (rd_side_rst_n),
    .d     (wr_gray_q),
    .q     (wr_gray_at_rd)
  );

  always_ff @(posedge rd_clk or negedge rd_side_rst_n) begin
    if (!rd_side_rst_n) begin
      wr_bin_at_rd <= '0;
    end else begin
      for (int i = 0; i <= ADDR_BITS; i++)
        wr_bin_at_rd[i] <= ^(wr_gray_at_rd >> i);
    end
  end

  assign rd_valid = out_valid_q;
  assign rd_data  = out_data_q;

endmodule

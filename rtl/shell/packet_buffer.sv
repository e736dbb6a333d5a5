// ============================================================================
// packet_buffer.sv : 96 KB frame store, one write and one read row
// ============================================================================

module packet_buffer #(
  parameter int BANKS     = 3,
  parameter int BANK_ROWS = 2048,
  parameter int WIDTH     = 144
) (
  input  logic              clk,

  input  logic              wr_en,
  input  logic [12:0]       wr_addr,
  input  logic [WIDTH-1:0]  wr_data,

  input  logic [12:0]       rd_addr,
  output logic [WIDTH-1:0]  rd_data     // four cycles after rd_addr
);

  // --------------------------------------------------------------------------
  // Input registers, one copy per bank
  // --------------------------------------------------------------------------
  // Each bank is 16 block RAMs in 2K x 9 mode, so a copy drives 16 of them.
  logic [BANKS-1:0]            wr_en_q;
  logic [BANKS-1:0][12:0]      wr_addr_q;
  logic [BANKS-1:0][WIDTH-1:0] wr_data_q;
  logic [BANKS-1:0][12:0]      rd_addr_q;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      wr_en_q[b]   <= wr_en;
      wr_addr_q[b] <= wr_addr;
      wr_data_q[b] <= wr_data;
      rd_addr_q[b] <= rd_addr;
    end
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------
  logic [BANKS-1:0][WIDTH-1:0] bank_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [WIDTH-1:0] mem [BANK_ROWS];
    logic [WIDTH-1:0] data;

    always_ff @(posedge clk) begin
      if (wr_en_q[b] && wr_addr_q[b][12:11] == 2'(b))
        mem[wr_addr_q[b][10:0]] <= wr_data_q[b];
      data <= mem[rd_addr_q[b][10:0]];
    end

    assign bank_data[b] = data;
  end

  // --------------------------------------------------------------------------
  // Output registers, then the bank selection
  // --------------------------------------------------------------------------
  // Each bank output is registered before the multiplexer, so the block RAM
  // clock-to-output delay does not share a cycle with logic.
  logic [1:0]                  bank_q;
  logic [1:0]                  bank_qq;
  logic [BANKS-1:0][WIDTH-1:0] bank_hold;

  always_ff @(posedge clk) begin
    bank_q    <= rd_addr_q[0][12:11];
    bank_qq   <= bank_q;
    bank_hold <= bank_data;
    rd_data   <= bank_hold[bank_qq];
  end

endmodule

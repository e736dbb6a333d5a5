// ============================================================================
// packet_buffer.sv : 128 KB frame store, one write and one read row
// ============================================================================

module packet_buffer #(
  parameter int BANKS     = 4,
  parameter int BANK_ROWS = 2048,
  parameter int WIDTH     = 144
) (
  input  logic              clk,

  input  logic              wr_en,
  input  logic [12:0]       wr_addr,
  input  logic [WIDTH-1:0]  wr_data,

  input  logic [12:0]       rd_addr,
  output logic [WIDTH-1:0]  rd_data     // five cycles after rd_addr
);

  // --------------------------------------------------------------------------
  // Input registers, one copy per bank
  // --------------------------------------------------------------------------
  // Each bank is 16 block RAMs in 2K x 9 mode, so a copy drives 16 of them.
  // The copies have the same inputs and are marked keep, or synthesis merges
  // them into one set that reaches across all 64.
  logic [BANKS-1:0]            wr_en_q;
  logic [BANKS-1:0][12:0]      wr_addr_q;
  logic [BANKS-1:0][WIDTH-1:0] wr_data_q;
  logic [BANKS-1:0][12:0]      rd_addr_q;

  (* keep *)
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
  // Each bank is a wrapper of 2K rows, so the block RAM output register is
  // used and a fabric register follows it. Yosys never maps its own read
  // register into REGMODE OUTREG, which left the 4.26 ns clock-to-output of
  // the array in front of the hold register. A row is never read in the
  // cycle it is written, because a frame is read only once it is complete.
  logic [BANKS-1:0][WIDTH-1:0] bank_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic write;

    assign write = wr_en_q[b] && wr_addr_q[b][12:11] == 2'(b);

    sram_1r1w #(
      .WIDTH (WIDTH),
      .DEPTH (BANK_ROWS)
    ) u_bank (
      .clk,
      .we    (write),
      .waddr (wr_addr_q[b][10:0]),
      .wdata (wr_data_q[b]),
      .re    (1'b1),
      .raddr (rd_addr_q[b][10:0]),
      .rdata (bank_data[b])
    );
  end

  // --------------------------------------------------------------------------
  // Bank selection
  // --------------------------------------------------------------------------
  logic [2:0][1:0] bank_q;

  always_ff @(posedge clk) begin
    bank_q  <= {bank_q[1:0], rd_addr_q[0][12:11]};
    rd_data <= bank_data[bank_q[2]];
  end

endmodule

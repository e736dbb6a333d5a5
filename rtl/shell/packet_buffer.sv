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
  output logic [WIDTH-1:0]  rd_data     // four cycles after rd_addr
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
  logic [BANKS-1:0][WIDTH-1:0] bank_data;

  // A row is never read in the cycle it is written, because a frame is read
  // only once it is complete, so the memories are marked to leave out the
  // collision logic that synthesis would otherwise put on the read data.
  localparam int LANES = WIDTH / 9;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic write;

    assign write = wr_en_q[b] && wr_addr_q[b][12:11] == 2'(b);

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      (* no_rw_check *) logic [8:0] mem [BANK_ROWS];

      always_ff @(posedge clk) begin
        if (write)
          mem[wr_addr_q[b][10:0]] <= wr_data_q[b][9*l +: 9];
        bank_data[b][9*l +: 9] <= mem[rd_addr_q[b][10:0]];
      end
    end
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

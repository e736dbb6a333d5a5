// ============================================================================
// port_tx_fifo.sv : port-side transmit FIFO with credit return
// ============================================================================

module port_tx_fifo #(
  parameter int DEPTH = 16
) (
  input  logic       clk,
  input  logic       rst_n,

  // from the egress reader across the die
  input  logic [7:0] in_data,
  input  logic       in_valid,
  input  logic       in_last,
  output logic       credit,
  input  logic       pause_in,

  // to mac_tx
  output logic [7:0] tx_data,
  output logic       tx_valid,
  output logic       tx_last,
  input  logic       tx_ready,
  output logic       pause_xoff
);

  localparam int PTR_BITS = $clog2(DEPTH);

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------
  logic       in_valid_q;
  logic [7:0] in_data_q;
  logic       in_last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_data_q  <= '0;
      in_last_q  <= 1'b0;
      pause_xoff <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
      in_data_q  <= in_data;
      in_last_q  <= in_last;
      pause_xoff <= pause_in;
    end
  end

  // --------------------------------------------------------------------------
  // Storage and output register
  // --------------------------------------------------------------------------
  // The sender holds one credit per entry of the storage, and a credit goes
  // back when a byte moves on into the output register. The output is a
  // register because mac_tx feeds it straight into its CRC.
  logic [8:0]          mem [DEPTH];
  logic [PTR_BITS-1:0] wr_ptr;
  logic [PTR_BITS-1:0] rd_ptr;
  logic [PTR_BITS:0]   stored;
  logic                move;

  assign move = stored != '0 && (!tx_valid || tx_ready);

  always_ff @(posedge clk) begin
    if (in_valid_q)
      mem[wr_ptr] <= {in_last_q, in_data_q};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr   <= '0;
      rd_ptr   <= '0;
      stored   <= '0;
      tx_valid <= 1'b0;
      tx_data  <= '0;
      tx_last  <= 1'b0;
      credit   <= 1'b0;
    end else begin
      if (in_valid_q)
        wr_ptr <= wr_ptr + 1'b1;
      if (move)
        rd_ptr <= rd_ptr + 1'b1;
      stored <= stored + (PTR_BITS+1)'(in_valid_q) - (PTR_BITS+1)'(move);

      if (move) begin
        tx_valid <= 1'b1;
        {tx_last, tx_data} <= mem[rd_ptr];
      end else if (tx_ready) begin
        tx_valid <= 1'b0;
      end
      credit <= move;
    end
  end

endmodule

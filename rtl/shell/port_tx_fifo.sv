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
  // back when a byte moves on into the output register. The output register
  // feeds a two-entry slice by mac_tx, because mac_tx feeds its bytes
  // straight into its CRC and its ready decides the next read: the storage
  // lies by the egress reader's registers, and a read decided across the
  // die within one cycle set the clock (full-device seed 3 of Release Run 9).
  logic [8:0]          mem [DEPTH];
  logic [PTR_BITS-1:0] wr_ptr;
  logic [PTR_BITS-1:0] rd_ptr;
  logic [PTR_BITS:0]   stored;
  logic                move;
  logic                out_valid_q;
  logic [7:0]          out_data_q;
  logic                out_last_q;
  logic                out_ready;

  assign move = stored != '0 && (!out_valid_q || out_ready);

  always_ff @(posedge clk) begin
    if (in_valid_q)
      mem[wr_ptr] <= {in_last_q, in_data_q};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr      <= '0;
      rd_ptr      <= '0;
      stored      <= '0;
      out_valid_q <= 1'b0;
      out_data_q  <= '0;
      out_last_q  <= 1'b0;
      credit      <= 1'b0;
    end else begin
      if (in_valid_q)
        wr_ptr <= wr_ptr + 1'b1;
      if (move)
        rd_ptr <= rd_ptr + 1'b1;
      stored <= stored + (PTR_BITS+1)'(in_valid_q) - (PTR_BITS+1)'(move);

      if (move) begin
        out_valid_q <= 1'b1;
        {out_last_q, out_data_q} <= mem[rd_ptr];
      end else if (out_ready) begin
        out_valid_q <= 1'b0;
      end
      credit <= move;
    end
  end

  skid_buffer #(.WIDTH(9)) u_mac_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (1'b0),
    .in_valid  (out_valid_q),
    .in_data   ({out_last_q, out_data_q}),
    .in_ready  (out_ready),
    .out_valid (tx_valid),
    .out_data  ({tx_last, tx_data}),
    .out_ready (tx_ready)
  );

endmodule

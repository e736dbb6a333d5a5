// ============================================================================
// trace_readout.sv : SDRAM read bursts into the readout FIFO
// ============================================================================

module trace_readout #(
  parameter int FIFO_ADDR_BITS = 9
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // start of a readout
  input  logic                    start,
  input  logic [21:0]             start_position,
  input  logic [22:0]             start_count,
  input  logic [21:0]             ring_mask,
  output logic                    busy,

  // readout FIFO, write side
  input  logic [FIFO_ADDR_BITS:0] fifo_level,
  output logic                    fifo_valid,
  output logic [63:0]             fifo_data,

  // SDRAM controller
  input  logic                    memory_ready,
  output logic                    req_valid,
  input  logic                    req_ready,
  output logic [21:0]             req_record,
  output logic [7:0]              req_count,
  input  logic                    rd_valid,
  input  logic [63:0]             rd_data
);

  localparam int DEPTH       = 1 << FIFO_ADDR_BITS;
  localparam int ROW_RECORDS = 128;

  logic [22:0]             remaining_q;
  logic [21:0]             position_q;
  logic [FIFO_ADDR_BITS:0] outstanding_q;
  logic                    request_q;
  logic [21:0]             request_record_q;
  logic [7:0]              request_count_q;
  logic                    remaining_zero_q;
  logic                    outstanding_zero_q;

  // --------------------------------------------------------------------------
  // Burst size
  // --------------------------------------------------------------------------
  // Records asked for and not yet returned are counted against the FIFO's
  // room, because the controller returns them without back-pressure. The
  // burst is worked out in two register stages and is not used for two
  // cycles after a start or an issue. A stale room can only be too small,
  // because the FIFO and the records owed to it only drain between issues.
  logic [FIFO_ADDR_BITS:0] room_q;
  logic [7:0]              row_room;
  logic [7:0]              row_part_q;
  logic [7:0]              burst_q;
  logic [1:0]              burst_fresh_q;
  logic                    issue;

  assign row_room = 8'(ROW_RECORDS) - {1'b0, position_q[6:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      room_q        <= '0;
      row_part_q    <= '0;
      burst_q       <= '0;
      burst_fresh_q <= '0;
    end else begin
      room_q        <= (FIFO_ADDR_BITS+1)'(DEPTH) - fifo_level - outstanding_q;
      row_part_q    <= (remaining_q > {15'd0, row_room}) ? row_room : remaining_q[7:0];
      burst_q       <= ({{(FIFO_ADDR_BITS-7){1'b0}}, row_part_q} > room_q) ? room_q[7:0] : row_part_q;
      burst_fresh_q <= {burst_fresh_q[0], 1'b1} & {2{!(start || issue)}};
    end
  end

  // A burst of 0 means no record left to read or no room
  assign issue = !request_q && burst_fresh_q[1] && burst_q != '0 && memory_ready;

  // --------------------------------------------------------------------------
  // Requests and returns
  // --------------------------------------------------------------------------
  // The zero tests of the remaining and outstanding counts are kept in
  // registers beside them, because busy holds off an arm in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining_q        <= '0;
      remaining_zero_q   <= 1'b1;
      position_q         <= '0;
      outstanding_q      <= '0;
      outstanding_zero_q <= 1'b1;
      request_q          <= 1'b0;
      request_record_q   <= '0;
      request_count_q    <= '0;
    end else begin
      outstanding_q <= outstanding_q + (issue ? (FIFO_ADDR_BITS+1)'(burst_q) : '0)
                                     - {{FIFO_ADDR_BITS{1'b0}}, rd_valid};
      if (issue)         outstanding_zero_q <= outstanding_zero_q && rd_valid && burst_q == 8'd1;
      else if (rd_valid) outstanding_zero_q <= outstanding_q == (FIFO_ADDR_BITS+1)'(1);

      if (start) begin
        remaining_q      <= start_count;
        remaining_zero_q <= start_count == '0;
        position_q       <= start_position;
      end else if (issue) begin
        remaining_q      <= remaining_q - {15'd0, burst_q};
        remaining_zero_q <= remaining_q == {15'd0, burst_q};
        position_q       <= (position_q + {14'd0, burst_q}) & ring_mask;
      end

      if (issue) begin
        request_q        <= 1'b1;
        request_record_q <= position_q;
        request_count_q  <= burst_q;
      end else if (req_ready) begin
        request_q        <= 1'b0;
      end
    end
  end

  assign busy       = !remaining_zero_q || !outstanding_zero_q || request_q;
  assign req_valid  = request_q;
  assign req_record = request_record_q;
  assign req_count  = request_count_q;
  assign fifo_valid = rd_valid;
  assign fifo_data  = rd_data;

endmodule

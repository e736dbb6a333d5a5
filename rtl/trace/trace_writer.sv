// ============================================================================
// trace_writer.sv : ring buffer and SDRAM write bursts
// ============================================================================

module trace_writer (
  input  logic        clk,
  input  logic        rst_n,

  // records from the capture stage
  input  logic        push_valid,
  input  logic [63:0] push_record,
  output logic        space,
  output logic        has_records,
  output logic        in_flight,

  // control
  input  logic        flush,
  input  logic        pause,
  input  logic        hold,
  input  logic [21:0] ring_mask,
  input  logic        memory_ready,

  // SDRAM controller
  output logic        req_valid,
  input  logic        req_ready,
  output logic [21:0] req_record,
  output logic [7:0]  req_count,
  input  logic        wr_take,
  output logic [63:0] wr_data
);

  localparam int ADDR_BITS  = 9;
  localparam int DEPTH      = 1 << ADDR_BITS;
  localparam int ROW_RECORDS = 128;

  // --------------------------------------------------------------------------
  // Ring buffer
  // --------------------------------------------------------------------------
  (* ram_style = "block" *) logic [63:0] memory [DEPTH];

  logic [ADDR_BITS-1:0] write_pointer_q;
  logic [ADDR_BITS-1:0] fetch_pointer_q;
  logic [ADDR_BITS:0]   stored_q;
  logic [ADDR_BITS:0]   count_q;
  logic [63:0]          fetch_data_q;
  logic [63:0]          head_q;
  logic                 fetched_q;
  logic                 head_valid_q;
  logic                 count_zero_q;
  logic                 count_full_q;
  logic                 stored_zero_q;
  logic                 fetch;
  logic                 advance;

  always_ff @(posedge clk)
    if (push_valid) memory[write_pointer_q] <= push_record;

  always_ff @(posedge clk)
    if (fetch) fetch_data_q <= memory[fetch_pointer_q];

  // The head register feeds wr_data, because the block RAM output is too
  // slow to meet the controller's take in the same cycle.
  assign advance = fetched_q && (!head_valid_q || wr_take);
  assign fetch   = !stored_zero_q && (!fetched_q || advance);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      fetch_pointer_q <= '0;
      stored_q        <= '0;
      stored_zero_q   <= 1'b1;
      count_q         <= '0;
      count_zero_q    <= 1'b1;
      count_full_q    <= 1'b0;
      fetched_q       <= 1'b0;
      head_valid_q    <= 1'b0;
    end else if (flush) begin
      write_pointer_q <= '0;
      fetch_pointer_q <= '0;
      stored_q        <= '0;
      stored_zero_q   <= 1'b1;
      count_q         <= '0;
      count_zero_q    <= 1'b1;
      count_full_q    <= 1'b0;
      fetched_q       <= 1'b0;
      head_valid_q    <= 1'b0;
    end else begin
      if (push_valid) write_pointer_q <= write_pointer_q + 1'b1;
      if (fetch)      fetch_pointer_q <= fetch_pointer_q + 1'b1;
      stored_q <= stored_q + {{ADDR_BITS{1'b0}}, push_valid} - {{ADDR_BITS{1'b0}}, fetch};
      if (push_valid)  stored_zero_q <= 1'b0;
      else if (fetch)  stored_zero_q <= stored_q == (ADDR_BITS+1)'(1);
      count_q  <= count_q + {{ADDR_BITS{1'b0}}, push_valid} - {{ADDR_BITS{1'b0}}, wr_take};
      if (push_valid && !wr_take) begin
        count_zero_q <= 1'b0;
        count_full_q <= count_q == (ADDR_BITS+1)'(DEPTH - 1);
      end else if (!push_valid && wr_take) begin
        count_zero_q <= count_q == (ADDR_BITS+1)'(1);
        count_full_q <= 1'b0;
      end

      if (fetch)        fetched_q <= 1'b1;
      else if (advance) fetched_q <= 1'b0;
      if (advance)      head_valid_q <= 1'b1;
      else if (wr_take) head_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk)
    if (advance) head_q <= fetch_data_q;

  assign wr_data     = head_q;
  // The tests of the counts for empty and full are kept in registers beside
  // them, because they feed the capture decision and the fetch of the same
  // cycle.
  assign space       = !count_full_q;
  assign has_records = !count_zero_q;

  // --------------------------------------------------------------------------
  // Burst requests
  // --------------------------------------------------------------------------
  // A record is offered to a request three cycles after its push, when it
  // has reached the head register or is queued behind records that have.
  logic [2:0]         pushed_q;
  logic [ADDR_BITS:0] askable_q;
  logic [ADDR_BITS:0] asked_q;
  logic [21:0]        next_record_q;
  logic               request_q;
  logic [21:0]        request_record_q;
  logic [7:0]         request_count_q;
  logic               asked_zero_q;
  logic               askable_zero_q;
  logic [7:0]         row_room_q;
  logic [7:0]         burst;
  logic               start;

  // The room left in the row is registered behind the next position. It is
  // stale only in the cycle after a start or a flush, when no start can come.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) row_room_q <= 8'(ROW_RECORDS);
    else        row_room_q <= 8'(ROW_RECORDS) - {1'b0, next_record_q[6:0]};
  end

  assign burst    = (askable_q < {2'b00, row_room_q}) ? askable_q[7:0] : row_room_q;
  assign start    = !request_q && !askable_zero_q && !hold && !pause && memory_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pushed_q         <= '0;
      askable_q        <= '0;
      asked_q          <= '0;
      asked_zero_q     <= 1'b1;
      askable_zero_q   <= 1'b1;
      next_record_q    <= '0;
      request_q        <= 1'b0;
      request_record_q <= '0;
      request_count_q  <= '0;
    end else if (flush) begin
      pushed_q         <= '0;
      askable_q        <= '0;
      asked_q          <= '0;
      asked_zero_q     <= 1'b1;
      askable_zero_q   <= 1'b1;
      next_record_q    <= '0;
      request_q        <= 1'b0;
    end else begin
      pushed_q  <= {pushed_q[1:0], push_valid};
      askable_q <= askable_q + {{ADDR_BITS{1'b0}}, pushed_q[2]} - (start ? {2'b00, burst} : '0);
      if (pushed_q[2]) askable_zero_q <= 1'b0;
      else if (start)  askable_zero_q <= askable_q <= {2'b00, row_room_q};
      asked_q   <= asked_q + (start ? {2'b00, burst} : '0) - {{ADDR_BITS{1'b0}}, wr_take};
      if (start)        asked_zero_q <= 1'b0;
      else if (wr_take) asked_zero_q <= asked_q == (ADDR_BITS+1)'(1);

      if (start) begin
        request_q        <= 1'b1;
        request_record_q <= next_record_q;
        request_count_q  <= burst;
        next_record_q    <= (next_record_q + {14'd0, burst}) & ring_mask;
      end else if (req_ready) begin
        request_q        <= 1'b0;
      end
    end
  end

  assign req_valid  = request_q;
  assign req_record = request_record_q;
  assign req_count  = request_count_q;
  assign in_flight  = request_q || !asked_zero_q;

endmodule
